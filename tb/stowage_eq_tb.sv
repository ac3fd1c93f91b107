`timescale 1ns/1ps

module stowage_eq_tb;

  localparam int STIM_DEPTH = 300_000;
  localparam int SYM_DEPTH = 65_536;
  localparam int AXI_DEPTH = 150_016;
  localparam logic [25:0] SYM_END = 26'h3FF_FFFF;
  localparam logic [43:0] AXI_END = 44'hFFF_FFFF_FFFF;
  localparam int REPORT_LIMIT = 20;
  localparam int RESET_SETTLE = 4;       // clk edges after both resets before outputs are judged
  localparam int WATCHDOG_SLACK = 1000;  // clk periods beyond the stimulus

  // DUT PINS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n;
  logic aresetn;
  logic smp_valid;
  logic smp_pilot;
  logic [9:0] smp0_i;
  logic [9:0] smp0_q;
  logic [9:0] smp1_i;
  logic [9:0] smp1_q;
  logic loss_strobe;
  logic loss_branch;
  logic sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic sym_branch;
  logic sym_fade;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;

  stowage_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .smp_valid(smp_valid),
    .smp_pilot(smp_pilot),
    .smp0_i(smp0_i),
    .smp0_q(smp0_q),
    .smp1_i(smp1_i),
    .smp1_q(smp1_q),
    .loss_strobe(loss_strobe),
    .loss_branch(loss_branch),
    .sym_valid(sym_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_branch(sym_branch),
    .sym_fade(sym_fade),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  logic [111:0] stim [STIM_DEPTH];
  logic [25:0] expect_sym [SYM_DEPTH];
  logic [43:0] expect_axi [AXI_DEPTH];

  string test_name;
  string case_dir;
  real period_ns = 6.666;
  int last_line = -1;
  int sym_total = 0;
  int axi_total = 0;

  // RUN STATE
  int errors = 0;
  int sym_count = 0;
  int axi_count = 0;
  int aw_seen = 0;
  int w_seen = 0;
  int ar_seen = 0;
  int aw_expected = 0;
  int w_expected = 0;
  int ar_expected = 0;
  bit aw_open_at_end = 0;
  bit w_open_at_end = 0;
  bit ar_open_at_end = 0;
  bit watchdog_armed = 0;
  bit finished = 0;
  bit verbose = 0;
  bit errors_hidden = 0;

  // FIGURES
  bit figure_seen [1:3] = '{default: 0};  // 1 taps, 2 update interval, 3 turnaround
  longint figure_value [1:3] = '{default: 0};

  // RESET AND TRAINING TRACKING
  bit core_reset_seen = 0;
  bit axi_reset_seen = 0;
  bit core_started = 0;
  bit axi_started = 0;
  int core_released = 0;
  int axi_released = 0;
  bit outputs_judged = 0;
  bit symbols_since_reset = 0;
  logic last_sym_branch = 1'b0;
  int strobe_edge = -1;
  int strobe_blocks = 0;
  int fade_edge = -1;
  int blocks = 2;
  int sample_edge = -3;                  // pin edge of the last smp_valid
  int closest_samples = 0;
  bit aw_pending = 0;
  bit w_pending = 0;
  logic [11:0] aw_addr_taken = '0;
  logic [31:0] w_data_taken = '0;
  logic [3:0] w_strb_taken = '0;

  // INTERRUPT TRACKING
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h028;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h02C;
  bit enable_known = 0;                  // IRQ_ENABLE value certain since a core reset
  logic [4:0] enable_tracked = '0;
  int enable_since = 0;                  // line from which enable_tracked holds
  bit zero_write_open = 0;               // clearing write to IRQ_ENABLE awaits its response
  bit aresetn_low [STIM_DEPTH];
  bit rst_n_low [STIM_DEPTH];
  bit irq_after [STIM_DEPTH];
  int status_read_line = -1;
  int irq_low_checks = 0;
  int irq_high_checks = 0;

  function automatic void report(string message, bit always_show = 0);
    errors++;
    if (errors <= REPORT_LIMIT || always_show) begin
      $display("ERROR %s", message);
    end else if (!errors_hidden) begin
      $display("ERROR further mismatches not shown");
      errors_hidden = 1;
    end
  endfunction

  // A $finish under Verilator returns and ends the run only after the time
  // step. Callers therefore stop on their own, and the verdict prints once.
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic string figure_name(int id);
    case (id)
      1: return "taps";
      2: return "rls_update_cycles";
      default: return "rls_turnaround_cycles";
    endcase
  endfunction

  function automatic bit contains(string text, string word);
    for (int i = 0; i + word.len() <= text.len(); i++) begin
      if (text.substr(i, i + word.len() - 1) == word)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // PIN DRIVE
  task automatic apply_line(int k);
    logic [111:0] word;
    word = stim[k];
    rst_n = word[0];
    aresetn = word[1];
    smp_valid = word[2];
    smp_pilot = word[3];
    smp0_i = word[13:4];
    smp0_q = word[23:14];
    smp1_i = word[33:24];
    smp1_q = word[43:34];
    loss_strobe = word[44];
    loss_branch = word[45];
    axi_awvalid = word[46];
    axi_awaddr = word[58:47];
    axi_wvalid = word[59];
    axi_wdata = word[91:60];
    axi_wstrb = word[95:92];
    axi_bready = word[96];
    axi_arvalid = word[97];
    axi_araddr = word[109:98];
    axi_rready = word[110];
  endtask

  // EXPECTED BEATS
  // A beat is counted where VALID falls or its payload changes, because the
  // master only does either after the slave has taken the beat. VALID still
  // high on the last even line may or may not have been taken.
  task automatic count_expected_beats();
    int last_even;
    last_even = last_line - (last_line % 2);
    for (int k = 0; k + 2 <= last_line; k += 2) begin
      if (stim[k][46] && (!stim[k + 2][46] || stim[k + 2][58:47] != stim[k][58:47]))
        aw_expected++;
      if (stim[k][59] && (!stim[k + 2][59] || stim[k + 2][95:60] != stim[k][95:60]))
        w_expected++;
      if (stim[k][97] && (!stim[k + 2][97] || stim[k + 2][109:98] != stim[k][109:98]))
        ar_expected++;
    end
    aw_open_at_end = stim[last_even][46];
    w_open_at_end = stim[last_even][59];
    ar_open_at_end = stim[last_even][97];
  endtask

  // LOAD AND VALIDATE CASE
  task automatic load_case(output bit ok);
    string cases_root;
    string stim_path;
    string sym_path;
    string axi_path;

    ok = 0;
    cases_root = "tests/cases";
    void'($value$plusargs("cases=%s", cases_root));
    case_dir = {cases_root, "/", test_name};
    stim_path = {case_dir, "/stim.hex"};
    sym_path = {case_dir, "/expect_sym.hex"};
    axi_path = {case_dir, "/expect_axi.hex"};

    foreach (stim[k])
      stim[k] = '0;
    foreach (expect_sym[k])
      expect_sym[k] = SYM_END;
    foreach (expect_axi[k])
      expect_axi[k] = AXI_END;

    if (!file_exists(stim_path) || !file_exists(sym_path) || !file_exists(axi_path)) begin
      report($sformatf("case files missing in %s", case_dir));
      return;
    end
    $readmemh(stim_path, stim);
    $readmemh(sym_path, expect_sym);
    $readmemh(axi_path, expect_axi);

    last_line = -1;
    for (int k = 0; k < STIM_DEPTH; k++) begin
      if (stim[k][111] === 1'b1) begin
        last_line = k;
        break;
      end
    end
    if (last_line < 0) begin
      report("stim.hex has no last-line marker (bit 111)");
      return;
    end

    sym_total = -1;
    for (int k = 0; k < SYM_DEPTH; k++) begin
      if (expect_sym[k] === SYM_END) begin
        sym_total = k;
        break;
      end
    end
    axi_total = -1;
    for (int k = 0; k < AXI_DEPTH; k++) begin
      if (expect_axi[k] === AXI_END) begin
        axi_total = k;
        break;
      end
    end
    if (sym_total < 0 || axi_total < 0) begin
      report("an expected list has no end word");
      return;
    end

    // AXI fields must hold on odd lines, as aclk only rises on even ones
    for (int k = 1; k <= last_line; k += 2) begin
      if (stim[k][110:46] !== stim[k - 1][110:46]) begin
        report($sformatf("stim.hex line %0d changes AXI fields on an odd edge", k));
        return;
      end
    end

    count_expected_beats();
    ok = 1;
  endtask

  // AXI HANDSHAKES AT ACLK EDGE
  task automatic check_axi_edge(int k);
    bit write_done;
    logic [43:0] entry;
    int id;

    if (verbose && (axi_awvalid && axi_awready || axi_wvalid && axi_wready || axi_arvalid && axi_arready
                    || axi_bvalid && axi_bready || axi_rvalid && axi_rready))
      $display("edge %0d: AW %0d %03h  W %0d %08h/%h  AR %0d %03h  B %0d %0d  R %0d %0d %08h", k,
               axi_awvalid && axi_awready, axi_awaddr, axi_wvalid && axi_wready, axi_wdata, axi_wstrb,
               axi_arvalid && axi_arready, axi_araddr, axi_bvalid && axi_bready, axi_bresp,
               axi_rvalid && axi_rready, axi_rresp, axi_rdata);

    if (axi_awvalid && axi_awready) begin
      aw_seen++;
      aw_pending = 1;
      aw_addr_taken = axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      w_seen++;
      w_pending = 1;
      w_data_taken = axi_wdata;
      w_strb_taken = axi_wstrb;
    end
    if (axi_arvalid && axi_arready)
      ar_seen++;

    // Track BLOCKS for the training-time bound
    write_done = aw_pending && w_pending;
    if (write_done) begin
      if (aw_addr_taken[11:2] == 10'h002 && w_strb_taken[2])
        blocks = int'(w_data_taken[17:16]) + 1;
      if (aw_addr_taken == IRQ_ENABLE_ADDR && w_strb_taken[0])
        track_enable_write(k, w_data_taken[4:0]);
      aw_pending = 0;
      w_pending = 0;
    end
    if (!aresetn) begin
      // A beat held across the reset may still complete a write the bench
      // no longer sees, so the enable is no longer known.
      if (aw_pending || w_pending)
        enable_known = 0;
      zero_write_open = 0;
      aw_pending = 0;
      w_pending = 0;
    end

    // A read of IRQ_STATUS taken alone, for the irq check at its response
    if (axi_arvalid && axi_arready && !write_done)
      status_read_line = (axi_araddr == IRQ_STATUS_ADDR) ? k : -1;

    if (axi_bvalid && axi_bready) begin
      if (zero_write_open) begin
        zero_write_open = 0;
        enable_known = 1;
        enable_tracked = '0;
        enable_since = k;
      end
      entry = expect_axi[axi_count];
      if (axi_count >= axi_total)
        report($sformatf("edge %0d: write response %0d beyond the expected list", k, axi_count));
      else if (entry[2] !== 1'b0 || entry[1:0] !== axi_bresp)
        report($sformatf("edge %0d: response %0d is B resp %0d, expected %s resp %0d",
                         k, axi_count, axi_bresp, entry[2] ? "R" : "B", entry[1:0]));
      axi_count++;
    end

    if (axi_rvalid && axi_rready) begin
      entry = expect_axi[axi_count];
      if (axi_count >= axi_total) begin
        report($sformatf("edge %0d: read response %0d beyond the expected list", k, axi_count));
      end else begin
        if (entry[2] !== 1'b1 || entry[1:0] !== axi_rresp)
          report($sformatf("edge %0d: response %0d is R resp %0d, expected %s resp %0d",
                           k, axi_count, axi_rresp, entry[2] ? "R" : "B", entry[1:0]));
        else if (entry[35] && entry[34:3] !== axi_rdata)
          report($sformatf("edge %0d: response %0d rdata %08h, expected %08h",
                           k, axi_count, axi_rdata, entry[34:3]));
        else if (entry[35])
          check_irq_pending(k, axi_rdata);
        status_read_line = -1;
        id = int'(entry[43:36]);
        if (id >= 1 && id <= 3) begin
          figure_seen[id] = 1;
          figure_value[id] = (id == 1) ? longint'(axi_rdata[7:0]) : longint'(axi_rdata);
        end else if (id != 0) begin
          report($sformatf("response %0d has unknown figure id %0d", axi_count, id));
        end
      end
      axi_count++;
    end
  endtask

  // IRQ_ENABLE TRACKING
  // A write that sets enable bits counts from the edge its beats are taken,
  // one that clears them only from its response, so the tracked value errs
  // towards enabled.
  task automatic track_enable_write(int k, logic [4:0] value);
    if (value != '0) begin
      enable_tracked = value;
      enable_since = k;
      zero_write_open = 0;
    end else begin
      zero_write_open = 1;
    end
  endtask

  // IRQ AFTER ACLK EDGE
  // irq must be low after an edge at which the AXI reset acts, and whenever
  // the enable has been zero long enough to pass the register and the
  // output flop. Pins low at both earlier aclk edges make the reset edge
  // certain under either synchronizer reading.
  task automatic check_irq(int k);
    bit axi_reset_edge;
    bit enable_off;

    irq_after[k] = irq;
    axi_reset_edge = k >= 4 && aresetn_low[k - 2] && aresetn_low[k - 4];
    enable_off = enable_known && enable_tracked == '0 && k >= enable_since + 4;
    if (!axi_reset_edge && !enable_off)
      return;
    irq_low_checks++;
    if (irq !== 1'b0 && axi_reset_edge)
      report($sformatf("edge %0d: irq %b while the AXI reset acts", k, irq));
    else if (irq !== 1'b0)
      report($sformatf("edge %0d: irq %b with IRQ_ENABLE zero", k, irq));
  endtask

  // A set IRQ_STATUS bit stays until cleared, so an exact read at edge A
  // that shows an enabled bit fixes irq high after aclk edge A + 2.
  task automatic check_irq_pending(int k, logic [31:0] rdata);
    int a;
    bit quiet;
    a = status_read_line;
    if (a < 4 || !enable_known || enable_since > a - 2 || (rdata[4:0] & enable_tracked) == '0)
      return;
    quiet = 1;
    for (int line = a - 4; line <= a + 2; line++) begin
      if (rst_n_low[line] || aresetn_low[line])
        quiet = 0;
    end
    if (!quiet)
      return;
    irq_high_checks++;
    if (irq_after[a + 2] !== 1'b1)
      report($sformatf("edge %0d: irq %b, IRQ_STATUS read at edge %0d was %02h with enable %02h",
                       a + 2, irq_after[a + 2], a, rdata[4:0], enable_tracked));
  endtask

  // FOUR-STATE OUTPUT CHECK
  task automatic check_known(int k);
    string names;
    names = "";
    if ($isunknown({sym_valid, sym_branch, sym_fade}))
      names = {names, " sym_valid/branch/fade"};
    if ($isunknown({sym_i, sym_q}))
      names = {names, " sym_i/q"};
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      names = {names, " axi ready/valid"};
    if ($isunknown({axi_bresp, axi_rresp, axi_rdata}))
      names = {names, " axi resp/rdata"};
    if ($isunknown({irq, scan_out}))
      names = {names, " irq/scan_out"};
    if (names != "")
      report($sformatf("edge %0d: X or Z after reset on%s", k, names));
  endtask

  // OUTPUTS AFTER CLK EDGE
  task automatic check_clk_edge(int k);
    logic [25:0] seen;
    logic [25:0] want;

    if (outputs_judged)
      check_known(k);

    if (!core_started || sym_valid !== 1'b1)
      return;
    seen = {sym_fade, sym_branch, sym_q, sym_i};
    want = expect_sym[sym_count];
    if (sym_count >= sym_total)
      report($sformatf("edge %0d: symbol %0d beyond the expected list", k, sym_count));
    else if (seen !== want)
      report($sformatf("edge %0d: symbol %0d i %0d q %0d branch %0d fade %0d, expected i %0d q %0d branch %0d fade %0d",
                       k, sym_count, $signed(sym_i), $signed(sym_q), sym_branch, sym_fade,
                       $signed(want[11:0]), $signed(want[23:12]), want[24], want[25]));
    sym_count++;

    symbols_since_reset = 1;
    last_sym_branch = sym_branch;
    if (sym_fade && fade_edge < 0 && strobe_edge >= 0)
      fade_edge = k;
  endtask

  // SAMPLE SPACING
  // The interface allows smp_valid in at most one cycle of any three. The
  // tag queue of the crossfade is four symbols deep and relies on it.
  task automatic check_sample_spacing(int k);
    if (smp_valid !== 1'b1)
      return;
    if (k - sample_edge < 3)
      report($sformatf("edge %0d: smp_valid %0d cycles after the sample at edge %0d, at most one in three cycles allowed",
                       k, k - sample_edge, sample_edge));
    if (sample_edge >= 0 && (closest_samples == 0 || k - sample_edge < closest_samples))
      closest_samples = k - sample_edge;
    sample_edge = k;
  endtask

  // RESET AND STROBE TRACKING
  task automatic track_pins(int k);
    // Outputs are judged only once each reset has been applied, because
    // gate-level runs start from random register contents.
    if (rst_n && core_reset_seen)
      core_started = 1;
    if (aresetn && axi_reset_seen)
      axi_started = 1;

    rst_n_low[k] = !rst_n;
    aresetn_low[k] = !aresetn;
    if (!rst_n && !(enable_known && enable_tracked == '0)) begin
      enable_known = 1;
      enable_tracked = '0;
      enable_since = k;
    end
    if (!rst_n)
      zero_write_open = 0;

    if (!rst_n) begin
      core_reset_seen = 1;
      core_released = 0;
      symbols_since_reset = 0;
      blocks = 2;
      if (fade_edge < 0)
        strobe_edge = -1;
    end else begin
      core_released++;
    end
    if (!aresetn) begin
      axi_reset_seen = 1;
      axi_released = 0;
    end else begin
      axi_released++;
    end
    if (core_reset_seen && axi_reset_seen && core_released > RESET_SETTLE && axi_released > RESET_SETTLE)
      outputs_judged = 1;

    // First strobe for the output branch starts the training that is timed
    if (rst_n && loss_strobe && symbols_since_reset && strobe_edge < 0 && fade_edge < 0
        && loss_branch == last_sym_branch) begin
      strobe_edge = k;
      strobe_blocks = blocks;
    end
  endtask

  // TRAINING TIME AGAINST FIGURES
  task automatic check_training_time();
    longint bound;
    int measured;
    if (!figure_seen[2]) begin
      report("workload run read no update interval", 1);
      return;
    end
    if (strobe_edge < 0 || fade_edge < 0) begin
      report("workload run shows no loss strobe followed by a crossfade", 1);
      return;
    end
    measured = fade_edge - strobe_edge;
    bound = longint'(strobe_blocks) * 65 * figure_value[2];
    $display("training %0d cycles from loss strobe at edge %0d to crossfade, %0d blocks need at least %0d",
             measured, strobe_edge, strobe_blocks, bound);
    if (longint'(measured) < bound)
      report("training time at the ports is shorter than the update interval allows", 1);
  endtask

  // WATCHDOG
  initial begin
    wait (watchdog_armed);
    #((last_line + WATCHDOG_SLACK) * period_ns);
    report("watchdog time-out", 1);
    finish_run();
  end

  // MAIN SEQUENCE
  initial begin
    real half;
    bit loaded;

    loaded = 0;
    if ($value$plusargs("test=%s", test_name))
      load_case(loaded);
    else
      report("no +test=NAME given");
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    half = period_ns / 2.0;

    if (loaded) begin
      $display("test %s: %0d edges, %0d symbols and %0d responses expected", test_name,
               last_line + 1, sym_total, axi_total);
      watchdog_armed = 1;

      apply_line(0);
      for (int k = 0; k <= last_line && !finished; k++) begin
        #(half);
        track_pins(k);
        check_sample_spacing(k);
        if (k % 2 == 0 && axi_started)
          check_axi_edge(k);
        clk = 1'b1;
        aclk = (k % 2 == 0);

        #(half);
        clk = 1'b0;
        check_clk_edge(k);
        if (k % 2 == 0)
          check_irq(k);
        if (k < last_line)
          apply_line(k + 1);
      end
    end

    // END OF RUN
    if (loaded && !finished) begin
      if (sym_count < sym_total)
        report($sformatf("%0d symbols seen, %0d expected", sym_count, sym_total), 1);
      if (axi_count < axi_total)
        report($sformatf("%0d responses seen, %0d expected", axi_count, axi_total), 1);
      if (aw_seen != aw_expected && !(aw_open_at_end && aw_seen == aw_expected + 1))
        report($sformatf("%0d AW handshakes, stimulus has %0d", aw_seen, aw_expected), 1);
      if (w_seen != w_expected && !(w_open_at_end && w_seen == w_expected + 1))
        report($sformatf("%0d W handshakes, stimulus has %0d", w_seen, w_expected), 1);
      if (ar_seen != ar_expected && !(ar_open_at_end && ar_seen == ar_expected + 1))
        report($sformatf("%0d AR handshakes, stimulus has %0d", ar_seen, ar_expected), 1);

      for (int id = 1; id <= 3; id++) begin
        if (figure_seen[id])
          $display("FIGURE %s %0d", figure_name(id), figure_value[id]);
      end
      if (contains(test_name, "workload"))
        check_training_time();

      $display("test %s: %0d cycles, %0d symbols and %0d responses checked, AW %0d W %0d AR %0d handshakes",
               test_name, last_line + 1, sym_count, axi_count, aw_seen, w_seen, ar_seen);
      $display("irq checked low at %0d edges and high after %0d IRQ_STATUS reads", irq_low_checks,
               irq_high_checks);
      $display("samples at least %0d cycles apart", closest_samples);
    end
    finish_run();
  end

endmodule
