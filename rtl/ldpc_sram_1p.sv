// Single-port SRAM wrapper

module ldpc_sram_1p (
  input  logic        clk,
  input  logic        register_clk,
  input  logic        reset_n,
  input  logic        halt,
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
  logic halt_stage;
  logic bist_enable_stage;
  logic bist_select;
  logic bist_write_stage;
  logic bist_read_stage;
  logic [5:0] bist_address_stage;
  logic bist_data_one_stage;
  logic memory_access;
  logic access;

  // Halt and the BIST port controls come from the west end of the die and
  // are registered here beside the macro, as in the two-port wrapper. The
  // BIST sweeps 256 addresses, and this macro takes the first 64 of them.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      halt_stage <= 1'b0;
      bist_enable_stage <= 1'b0;
      bist_select <= 1'b0;
      bist_write_stage <= 1'b0;
      bist_read_stage <= 1'b0;
      bist_address_stage <= '0;
      bist_data_one_stage <= 1'b0;
    end else begin
      halt_stage <= halt;
      bist_enable_stage <= bist_enable;
      bist_select <= bist_port_a && bist_address[7:6] == 2'b00;
      bist_write_stage <= bist_write;
      bist_read_stage <= bist_read;
      bist_address_stage <= bist_address[5:0];
      bist_data_one_stage <= bist_data_one;
    end
  end

  assign memory_access = enable && !halt_stage;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_access),
    .A_WEN(write),
    .A_REN(!write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable_stage),
    .A_BIST_MEN(bist_select),
    .A_BIST_WEN(bist_write_stage),
    .A_BIST_REN(bist_read_stage),
    .A_BIST_ADDR(bist_address_stage),
    .A_BIST_DIN({64{bist_data_one_stage}}),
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
    .read_a(bist_enable_stage && bist_select && bist_read_stage),
    .read_b(1'b0),
    .expect_one(bist_data_one_stage),
    .data_a(read_data),
    .data_b(64'd0),
    .fail(bist_fail)
  );

  // no access at the pins in the cycle before, of and after a change of BIST_EN
  assign access = memory_access || bist_select;

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) bist_enable_stage != $past(bist_enable_stage) || $past(bist_enable_stage) != $past(bist_enable_stage, 2) |-> !access && !$past(access));

endmodule
