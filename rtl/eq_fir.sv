// Complex FIR with one multiply-accumulate lane per six taps.
module eq_fir #(
  parameter  int TAPS  = 24,
  localparam int LANES = (TAPS + 5) / 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  rd_valid,
  input  logic [2:0]            rd_group,
  // The rounding to 14 bits leaves the nine low weight bits unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*48-1:0]   rd_weight,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*20-1:0]   rd_x,

  output logic                  y_valid,
  output logic [11:0]           y_i,
  output logic [11:0]           y_q
);

  localparam int PROD_W = 25;
  localparam int ACC_W  = PROD_W + 3;
  localparam int SUM_W  = PROD_W + $clog2(6 * LANES);

  // Round half up to 14 bits from weight bits 23:9. Only +8192 can overflow.
  function automatic logic signed [13:0] round_weight(input logic [14:0] upper);
    logic signed [14:0] rounded;
    rounded = $signed({upper[14], upper[14:1]}) + $signed({14'd0, upper[0]});
    if (rounded > 15'sd8191)
      return 14'sd8191;
    return rounded[13:0];
  endfunction

  logic              coef_valid;
  logic [2:0]        coef_group;
  logic              prod_valid;
  logic [2:0]        prod_group;
  logic              sum_start;

  logic signed [13:0]        coef_re   [LANES];
  logic signed [13:0]        coef_im   [LANES];
  logic signed [9:0]         sample_i  [LANES];
  logic signed [9:0]         sample_q  [LANES];
  logic signed [PROD_W-1:0]  prod_re   [LANES];
  logic signed [PROD_W-1:0]  prod_im   [LANES];
  logic signed [ACC_W-1:0]   acc_re    [LANES];
  logic signed [ACC_W-1:0]   acc_im    [LANES];

  logic signed [SUM_W-1:0]     total_re;
  logic signed [SUM_W-1:0]     total_im;
  logic signed [SUM_W-12:0]    scaled_re;
  logic signed [SUM_W-12:0]    scaled_im;

  // PIPELINE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_group <= '0;
      prod_valid <= 1'b0;
      prod_group <= '0;
      sum_start  <= 1'b0;
    end else begin
      coef_valid <= rd_valid;
      coef_group <= rd_group;
      prod_valid <= coef_valid;
      prod_group <= coef_group;
      sum_start  <= prod_valid && (prod_group == 3'd5);
    end
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [23:0] term_rr;
    logic signed [23:0] term_qq;
    logic signed [23:0] term_rq;
    logic signed [23:0] term_qr;

    assign term_rr = coef_re[l] * sample_i[l];
    assign term_qq = coef_im[l] * sample_q[l];
    assign term_rq = coef_re[l] * sample_q[l];
    assign term_qr = coef_im[l] * sample_i[l];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_re[l]  <= '0;
        coef_im[l]  <= '0;
        sample_i[l] <= '0;
        sample_q[l] <= '0;
        prod_re[l]  <= '0;
        prod_im[l]  <= '0;
        acc_re[l]   <= '0;
        acc_im[l]   <= '0;
      end else begin
        // weight and sample read
        coef_re[l]  <= round_weight(rd_weight[48*l+9 +: 15]);
        coef_im[l]  <= round_weight(rd_weight[48*l+33 +: 15]);
        sample_i[l] <= rd_x[20*l +: 10];
        sample_q[l] <= rd_x[20*l+10 +: 10];

        // conj(v) * x
        prod_re[l] <= PROD_W'(term_rr) + PROD_W'(term_qq);
        prod_im[l] <= PROD_W'(term_rq) - PROD_W'(term_qr);

        // accumulate
        if (prod_valid && prod_group == 3'd0) begin
          acc_re[l] <= ACC_W'(prod_re[l]);
          acc_im[l] <= ACC_W'(prod_im[l]);
        end else begin
          acc_re[l] <= acc_re[l] + ACC_W'(prod_re[l]);
          acc_im[l] <= acc_im[l] + ACC_W'(prod_im[l]);
        end
      end
    end
  end

  // LANE SUM, ROUND AND SATURATE
  // The rounding constant enters the lane adder tree to keep this in one cycle.
  always_comb begin
    total_re = SUM_W'(1024);
    total_im = SUM_W'(1024);
    for (int l = 0; l < LANES; l++) begin
      total_re = total_re + SUM_W'(acc_re[l]);
      total_im = total_im + SUM_W'(acc_im[l]);
    end
  end

  assign scaled_re = total_re[SUM_W-1:11];
  assign scaled_im = total_im[SUM_W-1:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_i     <= '0;
      y_q     <= '0;
    end else begin
      y_valid <= sum_start;
      if (sum_start) begin
        if (scaled_re > (SUM_W-11)'(2047))
          y_i <= 12'h7FF;
        else if (scaled_re < -(SUM_W-11)'(2048))
          y_i <= 12'h800;
        else
          y_i <= scaled_re[11:0];

        if (scaled_im > (SUM_W-11)'(2047))
          y_q <= 12'h7FF;
        else if (scaled_im < -(SUM_W-11)'(2048))
          y_q <= 12'h800;
        else
          y_q <= scaled_im[11:0];
      end
    end
  end

endmodule
