// Threshold adaptation

module ldpc_threshold_adapt
  import ldpc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic load,
  input  logic [CONFIG_THRESHOLD_WIDTH-1:0] initial_strong,
  input  logic [CONFIG_THRESHOLD_WIDTH-1:0] initial_weak,
  input  logic [CONFIG_THRESHOLD_WIDTH-1:0] initial_maintain,
  input  logic valid,
  input  logic first,
  input  logic last,
  input  logic [PAIRS-1:0][THRESHOLD_WIDTH-1:0] flipping,
  input  logic [PAIRS-1:0] flipped,
  output logic signed [THRESHOLD_WIDTH-1:0] threshold_strong,
  output logic signed [THRESHOLD_WIDTH-1:0] threshold_weak,
  output logic signed [THRESHOLD_WIDTH-1:0] threshold_maintain
);

  localparam int FAN = 4;
  localparam int LANE_GROUPS = (PAIRS + FAN - 1) / FAN;
  localparam int BLOCKS = (LANE_GROUPS + FAN - 1) / FAN;
  localparam logic signed [THRESHOLD_WIDTH-1:0] MINIMUM = {1'b1, {(THRESHOLD_WIDTH - 1){1'b0}}};

  typedef logic signed [THRESHOLD_WIDTH-1:0] value_t;

  function automatic value_t maximum(input value_t first_value, input value_t second_value);
    return first_value > second_value ? first_value : second_value;
  endfunction

  logic tree_clk;
  logic tree_enable;
  value_t lane_value [LANE_GROUPS * FAN];
  logic [LANE_GROUPS*FAN-1:0] lane_flipped;
  value_t group_maximum [LANE_GROUPS];
  logic [LANE_GROUPS-1:0] group_flipped;
  value_t group_view [BLOCKS * FAN];
  logic [BLOCKS*FAN-1:0] group_view_flipped;
  value_t block_maximum [BLOCKS];
  logic [BLOCKS-1:0] block_flipped;
  logic group_valid;
  logic group_first;
  logic group_last;
  logic block_valid;
  logic block_first;
  logic block_last;
  value_t window_maximum;
  logic window_flipped;
  value_t pass_maximum;
  logic pass_flipped;
  logic pass_done;

  // leave out the lanes that repeat nodes in the last window
  for (genvar lane = 0; lane < LANE_GROUPS * FAN; lane++) begin : g_lane
    if (lane < PAIRS) begin : g_used
      assign lane_value[lane] = last && lane >= LAST_LANES ? MINIMUM : flipping[lane];
      assign lane_flipped[lane] = !(last && lane >= LAST_LANES) && flipped[lane];
    end else begin : g_pad
      assign lane_value[lane] = MINIMUM;
      assign lane_flipped[lane] = 1'b0;
    end
  end

  for (genvar group = 0; group < BLOCKS * FAN; group++) begin : g_group
    if (group < LANE_GROUPS) begin : g_used
      assign group_view[group] = group_maximum[group];
      assign group_view_flipped[group] = group_flipped[group];
    end else begin : g_pad
      assign group_view[group] = MINIMUM;
      assign group_view_flipped[group] = 1'b0;
    end
  end

  assign tree_enable = valid || group_valid;

  ldpc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(tree_enable),
    .scan_mode(scan_mode),
    .gated_clk(tree_clk)
  );

  // largest E in groups of lanes, then in blocks of groups
  always_ff @(posedge tree_clk) begin
    for (int group = 0; group < LANE_GROUPS; group++) begin
      group_maximum[group] <= maximum(maximum(lane_value[FAN*group], lane_value[FAN*group+1]), maximum(lane_value[FAN*group+2], lane_value[FAN*group+3]));
      group_flipped[group] <= |lane_flipped[FAN*group +: FAN];
    end
    for (int block = 0; block < BLOCKS; block++) begin
      block_maximum[block] <= maximum(maximum(group_view[FAN*block], group_view[FAN*block+1]), maximum(group_view[FAN*block+2], group_view[FAN*block+3]));
      block_flipped[block] <= |group_view_flipped[FAN*block +: FAN];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      block_valid <= 1'b0;
      block_first <= 1'b0;
      block_last <= 1'b0;
    end else begin
      group_valid <= valid;
      group_first <= first;
      group_last <= last;
      block_valid <= group_valid;
      block_first <= group_first;
      block_last <= group_last;
    end
  end

  // largest E of the pass so far
  always_comb begin
    window_maximum = block_first ? MINIMUM : pass_maximum;
    window_flipped = !block_first && pass_flipped;
    for (int block = 0; block < BLOCKS; block++) begin
      window_maximum = maximum(window_maximum, block_maximum[block]);
      window_flipped = window_flipped || block_flipped[block];
    end
  end

  // adapt after a pass in which nothing flipped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_maximum <= MINIMUM;
      pass_flipped <= 1'b0;
      pass_done <= 1'b0;
      threshold_strong <= '0;
      threshold_weak <= '0;
      threshold_maintain <= '0;
    end else if (load) begin
      pass_maximum <= MINIMUM;
      pass_flipped <= 1'b0;
      pass_done <= 1'b0;
      threshold_strong <= THRESHOLD_WIDTH'(signed'(initial_strong));
      threshold_weak <= THRESHOLD_WIDTH'(signed'(initial_weak));
      threshold_maintain <= THRESHOLD_WIDTH'(signed'(initial_maintain));
    end else begin
      if (block_valid) begin
        pass_maximum <= window_maximum;
        pass_flipped <= window_flipped;
      end
      pass_done <= block_valid && block_last;
      if (pass_done && !pass_flipped) begin
        threshold_strong <= pass_maximum;
        threshold_weak <= pass_maximum - THRESHOLD_WIDTH'(DELTA);
      end
    end
  end

endmodule
