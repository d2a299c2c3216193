LDPC decoder interface
======================

You connect the block to the demodulator on the south edge, the deframer on
the north edge, and the control fabric and test controller on the west edge.
Every signal is active high unless its name ends in ``_n``. All ports except
the TAP and the scan ports are synchronous to ``clk`` or ``s_axi_aclk``.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

==================  =====  ======  ================================================
port                dir    width   function
==================  =====  ======  ================================================
``clk``             in     1       core clock, 150 MHz
``rst_n``           in     1       core reset, asynchronous, active low
``s_axi_aclk``      in     1       AXI4-Lite clock, ``clk`` divided by two, rising
                                   edges aligned with alternate ``clk`` edges
``s_axi_aresetn``   in     1       AXI4-Lite reset, asynchronous, active low
``jtag_tck``        in     1       TAP clock, up to 20 MHz, asynchronous
``jtag_trst_n``     in     1       TAP reset, asynchronous, active low
==================  =====  ======  ================================================

The chip must deliver ``s_axi_aclk`` within 0.3 ns of ``clk`` at the pins,
early or late. The block's constraints add that skew to the setup and hold
uncertainty between the two clocks, in both directions, so register
crossings between them stay correct anywhere within it.

LLR input (south edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  ================================================
port                dir    width   function
==================  =====  ======  ================================================
``llr_data``        in     128     32 LLRs, LLR j in bits 4j+3 to 4j
``llr_valid``       in     1       beat valid
``llr_ready``       out    1       beat accepted when high with ``llr_valid``
``llr_sof``         in     1       first beat of a frame
==================  =====  ======  ================================================

Decoded output (north edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  ================================================
port                dir    width   function
==================  =====  ======  ================================================
``dec_data``        out    32      32 hard decisions, node 32b + j in bit j of
                                   beat b
``dec_valid``       out    1       beat valid
``dec_ready``       in     1       beat taken when high with ``dec_valid``
``dec_last``        out    1       last beat (beat 33) of a frame
``dec_fail``        out    1       the frame did not decode, constant over the
                                   frame
==================  =====  ======  ================================================

Control (west edge, ``s_axi_aclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite slave with 12-bit byte addresses and 32-bit data. ``AWPROT`` and
``ARPROT`` are not used and have no ports.

==================  =====  ======
port                dir    width
==================  =====  ======
``s_axi_awaddr``    in     12
``s_axi_awvalid``   in     1
``s_axi_awready``   out    1
``s_axi_wdata``     in     32
``s_axi_wstrb``     in     4
``s_axi_wvalid``    in     1
``s_axi_wready``    out    1
``s_axi_bresp``     out    2
``s_axi_bvalid``    out    1
``s_axi_bready``    in     1
``s_axi_araddr``    in     12
``s_axi_arvalid``   in     1
``s_axi_arready``   out    1
``s_axi_rdata``     out    32
``s_axi_rresp``     out    2
``s_axi_rvalid``    out    1
``s_axi_rready``    in     1
==================  =====  ======

Test (west edge)
~~~~~~~~~~~~~~~~

==================  =====  ======  ================================================
port                dir    width   function
==================  =====  ======  ================================================
``jtag_tms``        in     1       TAP mode select, sampled on rising ``jtag_tck``
``jtag_tdi``        in     1       TAP data in, sampled on rising ``jtag_tck``
``jtag_tdo``        out    1       TAP data out, changes on falling ``jtag_tck``
``jtag_tdo_en``     out    1       high while ``jtag_tdo`` is driven (Shift-IR,
                                   Shift-DR)
``scan_in``         in     16      scan chain inputs
``scan_out``        out    16      scan chain outputs
``scan_en``         in     1       scan shift enable
``scan_mode``       in     1       test mode: opens every clock gate and bypasses
                                   the reset synchronizers; tie low in use
==================  =====  ======  ================================================

Frame transfer
--------------

LLR input
~~~~~~~~~

A frame is 34 beats. Beat b carries the LLRs of nodes 32b to 32b + 31, LLR j
of the beat in bits 4j+3 to 4j (bit 4j+3 is the sign, 1 for code bit 1, and
bits 4j+2 to 4j the reliability). Beat 33 carries node 1056 in bits 3 to 0,
and its other bits are ignored. ``llr_sof`` is high on beat 0 and low on the
other beats. A beat is transferred in a cycle in which ``llr_valid`` and
``llr_ready`` are both high. ``llr_valid`` may fall between beats.

The input ring holds 22 frames. ``llr_ready`` is high while the ring can take
the next beat: within a frame it stays high, and at a frame boundary it is
high only while a free frame slot exists. ``llr_ready`` is low while the core
domain is in reset, and from a memory BIST request until the next core reset.

The input framing rules are:

* After a core reset, beats are accepted and discarded until a beat with
  ``llr_sof`` high.
* A beat with ``llr_sof`` high in the middle of a frame discards the partial
  frame, and the beat starts a new frame in the same slot.
* A beat without ``llr_sof`` where beat 0 is expected is accepted and
  discarded, and so are the following beats until a beat with ``llr_sof``.

A frame becomes available to the decoder when its beat 33 is written.

Decoded output
~~~~~~~~~~~~~~

A decoded frame is 34 beats. Bit j of beat b is the hard decision of node
32b + j (1 for code bit 1). Beat 33 carries node 1056 in bit 0, and its other
bits are zero. ``dec_last`` is high on beat 33. ``dec_fail`` is high on all 34
beats of a frame whose syndrome was not clear when its iteration limit was
reached. Frames leave in the order in which their first beats arrived.

A beat is transferred in a cycle in which ``dec_valid`` and ``dec_ready`` are
both high. Once ``dec_valid`` is high, it stays high and ``dec_data``,
``dec_last`` and ``dec_fail`` hold until the beat is transferred.
``dec_ready`` may be held low for any time. The output buffer holds 15 frames,
and the decoder waits for a free slot before it starts the first check pass of
a frame, so a full output buffer stalls decoding and then the input, and never
loses a frame.

Register file
-------------

The registers are 32 bits wide at word addresses. Bits not listed read as 0
and are ignored on write. A write honours ``s_axi_wstrb``. An access to an
address that is not listed, or a write to a read-only register, answers
SLVERR and changes nothing.

Configuration registers live in the ``s_axi_aclk`` domain. The core copies
them when the load of a frame starts, so a write takes effect from the first
frame whose load starts after the ``s_axi_aclk`` cycle in which the write is
accepted.

The status registers (``STATUS``, ``BIST_RESULT`` and ``FRAMES_IN`` to
``MAX_PASS_CYCLES``) live in the ``clk`` domain. While the core domain is in
reset, a read of a status register answers SLVERR (read data 0). ``ID`` and
``PARAMS`` are constants and answer OKAY with their value also then.

.. list-table::
   :header-rows: 1
   :widths: 8 20 6 12 54

   * - offset
     - name
     - type
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x10570813
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - * [0] busy, set while a frame is loaded, waits for an output slot or
         is decoded
       * [1] halted by BIST, set from the BIST request until ``rst_n``
       * [2] BIST done
       * [3] BIST passed, 0 until done is set
       * [12:8] whole frames in the input ring, the frame being loaded
         included
       * [20:16] committed frames in the output buffer. A frame leaves the
         count when its last beat is read from the buffer, up to six beats
         before that beat is taken. A frame is counted here from the cycle
         after its decode ends, so for that one cycle it shows in no field;
         bit 0 may then be set, but for the next frame.
       * [12:8] and [20:16] read 0 from the BIST request on.
   * - 0x008
     - ``BIST_RESULT``
     - RO
     - 0
     - [15:0] one fail flag per macro: bits 0 to 11 input ring bank 0 to 11, 12 output buffer even bank, 13 odd bank, 14 and 15 rollback halves 0 and 1
   * - 0x00C
     - ``PARAMS``
     - RO
     - --
     - [5:0] PAIRS, [15:8] input ring frames (22), [23:16] output buffer frames (15)
   * - 0x010
     - ``LIMIT``
     - RW
     - 40
     - [5:0] iteration limit, 0 to 40; a write whose bits 5 to 0 exceed 40 stores 40, and bits 31 to 6 are ignored
   * - 0x014
     - ``BF_THRESHOLD``
     - RW
     - 21
     - [5:0] BF threshold B
   * - 0x018
     - ``T1``
     - RW
     - 30
     - [9:0] initial threshold T1, two's complement
   * - 0x01C
     - ``T2``
     - RW
     - 10
     - [9:0] initial threshold T2
   * - 0x020
     - ``T3``
     - RW
     - -30
     - [9:0] initial threshold T3
   * - 0x024
     - ``LEVEL1``
     - RW
     - see spec
     - [7:0] check level L1
   * - ...
     - ...
     - ...
     - ...
     - ...
   * - 0x03C
     - ``LEVEL7``
     - RW
     - see spec
     - [7:0] check level L7
   * - 0x040
     - ``FRAMES_IN``
     - RO
     - 0
     - frames accepted whole, counts modulo 2^32
   * - 0x044
     - ``FRAMES_OUT``
     - RO
     - 0
     - frames committed to the output buffer
   * - 0x048
     - ``FRAMES_FAILED``
     - RO
     - 0
     - frames committed with ``dec_fail`` high
   * - 0x04C
     - ``LAST_FRAME``
     - RO
     - 0
     - [7:0] iterations, [15:8] passes, [16] fail, of the last committed frame
   * - 0x050
     - ``MAX_PASS_CYCLES``
     - RO
     - 0
     - [7:0] cycles of the longest pass since reset, from its first tap cycle to its last write-back

The reset values of ``BF_THRESHOLD``, ``T1`` to ``T3`` and ``LEVEL1`` to
``LEVEL7`` are the reset values in the constants table of the specification.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. With no write response
pending, a write is accepted in the ``s_axi_aclk`` cycle after
``s_axi_awvalid`` and ``s_axi_wvalid`` are seen high together, with
``s_axi_awready`` and ``s_axi_wready`` high together. The response is valid
from the next cycle and is held until ``s_axi_bready``. With no read data
pending, a read is accepted with ``s_axi_arready`` in the cycle after
``s_axi_arvalid`` is seen high, and its data is valid from the next cycle and
is held until ``s_axi_rready``. The write and read channels are independent.
A read that is accepted in the same cycle as a write to the same register
returns the value from before the write.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``jtag_trst_n``
resets the TAP controller directly, so the first rising edge of ``jtag_tck``
after its release already moves the state machine. ``jtag_trst_n`` low also
drives ``jtag_tdo`` and ``jtag_tdo_en`` low at once. Test-Logic-Reset selects
``IDCODE``.

===========  =======  ========  ==============================================
instruction  code     DR bits   function
===========  =======  ========  ==============================================
IDCODE       0001     32        0x10570001 (version 1, part 0x0570)
BIST_RUN     1000     1         requests memory BIST at Update-IR
BIST_STATUS  1001     18        [0] done, [1] passed, [17:2] fail flags in
                                the order of ``BIST_RESULT``, [17:1] read 0
                                until done is set
BYPASS       1111     1         bypass; every other code also selects it
===========  =======  ========  ==============================================

Data registers are shifted least significant bit first. Capture-IR loads 0001.

Memory BIST
-----------

Memory BIST tests all 16 macros at the core clock through their BIST ports.
The request from the TAP stops the decoder first. ``llr_ready`` falls and the
frame under decode is abandoned. From the cycle in which ``llr_ready`` falls,
the output side presents no new beat, and a beat already presented stays
until it is taken. Frames still in the input ring and the output buffer are
discarded. BIST clears none of ``FRAMES_IN``, ``FRAMES_OUT``,
``FRAMES_FAILED``, ``LAST_FRAME`` and ``MAX_PASS_CYCLES``, and frames that
BIST discards stay counted in ``FRAMES_IN``.

Every memory enable is held low for at least one cycle before and after each
change of a macro's ``BIST_EN``, as the SRAM datasheet requires. Each macro is
then tested with March C- through port A. Two more elements follow, one up and
one down the addresses, each reading the word through port B and then writing
its complement through port A, so that port B reads both values at every
address. The single-port macros take only the writes of these elements.

Done is set exactly 3,603 ``clk`` cycles after ``llr_ready`` falls, of which
3,584 are the March elements (14 accesses at each of 256 addresses). With
``jtag_tck`` at 20 MHz, ``llr_ready`` falls about 7 ``clk`` cycles after the
falling edge of ``jtag_tck`` in Update-IR of ``BIST_RUN`` (more at a slower
``jtag_tck``), so done is set about 3,610 cycles after the request. The result
is in ``STATUS``, ``BIST_RESULT`` and the TAP's ``BIST_STATUS`` register.
The first read of ``BIST_STATUS`` that shows done also shows the final passed
bit and fail flags. The flags of ``BIST_RESULT`` are set at the first mismatch
and are final when done is set. The decoder stays halted, with the result
held, until ``rst_n`` is asserted.

Each Update-IR that loads ``BIST_RUN`` is a request of its own, also when the
instruction register already holds ``BIST_RUN``, because the TAP withdraws the
request at every Capture-IR and in Test-Logic-Reset. The BIST controller takes
a new request only when it is idle:

* A ``BIST_RUN`` while BIST runs is ignored, and the test runs to its end.
* A ``BIST_RUN`` while the block is halted after BIST is ignored.
* A ``BIST_RUN`` whose Update-IR comes while ``rst_n`` holds the core in reset
  is dropped, so you load ``BIST_RUN`` again after the reset. For the same
  reason an instruction register that still holds ``BIST_RUN`` does not
  restart BIST after ``rst_n``.

Resets
------

Each reset is asserted and released through a synchronizer in its own domain,
so a reset must be held while its clock runs for at least four cycles. A reset
may be asserted before its clock starts, as a power-on reset is. The core
domain's flops clear three ``clk`` cycles after ``rst_n`` falls, and the AXI
domain's flops clear two ``s_axi_aclk`` cycles after ``s_axi_aresetn`` falls.
Each domain warns the other one cycle earlier, so that the other domain stops
using the crossing before any flop changes.

=====================  ====================================================
reset alone            effect
=====================  ====================================================
``rst_n``              The input ring, the decoder, the output buffer and the
                       BIST controller are cleared, and every frame inside the
                       block is lost. ``llr_ready`` and ``dec_valid`` are low.
                       AXI accesses to status registers answer SLVERR, and
                       configuration registers can be read and written as
                       usual. After release the input discards beats until
                       ``llr_sof``.
``s_axi_aresetn``      The configuration registers return to their reset
                       values, the AXI ports accept nothing, and a transfer in
                       progress is dropped. The decoder finishes the frame
                       that it is decoding but starts no new load until the AXI
                       domain has left reset. The LLR input and the decoded
                       output continue.
``jtag_trst_n``        The TAP returns to Test-Logic-Reset with ``IDCODE``
                       selected. A pending BIST request is withdrawn, but a BIST
                       that has started runs to its end.
=====================  ====================================================

``llr_ready`` rises at the fourth ``clk`` edge after ``rst_n`` rises. For a
request that is waiting, ``s_axi_awready`` and ``s_axi_arready`` rise at the
third ``s_axi_aclk`` edge after ``s_axi_aresetn`` rises.

Scan
----

``scan_mode`` high opens every clock gate and bypasses the reset synchronizers,
so that the scan clocks and ``rst_n`` control every flop directly. In shift mode
``scan_en`` is high and the three clock ports run at 20 MHz. ``rst_n`` and
``jtag_trst_n`` must be held high while shifting, because the TAP's flops on
the chains are cleared by ``jtag_trst_n`` directly. There are 16
chains, balanced within one flop, from ``scan_in[i]`` to ``scan_out[i]``. The
chains are stitched after placement. In the RTL ``scan_out`` is tied low.

