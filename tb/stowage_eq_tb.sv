`timescale 1ns/1ps

module stowage_eq_tb;

  localparam int STIM_DEPTH = 300_000;
  localparam int SYM_DEPTH = 65_536;
  localparam int AXI_DEPTH = 150_016;
  localparam int PORT_DEPTH = STIM_DEPTH / 2 + 1;
  localparam logic [25:0] SYM_END = 26'h3FF_FFFF;
  localparam logic [43:0] AXI_END = 44'hFFF_FFFF_FFFF;
  localparam logic [23:0] PORT_END = 24'hFF_FFFF;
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
  logic [23:0] expect_ports [PORT_DEPTH];  // per aclk edge: [5:0] outputs, [11:6] compared, [16:12] handshakes

  string test_list;
  string test_name;
  string case_dir;
  real period_ns = 6.666;
  real deadline_ns = 0.0;
  int errors = 0;
  bit watchdog_armed = 0;
  bit finished = 0;
  bit verbose = 0;
  bit errors_hidden = 0;
  int report_limit = 20;                 // +report_limit=N shows more mismatches

  // CASE STATE
  // A run can play several cases one after another. Each starts with both
  // resets, and start_case sets everything below before its first edge.
  int last_line;
  int sym_total;
  int axi_total;
  int port_checks;
  int sym_count;
  int axi_count;
  int aw_seen;
  int w_seen;
  int ar_seen;
  int b_seen;
  int r_seen;
  int aw_expected;
  int w_expected;
  int ar_expected;
  int b_expected;
  int r_expected;

  // FIGURES
  bit figure_seen [1:3];                 // 1 taps, 2 update interval, 3 turnaround
  longint figure_value [1:3];

  // RESET AND TRAINING TRACKING
  bit core_reset_seen;
  bit axi_reset_seen;
  bit core_started;
  bit axi_started;
  int core_released;
  int axi_released;
  bit outputs_judged;
  bit symbols_since_reset;
  logic last_sym_branch;
  int strobe_edge;
  int strobe_blocks;
  int fade_edge;
  int blocks;
  int sample_edge;                       // pin edge of the last smp_valid
  int closest_samples;
  bit aw_pending;
  bit w_pending;
  logic [11:0] aw_addr_taken;
  logic [31:0] w_data_taken;
  logic [3:0] w_strb_taken;

  // INTERRUPT TRACKING
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h028;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h02C;
  bit enable_known;                      // IRQ_ENABLE value certain since a core reset
  logic [4:0] enable_tracked;
  int enable_since;                      // line from which enable_tracked holds
  bit zero_write_open;                   // clearing write to IRQ_ENABLE awaits its response
  bit aresetn_low [STIM_DEPTH];
  bit rst_n_low [STIM_DEPTH];
  bit irq_after [STIM_DEPTH];
  int status_read_line;
  int irq_low_checks;
  int irq_high_checks;

  task automatic start_case();
    last_line = -1;
    sym_total = 0;
    axi_total = 0;
    port_checks = 0;
    sym_count = 0;
    axi_count = 0;
    aw_seen = 0;
    w_seen = 0;
    ar_seen = 0;
    b_seen = 0;
    r_seen = 0;
    aw_expected = 0;
    w_expected = 0;
    ar_expected = 0;
    b_expected = 0;
    r_expected = 0;
    figure_seen = '{default: 0};
    figure_value = '{default: 0};
    core_reset_seen = 0;
    axi_reset_seen = 0;
    core_started = 0;
    axi_started = 0;
    core_released = 0;
    axi_released = 0;
    outputs_judged = 0;
    symbols_since_reset = 0;
    last_sym_branch = 1'b0;
    strobe_edge = -1;
    strobe_blocks = 0;
    fade_edge = -1;
    blocks = 2;
    sample_edge = -3;
    closest_samples = 0;
    aw_pending = 0;
    w_pending = 0;
    aw_addr_taken = '0;
    w_data_taken = '0;
    w_strb_taken = '0;
    enable_known = 0;
    enable_tracked = '0;
    enable_since = 0;
    zero_write_open = 0;
    foreach (aresetn_low[k])
      aresetn_low[k] = 0;
    foreach (rst_n_low[k])
      rst_n_low[k] = 0;
    foreach (irq_after[k])
      irq_after[k] = 0;
    status_read_line = -1;
    irq_low_checks = 0;
    irq_high_checks = 0;
  endtask

  function automatic void report(string message, bit always_show = 0);
    errors++;
    if (errors <= report_limit || always_show) begin
      $display("ERROR %s: %s", test_name, message);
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
      $error("test %s failed with %0d errors", test_list, errors);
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
  task automatic count_expected_beats();
    for (int k = 0; k <= last_line; k += 2) begin
      aw_expected += int'(expect_ports[k / 2][12]);
      w_expected += int'(expect_ports[k / 2][13]);
      ar_expected += int'(expect_ports[k / 2][14]);
      b_expected += int'(expect_ports[k / 2][15]);
      r_expected += int'(expect_ports[k / 2][16]);
    end
  endtask

  // LOAD AND VALIDATE CASE
  task automatic load_case(output bit ok);
    string cases_root;
    string stim_path;
    string sym_path;
    string axi_path;
    string port_path;

    ok = 0;
    cases_root = "tests/cases";
    void'($value$plusargs("cases=%s", cases_root));
    case_dir = {cases_root, "/", test_name};
    stim_path = {case_dir, "/stim.hex"};
    sym_path = {case_dir, "/expect_sym.hex"};
    axi_path = {case_dir, "/expect_axi.hex"};
    port_path = {case_dir, "/expect_ports.hex"};

    foreach (stim[k])
      stim[k] = '0;
    foreach (expect_sym[k])
      expect_sym[k] = SYM_END;
    foreach (expect_axi[k])
      expect_axi[k] = AXI_END;
    foreach (expect_ports[k])
      expect_ports[k] = PORT_END;

    if (!file_exists(stim_path) || !file_exists(sym_path) || !file_exists(axi_path) || !file_exists(port_path)) begin
      report($sformatf("case files missing in %s", case_dir));
      return;
    end
    $readmemh(stim_path, stim);
    $readmemh(sym_path, expect_sym);
    $readmemh(axi_path, expect_axi);
    $readmemh(port_path, expect_ports);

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
    if (last_line / 2 + 1 >= PORT_DEPTH || expect_ports[last_line / 2 + 1] !== PORT_END) begin
      report("expect_ports.hex does not end at the last aclk edge of the stimulus");
      return;
    end
    for (int k = 0; k <= last_line / 2; k++) begin
      if ($isunknown(expect_ports[k]) || expect_ports[k] === PORT_END) begin
        report($sformatf("expect_ports.hex has no word for aclk edge %0d", 2 * k));
        return;
      end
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
    load_sent(ok);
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
      b_seen++;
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
      r_seen++;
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

  // PORTS AT ACLK EDGE
  // Before edge k the slave shows what it registered at aclk edge k - 2.
  // Readies and valids are compared at every edge once both resets have
  // acted, irq where the model fixes it, and the handshakes of edge k with
  // the beats and responses that the model takes there.
  task automatic check_ports(int k);
    localparam string OUTPUT_NAMES [6] = '{"awready", "wready", "arready", "bvalid", "rvalid", "irq"};
    localparam string BEAT_NAMES [5] = '{"AW", "W", "AR", "B", "R"};
    logic [23:0] entry;
    logic [5:0] seen;
    logic [5:0] compared;
    logic [4:0] beats;
    string text;

    entry = expect_ports[k / 2];
    seen = {irq, axi_rvalid, axi_bvalid, axi_arready, axi_wready, axi_awready};
    compared = entry[11:6];
    beats = {axi_rvalid && axi_rready, axi_bvalid && axi_bready, axi_arvalid && axi_arready,
             axi_wvalid && axi_wready, axi_awvalid && axi_awready};
    port_checks++;

    text = "";
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (compared[bit_index] && seen[bit_index] !== entry[bit_index])
        text = {text, $sformatf(" %s %b (expected %b)", OUTPUT_NAMES[bit_index], seen[bit_index],
                                entry[bit_index])};
    end
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (beats[bit_index] !== entry[12 + bit_index])
        text = {text, $sformatf(" %s handshake %b (expected %b)", BEAT_NAMES[bit_index], beats[bit_index],
                                entry[12 + bit_index])};
    end
    if (text != "")
      report($sformatf("edge %0d:%s", k, text));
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
    judge_sent_symbol(k);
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

    // IRQ_ENABLE is clear after edge k + 5, so irq is low after aclk edge k + 6
    if (!rst_n && !(enable_known && enable_tracked == '0)) begin
      enable_known = 1;
      enable_tracked = '0;
      enable_since = k + 2;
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

  // SENT-SYMBOL CHECK
  // A training case lists, for a window of output symbols after a copy, the
  // symbols sent and a bar from a double-precision RLS on the same captured
  // blocks. Decisions and SNR are judged here without the model's arithmetic.
  localparam int SENT_DEPTH = 16_384;
  localparam int WINDOW_LIMIT = 64;
  localparam int SHOWN_PER_WINDOW = 3;
  localparam logic [127:0] SENT_END = '1;

  logic [127:0] expect_sent [SENT_DEPTH];
  int window_total = 0;
  int window_now = 0;
  logic [127:0] window_head [WINDOW_LIMIT];
  int window_first [WINDOW_LIMIT];
  int window_length [WINDOW_LIMIT];
  int window_line [WINDOW_LIMIT];       // line of the window's first sent symbol
  int window_seen [WINDOW_LIMIT];
  int window_errors [WINDOW_LIMIT];
  int window_foreign [WINDOW_LIMIT];    // symbols from another branch or in a fade
  real window_signal [WINDOW_LIMIT];
  real window_noise [WINDOW_LIMIT];

  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int centi_db(logic [15:0] value);
    return int'($signed(value));
  endfunction

  task automatic decide(int order, int yi, int yq, output int di, output int dq);
    int levels;
    int k;
    int s;
    int top;
    int corner;
    int ai;
    int aq;
    case (order > 8 ? 8 : order)
      0: begin levels = 2; k = 10; s = 0; end
      1: begin levels = 4; k = 9; s = 0; end
      2: begin levels = 6; k = 8; s = 1; end
      3: begin levels = 8; k = 8; s = 0; end
      4: begin levels = 12; k = 7; s = 2; end
      5: begin levels = 16; k = 7; s = 0; end
      6: begin levels = 24; k = 6; s = 4; end
      7: begin levels = 32; k = 6; s = 0; end
      default: begin levels = 48; k = 5; s = 8; end
    endcase
    top = levels - 1;
    ai = 2 * (yi >>> (k + 1)) + 1;
    aq = 2 * (yq >>> (k + 1)) + 1;
    ai = ai > top ? top : ai < -top ? -top : ai;
    aq = aq > top ? top : aq < -top ? -top : aq;
    corner = top - 2 * s;
    if (s > 0 && (ai > corner || ai < -corner) && (aq > corner || aq < -corner)) begin
      if ((yq < 0 ? -yq : yq) <= (yi < 0 ? -yi : yi))
        aq = aq > 0 ? corner : -corner;
      else
        ai = ai > 0 ? corner : -corner;
    end
    di = ai * (1 << k);
    dq = aq * (1 << k);
  endtask

  task automatic load_sent(output bit ok);
    string path;
    logic [127:0] word;
    int line;
    int length;
    int order;
    int di;
    int dq;

    ok = 0;
    path = {case_dir, "/expect_sent.hex"};
    foreach (expect_sent[k])
      expect_sent[k] = SENT_END;
    if (!file_exists(path)) begin
      report($sformatf("expect_sent.hex missing in %s", case_dir));
      return;
    end
    $readmemh(path, expect_sent);

    window_total = 0;
    line = 0;
    while (line < SENT_DEPTH && expect_sent[line] !== SENT_END) begin
      word = expect_sent[line];
      length = int'(word[31:20]);
      order = int'(word[80:77]);
      if (word[127:124] !== 4'h1 || window_total == WINDOW_LIMIT || length == 0
          || line + length >= SENT_DEPTH) begin
        report($sformatf("expect_sent.hex line %0d is no window header", line));
        return;
      end
      if (window_total > 0
          && int'(word[19:0]) < window_first[window_total - 1] + window_length[window_total - 1]) begin
        report($sformatf("expect_sent.hex window %0d overlaps the one before", window_total));
        return;
      end
      for (int n = line + 1; n <= line + length; n++) begin
        decide(order, signed12(expect_sent[n][11:0]), signed12(expect_sent[n][23:12]), di, dq);
        if (expect_sent[n][127:124] !== 4'h2 || di != signed12(expect_sent[n][11:0])
            || dq != signed12(expect_sent[n][23:12])) begin
          report($sformatf("expect_sent.hex line %0d is no sent symbol of order %0d", n, order));
          return;
        end
      end
      window_head[window_total] = word;
      window_first[window_total] = int'(word[19:0]);
      window_length[window_total] = length;
      window_line[window_total] = line + 1;
      window_seen[window_total] = 0;
      window_errors[window_total] = 0;
      window_foreign[window_total] = 0;
      window_signal[window_total] = 0.0;
      window_noise[window_total] = 0.0;
      window_total++;
      line += length + 1;
    end
    if (line >= SENT_DEPTH) begin
      report("expect_sent.hex has no end word");
      return;
    end
    window_now = 0;
    ok = 1;
  endtask

  // Called for every output symbol, before sym_count moves on
  task automatic judge_sent_symbol(int k);
    logic [127:0] word;
    int index;
    int yi;
    int yq;
    int si;
    int sq;
    int di;
    int dq;
    int w;

    w = window_now;
    if (w >= window_total || sym_count < window_first[w])
      return;
    index = sym_count - window_first[w];
    word = expect_sent[window_line[w] + index];
    si = signed12(word[11:0]);
    sq = signed12(word[23:12]);
    yi = signed12(sym_i);
    yq = signed12(sym_q);
    if (sym_branch !== window_head[w][76] || sym_fade !== 1'b0)
      window_foreign[w]++;
    decide(int'(window_head[w][80:77]), yi, yq, di, dq);
    if (di != si || dq != sq) begin
      window_errors[w]++;
      if (window_errors[w] <= SHOWN_PER_WINDOW)
        $display("edge %0d: training window %0d symbol %0d is %0d %0d, decided %0d %0d, sent %0d %0d",
                 k, w, index, yi, yq, di, dq, si, sq);
    end
    window_signal[w] += real'(si * si + sq * sq);
    window_noise[w] += real'((yi - si) * (yi - si) + (yq - sq) * (yq - sq));
    window_seen[w]++;
    if (index == window_length[w] - 1)
      window_now++;
  endtask

  task automatic report_sent_windows();
    logic [127:0] head;
    real snr;
    real bar;
    bit good;

    if (contains(test_name, "training") && window_total == 0)
      report("training run lists no window of sent symbols", 1);
    if (window_total == 0)
      return;
    // peak and end are the reference's largest weight part on the way and at the end, in gains
    $display("%s%s", "TRAINING  LAMBDA_M DELTA_EXP BLOCKS  sigma  symbols errors    SNR dB",
             "  double dB (errors)  bar dB  peak   end");
    for (int w = 0; w < window_total; w++) begin
      head = window_head[w];
      snr = window_noise[w] == 0.0 ? 99.99 : 10.0 * $log10(window_signal[w] / window_noise[w]);
      bar = real'(centi_db(head[47:32])) / 100.0;
      good = window_seen[w] == window_length[w] && window_errors[w] == 0 && window_foreign[w] == 0
             && snr >= bar;
      $display("TRAINING  %8d %9d %6d %6.2f %8d %6d %9.2f %10.2f (%4d) %8.2f %5.2f %5.2f  %s", head[84:81],
               head[89:85], head[92:90], real'(head[104:93]) / 100.0, window_seen[w], window_errors[w], snr,
               real'(centi_db(head[63:48])) / 100.0, head[75:64], bar, real'(head[115:105]) / 32.0,
               real'(head[123:116]) / 32.0, good ? "PASS" : "FAIL");
      if (window_seen[w] != window_length[w])
        report($sformatf("training window %0d saw %0d of %0d symbols", w, window_seen[w], window_length[w]), 1);
      if (window_foreign[w] != 0)
        report($sformatf("training window %0d has %0d symbols not from branch %0d alone", w, window_foreign[w],
                         head[76]), 1);
      if (window_errors[w] != 0)
        report($sformatf("training window %0d has %0d decision errors", w, window_errors[w]), 1);
      if (snr < bar)
        report($sformatf("training window %0d SNR %.2f dB below the bar of %.2f dB", w, snr, bar), 1);
    end
  endtask

  // WATCHDOG
  initial begin
    wait (watchdog_armed);
    while (!finished) begin
      #(WATCHDOG_SLACK * period_ns);
      if ($realtime > deadline_ns && !finished) begin
        report("watchdog time-out", 1);
        finish_run();
      end
    end
  end

  // ONE CASE
  task automatic run_case();
    real half;
    int errors_before;
    half = period_ns / 2.0;
    errors_before = errors;
    $display("test %s: %0d edges, %0d symbols and %0d responses expected", test_name,
             last_line + 1, sym_total, axi_total);
    deadline_ns = $realtime + (last_line + WATCHDOG_SLACK) * period_ns;
    watchdog_armed = 1;

    apply_line(0);
    for (int k = 0; k <= last_line && !finished; k++) begin
      #(half);
      track_pins(k);
      check_sample_spacing(k);
      if (k % 2 == 0 && axi_started)
        check_axi_edge(k);
      if (k % 2 == 0 && outputs_judged)
        check_ports(k);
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
    if (finished)
      return;

    // END OF CASE
    if (sym_count < sym_total)
      report($sformatf("%0d symbols seen, %0d expected", sym_count, sym_total), 1);
    if (axi_count < axi_total)
      report($sformatf("%0d responses seen, %0d expected", axi_count, axi_total), 1);
    if (aw_seen != aw_expected || w_seen != w_expected || ar_seen != ar_expected || b_seen != b_expected
        || r_seen != r_expected)
      report($sformatf("handshakes AW %0d W %0d AR %0d B %0d R %0d, the model has %0d %0d %0d %0d %0d",
                       aw_seen, w_seen, ar_seen, b_seen, r_seen, aw_expected, w_expected, ar_expected,
                       b_expected, r_expected), 1);

    for (int id = 1; id <= 3; id++) begin
      if (figure_seen[id])
        $display("FIGURE %s %0d", figure_name(id), figure_value[id]);
    end
    if (contains(test_name, "workload"))
      check_training_time();
    report_sent_windows();

    $display("test %s: %0d cycles, %0d symbols and %0d responses checked, AW %0d W %0d AR %0d handshakes",
             test_name, last_line + 1, sym_count, axi_count, aw_seen, w_seen, ar_seen);
    $display("ports compared at %0d aclk edges, irq checked low at %0d edges and high after %0d IRQ_STATUS reads",
             port_checks, irq_low_checks, irq_high_checks);
    $display("samples at least %0d cycles apart", closest_samples);
    $display("case %s: %0d errors", test_name, errors - errors_before);
  endtask

  // MAIN SEQUENCE
  // +test=NAME or +test=NAME,NAME,... plays the cases in order.
  initial begin
    bit loaded;
    int first;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("report_limit=%d", report_limit));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_list) || test_list == "") begin
      report("no +test=NAME given");
    end else begin
      first = 0;
      for (int i = 0; i <= test_list.len() && !finished; i++) begin
        if (i < test_list.len() && test_list[i] != ",")
          continue;
        test_name = test_list.substr(first, i - 1);
        first = i + 1;
        start_case();
        load_case(loaded);
        if (loaded)
          run_case();
      end
    end
    finish_run();
  end

endmodule
