Whole sign-off run 5: make signoff on a clean clone
====================================================

Run 5 is the first run of ``make signoff``. The repository at commit
``74899b3`` was cloned into a new folder with no build folder and an empty
``HOME``, and the target was run there once:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

It synthesized, laid the block out to GDS, ran the whole sign-off on that
layout with the power runs of the EM check beside it, and then the
project's own checks on the same layout. It took 34 minutes at
``SIGNOFF_JOBS=8``. The routed DEF has the SHA-256 ``21327753...`` of
route 13, which whole run 4 judged, so the layout is route 13 rebuilt from
nothing. ``--record`` wrote the figures into ``runs/signoff.csv``, which
is committed from this run.

.. code-block:: text

   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: total 2049 s, commit 74899b3
   signoff: PASSED

``record`` is not applicable in a run that writes the record. The release
run (``runs/release-1.0.rst``) compares its figures with it.

Steps of the target
-------------------

==============  =======  =======  ================================================
step            verdict  time     what it found
==============  =======  =======  ================================================
layout          PASS     321 s    synthesis, layout to GDS, 0 router violations
whole           PASS     1,601 s  SIGNOFF PASS, 29 checks passed
em-corners      PASS     beside   power at 1.32 V (257.20 mW) and at 125 C
                         whole    (leakage 0.125 mW at 1.08 V)
em              PASS     43 s     worst segment 0.757 of its allowance at the
                                  typical current, 0.826 at 1.32 V and 125 C,
                                  drop 0.86% at 1.25 times peak, clock trunks
                                  at double width
scan            PASS     5 s      16 chains of 974 or 975 flops shift whole
four-state      PASS     1 s      15 outputs known over 750 ``clk`` cycles, RTL
                                  and routed netlist
bist            PASS     2 s      all 16 macros pass through the TAP, done within
                                  3,870 ``clk`` cycles of ``BIST_RUN``
clocks          PASS     10 s     insertion 2.254 ns, SRAM pins 0.212 ns early,
                                  ``s_axi_aclk`` 0.185 ns early
floorplan       PASS     1 s      utilization, keep-outs, macros, 317 pins on
                                  their sides, signals on Metal2 to Metal5,
                                  grid layers, five taps a rail, chains
equiv           PASS     65 s     routed netlist equal to the RTL through the
                                  synthesized and placed netlists
==============  =======  =======  ================================================

Figures against whole run 4
---------------------------

The layout is the same, so the timing, power and drop figures are too.
Only the bench changed: the new run ``sram_defects`` gives one SRAM at a
time a defect and checks BIST's verdict and timing (``tb/README.rst``).

===============================  ===========  ===========
figure                           run 4        run 5
===============================  ===========  ===========
verdict                          OPEN         PASS
setup slack, slow corner         +0.107 ns    +0.107 ns
hold slack, fast corner          +0.055 ns    +0.055 ns
power at peak load, typical      214.46 mW    214.46 mW
static drop at peak load         0.69%        0.69%
lines covered                    98.38%       98.57%
branches covered                 95.45%       95.66%
mutants, all modules             25 of 30     26 of 30
mutants, control logic           14 of 20     16 of 20
bench runs                       11           12
===============================  ===========  ===========

Worst paths
-----------

The tables are the output of ``python3 scripts/worst_paths.py
build/signoff/whole`` on this run, the five worst paths of each mode at the
corner where that check binds. The unit is that of the end point. An SRAM
end point appears once for each pin that a path reaches.

func, setup, binding corner slow_1p08V_125C

============================================  ========================================================  ====================  ==========  =====
start point                                   end point                                                 unit                  slack (ns)  group
============================================  ========================================================  ====================  ==========  =====
u_bist.halt$_DFFE_PP0P_                       u_core.u_load_funnel.offset[3]$_DFF_PP0_                  core.load_funnel      +0.107      clk
u_core.g_zone[3].u_zone_sum.sum[161]$_DFF_P_  u_core.g_lane[23].u_variable_update.check_sum[9]$_DFF_P_  core.variable_update  +0.137      clk
u_core.u_check_ring.value[1544]$_DFF_P_       u_core.g_zone[2].u_zone_sum.sum[255]$_DFF_P_              core.zone_sum         +0.144      clk
u_core.g_zone[3].u_zone_sum.sum[126]$_DFF_P_  u_core.g_lane[18].u_check_update.weight[7]$_DFF_P_        core.check_update     +0.148      clk
u_bist.halt$_DFFE_PP0P_                       u_core.u_load_funnel.offset[4]$_DFF_PP0_                  core.load_funnel      +0.148      clk
============================================  ========================================================  ====================  ==========  =====

func, hold, binding corner fast_1p32V_m40C

=============================================================  =====================================  ===============  ==========  =====
start point                                                    end point                              unit             slack (ns)  group
=============================================================  =====================================  ===============  ==========  =====
u_input_ring.g_bank[5].u_sram.halt_stage$_DFF_PP0_             u_input_ring.g_bank[5].u_sram.u_macro  input_ring.sram  +0.055      clk
u_input_ring.g_bank[4].u_sram.bist_address_stage[1]$_DFF_PP0_  u_input_ring.g_bank[4].u_sram.u_macro  input_ring.sram  +0.064      clk
u_input_ring.g_bank[4].u_sram.bist_address_stage[4]$_DFF_PP0_  u_input_ring.g_bank[4].u_sram.u_macro  input_ring.sram  +0.065      clk
u_input_ring.g_bank[4].u_sram.bist_address_stage[4]$_DFF_PP0_  u_input_ring.g_bank[4].u_sram.u_macro  input_ring.sram  +0.065      clk
u_input_ring.g_bank[5].u_sram.bist_port_a_stage$_DFF_PP0_      u_input_ring.g_bank[5].u_sram.u_macro  input_ring.sram  +0.067      clk
=============================================================  =====================================  ===============  ==========  =====

shift, setup, binding corner slow_1p08V_125C

================  ======================================  ========  ==========  ==========
start point       end point                               unit      slack (ns)  group
================  ======================================  ========  ==========  ==========
s_axi_araddr[11]  u_axi_regs.s_axi_rdata[15]$_DFFE_PP0P_  axi_regs  +19.605     s_axi_aclk
s_axi_awaddr[11]  u_axi_regs.cfg_levels[47]$_DFFE_PP1P_   axi_regs  +19.964     s_axi_aclk
s_axi_araddr[5]   u_axi_regs.s_axi_rdata[11]$_DFFE_PP0P_  axi_regs  +19.998     s_axi_aclk
s_axi_araddr[6]   u_axi_regs.s_axi_rdata[3]$_DFFE_PP0P_   axi_regs  +20.069     s_axi_aclk
s_axi_araddr[6]   u_axi_regs.s_axi_rdata[14]$_DFFE_PP0P_  axi_regs  +20.115     s_axi_aclk
================  ======================================  ========  ==========  ==========

shift, hold, binding corner fast_1p32V_m40C

=============================================================  =====================================  ===============  ==========  =====
start point                                                    end point                              unit             slack (ns)  group
=============================================================  =====================================  ===============  ==========  =====
u_input_ring.g_bank[5].u_sram.halt_stage$_DFF_PP0_             u_input_ring.g_bank[5].u_sram.u_macro  input_ring.sram  +0.056      clk
u_input_ring.g_bank[4].u_sram.bist_address_stage[1]$_DFF_PP0_  u_input_ring.g_bank[4].u_sram.u_macro  input_ring.sram  +0.064      clk
u_input_ring.g_bank[4].u_sram.bist_address_stage[4]$_DFF_PP0_  u_input_ring.g_bank[4].u_sram.u_macro  input_ring.sram  +0.065      clk
u_input_ring.g_bank[4].u_sram.bist_address_stage[4]$_DFF_PP0_  u_input_ring.g_bank[4].u_sram.u_macro  input_ring.sram  +0.065      clk
u_input_ring.g_bank[5].u_sram.bist_port_a_stage$_DFF_PP0_      u_input_ring.g_bank[5].u_sram.u_macro  input_ring.sram  +0.067      clk
=============================================================  =====================================  ===============  ==========  =====

bist, setup, binding corner slow_1p08V_125C

============================================  ========================================================  ====================  ==========  =====
start point                                   end point                                                 unit                  slack (ns)  group
============================================  ========================================================  ====================  ==========  =====
u_bist.halt$_DFFE_PP0P_                       u_core.u_load_funnel.offset[3]$_DFF_PP0_                  core.load_funnel      +0.107      clk
u_core.g_zone[3].u_zone_sum.sum[161]$_DFF_P_  u_core.g_lane[23].u_variable_update.check_sum[9]$_DFF_P_  core.variable_update  +0.137      clk
u_core.u_check_ring.value[1544]$_DFF_P_       u_core.g_zone[2].u_zone_sum.sum[255]$_DFF_P_              core.zone_sum         +0.144      clk
u_core.g_zone[3].u_zone_sum.sum[126]$_DFF_P_  u_core.g_lane[18].u_check_update.weight[7]$_DFF_P_        core.check_update     +0.148      clk
u_bist.halt$_DFFE_PP0P_                       u_core.u_load_funnel.offset[4]$_DFF_PP0_                  core.load_funnel      +0.148      clk
============================================  ========================================================  ====================  ==========  =====

bist, hold, binding corner fast_1p32V_m40C

=============================================================  =====================================  ===============  ==========  =====
start point                                                    end point                              unit             slack (ns)  group
=============================================================  =====================================  ===============  ==========  =====
u_input_ring.g_bank[5].u_sram.halt_stage$_DFF_PP0_             u_input_ring.g_bank[5].u_sram.u_macro  input_ring.sram  +0.055      clk
u_input_ring.g_bank[4].u_sram.bist_address_stage[1]$_DFF_PP0_  u_input_ring.g_bank[4].u_sram.u_macro  input_ring.sram  +0.064      clk
u_input_ring.g_bank[4].u_sram.bist_address_stage[4]$_DFF_PP0_  u_input_ring.g_bank[4].u_sram.u_macro  input_ring.sram  +0.065      clk
u_input_ring.g_bank[4].u_sram.bist_address_stage[4]$_DFF_PP0_  u_input_ring.g_bank[4].u_sram.u_macro  input_ring.sram  +0.065      clk
u_input_ring.g_bank[5].u_sram.bist_port_a_stage$_DFF_PP0_      u_input_ring.g_bank[5].u_sram.u_macro  input_ring.sram  +0.067      clk
=============================================================  =====================================  ===============  ==========  =====

Setup in the func and bist modes binds at the slow corner, and the same
five paths lead both. The worst starts at ``u_bist.halt``, which stops the
decoder for BIST and fans out across the core. Timing repair built its net
as a chain of nine inverters, and one ``sg13g2_inv_1`` in it drives
222 fF with a 1.39 ns slew, which takes 1.0 ns of the path. The other four
are the check datapath: a zone sum into a lane's variable update, the check
ring into a zone sum, and a zone sum into a lane's check update. The
second path spends 1.71 ns in one ``sg13g2_xor2_1`` that drives the wire
from zone 3 to lane 23. A first gain would come from an ECO that sizes up
those two drivers on the routed database, and beyond that from a stage of
its own for ``halt`` inside the core, which would change the RTL.

Hold binds at the fast corner in every mode, on the same five paths: the
registers of the input ring's SRAM wrappers in banks 4 and 5 into their
macro's pins. Those paths are short and the SRAM's hold time is large, and
the routed repair worked to a margin of 0.12 ns on the nominal extraction,
which leaves +0.055 ns at sign-off. A larger hold margin on the macro input
pins in the routed repair is the first change.

Setup in the shift mode, at 50 ns, is limited only by the 25 ns budget of
the AXI inputs and keeps over 19 ns.

Earlier attempts
----------------

Two clean-clone runs came before this one. The first, of commit
``f465b3e``, asked for ``--release`` and ``--record`` together, which the
sign-off command refuses, since a release compares with the record. It
also showed that the script lost track of its corner runs, which commit
``cd223bf`` mended. The second, of commit ``cd223bf``, ended its whole run
with SIGNOFF PASS, and every own check passed, but the target compared the
whole last line with the bare words SIGNOFF PASS and failed its step.
Commit ``74899b3`` matches the verdict at the start of the line.

Not checked
-----------

The whole run leaves out the kit's extra DRC rules and density
(``extra_rules = false``). The netlist benches run without timing, and scan
capture is not simulated. The current density at 1.32 V and 125 C scales
each segment of the typical analysis by one ratio (``runs/check-em-2.rst``).
