Release 1.4
===========

Release 1.4 is ECO 4 of ``runs/eco-4.rst``: the BIST request and BIST
status mends of commit ``a53597c`` in metal on six spare cells of release
1.3, with the TDO budget counted from the rising edge of ``jtag_tck``
(``c422c26``). It was built and judged on one clean clone. The whole run
ends open, on the TDO budget, the power goal that it keeps from release
1.3, and nothing else, so release 1.4 is not signed off.

The clone
---------

The repository at commit ``502ec98`` was cloned into a new folder with an
empty build folder. Its worktree ``build/release-1.3`` at ``502ec98`` was
made by hand with the command that ``make eco4-base`` runs, and
``make eco3`` built releases 1.0 to 1.3 in it at 8 threads, from 00:59 to
03:02 UTC on 2026-12-24. The layout of release 1.0 was built in the
clone's own build folder first, and moved into the worktree's build folder
within its first 20 minutes; its stamps hold content, so no stage was
redone but the GDS merge of release 1.0. The DEFs came out as at their
releases: release 1.1 ``5debee7d...``, release 1.2 ``49b35c33...`` and
release 1.3 ``72681e11...``.

The clone was then brought forward to ``7c41358`` by fast-forward, and
``make signoff ECO=eco4 SIGNOFF_FLAGS=--record`` ran from 03:20 to 04:31
UTC, alone but for CI on another clone from 03:33 to 03:51, at the
default ``SIGNOFF_JOBS=8`` and ``EM_JOBS=4``. Its layout step found
releases 1.0 to 1.3 built (it redid the GDS merge of release 1.0
again), synthesized the mended RTL (93,795 cells, of which sign-off counts
93,779) and ran ECO 4 with the same groups, the same four
route calls and the same end figures as the development build of
``runs/eco-4.rst``, in 1,174 s. The DEF of release 1.4 is
``1f1652fa...``.

The whole run
-------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 799 s
   PASS  gatesim      24 of 24 items passed, 886 s
   PASS  equiv        6 of 6 items passed, 419 s
   PASS  rtl          7 of 7 items passed, 1149 s
   PASS  lvs          11 of 11 items passed, 1858 s
   PASS  drc          3 of 3 items passed, 2342 s
   PASS  mutants      2 of 2 items passed, 2502 s
   PASS  routing      6 of 6 items passed, 2962 s
   OPEN  slack        51 of 60 items passed, 732 s
           fail output_setup/func/slow_1p08V_125C: -1.2468 ns (at least 0), u_tap.tdo_enable$_DFF_NN0_/Q to jtag_tdo_en; 2 of 95 endpoints miss [open: ...]
   OPEN  goals        11 of 14 items passed, 0 s
           fail setup_slack_func_slow_1p08V_125C_ns: -1.2468 (at least 0.2) [open: ...]
           fail setup_slack_bist_slow_1p08V_125C_ns: -1.2468 (at least 0.2) [open: ...]
           fail power_mw: 214.02 (at most 211) [open: ...]
   SIGNOFF OPEN ldpc_dec_eco4 (not signed off): 28 passed; open: slack, goals; not applicable: rebuilt, levels, faults, record

The frozen table of release 1.3 kept ports, pins, pin order, outline,
clock tree, placement and base layers with 0 changes each (cells added,
removed, resized and moved 0, nets rerouted 239). The sign-off's gatesim
passed every bench run on the synthesized netlist of the mended RTL and on
the routed netlist from three random starts and all ones, the new BIST_RUN
cases of the ``bist`` run among them, and its equivalence and RTL checks
passed. The slack items that fail are the output paths of ``jtag_tdo`` and
``jtag_tdo_en`` alone, in every mode (-1.247, -0.829 and -0.592 ns at the
slow, typical and fast corners), and the setup goals of func and bist take
their figure from those paths. At the slow corner the worst register path
of the ``clk`` group is +0.281 ns and of ``s_axi_aclk`` +1.101 ns in both
modes (``timing/func`` and ``timing/bist``, ``setup.rpt``), against the
goal of +0.20 ns. Hold is +0.135 ns at the fast corner in every mode, the
worst slew 0.977 ns, power 214.02 mW at peak load and the drop 0.68%
(8.19 mV). The three open items stand in ``signoff/pending``. ``--record``
wrote the ``ldpc_dec_eco4`` rows of ``runs/signoff.csv``.

The project's checks
--------------------

================  =======  =======  ==============================================
step              verdict  time     what it found
================  =======  =======  ==============================================
layout            PASS     1,174 s  ECO 4 built, 0 router violations
whole             FAIL     2,974 s  SIGNOFF OPEN, as above
em-corners        PASS     beside   power at 1.32 V and leakage at 125 C
em                FAIL     5 s      the rows of the layout network were those of
                                    release 1.3, written for its DEF (see below)
scan              PASS     4 s      16 chains of 974 or 975 flops shift whole
four-state        PASS     1 s      15 outputs known over 750 cycles
bist              PASS     2 s      16 macros pass through the TAP, done first
                                    seen by polling within 3,870 cycles of
                                    ``BIST_RUN`` (22 polls)
clocks            PASS     11 s     ``clk`` insertion 2.384 ns, ``s_axi_aclk``
                                    0.236 ns early
floorplan         PASS     1 s      pins, keep-outs, macros, rows and chains
equiv             PASS     45 s     synthesized netlist against the RTL (30 s),
                                    routed netlist against it from reset (15 s)
spares            PASS     8 s      1,787 spares, 160 complete groups, 6 spares
                                    in use, 213 logic cells beyond 200 um
                                    (worst 266.2 um) open as listed
================  =======  =======  ==============================================

The ``em`` step read ``signoff/em_layout_rails_eco3.csv`` at ``7c41358``,
and ``scripts/em_check.py`` reads a rows file only for the DEF that it was
written for. Commit ``6e59028`` gives release 1.4 its own rows file.

``make em-network ECO=eco4 EM_SIGNOFF_DIR=build/signoff/whole_eco4`` then
wrote the solver's network of the whole run and solved it again on the
same clone, from 04:12 (the decks) and 04:32 (the solve, once the whole
run had written its ``report.json``) to 04:42. The checkout was still at
``7c41358``, whose switch named the rows file of release 1.3, so the rows
were written under that name; they are committed as
``signoff/em_layout_rails_eco4.csv`` (``8f4a23c``), whose first line names
the DEF of release 1.4:

.. code-block:: text

   pg_network: VDD: worst Metal1 rail segment: the solver 143.70 uA ..., solved again 143.65 uA ..., 0.032 % apart
   pg_network: VDD: layout nearest ...: worst Metal1 rail segment (3378.530 to 3378.790, 253.26), 87.05 uA, ... 0.589 of the allowance
   pg_network: VSS: worst Metal1 rail segment: the solver 177.30 uA ..., solved again 177.34 uA ..., 0.023 % apart
   pg_network: VSS: layout nearest ...: worst Metal1 rail segment (2037.200 to 2037.460, 892.08), 76.33 uA, ... 0.516 of the allowance
   pg_network: PASS

The clone was brought forward to ``8f4a23c``, and the ``em`` step was
run again with the script's own command and log folder:

.. code-block:: text

   em: VDD: Metal1 rails  0.544 of the limit typical,  0.595 at 1.32 V, 125 C, rail model segment at (3378.89, 253.26) ok
   em: VDD: layout network of signoff/em_layout_rails_eco4.csv (rule nearest): ... the rail model 0.0805 mA ..., -7.53 %
   em: VSS: Metal1 rails  0.509 of the limit typical,  0.555 at 1.32 V, 125 C, rail model segment at (2037.38, 892.08) ok
   em: VSS: layout network of signoff/em_layout_rails_eco4.csv (rule nearest): ... the rail model 0.0752 mA ..., -1.48 %
   ir: VDD: worst drop with the rails 10.15 mV at 1.25 x, 0.85 % of 1.20 V (at most 2.0 %)
   ir: VSS: worst drop with the rails 10.29 mV at 1.25 x, 0.86 % of 1.20 V (at most 2.0 %)
   em: PASS

So every project check of ``make signoff ECO=eco4`` passed on the layout
of release 1.4, the ``em`` step at ``8f4a23c``. The solver of ``signoff``
1.6d still joins each pin rectangle to its cell's node at 1 milliohm: its
own worst rail segments are ``VDD`` 0.972 and ``VSS`` 1.199 of the
allowance, as on release 1.3, shown and not judged, so the ``em_current``
row stays 'tool:'.

Rebuild at 186e67b
------------------

A clean clone of ``186e67b`` (a change to the documents only since
``f8269c8``) with an empty build folder ran ``make signoff ECO=eco4
SIGNOFF_FLAGS=--record`` on 2026-12-24 from 05:49 to 10:12 UTC (15,746
s), beside CI on another clone for its first 29 minutes. ``make eco4``
made the worktree of ``502ec98`` itself and built releases 1.0 to 1.4 in
10,406 s. Every DEF came out as before: release 1.1 ``5debee7d...``,
1.2 ``49b35c33...``, 1.3 ``72681e11...`` and 1.4 ``1f1652fa...``. The
whole run ended as above, ``SIGNOFF OPEN ldpc_dec_eco4 (not signed
off): 28 passed; open: slack, goals``, with the same figures: the rows
that it wrote into ``runs/signoff.csv`` left the file unchanged. Every
project check passed, ``em`` at once now that the rows file of release
1.4 is committed:

.. code-block:: text

   em: VDD: the solver's worst rail segment at (3861.32, 1001.70), 0.1437 mA, 0.972 of the limit typical; the model with joins 25.03 % apart ... (at most 65.0 %) ok
   em: VSS: the solver's worst rail segment at (3844.38, 1005.48), 0.1773 mA, 1.199 of the limit typical; the model with joins 33.28 % apart ... (at most 65.0 %) ok
   em: PASS
   signoff: total 15746 s, commit 186e67b

This run tried the ``em_current`` row again: ``signoff`` 1.6d still joins
each pin rectangle to its cell's node at 1 milliohm, and its rail figures
are those above, so the row stays 'tool:'. The ``make signoff`` target
still ends FAILED, as the whole run is open.

CI
--

``.ci/run`` on a clean clone of ``a04d888`` with ``HOME`` set to an empty
folder and ``SIGNOFF_JOBS=4``, beside the whole run above: 16 of 16 steps
passed in 1,081 s (``flow`` 107 s, ``route`` 612 s, ``function`` 875 s
beside them, ``selftests`` 110 s). CI no longer builds ECO 1. On a clean
clone of ``1873b14``, with the hand-off of release 1.4 the only other run
for its first minutes, CI passed 16 of 16 steps in 888 s (``route``
426 s, ``function`` 480 s beside the layout steps).

Hand-off
--------

At ``8246cc1``, which changes no input of the layout, ``make handoff
ECO=eco4`` built the views of release 1.4 into ``build/handoff_eco4/`` in
338 s, and ``make handoff-check ECO=eco4`` passed:

.. code-block:: text

   results: PASS, 6 stand-alone constraint sets time as the project's and give sign-off's worst slack, the fast model is the faster, database, DEF and netlist agree

Not run
-------

The sign-off with the release bars was not run: it allows nothing open,
and three items are.
