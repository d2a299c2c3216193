Check of the rail model against the layout network
==================================================

Release 1.2's Metal1 rails are judged by the rail model of
``make check-em`` and not by the sign-off ir solver, whose rail currents
take paths through the cells' pins (run record Check of the Metal1 rails
against the solver's pin joins). That record drew its view of the
solver's network from a script outside the project. This record writes
the network with the project's own scripts, solves it again, checks the
earlier statements against it, and solves it once more as the layout
connects it. ``make check-em`` now holds the rail model to that layout
network.

Network of the solver
---------------------

``make em-network ECO=eco2`` runs ``scripts/pg_network.tcl`` in OpenROAD,
which sources the ir check's own script (``ir/VDD.tcl`` and
``ir/VSS.tcl`` of ``build/signoff/em_ir_eco2``) and writes the solver's
network with ``write_pg_spice`` right after ``analyze_power_grid``. The
decks go to ``build/pg_network_eco2``. ``scripts/pg_network.py`` then
reads each deck, solves it with scipy and reports.

Two things had to be worked around. ``write_pg_spice`` stops with
``map::at`` on a solver that has not analysed the net, and again on an
instance that was given no power. The script therefore writes the deck
after the analysis, and sets the 159,075 instances that the ir script
leaves out (fillers, decoupling cells, taps) to 0 W before it. The
current and voltage files of that analysis are byte for byte those of the
sign-off run:

.. code-block:: text

   em-network: VDD.current.csv of this run is the same as the sign-off's
   em-network: VDD.voltage.csv of this run is the same as the sign-off's
   em-network: VSS.current.csv of this run is the same as the sign-off's
   em-network: VSS.voltage.csv of this run is the same as the sign-off's

=========================================  ===============  ===============
release 1.2 (DEF ``49b35c33...``)          ``VDD``          ``VSS``
=========================================  ===============  ===============
nodes                                      1,580,289        1,717,964
resistors                                  2,136,713        2,442,858
current sinks (cells with power)           135,102          135,086
feed nodes (TopMetal2)                     10, at 1.2 V     10, at 0 V
cell nodes                                 293,776          293,779
pin joins                                  828,073          995,572
Metal1 rails in the DEF                    321              319
=========================================  ===============  ===============

Every pin join is exactly 1 milliohm, and statement (1) of the earlier
record holds in that.

Reproduction
------------

The deck solved again gives back the solver's files. Each current is
compared with the row of the current file that joins the same two nodes,
against the larger of its own value and the worst rail segment, because
the file keeps four digits of every current. The check fails above 1%.

.. code-block:: text

   pg_network: VDD: worst Metal1 rail segment: the solver 142.30 uA at (3261.470 to 3262.370, 215.46) on Metal1, solved again 142.34 uA at (3261.470 to 3262.370, 215.46) on Metal1, 0.030 % apart (at most 1.0 %) ok
   pg_network: VDD: 294259 cells' voltages: largest difference 0.55 uV at eco_hold_start48813, 0.007 % of the worst drop of 8.414 mV (at most 1.0 %) ok
   pg_network: VSS: worst Metal1 rail segment: the solver 153.90 uA at (3844.510 to 3845.670, 1005.48) on Metal1, solved again 153.86 uA at (3844.510 to 3845.670, 1005.48) on Metal1, 0.024 % apart (at most 1.0 %) ok
   pg_network: VSS: largest difference of a current 0.049 % of the larger of its own and the worst rail segment (at most 1.0 %), 0.495 uA at (3171.160, 461.160) on TopMetal1 to (3171.160, 468.720) on TopMetal1 ok; on the Metal1 rails at most 0.050 uA

The deck's own voltage sources are the feed nodes, so the ``VDD`` cell
voltages now agree as closely as the ``VSS`` ones (the earlier record had
219 uV on ``VDD``, from guessed feed nodes).

Mesh of the solver
------------------

The solver meshes the cells' Metal1 pin shapes together with the rails.
A piece whose two nodes lie on one rail is a piece along the rail, and any
other Metal1 piece lies in the pin shapes. Pieces along the rail are
compared with the sheet resistance of the tech LEF (0.135 ohm a square) on
the rail's width (0.44 um).

===============================================  ===========  ===========
Metal1 pieces of the solver                      ``VDD``      ``VSS``
===============================================  ===========  ===========
along the rails                                  800,319      748,549
of those diagonal                                952          3,093
of those over 3 times their sheet figure         257          1,210
of those under a third of it                     291,431      129,378
in the pin shapes                                397,362      587,584
of those diagonal                                354,075      527,691
rail gaps spanned only through the pin shapes    125,559      189,663
length of those gaps                             86,706 um    112,819 um
length of the rails                              501,083 um   501,165 um
===============================================  ===========  ===========

The straight pieces along a rail give 0.135 ohm a square at the median.
The pieces farthest over their sheet figure are slivers across the rail,
5 nm apart in x, whose resistance is the sheet resistance times their
height over their width (88 times the figure):

.. code-block:: text

   pg_network: VSS:   Node_Metal1_2494425_491400 (2494.425, 491.400) to Node_Metal1_2494430_491185 (2494.430, 491.185), diagonal, 5.805 ohm, sheet figure 0.06598 ohm (88 x)

Where a pin shape crosses the rail, the solver often has no piece along
the rail, and the rail current must pass through the pin shape. At
(2848.70, 884.52) the rail from x 2848.695 to 2848.960 (0.265 um) is three
pieces through nodes 0.495 um above and below the rail's centre line,
16.18 ohm in all, against 0.0813 ohm for the rail:

.. code-block:: text

   pg_network: VSS:   Node_Metal1_2848695_884520 (2848.695, 884.520) to Node_Metal1_2848700_885015 (2848.700, 885.015), diagonal, 13.37 ohm, in a pin shape
   pg_network: VSS:   Node_Metal1_2848700_885015 (2848.700, 885.015) to Node_Metal1_2848930_884025 (2848.930, 884.025), diagonal, 0.5811 ohm, in a pin shape
   pg_network: VSS:   Node_Metal1_2848930_884025 (2848.930, 884.025) to Node_Metal1_2848960_884520 (2848.960, 884.520), diagonal, 2.228 ohm, in a pin shape

Statement (2) of the earlier record holds. Its three resistors of 16.2 ohm
lie in the pin shape, and most diagonal pieces lie there too (527,691 of
the 530,784 diagonal Metal1 pieces of ``VSS``).

Layout network
--------------

The layout network is the solver's deck with these changes:

* Every pin join is removed.
* Every Metal1 node is put on its rail at its own x, the nodes of the pin
  shapes onto the nearest rail (271,771 nodes on ``VDD``, 397,618 on
  ``VSS``), and nodes at the same x are merged. Every Metal1 piece is
  dropped, and each rail becomes a chain of pieces between its nodes at
  0.135 ohm a square on its width.
* Vias, straps and feeds stay as the solver has them, each Via1 landing
  at the solver's Metal1 node.
* Each cell's current is put on the rail nodes that its pin rectangles
  joined. Rule ``split`` shares it evenly among them. Rule ``nearest``
  puts all of it on the one nearest the cell's node, close to the cell's
  middle, where the rail model draws it.

Both rules are judged against the allowance at 1.25 times peak load
(0.42 of the DC limit of the tech LEF), as ``scripts/em_check.py`` does.
The same rails are also solved with the joins kept, which is not judged.
``--keep-pin-mesh`` keeps the solver's pieces in the pin shapes instead of
moving their nodes.

=====================================================  =======================  =======================
worst Metal1 rail segment, release 1.2, typical        ``VDD``                  ``VSS``
=====================================================  =======================  =======================
solver (not judged)                                    142.3 uA, 0.963          153.9 uA, 1.041
joins kept, plain rails (not judged)                   219.1 uA, 1.482          238.6 uA, 1.614
layout, rule ``split``                                 75.6 uA, 0.511           64.0 uA, 0.433
layout, rule ``nearest``                               87.4 uA, 0.591           76.4 uA, 0.517
layout with the pin mesh kept, rule ``split``          75.8 uA, 0.512           64.2 uA, 0.434
layout with the pin mesh kept, rule ``nearest``        87.5 uA, 0.592           76.4 uA, 0.517
rail model without joins (judged)                      80.7 uA, 0.546           75.3 uA, 0.510
=====================================================  =======================  =======================

Fractions are of the allowance at 1.25 times peak load. No rail of the
layout network is over the allowance. Rule ``nearest`` puts its worst
segments where the rail model puts its own, (3376.85 to 3377.06, 253.26)
and (2036.44 to 2037.20, 892.08), just left of the model's because the
solver lands those Via1 stacks at the left of their 2.2 um footprint
(2036.44 for the stack at 2037.16). Rule ``split`` lowers the worst
``VSS`` segment by a sixth and moves it to (2225.60 to 2226.67, 937.44).
Keeping the pin mesh changes no figure by more than 0.4%.

With the joins kept on plain rails the worst segments rise above the
solver's, so the joins and not the mesh drive the solver's high rail
currents. The mesh lowers them, because its pin shapes lie beside the
rail. The earlier record's statement (3), that the model with joins comes
within 10% and 40% of the solver with the solver's stack voltages, was not
repeated.

The rail model held to the layout network
-----------------------------------------

``scripts/em_check.py`` takes ``--layout-rails``, the file of the worst
segment of each rail by each rule that ``make em-network`` writes
(``signoff/em_layout_rails_eco2.csv``, 1,280 rows). Its first line names
the DEF, and the check cannot run on another. In model mode the check
compares its worst rail segment, and its largest segment within 1.1 um of
the layout's worst (half a via stack's footprint), with the layout's
worst segment by ``--layout-rule``. ``make check-em`` uses rule
``nearest`` with a tolerance of 10% either way (``EM_LAYOUT_RULE``,
``EM_LAYOUT_TOLERANCE`` in ``scripts/em.mk``):

.. code-block:: text

   em: VDD: layout network of signoff/em_layout_rails_eco2.csv (rule nearest): worst Metal1 rail segment (3376.84 to 3377.06, 253.26), 0.0874 mA; the rail model 0.0807 mA at (3378.89, 253.26), -7.63 %, and 0.0807 mA within 1.1 um of the layout's segment, -7.63 % (at most 10.0 % either way) ok
   em: VSS: layout network of signoff/em_layout_rails_eco2.csv (rule nearest): worst Metal1 rail segment (2036.44 to 2037.20, 892.08), 0.0764 mA; the rail model 0.0753 mA at (2037.38, 892.08), -1.44 %, and 0.0753 mA within 1.1 um of the layout's segment, -1.44 % (at most 10.0 % either way) ok
   em: PASS

Against rule ``split`` the model is above the layout on both nets and
would fail the 10% on ``VSS``, on the safe side:

.. code-block:: text

   em: FAIL VSS: the rail model gives 0.0753 mA on its worst rail segment and 0.0629 mA near (2226.13, 937.44), where the layout network has 0.0640 mA, 17.74 % apart

For a new release you run ``make em-network ECO=...`` after
``make em-signoff ECO=...``, which writes
``signoff/em_layout_rails_ECO.csv``, and commit that file with the
release. Without it ``make check-em`` in model mode cannot run.

Self-tests
----------

``make em-network-selftest`` (outside CI, it needs scipy) runs
``tests/cases/pg_network_good``, a small layout whose decks and solver
files OpenROAD writes through ``scripts/pg_network.tcl``
(``make em-network-case``), and 12 bad cases that overlay it:

.. code-block:: text

   em-network-selftest: pg_network_good passes
   em-network-selftest: pg_network_floating fails as expected: pg_network: FAIL cannot run: build/pg_network_selftest/pg_network_floating/VSS.sp: 1 nodes of VSS have no path to a feed, such as ITermNode_M1_26725_9800
   em-network-selftest: pg_network_empty fails as expected: pg_network: FAIL cannot run: build/pg_network_selftest/pg_network_empty/VSS.sp: holds no resistor of VSS
   em-network-selftest: pg_network_unparsed fails as expected: pg_network: FAIL cannot run: build/pg_network_selftest/pg_network_unparsed/VSS.sp: 1 lines not read, the first at line 73: C0 Node_M1_3500_10000 0 1e-15
   em-network-selftest: pg_network_missing fails as expected: pg_network: FAIL cannot run: build/pg_network_selftest/pg_network_missing/VSS.sp: not readable (No such file or directory)
   em-network-selftest: pg_network_current_miss fails as expected: pg_network: FAIL VSS: a current of the deck solved again is 31.865 uA from the solver's at (8.700, 2.000) on M1 to (10.000, 2.000) on M2, 27.830 % of the larger of its own and the worst rail segment
   em-network-selftest: pg_network_rail_over fails as expected: pg_network: FAIL VDD: the layout network's M1 rail at (17.500 to 20.000, 6.00) carries 0.1878 mA at 1.25 x, 2.236 of the allowance (rule split)
   em-network-selftest: PASS, 1 good case passes and 12 bad cases fail

The other bad cases are a deck with no feed, feeds at two voltages, a
voltage off in the solver's file, a row of the current file that is not
in the deck, a cell of the voltage file with no node, and a DEF that the
sign-off run did not read. The good case has a tap with no power, so the
0 W workaround is exercised. Its solver does not mesh the pin shapes, so
the moving of pin-shape nodes is not.

``make check-em-selftest`` passes with 2 good and 25 bad cases.
``em_rail_good`` now carries a rows file that its model meets, and two
new bad cases fail:

.. code-block:: text

   em-selftest: em_rail_layout_miss fails as expected: em: FAIL VSS: the rail model gives 0.8452 mA on its worst rail segment and 0.8452 mA near (14.00, 4.00), where the layout network has 1.1000 mA, 23.16 % apart
   em-selftest: em_rail_layout_other_def fails as expected: em: FAIL cannot run: build/em_selftest/em_rail_layout_other_def/layout_rails.csv: was written for the DEF 7e4fa2eb, not for build/em_selftest/em_rail_layout_other_def/block.def (ece1dca8)

Runs
----

All runs read the sign-off runs of ``make em-signoff ECO=eco2`` and
``make em-corner-signoff ECO=eco2`` on the DEF ``49b35c33...``, in this
order:

#. ``make em-network ECO=eco2`` stopped with ``map::at`` before the first
   deck (5 min).
#. ``make em-network ECO=eco2`` wrote both decks, and its solve failed, as
   told below (37 min).
#. ``make em-network ECO=eco2 EM_NETWORK_OPTIONS="--near 2848.70 884.52"``
   passed and wrote ``build/pg_network_eco2/report.txt`` and
   ``signoff/em_layout_rails_eco2.csv`` (20 min).
#. ``make em-network ECO=eco2 EM_NETWORK_OPTIONS=--keep-pin-mesh
   EM_LAYOUT_RAILS=build/pg_network_eco2/rails_pin_mesh.csv
   EM_NETWORK_REPORT=build/pg_network_eco2/report_pin_mesh.txt`` passed
   (22 min, beside the run before).
#. ``make check-em ECO=eco2`` passed (6 min).
#. ``make check-em ECO=eco2 EM_LAYOUT_RULE=split`` failed on ``VSS``, as
   shown above (6 min).

The solve of the second run measured each current's difference against
the worst rail segment alone, and failed on 4.9 uA in a TopMetal2 piece of
several milliamperes, the rounding of the file's four digits. The
difference is now taken against the larger of the row's own current and
the worst rail segment. The two recorded solves ran side by side on the
decks of the second run.

Not checked
-----------

* The joins of a cell were not counted against the rectangles of its pin
  in the LEF.
* Statement (3) of the earlier record, on the model with joins and the
  solver's stack voltages, was not repeated. ``make check-em`` still holds
  the model with joins to 65% of the solver.
* The layout network keeps the solver's Via1 landings, its straps and its
  feeds. How a cell's current enters its rectangles is bracketed by the
  two rules and not known better. The check follows rule ``nearest``.
* The layout network was judged at the typical current only. The rail
  model's figures at 1.32 V and 125 C are 1.09 times its typical ones, so
  the worst layout segment, 0.592 of the allowance, would stay under it.
* The worst cell drop of the layout network (8.99 mV at peak load on
  ``VSS``) is printed and not judged.
* Releases 1.0 and 1.1 were not analysed. Release 1.1 keeps the check it
  was signed off with (``EM_LAYOUT_RAILS`` is empty for ``ECO=eco1`` in
  ``scripts/eco_switch.mk``), and its rails carry the currents of release
  1.2 within 0.001 of the allowance (``VDD`` 0.546 in both, ``VSS`` 0.509 and 0.510). Release 1.0 is judged in solver mode, where
  the rows file is not read.
