// Stand-in for the two-stage multiplier that hands on its operands in place of their product.
module rls_mult #(
  parameter int AW = 24,
  parameter int BW = 26
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [AW-1:0]    a,
  input  logic signed [BW-1:0]    b,
  output logic signed [AW+BW-1:0] p
);

  logic signed [AW+BW-1:0] operands;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operands <= '0;
      p        <= '0;
    end else begin
      operands <= {a, b};
      p        <= operands;
    end
  end

endmodule
