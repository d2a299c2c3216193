Check of the Metal1 rails by a rail model
=========================================

``make check-em`` judged every supply segment by the current that the
sign-off's ir solver writes into ``ir/VDD.current.csv`` and
``ir/VSS.current.csv``. On release 1.1 its worst Metal1 rail segments broke
the allowance. Those rows were first read as breaking Kirchhoff's current
law. The solver's own network later showed the cause (run record Check of
the Metal1 rails against the solver's pin joins): it joins every rectangle
of a cell's supply pin to the cell's own node at 1 milliohm and leaves
those joins out of its current file, so rail current takes a path through
the flops' pins that the layout does not have (``runs/eco-1.rst``, section
Supply current of the rails). ``scripts/em_check.py`` therefore has a
second way to judge the
rails, ``--rail-currents model``, which ``make check-em ECO=eco1`` uses
(``EM_RAIL_CURRENTS`` in ``scripts/eco_switch.mk``). Release 1.0's check is
unchanged (``--rail-currents solver``, the default).

The model
---------

* The rails are the supply net's horizontal wires on its lowest routing
  layer in the DEF (Metal1, 0.44 um), joined where they touch.
* A via stack is every via of the net at one point on a rail; its
  resistance is the sum over its cut layers of the LEF's ``RESISTANCE``
  a cut divided by the cuts (Via1 to Via4 20 ohm, TopVia1 4 ohm). The
  stacks end on one potential.
* Each cell whose supply pin on that layer lies on a rail takes the
  current of its total power from the power check's
  ``power/instances.tsv``, divided by the supply, at its middle. A cell
  with power on no rail, a rail with current and no stack, a layer
  without ``RESISTANCE`` and an instance that the DEF does not place each
  fail the check; the instances' power must add up to the power figure
  within 2%.
* Each rail is solved as a chain of resistors (``RESISTANCE RPERSQ``,
  0.135 ohm a square on Metal1), and each segment is judged against the
  same allowance and at the same two currents as the other layers.
* The model's total current on the rails must lie within 10% of the
  solver's current through the cut above the rails (Via1). The current up
  each stack is compared with the solver's there and printed, not judged.
* The solver's worst rail segment is printed and marked as not judged,
  and in both modes the check counts the solver's rail nodes that have
  only two rows, both along the rail, whose currents differ by more than
  5 uA. These nodes are pin terminals whose joins the current file leaves
  out, not breaches of Kirchhoff's current law.

Self-test
---------

``make check-em-selftest`` runs five new cases beside the old ones; each
overlays ``tests/cases/em_good`` and gives ``--rail-currents model`` in
its ``args`` file. A case with a file ``pass`` must pass:

.. code-block:: text

   em-selftest: em_rail_good passes
   em-selftest: em_rail_gap fails as expected: em: FAIL VSS: the rail model puts 2.00 mA on the rails, and the solver 1.00 mA through V1, 50.00 % apart
   em-selftest: em_rail_no_power fails as expected: em: FAIL cannot run: build/em_selftest/em_rail_no_power/power/instances.tsv: not readable (No such file or directory)
   em-selftest: em_rail_no_resistance fails as expected: em: FAIL cannot run: build/em_selftest/em_rail_no_resistance/tech.lef: M1 has no RESISTANCE RPERSQ or DCCURRENTDENSITY
   em-selftest: em_rail_over fails as expected: em: FAIL VSS M1 rail at (9.00, 4.00) in the rail model, 2.5000 mA over 0.40 um: 1.488 of the limit
   em-selftest: PASS, 2 good cases pass and 18 bad cases fail

The small layout of ``em_good`` has no rows into cell pins, so its rail
nodes where cells sit are counted as unbalanced there too; that count is
printed and not judged.

Runs
----

Release 1.1 (whole run 7, ``runs/release-1.1.rst``) and release 1.0
(``make em-signoff`` and ``make em-corner-signoff`` on the DEF
``21327753...``, then ``make check-em EM_RAIL_CURRENTS=model`` with those
folders):

====================================================  ===============  ===============
figure                                                release 1.0      release 1.1
====================================================  ===============  ===============
rail model, worst ``VDD`` segment                     0.488 (0.532)    0.546 (0.595)
rail model, worst ``VSS`` segment                     0.521 (0.569)    0.509 (0.555)
solver, worst ``VDD`` rail segment (not judged)       0.757 (0.826)    0.963 (1.050)
solver, worst ``VSS`` rail segment (not judged)       0.645 (0.704)    1.041 (1.135)
unbalanced rail nodes (pin joins), ``VDD``            97,492           108,086
unbalanced rail nodes (pin joins), ``VSS``            93,007           82,268
model against the solver through Via1, ``VDD``        1.11%            3.42%
model against the solver through Via1, ``VSS``        1.13%            3.78%
stack currents apart, median and largest              1.7 and 47 uA    2.1 and 49 uA
====================================================  ===============  ===============

Figures are fractions of the allowance at 1.25 times peak load, with the
1.32 V, 125 C current in brackets. Through Via1 the solver carries more
than the model (186.75 against 180.57 mA on ``VDD``), since its absolute
currents also count current that runs down one stack and up another; the
largest stack differences lie next to the five feed points, where the
straps do not sit at one potential as the model takes them. That part of
the rail current is not in the model's figure.
