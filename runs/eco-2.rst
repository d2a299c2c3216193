ECO 2: spare cells (release 1.2)
================================

Release 1.2 adds spare cells to the routed database of release 1.1, so
that a later functional change can be made in metal only. The mix of a
group, the count and the reach of 200 um are derived in the specification
(``doc/spec.rst``, Spare cells). ``make eco2`` builds it from release 1.1
(``eco2/``), and ``signoff/ldpc_dec_eco2.toml`` judges it with the limits
and goals of release 1.1 and a ``[frozen]`` table that keeps the ports,
pins, pin order, outline, logic, clock tree and placement of release 1.1.

Plan of the groups
------------------

``eco2/plan_spares.py`` reads the routed DEF of release 1.1 and places one
group near each point of a grid of 25 by 7 over the core (183.9 by
164.2 um). It takes only runs of abutting decoupling and fill cells outside
the SRAMs and their 10 um halos, and only sites with no Metal1 or Via1 of a
signal net over them, so that no wire of release 1.1 has to move. Each cell
of a group goes to the free site nearest the grid point within 40 um,
largest cell first. Grid points on the macros are dropped, and a group is
added at the first logic cell that is still beyond 190 um of every cell of
a group, until none is left. The plan of this build:

.. code-block:: text

   plan: grid of 25 x 7, pitch 183.9 x 164.2 um
   plan: 131 groups, 3071 logic cells out of reach
   plan: 163 groups, 0 logic cells out of reach
   plan: 163 groups, 1793 spare cells and 489 ties, 3496 fill and decoupling cells replaced,
         132732 logic cells within 190 um of a group

``eco2/eco2_round.tcl`` then opens the routing of release 1.1's routed
database (before its metal fill) for an incremental global route, removes
the 3,496 fill and decoupling cells, places the spares and ties at the
planned sites, ties every input low, marks the spares and tie nets
dont_touch, fills the rest of the rows again (1,494 cells), and routes the
489 tie nets. The first detailed route left no violation. The flow's
finishing steps, the metal fill of release 1.1 (``eco/fill.json``) and the
Metal2 to Metal4 fill of the GDS (``eco/metal_fill.py``) follow as in
release 1.1.

What broke
----------

* The first round named each tie net after its tie cell. The sign-off's
  netlist reader refuses a cell and a net of the same name, and the
  ``structure`` check stopped (``Cannot add cell `\spare_g000_tie_a'``).
  The tie nets are now ``spare_gNNN_low_a`` to ``_c``.
* The frozen table counted each spare flop as an added register, in the
  logic and in the clock tree (163 changes each). The flops are outside
  both, with clock, data and reset tied low, so they are listed under
  ``except`` with that reason. The removed fill and decoupling cells were
  not counted as moved or removed by the ``placement`` item.

Results
-------

On a clean clone of commit ``02f477b``, ``make signoff ECO=eco2
SIGNOFF_FLAGS=--record`` passed in 2,444 s: the whole sign-off gave
SIGNOFF PASS (30 checks) and every check of the project passed, with
``make check-spares`` among them (``runs/release-1.2.rst``). The clone's
build of release 1.0 and 1.1 was made from commit ``87ba48b``, whose
files for those stages are the same, and gave the DEF of release 1.1
again (SHA-256 ``5debee7d...``). The DEF of release 1.2 has SHA-256
``49b35c33...``, the same in the clone and in the development build.

.. code-block:: text

   check-spares: count: PASS, 1793 spare cells for 93689 synthesized cells (at least 937)
   check-spares: mix: PASS, 163 complete groups of 11 spares and 3 ties
   check-spares: distance: PASS, 132732 logic cells within 200 um of a complete group,
                 worst max_cap20819 at 189.6 um from spare_g003
   check-spares: macros: PASS, 2282 spares and ties clear of 16 macros with a 10 um halo
   check-spares: ties: PASS, 3586 spare inputs on 489 tie nets of the spares alone,
                 every spare output open
   check-spares: chain: PASS, no spare on the 16 scan chains, and no spare is a scan flop
   check-spares: clock: PASS, no spare pin on the 2994 clock nets of the DEF or the 3012 nets
                 of the clock tree in the netlist
   PASS  frozen       8 of 8 items passed, 547 s
   PASS  drc          3 of 3 items passed, 1850 s
   SIGNOFF PASS ldpc_dec_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

===========================================  ==================  ==================
figure                                       release 1.1         release 1.2
===========================================  ==================  ==================
cells added, removed                         (ECO 1)             2,282 added (1,793 spares, 489 ties), none removed
fill and decoupling cells                    161,077 placed      3,496 removed, 1,494 added
decoupling cells (``decap_8``, ``decap_4``)  92,921 and 19,374   90,826 and 19,075
standard cell area, fill aside               2,175,564 um2       2,203,364 um2
nets rerouted (frozen check)                 (ECO 1)             1,296
power at peak load, typical corner           222.23 mW           222.29 mW
leakage at peak load, typical corner         0.112 mW            0.110 mW
density, Metal2, Metal3, Metal4              35.85, 37.33,       35.74, 37.32,
                                             40.85%              40.85%
setup, func and bist, slow corner            +0.284 ns           +0.284 ns
hold, every mode, fast corner                +0.144 ns           +0.144 ns
worst slew, slow corner                      0.987 ns            0.987 ns
static drop at 1.25 times peak, worse rail   0.89%               0.89%
EM, Metal1 rails by the rail model, VDD/VSS  0.546 / 0.509       0.546 / 0.510
clock insertion delay, slow corner           2.295 ns            2.295 ns
===========================================  ==================  ==================

The release 1.1 figures are those of whole run 7 (``runs/release-1.1.rst``),
except its leakage, from the power run of ``make check-em ECO=eco1`` on
the same DEF, and its fill and decoupling counts, read from that DEF. The spares add
28,000 um2 of cells, 1.3% of the standard-cell area. Leakage fell by
1.5 uW, since the decoupling cells that were removed leak more than the
spares and ties that took their place.
The timing of the logic did not change at the sign-off's precision, since
no cell of release 1.1 moved and the tie nets stay within their groups.

Worst paths
-----------

Written by ``scripts/worst_paths.py`` from the whole run of the clean
clone (``build/signoff/whole_eco2``). They are the paths of release 1.1.

.. code-block:: text

   func, setup, binding corner slow_1p08V_125C

   ==========================================  ===================================================  ===============  ==========  =====
   start point                                 end point                                            unit             slack (ns)  group
   ==========================================  ===================================================  ===============  ==========  =====
   u_input_ring.g_bank[8].u_sram.u_macro       u_input_ring.g_bank[8].u_sram.read_data[1]$_DFF_P_   input_ring.sram  +0.284      clk
   u_core.u_check_ring.value[0]$_DFF_P_        u_core.g_zone[2].u_zone_sum.sum[58]$_DFF_P_          core.zone_sum    +0.299      clk
   u_input_ring.g_bank[8].u_sram.u_macro       u_input_ring.g_bank[8].u_sram.read_data[12]$_DFF_P_  input_ring.sram  +0.300      clk
   u_input_ring.g_bank[9].u_sram.u_macro       u_input_ring.g_bank[9].u_sram.read_data[13]$_DFF_P_  input_ring.sram  +0.300      clk
   u_core.u_sequencer.pass_variable$_DFF_PP0_  u_core.g_zone[3].u_zone_sum.sum[167]$_DFF_P_         core.zone_sum    +0.309      clk
   ==========================================  ===================================================  ===============  ==========  =====

   func, hold, binding corner fast_1p32V_m40C

   ==========================================  ======================================================  ====================  ==========  =====
   start point                                 end point                                               unit                  slack (ns)  group
   ==========================================  ======================================================  ====================  ==========  =====
   u_axi_regs.cfg_bf_threshold[2]$_DFFE_PP1P_  u_core.u_sequencer.bf_limit[3]$_DFFE_PP0P_              core.sequencer        +0.144      clk
   u_input_ring.llr_data_pin[45]$_DFF_P_       u_input_ring.g_bank[1].u_sram.u_macro                   input_ring.sram       +0.175      clk
   u_axi_regs.cfg_t2[2]$_DFFE_PP0P_            u_core.u_threshold_adapt.threshold_weak[2]$_DFFE_PP0P_  core.threshold_adapt  +0.175      clk
   u_input_ring.llr_data_pin[5]$_DFF_P_        u_input_ring.g_bank[0].u_sram.u_macro                   input_ring.sram       +0.176      clk
   u_axi_regs.cfg_levels[40]$_DFFE_PP1P_       u_core.u_sequencer.levels[40]$_DFFE_PP0P_               core.sequencer        +0.179      clk
   ==========================================  ======================================================  ====================  ==========  =====

   shift, setup, binding corner slow_1p08V_125C

   ================  ======================================  ========  ==========  ==========
   start point       end point                               unit      slack (ns)  group
   ================  ======================================  ========  ==========  ==========
   s_axi_araddr[11]  u_axi_regs.s_axi_rdata[15]$_DFFE_PP0P_  axi_regs  +19.552     s_axi_aclk
   s_axi_araddr[6]   u_axi_regs.s_axi_rdata[3]$_DFFE_PP0P_   axi_regs  +20.020     s_axi_aclk
   s_axi_araddr[6]   u_axi_regs.s_axi_rdata[1]$_DFFE_PP0P_   axi_regs  +20.150     s_axi_aclk
   s_axi_araddr[11]  u_axi_regs.s_axi_rdata[23]$_DFFE_PP0P_  axi_regs  +20.175     s_axi_aclk
   s_axi_araddr[6]   u_axi_regs.s_axi_rdata[2]$_DFFE_PP0P_   axi_regs  +20.185     s_axi_aclk
   ================  ======================================  ========  ==========  ==========

   shift, hold, binding corner fast_1p32V_m40C

   ==========================================  ======================================================  ====================  ==========  =====
   start point                                 end point                                               unit                  slack (ns)  group
   ==========================================  ======================================================  ====================  ==========  =====
   u_axi_regs.cfg_bf_threshold[2]$_DFFE_PP1P_  u_core.u_sequencer.bf_limit[3]$_DFFE_PP0P_              core.sequencer        +0.144      clk
   u_input_ring.llr_data_pin[45]$_DFF_P_       u_input_ring.g_bank[1].u_sram.u_macro                   input_ring.sram       +0.175      clk
   u_axi_regs.cfg_t2[2]$_DFFE_PP0P_            u_core.u_threshold_adapt.threshold_weak[2]$_DFFE_PP0P_  core.threshold_adapt  +0.175      clk
   u_input_ring.llr_data_pin[5]$_DFF_P_        u_input_ring.g_bank[0].u_sram.u_macro                   input_ring.sram       +0.176      clk
   u_axi_regs.cfg_levels[40]$_DFFE_PP1P_       u_core.u_sequencer.levels[40]$_DFFE_PP0P_               core.sequencer        +0.179      clk
   ==========================================  ======================================================  ====================  ==========  =====

   bist, setup, binding corner slow_1p08V_125C

   ==========================================  ===================================================  ===============  ==========  =====
   start point                                 end point                                            unit             slack (ns)  group
   ==========================================  ===================================================  ===============  ==========  =====
   u_input_ring.g_bank[8].u_sram.u_macro       u_input_ring.g_bank[8].u_sram.read_data[1]$_DFF_P_   input_ring.sram  +0.284      clk
   u_core.u_check_ring.value[0]$_DFF_P_        u_core.g_zone[2].u_zone_sum.sum[58]$_DFF_P_          core.zone_sum    +0.299      clk
   u_input_ring.g_bank[8].u_sram.u_macro       u_input_ring.g_bank[8].u_sram.read_data[12]$_DFF_P_  input_ring.sram  +0.300      clk
   u_input_ring.g_bank[9].u_sram.u_macro       u_input_ring.g_bank[9].u_sram.read_data[13]$_DFF_P_  input_ring.sram  +0.300      clk
   u_core.u_sequencer.pass_variable$_DFF_PP0_  u_core.g_zone[3].u_zone_sum.sum[167]$_DFF_P_         core.zone_sum    +0.309      clk
   ==========================================  ===================================================  ===============  ==========  =====

   bist, hold, binding corner fast_1p32V_m40C

   ==========================================  ======================================================  ====================  ==========  =====
   start point                                 end point                                               unit                  slack (ns)  group
   ==========================================  ======================================================  ====================  ==========  =====
   u_axi_regs.cfg_bf_threshold[2]$_DFFE_PP1P_  u_core.u_sequencer.bf_limit[3]$_DFFE_PP0P_              core.sequencer        +0.144      clk
   u_input_ring.llr_data_pin[45]$_DFF_P_       u_input_ring.g_bank[1].u_sram.u_macro                   input_ring.sram       +0.175      clk
   u_axi_regs.cfg_t2[2]$_DFFE_PP0P_            u_core.u_threshold_adapt.threshold_weak[2]$_DFFE_PP0P_  core.threshold_adapt  +0.175      clk
   u_input_ring.llr_data_pin[5]$_DFF_P_        u_input_ring.g_bank[0].u_sram.u_macro                   input_ring.sram       +0.176      clk
   u_axi_regs.cfg_levels[40]$_DFFE_PP1P_       u_core.u_sequencer.levels[40]$_DFFE_PP0P_               core.sequencer        +0.179      clk
   ==========================================  ======================================================  ====================  ==========  =====

Layout
------

.. image:: ../doc/layout_routed_eco2.png
   :width: 100%
   :alt: routed layout of release 1.2 with the spare groups marked

The spare groups are the small marks spread over the core in their own
highlight colour (``make picture-eco2``).

Not checked
-----------

* dont_touch is set on the spares and tie nets in the database, and
  neither the DEF nor the netlist carries it, so ``make check-spares``
  does not see it.
* No functional change was made on the spares. Whether a change routes in
  metal only depends on the change and the congestion round its group.
* The tie cells are not in the reach figure, which counts the 11 spares
  of a group.
