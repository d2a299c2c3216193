Route 2: SRAMs early by the tree builder, repair after routing
===============================================================

The SRAM clock pins got a latency of -0.6 ns before the tree, which the
router's tree builder built as early arrival and then removed. The chain of
11 ``sg13g2_buf_1`` was put at the ``s_axi_aclk`` root before the tree and
kept by ``set_dont_touch``, and one buffer was added after it. After
detailed routing the router's own repair on extracted wires ran.

Findings
--------

The tree came out tighter than in route 1, and the routed repair closed the
flow's own timing:

.. code-block:: text

   RCX-0910 Routed: setup slack -1.395, total -7.484, hold slack 0.048, pins at or over limits 3.
   RCX-0911 Round 2 kept: setup slack 0.018, total 0.000, hold slack 0.101, pins at or over limits 0.

Sign-off still failed setup and one capacitance limit:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -4.3383 ns, scan_in[0] to u_tap.tdo$_DFF_NN0_/SCD;
        240 of 31822 endpoints miss, by 38.81 ns in all
        clk group: -0.632 u_input_ring.g_bank[0].u_sram.u_macro (B_MEN from u_bist.state[2]),
        -0.557 u_rollback.u_clock_gate.u_cell, -0.492 u_input_ring.fifo_data[163]
   fail capacitance/func/slow_1p08V_125C: max_cap18057/X 316.4 fF (at most 300)

Diagnosis
---------

The BIST controller sits at the west end and drives the enables, addresses
and data of all 16 SRAMs, up to 3.6 mm away, in one core cycle. Its own
registers are clocked 0.4 ns after the register mean, behind their clock
gate, so a lead of 0.6 ns at the SRAMs cost those paths about 1 ns. The
read paths out of the SRAMs, which the lead was for, were not among the
worst.

Sign-off extracts the slow corner with 1.12 times the nominal capacitance
and with the kit's via resistances, while the flow's extraction rules give
nominal wires. The paths over long wires lost 0.5 to 0.65 ns between the
flow's figure and sign-off's.

Fix
---

The lead is cut to 0.3 ns. From the clock tree on, the estimates take 1.12
and 0.88 times the platform's wire capacitance at the slow and fast corners
(``flow/corner_rc.tcl``), and the routed repair aims for 0.2 ns of setup
slack. Raising the late capacitance inside the routed repair's own
extraction, by its ``-roughly`` option, stopped the repair with
``RCX-0612`` and was dropped.

Results
-------

=======================================  ============  ============
figure                                   route 1       route 2
=======================================  ============  ============
setup WNS, flow, routed (ns)             -0.288        +0.018
hold WNS, flow, routed (ns)              +0.024        +0.101
sign-off setup ends missed, func slow     91            240
sign-off setup, func slow, clk (ns)      not kept      -0.632
sign-off hold, func slow / fast (ns)     +0.048 /      +0.229 /
                                         +0.011        +0.073
sign-off mean clk arrival, slow (ns)     2.111         2.282
sign-off s_axi_aclk minus clk, slow      -0.242        -0.202
sign-off clock skew (ns)                 0.554         0.385
sign-off port register skew (ns)         0.185         0.097
capacitance misses, slow                 4             1
fanout misses                            1             0
router violations                        0             0
=======================================  ============  ============

What went unchecked
-------------------

DRC, LVS, power, IR drop and the scan flush were not run. The
``scan_in[0]`` and shift-mode hold misses of route 1 are unchanged; they
come from the constraints.
