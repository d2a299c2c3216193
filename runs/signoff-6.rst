Whole sign-off run 6: make signoff on the flow's layout of the mended RTL
=========================================================================

``make signoff`` without ``ECO`` lays out the RTL with the flow and judges
that layout with ``signoff/ldpc_dec.toml``. Since commit ``a53597c`` the
RTL is that of release 1.4, whose release layout is ECO 4 on release 1.3
(``runs/release-1.4.rst``), so this layout is no release. It is judged
with the same constraints, among them the TDO budget of
``constraints/ldpc_dec_tap.sdc``.

Two runs, each on a clean clone of the repository with a build folder
that was empty at the start, with nothing else on the machine and
``SIGNOFF_JOBS=8``:

=======  ========  ================================  =======  ===========================
run      commit    command                           time     whole run
=======  ========  ================================  =======  ===========================
6a       479fb3a   make signoff SIGNOFF_FLAGS=       2,170 s  SIGNOFF FAIL: slack, 9 items
                   --record                                   not in ``signoff/pending``
6b       504434b   make signoff                      1,970 s  SIGNOFF OPEN: slack, the 9
                                                              items of
                                                              ``ldpc_dec:slack:output_setup/*``
=======  ========  ================================  =======  ===========================

Both built the same layout: the routed DEF has the SHA-256
``a6bd6192409...`` in both, and every figure of the two runs is the same.
Run 6a wrote the ``ldpc_dec`` rows of ``runs/signoff.csv``, which commit
``504434b`` holds; run 6b compared its figures with them. The last lines
of run 6b:

.. code-block:: text

   OPEN  slack        51 of 60 items passed, 415 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN ldpc_dec (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults
   signoff: total 1970 s, commit 504434b
   signoff: FAILED

The target's whole step takes nothing but SIGNOFF PASS, so ``make
signoff`` ends FAILED (exit 2 from make) while the TDO row stands; every
other step passed. The sign-off with the release bars was not run, since
it allows nothing open.

Steps of run 6b
---------------

==============  =======  =======  ================================================
step            verdict  time     what it found
==============  =======  =======  ================================================
layout          PASS     435 s    synthesis, layout to GDS, 0 router violations
whole           FAIL     1,416 s  SIGNOFF OPEN, 29 checks passed, slack open on
                                  the nine TDO items below
em-corners      PASS     beside   power at 1.32 V (258.01 mW) and at 125 C
                         whole
em              PASS     47 s     rails judged by the solver's segments (this
                                  layout has no rows file of a layout network):
                                  VDD 0.803 and VSS 0.864 of the allowance
                                  typical, 0.875 and 0.942 at 1.32 V, 125 C;
                                  drop 0.83% (VDD) and 0.87% (VSS) at 1.25
                                  times peak
scan            PASS     4 s      16 chains of 974 or 975 flops shift whole
four-state      PASS     1 s      15 outputs known over 750 ``clk`` cycles, RTL
                                  and routed netlist
bist            PASS     2 s      all 16 macros pass through the TAP, done within
                                  3,870 ``clk`` cycles of ``BIST_RUN``
clocks          PASS     7 s      ``clk`` insertion 2.091 ns, SRAM pins 0.235 ns
                                  early, ``s_axi_aclk`` 0.078 ns early
floorplan       PASS     2 s      utilization, keep-outs, macros, pins,
                                  grid layers, taps, chains
equiv           PASS     56 s     routed netlist equal to the RTL through the
                                  synthesized and placed netlists
==============  =======  =======  ================================================

The open items
--------------

``jtag_tdo`` and ``jtag_tdo_en`` miss their output budget in every mode
and at every corner; every other item of ``slack`` passed, the register
paths of ``func`` and ``bist`` at +0.029 ns at the slow corner.

=======  =====================  =========  ==============================
mode     corner                 worst      endpoints missing, total
=======  =====================  =========  ==============================
func     slow_1p08V_125C        -0.796 ns  2 of 95, 1.588 ns
func     typ_1p20V_25C          -0.564 ns  2 of 95, 1.125 ns
func     fast_1p32V_m40C        -0.424 ns  2 of 95, 0.846 ns
shift    slow_1p08V_125C        -0.796 ns  2 of 95, 1.587 ns
shift    typ_1p20V_25C          -0.564 ns  2 of 95, 1.125 ns
shift    fast_1p32V_m40C        -0.424 ns  2 of 95, 0.846 ns
bist     slow_1p08V_125C        -0.796 ns  2 of 95, 1.588 ns
bist     typ_1p20V_25C          -0.564 ns  2 of 95, 1.125 ns
bist     fast_1p32V_m40C        -0.424 ns  2 of 95, 0.846 ns
=======  =====================  =========  ==============================

The worst path at the slow corner in ``func``
(``timing/func/slow_1p08V_125C/setup.rpt`` of the run) starts at the
falling edge of ``jtag_tck`` at 25.000 ns. The clock reaches the TDO
enable flop at 25.556 ns, its output changes at 25.965 ns, and the output
buffer brings it to ``jtag_tdo_en`` at 26.157 ns. The capture edge at
50.000 ns reaches the TAP's registers at 50.561 ns; less 0.200 ns of
uncertainty and the 25.000 ns that the outside takes, the data is required
at 25.361 ns. The miss of 0.796 ns is the launch clock's 0.556 ns, the
flop's 0.409 ns and the buffer's 0.192 ns, less the capture clock's 0.561
ns, plus the uncertainty, so no placement or sizing of the TDO path can
remove it while the outside takes the whole half period. The row
``ldpc_dec:slack:output_setup/*`` in ``signoff/pending`` gives these
figures.

Figures against the record of release 1.0
-----------------------------------------

The ``ldpc_dec`` rows of ``runs/signoff.csv`` held the figures of release
1.0 up to commit ``479fb3a``. Run 6a renewed them:

============================  ==============  ==============
figure                        release 1.0     run 6
============================  ==============  ==============
setup slack (all paths)       +0.107 ns       -0.796 ns
hold slack                    +0.055 ns       +0.052 ns
power at peak load, typical   214.457 mW      215.288 mW
cell area                     1,966,940 um2   1,999,620 um2
cells from synthesis          93,673          93,779
timed endpoints               106,503         106,501
excepted endpoints            5,282           5,278
wire length                   12,937,100 um   12,981,800 um
============================  ==============  ==============

The setup slack of run 6 is that of the TDO paths. Release 1.0 was judged
with a TDO budget stated against the falling edge of ``jtag_tck``, which
left the block the half period up to the next falling edge; the budget
now counts from the rising edge at which TDO is sampled.
