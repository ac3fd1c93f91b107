// Rounding shift with saturation: right by s rounded half up, left for s below one.
module rls_shift_round #(
  parameter int IW = 51,
  parameter int OW = 26,
  parameter int SW = 16,
  parameter int MAX_RIGHT = IW,   // larger right shifts act as this one
  parameter int MAX_LEFT  = OW    // larger left shifts act as this one
) (
  input  logic signed [IW-1:0] x,
  input  logic signed [SW-1:0] s,
  output logic signed [OW-1:0] y
);

  localparam int WW = IW + MAX_LEFT + 1;
  localparam logic signed [WW-1:0] MAX_OUT = WW'((2**(OW-1)) - 1);
  localparam logic signed [WW-1:0] MIN_OUT = -WW'(2**(OW-1));

  logic signed [WW-1:0] wide;
  logic signed [IW:0]   quarter;
  logic [7:0]           right;
  logic [7:0]           left;

  // SHIFT AMOUNTS
  // Shifts are clamped: past IW every value rounds to zero and past OW every
  // non-zero value saturates. A caller with a narrower range of s sets the
  // limits lower to save logic.
  always_comb begin
    right = 8'd0;
    left  = 8'd0;
    if (s >= SW'(MAX_RIGHT)) begin
      right = 8'(MAX_RIGHT);
    end else if (s >= 1) begin
      right = 8'(s);
    end else if (s <= -SW'(MAX_LEFT)) begin
      left = 8'(MAX_LEFT);
    end else begin
      left = 8'(-s);
    end
  end

  // SHIFT AND ROUND
  always_comb begin
    if (right != 8'd0) begin
      quarter = (IW+1)'(x >>> (right - 8'd1)) + (IW+1)'(1);
      wide    = WW'(quarter >>> 1);
    end else begin
      quarter = '0;
      wide    = WW'(x) <<< left;
    end
  end

  // SATURATE
  always_comb begin
    if (wide > MAX_OUT) begin
      y = MAX_OUT[OW-1:0];
    end else if (wide < MIN_OUT) begin
      y = MIN_OUT[OW-1:0];
    end else begin
      y = wide[OW-1:0];
    end
  end

endmodule
