// Rollback buffer

module ldpc_rollback (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_mode,
  input  logic         halt,
  input  logic         bist_active,

  input  logic         write,
  input  logic         read,
  input  logic [5:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  input  logic         bist_enable,
  input  logic         bist_port_a,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic         bist_data_one,
  output logic [1:0]   bist_fail
);

  logic gated_clk;
  logic clock_enable;

  // The read registers load in the cycle after a read, and every cycle of
  // BIST. The gate enable is a register of its own beside the gate, and its
  // BIST part follows the port controls at the macros.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= (read && !halt) || bist_active;
    end
  end

  ldpc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_mode(scan_mode),
    .gated_clk(gated_clk)
  );

  // two halves of each beat
  for (genvar half = 0; half < 2; half++) begin : g_half
    ldpc_sram_1p u_sram (
      .clk(clk),
      .register_clk(gated_clk),
      .reset_n(reset_n),
      .halt(halt),
      .enable(write || read),
      .write(write),
      .address(address),
      .write_data(write_data[64 * half +: 64]),
      .read_data(read_data[64 * half +: 64]),
      .bist_enable(bist_enable),
      .bist_port_a(bist_port_a),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_address(bist_address),
      .bist_data_one(bist_data_one),
      .bist_fail(bist_fail[half])
    );
  end

endmodule
