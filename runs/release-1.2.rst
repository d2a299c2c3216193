Release 1.2
===========

Release 1.2 is ECO 2 of ``runs/eco-2.rst``, spare cells on the routed
database of release 1.1. It was built and judged once on a clean clone,
and then judged with the release bars on the same clone and layout.

Whole run
---------

The repository at commit ``87ba48b`` was cloned into a new folder with an
empty build folder, and ``make eco ECO=eco1`` built releases 1.0 and 1.1
there (DEF of release 1.1 ``5debee7d...``, as in whole run 7). The clone was
then brought to commit ``02f477b``, which changes none of the inputs of
those stages, so their content stamps held and nothing of them was
redone. The target then ran once:

.. code-block:: text

   make signoff ECO=eco2 SIGNOFF_FLAGS=--record

It built ECO 2 from release 1.1 (DEF ``49b35c33...``), ran the whole
sign-off of ``signoff/ldpc_dec_eco2.toml`` with the power runs of the EM
check beside it, and then the project's own checks on the layout of ECO 2.
It took 2,444 s at ``SIGNOFF_JOBS=8``.

==============  =======  =======  ================================================
step            verdict  time     what it found
==============  =======  =======  ================================================
layout          PASS     22 s     ECO 2 was already built in the clone by an
                                  earlier start of the same target, stopped
                                  after its layout step; 0 router violations
whole           PASS     2,245 s  SIGNOFF PASS, 30 checks
em-corners      PASS     beside   power at 1.32 V (266.73 mW) and at 125 C
                         whole
em              PASS     93 s     rails by the rail model: ``VDD`` 0.546,
                                  ``VSS`` 0.510 of the allowance; drop 0.89%
                                  at 1.25 times peak; trunks at double width
scan            PASS     4 s      16 chains of 974 or 975 flops shift whole
four-state      PASS     1 s      15 control outputs known after reset
bist            PASS     2 s      16 macros pass through the TAP
clocks          PASS     10 s     ``clk`` insertion 2.295 ns, ``s_axi_aclk``
                                  0.197 ns early
floorplan       PASS     2 s      pins, keep-outs, macros, rows and chains
equiv           PASS     57 s     routed netlist equal to the placed netlist of
                                  release 1.0
spares          PASS     8 s      1,793 spares in 163 complete groups, every
                                  logic cell within 189.6 um, ties, chains,
                                  clocks and macros clear
==============  =======  =======  ================================================

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 547 s
   PASS  lvs          11 of 11 items passed, 1367 s
   PASS  ir           2 of 2 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 1850 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS ldpc_dec_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.284 ns (func and bist, slow corner), hold +0.144 ns (fast
corner), worst slew 0.987 ns, 0 DRC and router violations, 222.29 mW at
peak load, drop 0.71% at peak load, 2,282 cells added and none moved or
removed, 1,296 nets rerouted. ``--record`` added the ``ldpc_dec_eco2`` rows
of ``runs/signoff.csv``, committed as ``dac9187``.

An earlier start of the target on commit ``24b0aa4`` was stopped by hand
after its layout step, because the tie-net names of that round were known
to stop the sign-off's netlist reader, and a start on ``a7ea9f9`` was
stopped after its ``frozen`` check failed on the spare flops
(``runs/eco-2.rst``, What broke).

Release bars
------------

In the same clone, after pulling commit ``dac9187`` (the record), the
sign-off ran with the release bars, which allow nothing open:

.. code-block:: text

   signoff run signoff/ldpc_dec_eco2.toml --release --out build/signoff/release12 -j 8

It ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  electrical   28 of 28 items passed, 432 s
   PASS  slack        60 of 60 items passed, 437 s
   PASS  frozen       8 of 8 items passed, 530 s
   PASS  lvs          11 of 11 items passed, 1304 s
   PASS  ir           2 of 2 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 1986 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ldpc_dec_eco2: 31 passed; not applicable: rebuilt, levels, faults

Every check passed, the lock and the record included, and ``drc`` held the
GDS to the kit's main and density rules. Release 1.2 is signed off. The
only row of ``signoff/pending`` is ``em_current``, a 'tool:' row of the
project's own EM check (``runs/check-em-4.rst``).

Hand-off
--------

``make handoff ECO=eco2`` built the views from the layout of release 1.2
in the same clone, beside the release run, in 217 s, and
``make handoff-check ECO=eco2`` read them back: the 317 signal ports agree
in the netlists, the abstract, both timing models and the pin order, the
six stand-alone constraint sets time as the project's and give the
sign-off's worst slack, and the database, DEF and netlist agree.

EM with the checked rail model
------------------------------

The ``em`` step above ran the rail check of commit ``02f477b``. After the
rail model gained the solver's pin joins and the rails' own drop
(``runs/check-em-4.rst``), ``make check-em ECO=eco2`` ran again on the
same clone, runs and DEF, at commit ``c41c3db``, and passed: rails
``VDD`` 0.546 and ``VSS`` 0.510 of the allowance (0.595 and 0.556 at
1.32 V, 125 C), drop with the rails' own drop 0.89% at 1.25 times peak,
and the model with joins 61% (``VDD``) and 35% (``VSS``) off the solver's
worst rail segments, within the 65% that ``make check-em`` allows and
outside the 10% that was asked (``signoff/pending``, ``em_current``).

CI and what was not run
-----------------------

CI (``.ci/run`` with an empty ``HOME``) passed 17 of 17 steps in 1,795 s
on a clean clone of commit ``23b5073``, the spare check's self-test among
them, with no other run on the machine. The
clone's build of releases 1.0 and 1.1 came from an earlier commit with the
same inputs, as said above, not from an empty folder in the same run.
