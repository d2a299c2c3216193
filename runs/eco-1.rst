ECO 1: slew limit and timing margins (release 1.1)
==================================================

Release 1.0 met timing with +0.107 ns of setup slack at the slow corner and
+0.055 ns of hold slack at the fast corner, under the library's slew limit
of 2.5 ns. Release 1.1 adds a slew limit of 1.0 ns in every mode, at least
+0.20 ns of setup slack in the functional and BIST modes, at least
+0.10 ns of hold slack in every mode, and the kit's density rules on the
GDS with fill. It is built as an ECO on the routed database of release 1.0
(``make eco``, ``eco/``), which keeps the ports, pins, outline, logic and
clock tree of release 1.0 (``[frozen]`` in ``signoff/ldpc_dec_eco1.toml``).

Start: release 1.0 against the release 1.1 margins
--------------------------------------------------

The lists come from the sign-off's own timing of release 1.0 with the
release 1.1 constraints (``set_max_transition 1.0`` in every mode):

.. code-block:: text

   signoff run signoff/ldpc_dec_eco1.toml -D eco=build/ldpc_dec \
     --only timing,electrical,frozen --out build/signoff/eco_base -j 8

The DEF that it judged is release 1.0 rebuilt by ``make final-files``
(SHA-256 ``21327753...``, the DEF of whole run 5), so the figures are those
of whole run 5, whose own build folder was not kept: setup +0.1067 ns and
hold +0.0554 ns. The paths under the margins were written by
``make eco-lists`` on sign-off's SPEF of that run and counted by
``scripts/eco_lists.py``. A net's unit is that of the first hierarchical
instance on it or next to it, since synthesis left most gates flat.

Slew over 1.0 ns at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

11,779 pins over the limit in the functional and BIST modes, on 2,812
nets. The worst was 1.976 ns. By driver cell and by unit:

====================  =====  ======================================  =====
driver                nets   unit                                    nets
====================  =====  ======================================  =====
``sg13g2_sdfrbpq_1``  1,153  ``u_core.u_variable_ring``              871
``sg13g2_buf_1``        663  ``u_core.u_check_ring``                 553
``sg13g2_buf_2``        273  ``u_core.g_zone[*].u_zone_sum``         494
``sg13g2_inv_1``        169  ``u_core.g_lane[*].u_check_update``     207
``sg13g2_sdfrbpq_2``    106  ``u_input_ring``                        181
``sg13g2_xnor2_1``      102  ``u_input_ring.g_bank[*].u_sram``       155
``sg13g2_o21ai_1``       87  ``u_core.g_lane[*].u_variable_update``  128
``sg13g2_inv_2``         58  ``u_axi_regs``                           80
``sg13g2_xor2_1``        41  ``u_rollback.g_half[*].u_sram``          35
other (21 cells)        160  other (17 units)                        108
====================  =====  ======================================  =====

Most are ring and zone registers of size 1 that drive their bit across a
zone, and the small buffers that repair hung on such wires, which
release 1.0's library limit of 2.5 ns let stand.

Setup under +0.20 ns at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

20 ends in the functional mode and the same 20 in the BIST mode, none in
shift. The cause is taken from the slowest stage of each path: over 0.6 ns
into 80 fF or more (some 400 um of wire) is a long wire, or a weak driver
on a long wire when the cell is of size 1; over 0.6 ns into less is a weak
driver; otherwise logic depth.

======================================  =====  ============================  =====
unit                                    ends   cause                         ends
======================================  =====  ============================  =====
``u_core.g_zone[*].u_zone_sum``             6  weak driver on a long wire        7
``u_core.g_lane[*].u_variable_update``      4  weak driver                       7
``u_core.u_load_funnel``                    3  long wire                         6
``u_rollback.g_half[*].u_sram``             3  logic depth                       0
``u_output_buffer.u_bank_odd``              2
``u_core.g_lane[*].u_check_update``         1
``u_input_ring.g_bank[*].u_sram``           1
======================================  =====  ============================  =====

The worst is +0.108 ns into ``u_core.u_load_funnel.offset[3]``, through the
inverter chain on ``u_bist.halt``, where one ``sg13g2_inv_1`` takes 1.01 ns
into 222 fF. Next is +0.136 ns into
``u_core.g_lane[23].u_variable_update.check_sum[9]``, where
``sg13g2_xor2_1`` takes 1.71 ns into 124 fF of wire from zone 3.

Hold under +0.10 ns at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

147 ends in each mode, the same in all three:

=========================================================  =====
unit                                                       ends
=========================================================  =====
``u_input_ring.g_bank[*].u_sram.u_macro`` (SRAM pins)       112
``u_core.u_check_ring``                                      18
``u_rollback.g_half[*].u_sram``                               6
``u_core.g_lane[*].u_variable_update``                        3
other units, three of them SRAM pins                          8
=========================================================  =====

The worst is +0.056 ns into an input pin of the input ring's bank 5, from
its wrapper register.
Classes, causes and fixes
-------------------------

Each fix is a step of ``eco/eco_round.tcl``, which ``make eco`` runs once on
a copy of the routed 1.0 database. The clock nets and the cells that drive
them are dont_touch and locked in place for the whole round, so the clock
tree stays as release 1.0 built it.

**The BIST halt net.** ``u_bist.halt`` drives 65 loads across the core,
from the SRAM wrappers at both ends to the load funnel. Repair in the 1.0
flow hung 25 inverters and buffers on it, chained so that one
``sg13g2_inv_1`` drove 222 fF with a 1.39 ns slew. The ECO removes those
25 cells and joins their loads to the register again (15 loads that the
repair fed inverted get one ``sg13g2_inv_2`` of their own), and the slew
repair then builds a tree for the fanout of 65 with buffers placed by
their loads' positions.

**Slew over 1.0 ns.** Registers of size 1 and small repair buffers drove
long wires in the rings and zone adders. ``repair_design`` runs on
sign-off's own SPEF of release 1.0 with a 20% margin, so it aims at 0.8 ns,
and sizes up drivers or adds buffers on every net over that. The case
analysis of ``scan_mode`` is lifted for this step: its tree to the clock
gates' test enables and the reset bypass muxes is constant in the router's
constraints, so the 1.0 flow never judged its slew, while sign-off does in
every mode. The router's own extraction read the slew of some long nets
0.3 to 0.5 ns under sign-off's, and a first trial that started from it left
106 pins over the limit, so the start uses sign-off's SPEF.

**The zone-to-lane wires.** The wire from ``u_core.g_zone[3].u_zone_sum``
to lane 23 loads an ``sg13g2_xor2_1`` with 124 fF. The slew repair resizes
or buffers such drivers, and the routed repair then routes its late long
nets again on faster layers and repairs setup toward a margin of
``ECO_SETUP_MARGIN`` (0.32 ns on the router's extraction, which read setup
0.06 to 0.07 ns above sign-off's).

**Hold at the SRAM pins.** The input ring's wrapper registers sit beside
their macros, and the macros are clocked 0.3 ns early, so their data pins
met hold by as little as 0.056 ns. The ECO puts one
``sg13g2_dlygate4sd1_1`` in front of each SRAM input and each scan data
input whose hold slack is under 0.18 ns and whose setup slack is over
1.5 ns, at the pin, so that the driver's other loads keep their setup
slack. This runs on sign-off's SPEF at the start and again, on the
router's own extraction of each corner, after the routed repair, because
registers that the slew repair sized up shorten their scan paths, whose
hold the routed repair leaves at 0.075 ns where the register's functional
loads need their setup margin.

**Routing.** The changed nets lose their wires and are routed again from an
incremental global route. The repair of ``tools/eco_repair.tcl`` then runs
the router's own loop of timing repair, routing and extraction, with the
margins above and no rebuilt logic (``-skip_pin_swap``).
Rounds
------

Every round was judged with ``signoff run signoff/ldpc_dec_eco1.toml
--only timing,electrical,frozen`` on its own ``--out``, before any whole
run. Trials ran in ``build/ldpc_dec_eco1_try`` (``make eco-files
ECO_BUILD=...``); the trials of one folder overwrote each other, so only
the figures below were kept.

=========  =============================================  ========  =======  ==========  ========
round      change                                         setup     hold     slew pins   frozen
                                                          (ns)      (ns)     over 1.0
=========  =============================================  ========  =======  ==========  ========
1.0        release 1.0 (``build/signoff/eco_base``)       +0.107    +0.055   11,779      (start)
r1         first round: start on sign-off's SPEF, hold    +0.323    +0.101   22          pass
           margin 0.20, 319 delay cells at SRAM pins
r2         start on the router's extraction, hold         +0.340    +0.150   106         pass
           margin 0.25, 509 delay cells
try5       sign-off's SPEF again, ``scan_mode`` case      +0.208    +0.088   3           fail
           lifted for the slew repair, setup margin
           0.28, decoupling cells
try6       a second slew repair at a 30% margin after     not run   not run  not run     not run
           the routed repair; the router read setup
           +0.178 and hold +0.075 and the round was
           dropped
try7       delay cells at scan data pins too, at the      +0.284    +0.144   0           pass
           start and after the routed repair; clock
           cells locked; setup margin 0.32
=========  =============================================  ========  =======  ==========  ========

The 22 pins of r1 were all on the ``scan_mode`` tree, which the router's
constraints hold at 0 and so never repair. r2 left 106 pins over, 86 of
them on nets of the zone adders and the check ring that its own extraction
read 0.3 to 0.5 ns faster than sign-off's. try5 failed the frozen clock
tree: the routed repair's legalization had moved five leaf buffers of the
``clk`` tree by up to 1.92 um, and from try7 on the clock tree's cells are
locked for the whole round. Its hold of +0.088 ns was on scan paths in the
zone adders, such as ``sum[52]`` into the scan data pin of ``sum[54]``,
where the slew repair had sized the launching register up. try4, not in
the table, stopped in its round: the route after the decoupling cells left
one violation and extraction refused the layout. From then on the round
routes again until the router's report is empty, up to four calls.
Density
-------

Release 1.0 was never held to the kit's density rules. The kit's density
deck (``run_drc.py --density_only``) on its GDS found Activ at 34.6%
(AFil.g, at least 35%), every metal from Metal1 to Metal5 between 17.1%
and 28.6% (Mn.j, at least 35%), TopMetal1 at 11.8% and TopMetal2 at 21.8%
(TM1.c and TM2.c, at least 25%), and Metal2 to Metal5 under 25% in local
windows. Six fills were tried, each judged by the same deck on a round's
GDS, some also by sign-off's own ``drc`` with ``density = true``:

=======  ===================================================  ======  ======  ======  ======  ======  ======  ======
attempt  fill                                                 Activ   Metal1  Metal2  Metal3  Metal4  Metal5  TM1/2
=======  ===================================================  ======  ======  ======  ======  ======  ======  ======
none     release 1.0                                          34.6    28.6    18.9    26.4    24.7    17.1    fail
1        the platform's metal fill (r1)                       34.8    29.2    22.7    29.6    29.2    28.4    pass
2        decoupling cells in the rows, metal bars of 2 um by  pass    pass    25.8    31.3    32.7    34.1    pass
         2 to 5 um at 0.8 um from other fill and 0.6 um
         from wires (try3)
3        bars up to 10 um long (try5, try7)                   pass    pass    26.9    31.9    33.8    pass    pass
4        squares and bars of 2 to 5 um on both sides (try7)   pass    pass    28.0    32.3    34.5    pass    pass
5        as 4, at 0.6 um from other fill and 0.45 um from     38.3    38.0    29.1    33.3    35.5    39.0    pass
         wires
6        the flow's fill on Metal1, Metal5 and the top        38.3    38.0    35.9    37.3    40.9    36.7    pass
         metals; Metal2 to Metal4 by ``eco/metal_fill.py``
=======  ===================================================  ======  ======  ======  ======  ======  ======  ======

The decoupling cells (``sg13g2_decap_8`` and ``_4``) take every gap of four
sites or more, where the fill cells had only their rails on Metal1 and less
Activ. They are placed before the round's last route, which then leaves no
violation, and sign-off's DRC found no Metal1 spacing marker (M1.b) around
them. The fill of attempts 1 to 5 is the stock flow's ``density_fill``
with ``eco/fill.json``.

Attempt 3 broke the kit's MFil.a2, which allows no fill shape longer than
5 um: sign-off's DRC on try7 found 28,663 such markers on Metal2 to Metal5
and nothing else. Attempt 4 kept every shape within 5 um, and sign-off's
``drc`` on it found no marker of the main rules, and only M2.j, M3.j,
M4.j and M2Fil.h (twelve 800 um windows of Metal2 under 25%) failing.
Attempt 5 (the kit's MFil.b and MFil.c are 0.6 and 0.42 um) brought
Metal4 over 35%, and left M2.j, M3.j and M2Fil.h failing.

The flow's fill places shapes of a few fixed sizes on a grid, and that
was the limit, not the free room. A KLayout count on the GDS of whole
run 6 (free area at 0.42 um from the metal, opened by 1 um, so that only
room at least 2 um across is left) gave room for 24.1% more on Metal2
above its 18.9% of wires, 16.4% more on Metal3 (26.0%) and 32.5% more on
Metal4 (25.1%), of which the flow's fill used 9.1%, 6.3% and 9.5%. The
free room is mostly strips between the wires, from 2 to 3 um across, which
a grid of fixed shapes meets only where they line up.

Attempt 6 fills Metal2 to Metal4 with ``eco/metal_fill.py`` in the GDS's
top cell, after the flow's finishing steps: the free area at 0.45 um from
the layer's metal, 1 um from the die's edge and 1 um from the SRAMs, cut
by gaps of 0.6 um into pieces of at most 5 um a side; each piece opened by
a square of 2 um, or where that leaves a neck under 2 um or a space under
0.6 um, the largest boxes of 2 um a side or more that fit 0.6 um apart;
four passes, each grid shifted, each filling what the earlier ones left.
The script holds its pieces to the four fill rules (MFil.a1, a2, b and c)
before it writes them, and ``make metal-fill-selftest`` runs it on a small
layout of its own and sees it fail with the gaps taken away. On its first
version, sign-off's ``drc`` passed every density rule and found six
MFil.a2 markers at the south edge: a shifted grid began its first gap a
pitch in from the edge, and the script's size guard had passed them
(``with_bbox_max`` took its second argument as 'inverse'). With both
mended and the rule checks added (which found diagonal necks in opened
pieces and two boxes 0.38 um apart), the fill gives Metal2 35.85%,
Metal3 37.33% and Metal4 40.85%, and sign-off's ``drc`` (``--only drc``
on that GDS with the ECO's DEF, 1,633 s) passes every rule, density
included. Whole run 7 judged it again (``runs/release-1.1.rst``).

Supply current of the rails
---------------------------

Whole run 6 gave two Metal1 rail segments over the allowance of
``make check-em``: a ``VSS`` one at (3844.38, 1005.48) at 1.041 of it at
1.25 times peak load, and a ``VDD`` one at (3261.92, 215.46) at 0.963
(1.135 and 1.050 at the 1.32 V, 125 C current). Their cause was read from
the ir files of that run (``ir/VSS.current.csv`` and ``VSS.voltage.csv``),
and later from the solver's own network (run record Check of the Metal1
rails against the solver's pin joins):

* The cells along that ``VSS`` rail between its via stacks at x = 3812.77
  and 3851.48 draw 60 uW in all, about 0.05 mA, and the two stacks take
  0.020 and 0.019 mA up to the straps. Yet the solver gives 0.154 mA on
  the segment from x = 3844.25 to 3845.67.
* At the node (3844.25, 1005.48) the current file gives 0.0005 mA on one
  side and 0.154 mA on the other, and no other row touches that node. The
  node is where the solver joins the last ``VSS`` rectangle of
  ``u_core.u_check_ring.value[465]$_DFF_P_`` (``sg13g2_sdfrbpq_1``) to
  the cell's own node at 1 milliohm, and the file leaves out every such
  join. The difference runs through that join, so the file does not show
  Kirchhoff's current law failing: it shows current that passes from one
  rectangle of a flop's pin to another up to 16 um away.
* Counted over the whole layout, 82,268 of the 556,647 ``VSS`` rail nodes
  with only two rows, both along the rail, take in and pass on currents
  more than 5 uA apart, and the imbalances add up to 1,694 mA against the
  net's 185 mA. ``VDD`` has 108,086 such nodes. Each of them is a pin
  terminal with a join that the file leaves out. The pin voltages show a
  step of 60 uV within 3 um where the ``VSS`` segment is, and 6 uV over the
  10 um before it.
* Release 1.0 has the same (97,492 ``VDD`` nodes; its 0.757 was also such
  a segment). Release 1.1 with fill cells in place of its 112,295
  decoupling cells (the DEF changed only in those masters, sign-off's
  power and ir checks run on it) still has them, with 1,833 mA of summed
  imbalance on ``VSS`` and its worst rail segment at 0.861.

The solver's Metal1 rail currents therefore take paths through the cells'
pins that the layout does not have, and the check no longer judges them on
release 1.1:
``scripts/em_check.py --rail-currents model`` (set by ``ECO=eco1``) solves
each Metal1 rail as a chain of resistors (0.135 ohm a square) between its
via stacks, each stack a resistance to the straps from its cuts (20 ohm a
Via1 to Via4 cut, 4 ohm a TopVia1 cut), fed by each cell's own power from
the power check at the cell's middle. It judges each rail segment against
the same allowance, shows the solver's figure without judging it, and
checks that the model's total on the rails is within 10% of the solver's
current through Via1 (3.4% and 3.8% apart: the solver's absolute currents
count current that runs down one stack and up another). The current up
each via stack differs from the solver's by 2 uA at the median and
21 uA at the 99th percentile; the largest differences, up to 49 uA, lie at
the stacks next to the five feed points, where the straps are not at one
potential as the model takes them. Every other layer, and the vias, are
judged from the solver's rows as before. The row ``em_current`` of
``signoff/pending`` now starts with 'tool:' and gives this.

Before and after
----------------

The figures after the ECO are those of whole run 7, ``make signoff
ECO=eco1 SIGNOFF_FLAGS=--record`` on a clean clone of commit ``121f182``
(``runs/release-1.1.rst``), which equal those of whole run 6 on
``04fd467`` but for the fill and the EM method; the figures before are
those of whole run 5 and ``build/signoff/eco_base`` on the same release
1.0 layout. The clock figures of ``make check-clocks`` come from its own
extraction of the DEF, which read run 6's DEF with the flow's fill of
Metal2 to Metal4 (2.304 ns and 0.192 ns) and run 7's without it.

===============================================  ====================  ====================
figure                                           release 1.0           release 1.1
===============================================  ====================  ====================
pins over a 1.0 ns slew, slow corner             11,779                0 (worst 0.987 ns)
setup WNS, func and bist, slow corner            +0.107 ns             +0.284 ns
setup TNS                                        0                     0
hold WNS, every mode, fast corner                +0.055 ns             +0.144 ns
standard cell area, fill aside                   1,966,937 um2         2,175,564 um2
cells added, removed, resized, moved             (start)               16,080, 25, 2,517, 1,005
nets rerouted                                    (start)               40,160
power at peak load, typical corner               214.46 mW             222.23 mW
static drop at peak load, worse rail             0.69% (8.23 mV)       0.71% (8.51 mV)
static drop at 1.25 times peak, worse rail       0.86%                 0.89%
worst supply segment at 1.25 times peak          0.757 (VDD Metal1)    0.546 (VDD Metal1)
worst supply segment at 1.32 V and 125 C         0.826                 0.595
density of Metal2, Metal3, Metal4                18.9, 26.4, 24.7%     35.9, 37.3, 40.9%
clock insertion, slow corner                     2.254 ns              2.295 ns
``s_axi_aclk`` against ``clk``                   0.185 ns              0.197 ns
===============================================  ====================  ====================

Release 1.0 has no metal fill, and release 1.1's density is that of the
kit's deck on its GDS with fill. The cells added count the decoupling cells that replace fill cells, the
delay cells (2,948 at the start and 20 after the routed repair) and the
buffers of the slew repair, and the 25 removed are the halt net's chain.
The sign-off counts the nets whose wires differ from the start's, which
includes nets that the router moved to make way.

The supply segments are fractions of the allowance of ``make check-em``
(42% of the LEF's DC limit at 1.25 times peak power). Release 1.0's
figure is the solver's worst rail segment, as judged then; release 1.1's
Metal1 rails are judged by the rail model (see `Supply current of the
rails`_), which reads release 1.0 at 0.521 (``VSS``) and 0.488 (``VDD``)
on the sign-off runs of ``make em-signoff`` and ``em-corner-signoff`` on
its DEF. The ECO's cells draw 3.6% more power (7.8 mW; the 2,968 delay
cells of the ECO take 1.2 mW of it), and the grid's straps are those of
release 1.0.

The first EM step of whole run 6 could not run: the ECO's run names two
DEF files among its inputs, its start and its layout, and the check
expected one. ``scripts/em_check.py`` now takes the DEF of its ``--def``
among several (bad case ``tests/cases/em_def_two``), and the figures
above are from the check run again on the same sign-off runs.

Worst paths
-----------

Written by ``scripts/worst_paths.py`` from whole run 6, whose slacks whole
run 7 repeats. Setup now binds on
the input ring's SRAM read data into its wrapper registers and on the
zone adders, and hold on the configuration registers into the sequencer
and threshold units, which cross from ``s_axi_aclk`` to ``clk``.

.. code-block:: text

   func, setup, binding corner slow_1p08V_125C

   ==========================================  ===================================================  ===============  ==========  =====
   start point                                 end point                                            unit             slack (ns)  group
   ==========================================  ===================================================  ===============  ==========  =====
   u_input_ring.g_bank[8].u_sram.u_macro       u_input_ring.g_bank[8].u_sram.read_data[1]$_DFF_P_   input_ring.sram  +0.284      clk
   u_input_ring.g_bank[8].u_sram.u_macro       u_input_ring.g_bank[8].u_sram.read_data[12]$_DFF_P_  input_ring.sram  +0.300      clk
   u_core.u_check_ring.value[0]$_DFF_P_        u_core.g_zone[2].u_zone_sum.sum[58]$_DFF_P_          core.zone_sum    +0.301      clk
   u_input_ring.g_bank[9].u_sram.u_macro       u_input_ring.g_bank[9].u_sram.read_data[13]$_DFF_P_  input_ring.sram  +0.301      clk
   u_core.u_sequencer.pass_variable$_DFF_PP0_  u_core.g_zone[3].u_zone_sum.sum[167]$_DFF_P_         core.zone_sum    +0.309      clk
   ==========================================  ===================================================  ===============  ==========  =====

   func, hold, binding corner fast_1p32V_m40C

   ==========================================  ======================================================  ====================  ==========  =====
   start point                                 end point                                               unit                  slack (ns)  group
   ==========================================  ======================================================  ====================  ==========  =====
   u_axi_regs.cfg_bf_threshold[2]$_DFFE_PP1P_  u_core.u_sequencer.bf_limit[3]$_DFFE_PP0P_              core.sequencer        +0.144      clk
   u_axi_regs.cfg_t2[2]$_DFFE_PP0P_            u_core.u_threshold_adapt.threshold_weak[2]$_DFFE_PP0P_  core.threshold_adapt  +0.175      clk
   u_input_ring.llr_data_pin[45]$_DFF_P_       u_input_ring.g_bank[1].u_sram.u_macro                   input_ring.sram       +0.175      clk
   u_input_ring.llr_data_pin[5]$_DFF_P_        u_input_ring.g_bank[0].u_sram.u_macro                   input_ring.sram       +0.177      clk
   u_axi_regs.cfg_levels[40]$_DFFE_PP1P_       u_core.u_sequencer.levels[40]$_DFFE_PP0P_               core.sequencer        +0.179      clk
   ==========================================  ======================================================  ====================  ==========  =====

   shift, setup, binding corner slow_1p08V_125C

   ================  ======================================  ========  ==========  ==========
   start point       end point                               unit      slack (ns)  group
   ================  ======================================  ========  ==========  ==========
   s_axi_araddr[11]  u_axi_regs.s_axi_rdata[15]$_DFFE_PP0P_  axi_regs  +19.552     s_axi_aclk
   s_axi_araddr[6]   u_axi_regs.s_axi_rdata[3]$_DFFE_PP0P_   axi_regs  +20.023     s_axi_aclk
   s_axi_araddr[6]   u_axi_regs.s_axi_rdata[1]$_DFFE_PP0P_   axi_regs  +20.154     s_axi_aclk
   s_axi_araddr[11]  u_axi_regs.s_axi_rdata[23]$_DFFE_PP0P_  axi_regs  +20.175     s_axi_aclk
   s_axi_araddr[6]   u_axi_regs.s_axi_rdata[2]$_DFFE_PP0P_   axi_regs  +20.188     s_axi_aclk
   ================  ======================================  ========  ==========  ==========

   shift, hold, binding corner fast_1p32V_m40C

   ==========================================  ======================================================  ====================  ==========  =====
   start point                                 end point                                               unit                  slack (ns)  group
   ==========================================  ======================================================  ====================  ==========  =====
   u_axi_regs.cfg_bf_threshold[2]$_DFFE_PP1P_  u_core.u_sequencer.bf_limit[3]$_DFFE_PP0P_              core.sequencer        +0.144      clk
   u_axi_regs.cfg_t2[2]$_DFFE_PP0P_            u_core.u_threshold_adapt.threshold_weak[2]$_DFFE_PP0P_  core.threshold_adapt  +0.175      clk
   u_input_ring.llr_data_pin[45]$_DFF_P_       u_input_ring.g_bank[1].u_sram.u_macro                   input_ring.sram       +0.175      clk
   u_input_ring.llr_data_pin[5]$_DFF_P_        u_input_ring.g_bank[0].u_sram.u_macro                   input_ring.sram       +0.177      clk
   u_axi_regs.cfg_levels[40]$_DFFE_PP1P_       u_core.u_sequencer.levels[40]$_DFFE_PP0P_               core.sequencer        +0.179      clk
   ==========================================  ======================================================  ====================  ==========  =====

   bist, setup, binding corner slow_1p08V_125C

   ==========================================  ===================================================  ===============  ==========  =====
   start point                                 end point                                            unit             slack (ns)  group
   ==========================================  ===================================================  ===============  ==========  =====
   u_input_ring.g_bank[8].u_sram.u_macro       u_input_ring.g_bank[8].u_sram.read_data[1]$_DFF_P_   input_ring.sram  +0.284      clk
   u_input_ring.g_bank[8].u_sram.u_macro       u_input_ring.g_bank[8].u_sram.read_data[12]$_DFF_P_  input_ring.sram  +0.300      clk
   u_core.u_check_ring.value[0]$_DFF_P_        u_core.g_zone[2].u_zone_sum.sum[58]$_DFF_P_          core.zone_sum    +0.301      clk
   u_input_ring.g_bank[9].u_sram.u_macro       u_input_ring.g_bank[9].u_sram.read_data[13]$_DFF_P_  input_ring.sram  +0.301      clk
   u_core.u_sequencer.pass_variable$_DFF_PP0_  u_core.g_zone[3].u_zone_sum.sum[167]$_DFF_P_         core.zone_sum    +0.309      clk
   ==========================================  ===================================================  ===============  ==========  =====

   bist, hold, binding corner fast_1p32V_m40C

   ==========================================  ======================================================  ====================  ==========  =====
   start point                                 end point                                               unit                  slack (ns)  group
   ==========================================  ======================================================  ====================  ==========  =====
   u_axi_regs.cfg_bf_threshold[2]$_DFFE_PP1P_  u_core.u_sequencer.bf_limit[3]$_DFFE_PP0P_              core.sequencer        +0.144      clk
   u_axi_regs.cfg_t2[2]$_DFFE_PP0P_            u_core.u_threshold_adapt.threshold_weak[2]$_DFFE_PP0P_  core.threshold_adapt  +0.175      clk
   u_input_ring.llr_data_pin[45]$_DFF_P_       u_input_ring.g_bank[1].u_sram.u_macro                   input_ring.sram       +0.175      clk
   u_input_ring.llr_data_pin[5]$_DFF_P_        u_input_ring.g_bank[0].u_sram.u_macro                   input_ring.sram       +0.177      clk
   u_axi_regs.cfg_levels[40]$_DFFE_PP1P_       u_core.u_sequencer.levels[40]$_DFFE_PP0P_               core.sequencer        +0.179      clk
   ==========================================  ======================================================  ====================  ==========  =====
