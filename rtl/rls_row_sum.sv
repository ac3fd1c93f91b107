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

  // A product of a 24-bit entry and a 10-bit sample is at most 2^32, a lane
  // term at most 2^33, and a row of 26 terms stays below 2^38.
  localparam int  SW         = 39;
  localparam bit  WHOLE_ROWS = (TAPS % 3 == 0);
  localparam int  GROUPS     = (TAPS + 2) / 3;

  logic unit_gclk;

  // LANE TERMS
  logic signed [SW-1:0] term_re [3];
  logic signed [SW-1:0] term_im [3];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      term_re[l] = valid[l] ? SW'(prod_rr[l]) - SW'(prod_ii[l]) : '0;
      term_im[l] = valid[l] ? SW'(prod_ri[l]) + SW'(prod_ir[l]) : '0;
    end
  end

  // ROWS
  // The entries of a pass arrive back to back from row 0, lane l at column
  // l, so a row ends where the column count says.
  logic                 closing;     // a row ends in this cycle
  logic                 row_done;
  logic [4:0]           row_idx;
  logic signed [SW-1:0] sum_re, sum_im;

  if (WHOLE_ROWS) begin : g_whole
    // With TAPS a multiple of three every read covers three columns of one
    // row, so the lanes add into one sum and the row ends at lane 2.
    logic [4:0]           group;
    logic [4:0]           row;
    logic signed [SW-1:0] acc_re, acc_im;
    logic signed [SW-1:0] base_re, base_im;

    assign closing     = valid[0] && (int'(group) == GROUPS - 1);
    assign base_re     = row_done ? '0 : acc_re;
    assign base_im     = row_done ? '0 : acc_im;

    always_ff @(posedge unit_gclk or negedge rst_n) begin
      if (!rst_n) begin
        group    <= '0;
        row      <= '0;
        acc_re   <= '0;
        acc_im   <= '0;
        row_done <= 1'b0;
      end else if (restart) begin
        group    <= '0;
        row      <= '0;
        acc_re   <= '0;
        acc_im   <= '0;
        row_done <= 1'b0;
      end else begin
        row_done <= closing;
        if (valid[0]) begin
          group <= closing ? 5'd0 : group + 5'd1;
        end
        if (row_done) begin
          row <= (int'(row) == TAPS - 1) ? 5'd0 : row + 5'd1;
        end
        if (valid[0] || row_done) begin
          acc_re <= base_re + term_re[0] + term_re[1] + term_re[2];
          acc_im <= base_im + term_im[0] + term_im[1] + term_im[2];
        end
      end
    end

    // The finished row stays in the accumulator for the cycle of row_done.
    assign row_idx = row;
    assign sum_re  = acc_re;
    assign sum_im  = acc_im;
  end else begin : g_split
    logic [4:0]           row [3];
    logic [4:0]           col [3];
    logic [2:0]           close;
    logic [2:0]           first;
    logic [4:0]           closing_row;
    logic signed [SW-1:0] acc_re, acc_im;
    logic signed [SW-1:0] head_re, head_im;
    logic signed [SW-1:0] tail_re, tail_im;
    logic signed [SW-1:0] row_re, row_im;
    logic [4:0]           row_q;

    always_comb begin
      for (int l = 0; l < 3; l++) begin
        close[l] = valid[l] && (int'(col[l]) == TAPS - 1);
      end
    end

    // Lanes after the closing lane already belong to the next row.
    assign first[0] = 1'b1;
    assign first[1] = ~close[0];
    assign first[2] = ~close[0] & ~close[1];
    assign closing  = |close;

    always_comb begin
      head_re     = acc_re;
      head_im     = acc_im;
      tail_re     = '0;
      tail_im     = '0;
      closing_row = row[0];
      for (int l = 0; l < 3; l++) begin
        if (first[l]) begin
          head_re = head_re + term_re[l];
          head_im = head_im + term_im[l];
        end else begin
          tail_re = tail_re + term_re[l];
          tail_im = tail_im + term_im[l];
        end
        if (close[l]) begin
          closing_row = row[l];
        end
      end
    end

    always_ff @(posedge unit_gclk or negedge rst_n) begin
      if (!rst_n) begin
        for (int l = 0; l < 3; l++) begin
          row[l] <= '0;
          col[l] <= 5'(l);
        end
        acc_re   <= '0;
        acc_im   <= '0;
        row_done <= 1'b0;
        row_q    <= '0;
        row_re   <= '0;
        row_im   <= '0;
      end else if (restart) begin
        for (int l = 0; l < 3; l++) begin
          row[l] <= '0;
          col[l] <= 5'(l);
        end
        acc_re   <= '0;
        acc_im   <= '0;
        row_done <= 1'b0;
      end else begin
        for (int l = 0; l < 3; l++) begin
          if (!valid[0]) begin
            row[l] <= '0;
            col[l] <= 5'(l);
          end else if (int'(col[l]) + 3 >= TAPS) begin
            row[l] <= row[l] + 5'd1;
            col[l] <= 5'(int'(col[l]) + 3 - TAPS);
          end else begin
            col[l] <= col[l] + 5'd3;
          end
        end
        row_done <= closing;
        if (closing) begin
          row_re <= head_re;
          row_im <= head_im;
          row_q  <= closing_row;
          acc_re <= tail_re;
          acc_im <= tail_im;
        end else if (|valid) begin
          acc_re <= head_re;
          acc_im <= head_im;
        end
      end
    end

    assign row_idx = row_q;
    assign sum_re  = row_re;
    assign sum_im  = row_im;
  end

  // ROUND TO PIM
  function automatic logic signed [23:0] round_sat(input logic signed [SW-1:0] x);
    logic signed [25:0] r;
    r = 26'((x + SW'(8192)) >>> 14);
    if (r > 26'sd8388607) begin
      return 24'sh7FFFFF;
    end else if (r < -26'sd8388608) begin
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
      pim_re   <= round_sat(sum_re);
      pim_im   <= round_sat(sum_im);
      pim_widx <= row_idx;
      qv_re    <= $signed(q_v[9:0]);
      qv_im    <= $signed(q_v[19:10]);
    end
  end

  assign pim_we    = pim_done & form_pim;
  assign pim_wdata = {pim_im, pim_re};

  // LARGEST PART MAGNITUDE
  // Only its leading one is used, so the magnitudes are ORed.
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
  // A term is at most 2^33, so Q over 26 rows stays below 2^38.
  logic signed [33:0]   qp_re, qp_im;
  logic signed [SW-1:0] q_acc;
  logic signed [SW-1:0] q_total;
  logic                 q_valid;
  logic                 q_last;

  assign q_total = q_acc + SW'(qp_re) + SW'(qp_im);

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
        mag_run <= mag_run | abs_re | abs_im;
      end
      if (q_valid) begin
        if (q_last) begin
          q_acc   <= '0;
          q_sum   <= 41'(q_total);
          q_done  <= form_pim;
          sk      <= lead_minus6(mag_run);
          mag_run <= '0;
        end else begin
          q_acc <= q_total;
        end
      end
    end
  end

endmodule
