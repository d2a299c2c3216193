Sign-off 3: whole run on route 12
=================================

The whole sign-off command ran on route 12, the layout of commit
``b5481d0`` (``runs/route-7.rst``), in the modes ``func``, ``shift`` and
``bist`` at the slow, typical and fast corners, with
``signoff run signoff/ldpc_dec.toml -D build=FOLDER --out build/signoff/whole3 -j 6 --record``.
It took 41 minutes. A build of the same commit in ``build/ldpc_dec`` from an
empty folder gave a byte-identical DEF and netlist, as did the build with
the outline fixed at RTL freeze.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every check that applies passes except the mutation test, whose miss is on
the pending list:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 273 s
   PASS  electrical   28 of 28 items passed, 652 s
   PASS  slack        60 of 60 items passed, 661 s
   PASS  ir           2 of 2 items passed, 1560 s
   PASS  lvs          11 of 11 items passed, 1694 s
   PASS  gatesim      22 of 22 items passed, 1805 s
   PASS  drc          3 of 3 items passed, 2207 s
   OPEN  mutants      1 of 2 items passed, 2441 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

The record check wrote the run's 20 main figures to ``runs/signoff.csv``
and compared nothing, since there was no record before. A later run is held
to within 2% of them.

The notes that the command gives on what it left out are that the SRAMs are
black boxes in DRC and LVS, that the kit's extra DRC rules and the density
rules were not run (``[decks] extra_rules = false``), that the extraction
rules are nominal only, with the slow and fast corners at 1.12 and 0.88
times their capacitance, that 1,396 of 51,729 compare points of the rtl
check rest on 20,000 random cycles rather than a proof, and that the power
comes from a simulation without cell delays.

Mutants
-------

The draw is the same as in whole run 2. The survivors of the draw over all
modules are the prefetch count in ``ldpc_input_ring``, the BIST data of the
second rollback macro stuck at 1, the adaptation flag held between blocks,
the zone clock gate's test pin and the gating of SRAM reads while halted.
``tb/README.rst`` gives for each why the ports can't show it at 40 pairs. The
control draw catches 14 of 20, its bar.

Project checks on the same layout
---------------------------------

================================================  =========================================
check                                             result
================================================  =========================================
``make check-routed``                             0 router violations, flow setup +0.237 ns,
                                                  hold +0.096 ns
``make equiv-routed``                             equivalent
``make check-floorplan`` (chains, routed DEF)     16 chains of 974 and 975, 4 lockups,
                                                  no first stage at an end or a latch
``make check-clocks``                             insertion 2.271 ns (SRAM pins 1.914 ns),
                                                  ``s_axi_aclk`` 0.173 ns before ``clk``
``make scan-shift-sim``                           every chain passes
``make four-state-sim``                           no control output unknown, RTL and netlist
``make bist-netlist-sim``                         all 16 macros pass, 3,870 cycles
``make check-em`` on this run's drop analysis     fails on one trunk wire, the rest passes
================================================  =========================================

The EM check finds every supply segment under 42% of its LEF limit at 1.25
times the peak-load power (at most 0.501 of the allowance, TopMetal2 beside
a tap) and the drop at 0.85% at 1.25 times, but the wire from the
``s_axi_aclk`` port runs 6.40 um at default width before the trunk rule
takes over:

.. code-block:: text

   ir: VSS: worst drop 8.19 mV at peak load, 10.24 mV at 1.25 x, 0.85 % of 1.20 V (at most 2.0 %), at FILLER_255_5179/VSS (2507.04, 990.36) ok
   em: FAIL trunk net s_axi_aclk of s_axi_aclk runs 6.40 um at default width (TAPER) on Metal3/Metal4 near (0.90, 354.06), over 3.78 um

Figures
-------

=====================================  ==================  ==================
figure                                 whole run 2         whole run 3
=====================================  ==================  ==================
verdict                                SIGNOFF FAIL        SIGNOFF OPEN
cell area                              1.983 mm2           1.962 mm2
wire length                            12.66 m             12.96 m
power at the peak-load workload        212.32 mW           213.62 mW
IR drop at peak load                   2.33%               0.68% (8.2 mV)
setup, worst mode, slow corner         -0.206 ns           +0.108 ns
hold, worst mode, fast corner          +0.074 ns           +0.050 ns
lines and branches covered             not read            98.4% and 95.5%
mutants, all and control               83.3% and 70.0%     83.3% and 70.0%
=====================================  ==================  ==================
