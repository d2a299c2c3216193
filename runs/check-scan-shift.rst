Check: scan shift through every chain
=====================================

``make scan-shift-sim`` shifts a pattern through all 16 scan chains of the
routed netlist, in four states from X with the kit's cell and SRAM models,
the project's clock-gate model and no timing. ``tb/scan_shift_tb.sv`` holds
``scan_mode`` and ``scan_en`` high and ``rst_n``, ``s_axi_aresetn`` and
``jtag_trst_n`` inactive, and drives ``clk``, ``s_axi_aclk`` and ``jtag_tck``
from one 20 MHz waveform, so their rising edges are aligned as the shift
constraints assume. ``scan_in`` changes 10 ns after a rising edge and
``scan_out`` is read 10 ns before the next one.

Each chain gets its own pseudo-random pattern of 1,039 bits (the longest
chain plus 64), from a 32-bit LFSR with a seed of its own, and the run
shifts 2,046 cycles. A chain passes when the whole pattern comes out of
``scan_out[i]`` unchanged and without X, starting after exactly the
expected number of shift clocks. The measured lengths must also lie within
one flop of each other. A lost, doubled or inverted bit, a chain that is
too short or too long, or two chains swapped at their ports all fail.

The expected lengths come from the netlist. ``scripts/scan_chains.py``
traces every chain back from ``scan_out[i]`` through scan flops, lockup
latches and buffers to ``scan_in[i]``, and fails when a chain breaks, when a
chain inverts its data, when a scan flop is on no chain, when the lengths
differ by more than one, or when they disagree with the stitching report
(``SCAN_CHAINS_REPORT``, by default ``scan_chains.txt`` of the layout
reports). The lengths are handed to the bench as plusargs, and the
netlist is taken from ``SIM_NETLIST`` (``build/ldpc_dec/final/ldpc_dec.v``).

Results
-------

The netlist was ``build/ldpc_dec/final/ldpc_dec.v`` (119,394 instances,
15,594 scan flops, SHA-256 ``16e6246f``). The chains hold 974 and 975
flops. Every chain came out whole at its traced length, and the first
known bit at ``scan_out`` was the first pattern bit, so every flop started
unknown.

=====  ======  ===========  =======  ==================  =======
chain  flops   lockups      length   first known cycle   verdict
=====  ======  ===========  =======  ==================  =======
0      975     0            975      975                 pass
1      975     0            975      975                 pass
2      975     0            975      975                 pass
3      975     0            975      975                 pass
4      975     0            975      975                 pass
5      975     2            975      975                 pass
6      975     0            975      975                 pass
7      975     0            975      975                 pass
8      975     0            975      975                 pass
9      975     2            975      975                 pass
10     974     0            974      974                 pass
11     974     0            974      974                 pass
12     974     0            974      974                 pass
13     974     0            974      974                 pass
14     974     0            974      974                 pass
15     974     0            974      974                 pass
=====  ======  ===========  =======  ==================  =======

Chain 5 goes from the core clock through ``scan_lockup_5_0`` into the TAP's
two falling-edge flops (``u_tap.tdo``, ``u_tap.tdo_enable``), on through 82
rising-edge TCK flops, and back to the core clock through
``scan_lockup_5_1``. Chain 9 goes from the core clock through
``scan_lockup_9_0`` to 141 ``s_axi_aclk`` flops and back through
``scan_lockup_9_1``. Both chains lost and doubled no bit, and each
falling-edge flop counts as one cycle, as the stitching intends.

Times are wall times at 4 threads (``SIM_THREADS``), compile included, on
a quiet machine and, in brackets, with a load average of 15 from other
jobs:

====================================  ==========  ===================
run                                   verdict     time
====================================  ==========  ===================
chain trace                           pass        1.3 s
scan shift, routed netlist            pass        3.6 s
same, seeds 2 and 3, 1 and 4 threads  pass        2.5 to 3.7 s
``make scan-shift-sim``               pass        5.9 s (9.7 to 15.8 s)
``make scan-shift-sim-selftest``      pass        13.1 s (24.6 s)
====================================  ==========  ===================

The simulation peaked at 363 MB.

Bad inputs
----------

``make scan-shift-sim-selftest`` writes two broken copies of the netlist
under ``build/sim_scan/selftest`` with ``scripts/break_scan_chain.py`` and
passes only when the bench fails on each for the expected reason, with the
lengths of the good netlist. The chain trace must also fail on the cut
copy.

=================================================  ==================================  =========
bad input                                          bench result                        self-test
=================================================  ==================================  =========
chain 7 cut at flop 487 (``SCD`` tied low)         chain 7: pattern never out whole    pass
``scan_lockup_5_0`` held open (``GATE_N`` low)     chain 5: length 974, expected 975   pass
=================================================  ==================================  =========

.. code-block:: text

   scan chains: FAIL, chain 7 is broken after 488 flops: net 1'b0 has no driver
   ERROR: tb/scan_shift_tb.sv:226: scan shift: chain  7: pattern never out whole, expected length 975, 0 lockups; at that length 0 bits unknown and 528 wrong: FAIL
   ERROR: tb/scan_shift_tb.sv:221: scan shift: chain  5: length 974, expected 975, 2 lockups, known from cycle 974, pattern out whole: FAIL

With the latch held open, ``u_tap.tdo`` takes at the falling edge the bit
that the core flop before it took at the rising edge of the same cycle, so
the chain becomes one cycle shorter. With the latch in place the simulator
resolves the aligned edges as the design intends, with the latch closed
through the high phase.

Findings
--------

``jtag_trst_n`` must be held high while shifting. ``scan_mode`` bypasses
only the core and AXI reset synchronizers, and the 47 TAP flops on chain 5
are cleared directly by ``jtag_trst_n``. With ``jtag_trst_n`` held low, chain
5 never passed its pattern (502 of 1,039 bits wrong), and with ``rst_n``
held low every chain failed. ``s_axi_aresetn`` held low changed nothing,
because in scan mode it reaches no register. The scan section of the
interface description says only that the scan clocks and ``rst_n`` control
every flop.

The kit's cell file also models ``sg13g2_slgcp_1``. The file list puts the
project's model after it, and the simulator keeps the later one with a
warning.

Not checked
-----------

* Timing. The cells have no delays, and edges that fall at the same time
  are ordered by the simulator. Hold and setup of the shift paths, at the
  lockup latches too, are the shift mode of sign-off. A lockup latch
  between two rising-edge segments (``scan_lockup_5_1``, both of chain 9)
  changes no result at zero skew, so only the one in front of the
  falling-edge flops was seen to matter.
* Capture. ``scan_en`` stays high, so the functional D paths of the scan
  flops are never loaded.
