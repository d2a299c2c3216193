Check of supply current density, IR drop and clock trunks
=========================================================

The supply grid must carry 1.25 times the peak-load power with every wire
and via under 60% of 70% of its DC current limit, and with a static drop
of at most 2% of the supply on VDD and on VSS. The clock trunks, from each
clock port through the root buffers to the first net that branches, must be
routed at twice the default width and spacing. ``make check-em`` judges all
three on the routed DEF and on the power and ir output of a sign-off run,
and fails on any miss, on a missing file and on a line it can't read. The
current density is judged twice, at the typical corner and at the current
of the 1.32 V supply with the leakage of 125 C.

Running the check
-----------------

The sign-off power and ir groups are run first, into
``build/signoff/em_ir``, on the layout in ``EM_SIGNOFF_BUILD`` (default
``build/ldpc_dec``). They take about 11 minutes on two threads.
``make em-corner-signoff`` then runs the power and ir groups at the fast
corner into ``build/signoff/em_fast`` and the power group at the slow
corner into ``build/signoff/em_slow`` (about 10 and 6 minutes on two
threads each). It sets ``power_corner``, which ``signoff/ldpc_dec.toml``
passes to ``[power] corner``. You then run the check on the DEF of the
same layout:

.. code-block:: text

   make em-signoff
   make em-corner-signoff
   make check-em
   make check-em EM_DEF=OTHER.def EM_SIGNOFF_DIR=build/signoff/em_ir

==========================  ==============================================  ==========================
variable                    meaning                                         default
==========================  ==============================================  ==========================
``EM_SIGNOFF_DIR``          sign-off output with ``report.json`` and        ``build/signoff/em_ir``
                            ``ir/NET.current.csv``, ``ir/NET.voltage.csv``
``EM_FAST_DIR``             sign-off power output at ``EM_FAST_CORNER``     ``build/signoff/em_fast``
``EM_SLOW_DIR``             sign-off power output at ``EM_SLOW_CORNER``,    ``build/signoff/em_slow``
                            with ``power/instances.tsv``
``EM_FAST_CORNER``          corner of the highest supply                    ``fast_1p32V_m40C``
``EM_SLOW_CORNER``          corner of the highest temperature               ``slow_1p08V_125C``
``EM_LEAKAGE_LIBERTY``      two cell libraries at the slow corner's         standard cells,
                            temperature, at its supply and at or above      ``slow_1p08V_125C`` and
                            the fast corner's                               ``slow_1p35V_125C``
``EM_DEF``                  routed DEF                                      ``build/ldpc_dec/final/ldpc_dec.def``
``EM_TECH_LEF``             technology LEF, for current limits, layer       the platform's
                            widths and spacings
``EM_CELL_LEFS``            cell and SRAM LEFs, for pin directions and      standard cells, both SRAMs
                            supply pins
``EM_LIBERTY``              Liberty, for buffers and inverters              standard cells, typical
``EM_SCALE``                multiple of the peak-load power                 1.25
``EM_DENSITY_FRACTION``     allowed fraction of the DC limit                0.42
``EM_DROP_LIMIT``           drop in percent of the supply                   2.0
``EM_TAPER_LIMIT``          longest trunk run at default width (um)         3.78
==========================  ==============================================  ==========================

``make check-em-selftest`` runs the check on a small hand-written design
in ``tests/cases/em_good``, which must pass, and on thirteen variants of it,
each of which must fail with the line named in its ``expect`` file.

How the figures are found
-------------------------

The ir check solves each supply net at the power of the power check, which
runs the bench's ``test=workload`` on the final netlist in the functional
mode at the typical corner (``typ_1p20V_25C``). Its current file holds one
row for each resistor of the solver, with the two nodes and the current in
amperes, and its voltage file holds the voltage at each cell supply pin.
The check confirms the power that the currents stand for. The current that
leaves the five TopMetal2 pin shapes, times 1.20 V, gives 212.34 mW on VDD
and 212.31 mW on VSS, against 212.32 mW in the power figure. The grid is
linear, so all currents and drops are multiplied by 1.25. The supply comes
from the corner's name and is checked against the ir figures
(27.984 mV at 2.332% is 1.200 V).

The current file gives no widths. A wire row takes the width of the
special-net wire in the DEF that holds both nodes along its direction,
else the narrowest via enclosure or SRAM supply pin under it. A row on no
shape at all is judged at the layer's minimum width, and more than 1% of
such rows means that the DEF is not the one that the solver read, which
fails the check. The rows of one via are added up on the via of the DEF
that holds them and shared evenly among its cuts. The solver also links
every cell's own supply pin to the rail, and those links carry the cell's
own current through the cell's metal (0.168 mA at most). They are counted
and left out, because the cell library covers them.

The supply current is highest at the fast corner's 1.32 V and leakage is
highest at 125 C, but the kit has no library at both. The check builds the
power of that condition from the two corner runs:

==========================  ============================================  ========
part                        source                                        kind
==========================  ============================================  ========
dynamic power at 1.32 V     power at ``fast_1p32V_m40C`` less its own     measured
                            leakage
leakage at 1.08 V, 125 C    leakage at ``slow_1p08V_125C``, instance by   measured
                            instance from ``power/instances.tsv``
leakage at 1.32 V, 125 C    the leakage above, scaled cell by cell        derived
==========================  ============================================  ========

The kit's standard-cell library at 125 C exists at 1.08 V and at 1.35 V.
For each cell the check takes the ratio of ``cell_leakage_power`` between
the two and interpolates it log-linearly in the supply, so a cell that
leaks L at 1.08 V leaks L (L1.35 / L1.08)^(0.24 / 0.27) at 1.32 V.
Subthreshold leakage rises about exponentially with the supply, and the
result stays below the 1.35 V value. The SRAMs have no 125 C library at a
second supply, so their leakage takes the mean factor of the cells. The
sum over the instances must match the run's leakage figure within 1%.

The current of that condition is its power divided by 1.32 V, and its
ratio to the typical current (the typical power divided by 1.20 V) scales
every row of the typical current file. Each layer's worst segment is then
judged at 1.25 times both currents against the same allowance, and either
one over it fails. The drop is judged at the typical corner as before. At
the 1.32 V current it is printed as a share of 1.32 V, and not judged, next
to the drop that the ir group measured at the fast corner. The three runs
must name the same workload, mode and DEF.

Note that glitch power is in neither the typical nor the 1.32 V figure.
The power check takes its activity from a simulation without cell delays,
and the check prints this beside its figures.

The limits are the ``DCCURRENTDENSITY`` values of the platform's
technology LEF, which the layout was built with and which defines the via
rules of the DEF. The kit's own technology LEF has the same current limits,
widths and spacings on every layer, and a run with it gave the same
figures. The LEF standard reads a cut layer's value per square micron, but
the SG13G2 Process Specification (Rev. 1.2, Section 2.15, maximum current
densities for 11 years at 105 °C) gives the same numbers per via, so they
are taken per cut:

===============================  =============  ====================
layer                            DC limit       allowed (0.42)
===============================  =============  ====================
Metal1                           1 mA/um        0.42 mA/um
Metal2 to Metal5                 2 mA/um        0.84 mA/um
TopMetal1                        15 mA/um       6.30 mA/um
TopMetal2                        16 mA/um       6.72 mA/um
Via1 to Via4                     0.4 mA a cut   0.168 mA a cut
TopVia1                          1.4 mA a cut   0.588 mA a cut
TopVia2                          10 mA a cut    4.2 mA a cut
===============================  =============  ====================

The trunks are found as the layout flow assigns its rule. From each clock
port the walk follows a net whose only input load, antenna cells aside, is
a buffer or inverter, and stops at the first net with more loads. Every
trunk net must carry ``NONDEFAULTRULE clock_trunk``, and the rule must be
at least twice the LEF width and smallest spacing on each layer the trunk
uses. Wires marked ``TAPER`` are at default width. The router tapers a
wide net where it enters a pin, so a connected run of such wires may be at
most one cell row (3.78 um) long.

Result on the layout of commit c0fad7d
--------------------------------------

The layout was that of commit ``c0fad7d``, in a build folder of its own.
The sign-off run (``signoff run signoff/ldpc_dec.toml --only power,ir -D
build=FOLDER --out build/signoff/em_ir -j 2``) took 10 min 39 s. The check on the DEF of the same layout took
37 s to 52 s and fails:

.. code-block:: text

   em: VDD: TopVia2     2.300 of the limit, via6_7_2200_2200_1_1_1960_1960 at (3246.76, 603.28), 9.6600 mA a cut over 1 cuts FAIL
   em: VDD: TopMetal2   1.790 of the limit, TopMetal2 segment at (2323.41, 603.28), 26.463 mA over 2.20 um (wire) FAIL
   em: VSS: Metal1      1.481 of the limit, Metal1 segment at (941.16, 945.00), 0.274 mA over 0.44 um (wire) FAIL
   ir: VDD: worst drop 27.87 mV at peak load, 34.83 mV at 1.25 x, 2.90 % of 1.20 V (at most 2.0 %), at max_cap21320/VDD (2659.71, 986.75) FAIL
   ir: VSS: worst drop 27.98 mV at peak load, 34.98 mV at 1.25 x, 2.92 % of 1.20 V (at most 2.0 %), at FILLER_254_5518/VSS (2670.72, 982.80) FAIL
   trunks: FAIL trunk net jtag_tck of jtag_tck runs 13.54 um at default width (TAPER) on Metal4/Metal5 near (0.90, 296.10), over 3.78 um

Worst ratio to the allowed current at 1.25 times peak load, by layer:

=========  =======  =======  ================================================
layer      VDD      VSS      worst place
=========  =======  =======  ================================================
Metal1     1.322    1.481    rails (0.44 um) between via stacks
Via1-4     0.182    0.195    1x5 stacks on the rails
Metal2-3   0.004    0.004    stack enclosures
Metal4     0.110    0.156    SRAM supply pins
Metal5     0.255    0.270    stripes
TopVia1    0.574    0.712    1x2 vias under TopMetal1
TopMetal1  0.350    0.350    stripes beside the feed pins
TopVia2    2.300    2.285    single cuts under the feed pins
TopMetal2  1.790    1.843    2.2 um stripes through the feed pins
=========  =======  =======  ================================================

=====================================  ============  ============
figure                                 VDD           VSS
=====================================  ============  ============
drop at peak load                      27.87 mV      27.98 mV
drop at 1.25 times peak                34.83 mV      34.98 mV
drop at 1.25 times peak, of 1.20 V     2.90%         2.92%
current out of the five pins           176.95 mA     176.93 mA
largest current in one cell link       0.149 mA      0.168 mA
=====================================  ============  ============

Each feed pin sits on a TopMetal2 stripe of 2.2 um, which carries up to
21.8 mA out of one side of the pin at peak load (27.3 mA at 1.25 times,
against 14.8 mA allowed). Under the pins, where a 2.2 um TopMetal1 stripe crosses,
there is room for one TopVia2 cut, which carries 7.7 mA at peak load, 77%
of its limit before any margin. The Metal1 rails carry up to 0.22 mA at
peak load between via stacks. Wider TopMetal2 at the pins, more TopVia2
cuts there and closer rail stacks would each be needed, and the drop
calls for more feed area as well.

The sign-off ir check judges the same drop at peak load against its own
1.6% and fails, marked open by a pending reason that predates these feed
pins:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 638 s
           fail drop/VDD: 2.3222 % (at most 1.6), 27.9 mV at max_cap21320 (2659.71, 986.747)
           fail drop/VSS: 2.332 % (at most 1.6), 28 mV at clkbuf_4_10_0__001084_ (2662.8, 983.189)
           note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2; VSS over its 5 pin shapes on TopMetal2

The rule ``clock_trunk`` is exactly twice the width and spacing on every
layer (Metal1 0.32/0.36 um, Metal2 to Metal5 0.40/0.42 um, TopMetal1
3.28/3.28 um, TopMetal2 4.00/4.00 um), and all 24 trunk nets carry it and
use Metal2 to Metal5. The ports of ``jtag_tck`` and ``s_axi_aclk`` lie on
Metal3 at the west edge, and the router leaves each of them on Metal4 at
default width along the edge:

==========  ====  ====================  ==========================
clock       nets  longest TAPER run     place
==========  ====  ====================  ==========================
clk         4     1.47 um               at the port, (2318.67, 0.84)
s_axi_aclk  19    8.50 um               at the port, (0.90, 345.66)
jtag_tck    1     13.54 um              at the port, (0.90, 296.10)
==========  ====  ====================  ==========================

The trunk of ``s_axi_aclk`` holds the 16 delay buffers that match it to
``clk``. Away from the ports, the longest run is 2.90 um, at a delay buffer.

Bad inputs
----------

Each case of ``make check-em-selftest`` fails as intended (1.5 s):

=====================  ==============================================  ===========================================================
case                   change to em_good                               failing line
=====================  ==============================================  ===========================================================
em_wire_current        one M2 segment at 2 mA                          ``VDD M2 segment at (30.00, 14.00), 2.500 mA over 2.00 um
                                                                       (wire): 1.488 of the limit``
em_via_current         one via at 2 mA                                 ``VSS V1_stack at (32.00, 4.00), 1.2500 mA a cut over 2
                                                                       cuts: 1.488 of the limit``
em_drop                one VSS pin at 21 mV                            ``VSS drop 26.25 mV, 2.19 % at 1.25 x peak, over 2.0 %``
em_power               power figure 3.0 mW for 2.4 mW of current       ``VDD: the feed current gives 2.40 mW, not the 3.00 mW of
                                                                       the power check, so the scale is unknown``
em_no_figure           ir figures removed from the report              ``the ir check gave no figure``
em_bad_line            a current row with five fields                  ``line 5 not read: M2,30.0000,18.0000,M3,30.0000``
em_missing             no VSS voltage file                             ``VSS.voltage.csv: not readable``
em_def_mismatch        a VDD stripe moved by 4 um                      ``VDD: 1 of 13 rows lie on no wire or via of the DEF``
em_trunk_width         rule at 1.5 times on M2                         ``rule trunk on M2, used by the trunk of clk, is 1.50x
                                                                       wide and 2.00x spaced, under 2.0x``
em_trunk_taper         4.4 um of TAPER wire on the trunk               ``trunk net clk of clk runs 4.40 um at default width``
em_trunk_rule          trunk net without the rule                      ``trunk net clk_root of clk has rule none, not trunk``
em_corner_current      fast-corner power 3.6 mW for 2.8 mW             ``VDD M1 segment at (28.00, 10.00), 1.715 mA over 0.40 um
                                                                       (wire): 1.021 of the limit at the 1.32 V, 125 C current``
em_corner_missing      no fast-corner report                           ``fast/report.json: not readable``
=====================  ==============================================  ===========================================================

With ``EM_DENSITY_FRACTION=1.0 EM_TAPER_LIMIT=5`` the self-test itself
fails, because three bad cases then pass.

On the real files, the check also failed on a DEF that differs from the
one the solver read. The final DEF in ``build/ldpc_dec/final`` was
replaced by a newer layout while the sign-off ran, and the check on it
reads ``VDD: 63132 of 657981 rows lie on no wire or via of the DEF, so
the DEF is not the one of the ir files``. Its trunks, which need no ir
files, give 2.35 um for ``clk``, 6.40 um for ``s_axi_aclk`` and 13.54 um
for ``jtag_tck``.

Later layouts
-------------

The grid was rebuilt after this result (``runs/grid-1.rst``) and the clock
port buffers were put beside their pins (``runs/route-7.rst``). On route 13,
with the drop analysis of whole run 4, the check passes: every segment at
0.757 of its allowance at most (a Metal1 rail), a drop of 0.86% at 1.25
times the peak-load power, and no trunk wire at default width for more than
2.64 um (``runs/signoff-4.rst``). At the 1.32 V, 125 C current the worst
segment reaches 0.826 of its allowance (``runs/check-em-2.rst``).

Limits of the check
-------------------

* Current is shared evenly among the cuts of a via and across a wire, so
  crowding at the edges of via arrays and at stripe junctions is not seen.
* Only the DC average limit is judged, at the temperature of the process
  specification. RMS and peak limits are not.
* The links into cell supply pins are left out, and only their largest
  current is printed.
* The feed is taken from the supply pins of the DEF. A configuration that
  feeds the grid at ``power.sources`` instead would fail the power
  comparison.
* The current and drop figures of the newer layout need ``make
  em-signoff`` and ``make em-corner-signoff`` on it first.
* The 1.32 V currents are the typical ones scaled by one ratio, so a shift
  of current between regions at the fast corner is not seen. On route 13
  the fast run's own currents differ from the scaled ones by about 2%
  (``runs/check-em-2.rst``).
* The 125 C leakage is that of the slow process, as the kit has no fast
  library at 125 C.
