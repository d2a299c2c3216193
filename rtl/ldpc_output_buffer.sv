// Output buffer

module ldpc_output_buffer #(
  parameter int PAIRS = ldpc_pkg::PAIRS
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_mode,
  input  logic             halt,
  input  logic             bist_active,

  output logic             ob_slot_free,
  input  logic             ob_reserve,
  input  logic             hd_valid,
  input  logic             hd_first,
  input  logic [10:0]      hd_node,
  input  logic [PAIRS-1:0] hd_bits,
  input  logic [PAIRS-1:0] hd_mask,
  input  logic             ob_commit,
  input  logic             ob_fail,

  output logic [31:0]      dec_data,
  output logic             dec_valid,
  input  logic             dec_ready,
  output logic             dec_last,
  output logic             dec_fail,

  output logic [4:0]       frame_count,

  input  logic             bist_enable,
  input  logic             bist_port_a,
  input  logic             bist_port_b,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [7:0]       bist_address,
  input  logic             bist_data_one,
  output logic [1:0]       bist_fail
);

  localparam logic [4:0] SLOTS = 5'd15;
  localparam logic [3:0] LAST_SLOT = 4'd14;
  localparam logic [5:0] LAST_BEAT = 6'd33;
  localparam int DEPTH = 5;

  logic bist_clock_enable;
  logic gated_clk;
  logic funnel_busy;
  logic [1:0] write_enable;
  logic [1:0][7:0] write_address;
  logic [1:0][31:0] write_data;
  logic [1:0][31:0] write_mask;
  logic [1:0][31:0] read_data;

  logic [4:0] committed;
  logic reserved;
  logic [3:0] write_slot;
  logic [3:0] read_slot;
  logic [SLOTS-1:0] slot_fail;
  logic read_slot_fail;
  logic [7:0] write_base;
  logic [7:0] read_base;
  logic [5:0] read_beat;
  logic release_slot;
  logic [4:0] committed_next;
  logic reserved_next;

  logic read_issue;
  logic read_bank;
  logic [7:0] read_address;
  logic read_last;
  logic read_frame_fail;
  logic output_stage_valid;
  logic output_stage_bank;
  logic output_stage_last;
  logic output_stage_fail;
  logic register_stage_valid;
  logic register_stage_bank;
  logic register_stage_last;
  logic register_stage_fail;
  logic [31:0] register_stage_data;

  logic [DEPTH-1:0][33:0] skid_entry;
  logic [2:0] skid_count;
  logic [2:0] skid_write;
  logic [2:0] skid_read;
  logic [33:0] skid_head;
  logic [2:0] occupancy;
  logic port_load;
  logic pop;
  logic issue_next;

  // BIST part of the clock enable, registered beside the gate
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_clock_enable <= 1'b0;
    end else begin
      bist_clock_enable <= bist_active;
    end
  end

  // clock for the funnel and the read registers
  ldpc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(hd_valid || funnel_busy || output_stage_valid || bist_clock_enable),
    .scan_mode(scan_mode),
    .gated_clk(gated_clk)
  );

  // slot bases in each bank, 17 words a slot
  assign write_base = {write_slot, 4'd0} + {4'd0, write_slot};
  assign read_base = {read_slot, 4'd0} + {4'd0, read_slot};

  ldpc_output_funnel #(
    .PAIRS(PAIRS)
  ) u_funnel (
    .clk(gated_clk),
    .reset_n(reset_n),
    .hd_valid(hd_valid),
    .hd_first(hd_first),
    .hd_node(hd_node),
    .hd_bits(hd_bits),
    .hd_mask(hd_mask),
    .slot_base(write_base),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .busy(funnel_busy)
  );

  // banks
  ldpc_sram_2p u_bank_even (
    .clk(clk),
    .register_clk(gated_clk),
    .reset_n(reset_n),
    .halt(halt),
    .write_enable(write_enable[0]),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .write_mask(write_mask[0]),
    .read_enable(read_issue && !read_bank),
    .read_address(read_address),
    .read_data(read_data[0]),
    .bist_enable(bist_enable),
    .bist_port_a(bist_port_a),
    .bist_port_b(bist_port_b),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data_one(bist_data_one),
    .bist_fail(bist_fail[0])
  );

  ldpc_sram_2p u_bank_odd (
    .clk(clk),
    .register_clk(gated_clk),
    .reset_n(reset_n),
    .halt(halt),
    .write_enable(write_enable[1]),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .write_mask(write_mask[1]),
    .read_enable(read_issue && read_bank),
    .read_address(read_address),
    .read_data(read_data[1]),
    .bist_enable(bist_enable),
    .bist_port_a(bist_port_a),
    .bist_port_b(bist_port_b),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data_one(bist_data_one),
    .bist_fail(bist_fail[1])
  );

  // slot reservation and commit
  assign release_slot = issue_next && read_beat == LAST_BEAT;
  assign committed_next = committed + {4'd0, ob_commit} - {4'd0, release_slot};
  assign reserved_next = ob_reserve || (reserved && !ob_commit);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      committed <= '0;
      reserved <= 1'b0;
      write_slot <= '0;
      slot_fail <= '0;
      ob_slot_free <= 1'b0;
    end else begin
      committed <= committed_next;
      reserved <= reserved_next;
      if (ob_commit) begin
        slot_fail[write_slot] <= ob_fail;
        write_slot <= write_slot == LAST_SLOT ? 4'd0 : write_slot + 4'd1;
      end
      ob_slot_free <= !halt && committed_next + {4'd0, reserved_next} < SLOTS;
    end
  end

  assign frame_count = committed;

  // The output flops load when the deframer takes the beat or when they are
  // empty; dec_ready drives this enable directly, as a registered copy
  // would present a taken beat a second time.
  assign port_load = dec_ready || !dec_valid;
  assign pop = port_load && skid_count != 3'd0;

  // Reads are issued while the skid buffer and the reads in flight fit its
  // depth. The count leaves out this cycle's pop, so that dec_ready reaches
  // only the port flops and the skid buffer's read side.
  assign occupancy = skid_count + {2'd0, read_issue} + {2'd0, output_stage_valid} + {2'd0, register_stage_valid};
  assign issue_next = committed != 5'd0 && !halt && occupancy < 3'(DEPTH);

  // fail flag of the frame being read
  always_comb begin
    read_slot_fail = 1'b0;
    for (int slot = 0; slot < int'(SLOTS); slot++) begin
      if (read_slot == 4'(slot)) begin
        read_slot_fail = slot_fail[slot];
      end
    end
  end

  // read issue
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issue <= 1'b0;
      read_bank <= 1'b0;
      read_address <= '0;
      read_last <= 1'b0;
      read_frame_fail <= 1'b0;
      read_beat <= '0;
      read_slot <= '0;
    end else begin
      read_issue <= issue_next;
      if (issue_next) begin
        read_bank <= read_beat[0];
        read_address <= read_base + {3'd0, read_beat[5:1]};
        read_last <= read_beat == LAST_BEAT;
        read_frame_fail <= read_slot_fail;
        if (read_beat == LAST_BEAT) begin
          read_beat <= '0;
          read_slot <= read_slot == LAST_SLOT ? 4'd0 : read_slot + 4'd1;
        end else begin
          read_beat <= read_beat + 6'd1;
        end
      end
    end
  end

  // read pipeline: macro output, then read register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_stage_valid <= 1'b0;
      output_stage_bank <= 1'b0;
      output_stage_last <= 1'b0;
      output_stage_fail <= 1'b0;
      register_stage_valid <= 1'b0;
      register_stage_bank <= 1'b0;
      register_stage_last <= 1'b0;
      register_stage_fail <= 1'b0;
    end else begin
      output_stage_valid <= read_issue;
      output_stage_bank <= read_bank;
      output_stage_last <= read_last;
      output_stage_fail <= read_frame_fail;
      register_stage_valid <= output_stage_valid;
      register_stage_bank <= output_stage_bank;
      register_stage_last <= output_stage_last;
      register_stage_fail <= output_stage_fail;
    end
  end

  assign register_stage_data = register_stage_bank ? read_data[1] : read_data[0];

  // skid buffer behind the output flops
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skid_entry <= '0;
      skid_count <= '0;
      skid_write <= '0;
      skid_read <= '0;
    end else begin
      if (register_stage_valid) begin
        skid_entry[skid_write] <= {register_stage_fail, register_stage_last, register_stage_data};
        skid_write <= skid_write == 3'(DEPTH - 1) ? 3'd0 : skid_write + 3'd1;
      end
      if (pop) begin
        skid_read <= skid_read == 3'(DEPTH - 1) ? 3'd0 : skid_read + 3'd1;
      end
      skid_count <= skid_count + {2'd0, register_stage_valid} - {2'd0, pop};
    end
  end

  always_comb begin
    skid_head = skid_entry[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (skid_read == 3'(entry)) begin
        skid_head = skid_entry[entry];
      end
    end
  end

  // output flops beside the pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dec_valid <= 1'b0;
      dec_data <= '0;
      dec_last <= 1'b0;
      dec_fail <= 1'b0;
    end else if (port_load) begin
      dec_valid <= skid_count != 3'd0 && !halt;
      dec_data <= skid_head[31:0];
      dec_last <= skid_head[32];
      dec_fail <= skid_head[33];
    end
  end

  // A commit follows a reservation, and the skid buffer never overflows.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !ob_commit || reserved);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !ob_reserve || ob_slot_free);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) occupancy <= 3'(DEPTH));

endmodule
