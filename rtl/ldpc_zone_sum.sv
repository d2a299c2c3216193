// Zone sums of one ring zone

module ldpc_zone_sum
  import ldpc_pkg::*;
#(
  parameter int ZONE = 0
) (
  input  logic clk,
  input  logic scan_mode,
  input  logic enable,
  input  logic variable_pass,
  input  logic [NODES-1:0][VALUE_WIDTH-1:0] variable_value,
  input  logic [NODES-1:0][VALUE_WIDTH-1:0] check_value,
  output logic [PAIRS-1:0][zone_width(ZONE)-1:0] sum
);

  localparam int WIDTH = zone_width(ZONE);

  logic zone_clk;
  logic [WIDTH-1:0] sum_next [PAIRS];

  ldpc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .scan_mode(scan_mode),
    .gated_clk(zone_clk)
  );

  for (genvar lane = 0; lane < PAIRS; lane++) begin : g_lane
    localparam int CHECK_TAPS = zone_tap_count(ZONE, lane, 1'b0);
    localparam int VARIABLE_TAPS = zone_tap_count(ZONE, lane, 1'b1);

    logic [RELIABILITY_WIDTH-1:0] reliability [CHECK_TAPS];
    logic sign [CHECK_TAPS];
    logic [VALUE_WIDTH-1:0] check_tap [VARIABLE_TAPS];
    logic [WIDTH-2:0] reliability_sum;
    logic parity;
    logic [WIDTH-1:0] offset_sum;

    // gather the taps in this zone
    for (genvar index = 0; index < CHECK_TAPS; index++) begin : g_check_tap
      localparam int POSITION = zone_tap_position(ZONE, lane, 1'b0, index);
      assign reliability[index] = variable_value[POSITION][RELIABILITY_WIDTH-1:0];
      assign sign[index] = variable_value[POSITION][VALUE_WIDTH-1];
    end

    for (genvar index = 0; index < VARIABLE_TAPS; index++) begin : g_variable_tap
      localparam int POSITION = zone_tap_position(ZONE, lane, 1'b1, index);
      assign check_tap[index] = check_value[POSITION];
    end

    // add reliabilities and signs for a check pass
    always_comb begin
      reliability_sum = '0;
      parity = 1'b0;
      for (int index = 0; index < CHECK_TAPS; index++) begin
        reliability_sum += (WIDTH - 1)'(reliability[index]);
        parity ^= sign[index];
      end
    end

    // Add effective check values for a variable pass, each offset by 8 so
    // that every term is unsigned. With the sign s of a check value c,
    // e + 8 is c with its sign inverted plus !s.
    always_comb begin
      offset_sum = '0;
      for (int index = 0; index < VARIABLE_TAPS; index++) begin
        offset_sum += WIDTH'({!check_tap[index][VALUE_WIDTH-1], check_tap[index][RELIABILITY_WIDTH-1:0]});
        offset_sum += WIDTH'(!check_tap[index][VALUE_WIDTH-1]);
      end
    end

    assign sum_next[lane] = variable_pass ? offset_sum : {parity, reliability_sum};
  end

  always_ff @(posedge zone_clk) begin
    for (int lane = 0; lane < PAIRS; lane++) begin
      sum[lane] <= sum_next[lane];
    end
  end

endmodule
