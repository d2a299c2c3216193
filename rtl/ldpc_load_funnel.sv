// Load funnel

module ldpc_load_funnel
  import ldpc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic start,
  input  logic abort,
  input  logic beat_valid,
  input  logic [BEAT_LLRS*VALUE_WIDTH-1:0] beat_data,
  output logic beat_ready,
  output logic shift,
  output logic last_block,
  output logic [PAIRS-1:0][VALUE_WIDTH-1:0] block
);

  localparam int SLOTS = PAIRS + BEAT_LLRS - 1;
  localparam int COUNT_BITS = bits_for(SLOTS);
  localparam int BEAT_BITS = bits_for(FRAME_BEATS);
  localparam int SHIFT_BITS = bits_for(TAP_CYCLES);
  localparam int OFFSET_BITS = bits_for(PAIRS - 1);

  logic active;
  logic [COUNT_BITS-1:0] count;
  logic [BEAT_BITS-1:0] beats;
  logic [SHIFT_BITS-1:0] shifts;
  logic [OFFSET_BITS-1:0] offset;
  logic [SLOTS-1:0][VALUE_WIDTH-1:0] slot;

  logic accept;
  logic active_next;
  logic [COUNT_BITS-1:0] count_next;
  logic [BEAT_BITS-1:0] beats_next;
  logic [SHIFT_BITS-1:0] shifts_next;
  logic [COUNT_BITS-1:0] incoming;
  logic [COUNT_BITS-1:0] remaining;
  logic shift_next;
  logic last_block_next;
  logic [SLOTS-1:0][VALUE_WIDTH-1:0] placed;
  logic [SLOTS-1:0] placed_mask;
  logic [SLOTS-1:0][VALUE_WIDTH-1:0] slot_next;
  logic slot_enable;
  logic slot_clk;

  assign accept = beat_valid && beat_ready;

  // count the LLRs held after this cycle
  always_comb begin
    incoming = beats == BEAT_BITS'(FRAME_BEATS - 1) ? COUNT_BITS'(LAST_BEAT_LLRS) : COUNT_BITS'(BEAT_LLRS);
    remaining = shift ? (last_block ? '0 : count - COUNT_BITS'(PAIRS)) : count;
    count_next = start || abort ? '0 : remaining + (accept ? incoming : '0);
    beats_next = start ? '0 : beats + BEAT_BITS'(accept);
    shifts_next = start ? '0 : shifts + SHIFT_BITS'(shift);
    active_next = !abort && (start || (active && !(shift && last_block)));
  end

  // A block leaves when P LLRs are held, or the last partial block once
  // every beat is in. Readiness is registered, so it assumes that a held
  // block leaves in the next cycle, which the ring never refuses.
  always_comb begin
    shift_next = active_next && (count_next >= COUNT_BITS'(PAIRS) || (beats_next == BEAT_BITS'(FRAME_BEATS) && count_next != '0));
    last_block_next = active_next && count_next < COUNT_BITS'(PAIRS);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      beats <= '0;
      shifts <= '0;
      offset <= '0;
      shift <= 1'b0;
      last_block <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      active <= active_next;
      count <= count_next;
      beats <= beats_next;
      shifts <= shifts_next;
      offset <= OFFSET_BITS'(count_next >= COUNT_BITS'(PAIRS) ? count_next - COUNT_BITS'(PAIRS) : count_next);
      shift <= shift_next;
      last_block <= last_block_next;
      beat_ready <= active_next && beats_next < BEAT_BITS'(FRAME_BEATS) && count_next <= COUNT_BITS'(2 * PAIRS - 1);
    end
  end

  // place the beat behind the LLRs still held
  always_comb begin
    placed = (SLOTS * VALUE_WIDTH)'(beat_data) << (VALUE_WIDTH * offset);
    placed_mask = SLOTS'({BEAT_LLRS{1'b1}}) << offset;
  end

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    if (index + PAIRS < SLOTS) begin : g_refill
      assign slot_next[index] = accept && placed_mask[index] ? placed[index] : (shift ? slot[index + PAIRS] : slot[index]);
    end else begin : g_top
      assign slot_next[index] = accept && placed_mask[index] ? placed[index] : slot[index];
    end
  end

  assign slot_enable = accept || shift;

  ldpc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(slot_enable),
    .scan_mode(scan_mode),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot <= slot_next;
  end

  assign block = slot[PAIRS-1:0];

  // every load makes exactly T shifts
  property shifts_per_load;
    @(posedge clk) disable iff (rst_n !== 1'b1) shift && last_block |-> shifts == SHIFT_BITS'(TAP_CYCLES - 1) && beats == BEAT_BITS'(FRAME_BEATS) && count == COUNT_BITS'(LAST_LANES);
  endproperty
  assert property (shifts_per_load);

  property full_blocks_only;
    @(posedge clk) disable iff (rst_n !== 1'b1) shift && !last_block |-> count >= COUNT_BITS'(PAIRS) && shifts < SHIFT_BITS'(TAP_CYCLES - 1);
  endproperty
  assert property (full_blocks_only);

  property no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1) count <= COUNT_BITS'(SLOTS);
  endproperty
  assert property (no_overflow);

endmodule
