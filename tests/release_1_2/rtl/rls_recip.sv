// Reciprocal of alpha: table seed and two Newton steps.
module rls_recip (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               start,
  input  logic signed [40:0] q_sum,
  input  logic signed [15:0] e_exp,
  input  logic [3:0]         m,
  output logic               done,
  output logic [15:0]        rm,
  output logic signed [7:0]  er
);

  function automatic logic [16:0] seed_entry(int k);
    return 17'((2**25 + 129 + 2 * k) / (258 + 4 * k));
  endfunction

  // ALPHA
  // af = lambda * 2^40 + Q * 2^(E+54), clamped to 64 bits.
  logic [39:0]        q_pos;
  logic signed [15:0] q_shift;
  logic [103:0]       q_left;
  logic [40:0]        q_right;
  logic [104:0]       af_sum;
  logic [63:0]        af_next;
  logic [63:0]        lambda_40;
  logic [5:0]         right_amount;
  logic [6:0]         left_amount;

  assign q_pos     = q_sum[40] ? 40'd0 : q_sum[39:0];
  assign q_shift   = e_exp + 16'sd54;
  assign lambda_40 = (64'd1 << 40) - (64'd1 << (6'd40 - 6'(m)));

  // E settles long before Q, so the shift amounts are registered from it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_amount  <= 7'd0;
      right_amount <= 6'd0;
    end else begin
      left_amount  <= 7'd0;
      right_amount <= 6'd0;
      if (q_shift >= 16'sd64) begin
        left_amount <= 7'd64;
      end else if (q_shift >= 16'sd0) begin
        left_amount <= 7'(q_shift);
      end else if (q_shift <= -16'sd41) begin
        right_amount <= 6'd41;
      end else begin
        right_amount <= 6'(-q_shift);
      end
    end
  end

  always_comb begin
    q_left  = 104'(q_pos) << left_amount;
    q_right = 41'(q_pos);
    if (right_amount != 6'd0) begin
      q_right = ((41'(q_pos) >> (right_amount - 6'd1)) + 41'd1) >> 1;
    end
    if (right_amount != 6'd0) begin
      af_sum = 105'(q_right) + 105'(lambda_40);
    end else begin
      af_sum = 105'(q_left) + 105'(lambda_40);
    end
    af_next = (af_sum[104:64] != '0) ? '1 : af_sum[63:0];
  end

  logic        af_valid;
  logic [63:0] af;
  logic [2:0]  phase;
  logic        unit_gclk;

  // UNIT CLOCK
  // Runs from start until done has cleared. The shift amounts above stay on
  // the engine clock, since they follow E on every cycle.
  clock_gate u_gate (
    .clk     (clk),
    .en      (restart | start | af_valid | (|phase) | done),
    .test_en (scan_en),
    .gclk    (unit_gclk)
  );

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      af_valid <= 1'b0;
      af       <= '0;
    end else begin
      af_valid <= start & ~restart;
      if (start) begin
        af <= af_next;
      end
    end
  end

  // NORMALIZE AND SEED
  logic [5:0]  lead_af;
  logic [15:0] am_next;
  logic [16:0] seed_next;

  always_comb begin
    lead_af = 6'd0;
    for (int b = 0; b < 64; b++) begin
      if (af[b]) begin
        lead_af = 6'(b);
      end
    end
    am_next   = 16'(af >> (lead_af - 6'd15));
    seed_next = seed_entry(int'(am_next[14:9]));
  end

  // NEWTON STEPS
  // Each step is three cycles: am * X, then X * (2^33 - am * X) in two halves.
  logic [15:0] am;
  logic [17:0] x;
  logic [1:0]  step;
  logic [33:0] prod_t;
  logic [33:0] residue;
  logic [34:0] part_low;
  logic [34:0] part_high;
  logic [52:0] newton_sum;
  logic [17:0] x_next;

  assign residue    = (34'd1 << 33) - prod_t;
  assign newton_sum = (53'(part_high) << 17) + 53'(part_low) + (53'd1 << 31);
  assign x_next     = 18'(newton_sum >> 32);

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      am        <= '0;
      x         <= '0;
      er        <= '0;
      step      <= '0;
      phase     <= '0;
      prod_t    <= '0;
      part_low  <= '0;
      part_high <= '0;
      done      <= 1'b0;
      rm        <= '0;
    end else begin
      done  <= 1'b0;
      phase <= restart ? 3'b000 : {phase[1:0], 1'b0};
      if (af_valid) begin
        am    <= am_next;
        x     <= 18'(seed_next);
        er    <= 8'sd24 - 8'(lead_af);
        step  <= 2'd0;
        phase <= 3'b001;
      end
      if (phase[0]) begin
        prod_t <= 34'(am) * 34'(x);
      end
      if (phase[1]) begin
        part_low  <= 35'(x) * 35'(residue[16:0]);
        part_high <= 35'(x) * 35'(residue[33:17]);
      end
      if (phase[2] && !restart) begin
        x <= x_next;
        if (step == 2'd0) begin
          step  <= 2'd1;
          phase <= 3'b001;
        end else begin
          done <= 1'b1;
          rm   <= (x_next[17:1] > 17'hFFFF) ? 16'hFFFF : x_next[16:1];
        end
      end
    end
  end

endmodule
