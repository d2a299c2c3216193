Route 4: routed setup margin for the slow corner's wires
=========================================================

Route 3 missed 17 core ends by up to 0.238 ns at sign-off, where the flow's
nominal extraction had read +0.221 ns. The routed repair now aims for
0.4 ns of setup slack, and the AXI delay chain before the tree has 12
buffers, so that none is added after it and the tree stays as the builder
left it.

Findings
--------

.. code-block:: text

   RCX-0910 Routed: setup slack 0.058, total 0.000, hold slack 0.082, pins at or over limits 2.
   RCX-0911 Round 3 kept: setup slack 0.333, total 0.000, hold slack 0.100, pins at or over limits 1.
   fail setup/func/slow_1p08V_125C: -4.2132 ns, scan_in[0] to u_tap.tdo$_DFF_NN0_/SCD;
        3 of 31853 endpoints miss, by 4.394 ns in all
        clk group: -0.177 u_output_buffer.u_bank_odd.u_compare.fail, -0.004 u_core.g_lane[0].u_variable_update.action[0]
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap18130/X 309.8 fF (at most 300)
   fail hold/shift/slow_1p08V_125C: -0.87816 ns, u_tap.bist_request$_DFFE_PN0P_/Q to
        u_sync_bist_request.first_stage$_DFF_P_/D

The repair reached 0.333 ns of its 0.4 ns aim. Two core ends miss at
sign-off; the other misses come from the constraints (route 1).

The project's clock check on the routed DEF:

.. code-block:: text

   clk           14781     2.047     2.726     2.176     0.678 1.759-1.987
     latest u_bist.request_seen$_DFF_PP1_/CLK                 2.726
   s_axi_aclk      140     2.124     2.148     2.137     0.023         -
   jtag_tck         83     0.654     0.681     0.664     0.026         -
   s_axi_aclk mean minus clk mean: -0.039 ns (limit 0.3)
   SRAM clock pins lead the clk register mean by 0.189 ns at least
   port registers: worst 0.050 ns from their clock's mean

Results
-------

=======================================  ============  ============
figure                                   route 3       route 4
=======================================  ============  ============
setup WNS, flow, routed (ns)             +0.221        +0.333
sign-off setup ends missed, func slow    18            3
sign-off setup, func slow, clk (ns)      -0.238        -0.177
capacitance misses, slow                 2             1
hold misses, all modes                   1 (shift)     1 (shift)
cell area, flow (um2)                    1,939,984     1,934,640
router violations                        0             0
=======================================  ============  ============

What went unchecked
-------------------

DRC, LVS, power, IR drop and the scan flush were not run.
