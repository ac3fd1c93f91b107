// Row sums of P' u' across the three lanes, with Q and the largest |pim| of the pass.
module rls_row_sum #(
  parameter int TAPS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               form_pim,
  input  logic [2:0]         valid,        // cycle R+10
  input  logic [2:0]         close,
  input  logic [14:0]        row,
  input  logic signed [33:0] prod_rr [3],
  input  logic signed [33:0] prod_ii [3],
  input  logic signed [33:0] prod_ri [3],
  input  logic signed [33:0] prod_ir [3],
  output logic [4:0]         q_idx,
  input  logic [19:0]        q_v,
  output logic               pim_we,
  output logic [4:0]         pim_widx,
  output logic [47:0]        pim_wdata,
  output logic               q_done,
  output logic signed [40:0] q_sum,
  output logic signed [15:0] sk
);

  // LANE TERMS
  logic [2:0]         first;
  logic signed [40:0] term_re [3];
  logic signed [40:0] term_im [3];
  logic signed [40:0] acc_re, acc_im;
  logic signed [40:0] head_re, head_im;
  logic signed [40:0] tail_re, tail_im;
  logic [4:0]         close_row;
  logic               unit_gclk;

  // Lanes after the closing lane already belong to the next row.
  assign first[0] = 1'b1;
  assign first[1] = ~close[0];
  assign first[2] = ~close[0] & ~close[1];

  always_comb begin
    head_re   = acc_re;
    head_im   = acc_im;
    tail_re   = '0;
    tail_im   = '0;
    close_row = row[4:0];
    for (int l = 0; l < 3; l++) begin
      term_re[l] = valid[l] ? 41'(prod_rr[l]) - 41'(prod_ii[l]) : 41'd0;
      term_im[l] = valid[l] ? 41'(prod_ri[l]) + 41'(prod_ir[l]) : 41'd0;
      if (first[l]) begin
        head_re = head_re + term_re[l];
        head_im = head_im + term_im[l];
      end else begin
        tail_re = tail_re + term_re[l];
        tail_im = tail_im + term_im[l];
      end
      if (close[l] && valid[l]) begin
        close_row = row[5*l +: 5];
      end
    end
  end

  logic               row_done;
  logic [4:0]         row_idx;
  logic signed [40:0] row_re, row_im;

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re   <= '0;
      acc_im   <= '0;
      row_done <= 1'b0;
      row_idx  <= '0;
      row_re   <= '0;
      row_im   <= '0;
    end else if (restart) begin
      acc_re   <= '0;
      acc_im   <= '0;
      row_done <= 1'b0;
    end else begin
      row_done <= |(close & valid);
      if (|(close & valid)) begin
        row_re  <= head_re;
        row_im  <= head_im;
        row_idx <= close_row;
        acc_re  <= tail_re;
        acc_im  <= tail_im;
      end else if (|valid) begin
        acc_re <= head_re;
        acc_im <= head_im;
      end
    end
  end

  // ROUND TO PIM
  function automatic logic signed [23:0] round_sat(input logic signed [40:0] x);
    logic signed [27:0] r;
    r = 28'((x + 41'sd8192) >>> 14);
    if (r > 28'sd8388607) begin
      return 24'sh7FFFFF;
    end else if (r < -28'sd8388608) begin
      return -24'sh800000;
    end
    return r[23:0];
  endfunction

  logic               pim_done;
  logic               pim_last;
  logic signed [23:0] pim_re, pim_im;
  logic signed [9:0]  qv_re, qv_im;

  assign q_idx = row_idx;

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pim_done <= 1'b0;
      pim_last <= 1'b0;
      pim_re   <= '0;
      pim_im   <= '0;
      pim_widx <= '0;
      qv_re    <= '0;
      qv_im    <= '0;
    end else begin
      pim_done <= row_done & ~restart;
      pim_last <= row_done & (int'(row_idx) == TAPS - 1);
      pim_re   <= round_sat(row_re);
      pim_im   <= round_sat(row_im);
      pim_widx <= row_idx;
      qv_re    <= $signed(q_v[9:0]);
      qv_im    <= $signed(q_v[19:10]);
    end
  end

  assign pim_we    = pim_done & form_pim;
  assign pim_wdata = {pim_im, pim_re};

  // LARGEST PART MAGNITUDE
  logic [23:0] mag_run;
  logic [23:0] abs_re, abs_im;

  assign abs_re = pim_re[23] ? 24'(-pim_re) : 24'(pim_re);
  assign abs_im = pim_im[23] ? 24'(-pim_im) : 24'(pim_im);

  function automatic logic signed [15:0] lead_minus6(input logic [23:0] x);
    logic signed [15:0] r;
    r = -16'sd7;
    for (int b = 0; b < 24; b++) begin
      if (x[b]) begin
        r = 16'(b) - 16'sd6;
      end
    end
    return r;
  endfunction

  // Q FROM THE FINISHED ROWS
  logic signed [33:0] qp_re, qp_im;
  logic signed [40:0] q_acc;
  logic               q_valid;
  logic               q_last;

  // UNIT CLOCK
  // Runs while a lane term, a finished row or a Q term is in flight, and
  // until q_done has cleared.
  clock_gate u_gate (
    .clk     (clk),
    .en      (restart | (|valid) | row_done | pim_done | q_valid | q_done),
    .test_en (scan_en),
    .gclk    (unit_gclk)
  );

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mag_run <= '0;
      qp_re   <= '0;
      qp_im   <= '0;
      q_valid <= 1'b0;
      q_last  <= 1'b0;
      q_acc   <= '0;
      q_sum   <= '0;
      q_done  <= 1'b0;
      sk      <= '0;
    end else if (restart) begin
      mag_run <= '0;
      q_valid <= 1'b0;
      q_last  <= 1'b0;
      q_acc   <= '0;
      q_done  <= 1'b0;
    end else begin
      q_valid <= pim_done;
      q_last  <= pim_done & pim_last;
      qp_re   <= 34'(qv_re) * 34'(pim_re);
      qp_im   <= 34'(qv_im) * 34'(pim_im);
      q_done  <= 1'b0;
      if (pim_done) begin
        mag_run <= (abs_re > mag_run) ? ((abs_im > abs_re) ? abs_im : abs_re) : ((abs_im > mag_run) ? abs_im : mag_run);
      end
      if (q_valid) begin
        if (q_last) begin
          q_acc   <= '0;
          q_sum   <= q_acc + 41'(qp_re) + 41'(qp_im);
          q_done  <= form_pim;
          sk      <= lead_minus6(mag_run);
          mag_run <= '0;
        end else begin
          q_acc <= q_acc + 41'(qp_re) + 41'(qp_im);
        end
      end
    end
  end

endmodule
