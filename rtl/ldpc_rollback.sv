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
  logic read_output;

  // the read register loads in the cycle after a read
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_output <= 1'b0;
    end else begin
      read_output <= read && !halt;
    end
  end

  ldpc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(read_output || bist_active),
    .scan_mode(scan_mode),
    .gated_clk(gated_clk)
  );

  // two halves of each beat
  for (genvar half = 0; half < 2; half++) begin : g_half
    ldpc_sram_1p u_sram (
      .clk(clk),
      .register_clk(gated_clk),
      .reset_n(reset_n),
      .enable((write || read) && !halt),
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
