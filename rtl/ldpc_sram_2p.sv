// Two-port SRAM wrapper

module ldpc_sram_2p (
  input  logic        clk,
  input  logic        register_clk,
  input  logic        reset_n,
  input  logic        halt,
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
  logic halt_stage;
  logic bist_enable_stage;
  logic bist_port_a_stage;
  logic bist_port_b_stage;
  logic bist_write_stage;
  logic bist_read_stage;
  logic [7:0] bist_address_stage;
  logic bist_data_one_stage;
  logic write_access;
  logic read_access;
  logic access;

  // Halt and the BIST port controls come from the west end of the die and
  // are registered here beside the macro. Halt gates the macro enables one
  // cycle later than the rest of the unit. The extra access is harmless,
  // because every frame is discarded once halt rises, and BIST_EN changes
  // many cycles after the units have stopped.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      halt_stage <= 1'b0;
      bist_enable_stage <= 1'b0;
      bist_port_a_stage <= 1'b0;
      bist_port_b_stage <= 1'b0;
      bist_write_stage <= 1'b0;
      bist_read_stage <= 1'b0;
      bist_address_stage <= '0;
      bist_data_one_stage <= 1'b0;
    end else begin
      halt_stage <= halt;
      bist_enable_stage <= bist_enable;
      bist_port_a_stage <= bist_port_a;
      bist_port_b_stage <= bist_port_b;
      bist_write_stage <= bist_write;
      bist_read_stage <= bist_read;
      bist_address_stage <= bist_address;
      bist_data_one_stage <= bist_data_one;
    end
  end

  assign write_access = write_enable && !halt_stage;
  assign read_access = read_enable && !halt_stage;
  assign bist_data = {32{bist_data_one_stage}};

  // Port A writes and port B reads in use; both ports take the BIST port.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_access),
    .A_WEN(write_access),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(write_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable_stage),
    .A_BIST_MEN(bist_port_a_stage),
    .A_BIST_WEN(bist_write_stage),
    .A_BIST_REN(bist_read_stage),
    .A_BIST_ADDR(bist_address_stage),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM(32'hFFFF_FFFF),
    .B_CLK(clk),
    .B_MEN(read_access),
    .B_WEN(1'b0),
    .B_REN(read_access),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(32'd0),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_enable_stage),
    .B_BIST_MEN(bist_port_b_stage),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_read_stage),
    .B_BIST_ADDR(bist_address_stage),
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
    .read_a(bist_enable_stage && bist_port_a_stage && bist_read_stage),
    .read_b(bist_enable_stage && bist_port_b_stage && bist_read_stage),
    .expect_one(bist_data_one_stage),
    .data_a(a_read_data),
    .data_b(read_data),
    .fail(bist_fail)
  );

  // no access at the pins in the cycle before, of and after a change of BIST_EN
  assign access = write_access || read_access || bist_port_a_stage || bist_port_b_stage;

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) bist_enable_stage != $past(bist_enable_stage) || $past(bist_enable_stage) != $past(bist_enable_stage, 2) |-> !access && !$past(access));

endmodule
