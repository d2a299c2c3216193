// Input ring

module ldpc_input_ring (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_mode,
  input  logic         halt,
  input  logic         bist_active,

  input  logic [127:0] llr_data,
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic         llr_sof,

  output logic         src_frame_ready,
  input  logic         src_start,
  input  logic         src_restore,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_ready,

  output logic         rollback_write,
  output logic         rollback_read,
  output logic [5:0]   rollback_address,
  output logic [127:0] rollback_write_data,
  input  logic [127:0] rollback_read_data,

  output logic [4:0]   frame_count,
  output logic         frame_accepted,

  input  logic         bist_enable,
  input  logic         bist_port_a,
  input  logic         bist_port_b,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic         bist_data_one,
  output logic [11:0]  bist_fail
);

  localparam logic [4:0] SLOTS = 5'd22;
  localparam logic [5:0] BEATS = 6'd34;
  localparam logic [5:0] LAST_BEAT = 6'd33;
  localparam logic [9:0] SLOT_WORDS = 10'd34;
  localparam logic [9:0] LAST_SLOT_BASE = 10'd714;
  localparam int DEPTH = 5;
  localparam int SLICE_BITS = 16;
  localparam int SLICES = 128 / SLICE_BITS;

  // pin flops
  logic [127:0] llr_data_pin;
  logic llr_valid_pin;
  logic llr_sof_pin;
  logic ready_pin;

  // framing
  logic accepted;
  logic frame_start;
  logic frame_continue;
  logic write_beat;
  logic [9:0] write_word;
  logic [9:0] write_pointer;
  logic frame_complete;
  logic in_frame;
  logic in_frame_next;
  logic [5:0] next_beat;
  logic [5:0] next_beat_next;
  logic [9:0] write_base;
  logic [4:0] stored;
  logic [4:0] stored_next;
  logic [4:0] available;
  logic [4:0] available_next;
  logic [9:0] read_base;
  logic frame_release;
  logic load_start;
  logic last_beat_offered;
  logic ready_next;

  // loader
  logic bist_clock_enable;
  logic gated_clk;
  logic load_active;
  logic restore_mode;
  logic [5:0] issued;
  logic [5:0] taken;
  logic [5:0] saved;
  logic [9:0] read_word;
  logic ring_read;
  logic [9:0] ring_read_word;
  logic rollback_read_address_valid;
  logic [5:0] rollback_read_address;
  logic output_stage_valid;
  logic [1:0] output_stage_group;
  logic output_stage_restore;
  logic register_stage_valid;
  logic register_stage_restore;
  logic [SLICES-1:0][1:0] register_stage_group_slice;
  logic [SLICES-1:0] register_stage_restore_slice;
  logic [2:0][127:0] group_data;
  logic [127:0] selected_data;
  logic select_stage_valid;
  logic select_stage_restore;
  logic [SLICES-1:0] select_stage_valid_slice;
  logic [127:0] select_stage_data;
  logic [DEPTH-1:0] fifo_valid;
  logic [DEPTH-1:0] fifo_valid_next;
  logic [DEPTH-1:0][127:0] fifo_data;
  logic [DEPTH-1:0][127:0] fifo_data_next;
  logic [2:0] fifo_count;
  logic [2:0] occupancy;
  logic pop;
  logic restore_now;
  logic [5:0] issued_now;
  logic [9:0] read_word_now;
  logic issue_next;

  // Pin flops load every cycle; whether the beat was taken is known from
  // the registered ready of the same cycle.
  always_ff @(posedge clk) begin
    llr_data_pin <= llr_data;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      llr_valid_pin <= 1'b0;
      llr_sof_pin <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      llr_valid_pin <= llr_valid;
      llr_sof_pin <= llr_sof;
      ready_pin <= llr_ready;
    end
  end

  // framing rules
  assign accepted = llr_valid_pin && ready_pin;
  assign frame_start = accepted && llr_sof_pin;
  assign frame_continue = accepted && !llr_sof_pin && in_frame;
  assign write_beat = frame_start || frame_continue;
  assign write_word = frame_start ? write_base : write_pointer;
  assign frame_complete = frame_continue && next_beat == LAST_BEAT;

  always_comb begin
    in_frame_next = in_frame;
    next_beat_next = next_beat;
    if (frame_start) begin
      in_frame_next = 1'b1;
      next_beat_next = 6'd1;
    end else if (frame_complete) begin
      in_frame_next = 1'b0;
      next_beat_next = 6'd0;
    end else if (frame_continue) begin
      next_beat_next = next_beat + 6'd1;
    end
  end

  // slot counts: stored holds every whole frame until its load ends, available only those not yet loaded
  assign load_start = src_start && !src_restore;
  assign stored_next = stored + {4'd0, frame_complete} - {4'd0, frame_release};
  assign available_next = available + {4'd0, frame_complete} - {4'd0, load_start};

  // The beat at the pins this cycle is seen only after the ready flop has
  // loaded. When beat 33 may be at the pins and it would fill the ring, the
  // pins decide, so that ready stays high inside a frame and is low at a
  // boundary with no free slot.
  assign last_beat_offered = llr_valid && llr_ready && !llr_sof;

  always_comb begin
    if (halt) begin
      ready_next = 1'b0;
    end else if (!in_frame_next) begin
      ready_next = stored_next < SLOTS;
    end else if (next_beat_next == LAST_BEAT) begin
      ready_next = !last_beat_offered || stored_next < SLOTS - 5'd1;
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      next_beat <= '0;
      write_base <= '0;
      write_pointer <= '0;
      frame_accepted <= 1'b0;
      read_base <= '0;
      stored <= '0;
      available <= '0;
      llr_ready <= 1'b0;
      src_frame_ready <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      next_beat <= next_beat_next;
      if (frame_complete) begin
        write_base <= write_base == LAST_SLOT_BASE ? 10'd0 : write_base + SLOT_WORDS;
      end
      if (frame_start) begin
        write_pointer <= write_base + 10'd1;
      end else if (frame_complete && write_base == LAST_SLOT_BASE) begin
        write_pointer <= 10'd0;
      end else if (frame_continue) begin
        write_pointer <= write_pointer + 10'd1;
      end
      frame_accepted <= frame_complete;
      if (frame_release) begin
        read_base <= read_base == LAST_SLOT_BASE ? 10'd0 : read_base + SLOT_WORDS;
      end
      stored <= stored_next;
      available <= available_next;
      llr_ready <= ready_next;
      src_frame_ready <= available_next != 5'd0 && !halt;
    end
  end

  assign frame_count = stored;

  // BIST part of the loader clock enable, registered beside the gate
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_clock_enable <= 1'b0;
    end else begin
      bist_clock_enable <= bist_active;
    end
  end

  // loader clock
  ldpc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(load_active || src_start || bist_clock_enable),
    .scan_mode(scan_mode),
    .gated_clk(gated_clk)
  );

  // Stage the BIST bus once for each strip. The BIST controller sits at the
  // west end and the east strip is over 4 mm away, so the bus takes one more
  // cycle there and in the west strip alike. Each wrapper compares against
  // its own staged copy, so the extra cycle needs no other change.
  for (genvar strip = 0; strip < 2; strip++) begin : g_strip
    logic enable;
    logic port_a;
    logic port_b;
    logic write;
    logic read;
    logic [7:0] address;
    logic data_one;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        enable <= 1'b0;
        port_a <= 1'b0;
        port_b <= 1'b0;
        write <= 1'b0;
        read <= 1'b0;
        address <= '0;
        data_one <= 1'b0;
      end else begin
        enable <= bist_enable;
        port_a <= bist_port_a;
        port_b <= bist_port_b;
        write <= bist_write;
        read <= bist_read;
        address <= bist_address;
        data_one <= bist_data_one;
      end
    end
  end

  // Three groups of four banks; port A writes, port B reads for the loader.
  // Banks with lanes 0 to 15 stand in the west strip, the others in the east.
  for (genvar bank = 0; bank < 12; bank++) begin : g_bank
    localparam int GROUP = bank / 4;
    localparam int LANES = bank % 4;
    localparam int STRIP = LANES / 2;

    ldpc_sram_2p u_sram (
      .clk(clk),
      .register_clk(gated_clk),
      .reset_n(reset_n),
      .halt(halt),
      .write_enable(write_beat && write_word[9:8] == 2'(GROUP)),
      .write_address(write_word[7:0]),
      .write_data(llr_data_pin[32 * LANES +: 32]),
      .write_mask(32'hFFFF_FFFF),
      .read_enable(ring_read && ring_read_word[9:8] == 2'(GROUP)),
      .read_address(ring_read_word[7:0]),
      .read_data(group_data[GROUP][32 * LANES +: 32]),
      .bist_enable(g_strip[STRIP].enable),
      .bist_port_a(g_strip[STRIP].port_a),
      .bist_port_b(g_strip[STRIP].port_b),
      .bist_write(g_strip[STRIP].write),
      .bist_read(g_strip[STRIP].read),
      .bist_address(g_strip[STRIP].address),
      .bist_data_one(g_strip[STRIP].data_one),
      .bist_fail(bist_fail[bank])
    );
  end

  // Reads run ahead of the core while the prefetch buffer and the reads in flight fit its depth.
  assign pop = beat_valid && beat_ready;

  always_comb begin
    fifo_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      fifo_count = fifo_count + {2'd0, fifo_valid[entry]};
    end
  end

  assign occupancy = fifo_count + {2'd0, ring_read || rollback_read_address_valid} + {2'd0, output_stage_valid} + {2'd0, register_stage_valid} + {2'd0, select_stage_valid};

  // The first read goes out in the cycle of the request.
  assign restore_now = src_start ? src_restore : restore_mode;
  assign issued_now = src_start ? 6'd0 : issued;
  assign read_word_now = src_start ? read_base : read_word;
  assign issue_next = (load_active || src_start) && !halt && issued_now != BEATS && occupancy - {2'd0, pop} < 3'(DEPTH);

  // A new frame leaves its slot once the core has taken beat 33.
  assign frame_release = pop && taken == LAST_BEAT && !restore_mode;

  // load control
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      load_active <= 1'b0;
      restore_mode <= 1'b0;
      issued <= '0;
      taken <= '0;
      read_word <= '0;
    end else if (halt) begin
      load_active <= 1'b0;
    end else begin
      if (src_start) begin
        load_active <= 1'b1;
        restore_mode <= src_restore;
        taken <= '0;
      end else if (pop) begin
        taken <= taken + 6'd1;
      end
      if (pop && taken == LAST_BEAT) begin
        load_active <= 1'b0;
      end
      issued <= issued_now + {5'd0, issue_next};
      read_word <= read_word_now + {9'd0, issue_next};
    end
  end

  // read issue, then macro output, then read register, then select stage
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_read <= 1'b0;
      ring_read_word <= '0;
      rollback_read_address_valid <= 1'b0;
      rollback_read_address <= '0;
      output_stage_valid <= 1'b0;
      output_stage_group <= '0;
      output_stage_restore <= 1'b0;
      register_stage_valid <= 1'b0;
      register_stage_restore <= 1'b0;
      register_stage_group_slice <= '0;
      register_stage_restore_slice <= '0;
      select_stage_valid <= 1'b0;
      select_stage_restore <= 1'b0;
      select_stage_valid_slice <= '0;
    end else begin
      ring_read <= issue_next && !restore_now;
      ring_read_word <= read_word_now;
      rollback_read_address_valid <= issue_next && restore_now;
      rollback_read_address <= issued_now;
      output_stage_valid <= ring_read || rollback_read_address_valid;
      output_stage_group <= ring_read_word[9:8];
      output_stage_restore <= rollback_read_address_valid;
      register_stage_valid <= output_stage_valid;
      register_stage_restore <= output_stage_restore;
      for (int slice = 0; slice < SLICES; slice++) begin
        register_stage_group_slice[slice] <= output_stage_group;
        register_stage_restore_slice[slice] <= output_stage_restore;
      end
      select_stage_valid <= register_stage_valid;
      select_stage_restore <= register_stage_restore;
      for (int slice = 0; slice < SLICES; slice++) begin
        select_stage_valid_slice[slice] <= register_stage_valid;
      end
    end
  end

  // The register stage is copied for every 16-bit slice of the beat, so
  // each copy selects the source of only 16 stage flops and is placed
  // beside them.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (register_stage_restore_slice[slice]) begin
        selected_data[SLICE_BITS * slice +: SLICE_BITS] = rollback_read_data[SLICE_BITS * slice +: SLICE_BITS];
      end else begin
        case (register_stage_group_slice[slice])
          2'd0: selected_data[SLICE_BITS * slice +: SLICE_BITS] = group_data[0][SLICE_BITS * slice +: SLICE_BITS];
          2'd1: selected_data[SLICE_BITS * slice +: SLICE_BITS] = group_data[1][SLICE_BITS * slice +: SLICE_BITS];
          default: selected_data[SLICE_BITS * slice +: SLICE_BITS] = group_data[2][SLICE_BITS * slice +: SLICE_BITS];
        endcase
      end
    end
  end

  // Register the selected beat once more before it goes on to the prefetch
  // buffer and the rollback buffer in the middle of the die, because the
  // read registers of a strip are too far from both for one cycle.
  always_ff @(posedge gated_clk) begin
    select_stage_data <= selected_data;
  end

  // A loaded beat goes into the rollback buffer as it leaves the select stage.
  // Halt stops the write at the macro, inside the SRAM wrapper.
  assign rollback_write = select_stage_valid && !select_stage_restore;
  assign rollback_read = rollback_read_address_valid;
  assign rollback_address = rollback_read_address_valid ? rollback_read_address : saved;
  assign rollback_write_data = select_stage_data;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      saved <= '0;
    end else if (src_start) begin
      saved <= '0;
    end else if (rollback_write) begin
      saved <= saved + 6'd1;
    end
  end

  // prefetch buffer: shift on a pop, append the arriving beat
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (pop && entry < DEPTH - 1) begin
        fifo_valid_next[entry] = fifo_valid[entry + 1];
        fifo_data_next[entry] = fifo_data[entry + 1];
      end else begin
        fifo_valid_next[entry] = fifo_valid[entry] && !pop;
        fifo_data_next[entry] = fifo_data[entry];
      end
      if (select_stage_valid && fifo_count - {2'd0, pop} == 3'(entry)) begin
        fifo_valid_next[entry] = 1'b1;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (select_stage_valid_slice[slice] && fifo_count - {2'd0, pop} == 3'(entry)) begin
          fifo_data_next[entry][SLICE_BITS * slice +: SLICE_BITS] = select_stage_data[SLICE_BITS * slice +: SLICE_BITS];
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      fifo_valid <= '0;
      fifo_data <= '0;
    end else begin
      fifo_valid <= fifo_valid_next;
      fifo_data <= fifo_data_next;
    end
  end

  assign beat_valid = fifo_valid[0];
  assign beat_data = fifo_data[0];

  // A load starts only on a whole frame, and the prefetch buffer never overflows.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !load_start || available != 5'd0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) occupancy <= 3'(DEPTH));

endmodule
