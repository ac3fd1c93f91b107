// Two-stage signed multiplier, split on the B operand.
module rls_mult #(
  parameter int AW = 24,
  parameter int BW = 26
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic signed [AW-1:0] a,
  input  logic signed [BW-1:0] b,
  output logic signed [AW+BW-1:0] p
);

  localparam int LW = BW / 2;
  localparam int HW = BW - LW;

  logic signed [AW+LW:0]   part_low;
  logic signed [AW+HW-1:0] part_high;
  logic signed [LW:0]      b_low;
  logic signed [HW-1:0]    b_high;

  assign b_low  = {1'b0, b[LW-1:0]};
  assign b_high = b[BW-1:LW];

  // PARTIAL PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_low  <= '0;
      part_high <= '0;
    end else begin
      part_low  <= a * b_low;
      part_high <= a * b_high;
    end
  end

  // FINAL SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
    end else begin
      p <= ((AW+BW)'(part_high) <<< LW) + (AW+BW)'(part_low);
    end
  end

endmodule
