// One matrix lane: P' = (P - c) / lambda and the P' u' products of its entries.
module rls_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bypass,       // read-only pass, P passes unchanged
  input  logic               ident,        // first pass of a training
  input  logic [3:0]         m,
  input  logic signed [4:0]  n,
  input  logic signed [15:0] sc,
  input  logic signed [23:0] kap_re,       // cycle R
  input  logic signed [23:0] kap_im,
  input  logic signed [23:0] pim_re,       // cycle R
  input  logic signed [23:0] pim_im,
  input  logic               diag,         // cycle R
  input  logic [47:0]        pm_rdata,     // cycle R+2, bank register
  input  logic [19:0]        v,            // cycle R+8
  output logic [47:0]        pm_new,       // cycle R+9
  output logic [23:0]        pm_mag,       // cycle R+9
  output logic signed [33:0] prod_rr,      // cycle R+10
  output logic signed [33:0] prod_ii,
  output logic signed [33:0] prod_ri,
  output logic signed [33:0] prod_ir
);

  // GAIN TIMES CONJ(PIM), THREE MULTIPLICATIONS
  // With kap and pim 24-bit signed, every sum of two fits in 25 bits, and
  // cprod_re = kap_re pim_re + kap_im pim_im reaches 2^47 only when all four
  // are -2^23, so it needs 49 bits. cprod_im = kap_im pim_re - kap_re pim_im
  // stays within 2^47 - 2^23 and fits in 48.
  logic signed [23:0] op1_a, op2_a, op3_a;
  logic signed [24:0] op1_b, op2_b, op3_b;
  logic signed [48:0] t1, t2, t3;
  logic signed [48:0] sum_re, cprod_re;
  logic signed [47:0] sum_im, cprod_im;
  logic signed [33:0] c_re_next, c_im_next;  // 8 bits below the mantissa's LSB
  logic signed [33:0] c_re, c_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op1_a <= '0;
      op1_b <= '0;
      op2_a <= '0;
      op2_b <= '0;
      op3_a <= '0;
      op3_b <= '0;
    end else begin
      op1_a <= pim_re;
      op1_b <= 25'(kap_re) + 25'(kap_im);
      op2_a <= kap_re;
      op2_b <= 25'(pim_re) + 25'(pim_im);
      op3_a <= kap_im;
      op3_b <= 25'(pim_re) - 25'(pim_im);
    end
  end

  // Each product is formed whole in one cycle, and the sums wait a cycle
  // after they are formed to keep the lane's latency.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1       <= '0;
      t2       <= '0;
      t3       <= '0;
      sum_re   <= '0;
      sum_im   <= '0;
      cprod_re <= '0;
      cprod_im <= '0;
    end else begin
      t1       <= op1_a * op1_b;
      t2       <= op2_a * op2_b;
      t3       <= op3_a * op3_b;
      sum_re   <= t1 - t3;
      sum_im   <= 48'(t1 - t2);
      cprod_re <= sum_re;
      cprod_im <= sum_im;
    end
  end

  rls_shift_round #(.IW(51), .OW(34), .SW(16)) u_c_re (.x(51'(cprod_re)), .s(sc), .y(c_re_next));
  rls_shift_round #(.IW(51), .OW(34), .SW(16)) u_c_im (.x(51'(cprod_im)), .s(sc), .y(c_im_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_re <= '0;
      c_im <= '0;
    end else begin
      c_re <= bypass ? '0 : c_re_next;
      c_im <= bypass ? '0 : c_im_next;
    end
  end

  // MATRIX ENTRY ALIGNMENT
  logic [1:0]  diag_pipe;
  logic [47:0] pm1, pm2, pm3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_pipe <= '0;
      pm1       <= '0;
      pm2       <= '0;
      pm3       <= '0;
    end else begin
      diag_pipe <= {diag_pipe[0], diag};
      if (ident) begin
        pm1 <= diag_pipe[1] ? 48'h000000_200000 : 48'd0;
      end else begin
        pm1 <= pm_rdata;
      end
      pm2 <= pm1;
      pm3 <= pm2;
    end
  end

  // FORGETTING FACTOR SERIES
  // c keeps 8 fraction bits, so that the divide by lambda is not lost to
  // rounding in entries near c. The series terms are zeroed in a read-only
  // pass, so that z3 = P << 8.
  logic signed [36:0] z0_re, z0_im;
  logic signed [36:0] z1_re, z1_im;
  logic signed [36:0] z2_re, z2_im;
  logic signed [36:0] z3_re, z3_im;
  logic [5:0]         shift1, shift2, shift3;

  assign shift1 = 6'(m);
  assign shift2 = 6'({m, 1'b0});
  assign shift3 = 6'({m, 2'b00});
  assign z0_re  = (37'($signed(pm3[23:0])) <<< 8) - 37'(c_re);
  assign z0_im  = (37'($signed(pm3[47:24])) <<< 8) - 37'(c_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z1_re <= '0;
      z1_im <= '0;
      z2_re <= '0;
      z2_im <= '0;
      z3_re <= '0;
      z3_im <= '0;
    end else begin
      z1_re <= z0_re + (bypass ? 37'sd0 : (z0_re >>> shift1));
      z1_im <= z0_im + (bypass ? 37'sd0 : (z0_im >>> shift1));
      z2_re <= z1_re + (bypass ? 37'sd0 : (z1_re >>> shift2));
      z2_im <= z1_im + (bypass ? 37'sd0 : (z1_im >>> shift2));
      z3_re <= z2_re + (bypass ? 37'sd0 : (z2_re >>> shift3));
      z3_im <= z2_im + (bypass ? 37'sd0 : (z2_im >>> shift3));
    end
  end

  // RESCALE AND SATURATE
  logic signed [15:0] rescale;
  logic signed [23:0] new_re, new_im;

  assign rescale = bypass ? 16'sd8 : 16'sd8 - 16'(n);

  // The rescale shift 8 - n lies between -7 and 9.
  rls_shift_round #(.IW(37), .OW(24), .SW(16), .MAX_RIGHT(9), .MAX_LEFT(7)) u_new_re (
    .x (z3_re),
    .s (rescale),
    .y (new_re)
  );

  rls_shift_round #(.IW(37), .OW(24), .SW(16), .MAX_RIGHT(9), .MAX_LEFT(7)) u_new_im (
    .x (z3_im),
    .s (rescale),
    .y (new_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pm_new <= '0;
    end else begin
      pm_new <= {new_im, new_re};
    end
  end

  logic signed [23:0] out_re, out_im;
  logic [23:0]        abs_re, abs_im;

  assign out_re = $signed(pm_new[23:0]);
  assign out_im = $signed(pm_new[47:24]);
  assign abs_re = out_re[23] ? 24'(-out_re) : 24'(out_re);
  assign abs_im = out_im[23] ? 24'(-out_im) : 24'(out_im);
  assign pm_mag = (abs_re > abs_im) ? abs_re : abs_im;

  // P' TIMES U'
  logic signed [9:0] v_re, v_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_re <= '0;
      v_im <= '0;
    end else begin
      v_re <= $signed(v[9:0]);
      v_im <= $signed(v[19:10]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_rr <= '0;
      prod_ii <= '0;
      prod_ri <= '0;
      prod_ir <= '0;
    end else begin
      prod_rr <= 34'(out_re) * 34'(v_re);
      prod_ii <= 34'(out_im) * 34'(v_im);
      prod_ri <= 34'(out_re) * 34'(v_im);
      prod_ir <= 34'(out_im) * 34'(v_re);
    end
  end

endmodule
