Release 1.1
===========

Release 1.1 is the ECO of ``runs/eco-1.rst`` on the routed database of
release 1.0. It was built and judged twice on a clean clone: whole run 6
on commit ``04fd467`` missed the density rules and the rail current, and
whole run 7 on commit ``121f182``, with the Metal2 to Metal4 fill of
``eco/metal_fill.py`` and the rail model of ``make check-em``, passed.

Whole run 7
-----------

The repository at commit ``121f182`` was cloned into a new folder with no
build folder and an empty ``HOME``, and the target ran there once:

.. code-block:: text

   make signoff ECO=eco1 SIGNOFF_FLAGS=--record

It synthesized and built release 1.0 with the frozen flow (its DEF has the
SHA-256 ``21327753...`` of release 1.0), then the ECO (DEF
``5debee7d...``, GDS with the fill of Metal2 to Metal4), ran the whole
sign-off of ``signoff/ldpc_dec_eco1.toml`` with the power runs of the EM
check beside it, and then the project's own checks on the ECO's layout.
It took 4,632 s at ``SIGNOFF_JOBS=8``, with a CI run on the same machine
for 37 of its minutes.

==============  =======  =======  ================================================
step            verdict  time     what it found
==============  =======  =======  ================================================
layout          PASS     1,846 s  release 1.0 and the ECO to GDS, 0 router
                                  violations; fill of Metal2 35.85%, Metal3
                                  37.33%, Metal4 40.85%
whole           PASS     2,589 s  SIGNOFF PASS, 30 checks
em-corners      PASS     beside   power at 1.32 V (266.67 mW) and at 125 C
                         whole
em              PASS     112 s    rails by the rail model: ``VDD`` 0.546,
                                  ``VSS`` 0.509 of the allowance; drop 0.89%
                                  at 1.25 times peak; trunks at double width
scan            PASS     5 s      16 chains of 974 or 975 flops shift whole
four-state      PASS     0 s      outputs known after reset, RTL and routed
                                  netlist
bist            PASS     3 s      all 16 macros pass through the TAP, done within
                                  3,870 ``clk`` cycles of ``BIST_RUN``
clocks          PASS     14 s     insertion 2.295 ns, ``s_axi_aclk`` 0.197 ns
                                  early
floorplan       PASS     1 s      utilization, keep-outs, macros, pins, layers,
                                  grid, taps and chains on the routed DEF
equiv           PASS     62 s     ECO netlist equal to the placed netlist of
                                  release 1.0, and through it to the RTL
==============  =======  =======  ================================================

The verdict of the whole run, in the order the checks ended, shortened:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 566 s
   PASS  electrical   28 of 28 items passed, 454 s
   PASS  slack        60 of 60 items passed, 467 s
   PASS  ir           2 of 2 items passed, 1551 s
   PASS  lvs          11 of 11 items passed, 2030 s
   PASS  routing      6 of 6 items passed, 2090 s
   PASS  mutants      2 of 2 items passed, 2232 s
   PASS  drc          3 of 3 items passed, 2575 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ldpc_dec_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``drc`` ran the kit's main rules and its density rules on the GDS with
fill, and found nothing. Every goal of the ECO passed: setup +0.284 ns in
the functional and BIST modes at the slow corner, and hold +0.144 ns in
every mode at the fast corner. The slew check counted no pin over 1.0 ns
in any mode, the worst ``_106000_/A1`` at 0.987 ns. The 20 figures that
``--record`` wrote to ``runs/signoff.csv`` equal the ones of whole run 6
that were committed, so the file did not change. The timing, power and
drop figures equal those of whole run 6, whose DEF still held the flow's
fill of Metal2 to Metal4; the clock check's own extraction read 2.295 ns
and 0.197 ns here, against 2.304 ns and 0.192 ns with that fill.

The EM step, on the three sign-off runs of the same DEF:

.. code-block:: text

   em: VDD: Metal1 rails  0.963 of the limit typical,  1.050 at 1.32 V, 125 C, Metal1 segment at (3261.92, 215.46), ... the solver's rail segments, not judged: the rails are judged by the rail model
   em: VDD: 108086 of 664885 solver nodes inside a rail, with no via or cell row, take in and pass on currents more than 0.005 mA apart, the worst 0.1421 mA at (3262.37, 215.46), against Kirchhoff's current law
   em: VDD: Metal1 rails  0.546 of the limit typical,  0.595 at 1.32 V, 125 C, rail model segment at (3378.89, 253.26), 0.1009 and 0.1100 mA over 0.44 um ok
   em: VSS: Metal1 rails  0.509 of the limit typical,  0.555 at 1.32 V, 125 C, rail model segment at (2037.38, 892.08), 0.0941 and 0.1026 mA over 0.44 um ok
   em: VSS: worst TopMetal2 segment at (2330.66, 565.48), 0.519 of the limit typical, 0.566 at 1.32 V, 125 C
   ir: VSS: worst drop 8.51 mV at peak load, 10.64 mV at 1.25 x, 0.89 % of 1.20 V (at most 2.0 %)
   em: PASS

The solver's rail figures stand, not judged, in the 'tool:' row
``em_current`` of ``signoff/pending`` (``runs/check-em-3.rst``).

Release bars
------------

In the same clone, after pulling commits ``0e0f27c`` and ``1ee84da``
(the tools table and CI; neither touches the layout, the configuration or
the record), the sign-off ran once more with the release bars, which allow
nothing open:

.. code-block:: text

   signoff run signoff/ldpc_dec_eco1.toml --release --out build/signoff/release11 -j 8

It took about 2,240 s, beside the hand-off below, and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  electrical   28 of 28 items passed, 478 s
   PASS  slack        60 of 60 items passed, 486 s
   PASS  frozen       6 of 6 items passed, 613 s
   PASS  ir           2 of 2 items passed, 1338 s
   PASS  lvs          11 of 11 items passed, 1487 s
   PASS  drc          3 of 3 items passed, 2094 s
   PASS  mutants      2 of 2 items passed, 2230 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ldpc_dec_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every check passed, the lock and the record against ``runs/signoff.csv``
included, and ``drc`` held the GDS to the kit's main and density rules.
Release 1.1 is signed off. The only row of ``signoff/pending`` is the
project's own 'tool:' row ``em_current``, which no sign-off check reads.

Hand-off
--------

``make handoff ECO=eco1`` ran in the same clone on the layout and the
sign-off runs of whole run 7, beside the run with the release bars, and
passed in 272 s; ``make handoff-check ECO=eco1`` then read the views back
once more:

.. code-block:: text

   signoff: PASS, 3 sign-off runs judged build/handoff_eco1/ldpc_dec.def
   em: PASS
   results: func  slow   all     setup    0.2841    0.2841    0.2841
   results: func  fast   all     hold     0.1439    0.1439    0.1439
   results: slow model clock to output latest 4.3048 ns, earliest 2.9849 ns
   results: fast model clock to output latest 1.7885 ns, earliest 1.3362 ns
   results: PASS, 6 stand-alone constraint sets time as the project's and give sign-off's worst slack, the fast model is the faster, database, DEF and netlist agree
   pins: PASS, 317 ports agree in the netlists, the abstract, 2 timing models and the pin order, 317 on their edge and layer in order
   handoff: PASS, views in build/handoff_eco1

The GDS with the Metal2 to Metal4 fill (the same file that sign-off
judged), routed database and DEF, LEF abstract, Liberty at both corners,
netlists, SPEF, six SDC files, IR and EM reports and pin order of
release 1.1 are in ``build/handoff_eco1/``, which is not committed.

Whole run 6
-----------

Whole run 6 ran the same target on a clean clone of ``04fd467`` in
3,399 s. It built the same round (DEF ``34488b17...``, with the flow's
fill on every metal) and ended SIGNOFF OPEN with 29 checks passed: ``drc``
failed M2.j, M3.j, M4.j and M2Fil.h (Metal2 28.0%, Metal3 32.3%,
Metal4 34.5%, twelve Metal2 windows under 25%), which
``signoff/pending`` listed then. Its EM step first could not run, since the
ECO's run names two DEF files among its inputs; with
``scripts/em_check.py`` taking the DEF of its ``--def`` by digest
(``ec0cdb2``) it failed on the solver's rail segments, ``VSS`` 1.041 and
``VDD`` 0.963 of the allowance (1.135 and 1.050 at 1.32 V, 125 C). Every
other check passed, with the timing figures above. The release bars then
failed on ``drc`` alone (30 passed), and ``make handoff ECO=eco1`` failed
on the EM report alone. The density and rail findings are in
``runs/eco-1.rst``.

CI
--

``.ci/run`` with an empty ``HOME`` on clean clones:

============  ==============================  =========  =========  ====================
commit        what changed                    steps      time       machine
============  ==============================  =========  =========  ====================
``cbe8f4c``   the ECO step added              17 of 17   2,160 s    beside whole run 6
``f032c19``   EM and hand-off fixes           17 of 17   2,084 s    beside whole run 6
``121f182``   rail model, own metal fill,     17 of 17   2,233 s    beside whole run 7
              fill self-test
``1ee84da``   bench, mutants and coverage     17 of 17   1,761 s    nothing else
              beside the layout steps
============  ==============================  =========  =========  ====================

On ``1ee84da`` the ECO step took 1,196 s (``check-eco``: no router
violation; setup +0.328 ns and hold +0.227 ns on the flow's own final
report, none negative), and the bench, mutant and coverage step 418 s
beside the layout steps. The commits after ``1ee84da`` change only
documents and run records.
