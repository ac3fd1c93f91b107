// Sample history of one branch with per-symbol read windows.
module eq_delay_line #(
  parameter  int TAPS  = 24,
  localparam int LANES = (TAPS + 5) / 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  smp_valid,
  input  logic [9:0]            smp_i,
  input  logic [9:0]            smp_q,

  input  logic                  fir_mark,     // cycle V+1 of a symbol
  input  logic                  hold_mark,    // cycle V+6
  input  logic                  lms_mark,     // cycle V+12
  input  logic [2:0]            fir_group,
  input  logic [2:0]            lms_group,
  output logic [LANES*20-1:0]   fir_x,
  output logic [LANES*20-1:0]   lms_x
);

  // Up to five samples arrive between a symbol's edge and its last LMS read.
  localparam int DEPTH = TAPS + 5;

  logic [19:0] history [DEPTH];               // {q, i}, newest first
  logic        shift_clk;
  logic [3:0]  sample_count;
  logic [3:0]  fir_base;
  logic [3:0]  hold_base;
  logic [3:0]  lms_base;
  logic [2:0]  fir_pick;
  logic [3:0]  lms_pick;

  // SHIFT REGISTER
  clock_gate u_gate (
    .clk     (clk),
    .en      (smp_valid),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < DEPTH; j++)
        history[j] <= '0;
    end else begin
      history[0] <= {smp_q, smp_i};
      for (int j = 1; j < DEPTH; j++)
        history[j] <= history[j-1];
    end
  end

  // WINDOW TRACKING
  // A symbol keeps the sample count from just after its last sample was
  // shifted in. The difference to the running count is how far its window
  // has since moved down the shift register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      fir_base     <= '0;
      hold_base    <= '0;
      lms_base     <= '0;
    end else begin
      if (smp_valid)
        sample_count <= sample_count + 4'd1;
      if (fir_mark)
        fir_base <= sample_count;
      if (hold_mark)
        hold_base <= fir_base;
      if (lms_mark)
        lms_base <= hold_base;
    end
  end

  assign fir_pick = fir_group + 3'(sample_count - fir_base);
  assign lms_pick = {1'b0, lms_group} + (sample_count - lms_base);

  // LANE READ MUXES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [19:0] fir_slot [8];
    logic [19:0] lms_slot [16];

    for (genvar j = 0; j < 16; j++) begin : g_slot
      if (j < 8) begin : g_fir
        if (6*l + j < DEPTH) begin : g_used
          assign fir_slot[j] = history[6*l + j];
        end else begin : g_empty
          assign fir_slot[j] = '0;
        end
      end
      if (j < 11 && 6*l + j < DEPTH) begin : g_lms_used
        assign lms_slot[j] = history[6*l + j];
      end else begin : g_lms_empty
        assign lms_slot[j] = '0;
      end
    end

    assign fir_x[20*l +: 20] = fir_slot[fir_pick];
    assign lms_x[20*l +: 20] = lms_slot[lms_pick];
  end

endmodule
