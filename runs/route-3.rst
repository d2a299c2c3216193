Route 3: smaller SRAM lead and wires by corner
==============================================

The SRAM lead was cut from 0.6 to 0.3 ns. From the clock tree on, the
estimates take 1.12 and 0.88 times the platform's wire capacitance at the
slow and fast corners, and the repair after detailed routing aims for
0.2 ns of setup slack on the nominal extraction. A first try that raised the
late capacitance inside the routed repair's extraction stopped with
``RCX-0612`` and is not counted.

Findings
--------

.. code-block:: text

   RCX-0910 Routed: setup slack 0.040, total 0.000, hold slack 0.065, pins at or over limits 3.
   RCX-0911 Round 1 kept: setup slack 0.221, total 0.000, hold slack 0.101, pins at or over limits 0.
   fail setup/func/slow_1p08V_125C: -4.3801 ns, scan_in[0] to u_tap.tdo$_DFF_NN0_/SCD;
        18 of 31855 endpoints miss, by 5.745 ns in all
        clk group: -0.238 u_input_ring.fifo_data[143], -0.178 u_core.g_lane[18].u_variable_update.action[1]
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
        u_core.g_zone[2].u_zone_sum.sum[86]$_DFF_P_/Q 310 fF (at most 300)

Seventeen core ends miss by 1.37 ns in all, against 239 in route 2. The
BIST paths into the SRAMs no longer appear. The capacitance misses are nets
that the nominal extraction puts just under 0.3 pF.

The project's clock check on the routed DEF, with the slow corner's
capacitance:

.. code-block:: text

   clk           14781     2.083     2.805     2.187     0.723 1.792-1.998
     latest u_bist.request_seen$_DFF_PP1_/CLK                 2.805
   s_axi_aclk      140     2.050     2.104     2.077     0.054         -
   jtag_tck         83     0.473     0.538     0.478     0.065         -
   s_axi_aclk mean minus clk mean: -0.110 ns (limit 0.3)
   SRAM clock pins lead the clk register mean by 0.189 ns at least
   port registers: worst 0.071 ns from their clock's mean

The 22 registers of the BIST controller, behind their own clock gate at the
west end, are clocked 0.6 ns after the register mean and set both the
insertion delay (2.805 ns) and the skew.

Results
-------

=======================================  ============  ============
figure                                   route 2       route 3
=======================================  ============  ============
setup WNS, flow, routed (ns)             +0.018        +0.221
sign-off setup ends missed, func slow    240           18
sign-off setup, func slow, clk (ns)      -0.632        -0.238
capacitance misses, slow                 1             2
sign-off hold, func slow / fast (ns)     +0.229 /      +0.259 /
                                         +0.073        +0.071
sign-off mean clk arrival, slow (ns)     2.282         2.259
sign-off s_axi_aclk minus clk, slow      -0.202        -0.222
sign-off clock skew (ns)                 0.385         0.749
sign-off port register skew (ns)         0.097         0.080
cell area (um2)                          1,915,200     1,939,984
router violations                        0             0
=======================================  ============  ============

What went unchecked
-------------------

DRC, LVS, power, IR drop and the scan flush were not run.
