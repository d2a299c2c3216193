Release 1.1
===========

Release 1.1 is the ECO of ``runs/eco-1.rst`` on the routed database of
release 1.0. The repository at commit ``04fd467`` was cloned into a new
folder with no build folder and an empty ``HOME``, and the target ran
there once (whole run 6):

.. code-block:: text

   make signoff ECO=eco1 SIGNOFF_FLAGS=--record

It built release 1.0 with the frozen flow (its DEF has the SHA-256
``21327753...`` of release 1.0), then the ECO (DEF ``34488b17...``, the
same as the trial of ``98fca05`` with the final fill), ran the whole
sign-off of ``signoff/ldpc_dec_eco1.toml`` with the power runs of the EM
check beside it, and then the project's own checks on the ECO's layout.
It took 3,399 s at ``SIGNOFF_JOBS=8``, with a CI run on the same machine
for part of the time.

==============  =======  =======  ================================================
step            verdict  time     what it found
==============  =======  =======  ================================================
layout          PASS     1,201 s  release 1.0 and the ECO to GDS, 0 router
                                  violations
whole           FAIL     2,123 s  SIGNOFF OPEN: 29 checks passed, drc open on the
                                  density rules of ``signoff/pending``
em-corners      PASS     beside   power at 1.32 V (266.30 mW) and at 125 C
                         whole
em              FAIL     1 s      could not run: two DEF files in the ECO run's
                                  inputs (fixed, then FAIL, see below)
scan            PASS     3 s      16 chains of 974 or 975 flops shift whole
four-state      PASS     1 s      outputs known after reset, RTL and routed
                                  netlist
bist            PASS     2 s      all 16 macros pass through the TAP, done within
                                  3,870 ``clk`` cycles of ``BIST_RUN``
clocks          PASS     10 s     insertion 2.304 ns, ``s_axi_aclk`` 0.192 ns
                                  early
floorplan       PASS     2 s      utilization, keep-outs, macros, pins, layers,
                                  grid, taps and chains on the routed DEF
equiv           PASS     56 s     ECO netlist equal to the placed netlist of
                                  release 1.0, and through it to the RTL
==============  =======  =======  ================================================

The verdict of the whole run:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 502 s
   PASS  electrical   28 of 28 items passed, 375 s
   PASS  slack        60 of 60 items passed, 403 s
   PASS  lvs          11 of 11 items passed, 1364 s
   PASS  ir           2 of 2 items passed, 1727 s
   OPEN  drc          3 of 7 items passed, 2008 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF OPEN ldpc_dec_eco1 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The four open items of ``drc`` are the rules M2.j, M3.j, M4.j and M2Fil.h,
as listed. Every goal of the ECO passed: setup +0.284 ns in the functional
and BIST modes at the slow corner, and hold +0.144 ns in every mode at the
fast corner. ``record`` has nothing to compare in a run that writes it;
the ECO's rows were added to ``runs/signoff.csv`` from this run
(``dce3925``), next to those of release 1.0.

The EM step could not run, because the ECO's sign-off run names two DEF
files among its inputs, its start and its layout, and
``scripts/em_check.py`` expected one. With the script fixed to take the
DEF of its ``--def`` by digest (``ec0cdb2``), ``make check-em ECO=eco1`` on
the same three sign-off runs gave:

.. code-block:: text

   em: VDD: worst Metal1 segment at (3261.92, 215.46), 0.963 of the limit typical, 1.050 at 1.32 V, 125 C
   em: VSS: worst Metal1 segment at (3844.38, 1005.48), 1.041 of the limit typical, 1.135 at 1.32 V, 125 C
   ir: VSS: worst drop 8.51 mV at peak load, 10.64 mV at 1.25 x, 0.89 % of 1.20 V (at most 2.0 %)
   em: FAIL

The drop passes and the clock trunks keep their double width and spacing,
but both rails break the current allowance, which stands in
``signoff/pending`` (``em_current``).

Release bars
------------

In the same clone, after pulling the commits that hold the record
(``dce3925``) and the script fixes, the sign-off ran once more with the
release bars, which allow nothing open:

.. code-block:: text

   signoff run signoff/ldpc_dec_eco1.toml --release --out build/signoff/release11 -j 8

It took 2,377 s, with CI on the same machine, and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 448 s
   PASS  slack        60 of 60 items passed, 457 s
   PASS  frozen       6 of 6 items passed, 787 s
   PASS  lvs          11 of 11 items passed, 1679 s
   PASS  ir           2 of 2 items passed, 1964 s
   FAIL  drc          3 of 7 items passed, 2256 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL ldpc_dec_eco1 (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

Every check but ``drc`` passed, the lock and the record included. ``drc``
fails on the four density rules of ``signoff/pending`` alone, which the
release bars do not let stand open. Release 1.1 is therefore not signed
off.

Hand-off
--------

``make handoff ECO=eco1`` ran in the same clone on the ECO's layout and the
sign-off runs of whole run 6, once the hand-off script also took the
judged DEF among the two of an ECO's run (``77aef6a``). It ended
``handoff: FAIL``: the EM report is one of the views, and it is built by
``make check-em``, which fails on the two rails above. ``make -k handoff
ECO=eco1`` then built every other view, and ``make handoff-check
ECO=eco1`` read them back:

.. code-block:: text

   signoff: PASS, 3 sign-off runs judged build/handoff_eco1/ldpc_dec.def
   results: func  slow   all     setup    0.2841    0.2841    0.2841
   results: func  fast   all     hold     0.1439    0.1439    0.1439
   results: slow model clock to output latest 4.3048 ns, earliest 2.9849 ns
   results: fast model clock to output latest 1.7885 ns, earliest 1.3362 ns
   results: PASS, 6 stand-alone constraint sets time as the project's and give sign-off's worst slack, the fast model is the faster, database, DEF and netlist agree
   pins: PASS, 317 ports agree in the netlists, the abstract, 2 timing models and the pin order, 317 on their edge and layer in order

The GDS, routed database and DEF, LEF abstract, Liberty at both corners,
netlists, SPEF, six SDC files, IR reports and pin order of release 1.1 are
in ``build/handoff_eco1/``, which is not committed. The EM report is
missing.

CI
--

``.ci/run`` on a clean clone of commit ``cbe8f4c`` passed 17 of 17 steps
in 2,160 s with an empty ``HOME``, with the ECO built and checked
(``check-eco``: 0 router violations, setup +0.319 ns and hold +0.228 ns on
the flow's own final report) in 1,192 s. On a clean clone of ``f032c19``,
which holds the EM and hand-off fixes with their bad cases, it passed 17
of 17 in 2,084 s, the ECO step in 1,050 s. The machine ran the sign-off of
this release beside both. The commits after ``f032c19`` change only
documents, run records and the reasons in ``signoff/pending``.
