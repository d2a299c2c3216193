Check: control outputs known after reset
========================================

``make four-state-sim`` runs ``tb/four_state_tb.sv`` twice in four states,
on the RTL (the files of the design description, with the kit's SRAM models
and the project's clock-gate model) and on the routed netlist from X with
the kit's cell models and no timing (``SIM_NETLIST``, by default
``build/ldpc_dec/final/ldpc_dec.v``). The two runs are also the targets
``four-state-sim-rtl`` and ``four-state-sim-netlist``.

The bench holds ``scan_mode`` and ``scan_en`` low and every other input at a
known value. ``rst_n``, ``s_axi_aresetn`` and ``jtag_trst_n`` are low from
the start while ``clk`` (150 MHz), ``s_axi_aclk`` (75 MHz, rising with
alternate ``clk`` edges) and ``jtag_tck`` (20 MHz, off the ``clk`` grid)
run. The core domain clears three ``clk`` cycles after ``rst_n`` falls and
the AXI domain two ``s_axi_aclk`` cycles after ``s_axi_aresetn``, so the
check starts at ``clk`` cycle 12. The resets are released at cycle 64
(``jtag_trst_n`` with TMS high). After 200 idle cycles the bench writes
``LIMIT``, reads ``ID``, reads ``IDCODE`` through the TAP, and idles for 200
more cycles, so that every handshake output changes at least once.

Every control output is sampled in the middle of each ``clk`` cycle and
must be 0 or 1, never X or Z:

=====================  ====  ===============================================
output                 bits  reason
=====================  ====  ===============================================
``llr_ready``          1     input handshake
``dec_valid``          1     output handshake
``dec_last``           1     frame end, qualifies the output beat
``dec_fail``           1     frame status, qualifies the output beat
``s_axi_awready``      1     AXI write address handshake
``s_axi_wready``       1     AXI write data handshake
``s_axi_bvalid``       1     AXI write response
``s_axi_bresp``        2     AXI write response
``s_axi_arready``      1     AXI read address handshake
``s_axi_rvalid``       1     AXI read data handshake
``s_axi_rresp``        2     AXI read response
``jtag_tdo``           1     TAP data out, in every cycle and separately
                             while ``jtag_tdo_en`` is high
``jtag_tdo_en``        1     TAP output enable
``scan_out``           16    chain ends, in functional mode
=====================  ====  ===============================================

The data buses (``dec_data``, ``s_axi_rdata``) are not checked. The block
has no interrupt or status output.

Results
-------

Both runs passed with every output known in all 751 samples from cycle 12
to the end, and ``jtag_tdo`` known in all 240 samples while shifting. The
register read gave ``0x10570813`` and the TAP read gave ``IDCODE``
``0x10570001``, on the RTL and on the netlist alike.

=====================  =====  ========  =========  ========================
output                 bits   RTL       netlist    values seen
=====================  =====  ========  =========  ========================
``llr_ready``          1      pass      pass       0 and 1
``dec_valid``          1      pass      pass       0
``dec_last``           1      pass      pass       0
``dec_fail``           1      pass      pass       0
``s_axi_awready``      1      pass      pass       0 and 1
``s_axi_wready``       1      pass      pass       0 and 1
``s_axi_bvalid``       1      pass      pass       0 and 1
``s_axi_bresp``        2      pass      pass       0
``s_axi_arready``      1      pass      pass       0 and 1
``s_axi_rvalid``       1      pass      pass       0 and 1
``s_axi_rresp``        2      pass      pass       0
``jtag_tdo``           1      pass      pass       0 and 1
``jtag_tdo_en``        1      pass      pass       0 and 1
``scan_out``           16     pass      pass       0
=====================  =====  ========  =========  ========================

The start of the check was tried earlier on the netlist with
``+check_from_cycle``. From cycle 0, eight outputs were X in the first two
samples and ``scan_out`` in the first three. From cycle 3 only ``scan_out``
was X, once, and from cycle 4 on every output was known.

Times are wall times at 4 threads (``SIM_THREADS``), compile included:

==================================  =======  ============
run                                 verdict  time
==================================  =======  ============
RTL                                 pass     0.3 s
routed netlist                      pass     0.5 s
``make four-state-sim``             pass     1.1 to 1.7 s
``make four-state-sim-selftest``    pass     0.6 to 0.8 s
==================================  =======  ============

Bad input
---------

``make four-state-sim-selftest`` removes the reset of ``s_axi_bvalid`` from
a copy of ``ldpc_axi_regs.sv`` with ``sed``, under
``build/sim_four_state/selftest``, runs the RTL with it in place of the
original and passes only when the bench fails with ``s_axi_bvalid``
unknown. It also fails when ``sed`` changes nothing.

.. code-block:: text

   ERROR: tb/four_state_tb.sv:175: four state: s_axi_bvalid unknown in 455 of 946 samples, first at 79.992 ns (x)
   FOUR STATE FAIL: 4 errors

The unknown ``s_axi_bvalid`` also kept ``s_axi_awready`` and
``s_axi_wready`` unknown once the write was offered, and the write never
completed.

Findings
--------

Eight concurrent assertions of the RTL fail in the first two ``clk`` cycles
of a four-state run (``ldpc_input_ring.sv`` lines 461 and 462,
``ldpc_load_funnel.sv`` 132, ``ldpc_output_buffer.sv`` 319 to 321,
``ldpc_output_funnel.sv`` 174, ``ldpc_bist.sv`` 244). Their ``disable iff
(!reset_n)`` reads the synchronized reset, which is X until the
synchronizer has filled, and an X does not disable them. The bench turns
the design's assertions off until cycle 12 with ``$assertoff`` and on again
with ``$asserton``, and none failed after that. ``disable iff (reset_n !==
1'b1)`` in the RTL would remove the need. The RTL bench runs in two states,
where this doesn't show.

Not checked
-----------

* Outputs during a reset of one domain alone, or during BIST and traffic.
  The RTL bench checks ``llr_ready``, ``dec_valid`` and the AXI handshakes
  around each reset in two states.
* Glitches between samples, and timing. The netlist has no delays.
* The data buses.
