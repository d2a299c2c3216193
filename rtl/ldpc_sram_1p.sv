// Single-port SRAM wrapper

module ldpc_sram_1p (
  input  logic        clk,
  input  logic        register_clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_port_a,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data_one,
  output logic        bist_fail
);

  logic [63:0] dout;
  logic bist_select;
  logic access;

  // The BIST sweeps 256 addresses; this macro takes the first 64 of them.
  assign bist_select = bist_port_a && bist_address[7:6] == 2'b00;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(!write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_select),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address[5:0]),
    .A_BIST_DIN({64{bist_data_one}}),
    .A_BIST_BM({64{1'b1}})
  );

  // read data register beside the macro pins
  always_ff @(posedge register_clk) begin
    read_data <= dout;
  end

  // compare
  ldpc_bist_compare #(
    .WIDTH(64)
  ) u_compare (
    .clk(register_clk),
    .reset_n(reset_n),
    .read_a(bist_enable && bist_select && bist_read),
    .read_b(1'b0),
    .expect_one(bist_data_one),
    .data_a(read_data),
    .data_b(64'd0),
    .fail(bist_fail)
  );

  // no access in the cycle before, of and after a change of BIST_EN
  assign access = enable || bist_select;

  assert property (@(posedge clk) disable iff (!reset_n) bist_enable != $past(bist_enable) || $past(bist_enable) != $past(bist_enable, 2) |-> !access && !$past(access));

endmodule
