// Unit testbench of pilot capture and the RLS engine against the reference model.
`timescale 1ns / 1ps

module rls_unit_tb #(
  parameter int    TAPS         = 12,
  parameter int    LAMBDA_M     = 6,
  parameter int    DELTA_EXP    = 10,
  parameter int    BLOCKS       = 3,
  parameter int    SAMPLES      = 7000,
  parameter int    ABORT_AT     = 0,      // abort the first training here and start again
  parameter int    RESTART      = 0,
  parameter int    INTERVAL     = 74,     // update interval of the specification at TAPS
  parameter int    TURNAROUND   = 26,
  parameter string SAMPLES_FILE = "rls_samples_t12.hex",
  parameter string EXPECT_FILE  = "rls_expect_t12.hex"
);

  localparam int LANES    = (TAPS + 5) / 6;
  localparam int NC       = (TAPS * TAPS + 2) / 3;
  localparam int FIRST    = 40;
  localparam int SPACING  = 3;
  localparam int FIRST_START = 60;
  localparam int START    = (ABORT_AT > 0) ? RESTART : FIRST_START;
  localparam int HEADER   = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS AND EXPECTED VALUES
  logic [40:0] samples [SAMPLES];
  logic [63:0] expect_mem [HEADER + 26];

  initial begin
    $readmemh(SAMPLES_FILE, samples);
    $readmemh(EXPECT_FILE, expect_mem);
  end

  // DUT
  logic               smp_valid = 1'b0;
  logic               smp_marker = 1'b0;
  logic [9:0]         smp0_i = '0, smp0_q = '0, smp1_i = '0, smp1_q = '0;
  logic               train_start = 1'b0;
  logic               train_abort = 1'b0;
  logic               meas_clear;
  logic               clear_end = 1'b0;
  logic               clear_restart = 1'b0;
  logic               copy_rd = 1'b0;
  logic [2:0]         copy_group = '0;
  logic [LANES*48-1:0] copy_data;
  logic               train_done, captured, overrun;
  logic [15:0]        meas_interval, meas_turnaround, meas_wait, meas_ropass;
  logic               block_done, buffer_free, free_buf;
  logic [1:0]         head_ready;
  logic               rd_req, rd_buf, rd_grant;
  logic [7:0]         rd_idx;
  logic [19:0]        rd_data;

  pilot_capture #(.TAPS(TAPS)) u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .smp_valid    (smp_valid),
    .smp_marker   (smp_marker),
    .smp0_i       (smp0_i),
    .smp0_q       (smp0_q),
    .smp1_i       (smp1_i),
    .smp1_q       (smp1_q),
    .train_start  (train_start),
    .train_branch (1'b1),
    .train_abort  (train_abort),
    .blocks       (2'(BLOCKS - 1)),
    .captured     (captured),
    .overrun      (overrun),
    .block_done   (block_done),
    .head_ready   (head_ready),
    .buffer_free  (buffer_free),
    .free_buf     (free_buf),
    .rd_req       (rd_req),
    .rd_buf       (rd_buf),
    .rd_idx       (rd_idx),
    .rd_grant     (rd_grant),
    .rd_data      (rd_data)
  );

  rls_engine #(.TAPS(TAPS)) u_rls (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .train_start     (train_start),
    .train_abort     (train_abort),
    .lambda_m        (4'(LAMBDA_M)),
    .delta_exp       (5'(DELTA_EXP)),
    .blocks          (2'(BLOCKS - 1)),
    .pilot_amp       (12'h400),
    .pilot           ({expect_mem[11], expect_mem[10]}),
    .meas_clear      (meas_clear),
    .train_done      (train_done),
    .copy_rd         (copy_rd),
    .copy_group      (copy_group),
    .copy_data       (copy_data),
    .meas_interval   (meas_interval),
    .meas_turnaround (meas_turnaround),
    .meas_wait       (meas_wait),
    .meas_ropass     (meas_ropass),
    .block_done      (block_done),
    .head_ready      (head_ready),
    .buffer_free     (buffer_free),
    .free_buf        (free_buf),
    .cap_rd_req      (rd_req),
    .cap_rd_buf      (rd_buf),
    .cap_rd_idx      (rd_idx),
    .cap_rd_grant    (rd_grant),
    .cap_rd_data     (rd_data)
  );

  assign meas_clear = clear_end | clear_restart;

  // BANK PROBES
  // Every P bank must use the macro that the run expects (+bank_macro) and
  // keep its reads and writes below ceil(TAPS^2/3) words, or below
  // +bank_word_limit where given.
  bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_probe #(.KIND("64x64")) u_probe ();
  bind RM_IHPSG13_1P_256x48_c2_bm_bist macro_probe #(.KIND("256x48")) u_probe ();
  bind pmatrix_bank bank_probe #(.WORDS(WORDS)) u_probe (.*);

  string bank_macro = "";

  initial begin
    int limit;
    void'($value$plusargs("bank_macro=%s", bank_macro));
    macro_probe_pkg::word_limit = $value$plusargs("bank_word_limit=%d", limit) ? limit : NC;
  end

  // CYCLE COUNT
  // Inputs change on the falling edge, so a value set after rising edge c
  // acts as high during cycle c.
  int cyc = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", what, cyc);
    end
  endtask

  // SAMPLE DRIVER
  always @(negedge clk) begin
    int k;
    smp_valid   <= 1'b0;
    smp_marker  <= 1'b0;
    train_start <= (cyc == FIRST_START) || (ABORT_AT > 0 && cyc == RESTART);
    train_abort <= (ABORT_AT > 0 && cyc == ABORT_AT);
    clear_restart <= (ABORT_AT > 0 && cyc == RESTART - 1);
    if (cyc >= FIRST && (cyc - FIRST) % SPACING == 0 && (cyc - FIRST) / SPACING < SAMPLES) begin
      k = (cyc - FIRST) / SPACING;
      smp_valid  <= 1'b1;
      smp_marker <= samples[k][40];
      smp0_i     <= samples[k][9:0];
      smp0_q     <= samples[k][19:10];
      smp1_i     <= samples[k][29:20];
      smp1_q     <= samples[k][39:30];
    end
  end

  // PASS TIMING
  int last_read = -1;
  int last_first = -1;
  int reads = 0;
  int overruns = 0;
  int done_cycle = -1;
  int gaps_checked = 0;
  int kap0_cycle = -1;

  always @(negedge clk) begin
    if (ABORT_AT > 0 && cyc == RESTART) begin
      last_read    = -1;
      gaps_checked = 0;
      overruns     = 0;
    end
    if (rst_n) begin
      if (u_rls.rd_en) begin
        if (u_rls.first_read) begin
          if (last_read >= 0 && !u_rls.pass_ro) begin
            assert (cyc - last_read - 1 <= 28) else begin
              failed++;
              $error("turnaround of %0d cycles exceeds 28", cyc - last_read - 1);
            end
            assert (cyc - last_read - 1 == TURNAROUND) else begin
              failed++;
              $error("turnaround of %0d cycles, not %0d", cyc - last_read - 1, TURNAROUND);
            end
            assert (cyc - last_first == INTERVAL) else begin
              failed++;
              $error("update interval of %0d cycles, not %0d", cyc - last_first, INTERVAL);
            end
            assert (3 * (cyc - last_first) - TAPS * TAPS <= 3 * 28) else begin
              failed++;
              $error("update interval of %0d cycles exceeds TAPS^2/3 + 28", cyc - last_first);
            end
            assert (kap0_cycle > last_read && kap0_cycle < cyc) else begin
              failed++;
              $error("first gain entry written at cycle %0d, pass starts at %0d", kap0_cycle, cyc);
            end
            passed += 5;
            gaps_checked++;
          end
          if (last_read >= 0) begin
            check(reads == NC, "reads in a pass");
          end
          reads      = 0;
          last_first = cyc;
        end
        reads++;
        last_read = cyc;
      end
      if (u_rls.kap_we && u_rls.kap_widx == 5'd0) begin
        kap0_cycle = cyc;
      end
      if (overrun) begin
        overruns++;
      end
      if (train_done) begin
        done_cycle = cyc;
      end
    end
  end

  // MEASUREMENT COUNTER
  // Every update starts an even number of cycles after the pass before it,
  // so a fault in since_first can hide from MEAS_INTERVAL. The counter is
  // therefore followed cycle by cycle.
  logic [15:0] since_model = '0;
  int          counter_errors = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_model <= '0;
    end else if (u_rls.first_read) begin
      since_model <= 16'd1;
    end else if (since_model != 16'hFFFF) begin
      since_model <= since_model + 16'd1;
    end
  end

  always @(negedge clk) begin
    if (rst_n && u_rls.since_first !== since_model) begin
      counter_errors++;
      if (counter_errors <= 5) begin
        $display("FAIL since_first %0d, %0d cycles since the last first read (cycle %0d)",
                 u_rls.since_first, since_model, cyc);
      end
    end
  end

  // LARGEST |P'| FROM WRITTEN LANES
  // The engine passes on the OR of the written entries' part magnitudes,
  // whose leading one must be that of the largest lane magnitude. A cycle
  // without a write must offer zero. With TAPS^2 a multiple of three the
  // lanes write all together or not at all.
  int          gclk_edges = 0;
  int          gclk_checked = 0;
  int          mag_errors = 0;
  logic [2:0]  write_before = '0;
  logic [23:0] largest_before = '0;

  function automatic int lead_one(input logic [23:0] x);
    int r;
    r = -1;
    for (int b = 0; b < 24; b++) begin
      if (x[b]) begin
        r = b;
      end
    end
    return r;
  endfunction

  always @(posedge u_rls.gclk) begin
    logic [23:0] largest;
    largest = '0;
    for (int l = 0; l < 3; l++) begin
      if (u_rls.bank_write[l] && u_rls.lane_mag[l] > largest) begin
        largest = u_rls.lane_mag[l];
      end
    end
    write_before   <= u_rls.bank_write;
    largest_before <= largest;
    gclk_edges     <= gclk_edges + 1;
  end

  always @(negedge clk) begin
    if (rst_n && gclk_edges != gclk_checked) begin
      gclk_checked = gclk_edges;
      if (write_before == 3'b000 && u_rls.mag_any_q != 24'd0) begin
        mag_errors++;
        if (mag_errors <= 5) begin
          $display("FAIL magnitude %0d after a cycle without a write (cycle %0d)", u_rls.mag_any_q, cyc);
        end
      end
      if (lead_one(u_rls.mag_any_q) != lead_one(largest_before)) begin
        mag_errors++;
        if (mag_errors <= 5) begin
          $display("FAIL magnitude OR %06h has another leading one than the largest %06h (cycle %0d)",
                   u_rls.mag_any_q, largest_before, cyc);
        end
      end
      if ((TAPS * TAPS) % 3 == 0 && write_before != 3'b000 && write_before != 3'b111) begin
        mag_errors++;
        $display("FAIL lanes write %b at %0d taps (cycle %0d)", write_before, TAPS, cyc);
      end
    end
  end

  // CONTROL PIPELINE
  // A free-running copy of the pipeline with whole control words, as the
  // engine carried them before, against the columns, addresses and rows
  // that the engine and the row sums count from valid bits alone.
  logic [2:0]  ref_valid [11];
  logic [14:0] ref_col [11];
  logic [14:0] ref_row [11];
  logic [7:0]  ref_addr [11];
  int          control_errors = 0;
  int          control_checked = 0;

  always_comb begin
    ref_valid[0] = u_rls.lane_valid;
    ref_col[0]   = u_rls.lane_col;
    ref_row[0]   = u_rls.lane_row;
    ref_addr[0]  = u_rls.rd_addr;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 10; s++) begin
        ref_valid[s] <= '0;
      end
    end else begin
      for (int s = 1; s <= 10; s++) begin
        ref_valid[s] <= u_rls.restart ? 3'b000 : ref_valid[s-1];
        ref_col[s]   <= ref_col[s-1];
        ref_row[s]   <= ref_row[s-1];
        ref_addr[s]  <= ref_addr[s-1];
      end
    end
  end

  task automatic control_fail(input string what);
    control_errors++;
    if (control_errors <= 5) begin
      $display("FAIL %s (cycle %0d)", what, cyc);
    end
  endtask

  // Row sums in 64 bits from the lanes' products, and Q from the row sum's.
  longint row_acc_re = 0, row_acc_im = 0;
  longint row_want_re = 0, row_want_im = 0;
  int     row_want = -1;
  longint q_acc_model = 0;
  longint q_want = 0;
  bit     q_pending = 1'b0;

  always @(negedge clk) begin
    logic   close;
    logic   closed;
    int     close_row;
    longint head_re, head_im, tail_re, tail_im, term_re, term_im;
    if (rst_n) begin
      // whole-row reads: one valid bit and one row for the three lanes
      if (TAPS % 3 == 0 && u_rls.lane_valid != 3'b000 && u_rls.lane_valid != 3'b111) begin
        control_fail($sformatf("lane valid bits %b at %0d taps", u_rls.lane_valid, TAPS));
      end
      if (TAPS % 3 == 0 && u_rls.rd_en
          && (u_rls.lane_row[9:5] != u_rls.lane_row[4:0] || u_rls.lane_row[14:10] != u_rls.lane_row[4:0])) begin
        control_fail($sformatf("lane rows %h differ in a read at %0d taps", u_rls.lane_row, TAPS));
      end

      // v column at R+8, write address and bank writes at R+9
      for (int l = 0; l < 3; l++) begin
        if (ref_valid[8][l] && u_rls.v_idx[l] != ref_col[8][5*l +: 5]) begin
          control_fail($sformatf("lane %0d v column %0d want %0d", l, u_rls.v_idx[l], ref_col[8][5*l +: 5]));
        end
      end
      if (ref_valid[9] != 3'b000 && u_rls.wr_addr != ref_addr[9]) begin
        control_fail($sformatf("bank write address %0d want %0d", u_rls.wr_addr, ref_addr[9]));
      end
      if (u_rls.bank_write != (u_rls.pass_ro ? 3'b000 : ref_valid[9])) begin
        control_fail($sformatf("bank writes %b want %b", u_rls.bank_write, ref_valid[9]));
      end
      if (ref_valid[8] != 3'b000 || ref_valid[9] != 3'b000) begin
        control_checked++;
      end

      // finished row of the cycle before
      if (u_rls.u_rows.row_done) begin
        if (int'(u_rls.u_rows.row_idx) != row_want || longint'(u_rls.u_rows.sum_re) != row_want_re
            || longint'(u_rls.u_rows.sum_im) != row_want_im) begin
          control_fail($sformatf("row %0d sum %0d %0d want row %0d sum %0d %0d", u_rls.u_rows.row_idx,
                                 u_rls.u_rows.sum_re, u_rls.u_rows.sum_im, row_want, row_want_re, row_want_im));
        end
      end else if (row_want >= 0 && !u_rls.restart) begin
        control_fail($sformatf("row %0d not finished", row_want));
      end

      // lane terms at R+10, split at the lane that ends its row
      head_re   = row_acc_re;
      head_im   = row_acc_im;
      tail_re   = 0;
      tail_im   = 0;
      closed    = 1'b0;
      close_row = -1;
      for (int l = 0; l < 3; l++) begin
        close = ref_valid[10][l] && int'(ref_col[10][5*l +: 5]) == TAPS - 1;
        if (ref_valid[10][l]) begin
          term_re = longint'(u_rls.prod_rr[l]) - longint'(u_rls.prod_ii[l]);
          term_im = longint'(u_rls.prod_ri[l]) + longint'(u_rls.prod_ir[l]);
          if (closed) begin
            tail_re += term_re;
            tail_im += term_im;
          end else begin
            head_re += term_re;
            head_im += term_im;
          end
        end
        if (close) begin
          closed    = 1'b1;
          close_row = int'(ref_row[10][5*l +: 5]);
        end
      end
      if (u_rls.u_rows.closing != closed) begin
        control_fail($sformatf("row end %0d want %0d", u_rls.u_rows.closing, closed));
      end
      row_want = -1;
      if (u_rls.restart) begin
        row_acc_re = 0;
        row_acc_im = 0;
      end else if (closed) begin
        row_want    = close_row;
        row_want_re = head_re;
        row_want_im = head_im;
        row_acc_re  = tail_re;
        row_acc_im  = tail_im;
      end else begin
        row_acc_re = head_re;
        row_acc_im = head_im;
      end

      // Q of the pass
      if (q_pending && longint'(u_rls.u_rows.q_sum) != q_want) begin
        control_fail($sformatf("Q %0d want %0d", u_rls.u_rows.q_sum, q_want));
      end
      q_pending = 1'b0;
      if (u_rls.restart) begin
        q_acc_model = 0;
      end else if (u_rls.u_rows.q_valid) begin
        q_acc_model += longint'(u_rls.u_rows.qp_re) + longint'(u_rls.u_rows.qp_im);
        if (u_rls.u_rows.q_last) begin
          q_want      = q_acc_model;
          q_pending   = 1'b1;
          q_acc_model = 0;
        end
      end
    end
  end

  // PIM READS
  // A copy of pim that turns by three entries on every read, as the engine
  // held it before, against the entries read by column.
  logic [47:0] pim_turned [TAPS];
  int          pim_errors = 0;
  int          pim_checked = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        pim_turned[t] <= '0;
      end
    end else if (u_rls.copy_pim) begin
      for (int t = 0; t < TAPS; t++) begin
        pim_turned[t] <= u_rls.u_vec.pim_next[t];
      end
    end else if (u_rls.rd_en) begin
      for (int t = 0; t < TAPS; t++) begin
        pim_turned[t] <= pim_turned[(t + 3) % TAPS];
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && u_rls.rd_en && !u_rls.pass_ro) begin
      pim_checked++;
      for (int l = 0; l < 3; l++) begin
        if (u_rls.pim_rd[l] != pim_turned[l]) begin
          pim_errors++;
          if (pim_errors <= 5) begin
            $display("FAIL lane %0d pim %012h want %012h (cycle %0d)", l, u_rls.pim_rd[l], pim_turned[l], cyc);
          end
        end
      end
    end
  end

  // TRACE
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(negedge clk) begin
    if (trace && u_rls.u_rows.q_done) begin
      $display("TRACE q %0d mp-sk %0d", u_rls.u_rows.q_sum, u_rls.u_rows.sk);
    end
    if (trace && u_rls.recip_done) begin
      $display("TRACE rm %0d er %0d E %0d n %0d af %0d", u_rls.rm, u_rls.er, u_rls.e_exp, u_rls.n, u_rls.u_recip.af);
    end
    if (trace && u_rls.first_read) begin
      $display("TRACE pass ro %0d sc %0d sw %0d e %0d %0d", u_rls.pass_ro, u_rls.sc, u_rls.sw,
               u_rls.u_weights.e_re, u_rls.u_weights.e_im);
    end
  end

  // SEQUENCE
  initial begin
    logic [47:0] want;
    logic [47:0] got;
    logic [15:0] e_want;
    int          tap;
    int          interval_seen;
    int          turnaround_seen;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (done_cycle >= 0);
    check(done_cycle - START == int'(expect_mem[1]), "training end T_end");
    check(TAPS == int'(expect_mem[0]), "expected values are for this size");
    repeat (4) @(negedge clk);
    check(!u_rls.busy, "engine clock gated after training");

    // copy port, one group a cycle
    for (int g = 0; g < 6; g++) begin
      copy_rd    <= 1'b1;
      copy_group <= 3'(g);
      @(negedge clk);
      copy_rd <= 1'b0;
      @(negedge clk);
      for (int l = 0; l < LANES; l++) begin
        tap = 6 * l + g;
        got = copy_data[48*l +: 48];
        if (tap < TAPS) begin
          want = expect_mem[HEADER + tap][47:0];
        end else begin
          want = '0;
        end
        check(got == want, $sformatf("wr[%0d] got %012h want %012h", tap, got, want));
      end
    end

    e_want = expect_mem[2][15:0];
    check(u_rls.u_seq.e_exp == e_want, $sformatf("block exponent E %0d want %0d", u_rls.u_seq.e_exp, $signed(e_want)));
    check(overruns == int'(expect_mem[3]), $sformatf("overruns %0d want %0d", overruns, expect_mem[3]));
    check(meas_wait == 16'(expect_mem[4]), $sformatf("MEAS_WAIT %0d want %0d", meas_wait, expect_mem[4]));
    check(meas_ropass == 16'(expect_mem[5]), "MEAS_ROPASS");
    check(meas_interval == 16'(INTERVAL), $sformatf("MEAS_INTERVAL %0d want %0d", meas_interval, INTERVAL));
    check(meas_turnaround == 16'(TURNAROUND), $sformatf("MEAS_TURNAROUND %0d want %0d", meas_turnaround, TURNAROUND));
    check(gaps_checked == 64 * int'(expect_mem[5]), "passes timed");
    check(counter_errors == 0, $sformatf("since_first wrong in %0d cycles", counter_errors));
    check(mag_errors == 0, $sformatf("lane magnitudes wrong in %0d cycles", mag_errors));
    check(control_errors == 0, $sformatf("control pipeline wrong in %0d cases", control_errors));
    check(control_checked > 0, "control pipeline checked");
    check(pim_errors == 0, $sformatf("pim reads wrong in %0d cases", pim_errors));
    check(pim_checked > 0, "pim reads checked");
    interval_seen   = meas_interval;
    turnaround_seen = meas_turnaround;

    clear_end <= 1'b1;
    @(negedge clk);
    clear_end <= 1'b0;
    @(negedge clk);
    check(meas_interval == 0 && meas_turnaround == 0 && meas_wait == 0 && meas_ropass == 0, "measurement clear");

    // banks and their macros
    check(bank_macro != "", "expected bank macro given");
    check(macro_probe_pkg::bank_path.size() == 6, $sformatf("%0d P banks, want 6", macro_probe_pkg::bank_path.size()));
    foreach (macro_probe_pkg::bank_path[b]) begin
      int    count;
      string kinds;
      kinds = macro_probe_pkg::macros_below(macro_probe_pkg::bank_path[b], count);
      $display("BANK %s words %0d macro %s reads %0d writes %0d highest read %0d highest write %0d",
               macro_probe_pkg::bank_path[b], macro_probe_pkg::bank_words[b], kinds, macro_probe_pkg::bank_reads[b],
               macro_probe_pkg::bank_writes[b], macro_probe_pkg::bank_top_read[b], macro_probe_pkg::bank_top_write[b]);
      check(count == 1 && kinds == bank_macro, $sformatf("bank %0d macro '%s', want %s", b, kinds, bank_macro));
      check(macro_probe_pkg::bank_words[b] == NC, $sformatf("bank %0d of %0d words, want %0d", b,
                                                            macro_probe_pkg::bank_words[b], NC));
      check(macro_probe_pkg::bank_reads[b] > 0 && macro_probe_pkg::bank_writes[b] > 0,
            $sformatf("bank %0d read and written", b));
    end
    check(macro_probe_pkg::address_errors == 0,
          $sformatf("%0d bank accesses at or above %0d words", macro_probe_pkg::address_errors, macro_probe_pkg::word_limit));

    $display("FIGURE taps %0d", TAPS);
    $display("FIGURE rls_update_cycles %0d", interval_seen);
    $display("FIGURE rls_turnaround_cycles %0d", turnaround_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("RLS UNIT PASS");
    end else begin
      $display("RLS UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("RLS UNIT FAIL");
    $finish;
  end

endmodule
