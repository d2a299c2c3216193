Hand-off views
--------------

``make handoff`` builds the views of the routed block from the flow's final
database (``6_final.odb`` in the flow's results folder) and from the
sign-off run of the same layout, reads each of them back in a fresh session
and checks that they agree. The views land in ``build/handoff/``, which is
never committed.

The parasitics and the IR drop reports come from the whole sign-off run,
and the current density report also takes the power runs at the fast and
slow corners. By default these are the folders that ``make signoff``
writes: ``build/signoff/whole``, ``build/signoff/em_fast`` and
``build/signoff/em_slow``. You can name other runs of the same layout:

.. code-block:: text

   make handoff HANDOFF_SIGNOFF_DIR=build/signoff/whole4 \
     HANDOFF_EM_FAST_DIR=build/signoff/em_fast HANDOFF_EM_SLOW_DIR=build/signoff/em_slow

The views of release 1.1 come from the ECO's final database and its own
sign-off runs (``build/signoff/whole_eco1``, ``em_fast_eco1`` and
``em_slow_eco1``, which ``make signoff ECO=eco1`` writes), into
``build/handoff_eco1/``:

.. code-block:: text

   make handoff ECO=eco1

Its GDS is ``6_final_fill.gds``, the flow's GDS with Metal2 to Metal4
filled by ``eco/metal_fill.py``; that fill is in neither the database nor
the DEF. Its current density report judges the Metal1 rails by the rail
model (``runs/check-em-3.rst``).

The target ends with ``handoff: PASS`` and exits with 0 only when every
view was built, read back and found to agree. With route 13 and whole run 4
it took 267 s on four jobs, most of it in the twelve timing sessions, and
for release 1.0 it took 295 s on three jobs (``runs/release-1.0.rst``).

==========================  ===================================  ==================================================
view                        file in ``build/handoff/``           made by
==========================  ===================================  ==================================================
GDS with fill               ``ldpc_dec.gds``                     copy of the flow's ``6_final.gds``
routed database             ``ldpc_dec.odb``                     copy of ``6_final.odb``, the router's own format
routed DEF                  ``ldpc_dec.def``                     copy of ``build/ldpc_dec/final/ldpc_dec.def``
LEF abstract                ``ldpc_dec.lef``                     ``write_abstract_lef``, then obstructions and
                                                                 origin by ``scripts/handoff_views.py lef``
Liberty, slow and fast      ``ldpc_dec_slow.lib``,               ``write_timing_model`` with sign-off's SPEF, one
                            ``ldpc_dec_fast.lib``                session a corner
netlist                     ``ldpc_dec.v``                       ``write_verilog`` without fill cells
netlist with supply pins    ``ldpc_dec_pg.v``                    ``write_verilog -include_pwr_gnd`` without fill cells
SPEF, maximum RC            ``ldpc_dec_slow.spef``               copy of the sign-off run's
                                                                 ``parasitics/slow_1p08V_125C.spef``
SPEF, minimum RC            ``ldpc_dec_fast.spef``               copy of the sign-off run's
                                                                 ``parasitics/fast_1p32V_m40C.spef``
SDC, per mode and corner    ``ldpc_dec_MODE_CORNER.sdc``         the mode's SDC read by the timer, then ``write_sdc``
IR drop                     ``ldpc_dec_ir_VDD.rpt``,             copy of the sign-off run's ``ir/NET.log``
                            ``ldpc_dec_ir_VSS.rpt``
current density             ``ldpc_dec_em.rpt``                  ``make check-em`` on the sign-off run and the two
                                                                 power runs
pin order                   ``pin_order.cfg``                    copy of ``flow/pin_order.cfg``
==========================  ===================================  ==================================================

The scripts are ``scripts/handoff.mk``, ``flow/handoff_*.tcl`` and
``scripts/handoff_views.py``. Each step's log and time are in
``build/handoff/logs/``.

Abstract
~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of 4,636.48 x 1,189.12 um with its
origin at the lower left corner of the die. Every signal pin is one
0.30 x 1.00 um shape at the die edge, on Metal4 on the north and south edges
and on Metal3 on the west edge, in the order of ``flow/pin_order.cfg``.
``VDD`` and ``VSS`` have five TopMetal2 shapes each, the supply taps, which
are 20 x 8 um pieces of the strap nearest mid-height.

The obstructions follow the layers' use in the block:

=============  =====================================================  ==========  =============
layer          obstruction                                            rectangles  share of die
=============  =====================================================  ==========  =============
Metal1         the whole die                                          1           100%
Metal2         the whole die                                          1           100%
Metal3         the whole die less the west pins                       150         99.998%
Metal4         the whole die less the north and south pins            179         99.997%
Metal5         the whole die                                          1           100%
TopMetal1      the block's straps and ring, exactly                   247         11.8%
TopMetal2      the block's straps and ring, exactly, less the taps    44          21.8%
=============  =====================================================  ==========  =============

Around every pin, the obstruction on the pin's layer is cut back by the
smallest spacing that the technology LEF gives for that layer, 0.21 um on
Metal3 and Metal4 and 2 um on TopMetal2, so that a wire of minimum width
can land on the pin without coming too close to the obstruction. No
obstruction overlaps a pin shape on its own layer.

The TopMetal1 and TopMetal2 shapes are listed from the database by
``flow/handoff_export.tcl``, with the vias' metal and any signal wire on
these layers. For route 13 they are the supply straps and the ring alone.
The export stops on a cell with shapes on these layers, which the list
would miss. You may therefore route on TopMetal1 and TopMetal2 between the
straps. A tap is reached on TopMetal2
across the gap beside its strap, or from TopMetal1 in a gap between the
TopMetal1 straps through a TopVia2 under the tap. No route of the chip to
the taps has been tried with this abstract.

Each input carries ``ANTENNAGATEAREA``, the sum of the gate areas that the
cell LEF gives for the cell pins on the input's net, and each output carries
the ``ANTENNADIFFAREA`` of its driver. An input with an antenna diode on its
net also carries the diode's diffusion area. The router writes these
figures, and the hand-off fails unless every one equals the figure worked
out from the cell LEF. The 24 unread inputs (``s_axi_wdata[31:10]`` and
``s_axi_wstrb[3:2]``) reach no gate and carry no gate area.

Parasitics
~~~~~~~~~~

The SPEF files are the parasitics that the block was signed off with.
Sign-off extracts the layout once with the kit's nominal rules and the
technology LEF's cut resistances, and writes each corner's SPEF with its
capacitance unit scaled, by 1.12 at the slow corner and 0.88 at the fast
one. Before a file is copied, the hand-off checks that:

* the sign-off run and both power runs judged the hand-off's DEF, that is,
  the sha256 of the one DEF among the ``inputs`` of each ``report.json``
  equals that of ``ldpc_dec.def``
* the SPEF names ``ldpc_dec`` and has the corner's capacitance unit
  (``1.12 PF`` or ``0.88 PF``)

For route 13 the slow SPEF holds 2,698.7 pF and the fast one 2,120.4 pF, on
117,899 nets each.

An extraction in the router's own session, with the flow's rules scaled by
the same factors, was tried first and dropped. It gave 1.2% more
capacitance but timed 57 ps worse on setup at the slow corner and 25 ps
better on hold at the fast corner than sign-off.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only its corner's
libraries, sign-off's SPEF of the corner and the corner's func constraints
loaded. The ``set_driving_cell`` lines are taken out of those constraints
first, so that your own drivers are not counted twice. The model's area is
set to the die's.

The models hold the block's clock tree as clock tree path arcs. Time them
with propagated clocks, because on an ideal clock the timer takes the tree
off the clock-to-output. With a propagated ``clk`` and no load, the outputs
on ``clk`` read:

======  ============================  ==============================
corner  latest clock-to-output (ns)   earliest clock-to-output (ns)
======  ============================  ==============================
slow    5.035 (``llr_ready``)         2.665
fast    2.096                         1.196
======  ============================  ==============================

The router warns that a model leaves out exceptions with ``-through`` or
``-to``. The crossing bounds are such exceptions, so the model can be
tighter than the block on the paths they cover.

Constraints
~~~~~~~~~~~

The project's constraints count each port budget from a register's clock
arrival (a ``-reference_pin``) and source each other and the sign-off
helper. The hand-off SDCs stand alone: every port delay is written as a
number that includes the clock arrival at that register, the late arrival
for ``-max`` and the early one for ``-min``, as the timer counts them. The
arrivals hold at one corner only, so there is one file for each mode and
corner, and you use the one of the corner you time. The header of each
file names the corner and lists the arrivals, for example at the slow
corner ``clk`` arrives at its reference register between 2.102 and
2.323 ns.

Each SDC is read into a fresh session with the netlist and its corner's
SPEF. It must read without a warning and give the same worst setup and
hold slack, overall and on the port paths, as the project's SDC within
1 ps, and its overall worst slack must equal the sign-off run's figure for
that mode and corner within 1 ps. All six did:

=====  ======  ==================  =================
mode   corner  setup slack (ns)    hold slack (ns)
=====  ======  ==================  =================
func   slow    0.107               0.258
func   fast    2.180               0.055
shift  slow    19.605              0.258
shift  fast    22.837              0.055
bist   slow    0.107               0.258
bist   fast    2.180               0.055
=====  ======  ==================  =================

Checks
~~~~~~

The hand-off fails, printing ``handoff: FAIL`` and the cause, when any of
the following does not hold:

* every view is built, and each reads back: the database in the router,
  the DEF in OpenROAD with the same counts, the netlist with supply pins in
  OpenROAD with the same ports, the GDS in KLayout with the die's box, the
  abstract and each model under an empty top in OpenROAD, and the netlist
  with each SPEF and SDC in OpenSTA
* the sign-off run and the two power runs judged the hand-off's DEF
* each SPEF is for ``ldpc_dec`` and has its corner's capacitance unit
* the abstract, both models and both netlists have the same ports and
  directions, the supply netlist has ``VDD`` and ``VSS`` besides, and every
  port is listed once in the pin order and lies in the abstract on its
  edge, on its layer and in that order
* the supply pins are five TopMetal2 shapes each
* no obstruction overlaps a pin shape on the same layer
* the antenna figures equal the cells'
* the stand-alone constraints time as the project's, and give sign-off's
  worst slack
* the fast model's clock-to-output lies below the slow model's
* ``make check-em`` passes on the sign-off run and the two power runs

``make handoff-selftest`` shows each check failing once. It runs them on a
six-pin test block in ``tests/cases/handoff_good`` and on 24 bad copies of
it (``tests/cases/handoff_*``), such as a LEF with a pin removed or a
sign-off report of another DEF, and passes only when the good case passes
and each bad case fails with its expected message.
