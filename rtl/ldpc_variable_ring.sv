// Variable node ring

module ldpc_variable_ring
  import ldpc_pkg::*;
(
  input  logic clk,
  input  logic scan_mode,
  input  logic shift,
  input  logic [PAIRS-1:0] load_enable,
  input  logic [PAIRS-1:0][VALUE_WIDTH-1:0] load_value,
  input  logic [PAIRS-1:0] write_enable,
  input  logic [PAIRS-1:0][VALUE_WIDTH-1:0] write_value,
  output logic [NODES-1:0][VALUE_WIDTH-1:0] value
);

  localparam int WRITE_FIRST = stage_position(WRITE_STAGE, 0);

  logic shift_clk;
  logic [VALUE_WIDTH-1:0] value_next [NODES];

  ldpc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(shift),
    .scan_mode(scan_mode),
    .gated_clk(shift_clk)
  );

  // load at stage 0, write-back at stage 5, shift elsewhere
  for (genvar position = 0; position < NODES; position++) begin : g_position
    localparam int SOURCE = (position + PAIRS) % NODES;
    if (position < PAIRS) begin : g_load
      assign value_next[position] = load_enable[position] ? load_value[position] : value[SOURCE];
    end else if (position >= WRITE_FIRST && position < WRITE_FIRST + PAIRS) begin : g_write
      assign value_next[position] = write_enable[position - WRITE_FIRST] ? write_value[position - WRITE_FIRST] : value[SOURCE];
    end else begin : g_shift
      assign value_next[position] = value[SOURCE];
    end
  end

  always_ff @(posedge shift_clk) begin
    for (int position = 0; position < NODES; position++) begin
      value[position] <= value_next[position];
    end
  end

endmodule
