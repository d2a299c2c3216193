Route 5: new RTL, chains that end at the ports, shift-mode crossings
=====================================================================

The RTL that registers the BIST signals and halt beside each SRAM was taken
from synthesis to GDS (93,345 cells, 15,307 flops). The scan chains were
ordered anew, the placement regions stopped pulling repair buffers across
the die, and the capacitance limits got a margin.

Changes
-------

Each chain now takes a horizontal stripe of the core with an equal share of
the flops, runs east along the lower half of the stripe and back west along
the upper half. The flops of the west column are shared out by height to
begin and end the chains, so that every chain starts and ends within
143 um of the west edge, where its ports are. In route 4, chain 0 started
at ``u_tap.tdo`` and chain 15 ended at the east end. The TCK and AXI flops
go in as one run each, behind the first flops of the chain whose stripe
holds them, the falling-edge TAP flops first.

The order of the two edges was checked in simulation. A falling-edge flop
right behind a rising-edge flop of the same clock takes the bit of the same
cycle, so the chain loses one, while a rising-edge flop behind a
falling-edge flop shifts correctly. A latch open while the previous clock
is low (the usual lockup latch) restores the rising-to-falling order. The
chains hold 4 lockup latches.

Repair after placement put its new buffers into the group of the cell they
came from. Detailed placement then pulled them into the west region, up to
3.7 mm away (one placement read -7.338 ns). ``flow/group_release.tcl`` now
takes such cells out of their groups after the repair (265 to 288 cells),
and the regions are dropped before the clock tree. ``CAP_MARGIN`` of 15 %
applies to every repair, the routed one included. The 22 BIST registers
behind their clock gate were asked 0.5 ns early.

The TCK crossings into the synchronizers' first stages are bounded on their
D pins, and the shift mode takes the same bounds, so its chain paths into
the SCD pins of the same flops stay timed.

Findings
--------

.. code-block:: text

   RCX-0910 Routed: setup slack 0.207, total 0.000, hold slack 0.064, pins at or over limits 0.
   RCX-0911 Round 2 kept: setup slack 0.411, total 0.000, hold slack 0.101, pins at or over limits 0.
   fail setup/func/slow_1p08V_125C: -1.607 ns (at least 0), scan_lockup_5_0/Q to u_tap.tdo$_DFF_NN0_/SCD;
        2 of 32462 endpoints miss, by 1.686 ns in all
   fail port_skew/func/slow_1p08V_125C/clk: 0.62566 ns (at most 0.5),
        u_bist.test_address[6]$_DFFE_PP0P_/CLK at 1.553, mean 2.179; 2 of 204 port registers over

The lockup latch before ``u_tap.tdo`` was on the core clock. The functional
mode times its path into the falling TCK edge with 1.667 ns between the
edges, and the TCK tree is 1.5 ns shorter than the core tree. The other
miss, -0.079 ns, runs from ``u_input_ring.stored[0]`` to
``u_axi_regs.s_axi_rdata[8]``, from a drive-1 flop into 254 fF with a
1.59 ns slew. The BIST registers came out 0.63 ns early, and two of them end
scan chains, which makes them port registers.

The early run on the placed DEF passed lock, exceptions, constrained and
sdc.

Results
-------

=======================================  ============  ============
figure                                   route 4       route 5
=======================================  ============  ============
setup WNS, placed (ns)                   -0.854        +0.342
setup WNS, flow, routed (ns)             +0.333        +0.411
sign-off setup, func slow (ns)           -4.213        -1.607
sign-off setup ends missed, func slow    3             2
sign-off hold, shift (ns)                -0.878        +0.047
sign-off hold, worst of all modes (ns)   -0.878        +0.047
capacitance misses, slow                 1             0
latest clk register, flow check (ns)     2.726         2.075
port register skew, clk (ns)             0.050         0.626
global route overflow                    16,555        9,514
global route wire length (m)             15.84         14.96
cell area, flow (um2)                    1,934,640     1,978,444
router violations                        0             0
=======================================  ============  ============

The flow's clock check put the clk registers between 1.506 and 2.075 ns,
with a mean of 2.016 ns. The earliest are the BIST registers.

What went unchecked
-------------------

DRC, LVS, power, IR drop and the scan flush were not run, nor sign-off's
crossings and structure checks on the lockup latches.
