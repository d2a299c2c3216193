Route 6: BIST branch balanced, more routed setup margin
========================================================

The placement of route 5 was kept, with the same netlist and scan chains.
The 22 registers behind the BIST clock gate are now asked only 0.1 ns early,
and the routed repair aims for 0.5 ns of setup slack instead of 0.4 ns.

Findings
--------

A latency of any size on those registers has the tree builder balance the
gated branch against the rest of the tree, where without one it was 0.6 ns
late (route 4). At 0.5 ns it met the request and put them 0.63 ns early,
which failed the port register skew at the chain ends. At 0.1 ns the
project's clock check reads:

.. code-block:: text

   clk           15084     2.222     2.373     2.259     0.151 1.966-2.080
     latest u_input_ring.llr_data_pin[63]$_DFF_P_/CLK         2.373
   s_axi_aclk mean minus clk mean: -0.048 ns (limit 0.3)
   SRAM clock pins lead the clk register mean by 0.179 ns at least
   port registers: worst 0.113 ns from their clock's mean

The routed repair reached its aim:

.. code-block:: text

   RCX-0910 Routed: setup slack -0.006, total -0.006, hold slack 0.076, pins at or over limits 0.
   RCX-0911 Round 2 kept: setup slack 0.416, total 0.000, hold slack 0.124, pins at or over limits 0.

Sign-off passed placement, macros, grid, routing, antennas, electrical
limits and clocks, and failed setup on one end only, the path out of the lockup latch
before the TAP's falling-edge ``u_tap.tdo``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.0999 ns (at least 0), scan_lockup_5_0/Q to u_tap.tdo$_DFF_NN0_/SCD;
        1 of 32462 endpoints miss, by 2.1 ns in all
   fail setup/func/typ_1p20V_25C: -0.75719 ns (at least 0), scan_lockup_5_0/Q to u_tap.tdo$_DFF_NN0_/SCD

The next end has +0.161 ns (a zone sum), and the miss of route 5 into
``u_axi_regs.s_axi_rdata[8]`` is gone. The latch opens on the falling core
clock edge, which the functional mode puts 1.667 ns before a falling TCK
edge, and the TCK tree is 1.96 ns shorter than the core tree. It is a shift
path: in the shift mode, with aligned 20 MHz clocks, the same chain meets
setup by 19.2 ns and hold.

A try with the lockup latch before ``u_tap.tdo`` on TCK instead of the core
clock shifted correctly in simulation but moved the miss to the latch's D
pin (-3.481 ns), where a core clock edge falls 1 ps before the closing TCK
edge. It was dropped. In the functional mode, every chain path from the
core clocks into TCK meets edges that close in this way, so only a bound
on these paths in the functional and BIST constraints can clear it, as the
flow's constraints already do.

Results
-------

=======================================  ============  ============
figure                                   route 5       route 6
=======================================  ============  ============
setup WNS, flow, routed (ns)             +0.411        +0.416
sign-off setup, func slow (ns)           -1.607        -2.100
sign-off setup ends missed, func slow    2             1
worst other end, func slow (ns)          -0.079        +0.161
sign-off setup, func fast (ns)           +0.154        +0.020
sign-off hold, worst of all modes (ns)   +0.047        +0.106
capacitance misses, slow                 0             0
clk registers, flow check (ns)           1.506-2.075   2.222-2.373
clk register skew, flow check (ns)       0.569         0.151
sign-off clk latency, slow (ns)          2.179         2.450
sign-off clock skew (ns)                 0.786         0.204
sign-off port register skew (ns)         0.626         0.107
global route overflow                    9,514         8,619
global route wire length (m)             14.96         14.80
cell area, flow (um2)                    1,978,444     1,981,103
router violations                        0             0
=======================================  ============  ============

What went unchecked
-------------------

DRC, LVS, power, IR drop and the scan flush were not run, nor sign-off's
crossings and structure checks on the lockup latches.
