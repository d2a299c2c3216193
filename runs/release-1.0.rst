Release 1.0
===========

Release 1.0 is the layout of commit ``74899b3``, as ``make signoff``
rebuilt it from a clean clone in whole run 5 (``runs/signoff-5.rst``). Its
record is that run's: the ``ldpc_dec`` rows of ``runs/signoff.csv`` as
committed in ``bc8d65f`` and unchanged up to commit ``479fb3a``. From commit
``504434b`` on, those rows hold the figures of the flow's layout of the
mended RTL (``runs/signoff-6.rst``). In the same clone, on the same layout, the sign-off then ran
once more with the release bars, which allow nothing open:

.. code-block:: text

   signoff run signoff/ldpc_dec.toml --release --out build/signoff/release -j 8

It took 26 minutes and ended:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 444 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  lvs          11 of 11 items passed, 1400 s
   PASS  mutants      2 of 2 items passed, 1572 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the sign-off that applies to the block passed, the lock and
the record included, and ``signoff/pending`` is empty. ``frozen``,
``rebuilt``, ``levels`` and ``faults`` have nothing to judge: no layer is
frozen, no committed view is rebuilt, the block holds no hardened block and
no project fault is listed.

Targets
-------

=====================================================  ==========================  ==============================
target                                                 limit                       release 1.0
=====================================================  ==========================  ==============================
setup, every mode, slow corner                         0 ns                        +0.107 ns
hold, every mode and corner                            0 ns                        +0.055 ns (fast corner)
slew, capacitance and fanout, every mode and corner     the library's               0 pins over
static drop at peak load, each rail                    1.6%                        0.66% ``VDD``, 0.69% ``VSS``
power at peak load, typical corner                     for the grid                214.5 mW
DRC (without the extra rules) and LVS                  clean                       clean
lines and branches covered                             90%                         98.6% and 95.7%
mutants caught, all modules and control logic          26 of 30, 14 of 20          26 and 16
pass overhead                                          5.99 cycles                 4.575 cycles
clean-frame interval                                   96 cycles                   69 cycles
die                                                    5,510,000 to 5,516,000 um2  5,513,331 um2
                                                       4,636 to 4,637 um wide      4,636.48 um
                                                       1,188.6 to 1,189.6 um high  1,189.12 um
=====================================================  ==========================  ==============================

The project's own checks ran on the same layout as steps of ``make signoff``
in run 5, and all passed:

================================================  ======================================================
check                                             result
================================================  ======================================================
current density at 1.25 times peak, both rails    worst segment 0.757 of its allowance (32% of the LEF
                                                  limit), 0.826 at the 1.32 V, 125 C current (35%)
static drop at 1.25 times peak, both rails        0.83% ``VDD``, 0.86% ``VSS``, limit 2%
clock trunks at double width and spacing          every trunk, at most 2.64 um at default width where
                                                  a pin is reached (allowance 3.78 um)
BIST of the routed netlist through the TAP        all 16 macros pass, done within 3,870 ``clk`` cycles
scan shift of the routed netlist                  16 chains of 974 or 975 flops
four-state simulation, RTL and routed netlist     15 outputs known over 750 ``clk`` cycles
clock insertion and ``s_axi_aclk`` offset         2.254 ns (limit 3.0), 0.185 ns (limit 0.3)
floorplan, pins, layers and chains                every item passes
routed netlist equal to the RTL                   three proofs pass
================================================  ======================================================

Hand-off
--------

``make handoff`` then ran in the same clone on the layout and sign-off run
5, in 295 s on three jobs, and ended ``handoff: PASS``. It checked that
the three sign-off runs that it draws on judged the DEF that it hands over
(SHA-256 ``21327753...``), built every view of ``doc/handoff.rst`` and read
each one back. The read-back gives sign-off's worst slack exactly:

.. code-block:: text

   results: mode  corner paths   check   project  hand-off  sign-off
   results: func  slow   all     setup    0.1067    0.1067    0.1067
   results: func  fast   all     hold     0.0554    0.0554    0.0554
   pins: PASS, 317 ports agree in the netlists, the abstract, 2 timing models and the pin order, 317 on their edge and layer in order
   handoff: PASS, views in build/handoff

The GDS, the routed database and DEF, the LEF abstract, the slow and fast
Liberty models, both netlists, both SPEF files, six SDC files, the IR and
EM reports and the pin order were handed over in ``build/handoff/``, which
is not committed.

CI
--

``.ci/run`` on a clean clone of commit ``154b1c9``, which holds the
release's design and scripts, passed 16 of 16 steps in 1,254 s with an
empty ``HOME``. The commits after it change only documents and run
records.

Not checked
-----------

The sign-off ran without the kit's extra DRC rules and without density
(``extra_rules = false``). The SRAMs are the kit's black boxes, the power
simulation has no cell delays, so glitch power is left out, and the drop
analysis is static. The netlist benches run without timing, and scan
capture is not simulated. The current at 1.32 V and 125 C scales each
segment of the typical analysis by one ratio. The full list is in
``doc/integration.rst``, section Not checked at block level.
