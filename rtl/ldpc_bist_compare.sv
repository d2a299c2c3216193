// Memory BIST read compare

module ldpc_bist_compare #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             read_a,
  input  logic             read_b,
  input  logic             expect_one,
  input  logic [WIDTH-1:0] data_a,
  input  logic [WIDTH-1:0] data_b,
  output logic             fail
);

  logic [1:0] check_a;
  logic [1:0] check_b;
  logic [1:0] expected;
  logic [WIDTH-1:0] pattern;
  logic mismatch;

  // follow each read to its data register, two cycles later
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      check_a <= '0;
      check_b <= '0;
      expected <= '0;
    end else begin
      check_a <= {check_a[0], read_a};
      check_b <= {check_b[0], read_b};
      expected <= {expected[0], expect_one};
    end
  end

  // compare
  assign pattern = {WIDTH{expected[1]}};
  assign mismatch = (check_a[1] && data_a != pattern) || (check_b[1] && data_b != pattern);

  // sticky fail flag
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
