Route 1: first clock tree and route to GDS
==========================================

The design at ``PAIRS`` = 40 was taken from placement through the clock
tree, global and detailed routing, fill and GDS, and the routed DEF was run
through the sign-off checks of slack, electrical limits, clocks, placement,
macros, grid, routing and antennas.

The tree was built by the router's tree builder with leaves of 8 pins. The
SRAM clock pins were then moved up the tree by script to the first net
0.7 ns ahead of the register mean, each behind a buffer of its own, and a
chain of ``sg13g2_buf_1`` was put at the ``s_axi_aclk`` root after the tree.
Timing was repaired after the tree and at global route, not after detailed
routing.

Failures
--------

Sign-off passed placement, macros, grid, routing (no router marker),
antennas and clocks, and failed slack and electrical:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
        u_core.g_zone[2].u_zone_sum.sum[276]$_DFF_P_/Q 360 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_5_clk/X 9 (at most 8)
   fail setup/func/slow_1p08V_125C: -4.1773 ns, scan_in[0] to u_tap.tdo$_DFF_NN0_/SCD;
        91 of 31823 endpoints miss, by 19.39 ns in all
   fail hold/shift/slow_1p08V_125C: -1.0341 ns, u_tap.bist_request$_DFFE_PN0P_/Q to
        u_sync_bist_request.first_stage$_DFF_P_/D

Diagnosis
---------

The fanout of 9 was made by the SRAM move, which hung a new buffer on a
tree net that already drove 8 pins. The move also left the SRAMs unevenly
early (0.19 to 0.54 ns ahead of the register mean), because a branch net's
arrival says little about the wire from it to a distant SRAM. After the
edit the router no longer treated the tree as its own, and its timing
repair left the tree alone (``RSZ-9942``).

The 90 other setup misses were zone sums, up to -0.288 ns. Their launching
check ring registers were clocked 0.29 ns later than the zone sum registers,
and detailed routes came out longer than the global routes, so a
``sg13g2_buf_2`` drove 0.211 pF with a 0.67 ns slew. Slack had read
+0.217 ns at global route. The capacitance misses are on the same nets.

The ``scan_in[0]`` miss and the shift-mode hold miss come from the
constraints, not from the layout. ``scan_in`` is timed against ``clk``,
while chain 0 starts at ``u_tap.tdo``, which captures on the falling edge of
``jtag_tck``. The BIST request synchronizer's first stage is timed for hold
from ``jtag_tck`` in shift mode only, where the flow had dropped that check.

Fix
---

The SRAMs are now made early by the tree builder itself: a latency of
-0.6 ns is set on their clock pins before the tree, which the builder turns
into early arrival and then removes. The AXI delay chain is put in before the
tree and only topped up after it. Timing is repaired once more after detailed
routing, on extracted wires (route 2).

Results
-------

======================================  ============  ============
figure                                  after tree    routed
======================================  ============  ============
setup WNS, flow, slow (ns)              +0.243        -0.288
hold WNS, flow (ns)                     +0.100        +0.024
setup WNS, sign-off func slow (ns)      -             -4.177
hold WNS, sign-off func slow/fast (ns)  -             +0.048 / +0.011
clk insertion, slow (ns)                2.224         2.11 (mean)
clk skew at registers, slow (ns)        0.400         0.554
SRAM lead on register mean (ns)         0.19-0.54     -
s_axi_aclk mean minus clk mean (ns)     -0.158        -0.242
router violations                       -             0
======================================  ============  ============

The clock figures after the tree were read by ``make check-clocks`` on a
tree of the same settings built half an hour earlier, before a change to
``ldpc_output_buffer.sv``. The routed ones are sign-off's.

What went unchecked
-------------------

DRC and LVS were not run on the GDS, nor power, IR drop or the scan flush.
The global route overflowed its adjusted capacity by 8,374 tracks, with a
few dozen gcell edges short of real tracks, and detailed routing still
ended clean.
