// Decision-directed LMS update, one lane per six taps.
module eq_lms #(
  parameter  int TAPS  = 24,
  localparam int LANES = (TAPS + 5) / 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  d_valid,
  input  logic [11:0]           d_i,
  input  logic [11:0]           d_q,
  input  logic [11:0]           y_i,
  input  logic [11:0]           y_q,

  input  logic                  rd_valid,
  input  logic [2:0]            rd_group,
  input  logic [LANES*20-1:0]   rd_x,
  input  logic [4:0]            mu_shift,
  input  logic                  lms_en,
  input  logic                  copy_en,

  output logic [2:0]            wr_group,
  input  logic [LANES*48-1:0]   lms_weight,
  output logic                  lms_we,
  output logic [LANES*48-1:0]   lms_wdata,

  output logic                  copy_rd,
  output logic [2:0]            copy_group,
  output logic                  copy_we
);

  logic signed [12:0]  error_i;
  logic signed [12:0]  error_q;

  logic                x_valid;
  logic [2:0]          x_group;
  logic [4:0]          x_mu;
  logic                x_lms;
  logic                x_copy;

  logic                prod_valid;
  logic [2:0]          prod_group;
  logic [4:0]          prod_mu;
  logic                prod_lms;
  logic                prod_copy;

  logic                step_valid;
  logic [2:0]          step_group;
  logic                step_lms;
  logic                step_copy;

  logic signed [9:0]   sample_i  [LANES];
  logic signed [9:0]   sample_q  [LANES];
  logic signed [23:0]  prod_re   [LANES];
  logic signed [23:0]  prod_im   [LANES];
  logic signed [23:0]  step_re   [LANES];
  logic signed [23:0]  step_im   [LANES];

  // rnd(p, mu) as ceil(floor(2p / 2^mu) / 2), so that mu = 0 needs no special case
  function automatic logic signed [23:0] round_shift(input logic signed [23:0] product,
                                                     input logic [4:0] mu);
    logic signed [24:0] scaled;
    scaled = $signed({product, 1'b0}) >>> mu;
    return scaled[24:1] + {23'd0, scaled[0]};
  endfunction

  function automatic logic [23:0] add_saturate(input logic [23:0] weight,
                                               input logic signed [23:0] step);
    logic signed [24:0] sum;
    sum = $signed({weight[23], weight}) + 25'(step);
    if (sum > 25'sd8388607)
      return 24'h7FFFFF;
    if (sum < -25'sd8388608)
      return 24'h800000;
    return sum[23:0];
  endfunction

  // ERROR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= '0;
      error_q <= '0;
    end else if (d_valid) begin
      error_i <= 13'($signed(d_i)) - 13'($signed(y_i));
      error_q <= 13'($signed(d_q)) - 13'($signed(y_q));
    end
  end

  // PIPELINE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid    <= 1'b0;
      x_group    <= '0;
      x_mu       <= '0;
      x_lms      <= 1'b0;
      x_copy     <= 1'b0;
      prod_valid <= 1'b0;
      prod_group <= '0;
      prod_mu    <= '0;
      prod_lms   <= 1'b0;
      prod_copy  <= 1'b0;
      step_valid <= 1'b0;
      step_group <= '0;
      step_lms   <= 1'b0;
      step_copy  <= 1'b0;
      copy_rd    <= 1'b0;
      copy_group <= '0;
    end else begin
      x_valid    <= rd_valid;
      x_group    <= rd_group;
      x_mu       <= mu_shift;
      x_lms      <= lms_en & ~copy_en;
      x_copy     <= copy_en;
      prod_valid <= x_valid;
      prod_group <= x_group;
      prod_mu    <= x_mu;
      prod_lms   <= x_lms;
      prod_copy  <= x_copy;
      step_valid <= prod_valid;
      step_group <= prod_group;
      step_lms   <= prod_lms;
      step_copy  <= prod_copy;
      copy_rd    <= x_valid & x_copy;
      copy_group <= x_group;
    end
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [22:0] term_rr;
    logic signed [22:0] term_qq;
    logic signed [22:0] term_rq;
    logic signed [22:0] term_qr;

    assign term_rr = error_i * sample_i[l];
    assign term_qq = error_q * sample_q[l];
    assign term_rq = error_i * sample_q[l];
    assign term_qr = error_q * sample_i[l];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_i[l] <= '0;
        sample_q[l] <= '0;
        prod_re[l]  <= '0;
        prod_im[l]  <= '0;
        step_re[l]  <= '0;
        step_im[l]  <= '0;
      end else begin
        // regressor read
        sample_i[l] <= rd_x[20*l +: 10];
        sample_q[l] <= rd_x[20*l+10 +: 10];

        // conj(e) * x
        prod_re[l] <= 24'(term_rr) + 24'(term_qq);
        prod_im[l] <= 24'(term_rq) - 24'(term_qr);

        // scale by the step size
        step_re[l] <= round_shift(prod_re[l], prod_mu);
        step_im[l] <= round_shift(prod_im[l], prod_mu);
      end
    end

    // weight update
    assign lms_wdata[48*l +: 24]    = add_saturate(lms_weight[48*l +: 24], step_re[l]);
    assign lms_wdata[48*l+24 +: 24] = add_saturate(lms_weight[48*l+24 +: 24], step_im[l]);
  end

  assign wr_group = step_group;
  assign lms_we   = step_valid & step_lms;
  assign copy_we  = step_valid & step_copy;

endmodule
