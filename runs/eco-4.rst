ECO 4
=====

ECO 4 carries the two RTL mends of commit ``a53597c`` into the routed
database of release 1.3, in metal on its spare cells: the TAP withdraws
its BIST request at Capture-IR, so that a BIST_RUN loaded over BIST_RUN
requests BIST, and BIST passed is set four cycles before done, with
``STATUS`` bit 3 reading passed and done, so that the TAP never takes done
without the final passed bit. The third fault of the release, the TDO
budget, is a constraint (``constraints/ldpc_dec_tap.sdc``) and changes no
cell.

``make eco4`` builds release 1.3 at commit ``502ec98`` in a worktree
(``build/release-1.3``), synthesizes the mended RTL and runs one round,
``eco4/eco4_round.tcl``, on the routed database of the last round of ECO 3.
No cell is placed, moved, resized or removed.

The patch
---------

Synthesis of the mended RTL changes the structure of the whole netlist
(ABC runs again), so the patch is made by hand on the cones of the three
registers whose next state changed. The round finds each cone from the
named register through its drivers and checks the cells that it expects.

======================  ================================================  ===========================
register                change in the database                            spares
======================  ================================================  ===========================
``u_tap.bist_request``  next state ANDed with not (state[3:1] = 111),     ``nor2_a`` and ``aoi21`` of
                        which is Capture-IR or Test-Logic-Reset; the      group 000, 113.8 um away
                        old inverter of the next state gives state[1]
``u_bist.passed``       enable moved from "CLOSE, count 0, enables off"   ``inv_a`` and ``nand2_a``
                        to "CLOSE, count 0, enables on"                   of group 016, 160.0 um away
``STATUS`` bit 3        the read multiplexer's a22oi takes passed AND     ``nand2_a`` and ``inv_a``
                        done in place of passed                           of group 055, 164.2 um away
======================  ================================================  ===========================

The TAP's state flops reset to Test-Logic-Reset (4'hF) on cells that
clear, so each holds the complement of its state bit, and the nor2 of
state[3] and state[2] takes the flops' outputs as they stand. The round
changed 22 nets, unrouted 16 of them (the other six are new), and lists
the six spares that it took for the spare check.

Trials on release 1.2
---------------------

The round was first tried on the routed database of release 1.2, which
holds the same logic and spares, with the groups nearest each cone
(015, 000 and 056).

* The first trial took the state flops' outputs as the state bits, so it
  cleared the request in Exit1-DR and Exit2-DR instead. The sign-off's
  gatesim (``--only gatesim``) failed the ``bist`` run on the routed
  netlist from every start (``BIST_RUN over BIST_RUN: no BIST, llr_ready
  high 2000 cycles after the scan began``), and passed every run on the
  synthesized netlist. The routed equivalence against the synthesized
  netlist of the mended RTL found ``u_tap.bist_request$_DFFE_PN0P_:data``
  different after 1,076 s, once the job named the three resets; without
  them it gave no answer (no relation between the registers). On the same
  netlist ``make bist-netlist-sim``, ``four-state-sim`` and
  ``scan-shift-sim`` passed, since the locked BIST bench loads BIST_RUN
  once, and ``make check-spares`` failed its distance item: with the three
  groups no longer complete, 456 logic cells lay beyond 200 um of every
  complete group, the worst at 350.9 um.
* With the complement taken, the router ended with no violation at its
  first call and the routed equivalence passed in 19 s. The other checks
  were not run on this trial.

Choice of groups
----------------

``eco4/cover_groups.py`` lists the complete groups in reach of each logic
cell that at most three groups reach. On release 1.3, 4,152 logic cells
have one group in reach, 68,358 two and 40,458 three. A first choice took
only groups whose loss leaves every cell in reach: they lay 448 and
611 um from the cones of passed and ``STATUS``, and the round's end report
gave 10 nets over the slew limit. The round now takes, of the groups within
200 um of the cell that a change serves, the one that leaves the fewest
cells out of reach, and the nearest of those:

==============  ========  ==================================
group           distance  logic cells that it leaves out
==============  ========  ==================================
``spare_g000``  113.8 um  0
``spare_g016``  160.0 um  191
``spare_g055``  164.2 um  20
==============  ========  ==================================

On the placement of release 1.3, with the spare check's measure, 213
logic cells then lie beyond 200 um of every complete group, the worst at
266.2 um. The row ``spares_distance`` of ``signoff/pending`` lists them,
and ``make check-spares`` now takes such a row with a count and a worst
distance (new case ``spares_reach_pending``).

The round on release 1.3
------------------------

The router left one short near the register file (x 167 to 189 um,
y 543 to 547 um), between nets that the change had not touched, and the
violation moved at each call. The round now takes the wires off the nets
of each violation and routes them again, globally first, and it was clean
at the fourth call (eight are allowed). The round's own figures, with the
router's extraction and the flow's constraints:

==================  ===========  ===========
figure              start        end
==================  ===========  ===========
slew violations     0            0
setup WNS           -1.305 ns    -1.305 ns
hold WNS            +0.167 ns    +0.167 ns
instances           295,400      295,400
==================  ===========  ===========

The setup figure is that of ``jtag_tdo`` and ``jtag_tdo_en`` against the
rising edge of ``jtag_tck`` at which they are sampled
(``signoff/pending``, ``ldpc_dec_eco4:slack:output_setup/*``); every
register path of the round's report meets.

Not run
-------

The round was not tried with other reach limits than 200 um, and the
groups were not chosen for their timing.
