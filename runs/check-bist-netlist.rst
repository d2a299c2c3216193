Check: memory BIST on the routed netlist
========================================

``make bist-netlist-sim`` runs the memory BIST of the routed netlist through
the TAP, in four states from X with the kit's cell and SRAM models and no
timing. ``tb/bist_netlist_tb.sv`` resets the block, reads ``IDCODE`` twice,
loads ``BIST_RUN``, polls ``BIST_STATUS`` until done and decodes the status
word into one result per macro. It passes only when done and passed are set
and all 16 fail flags are 0. ``make bist-netlist-sim-selftest`` runs the same
bench on three bad inputs and passes only when each of them fails.

The netlist was ``build/ldpc_dec/final/ldpc_dec.v`` of the current RTL
(119,394 instances, 16 of them macros). Without it both targets stop at
once:

.. code-block:: text

   bist-netlist: FAIL, no netlist at build/ldpc_dec/final/ldpc_dec.v

Results
-------

BIST ends 3,008 ``clk`` cycles after ``BIST_RUN``, found by the 17th poll.
Times are wall times at 4 threads (``BIST_THREADS``), compile included, with
the machine otherwise quiet. With other jobs running, the pass took 4.1 s and
the whole self-test 9.6 s.

=======================================  ==================  =============  ======
input                                    BIST_STATUS         verdict        time
=======================================  ==================  =============  ======
routed netlist                           0x00003             pass           2.0 s
same, 1 thread                           0x00003             pass           2.1 s
1P core, ``A_DOUT[5]`` stuck at 1        0x30001 (14, 15)    fail, exit 1   2.0 s
2P core, ``B_DOUT[5]`` stuck at 1        0x0fffd (0 to 13)   fail, exit 1   2.1 s
``rst_n`` held low                       0x00000 at timeout  fail, exit 1   1.2 s
whole self-test                                                             5.4 s
=======================================  ==================  =============  ======

The self-test makes each bad core model at run time, as a copy of the kit's
file under ``build/sim_bist/selftest`` with one read data bit forced to 1.
The failing macros must be exactly those of the changed type, and the run
with ``rst_n`` held low must end by the poll timeout (12,000 ``clk`` cycles,
``+bist_timeout_cycles``). The failing lines were:

.. code-block:: text

   bist-netlist: 28053.1 ns: BIST_STATUS 30001: done 1, passed 0, fail flags c000
   bist-netlist: macro 14 FAIL  rollback half 0 (RM_IHPSG13_1P_64x64_c2_bm_bist)
   bist-netlist: 28053.1 ns: BIST_STATUS 0fffd: done 1, passed 0, fail flags 3fff
   bist-netlist: 87853.1 ns: timeout: BIST not done 12151 clk cycles after BIST_RUN (70 polls, last status 00000)
   bist-netlist-selftest: PASS, every bad input failed

Findings
--------

A first self-test forced ``B_DOUT[5]`` of the two-port core to 0, and BIST
passed with status ``0x00003``. The port-B sweep reads the array after the
last March element has written zeros everywhere, so it sees only a bit
stuck at 1, and it can't tell one address from another. The same bit stuck
at 0 on port A of the one-port core was found (fail flags ``0xc000``). The
self-test therefore forces bits to 1.

The kit's cell file also models ``sg13g2_slgcp_1``. The bench lists the
project's model after it, and the simulator keeps the later one with a
warning.

Not checked
-----------

* Timing. Cell and macro timing is off, so the run shows the BIST logic and
  its wiring to every macro, not that BIST meets 150 MHz.
* ``STATUS`` and ``BIST_RESULT`` over AXI, ``llr_ready`` and ``dec_valid``
  during BIST, and a second BIST. The RTL bench covers these.
