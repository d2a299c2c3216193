// Output word funnel

module ldpc_output_funnel #(
  parameter int PAIRS = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             hd_valid,
  input  logic             hd_first,
  input  logic [10:0]      hd_node,
  input  logic [PAIRS-1:0] hd_bits,
  input  logic [PAIRS-1:0] hd_mask,
  input  logic [7:0]       slot_base,
  output logic [1:0]       write_enable,
  output logic [1:0][7:0]  write_address,
  output logic [1:0][31:0] write_data,
  output logic [1:0][31:0] write_mask,
  output logic             busy
);

  // Nodes are laid out as 34 words of 32 bits; node 1056 is followed by 31
  // empty positions, so a pass always covers 1088 positions.
  localparam logic [10:0] NODES = 11'd1057;
  localparam logic [10:0] SPAN = 11'd1088;
  localparam logic [6:0] GAP = 7'd31;

  logic [31:0] current;
  logic [4:0] head_offset;
  logic head_pending;
  logic [10:0] total;
  logic [1:0] hold_valid;
  logic [1:0][7:0] hold_address;
  logic [1:0][31:0] hold_data;
  logic [1:0][31:0] hold_mask;

  logic [4:0] offset;
  logic [5:0] word_base;
  logic [6:0] lane_count;
  logic [10:0] split;
  logic wraps;
  logic [PAIRS-1:0] before_wrap;
  logic [PAIRS-1:0] after_wrap;
  logic [127:0] spread_before;
  logic [127:0] spread_after;
  logic [127:0] combined;
  logic [6:0] end_position;
  logic [1:0] complete_count;
  logic [10:0] total_next;
  logic [4:0] head_offset_now;
  logic head_pending_now;
  logic tail;
  logic [31:0] low_mask;
  logic [3:0] candidate_valid;
  logic [3:0][5:0] candidate_word;
  logic [3:0][7:0] candidate_address;
  logic [3:0][31:0] candidate_data;
  logic [3:0][31:0] candidate_mask;
  logic [1:0] overflow;

  assign offset = hd_node[4:0];
  assign word_base = hd_node[10:5];

  // lanes that carry new nodes
  always_comb begin
    lane_count = '0;
    for (int lane = 0; lane < PAIRS; lane++) begin
      lane_count = lane_count + {6'd0, hd_mask[lane]};
    end
  end

  // lanes before and after node 1056
  assign split = NODES - hd_node;
  assign wraps = {4'd0, lane_count} >= split;

  always_comb begin
    for (int lane = 0; lane < PAIRS; lane++) begin
      before_wrap[lane] = hd_mask[lane] && 11'(lane) < split;
      after_wrap[lane] = hd_mask[lane] && 11'(lane) >= split;
    end
  end

  // place the window's bits at their positions from the start of its first word
  assign spread_before = {{(128 - PAIRS){1'b0}}, hd_bits & before_wrap} << offset;
  assign spread_after = {{(128 - PAIRS){1'b0}}, hd_bits & after_wrap} << ({2'd0, offset} + GAP);
  assign combined = spread_before | spread_after | {96'd0, hd_first ? 32'd0 : current};
  assign end_position = {2'd0, offset} + lane_count + (wraps ? GAP : 7'd0);
  assign complete_count = end_position[6:5];

  // pass end and head word
  assign total_next = (hd_first ? 11'd0 : total) + {4'd0, lane_count} + (wraps ? 11'd31 : 11'd0);
  assign head_offset_now = hd_first ? offset : head_offset;
  assign head_pending_now = hd_first ? offset != 5'd0 : head_pending;
  assign tail = total_next == SPAN && head_offset_now != 5'd0;
  assign low_mask = (32'd1 << head_offset_now) - 32'd1;

  // Up to three words complete in one cycle, and the head word's low part
  // may follow them at the end of the pass.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      candidate_valid[index] = hd_valid && (index < int'(complete_count) || (tail && index == int'(complete_count)));
      candidate_word[index] = word_base + 6'(index) >= 6'd34 ? word_base + 6'(index) - 6'd34 : word_base + 6'(index);
      candidate_address[index] = slot_base + {3'd0, candidate_word[index][5:1]};
      candidate_data[index] = combined[32 * index +: 32];
      if (tail && index == int'(complete_count)) begin
        candidate_mask[index] = low_mask;
      end else if (index == 0 && head_pending_now) begin
        candidate_mask[index] = ~low_mask;
      end else begin
        candidate_mask[index] = 32'hFFFF_FFFF;
      end
    end
  end

  // accumulator
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      current <= '0;
      head_offset <= '0;
      head_pending <= 1'b0;
      total <= '0;
    end else if (hd_valid) begin
      current <= combined[32 * complete_count +: 32];
      head_offset <= head_offset_now;
      head_pending <= head_pending_now && complete_count == 2'd0;
      total <= total_next;
    end
  end

  // Consecutive words alternate between the banks, so a bank takes at most
  // two candidates in a cycle: it writes one and holds the other.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [1:0] first;
    logic [1:0] second;

    assign first = word_base[0] == 1'(bank) ? 2'd0 : 2'd1;
    assign second = first + 2'd2;
    assign overflow[bank] = hold_valid[bank] && candidate_valid[second];

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        write_enable[bank] <= 1'b0;
        write_address[bank] <= '0;
        write_data[bank] <= '0;
        write_mask[bank] <= '0;
        hold_valid[bank] <= 1'b0;
        hold_address[bank] <= '0;
        hold_data[bank] <= '0;
        hold_mask[bank] <= '0;
      end else if (hold_valid[bank]) begin
        write_enable[bank] <= 1'b1;
        write_address[bank] <= hold_address[bank];
        write_data[bank] <= hold_data[bank];
        write_mask[bank] <= hold_mask[bank];
        hold_valid[bank] <= candidate_valid[first];
        hold_address[bank] <= candidate_address[first];
        hold_data[bank] <= candidate_data[first];
        hold_mask[bank] <= candidate_mask[first];
      end else begin
        write_enable[bank] <= candidate_valid[first];
        write_address[bank] <= candidate_address[first];
        write_data[bank] <= candidate_data[first];
        write_mask[bank] <= candidate_mask[first];
        hold_valid[bank] <= candidate_valid[second];
        hold_address[bank] <= candidate_address[second];
        hold_data[bank] <= candidate_data[second];
        hold_mask[bank] <= candidate_mask[second];
      end
    end
  end

  assign busy = hold_valid != 2'd0 || write_enable != 2'd0;

  // at most one write per bank per cycle: a full holding register never meets two new words
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) overflow == 2'd0);

endmodule
