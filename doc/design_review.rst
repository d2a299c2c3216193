Design review
=============

The architecture was reviewed before the RTL was written, by reviews that
worked concrete cases through it. A second set of cases, S1 to S6, was found
later by reading the plan against the requirements, and E1 in the supply
checks of the layout. Each finding below is
stated as the failing case, with its severity, the fix that the design
adopted, and the test or run that covers it. Bench runs are named by their
``+test`` argument (``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 1057 = 33 x 32 + 1, so the last block of a load holds one LLR. A ring that waits for a full block never finishes a restore, and padding shifted in overwrites LLRs 0 to 30.
     - serious
     - The ring shifts exactly T times per load or restore, and on the last shift only the first 1057 - P(T - 1) lanes take new LLRs. The funnel is emptied at every frame end.
     - Bench runs ``classes`` and ``throughput`` at the built PAIRS of 40, repeated at 25 and 32 by ``make bench-pairs``.
   * - R2
     - At PAIRS 24 a clean frame takes about 98 cycles, so clean traffic at one frame per 96 cycles fills the input ring.
     - serious
     - PAIRS is set within 25 to 40. Above 32 only after global route at the middle cut passes.
     - ``throughput`` run, figure ``clean_frame_cycles`` against the goal of 96, with ``llr_ready`` never low.
   * - R3
     - One window can complete output words 32, 33 and 0 in one cycle, two of them in the even bank, so a word would be lost with ``dec_fail`` low.
     - serious
     - The funnel writes whole words, and each bank has a one-word holding register that empties in the drain cycles.
     - Assertion of at most one write per bank per cycle; frames corrected after one to five iterations (``classes``); funnel over all rotations at PAIRS 25, 32 and 40.
   * - R4
     - Raw taps would put about 4,200 wires across the middle of the strip, near its track count.
     - serious
     - Four zones, two each side of the middle, with one shared zone-sum register per zone and lane, and the count of non-negative checks folded into the check value.
     - Zone-sum widths reported by the package; global-route congestion at the middle cut in the placement run record.
   * - R5
     - BIST raised during traffic violates the SRAM's enable rule around ``BIST_EN``, and the March patterns left in the input ring decode as clean all-zero frames.
     - serious
     - BIST is a request that stops the decoder, drops ``llr_ready``, holds every memory enable low around each ``BIST_EN`` change, and halts the decoder until ``rst_n``.
     - ``bist_midframe`` run with checks on the ports: no ``dec_valid`` beat after the presented one, until ``rst_n``.
   * - R6
     - With a limit of 2 the BF iterations already exceed it, and an equality test runs to counter wrap.
     - serious ab
     - The limit register holds 0 to 40, a write ove 40 stores 40, and the count is         41 compared (k >= limit) after every check pass.
     - ``limits`` run at limits 0, 1, 4, 5, 40, and 63.
   * - R7
     - A TAP reset through a synchronizer releases two TCK edges late, and a compliant TMS sequence misses Shift-IR.
     - serious
     - ``jtag_trst_n`` resets the TAP controller directly.
     - ``resets`` run: IDCODE read from the first TCK edge after release; ``bist`` run through the TAP.
   * - R8
     - TDO changes on the falling edge, so a 25 ns output delay against the rising edge leaves about -1.5 ns.
     - serious
     - None in the block. The budget is stated against the rising edge at which TDO is sampled, with half the period outside, and the miss stands open in ``signoff/pending`` with its figure.
     - ``func``, ``shift`` and ``bist`` timing of ``jtag_tdo`` and ``jtag_tdo_en`` at every corner (items ``output_setup``).
   * - R9
     - The AXI and core clock trees share no cells, and their insertion delays differ by about 2 ns, so hold fails on every crossing.
     - serious
     - The ``s_axi_aclk`` insertion delay is matched to ``clk``'s within 0.3 ns, and the rest of the skew is budgeted.
     - Hold between the two clocks at both corners after the clock tree.
   * - R10
     - Output paths from the SRAM read registers through the bank mux spend most of the 0.6 ns left inside the block.
     - medium
     - A flop beside every ``llr_`` and ``dec_`` pin.
     - Post-tree port timing at the slow corner.
   * - R11
     - Data and mask hold into the two-port SRAM is 1.03 to 1.09 ns, and the clock gate cell is on the platform's do-not-use list.
     - minor
     - Plan corrected, and the flow's do-not-use list is overridden for the clock gate.
     - Hold into the SRAMs at the fast corner.
   * - R12
     - With one domain in reset, the other domain's port stays open: status reads return reset values with OKAY, and frames take the reset configuration.
     - serious
     - Each domain sees the other's reset through a register, status reads answer SLVERR while the core is in reset, and the core starts no load while the AXI domain is in reset.
     - ``resets`` run: each reset alone, with an access in the first cycle after release.
   * - S1
     - With 15 frames waiting, frame 16's first check pass writes its hard decisions over frame 1, which has not been sent.
     - serious
     - A frame reserves an output slot before its first check pass and waits while none is free.
     - ``stalls`` run, which holds ``dec_ready`` low until the output buffer is full.
   * - S2
     - A registered ``dec_ready`` cannot control the output flops in the cycle of the transfer, so a beat is sent twice or lost.
     - serious
     - ``dec_ready`` drives the load enables of the output flops directly, with a skid register behind them.
     - ``stalls`` run with random back-pressure; its 3.0 ns input budget in ``func`` timing.
   * - S3
     - Skew between ``clk`` and ``s_axi_aclk`` at the pins is not in the budget, so a path at zero hold slack fails on the chip.
     - serious
     - The permitted skew at the pins is ±0.3 ns, an integration requirement, and it is added to the setup and hold uncertainty between the two clocks.
     - The inter-clock uncertainty in the SDC, timed in ``func`` at both corners.
   * - S4
     - An asynchronous reset that falls just before a configuration copy can load a mix of old and reset bits (limit 63).
     - serious
     - Both reset synchronizers synchronize assertion as well as release, and each domain warns the other one cycle before its flops clear.
     - ``resets`` run; the crossing check of the reset structure.
   * - S5
     - BIST in mid-frame can send March patterns with ``dec_fail`` low, or drop a presented beat.
     - serious
     - The output side finishes the presented beat, keeps ``dec_valid`` low until ``rst_n``, and discards the stored frames.
     - ``bist_midframe`` run.
   * - S6
     - After a core reset in mid-frame, beats 12 to 33 of the old frame would be joined to the next one.
     - serious
     - After reset, beats are discarded until ``llr_sof``. An early ``llr_sof`` restarts the frame, and a missing one discards beats until the next.
     - ``framing`` and ``resets`` runs.
   * - E1
     - The sign-off's ir solver joins every rectangle of a cell's supply pin to the cell's own node at 1 milliohm, which the layout does not do, and leaves those joins out of its current file. Rail current then runs 17 um through a scan flop's pin and crowds into the short rail pieces between flops (1.041 of the allowance on a ``VSS`` rail of release 1.1, between ``u_core.u_check_ring.value[465]$_DFF_P_``, ``eco_hold_start48737`` and ``u_core.u_check_ring.value[305]$_DFF_P_``), and the solver's drop along the rails holds the same joins.
     - medium
     - The Metal1 rails are judged by the rail model of ``make check-em``, each rail a chain of resistors between its via stacks, and the solver's rail figures are a 'tool:' row. The model adds each rail's own drop to the solver's drop at its via stacks and judges the sum, and it is solved once more with the solver's joins and compared with the solver's worst rail segment (held to 65%, since it takes the straps at one potential).
     - ``make check-em ECO=eco1`` and its bad cases ``em_rail_joins_miss``, ``em_rail_drop``, ``em_rail_no_voltage``, ``em_rail_no_solver_rail`` and ``em_rail_pin_no_rect`` in ``make check-em-selftest`` (run record Check of the Metal1 rails against the solver's pin joins).
