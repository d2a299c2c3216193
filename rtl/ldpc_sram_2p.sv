// Two-port SRAM wrapper

module ldpc_sram_2p (
  input  logic        clk,
  input  logic        register_clk,
  input  logic        reset_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_port_a,
  input  logic        bist_port_b,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data_one,
  output logic        bist_fail
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic [31:0] a_read_data;
  logic [31:0] bist_data;
  logic access;

  assign bist_data = {32{bist_data_one}};

  // Port A writes and port B reads in use; both ports take the BIST port.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(write_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_port_a),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM(32'hFFFF_FFFF),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(32'd0),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_enable),
    .B_BIST_MEN(bist_port_b),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_read),
    .B_BIST_ADDR(bist_address),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // read data registers beside the macro pins
  always_ff @(posedge register_clk) begin
    a_read_data <= a_dout;
    read_data <= b_dout;
  end

  // compare
  ldpc_bist_compare #(
    .WIDTH(32)
  ) u_compare (
    .clk(register_clk),
    .reset_n(reset_n),
    .read_a(bist_enable && bist_port_a && bist_read),
    .read_b(bist_enable && bist_port_b && bist_read),
    .expect_one(bist_data_one),
    .data_a(a_read_data),
    .data_b(read_data),
    .fail(bist_fail)
  );

  // no access in the cycle before, of and after a change of BIST_EN
  assign access = write_enable || read_enable || bist_port_a || bist_port_b;

  assert property (@(posedge clk) disable iff (!reset_n) bist_enable != $past(bist_enable) || $past(bist_enable) != $past(bist_enable, 2) |-> !access && !$past(access));

endmodule
