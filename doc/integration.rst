LDPC decoder integration
========================

``ldpc_dec`` is placed in the chip as one hard block in IHP SG13G2. It is a
die of 4,636.48 x 1,189.12 um with 16 SRAM macros inside, one supply domain
(``VDD``, ``VSS``, 1.20 V nominal) fed through ten TopMetal2 taps, and
signal pins on its south, north and west edges. It runs at 150 MHz at the
slow corner (1.08 V, 125 C). Ports, registers, the TAP and memory BIST are
described in the interface description (``doc/interface.rst``), which is
not repeated here.

The figures are those of route 13, the layout of commit ``1f134a9``
(``build/ldpc_dec/final/ldpc_dec.def``), and of whole sign-off run 4 on
that layout (``runs/signoff-4.rst``, output in ``build/signoff/whole4``),
unless a table names another run. Every later build of the frozen RTL,
the clean rebuilds of release 1.0 included, gave a DEF of the same content,
so the figures hold for release 1.0 (``runs/signoff-5.rst`` and
``runs/release-1.0.rst``), which is signed off.

.. image:: layout_routed.png
   :width: 100%
   :alt: routed layout of ldpc_dec

The picture shows route 13 with north at the top. The input ring's SRAMs
stand in two upright strips at the east and west ends, the output buffer's
two SRAMs lie on the north edge and the rollback buffer's two on the south
edge, each pair either side of the middle.

Release 1.1
-----------

Release 1.1 is an ECO on the routed database of release 1.0
(``runs/eco-1.rst``). Its outline, pins, ports, logic and clock tree are
those of release 1.0, so this guide holds for it, except for the figures
in the table below, which come from the whole sign-off run of release 1.1
(``runs/release-1.1.rst``). Its hand-off views are built by
``make handoff ECO=eco1`` into ``build/handoff_eco1/``.

Every net inside the block meets a slew limit of 1.0 ns at every corner
and in every mode (``set_max_transition 1.0`` in ``eco/ldpc_dec_eco1.sdc``,
which each mode's constraints of the ECO add). The port budgets, drivers
and loads are unchanged, and an input that meets its budget with the
driver of `Port budgets`_ stays within the limit at the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - slew limit on every net
     - the library's (2.5 ns)
     - 1.0 ns, worst 0.987 ns
   * - setup, func and bist, slow corner
     - +0.107 ns
     - +0.284 ns
   * - hold, every mode, fast corner
     - +0.055 ns
     - +0.144 ns
   * - standard cell area, fill aside
     - 1,966,937 um2
     - 2,175,564 um2
   * - power at peak load, typical corner
     - 214.46 mW
     - 222.23 mW
   * - power at 1.32 V with 125 C leakage
     - 257.3 mW
     - 266.6 mW
   * - static drop at peak load, worse rail
     - 0.69% (8.23 mV)
     - 0.71% (8.51 mV)
   * - static drop at 1.25 times peak, worse rail
     - 0.86%
     - 0.89%
   * - worst supply segment, share of the EM allowance at 1.25 times peak
     - 0.757, 0.826 at 1.32 V and 125 C (a Metal1 rail, from the solver)
     - 0.546, 0.595 at 1.32 V and 125 C (a Metal1 rail, from the rail model)
   * - clock insertion delay, slow corner
     - 2.254 ns
     - 2.295 ns
   * - ``s_axi_aclk`` against ``clk``
     - 0.185 ns early
     - 0.197 ns early
   * - rows
     - fill cells
     - decoupling cells in gaps of four sites or more, fill cells in the rest
   * - metal fill
     - none
     - Metal1, Metal5 and the top metals by the flow (also in the DEF);
       Metal2 to Metal4 in the GDS's top cell only (``eco/metal_fill.py``)
   * - density, Metal2, Metal3, Metal4
     - 18.9%, 26.4%, 24.7% (not checked)
     - 35.9%, 37.3%, 40.9%, every rule of the kit's density deck passes

Release 1.1 is signed off (whole run 7, ``runs/release-1.1.rst``). Its
Metal1 rails are judged by the rail model of ``make check-em``, since the
sign-off's ir solver joins every rectangle of a cell's supply pin to the
cell's own node at 1 milliohm and so sends rail current through the
flops' pins along paths that the layout does not have
(``runs/check-em-4.rst``). See `Not checked at block level`_ for what the
model leaves out. The Metal2 to Metal4 fill is in the GDS alone: take
the GDS, not the DEF, as the block's layout for density and fill.

Release 1.2
-----------

Release 1.2 is an ECO on the routed database of release 1.1
(``runs/eco-2.rst``). It adds 163 groups of spare cells on the sites of
decoupling and fill cells, and moves or removes no other cell. Outline,
pins, ports, logic and clock tree are those of release 1.1, so this guide
and the table above hold for it, except for the figures below, which come
from the whole sign-off run of release 1.2 (``runs/release-1.2.rst``). Its
hand-off views are built by ``make handoff ECO=eco2`` into
``build/handoff_eco2/``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - spare cells
     - none
     - 163 groups, 1,793 spares and 489 ties, every logic cell within
       189.6 um of a complete group
   * - standard cell area, fill aside
     - 2,175,564 um2
     - 2,203,364 um2
   * - decoupling cells (``decap_8`` and ``decap_4``)
     - 92,921 and 19,374
     - 90,826 and 19,075
   * - power at peak load, typical corner
     - 222.23 mW
     - 222.29 mW
   * - density, Metal2, Metal3, Metal4
     - 35.9%, 37.3%, 40.9%
     - 35.7%, 37.3%, 40.9%

Setup (+0.284 ns), hold (+0.144 ns), the worst slew (0.987 ns), the drop
(0.89% at 1.25 times peak), the clock insertion delay (2.295 ns) and the
EM figures of the rail model (0.546 and 0.510) are those of release 1.1.

Release 1.3
-----------

Release 1.3 is an ECO on the routed database of release 1.2
(``runs/eco-3.rst``) that lowers its power at peak load. It takes out the
hold buffers that the release margins do not need and gives the leaf
drivers of the clock tree a smaller size; the repair of the rerouted wires
adds 2,741 buffers back. Outline, pins, pin order, ports, logic and the
spare groups are those of release 1.2, so this guide and the tables above
hold for it, except for the figures below, which come from the whole
sign-off of release 1.3 and the checks of ``make signoff ECO=eco3``
(``runs/release-1.3.rst``). Its hand-off views are built by
``make handoff ECO=eco3`` into ``build/handoff_eco3/``.

Release 1.3 misses its own power goal of 211.0 mW (``signoff/pending``,
``ldpc_dec_eco3:goals:power_mw``); every limit of this guide holds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - power at peak load, typical corner
     - 222.29 mW
     - 214.02 mW
   * - power at 1.32 V with 125 C leakage
     - 266.7 mW
     - 257.1 mW
   * - leakage at peak load, typical corner
     - 0.110 mW
     - 0.117 mW
   * - supply current per rail, peak load
     - 185.2 mA (222.29 mW at 1.20 V)
     - 178.3 mA (``scripts/pin_table.py`` on the whole run's ir files)
   * - tap currents at peak load, ``VDD`` taps 1 to 5
     - not tabulated (release 1.0's are under `Pins`_)
     - 29.7, 37.7, 42.6, 38.7 and 29.6 mA (``doc/integration_pins_eco3.rst``)
   * - tap currents at peak load, ``VSS`` taps 1 to 5
     - not tabulated
     - 30.0, 37.6, 42.4, 38.3 and 30.0 mA
   * - static drop at peak load, worse rail
     - 0.71% (8.51 mV)
     - 0.68% (8.19 mV)
   * - static drop at 1.25 times peak, worse rail
     - 0.89%
     - 0.86%, each Metal1 rail's own drop (0.31 mV at most) included
   * - worst Metal1 rail by the rail model, share of the EM allowance
     - 0.546 (``VDD``), 0.595 at 1.32 V and 125 C
     - 0.544 (``VDD``), 0.595 at 1.32 V and 125 C; the model 7.53% from the layout network (``make em-network ECO=eco3``)
   * - setup, func and bist, slow corner
     - +0.284 ns
     - +0.276 ns
   * - hold, every mode, fast corner
     - +0.144 ns
     - +0.135 ns
   * - worst slew, slow corner
     - 0.987 ns
     - 0.977 ns
   * - clock insertion delay, slow corner
     - 2.295 ns
     - 2.384 ns
   * - ``s_axi_aclk`` against ``clk``
     - 0.197 ns early
     - 0.236 ns early
   * - standard cell area, fill aside
     - 2,203,364 um2
     - 2,064,063 um2
   * - decoupling cells (``decap_8`` and ``decap_4``)
     - 90,826 and 19,075
     - 102,079 and 18,778
   * - density, Metal2, Metal3, Metal4
     - 35.7%, 37.3%, 40.9%
     - 36.3%, 37.2%, 40.8% (``eco/metal_fill.py``'s log); the kit's density deck passes
   * - spare cells
     - 1,793 in 163 groups, worst logic cell 189.6 um away
     - the same groups, worst logic cell 190.1 um away (a hold buffer
       of ECO 3)

The clock arrives later at the registers than in release 1.2 (insertion
2.384 ns against 2.295 ns), since the leaves drive their registers with
half the drive. The port budgets of `Port budgets`_ are unchanged, and
the sign-off timed every port against them with the new tree: the worst
hold of release 1.3 is an LLR input into its pin register, +0.135 ns at
the fast corner. Take the clock latencies of the hand-off's timing models
of release 1.3 (``make handoff ECO=eco3``) where the chip balances its
own registers against the block's ports.

The pin and tap tables of release 1.3 (``doc/integration_pins_eco3.rst``;
the pins are those of release 1.0) were written on the clean clone of
``runs/release-1.3.rst`` with:

.. code-block:: text

   python3 scripts/pin_table.py --def build/ldpc_dec_eco3/final/ldpc_dec.def \
     --order flow/pin_order.cfg --ir build/signoff/whole_eco3 \
     --run 'the whole sign-off of release 1.3 (``make signoff ECO=eco3``, ``runs/release-1.3.rst``)' \
     --out doc/integration_pins_eco3.rst

Release 1.4
-----------

Release 1.4 is an ECO on the routed database of release 1.3
(``runs/eco-4.rst``). It takes six spare cells into the logic for the two
BIST mends of ``doc/interface.rst`` (a BIST_RUN loaded over BIST_RUN
requests BIST, and BIST passed is set before done) and moves, adds or
removes no cell, so this guide and the tables above hold for it, with the
figures of release 1.3 for power, drop, tap currents, density, clocks and
area (its whole sign-off, ``runs/release-1.4.rst``, gave 214.02 mW, 0.68%
of drop, +0.135 ns of hold, a worst slew of 0.977 ns and a ``clk``
insertion of 2.384 ns, as release 1.3). Two things differ:

* ``jtag_tdo`` and ``jtag_tdo_en`` are timed against the rising edge of
  ``jtag_tck`` at which they are sampled (`Port budgets`_), and miss by
  1.247 ns at the slow corner and 0.592 ns at the fast.
* Six spares are in use (`Spare cells and metal-only changes`_).

Its hand-off views are built by ``make handoff ECO=eco4`` into
``build/handoff_eco4/``. Those of release 1.3 do not hold the 239 nets
whose wires the change altered.

Spare cells and metal-only changes
----------------------------------

Up to release 1.3 every standard cell of the logic lies within 200 um
(Manhattan, centre to centre) of every cell of one complete group, and the
groups keep clear of the SRAMs and their 10 um halos. Release 1.4 takes
six spares into the logic: ``nor2_a`` and ``aoi21`` of ``spare_g000``,
``inv_a`` and ``nand2_a`` of ``spare_g016``, and ``nand2_a`` and
``inv_a`` of ``spare_g055``. Those three groups are no longer complete,
and 213 logic cells then lie beyond 200 um of every complete group, the
worst at 266.2 um (``signoff/pending``, ``spares_distance``). The mix of a group and its derivation are
given in the specification (``doc/spec.rst``, Spare cells). A spare's
inputs are tied low by three ``sg13g2_tielo`` cells of its group, on nets
``spare_gNNN_low_a`` to ``_c``, and its outputs are open. The spares and
their tie nets are dont_touch, so no repair or resizing takes them.
``make check-spares`` holds the routed DEF and netlist to these rules, and
``doc/integration_spares.rst``, written by ``make spare-table`` from the
routed DEF of release 1.2, lists every group with its place.

A functional change is made in metal only as follows. Release 1.4 was
made so (``eco4/``, ``runs/eco-4.rst``).

1. Synthesize the changed RTL. Synthesis restructures the whole netlist,
   so find the registers whose next state changed from the RTL, and
   their cones in the routed netlist from those registers.
2. Map each changed cone onto the spares of one group within 200 um,
   the group whose loss leaves the fewest logic cells out of reach of a
   complete group, with the buffer for a long net and the flop for an
   added register. Note that a register that resets to 1 is a clearing
   cell that holds the complement of its bit.
3. On the routed database, in a round of its own: start an incremental
   global route, disconnect the used spares' inputs from their tie nets
   and connect them and their outputs to the logic, destroy the wires of
   every net whose pins changed, end the incremental global route and
   route in detail. Where a violation stays between nets that the change
   did not touch, destroy their wires too and route again. No cell is
   placed, moved or removed, fill and decoupling cells included.
4. Sign the change off with a configuration of its own, whose
   ``files.synth`` is the new netlist, and whose frozen table starts at the
   release before and keeps its placement and base layers, as
   ``signoff/ldpc_dec_eco4.toml`` does:

   .. code-block:: toml

      [frozen]
      start = "$start/final/ldpc_dec.def"
      keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

   ``base_layers`` holds every cell, fill included, in its place, so any
   change below the first metal fails it. A spare flop that joins a clock
   changes the clock tree, and must then be listed under ``except``. The
   routed netlist and the new synthesized netlist come from two
   syntheses, so prove them equal from reset (``EQUIV_RESETS``).

Outline
-------

The block's origin is the lower left corner of its die. Every coordinate in
this guide is in um from that corner, with the block placed unrotated (R0).

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - item
     - value
     - from
   * - die
     - (0, 0) to (4,636.48, 1,189.12)
     - DEF ``DIEAREA``
   * - core
     - (20, 20) to (4,616.48, 1,169.12)
     - ``FROZEN_CORE_SIZE`` in ``flow/config.mk``, ``flow/outline.tcl``
   * - power ring
     - TopMetal1 and TopMetal2, 5 um a rail, ``VDD`` outside and ``VSS``
       inside, from 3.66 um inside the die edge (west), 3.82 um (east),
       6.18 um (south) and 4.60 um (north)
     - ``flow/pdn.tcl``, DEF
   * - macros
     - 14 ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um) and
       2 ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (784.48 x 64.36 um), each
       with a 10 um halo inside the core
     - ``flow/macro_place.tcl``, ``MACRO_PLACE_HALO``

The outline was fixed at RTL freeze and does not change with later layouts
(``README.rst``, section RTL freeze).

Pins
----

The LLR input from the demodulator enters on the south edge together with
``clk`` and ``rst_n``. The decoded output to the deframer leaves on the
north edge, and the AXI4-Lite, TAP and scan ports are on the west edge. The
east edge has no pins. The north and south pins share the gap between the
two macros at the middle of their edge. The signal pins are on Metal4 on
the north and south edges and on Metal3 on the west edge, placed in the
order of ``flow/pin_order.cfg``.

You feed each supply rail through its five TopMetal2 taps, which lie on the
strap nearest mid-height at 10, 30, 50, 70 and 90% of the core width. The
taps are the block's only supply pins, and the ring is not a pin. The
block's drop analysis took each tap as an ideal source, so the chip's own
drop up to the taps comes on top of the block's share (see `Power and
supply`_). TopMetal2 is the kit's top metal, so you reach each tap on
TopMetal2 itself.

.. include:: integration_pins.rst

After a new layout or sign-off run you regenerate the tables with:

.. code-block:: text

   python3 scripts/pin_table.py --def build/ldpc_dec/final/ldpc_dec.def \
     --order flow/pin_order.cfg --ir build/signoff/whole4 \
     --run 'whole sign-off run 4 (``runs/signoff-4.rst``)' \
     --out doc/integration_pins.rst

The script fails when a pin of the DEF is in no group of the order file,
when a group names no pin, when a pin lies on another edge than its group's,
when no current leaves a supply tap, and on a line of any input that it can't
read. ``make pin-table-selftest`` shows each of these failures once on a
test block of seven signal pins and two supply rails in
``tests/cases/pin_table_good`` and on 23 bad copies of it, and checks rows of
the good block's tables.

Layers and keep-outs
--------------------

The block uses every metal layer of the kit. Signals are routed on Metal2
to Metal5, with Metal1 inside the cells (whole run 4 counts no signal wire
on Metal1 and none above Metal5). The grid uses Metal1 and Metal5 to
TopMetal2. No layer is free over the whole die.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - layer
     - used by the block
     - free for the chip over the die
   * - Metal1
     - cell pins, supply rails (0.44 um) along every row up to the ring,
       SRAM internals
     - none
   * - Metal2 to Metal4
     - signal routing, the grid's via stacks, SRAM internals and supply
       pins
     - none
   * - Metal5
     - signal routing, also across the SRAMs, and a pair of 2.0 um supply
       straps every 30 um across each SRAM
     - none
   * - TopMetal1
     - upright straps 2.2 um wide, ``VDD`` and ``VSS`` alternating every
       18.9 um over the whole height, and the ring
     - 16.7 um between straps
   * - TopMetal2
     - level straps 8.0 um wide, ``VDD`` and ``VSS`` alternating every
       37.8 um over the whole width, the ring and the ten taps
     - 29.8 um between straps

The repository sets no halo around the block. Its cells, wells and gates
stay about 20 um inside the die edge, but its routing does not. Signal pins
sit at the edge, signal wires run in the margin outside the core on Metal2
to Metal5 to within about 0.3 um of the east edge, and the Metal1 rails
reach the ring, 3.66 and 3.82 um from the west and east edges. You must
therefore respect the following routing blockage:

* Metal1 to Metal5 are blocked over the whole die. Keep your own shapes on
  these layers at least the layer's spacing outside the die edge, and reach
  the signal pins from outside on their own layer.
* TopMetal1 and TopMetal2 are blocked by the ring and the straps. Over the
  die you may route only in the gaps between the straps.

Whole run 4 extracted and timed the block with nothing above it but its own
grid. A chip wire across the block on TopMetal1 or TopMetal2 couples to the
block's Metal5 signals, which the block's sign-off did not see, so time the
block with the chip's extraction wherever you route over it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - port
     - pin
     - period at sign-off
     - relation
   * - ``clk``
     - south, Metal4, x 2,318.40
     - 6.6666 ns (150 MHz)
     - core clock
   * - ``s_axi_aclk``
     - west, Metal3, y 354.06
     - 13.3332 ns
     - ``clk`` divided by two, rising edges aligned with alternate ``clk``
       rising edges
   * - ``jtag_tck``
     - west, Metal3, y 309.54
     - 50 ns (20 MHz at most)
     - asynchronous to both

You must deliver ``s_axi_aclk`` within 0.3 ns of ``clk`` at the pins, early
or late (``doc/interface.rst``, section Clocks and resets). The constraints
add 0.3 ns to the setup uncertainty (0.2 to 0.5 ns) and to the hold
uncertainty (0.05 to 0.35 ns) between the two clocks in both directions
(``constraints/ldpc_dec_margins.sdc``). Inside the block the
``s_axi_aclk`` tree already arrives earlier than that of ``clk`` (by
0.185 ns at the slow corner, ``make check-clocks`` on route 13), and the
block's timing includes this offset. You therefore align the two clocks at
the pins and do not compensate for it. In scan shift all three clock ports
run at 50 ns with rising edges aligned at the pins.

The port budgets count from the mean clock arrival at the block's
registers, not from the pin. To line the block's registers up with the
chip's, balance your clock tree to each clock pin with the block's
insertion delay below. The insertion delay limit of the clock plan is
3.0 ns at the slow corner, SRAM clock pins included.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - insertion delay (ns)
     - slow, 1.08 V, 125 C
     - typical, 1.20 V, 25 C
     - fast, 1.32 V, -40 C
     - run
   * - ``clk``, mean at registers
     - 2.213
     - 1.438
     - 1.002
     - whole run 4
   * - ``s_axi_aclk``, mean at registers
     - 1.945
     - 1.230
     - 0.840
     - whole run 4
   * - ``jtag_tck``, mean at registers
     - 0.588
     - 0.373
     - 0.257
     - whole run 4
   * - ``clk``, latest register
     - 2.254
     - not reported
     - not reported
     - ``make check-clocks``, route 13
   * - ``clk``, SRAM clock pins
     - 1.820 to 1.924
     - not reported
     - not reported
     - ``make check-clocks``, route 13
   * - ``s_axi_aclk``, latest register
     - 1.959
     - not reported
     - not reported
     - ``make check-clocks``, route 13
   * - ``jtag_tck``, latest register
     - 0.618
     - not reported
     - not reported
     - ``make check-clocks``, route 13

The means are the sign-off's ``clock_arrival_CLOCK_MODE_CORNER_ns``
figures in ``build/signoff/whole4/report.json`` and are the same in every
mode. ``make check-clocks`` times the tree at the slow corner only, and its
report is ``build/ldpc_dec/reports/clocks.rpt``. The latest arrivals at the
typical and fast corners were not reported. The slow and fast Liberty
models of the hand-off give the insertion delay at those two corners, and
the hand-off has no typical model. The registers at the data ports lie within
0.071 ns of their clock's mean at every corner (whole run 4).

Port budgets
------------

Each budget is the time that the chip may take outside the block, counted
from the edge at the block's registers (their mean clock arrival). For an
input, the maximum is the latest arrival at the pin after that edge, and a
minimum of 0 means that the input must not change before that edge. For an
output, the maximum is the time that the chip needs from the pin to its
capturing register before the next edge, and a minimum of 0 means that
the chip's register must need no hold beyond that edge. The limits come
from the locked limits of ``signoff/ldpc_dec.limits.toml``, and the
constraints in ``constraints/`` set them as given here.

.. list-table::
   :header-rows: 1
   :widths: 38 16 14 16 16

   * - ports
     - clock
     - modes
     - input max / min (ns)
     - output max / min (ns)
   * - ``llr_data``, ``llr_valid``, ``llr_sof``, ``dec_ready``
     - ``clk``
     - func, bist
     - 3.0 / 0.0
     -
   * - ``llr_ready``, ``dec_data``, ``dec_valid``, ``dec_last``,
       ``dec_fail``
     - ``clk``
     - func, bist
     -
     - 2.7 / 0.0
   * - ``s_axi_*``
     - ``s_axi_aclk``
     - func, bist
     - 6.7 / 0.0
     - 6.7 / 0.0
   * - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck`` rising
     - all
     - 25.0 / 0.0
     -
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - ``jtag_tck`` rising
     - all
     -
     - 25.0 / 0.0
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - func, bist
     - 3.333 / 0.0
     - 3.333 / 0.0
   * - every data port
     - its clock (``clk``, ``s_axi_aclk``, ``jtag_tck``)
     - shift
     - 25.0 / 0.0
     - 25.0 / 0.0

``dec_ready`` belongs to the output interface but drives the load enables
of the ``dec_`` port registers directly, so it has the 3.0 ns of the LLR
inputs. ``jtag_tdo`` and ``jtag_tdo_en`` change on the falling edge of
``jtag_tck`` and are sampled on the next rising edge, against which their
budget counts. The outside then takes the whole half period, so the block's
own delay from the falling edge to the pin (1.247 ns at the slow corner in
release 1.4) is a miss that stands open in ``signoff/pending``. The chip must
give these two ports less than half the period outside, or sample TDO
later. ``scan_mode`` and
``scan_en`` are held constant in each mode (0 in func and bist, 1 in shift)
and have no budget at sign-off. The resets have no budget either, only a
bound on their wire inside the block (see `Resets`_).

The budgets assume that a ``sg13g2_buf_4`` drives every input, the clocks
included, and that every output drives 20 fF
(``constraints/ldpc_dec_boundary.sdc``). Drive each input so that its
transition at the pin is no slower than that of an ``sg13g2_buf_4`` at the
pin, and keep the load of each output, wire and inputs together, within
20 fF. Every port meets a buffer inside the block before any logic, and
the LLR and decoded-output ports have their registers beside the pins
(``doc/design_review.rst``, R10).

With these budgets whole run 4 gives the following worst slacks:

==============================  ======  ========================================
check                           slack   where
==============================  ======  ========================================
setup, every mode, slow corner  +0.107  ``u_bist.halt`` to the load funnel
hold, every mode, fast corner   +0.055  into an SRAM write enable
output setup, slow corner       +0.628  ``llr_ready``
output hold, fast corner        +0.187  ``dec_data[4]``
==============================  ======  ========================================

Resets
------

Every reset is asynchronous and active low. ``rst_n`` and ``s_axi_aresetn``
are asserted and released through a synchronizer in their own domain, so a
reset must be held while its clock runs for at least four cycles. A reset may
be asserted before its clock starts, as a power-on reset is. ``jtag_trst_n``
clears the TAP directly.
The effect of each reset alone is given in ``doc/interface.rst``, section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 50

   * - reset
     - pin
     - domain
     - effect alone, and the bound on its wire inside the block
   * - ``rst_n``
     - south, x 2,320.32
     - ``clk``
     - Clears the input ring, the decoder, the output buffer and BIST, and
       every frame in the block is lost. Its wire is bounded to one ``clk``
       period.
   * - ``s_axi_aresetn``
     - west, y 346.92
     - ``s_axi_aclk``
     - Returns the configuration registers to their reset values and drops
       a transfer in progress. The decoder finishes its frame and starts no
       new load. Its wire is bounded to one ``s_axi_aclk`` period.
   * - ``jtag_trst_n``
     - west, y 302.40
     - ``jtag_tck``
     - Puts the TAP in Test-Logic-Reset with ``IDCODE`` and withdraws a
       pending BIST request. Its wire is bounded to half a ``jtag_tck``
       period (25 ns).

The interface description sets no order of release. Each domain sees the
other's reset through a register (``doc/design_review.rst``, R12 and S4),
so at power-up you can assert all three resets, also before the clocks
start, and release them in any order. Note the following consequences:

* If ``rst_n`` is released first, frames are taken into the input ring but
  not loaded until ``s_axi_aresetn`` is released too.
* A frame decodes with the configuration that holds when its load starts
  (``doc/interface.rst``, section Register file). Write the configuration
  registers before you send the first frame if that frame must decode with
  other values than the reset values.
* The first rising edge of ``jtag_tck`` after ``jtag_trst_n`` is released
  already moves the TAP, so release it with ``jtag_tms`` high or with
  ``jtag_tck`` stopped.
* From a memory BIST request the decoder stays halted until ``rst_n`` is
  asserted. A ``BIST_RUN`` loaded while ``rst_n`` holds the core in reset is
  dropped.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and
Test-Logic-Reset selects ``IDCODE``. Data registers shift least significant
bit first. ``jtag_tdo`` changes on the falling edge of ``jtag_tck``, and
``jtag_tdo_en`` is high exactly while ``jtag_tdo`` is driven (Shift-IR and
Shift-DR), so you use it to enable the chip's TDO driver. The data
registers are described in ``doc/interface.rst``, section Test access port.

===========  ======  =======  ================================================
instruction  code    DR bits  use
===========  ======  =======  ================================================
IDCODE       0001    32       reads 0x10570001
BIST_RUN     1000    1        requests memory BIST at Update-IR
BIST_STATUS  1001    18       done, passed and one fail flag per macro
BYPASS       1111    1        bypass, also selected by every other code
===========  ======  =======  ================================================

Memory BIST tests all 16 macros at the core clock. You run it as follows:

#. Run ``clk`` at 150 MHz at most and ``jtag_tck`` at 20 MHz at most, hold
   ``scan_mode`` and ``scan_en`` low, and release the resets.
#. Load ``BIST_RUN``. The request stops the decoder, and the frames inside
   the block are discarded (``doc/interface.rst``, section Memory BIST).
#. Load ``BIST_STATUS`` and read it until bit 0 (done) is set, about 3,610
   ``clk`` cycles after the request with ``jtag_tck`` at 20 MHz. Bit 1 is set
   when every macro passed, and bits 17 to 2 are the fail flags in the order
   of ``BIST_RESULT``. Bits 17 to 1 read 0 until done is set, and the first
   read that shows done holds the final result. ``STATUS`` and
   ``BIST_RESULT`` give the same result over AXI.
#. Assert ``rst_n`` for at least four ``clk`` cycles before you send frames
   again.

On the routed netlist of route 13 the procedure passes all 16 macros
(``make bist-netlist-sim``, ``runs/signoff-4.rst``). Its polling of
``BIST_STATUS`` first saw done 3,870 ``clk`` cycles after ``BIST_RUN`` was
loaded. That is the time of the poll, and done was set before it. The
simulation has no timing, and BIST at 150 MHz is covered by the bist mode of
the sign-off timing.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``,
stitched after placement, with 15,594 scan flops and 4 lockup latches. In
use you tie ``scan_mode`` and ``scan_en`` low.

========  =====  =======  ==================================================
chains    flops  lockups  clocks on the chain
========  =====  =======  ==================================================
0 to 4    975    0        ``clk``
5         975    2        ``clk``, then 84 ``jtag_tck`` flops (the first two
                          on the falling edge), then ``clk``
6 to 8    975    0        ``clk``
9         975    2        ``clk``, then 141 ``s_axi_aclk`` flops, then
                          ``clk``
10 to 15  974    0        ``clk``
========  =====  =======  ==================================================

The lengths are those of the stitching report of route 13
(``scan_chains.txt`` in the layout reports) and of ``scripts/scan_chains.py``
on its netlist, and ``make scan-shift-sim`` shifted every chain whole at
these lengths (``runs/check-scan-shift.rst``, ``runs/signoff-4.rst``). A
falling-edge flop counts as one shift cycle.

To shift you must hold the following:

* ``scan_mode`` high, which opens every clock gate and bypasses the reset
  synchronizers, and ``scan_en`` high.
* ``clk``, ``s_axi_aclk`` and ``jtag_tck`` from one 20 MHz waveform, with
  their rising edges aligned at the pins.
* ``rst_n`` and ``jtag_trst_n`` high. In scan mode ``rst_n`` reaches the
  reset of every core and AXI register directly, and ``jtag_trst_n`` clears
  the 47 TAP flops on chain 5. ``s_axi_aresetn`` reaches no register in
  scan mode.
* ``scan_in`` changed after a rising edge and ``scan_out`` sampled before
  the next, within the 25 ns budgets of the shift mode. The bench changes
  ``scan_in`` 10 ns after the edge and samples ``scan_out`` 10 ns before
  the next.

Power and supply
----------------

The power is that of the peak-load workload (bench run ``test=workload``,
four frames of 40 iterations back to back) on the routed netlist, in the
functional mode at the typical corner (1.20 V, 25 C).

===========================================  =========  ====================================
figure                                       value      run
===========================================  =========  ====================================
total at peak load                           214.46 mW  whole run 4
clock network                                31.11 mW   whole run 4
registers                                    117.51 mW  whole run 4
combinational logic                          60.29 mW   whole run 4
SRAM macros                                  5.55 mW    whole run 4
internal power                               120.77 mW  whole run 4
switching power                              93.66 mW   whole run 4
leakage power                                0.027 mW   whole run 4
1.25 times peak load                         268.07 mW  ``make check-em`` on whole run 4
supply current per rail, peak load           178.73 mA  ``make check-em`` on whole run 4
supply current per rail, 1.25 times peak     223.4 mA   ``make check-em`` on whole run 4
===========================================  =========  ====================================

The current of each tap is given in the supply tap table (see `Pins`_).
Leakage is 0.125 mW at the slow corner (1.08 V, 125 C), measured, and
about 0.19 mW at 1.32 V and 125 C, scaled between the kit's 1.08 V and
1.35 V libraries at 125 C (``runs/check-em-2.rst``).

The block's share of the chip's static IR drop is 2% of the supply on each
rail at 1.25 times the peak-load power. The drop scales with the current,
so the sign-off holds the drop at peak load to 1.6% (``ir_drop_pct`` in
``signoff/ldpc_dec.limits.toml``). Your grid must deliver the supply at the
taps within the rest of the chip's budget.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - static drop from the taps
     - ``VDD``
     - ``VSS``
     - run
   * - at peak load (limit 1.6%)
     - 0.66% (7.97 mV)
     - 0.69% (8.23 mV)
     - whole run 4
   * - at 1.25 times peak load (limit 2%)
     - 0.83% (9.96 mV)
     - 0.86% (10.29 mV)
     - ``make check-em`` on whole run 4

The grid was sized for 1.25 times the peak-load power with every supply
wire and via under 60% of 70% of the DC current density that the
technology LEF gives for its layer, which is 42% of that limit
(``EM_DENSITY_FRACTION`` 0.42 in ``scripts/em.mk``, ``runs/check-em.rst``).
The most loaded segment is a ``VDD`` Metal1 rail at 0.757 of that allowance
(32% of the LEF limit), and the TopMetal2 beside the middle ``VSS`` tap
carries 0.503 of it (``make check-em`` on whole run 4). The check also
judges the current of the 1.32 V corner with the leakage of 125 C added,
which is 9.1% above the typical current: there the same rail is at 0.826
of its allowance, 35% of the LEF limit (``runs/check-em-2.rst``). Glitch
power is in neither figure.

In release 1.1 the Metal1 rails are judged by the rail model of
``make check-em`` (``runs/check-em-3.rst``): its most loaded segment is a
``VDD`` rail at 0.546 of the allowance, 0.595 at the 1.32 V, 125 C
current (whole run 7). The supply layers above Metal1 are judged from the
solver as in release 1.0, the worst a ``VSS`` TopMetal2 segment at 0.519.

Not checked at block level
--------------------------

The following were not checked on the block. Where the chip's own checks
cover them, you must run those on the whole chip.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - reason
   * - the kit's extra DRC rules
     - Sign-off ran its deck with ``extra_rules = false``
       (``signoff/ldpc_dec.toml``), as for a design of over 10,000 cells.
   * - density and metal fill of release 1.0
     - Release 1.0 was not held to the density rules, and has no metal
       fill. Release 1.1 has both, and passes the kit's density deck.
   * - coupling to the Metal2 to Metal4 fill of release 1.1
     - The fill lies in the GDS alone, so the sign-off's extraction, which
       reads the DEF, leaves it out. Whole run 6, whose DEF held the
       flow's fill of those layers, gave the same sign-off slacks.
   * - Metal1 rail current of releases 1.1 and 1.2 from the solver
     - The sign-off's ir solver joins every rectangle of a cell's supply
       pin to the cell's own node at 1 milliohm, which the layout does not
       do, so its worst rail segments (1.041 of the allowance on ``VSS``,
       0.963 on ``VDD``) are shown and not judged (``signoff/pending``,
       ``em_current``). The rail model that judges the rails instead takes
       the straps above each rail at one potential, so current that runs
       along a rail from one via stack to another next to the five feed
       points, up to 49 uA a stack in the solver, is not in its figure.
       With the solver's joins added, the model comes within 35% (``VSS``)
       and 61% (``VDD``) of the solver's worst segments, not within 10%.
       The drop along the rails is the solver's drop at the via stacks,
       joins included, plus each rail's own drop from the model
       (``runs/check-em-4.rst``).
   * - SRAM internals in DRC and LVS
     - The two SRAM types are black boxes. Their layouts are the kit's, and
       only their edges were checked.
   * - glitch power
     - The power comes from a simulation without cell delays.
   * - dynamic IR drop, and current peaks and RMS
     - The drop analysis is static with ideal supplies at the taps, and the
       EM check judges the DC average limit of the supply grid only.
       Current crowding at via arrays is not seen, and signal wires are not
       judged.
   * - supply current at 1.32 V and 125 C
     - The dynamic power at 1.32 V is measured, but the leakage at 1.32 V
       and 125 C is scaled from the slow corner's, since the kit has no
       library for that corner, and every segment's current is scaled from
       the typical analysis by one ratio (``runs/check-em-2.rst``).
   * - extraction corners
     - The kit's extraction rules are nominal only, so the slow and fast
       corners take 1.12 and 0.88 times their capacitance.
   * - scan capture
     - The scan bench keeps ``scan_en`` high, so capture is not simulated,
       and ``scan_en`` is constant in every sign-off mode, so its change
       between shift and capture is not timed. No test patterns are
       generated in this repository.
   * - netlist simulations
     - The scan, four-state and BIST benches on the routed netlist run
       without timing. Timing rests on the sign-off's static analysis.
   * - equivalence
     - The netlists are proved equal to the RTL with ``scan_en`` and
       ``scan_mode`` low only, and 1,395 of 51,729 compare points of the RTL
       proof rest on 20,000 random cycles instead of a proof.
   * - reset and TAP crossings
     - The crossings of ``rst_n`` in shift mode and of ``jtag_trst_n`` are
       listed with a reason and not verified. Pulse widths and the data's
       stability at every crossing are left to the bench.
   * - mutation test
     - The bench catches 26 of 30 mutants and 16 of 20 in control logic,
       which meets the bars. The four survivors of the first draw change
       nothing at the ports at 40 pairs, by the arguments of
       ``tb/README.rst``, which are not proofs.

.. include:: handoff.rst
