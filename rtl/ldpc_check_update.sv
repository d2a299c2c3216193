// Check-update lane

module ldpc_check_update
  import ldpc_pkg::*;
(
  input  logic clk,
  input  logic soft_mode,
  input  logic [LEVEL_COUNT-1:0][LEVEL_WIDTH-1:0] levels,
  input  logic [ZONE_SUM_BITS-1:0] zone_sum,
  output logic unsatisfied,
  output logic [VALUE_WIDTH-1:0] check_value
);

  logic [ZONE_COUNT-1:0] zone_parity;
  logic [WEIGHT_WIDTH-1:0] zone_weight [ZONE_COUNT];
  logic [WEIGHT_WIDTH-1:0] weight_next;
  logic [WEIGHT_WIDTH-1:0] weight;
  logic parity;
  logic [LEVEL_COUNT-1:0] level_reached;
  logic [RELIABILITY_WIDTH-1:0] quantized_next;
  logic [RELIABILITY_WIDTH-1:0] quantized;
  logic quantized_parity;

  // split the zone sums
  for (genvar zone = 0; zone < ZONE_COUNT; zone++) begin : g_zone
    localparam int OFFSET = zone_offset(zone);
    localparam int WIDTH = zone_width(zone);
    assign zone_parity[zone] = zone_sum[OFFSET + WIDTH - 1];
    assign zone_weight[zone] = WEIGHT_WIDTH'(zone_sum[OFFSET +: WIDTH - 1]);
  end

  // merge the zones
  always_comb begin
    weight_next = '0;
    for (int zone = 0; zone < ZONE_COUNT; zone++) begin
      weight_next += zone_weight[zone];
    end
  end

  always_ff @(posedge clk) begin
    weight <= weight_next;
    parity <= ^zone_parity;
  end

  // The sequencer takes the registered parity, so the frame decision sits one
  // cycle after the merge, away from the zone-sum wires.
  assign unsatisfied = parity;

  // quantize against the levels
  always_comb begin
    quantized_next = '0;
    for (int level = 0; level < LEVEL_COUNT; level++) begin
      level_reached[level] = levels[level] <= weight;
      quantized_next += RELIABILITY_WIDTH'(level_reached[level]);
    end
  end

  always_ff @(posedge clk) begin
    quantized <= soft_mode ? quantized_next : '0;
    quantized_parity <= parity;
  end

  // format: q when unsatisfied, -(q + 1) when satisfied
  always_ff @(posedge clk) begin
    check_value <= {!quantized_parity, quantized ^ {RELIABILITY_WIDTH{!quantized_parity}}};
  end

endmodule
