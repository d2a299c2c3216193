// Variable-update lane

module ldpc_variable_update
  import ldpc_pkg::*;
(
  input  logic clk,
  input  logic soft_mode,
  input  logic signed [BF_LIMIT_WIDTH-1:0] bf_limit,
  input  logic signed [THRESHOLD_WIDTH-1:0] threshold_strong,
  input  logic signed [THRESHOLD_WIDTH-1:0] threshold_weak,
  input  logic signed [THRESHOLD_WIDTH-1:0] threshold_maintain,
  input  logic [ZONE_SUM_BITS-1:0] zone_sum,
  input  logic [RELIABILITY_WIDTH-1:0] own_reliability,
  input  logic [VALUE_WIDTH-1:0] own_value,
  output logic signed [THRESHOLD_WIDTH-1:0] flipping,
  output logic flipped,
  output logic [VALUE_WIDTH-1:0] variable_value
);

  localparam logic signed [VALUE_WIDTH-1:0] LEVEL_MINIMUM = -8;
  localparam logic signed [VALUE_WIDTH-1:0] LEVEL_MAXIMUM = 7;

  logic [CHECK_SUM_WIDTH-1:0] zone_total [ZONE_COUNT];
  logic signed [CHECK_SUM_WIDTH-1:0] check_sum_next;
  logic signed [CHECK_SUM_WIDTH-1:0] check_sum;
  logic signed [THRESHOLD_WIDTH-1:0] flipping_next;
  logic [1:0] action_next;
  logic [1:0] action;
  logic own_sign;
  logic signed [VALUE_WIDTH-1:0] level;
  logic signed [VALUE_WIDTH-1:0] level_next;

  // split the zone sums
  for (genvar zone = 0; zone < ZONE_COUNT; zone++) begin : g_zone
    localparam int OFFSET = zone_offset(zone);
    localparam int WIDTH = zone_width(zone);
    assign zone_total[zone] = CHECK_SUM_WIDTH'(zone_sum[OFFSET +: WIDTH]);
  end

  // merge the zones and remove the offset of 8 per tap
  always_comb begin
    check_sum_next = -CHECK_SUM_WIDTH'(8 * DEGREE);
    for (int zone = 0; zone < ZONE_COUNT; zone++) begin
      check_sum_next += zone_total[zone];
    end
  end

  always_ff @(posedge clk) begin
    check_sum <= check_sum_next;
  end

  // flipping function and threshold compare
  always_comb begin
    flipping_next = THRESHOLD_WIDTH'(check_sum) - THRESHOLD_WIDTH'(ALPHA * own_reliability);
    if (!soft_mode) begin
      action_next = check_sum >= CHECK_SUM_WIDTH'(bf_limit) ? ACTION_WEAK_FLIP : ACTION_MAINTAIN;
    end else if (flipping_next >= threshold_strong) begin
      action_next = ACTION_STRONG_FLIP;
    end else if (flipping_next >= threshold_weak) begin
      action_next = ACTION_WEAK_FLIP;
    end else if (flipping_next >= threshold_maintain) begin
      action_next = ACTION_MAINTAIN;
    end else begin
      action_next = ACTION_STRENGTHEN;
    end
  end

  always_ff @(posedge clk) begin
    flipping <= flipping_next;
    action <= action_next;
  end

  assign flipped = action[1];

  // new value from the level u, read where the node now is
  always_comb begin
    own_sign = own_value[VALUE_WIDTH-1];
    level = {own_sign, own_value[RELIABILITY_WIDTH-1:0] ^ {RELIABILITY_WIDTH{own_sign}}};
    case (action)
      ACTION_STRONG_FLIP: level_next = own_sign ? level + 4'sd2 : level - 4'sd2;
      ACTION_WEAK_FLIP: level_next = own_sign ? level + 4'sd1 : level - 4'sd1;
      ACTION_MAINTAIN: level_next = level;
      default: level_next = own_sign ? (level == LEVEL_MINIMUM ? level : level - 4'sd1) : (level == LEVEL_MAXIMUM ? level : level + 4'sd1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (soft_mode) begin
      variable_value <= {level_next[VALUE_WIDTH-1], level_next[RELIABILITY_WIDTH-1:0] ^ {RELIABILITY_WIDTH{level_next[VALUE_WIDTH-1]}}};
    end else begin
      variable_value <= {own_sign ^ flipped, own_value[RELIABILITY_WIDTH-1:0]};
    end
  end

endmodule
