// Reset synchronizer

module ldpc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  input  logic scan_reset_n,
  output logic reset_n,
  output logic warning_n
);

  logic [STAGES-1:0] stage;

  // Assertion passes through the chain as well as release, so every flop of
  // the domain clears on a clock edge and the other domain sees a clean step.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_in_n};
  end

  // bypass in scan mode
  assign reset_n = scan_mode ? scan_reset_n : stage[STAGES-1];
  assign warning_n = scan_mode ? scan_reset_n : stage[STAGES-2];

endmodule
