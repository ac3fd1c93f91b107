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
  localparam int KW = $clog2(MAX_LEFT + MAX_RIGHT + 1);
  localparam logic signed [OW-1:0] MAX_OUT = OW'((2**(OW-1)) - 1);
  localparam logic signed [OW-1:0] MIN_OUT = -OW'(2**(OW-1));

  logic [7:0]           right;
  logic [7:0]           left;
  logic [KW-1:0]        shift;
  logic signed [WW-1:0] wide;
  logic signed [WW-1:0] window;
  logic signed [OW+1:0] kept;
  logic signed [OW+1:0] rounded;
  logic                 sign;
  logic                 lost;
  logic                 clamp;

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

  // x is placed MAX_LEFT + 1 bits up, so that a left shift by l and a right
  // shift by r are both right shifts of the wide word, by MAX_LEFT - l and
  // MAX_LEFT + r. Either leaves the rounding bit at bit 0.
  assign shift = KW'(8'(MAX_LEFT) + right - left);
  assign wide  = {x, (MAX_LEFT + 1)'(0)};
  assign sign  = x[IW-1];

  // SHIFT
  // Largest step first, so that each step needs fewer bits than the last.
  always_comb begin
    window = wide;
    for (int b = KW - 1; b >= 0; b--) begin
      if (shift[b]) begin
        window = window >>> (2 ** b);
      end
    end
  end

  assign kept = window[OW+1:0];

  // LOST BITS
  // The kept OW + 2 bits hold the shifted word only if every bit from bit
  // OW + 1 of the window up equals the sign.
  always_comb begin
    lost = 1'b0;
    for (int i = OW + 1; i < WW; i++) begin
      if (int'(shift) <= i - OW - 1 && wide[i] != sign) begin
        lost = 1'b1;
      end
    end
  end

  // ROUND AND SATURATE
  assign rounded = (kept >>> 1) + (OW+2)'($signed({1'b0, kept[0]}));
  assign clamp   = lost || (rounded[OW+1:OW-1] != {3{rounded[OW-1]}});
  assign y       = clamp ? (sign ? MIN_OUT : MAX_OUT) : rounded[OW-1:0];

endmodule
