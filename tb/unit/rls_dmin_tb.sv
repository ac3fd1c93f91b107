module rls_dmin_tb;

  localparam int COMBINATIONS = 2048;       // LAMBDA_M, BLOCKS and DELTA_EXP
  localparam logic [19:0] UNREAD = 20'hFFFFF;

  // CLOCK AND RESET
  logic clk;
  logic rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DUT
  logic               train_start = 1'b0;
  logic [3:0]         lambda_m = '0;
  logic [4:0]         delta_exp = '0;
  logic [1:0]         blocks = '0;
  logic               busy;
  logic [3:0]         m;
  logic signed [15:0] e_exp;

  /* verilator lint_off PINCONNECTEMPTY */
  rls_sequencer #(.TAPS(12)) dut (
    .clk, .rst_n, .train_start, .train_abort(1'b0), .lambda_m, .delta_exp, .blocks, .busy, .m,
    .block_done(1'b0), .head_ready(2'b00), .buffer_free(), .free_buf(), .cap_rd_req(), .cap_rd_buf(),
    .cap_rd_idx(), .cap_rd_grant(1'b0), .win_req(), .win_slot(),
    .rd_en(), .rd_addr(), .lane_valid(), .lane_row(), .lane_col(), .lane_diag(), .pass_ro(),
    .pass_ident(), .pass_par(), .form_pim(), .first_read(), .waiting(), .win_shift(), .copy_pim(),
    .wr_start(), .yr_start(), .wr_clear(), .pilot_idx(), .train_done(),
    .pm_mag(24'd0), .pm_mag_valid(1'b0), .recip_done(1'b0), .er(8'sd0), .sk(16'sd0),
    .n(), .e_exp, .sc(), .sw()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // EXPECTATIONS
  logic [19:0] expected [COMBINATIONS];
  string       expect_file;
  int          failures = 0;

  task automatic check(input int index, input string when);
    logic [3:0]         m_expected;
    logic signed [15:0] e_expected;
    {m_expected, e_expected} = expected[index];
    if (m !== m_expected || e_exp !== e_expected || busy !== 1'b1) begin
      failures++;
      $display("FAIL LAMBDA_M=%0d BLOCKS=%0d DELTA_EXP=%0d %s: E %0d m %0d busy %b, expected E %0d m %0d",
               index >> 7, (index >> 5) & 3, index & 31, when, e_exp, m, busy, e_expected, m_expected);
    end
  endtask

  // WATCHDOG
  initial begin
    #1ms;
    $fatal(1, "RLS DMIN FAIL: watchdog");
  end

  // STIMULUS
  initial begin
    for (int i = 0; i < COMBINATIONS; i++) begin
      expected[i] = UNREAD;
    end
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "RLS DMIN FAIL: no +expect=FILE");
    end
    $readmemh(expect_file, expected);
    for (int i = 0; i < COMBINATIONS; i++) begin
      if (expected[i] === UNREAD || $isunknown(expected[i])) begin
        $fatal(1, "RLS DMIN FAIL: %s holds no expectation for entry %0d", expect_file, i);
      end
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Each combination starts a training, then the inputs change at once to
    // check that E and m are held from the start edge.
    for (int i = 0; i < COMBINATIONS; i++) begin
      @(negedge clk);
      {lambda_m, blocks, delta_exp} = 11'(i);
      train_start = 1'b1;

      @(negedge clk);
      train_start = 1'b0;
      check(i, "at the start");
      {lambda_m, blocks, delta_exp} = ~11'(i);

      @(negedge clk);
      check(i, "after an input change");
    end

    if (failures == 0) begin
      $display("RLS DMIN PASS: %0d combinations", COMBINATIONS);
      $finish;
    end else begin
      $fatal(1, "RLS DMIN FAIL: %0d mismatches", failures);
    end
  end

endmodule
