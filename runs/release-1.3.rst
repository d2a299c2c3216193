Release 1.3
===========

Release 1.3 is ECO 3 of ``runs/eco-3.rst``, power recovery on the routed
database of release 1.2. It was built and judged on one clean clone,
beside the sign-offs of releases 1.0 and 1.1 on the same clone, and
release 1.2 was signed off again there after it. Its power
goal is missed and stands open in ``signoff/pending``, so it is not
signed off, and the sign-off with the release bars failed on that goal
alone.

The clone
---------

The repository at commit ``f93e8b2`` was cloned into a new folder with an
empty build folder, and ``make eco3`` built releases 1.0, 1.1, 1.2 and 1.3
there in about two hours and 25 minutes at 8 threads, from 04:05 to
06:29 UTC on 2026-12-23, beside the sign-off of release 1.0
from 04:16 on: the 1.0 layout took 8 minutes, ECO 1 about 40 with its
start extraction, ECO 2 about 10, and ECO 3 about 85 with its start
extraction, 29 of them in the detailed route of round ``clock``'s
mend. The DEFs came out as in the development builds: release 1.1 ``5debee7d...``, release 1.2 ``49b35c33...`` and release 1.3
``72681e11...``. Every round of ECO 3 ended with the figures of its
development build (``runs/eco-3.rst``). The clone was then brought forward by
fast-forward, with no stage redone, since none of these commits changes
an input of the layout:

* ``725b214`` adds ``make cell-changes`` and the network solve's
  self-test in CI: the first run of release 1.1 and the whole run of
  release 1.3 ran at it;
* ``a86152b`` drops the frozen table's ``except`` entries: the second
  start of release 1.1, the check steps of release 1.3 but ``em``, and
  the run of the frozen table alone;
* ``97700aa`` adds the rows of the layout network: the ``em`` step of
  release 1.3, the hand-off and the third, passing run of release 1.1;
* ``b54ef4a`` changes records, the README and the pending list only: the
  run of release 1.2, on 2026-12-23 from 12:42 to 13:57 UTC;
* ``e1a009f`` records that run: the sign-off with the release bars of
  release 1.3.

Release 1.0 ran at ``f93e8b2``.

Every whole sign-off but that of release 1.2 ran at ``SIGNOFF_JOBS=6``
and ``EM_JOBS=2``, two at a time at most, and the layout at 8 threads
beside them; the timings below are of runs that shared the 15 cores.
Release 1.2 ran alone, at the defaults ``SIGNOFF_JOBS=8`` and
``EM_JOBS=4``.

Release 1.3: make signoff ECO=eco3
----------------------------------

At commit ``725b214`` the target ran once:

.. code-block:: text

   SIGNOFF_JOBS=6 EM_JOBS=2 make signoff ECO=eco3 SIGNOFF_FLAGS=--record

Its layout step found ECO 3 built (53 s), and its whole run of
``signoff/ldpc_dec_eco3.toml`` took 7,150 s beside the first run of
release 1.1, CI and the network solve:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 1239 s
   PASS  slack        60 of 60 items passed, 1240 s
   PASS  power        5 of 5 items passed, 1556 s
   FAIL  frozen       5 of 6 items passed, 1618 s
           fail listed: 2 frozen.except names that match no change: hold*, eco_hold_*
   PASS  ir           2 of 2 items passed, 3351 s
   PASS  lvs          11 of 11 items passed, 3868 s
   PASS  routing      6 of 6 items passed, 5217 s
   PASS  gatesim      24 of 24 items passed, 5268 s
   PASS  mutants      2 of 2 items passed, 5997 s
   PASS  drc          3 of 3 items passed, 7145 s
   OPEN  goals        13 of 14 items passed, 0 s
           fail power_mw: 214.02 (at most 211) [open: release 1.3 misses its power goal ...]
   SIGNOFF FAIL ldpc_dec_eco3 (not signed off): 28 passed; failed: frozen; open: goals;
                not applicable: rebuilt, levels, faults, record

Every kept item of the frozen table had 0 changes (ports, pins, pin order,
outline, logic); the ``listed`` item failed on the two ``except`` entries,
which no change matched once placement was out of the table. Commit
``a86152b`` drops them, and ``signoff run signoff/ldpc_dec_eco3.toml
--only frozen`` on the same clone and layout then gave ``PASS frozen 5 of 5 items passed, 363 s``.
The goal is open in ``signoff/pending``. ``--record`` wrote the
``ldpc_dec_eco3`` rows of ``runs/signoff.csv``.

While the whole run was in its last items, the script's shell was
stopped by a stop meant for the second start of release 1.1 (see below),
which matched both. The whole run went on to its verdict above, and the
project's check steps were then run with the script's own commands,
settings and log folder (``build/signoff-checks-eco3``), at commit
``a86152b`` for the first seven and ``97700aa``, which adds the layout network's rail rows of release 1.3, for ``em``:

==============  =======  =======  ================================================
step            verdict  time     what it found
==============  =======  =======  ================================================
layout          PASS     53 s     ECO 3 already built; 0 router violations
whole           FAIL     7,150 s  the run's own verdict, as the script had been
                                  stopped: ``frozen`` on its ``except`` entries,
                                  the power goal open; 28 checks passed
em-corners      PASS     beside   power at 1.32 V (257.17 mW), leakage at 125 C
                         whole
em              PASS     275 s    rails by the rail model ``VDD`` 0.544, ``VSS``
                                  0.509 of the allowance (0.595 and 0.555 at
                                  1.32 V, 125 C), 7.53% and 1.48% from the
                                  layout network; drop 0.86% at 1.25 times
                                  peak; trunks at double width
scan            PASS     17 s     16 chains of 974 or 975 flops shift whole
four-state      PASS     2 s      15 control outputs known after reset
bist            PASS     9 s      16 macros pass through the TAP, done within
                                  3,870 cycles of ``BIST_RUN``
clocks          PASS     28 s     ``clk`` insertion 2.384 ns, ``s_axi_aclk``
                                  0.236 ns early
floorplan       PASS     6 s      pins, keep-outs, macros, rows and chains
equiv           PASS     133 s    routed netlist equal to the placed netlist of
                                  release 1.0
spares          PASS     17 s     1,793 spares in 163 complete groups, every
                                  logic cell within 190.1 um, dont_touch on
                                  every spare, tie and tie net
==============  =======  =======  ================================================

Figures: setup +0.276 ns (func and bist, slow corner), hold +0.135 ns
(fast corner), worst slew 0.977 ns, 0 DRC and router violations,
214.02 mW at peak load, drop 0.68% (8.19 mV) at peak load, 2,741 cells
added, 11,734 removed, 2,638 resized and 29 moved, 32,134 nets rerouted.

Releases 1.0, 1.1 and 1.2 at the release commit
-----------------------------------------------

Release 1.0 (``make signoff SIGNOFF_FLAGS=--record``) ran first, at
commit ``f93e8b2``, beside the layout of ECO 1 to ECO 3 and with the same
inputs as the release commit: PASSED in 3,859 s.

.. code-block:: text

   signoff: [layout] PASS in 49 s
   signoff: [whole] PASS in 3548 s
   signoff: [em] PASS in 107 s          (rails from the solver, VDD 0.757, drop 0.86% at 1.25 x)
   signoff: [scan] PASS in 13 s
   signoff: [four-state] PASS in 1 s
   signoff: [bist] PASS in 6 s
   signoff: [clocks] PASS in 17 s
   signoff: [floorplan] PASS in 5 s
   signoff: [equiv] PASS in 113 s
   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its ``--record`` rewrote the ``ldpc_dec`` rows of ``runs/signoff.csv``
with the same values (setup +0.107 ns, hold +0.055 ns, 214.457 mW), so the
file did not change.

Release 1.1 (``make signoff ECO=eco1 SIGNOFF_FLAGS=--record``): PASSED in 6,469 s at commit
``97700aa`` (third start; the first, at ``725b214``, was killed by the
kernel for memory in its ``mutants`` item beside the whole run of release
1.3, and the second, at ``a86152b``, was stopped after 7 minutes to keep
memory for that run):

.. code-block:: text

   signoff: [layout] PASS in 37 s
   signoff: [whole] PASS in 6057 s
   signoff: [em] PASS in 253 s          (rail model VDD 0.546, VSS 0.509; drop with the rails 0.89% at 1.25 x)
   signoff: [scan] PASS in 7 s
   signoff: [four-state] PASS in 1 s
   signoff: [bist] PASS in 4 s
   signoff: [clocks] PASS in 18 s
   signoff: [floorplan] PASS in 3 s
   signoff: [equiv] PASS in 89 s
   PASS  frozen       6 of 6 items passed, 1255 s
   PASS  drc          3 of 3 items passed, 5986 s
   SIGNOFF PASS ldpc_dec_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.1 is so signed off again after the release switch was fixed in
``c41c3db``, with the figures of its release; its ``--record`` wrote the
``ldpc_dec_eco1`` rows of ``runs/signoff.csv`` with the same values.

Release 1.2 (``make signoff ECO=eco2 SIGNOFF_FLAGS=--record``): PASSED in
4,495 s at commit ``b54ef4a``, run alone on the same clone (8 jobs for the
whole run, 4 for the power runs of the EM check), after a start at
``a86152b`` had been stopped in its first items to keep memory for the
network solve of release 1.3 and the run of release 1.1:

.. code-block:: text

   signoff: [layout] PASS in 50 s
   signoff: [whole] PASS in 4067 s
   signoff: [em] PASS in 236 s          (rail model VDD 0.546, VSS 0.510; drop with the rails 0.89% at 1.25 x)
   signoff: [scan] PASS in 8 s
   signoff: [four-state] PASS in 1 s
   signoff: [bist] PASS in 6 s
   signoff: [clocks] PASS in 18 s
   signoff: [floorplan] PASS in 3 s
   signoff: [equiv] PASS in 92 s
   signoff: [spares] PASS in 14 s
   PASS  frozen       8 of 8 items passed, 1201 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS ldpc_dec_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The layout step found the DEF of the release built (SHA-256
``49b35c33...``, as in ``runs/release-1.2.rst``). The figures are those of
release 1.2: setup +0.284 ns, hold +0.144 ns, 222.29 mW, the rail model at
0.546 (VDD) and 0.510 (VSS) of the allowance and 7.63% and 1.44% from the
layout network, 2,282 spares and ties and 489 tie nets dont_touch in the
routed database. Its ``--record`` wrote the ``ldpc_dec_eco2`` rows of
``runs/signoff.csv`` with the same values, so the file did not change.
Releases 1.0, 1.1 and 1.2 have so been rebuilt and signed off again at the
release commits of release 1.3, on one clone.

Release bars
------------

The sign-off with the release bars ran on the same clone at commit
``e1a009f`` (records only since ``97700aa``), alone, after release 1.2:
``signoff run signoff/ldpc_dec_eco3.toml --release --out
build/signoff/release_eco3 -j 8``, from 14:17 to 15:26 UTC. It failed on
the power goal alone, as it must while the goal is open, since the
release bars allow nothing open:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 858 s
   PASS  ir           2 of 2 items passed, 2702 s
   PASS  lvs          11 of 11 items passed, 3346 s
   PASS  mutants      2 of 2 items passed, 3900 s
   PASS  drc          3 of 3 items passed, 4096 s
   PASS  routing      6 of 6 items passed, 4635 s
   FAIL  goals        13 of 14 items passed, 0 s
           fail power_mw: 214.02 (at most 211) [open: release 1.3 takes 214.02 mW at peak load ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL ldpc_dec_eco3 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Every other check passed under the release bars, the record among them:
the ``ldpc_dec_eco3`` rows of ``runs/signoff.csv`` that the whole run's
``--record`` wrote (setup 0.275861 ns, hold 0.134889 ns, 214.024 mW, cell
area 2,064,063 um2) match this run's figures. Release 1.3 is so held
back from sign-off by its power goal alone.

Hand-off
--------

``make handoff ECO=eco3`` built the views from the layout of release 1.3
on the same clone in 499 s, beside the run of release 1.1, and
``make handoff-check ECO=eco3`` read them back: the 317 signal ports agree
in the netlists, the abstract, both timing models and the pin order, the
six stand-alone constraint sets time as the project's and give the
sign-off's worst slack, the fast model is the faster, and the database
(295,400 instances), DEF and netlist agree.

Layout network of release 1.3
-----------------------------

``make em-network ECO=eco3 EM_SIGNOFF_DIR=build/signoff/whole_eco3`` wrote
the solver's network of the whole run and solved it again on the same
clone (21 minutes for the solve, at 4 threads, after the decks; a first
start had written the decks and stopped because the whole run had not yet
written its ``report.json``):

.. code-block:: text

   pg_network: VDD: worst Metal1 rail segment: the solver 143.70 uA, solved again 143.65 uA, 0.032 % apart
   pg_network: VDD: layout: 294946 cell nodes with 830337 pin joins removed (resistances 1 milliohm)
   pg_network: VDD: layout nearest: worst Metal1 rail segment (3378.530 to 3378.790, 253.26), 0.589 of the allowance
   pg_network: VSS: worst Metal1 rail segment: the solver 177.30 uA, solved again 177.34 uA, 0.023 % apart
   pg_network: VSS: layout: 294925 cell nodes with 1021019 pin joins removed (resistances 1 milliohm)
   pg_network: VSS: layout nearest: worst Metal1 rail segment (2037.200 to 2037.460, 892.08), 0.516 of the allowance
   pg_network: wrote the worst segment of each rail by each rule, 1280 rows, to signoff/em_layout_rails_eco3.csv
   pg_network: PASS

The solver of ``signoff`` 1.6d still joins each pin rectangle to its
cell's node at 1 milliohm, so the ``em_current`` row stays 'tool:'. Its
own worst rail segments of release 1.3 are ``VDD`` 0.972 and ``VSS``
1.199 of the allowance (``VSS`` at x 3844.38, y 1005.48, where release
1.2 had 1.041), shown and not judged; the layout network puts no rail
over the allowance (``VDD`` 0.589, ``VSS`` 0.516), and the rail model
stands 7.53% (``VDD``) and 1.48% (``VSS``) from it, within the 10% that
``make check-em`` holds.

CI and what was not run
-----------------------

CI (``.ci/run`` with ``HOME`` set to an empty folder) passed 17 of 17
steps on a clean clone of commit ``a86152b``, the network solve's
self-test among its self-tests, in 4,127 s, beside the whole runs of
releases 1.3 and 1.1 on the release clone; its ECO step took 2,523 s of
that. On a clean clone of commit ``babc7c2``, with an empty build folder
and no other run on the machine, CI passed 17 of 17 steps in 3,397 s
(``flow`` 157 s, ``early`` 142 s, ``route`` 460 s, ``eco`` 2,304 s,
``function`` 635 s beside them, ``selftests`` 143 s). The ``eco`` step
builds ECO 1 from the routed design of release 1.0, start extraction
included, and its DEF came out as that of release 1.1 (SHA-256
``5debee7d...``). CI is so over its 30-minute aim, by the build of ECO 1,
and under the 180-minute limit. On commit ``1ee84da``, also with nothing
else on the machine, the ECO step took 1,196 s and CI 1,761 s
(``runs/release-1.1.rst``); ECO 1 has since been built with the release
switch fixed in ``c41c3db``, whose DEF is ``5debee7d...`` where it was
``34488b17...``. Where the step's time grew was not measured. (This record
gave before an ECO step of 1,050 s on a machine to itself: that was the
CI run of commit ``f032c19``, beside whole run 6 of release 1.1.)

Not run at the release commit:

* Release 1.3 was not run from an empty build folder in one target: the
  clone built the layouts with ``make eco3`` and then ran
  ``make signoff ECO=eco3``, whose layout step found them built.
