// Decoder core

module ldpc_core
  import ldpc_pkg::*;
(
  input  logic clk,
  input  logic rst_core_n,
  input  logic scan_mode,

  // frame source
  input  logic src_frame_ready,
  output logic src_start,
  output logic src_restore,
  input  logic beat_valid,
  input  logic [127:0] beat_data,
  output logic beat_ready,

  // output buffer
  input  logic ob_slot_free,
  output logic ob_reserve,
  output logic hd_valid,
  output logic hd_first,
  output logic [10:0] hd_node,
  output logic [PAIRS-1:0] hd_bits,
  output logic [PAIRS-1:0] hd_mask,
  output logic ob_commit,
  output logic ob_fail,
  output logic [7:0] ob_iterations,
  output logic [7:0] ob_passes,

  // configuration
  input  logic cfg_hold,
  input  logic [5:0] cfg_limit,
  input  logic [5:0] cfg_bf_threshold,
  input  logic [9:0] cfg_t1,
  input  logic [9:0] cfg_t2,
  input  logic [9:0] cfg_t3,
  input  logic [7*8-1:0] cfg_levels,

  // memory test quiescing
  input  logic halt_req,
  output logic halted,

  // status
  output logic busy,
  output logic [7:0] max_pass_cycles
);

  localparam logic [PAIRS-1:0] LAST_MASK = {PAIRS{1'b1}} >> (PAIRS - LAST_LANES);

  // rings
  logic [NODES-1:0][VALUE_WIDTH-1:0] variable_value;
  logic [NODES-1:0][VALUE_WIDTH-1:0] check_value;
  logic ring_shift;

  // load
  logic load_abort;
  logic load_shift;
  logic load_last_block;
  logic [PAIRS-1:0][VALUE_WIDTH-1:0] load_block;
  logic [PAIRS-1:0] load_enable;

  // pass control
  logic tap_valid;
  logic pass_variable;
  logic pass_soft;
  logic check_enable;
  logic check_write;
  logic variable_enable;
  logic [PAIRS-1:0] variable_write;
  logic adapt_valid;
  logic adapt_first;
  logic adapt_last;
  logic config_load;
  logic [LEVEL_COUNT-1:0][LEVEL_WIDTH-1:0] levels;
  logic signed [BF_LIMIT_WIDTH-1:0] bf_limit;
  logic signed [THRESHOLD_WIDTH-1:0] threshold_strong;
  logic signed [THRESHOLD_WIDTH-1:0] threshold_weak;
  logic signed [THRESHOLD_WIDTH-1:0] threshold_maintain;

  // lanes
  logic [ZONE_SUM_BITS-1:0] lane_zone_sum [PAIRS];
  logic check_clk;
  logic variable_clk;
  logic [PAIRS-1:0] unsatisfied;
  logic [PAIRS-1:0][VALUE_WIDTH-1:0] check_result;
  logic [PAIRS-1:0][VALUE_WIDTH-1:0] variable_result;
  logic [PAIRS-1:0][THRESHOLD_WIDTH-1:0] flipping;
  logic [PAIRS-1:0] flipped;

  ldpc_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_core_n),
    .src_frame_ready(src_frame_ready),
    .src_start(src_start),
    .src_restore(src_restore),
    .load_shift(load_shift),
    .load_last_block(load_last_block),
    .load_abort(load_abort),
    .ob_slot_free(ob_slot_free),
    .ob_reserve(ob_reserve),
    .hd_valid(hd_valid),
    .hd_first(hd_first),
    .hd_node(hd_node),
    .hd_mask(hd_mask),
    .ob_commit(ob_commit),
    .ob_fail(ob_fail),
    .ob_iterations(ob_iterations),
    .ob_passes(ob_passes),
    .cfg_hold(cfg_hold),
    .cfg_limit(cfg_limit),
    .cfg_bf_threshold(cfg_bf_threshold),
    .cfg_levels(cfg_levels),
    .config_load(config_load),
    .levels(levels),
    .bf_limit(bf_limit),
    .halt_req(halt_req),
    .halted(halted),
    .busy(busy),
    .max_pass_cycles(max_pass_cycles),
    .ring_shift(ring_shift),
    .tap_valid(tap_valid),
    .pass_variable(pass_variable),
    .pass_soft(pass_soft),
    .check_enable(check_enable),
    .check_write(check_write),
    .variable_enable(variable_enable),
    .variable_write(variable_write),
    .adapt_valid(adapt_valid),
    .adapt_first(adapt_first),
    .adapt_last(adapt_last),
    .unsatisfied(unsatisfied)
  );

  ldpc_load_funnel u_load_funnel (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .start(src_start),
    .abort(load_abort),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ready(beat_ready),
    .shift(load_shift),
    .last_block(load_last_block),
    .block(load_block)
  );

  // last block fills only the lanes still missing
  assign load_enable = {PAIRS{load_shift}} & (load_last_block ? LAST_MASK : '1);

  ldpc_variable_ring u_variable_ring (
    .clk(clk),
    .scan_mode(scan_mode),
    .shift(ring_shift),
    .load_enable(load_enable),
    .load_value(load_block),
    .write_enable(variable_write),
    .write_value(variable_result),
    .value(variable_value)
  );

  ldpc_check_ring u_check_ring (
    .clk(clk),
    .scan_mode(scan_mode),
    .shift(ring_shift),
    .write_enable({PAIRS{check_write}}),
    .write_value(check_result),
    .value(check_value)
  );

  // zone sums, registered inside each zone
  for (genvar zone = 0; zone < ZONE_COUNT; zone++) begin : g_zone
    localparam int WIDTH = zone_width(zone);
    localparam int OFFSET = zone_offset(zone);
    logic [PAIRS-1:0][WIDTH-1:0] sum;

    ldpc_zone_sum #(
      .ZONE(zone)
    ) u_zone_sum (
      .clk(clk),
      .scan_mode(scan_mode),
      .enable(tap_valid),
      .variable_pass(pass_variable),
      .variable_value(variable_value),
      .check_value(check_value),
      .sum(sum)
    );

    for (genvar lane = 0; lane < PAIRS; lane++) begin : g_lane
      assign lane_zone_sum[lane][OFFSET +: WIDTH] = sum[lane];
    end
  end

  // lane units
  ldpc_clock_gate u_check_update_gate (
    .clk(clk),
    .enable(check_enable),
    .scan_mode(scan_mode),
    .gated_clk(check_clk)
  );

  ldpc_clock_gate u_variable_update_gate (
    .clk(clk),
    .enable(variable_enable),
    .scan_mode(scan_mode),
    .gated_clk(variable_clk)
  );

  for (genvar lane = 0; lane < PAIRS; lane++) begin : g_lane
    ldpc_check_update u_check_update (
      .clk(check_clk),
      .soft_mode(pass_soft),
      .levels(levels),
      .zone_sum(lane_zone_sum[lane]),
      .unsatisfied(unsatisfied[lane]),
      .check_value(check_result[lane])
    );

    ldpc_variable_update u_variable_update (
      .clk(variable_clk),
      .soft_mode(pass_soft),
      .bf_limit(bf_limit),
      .threshold_strong(threshold_strong),
      .threshold_weak(threshold_weak),
      .threshold_maintain(threshold_maintain),
      .zone_sum(lane_zone_sum[lane]),
      .own_reliability(variable_value[stage_position(2, lane)][RELIABILITY_WIDTH-1:0]),
      .own_value(variable_value[stage_position(3, lane)]),
      .flipping(flipping[lane]),
      .flipped(flipped[lane]),
      .variable_value(variable_result[lane])
    );

    assign hd_bits[lane] = variable_value[lane][VALUE_WIDTH-1];
  end

  ldpc_threshold_adapt u_threshold_adapt (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .load(config_load),
    .initial_strong(cfg_t1),
    .initial_weak(cfg_t2),
    .initial_maintain(cfg_t3),
    .valid(adapt_valid),
    .first(adapt_first),
    .last(adapt_last),
    .flipping(flipping),
    .flipped(flipped),
    .threshold_strong(threshold_strong),
    .threshold_weak(threshold_weak),
    .threshold_maintain(threshold_maintain)
  );

endmodule
