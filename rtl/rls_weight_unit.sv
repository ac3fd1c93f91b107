// RLS weight update wr += k e* and the a priori error of the next regressor.
module rls_weight_unit #(
  parameter int TAPS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               wr_start,
  input  logic               yr_start,
  input  logic signed [15:0] sw,
  input  logic signed [12:0] d_re,
  input  logic signed [12:0] d_im,
  output logic [4:0]         rd_idx,
  input  logic [47:0]        rd_kap,
  input  logic [55:0]        rd_wr,
  input  logic [19:0]        rd_v,
  output logic               wr_we,
  output logic [4:0]         wr_widx,
  output logic [55:0]        wr_wdata
);

  // STREAM CONTROL
  logic       active;
  logic       mode_yr;
  logic       unit_gclk;

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      mode_yr <= 1'b0;
      rd_idx  <= '0;
    end else if (restart) begin
      active  <= 1'b0;
      mode_yr <= 1'b0;
      rd_idx  <= '0;
    end else if (wr_start || yr_start) begin
      active  <= 1'b1;
      mode_yr <= yr_start;
      rd_idx  <= '0;
    end else if (active) begin
      if (int'(rd_idx) == TAPS - 1) begin
        active <= 1'b0;
      end
      rd_idx <= rd_idx + 5'd1;
    end
  end

  // OPERANDS
  // The error stream takes conj(wr) u' as the update's product with real and
  // imaginary parts swapped on both sides, so one set of products serves both.
  logic signed [15:0] e_re, e_im;
  logic signed [27:0] a_re, a_im;
  logic signed [15:0] b_re, b_im;
  logic signed [27:0] a_re_delay, a_im_delay;
  logic signed [15:0] b_re_delay, b_im_delay;
  logic [55:0]        wr_old [5];
  logic [4:0]         idx_pipe [5];
  logic [4:0]         valid_pipe;
  logic [4:0]         yr_pipe;
  logic [3:0]         last_pipe;

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_re <= '0;
      a_im <= '0;
      b_re <= '0;
      b_im <= '0;
    end else if (mode_yr) begin
      a_re <= $signed(rd_wr[55:28]);
      a_im <= $signed(rd_wr[27:0]);
      b_re <= 16'($signed(rd_v[19:10]));
      b_im <= 16'($signed(rd_v[9:0]));
    end else begin
      a_re <= 28'($signed(rd_kap[23:0]));
      a_im <= 28'($signed(rd_kap[47:24]));
      b_re <= e_re;
      b_im <= e_im;
    end
  end

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_re_delay <= '0;
      a_im_delay <= '0;
      b_re_delay <= '0;
      b_im_delay <= '0;
    end else begin
      a_re_delay <= a_re;
      a_im_delay <= a_im;
      b_re_delay <= b_re;
      b_im_delay <= b_im;
    end
  end

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      yr_pipe    <= '0;
      last_pipe  <= '0;
      for (int s = 0; s < 5; s++) begin
        idx_pipe[s] <= '0;
      end
      for (int s = 0; s < 5; s++) begin
        wr_old[s] <= '0;
      end
    end else begin
      valid_pipe <= restart ? 5'd0 : {valid_pipe[3:0], active};
      yr_pipe    <= {yr_pipe[3:0], mode_yr};
      last_pipe  <= {last_pipe[2:0], int'(rd_idx) == TAPS - 1};
      idx_pipe[0] <= rd_idx;
      wr_old[0]   <= rd_wr;
      for (int s = 1; s < 5; s++) begin
        idx_pipe[s] <= idx_pipe[s-1];
      end
      for (int s = 1; s < 5; s++) begin
        wr_old[s] <= wr_old[s-1];
      end
    end
  end

  // COMPLEX PRODUCT
  // a conj(b) from three products
  logic signed [28:0] a_sum, a_diff;
  logic signed [16:0] b_diff;
  logic signed [45:0] p_common, p_b_re, p_b_im;
  logic signed [46:0] prod_re, prod_im;

  assign a_sum  = 29'(a_re_delay) + 29'(a_im_delay);
  assign a_diff = 29'(a_im_delay) - 29'(a_re_delay);
  assign b_diff = 17'(b_re_delay) - 17'(b_im_delay);

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      p_common  <= '0;
      p_b_re    <= '0;
      p_b_im    <= '0;
    end else begin
      p_common  <= 46'(a_re_delay) * 46'(b_diff);
      p_b_re    <= 46'(a_diff) * 46'(b_re_delay);
      p_b_im    <= 46'(a_sum) * 46'(b_im_delay);
    end
  end

  // k e* for the update, conj(wr) u' for the error
  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      prod_re <= '0;
      prod_im <= '0;
    end else begin
      prod_re <= 47'(p_common) + 47'(p_b_im);
      prod_im <= 47'(p_common) + 47'(p_b_re);
    end
  end

  // WEIGHT UPDATE
  // Parts run to +-64 during a training; the copy saturates them to +-4.
  logic signed [25:0] step_re_next, step_im_next;
  logic signed [25:0] step_re, step_im;
  logic signed [28:0] sum_re, sum_im;

  rls_shift_round #(.IW(47), .OW(26), .SW(16), .MAX_RIGHT(42)) u_step_re (.x(prod_re), .s(sw), .y(step_re_next));
  rls_shift_round #(.IW(47), .OW(26), .SW(16), .MAX_RIGHT(42)) u_step_im (.x(prod_im), .s(sw), .y(step_im_next));

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      step_re <= '0;
      step_im <= '0;
    end else begin
      step_re <= step_re_next;
      step_im <= step_im_next;
    end
  end

  assign sum_re = 29'($signed(wr_old[4][27:0])) + 29'(step_re);
  assign sum_im = 29'($signed(wr_old[4][55:28])) + 29'(step_im);

  function automatic logic [27:0] sat28(input logic signed [28:0] x);
    if (x > 29'sd134217727) begin
      return 28'h7FFFFFF;
    end else if (x < -29'sd134217728) begin
      return 28'h8000000;
    end
    return x[27:0];
  endfunction

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_we    <= 1'b0;
      wr_widx  <= '0;
      wr_wdata <= '0;
    end else begin
      wr_we    <= valid_pipe[4] & ~yr_pipe[4] & ~restart;
      wr_widx  <= idx_pipe[4];
      wr_wdata <= {sat28(sum_im), sat28(sum_re)};
    end
  end

  // A PRIORI ERROR
  logic signed [46:0] acc_re, acc_im;
  logic signed [46:0] tot_re, tot_im;
  logic signed [25:0] yr_re, yr_im;
  logic signed [26:0] err_re, err_im;

  logic               err_load;

  // UNIT CLOCK
  // Runs from a stream's start until its last write and error load are out.
  clock_gate u_gate (
    .clk     (clk),
    .en      (restart | wr_start | yr_start | active | (|valid_pipe) | err_load | wr_we),
    .test_en (scan_en),
    .gclk    (unit_gclk)
  );

  assign tot_re = acc_re + 47'(prod_re);
  assign tot_im = acc_im + 47'(prod_im);
  assign err_re = 27'(d_re) - 27'(yr_re);
  assign err_im = 27'(d_im) - 27'(yr_im);

  function automatic logic signed [15:0] sat16(input logic signed [26:0] x);
    if (x > 27'sd32767) begin
      return 16'sh7FFF;
    end else if (x < -27'sd32768) begin
      return -16'sh8000;
    end
    return x[15:0];
  endfunction

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re   <= '0;
      acc_im   <= '0;
      yr_re    <= '0;
      yr_im    <= '0;
      err_load <= 1'b0;
      e_re     <= '0;
      e_im     <= '0;
    end else begin
      err_load <= 1'b0;
      if (err_load) begin
        e_re <= sat16(err_re);
        e_im <= sat16(err_im);
      end
      if (restart) begin
        acc_re <= '0;
        acc_im <= '0;
      end else if (valid_pipe[3] && yr_pipe[3]) begin
        if (last_pipe[3]) begin
          acc_re   <= '0;
          acc_im   <= '0;
          yr_re    <= 26'((tot_re + 47'sd1048576) >>> 21);
          yr_im    <= 26'((tot_im + 47'sd1048576) >>> 21);
          err_load <= 1'b1;
        end else begin
          acc_re <= tot_re;
          acc_im <= tot_im;
        end
      end
    end
  end

endmodule
