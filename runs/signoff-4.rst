Sign-off 4: whole run on route 13
=================================

The whole sign-off command ran on route 13, the layout of commit
``1f134a9`` (``runs/route-7.rst``), in the modes ``func``, ``shift`` and
``bist`` at the slow, typical and fast corners, with
``signoff run signoff/ldpc_dec.toml -D build=FOLDER --out build/signoff/whole4 -j 8``.
It took 28 minutes. A build of the same commit in ``build/ldpc_dec`` and
the CI build of a clean clone gave a byte-identical DEF.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN ldpc_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every check that applies passes except the mutation test, with the same
draw and the same five survivors as whole runs 2 and 3
(``tb/README.rst``). The record check compared the run's figures with those
of whole run 3 in ``runs/signoff.csv`` and found all 22 within 2%.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 498 s
   PASS  slack        60 of 60 items passed, 504 s
   PASS  ir           2 of 2 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 1424 s
   OPEN  mutants      1 of 2 items passed, 1707 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  record       22 of 22 items passed, 0 s

The notes on what the command left out are those of whole run 3: the SRAMs
are black boxes in DRC and LVS, the kit's extra DRC rules and the density
rules were not run, the slow and fast corners are the nominal extraction at
1.12 and 0.88 times its capacitance, 1,395 of 51,729 compare points of the
rtl check rest on 20,000 random cycles, and the power comes from a
simulation without cell delays.

Project checks on the same layout
---------------------------------

``make check-em`` on this run's drop analysis now passes, the trunks
included:

.. code-block:: text

   em: VSS: TopMetal2   0.503 of the limit, TopMetal2 segment at (2330.66, 565.48), 27.062 mA over 8.00 um (wire) ok
   ir: VSS: worst drop 8.23 mV at peak load, 10.29 mV at 1.25 x, 0.86 % of 1.20 V (at most 2.0 %), at FILLER_255_5179/VSS (2507.04, 990.36) ok
   trunks: s_axi_aclk: 16 nets to clknet_2_0_0_s_axi_aclk_delay36082, layers Metal2, Metal3, Metal4, Metal5, longest TAPER run 2.64 um on clknet_2_0_0_s_axi_aclk_delay36082 near (111.36, 754.32)
   em: PASS

================================================  =========================================
check                                             result
================================================  =========================================
``make check-routed``                             0 router violations, flow setup +0.220 ns,
                                                  hold +0.103 ns
``make equiv-routed``                             equivalent
``make check-floorplan`` (chains, routed DEF)     16 chains of 974 and 975, 4 lockups,
                                                  no first stage at an end or a latch
``make check-clocks``                             insertion 2.254 ns (SRAM pins 1.924 ns),
                                                  ``s_axi_aclk`` 0.185 ns before ``clk``,
                                                  cells 51.6% of the core beside the macros
``make scan-shift-sim``                           every chain passes
``make four-state-sim``                           no control output unknown, RTL and netlist
``make bist-netlist-sim``                         all 16 macros pass, 3,870 cycles
``make check-em``                                 passes: 0.757 of the allowance at most
                                                  (Metal1 rail), drop 0.86% at 1.25 times,
                                                  trunks at full width but 2.64 um
================================================  =========================================

Figures
-------

=====================================  ==================  ==================
figure                                 whole run 3         whole run 4
=====================================  ==================  ==================
verdict                                SIGNOFF OPEN        SIGNOFF OPEN
cell area                              1.962 mm2           1.967 mm2
wire length                            12.96 m             12.94 m
power at the peak-load workload        213.62 mW           214.46 mW
IR drop at peak load                   0.68% (8.2 mV)      0.69% (8.2 mV)
setup, worst mode, slow corner         +0.108 ns           +0.107 ns
hold, worst mode, fast corner          +0.050 ns           +0.055 ns
lines and branches covered             98.4% and 95.5%     98.4% and 95.5%
mutants, all and control               83.3% and 70.0%     83.3% and 70.0%
=====================================  ==================  ==================
