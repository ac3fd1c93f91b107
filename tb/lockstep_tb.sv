// Two versions of the block run side by side on the same pins, every output compared in every cycle.
`timescale 1ns/1ps

module lockstep_tb #(
  parameter int TAPS = 12,
  parameter bit SPLIT_PROBE = 1          // count the split row sums of the copy under test
);

  localparam int STIM_DEPTH = 300_000;
  localparam int RESET_EDGES = 3;        // own edges low before a reset counts as applied
  localparam int PREAMBLE = 4;           // cycles with both resets high before the run

  // ENGINE TIMING
  // The decision delay sets the shortest pilot period. The rates of core
  // resets, strobes and TRAIN commands were set for the update interval at
  // 12 taps (74 cycles) and are stretched by the interval at other tap
  // counts, so that about the same share of trainings finishes.
  localparam int D = TAPS / 4;
  localparam int INTERVAL = (TAPS * TAPS + 2) / 3 + 26;

  function automatic int stretched(int cycles);
    return int'(longint'(cycles) * INTERVAL / 74);
  endfunction

  // SHARED INPUTS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_pilot = 1'b0;
  logic [9:0] smp0_i = '0;
  logic [9:0] smp0_q = '0;
  logic [9:0] smp1_i = '0;
  logic [9:0] smp1_q = '0;
  logic loss_strobe = 1'b0;
  logic loss_branch = 1'b0;
  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [21:0] scan_in = '0;

  // OUTPUTS OF THE VERSION UNDER TEST
  logic dut_sym_valid;
  logic [11:0] dut_sym_i;
  logic [11:0] dut_sym_q;
  logic dut_sym_branch;
  logic dut_sym_fade;
  logic dut_axi_awready;
  logic dut_axi_wready;
  logic dut_axi_bvalid;
  logic [1:0] dut_axi_bresp;
  logic dut_axi_arready;
  logic dut_axi_rvalid;
  logic [31:0] dut_axi_rdata;
  logic [1:0] dut_axi_rresp;
  logic dut_irq;
  logic [21:0] dut_scan_out;

  // OUTPUTS OF THE REFERENCE
  logic ref_sym_valid;
  logic [11:0] ref_sym_i;
  logic [11:0] ref_sym_q;
  logic ref_sym_branch;
  logic ref_sym_fade;
  logic ref_axi_awready;
  logic ref_axi_wready;
  logic ref_axi_bvalid;
  logic [1:0] ref_axi_bresp;
  logic ref_axi_arready;
  logic ref_axi_rvalid;
  logic [31:0] ref_axi_rdata;
  logic [1:0] ref_axi_rresp;
  logic ref_irq;
  logic [21:0] ref_scan_out;

  stowage_eq #(.TAPS(TAPS)) u_dut (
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
    .sym_valid(dut_sym_valid),
    .sym_i(dut_sym_i),
    .sym_q(dut_sym_q),
    .sym_branch(dut_sym_branch),
    .sym_fade(dut_sym_fade),
    .axi_awvalid(axi_awvalid),
    .axi_awready(dut_axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(dut_axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(dut_axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(dut_axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(dut_axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(dut_axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(dut_axi_rdata),
    .axi_rresp(dut_axi_rresp),
    .irq(dut_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(dut_scan_out)
  );

  ref_stowage_eq #(.TAPS(TAPS)) u_ref (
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
    .sym_valid(ref_sym_valid),
    .sym_i(ref_sym_i),
    .sym_q(ref_sym_q),
    .sym_branch(ref_sym_branch),
    .sym_fade(ref_sym_fade),
    .axi_awvalid(axi_awvalid),
    .axi_awready(ref_axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(ref_axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(ref_axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(ref_axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(ref_axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(ref_axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(ref_axi_rdata),
    .axi_rresp(ref_axi_rresp),
    .irq(ref_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(ref_scan_out)
  );

  // RUN STATE
  string run_name;
  real period_ns = 6.0;
  longint cycle = 0;
  longint compared = 0;
  longint first_compared = -1;
  bit failed = 0;
  bit armed = 0;
  int core_low_edges = 0;
  int axi_low_edges = 0;
  bit core_reset_applied = 0;
  bit axi_reset_applied = 0;

  // COMPARISON
  // Every output is compared after the clk edge and again after the inputs
  // change at the falling edge, so a path from an input to an output is seen
  // as well as a register.
  string differing;
  string first_port;
  logic [31:0] first_dut;
  logic [31:0] first_ref;
  longint fail_cycle;
  string fail_point;

  function automatic void port(string name, logic [31:0] dut_value, logic [31:0] ref_value);
    if (dut_value !== ref_value) begin
      if (differing == "") begin
        first_port = name;
        first_dut = dut_value;
        first_ref = ref_value;
      end
      differing = {differing, " ", name};
    end
  endfunction

  function automatic void compare(string point);
    if (!armed || failed)
      return;
    differing = "";
    port("sym_valid", 32'(dut_sym_valid), 32'(ref_sym_valid));
    port("sym_i", 32'(dut_sym_i), 32'(ref_sym_i));
    port("sym_q", 32'(dut_sym_q), 32'(ref_sym_q));
    port("sym_branch", 32'(dut_sym_branch), 32'(ref_sym_branch));
    port("sym_fade", 32'(dut_sym_fade), 32'(ref_sym_fade));
    port("axi_awready", 32'(dut_axi_awready), 32'(ref_axi_awready));
    port("axi_wready", 32'(dut_axi_wready), 32'(ref_axi_wready));
    port("axi_bvalid", 32'(dut_axi_bvalid), 32'(ref_axi_bvalid));
    port("axi_bresp", 32'(dut_axi_bresp), 32'(ref_axi_bresp));
    port("axi_arready", 32'(dut_axi_arready), 32'(ref_axi_arready));
    port("axi_rvalid", 32'(dut_axi_rvalid), 32'(ref_axi_rvalid));
    port("axi_rdata", dut_axi_rdata, ref_axi_rdata);
    port("axi_rresp", 32'(dut_axi_rresp), 32'(ref_axi_rresp));
    port("irq", 32'(dut_irq), 32'(ref_irq));
    port("scan_out", 32'(dut_scan_out), 32'(ref_scan_out));

    // Equal unknown values pass the comparison above, so in four states an
    // X or Z at any output fails on its own.
    if ($isunknown({dut_sym_valid, dut_sym_i, dut_sym_q, dut_sym_branch, dut_sym_fade, dut_axi_awready,
                    dut_axi_wready, dut_axi_bvalid, dut_axi_bresp, dut_axi_arready, dut_axi_rvalid,
                    dut_axi_rdata, dut_axi_rresp, dut_irq, dut_scan_out}))
      port("unknown_dut", 32'd1, 32'd0);
    if ($isunknown({ref_sym_valid, ref_sym_i, ref_sym_q, ref_sym_branch, ref_sym_fade, ref_axi_awready,
                    ref_axi_wready, ref_axi_bvalid, ref_axi_bresp, ref_axi_arready, ref_axi_rvalid,
                    ref_axi_rdata, ref_axi_rresp, ref_irq, ref_scan_out}))
      port("unknown_ref", 32'd0, 32'd1);
    if (differing != "") begin
      failed = 1;
      fail_cycle = cycle;
      fail_point = point;
      $display("MISMATCH %s cycle %0d %s: %s dut 0x%0h ref 0x%0h (differing:%s)", run_name, cycle, point,
               first_port, first_dut, first_ref, differing);
    end
  endfunction

  // Comparison starts once both internal resets have acted, because the
  // synchronizers and a few datapath registers have no reset.
  task automatic track_resets();
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= RESET_EDGES)
      core_reset_applied = 1;
    if (cycle % 2 == 0) begin
      axi_low_edges = aresetn ? 0 : axi_low_edges + 1;
      if (axi_low_edges >= RESET_EDGES)
        axi_reset_applied = 1;
    end
    if (!armed && core_reset_applied && axi_reset_applied) begin
      armed = 1;
      first_compared = cycle;
    end
  endtask

  // HANDSHAKES
  // Taken at the aclk edge, from the pins just before it
  bit aw_fire;
  bit w_fire;
  bit ar_fire;
  bit b_fire;
  bit r_fire;
  bit b_okay;
  bit r_okay;

  task automatic sample_handshakes();
    aw_fire = axi_awvalid && ref_axi_awready;
    w_fire = axi_wvalid && ref_axi_wready;
    ar_fire = axi_arvalid && ref_axi_arready;
    b_fire = ref_axi_bvalid && axi_bready;
    r_fire = ref_axi_rvalid && axi_rready;
    b_okay = ref_axi_bresp == 2'b00;
    r_okay = ref_axi_rresp == 2'b00;
  endtask

  // INPUT RULES
  // The random stimulus must keep samples at least three cycles apart and
  // pulse the reset pins for at least 8 cycles, or a difference could be
  // one that the specification allows.
  longint last_sample = -3;
  bit last_rst_n = 0;
  bit last_aresetn = 0;
  longint reset_start [2] = '{0, 0};

  task automatic check_inputs();
    if (smp_valid) begin
      if (cycle - last_sample < 3)
        stimulus_error($sformatf("samples at cycles %0d and %0d", last_sample, cycle));
      last_sample = cycle;
    end
    if (!rst_n && last_rst_n)
      reset_start[0] = cycle;
    if (!aresetn && last_aresetn)
      reset_start[1] = cycle;
    if (rst_n && !last_rst_n && cycle > 0 && cycle - reset_start[0] < 8)
      stimulus_error($sformatf("rst_n low for %0d cycles", cycle - reset_start[0]));
    if (aresetn && !last_aresetn && cycle > 0 && cycle - reset_start[1] < 8)
      stimulus_error($sformatf("aresetn low for %0d cycles", cycle - reset_start[1]));
  endtask

  function automatic void stimulus_error(string message);
    if (failed)
      return;
    failed = 1;
    fail_cycle = cycle;
    fail_point = "in the stimulus";
    first_port = message;
    first_dut = '0;
    first_ref = '0;
    $display("STIMULUS ERROR %s cycle %0d: %s", run_name, cycle, message);
  endfunction

  // ACTIVITY SEEN
  longint symbols = 0;
  longint fade_symbols = 0;
  int fades = 0;
  int trainings = 0;
  int copies = 0;
  int rejects = 0;
  int slips = 0;
  int overruns = 0;
  int strobes = 0;
  int core_resets = 0;
  int axi_resets = 0;
  int saturated = 0;
  int writes_okay = 0;
  int writes_error = 0;
  int reads_okay = 0;
  int reads_error = 0;
  longint lms_symbols [9] = '{default: 0};
  bit last_fade = 0;
  longint passes = 0;
  longint update_passes = 0;
  longint straddling_reads = 0;
  longint split_rows = 0;
  longint short_reads = 0;
  bit last_first_read = 0;

  // Reference internals, read for these counts only
  task automatic count_activity();
    if (ref_sym_valid) begin
      symbols++;
      if (ref_sym_fade)
        fade_symbols++;
      if (ref_sym_fade && !last_fade)
        fades++;
      last_fade = ref_sym_fade;
      if (ref_sym_i == 12'h7FF || ref_sym_i == 12'h800 || ref_sym_q == 12'h7FF || ref_sym_q == 12'h800)
        saturated++;
    end
    if (u_ref.train_start)
      trainings++;
    if (u_ref.ev_done)
      copies++;
    if (u_ref.ev_reject)
      rejects++;
    if (u_ref.slip)
      slips++;
    if (u_ref.overrun)
      overruns++;
    if (u_ref.smp_pair && (u_ref.lms_en0 || u_ref.lms_en1))
      lms_symbols[u_ref.order > 4'd8 ? 8 : int'(u_ref.order)]++;

    // Engine passes and reads, once the resets have cleared the engine
    if (armed && u_ref.u_rls.first_read && !last_first_read) begin
      passes++;
      if (!u_ref.u_rls.pass_ro)
        update_passes++;
    end
    last_first_read = u_ref.u_rls.first_read;
    if (armed && ((u_ref.u_rls.lane_valid[1] && u_ref.u_rls.lane_row[9:5] != u_ref.u_rls.lane_row[4:0])
                  || (u_ref.u_rls.lane_valid[2] && u_ref.u_rls.lane_row[14:10] != u_ref.u_rls.lane_row[4:0])))
      straddling_reads++;
    if (loss_strobe && rst_n)
      strobes++;
    if (!rst_n && last_rst_n)
      core_resets++;
    if (!aresetn && last_aresetn)
      axi_resets++;
    last_rst_n = rst_n;
    last_aresetn = aresetn;
    if (cycle % 2 == 0) begin
      if (b_fire && b_okay)
        writes_okay++;
      if (b_fire && !b_okay)
        writes_error++;
      if (r_fire && r_okay)
        reads_okay++;
      if (r_fire && !r_okay)
        reads_error++;
    end
  endtask

  // SPLIT ROW SUMS
  // Where TAPS is not a multiple of three, the row sums of the copy under
  // test take the split-row branch. Its row ends are counted at the falling
  // edge, when they are stable: a row that closes in lane 0 or 1 with a
  // later lane in the next row, and a read of fewer than three entries.
  if (SPLIT_PROBE && TAPS % 3 != 0) begin : g_split_probe
    always @(negedge clk) begin
      if (armed) begin
        if ((u_dut.u_rls.u_rows.g_split.close[0] && u_dut.u_rls.u_rows.valid[1])
            || (u_dut.u_rls.u_rows.g_split.close[1] && u_dut.u_rls.u_rows.valid[2]))
          split_rows++;
        if (u_dut.u_rls.u_rows.valid != 3'b000 && u_dut.u_rls.u_rows.valid != 3'b111)
          short_reads++;
      end
    end
  end

  // CASE STIMULUS
  // The case's pin words, one a clk cycle, as the top-level testbench reads them.
  logic [111:0] stim [STIM_DEPTH];
  int last_line = -1;

  task automatic load_case(string name, output bit ok);
    string root;
    string path;
    int fd;

    ok = 0;
    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    path = {root, "/", name, "/stim.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR %s not found", path);
      return;
    end
    $fclose(fd);
    foreach (stim[k])
      stim[k] = '0;
    $readmemh(path, stim);
    for (int k = 0; k < STIM_DEPTH; k++) begin
      if (stim[k][111] === 1'b1) begin
        last_line = k;
        break;
      end
    end
    if (last_line < 0) begin
      $display("ERROR %s has no last-line marker (bit 111)", path);
      return;
    end
    ok = 1;
  endtask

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

  // RANDOM STIMULUS
  // Register offsets
  localparam logic [11:0] EQ_CFG = 12'h004;
  localparam logic [11:0] RLS_CFG = 12'h008;
  localparam logic [11:0] PILOT_AMP = 12'h00C;
  localparam logic [11:0] PILOT0 = 12'h010;
  localparam logic [11:0] CMD = 12'h020;
  localparam logic [11:0] IRQ_STATUS = 12'h028;
  localparam logic [11:0] IRQ_ENABLE = 12'h02C;
  localparam int LAST_WORD = 19;         // MEAS_ROPASS

  function automatic int chance(int percent);
    return int'($urandom_range(99, 0) < percent);
  endfunction

  // Resets: each pin is held low for a run of cycles, at least the
  // specification's 8 clk cycles.
  int core_reset_left = 16;
  int axi_reset_left = 16;
  int core_reset_rate = stretched(70_000); // mean cycles between core resets
  int axi_reset_rate = 40_000;
  int train_due = -1;                    // cycles to the next TRAIN command

  task automatic random_resets();
    int length;
    if (core_reset_left == 0 && axi_reset_left == 0 && $urandom_range(stretched(300_000), 1) == 1) begin
      length = chance(30) ? 8 : $urandom_range(48, 8);
      core_reset_left = length;
      axi_reset_left = length + $urandom_range(6, 0);
    end
    if (core_reset_left == 0 && $urandom_range(core_reset_rate, 1) == 1)
      core_reset_left = chance(30) ? 8 : $urandom_range(64, 8);
    if (axi_reset_left == 0 && $urandom_range(axi_reset_rate, 1) == 1)
      axi_reset_left = chance(30) ? 8 : $urandom_range(64, 8);
    rst_n = (core_reset_left == 0);
    aresetn = (axi_reset_left == 0);
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0)
        train_due = chance(90) ? int'($urandom_range(3000, 100)) : -1;
    end
    if (axi_reset_left > 0)
      axi_reset_left--;
  endtask

  // Transmitter: one symbol a pair on the pair's first sample, pilot blocks
  // at a random period of at least 64 + D pairs, through a four-tap
  // T/2-spaced channel on each branch.
  int segment_left = 0;
  int gap_low = 3;
  int gap_high = 3;
  int pause_rate = 0;
  int sample_wait = 0;
  int noise = 2;
  int branch_mode [2];                   // 0 channel, 1 hot, 2 full-scale noise, 3 dead
  int tap_re [2][4];
  int tap_im [2][4];
  int hist_re [4];
  int hist_im [4];
  longint sample_index = 0;
  int pair_in_block = 1000;
  int block_period = 100;
  int next_block = 40;
  int pairs = 0;
  int tx_order = 0;
  logic [127:0] pilot_shadow = '0;
  logic [11:0] amp_shadow = 12'h400;
  logic [3:0] order_shadow = 4'd8;
  localparam int MIN_PERIOD = 64 + D;    // pairs
  int since_marker = 2 * MIN_PERIOD;     // samples since the last marker
  int marker_rate = 20_000;
  int strobe_rate = stretched(12_000);

  // Slicer table: levels per part and the level step
  function automatic void order_levels(int order, output int levels, output int shift, output int corner);
    case (order > 8 ? 8 : order)
      0: begin levels = 2; shift = 10; corner = 0; end
      1: begin levels = 4; shift = 9; corner = 0; end
      2: begin levels = 6; shift = 8; corner = 1; end
      3: begin levels = 8; shift = 8; corner = 0; end
      4: begin levels = 12; shift = 7; corner = 2; end
      5: begin levels = 16; shift = 7; corner = 0; end
      6: begin levels = 24; shift = 6; corner = 4; end
      7: begin levels = 32; shift = 6; corner = 0; end
      default: begin levels = 48; shift = 5; corner = 8; end
    endcase
  endfunction

  task automatic data_symbol(output int re, output int im);
    int levels;
    int shift;
    int corner;
    int limit;
    int a_re;
    int a_im;
    order_levels(tx_order, levels, shift, corner);
    limit = levels - 1 - 2 * corner;
    do begin
      a_re = 2 * int'($urandom_range(levels - 1, 0)) - (levels - 1);
      a_im = 2 * int'($urandom_range(levels - 1, 0)) - (levels - 1);
    end while (corner > 0 && (a_re > limit || -a_re > limit) && (a_im > limit || -a_im > limit));
    re = a_re * (1 << shift);
    im = a_im * (1 << shift);
  endtask

  task automatic new_channel(int branch);
    tap_re[branch][0] = int'($urandom_range(90, 50));
    tap_im[branch][0] = int'($urandom_range(40, 0)) - 20;
    for (int t = 1; t < 4; t++) begin
      tap_re[branch][t] = int'($urandom_range(60 >> t, 0)) - (30 >> t);
      tap_im[branch][t] = int'($urandom_range(60 >> t, 0)) - (30 >> t);
    end
    if (chance(20)) begin
      tap_re[branch][0] = -tap_re[branch][0];
      tap_im[branch][0] = -tap_im[branch][0];
    end
  endtask

  task automatic new_segment();
    segment_left = int'($urandom_range(30_000, 2_000));
    case ($urandom_range(9, 0))
      0, 1, 2, 3: begin gap_low = 3; gap_high = 3; end
      4, 5: begin gap_low = 3; gap_high = 4; end
      6, 7: begin gap_low = 3; gap_high = 7; end
      8: begin gap_low = 3; gap_high = 20; end
      default: begin gap_low = 4; gap_high = 6; end
    endcase
    pause_rate = chance(30) ? int'($urandom_range(20_000, 2_000)) : 0;
    case ($urandom_range(4, 0))
      0: noise = 0;
      1: noise = 2;
      2: noise = 8;
      3: noise = 32;
      default: noise = 128;
    endcase
    for (int branch = 0; branch < 2; branch++) begin
      case ($urandom_range(9, 0))
        0: branch_mode[branch] = 1;
        1: branch_mode[branch] = 2;
        2: branch_mode[branch] = 3;
        default: branch_mode[branch] = 0;
      endcase
      if (chance(40))
        new_channel(branch);
    end
    block_period = chance(25) ? MIN_PERIOD : int'($urandom_range(240, MIN_PERIOD));
    marker_rate = chance(20) ? 2_000 : 40_000;
    strobe_rate = chance(25) ? stretched(2_000) : stretched(12_000);
    tx_order = chance(80) ? int'(order_shadow) : int'($urandom_range(8, 0));
  endtask

  function automatic logic [9:0] clip(int value);
    if (value > 511)
      return 10'h1FF;
    if (value < -512)
      return 10'h200;
    return 10'(value);
  endfunction

  function automatic int branch_sample(int branch, bit imaginary);
    int sum;
    int noise_value;
    sum = 0;
    for (int t = 0; t < 4; t++) begin
      if (imaginary)
        sum += tap_re[branch][t] * hist_im[t] + tap_im[branch][t] * hist_re[t];
      else
        sum += tap_re[branch][t] * hist_re[t] - tap_im[branch][t] * hist_im[t];
    end
    sum = sum >>> 8;
    noise_value = noise == 0 ? 0 : int'($urandom_range(2 * noise, 0)) - noise;
    case (branch_mode[branch])
      1: return (sum * 13) / 8 + noise_value;
      2: return int'($urandom_range(1023, 0)) - 512;
      3: return noise_value / 4;
      default: return sum + noise_value;
    endcase
  endfunction

  // Pins without a sample carry noise, which must change nothing.
  task automatic idle_pins();
    if (chance(50)) begin
      smp0_i = 10'($urandom());
      smp0_q = 10'($urandom());
      smp1_i = 10'($urandom());
      smp1_q = 10'($urandom());
    end
    smp_pilot = 1'($urandom_range(15, 0) == 0);
  endtask

  task automatic random_samples();
    int re;
    int im;
    int pilot;
    bit marker;

    smp_valid = 1'b0;
    smp_pilot = 1'b0;
    if (segment_left == 0)
      new_segment();
    segment_left--;
    if (pause_rate != 0 && $urandom_range(pause_rate, 1) == 1)
      sample_wait = int'($urandom_range(chance(50) ? 40 : 3000, 4));
    if (sample_wait > 0) begin
      sample_wait--;
      idle_pins();
      return;
    end
    sample_wait = int'($urandom_range(gap_high, gap_low)) - 1;

    // Symbol and marker on the first sample of a pair
    marker = 0;
    if (sample_index % 2 == 0) begin
      if (pairs >= next_block) begin
        marker = 1;
        pair_in_block = 0;
        next_block = pairs + block_period;
      end
      if (pair_in_block < 64) begin
        pilot = pair_in_block;
        re = pilot_shadow[2 * pilot] ? -int'(amp_shadow) : int'(amp_shadow);
        im = pilot_shadow[2 * pilot + 1] ? -int'(amp_shadow) : int'(amp_shadow);
      end else begin
        data_symbol(re, im);
      end
      pair_in_block++;
      pairs++;
    end else begin
      re = 0;
      im = 0;
    end

    // Stray markers move the pairing or restart a block. Every marker keeps
    // the shortest pilot period of 64 + D pairs to the one before.
    if (!marker && since_marker >= 2 * MIN_PERIOD && $urandom_range(marker_rate, 1) == 1) begin
      marker = 1;
      next_block = pairs + block_period;
    end
    since_marker = marker ? 1 : since_marker + 1;

    for (int t = 3; t > 0; t--) begin
      hist_re[t] = hist_re[t - 1];
      hist_im[t] = hist_im[t - 1];
    end
    hist_re[0] = re;
    hist_im[0] = im;
    sample_index++;

    smp_valid = 1'b1;
    smp_pilot = marker;
    smp0_i = clip(branch_sample(0, 0));
    smp0_q = clip(branch_sample(0, 1));
    smp1_i = clip(branch_sample(1, 0));
    smp1_q = clip(branch_sample(1, 1));
  endtask

  // Strobes: mostly for the branch at the output, so that loss trainings
  // start, and now and then two close together.
  int strobe_again = 0;

  task automatic random_strobes();
    loss_strobe = 1'b0;
    loss_branch = 1'($urandom_range(1, 0));
    if (strobe_again > 0) begin
      strobe_again--;
      if (strobe_again == 0) begin
        loss_strobe = 1'b1;
        loss_branch = 1'($urandom_range(1, 0));
      end
      return;
    end
    if ($urandom_range(strobe_rate, 1) != 1)
      return;
    loss_strobe = 1'b1;
    loss_branch = chance(65) ? ref_sym_branch : 1'($urandom_range(1, 0));
    if (chance(15))
      strobe_again = int'($urandom_range(chance(50) ? 8 : 2000, 1));
  endtask

  // AXI master: at most one write and one read open, beats after random
  // delays in either order, READY of B and R held high or delayed.
  bit write_open = 0;
  bit read_open = 0;
  bit aw_sent = 0;
  bit w_sent = 0;
  bit ar_sent = 0;
  int aw_delay = 0;
  int w_delay = 0;
  int ar_delay = 0;
  int b_delay = 0;
  int r_delay = 0;
  int idle_left = 0;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  logic [11:0] read_addr;

  function automatic logic [3:0] random_strobe();
    return chance(75) ? 4'hF : 4'($urandom_range(15, 0));
  endfunction

  task automatic plan_train();
    write_addr = CMD;
    write_data = 32'h1 | (32'($urandom_range(1, 0)) << 1);
    write_strb = 4'hF;
  endtask

  task automatic plan_write();
    int pick;
    write_strb = random_strobe();
    write_data = $urandom();
    pick = int'($urandom_range(59, 0));
    if (pick < 9) begin
      write_addr = EQ_CFG;
      write_data = chance(85) ? 32'($urandom_range(8, 0)) : 32'($urandom_range(15, 9));
      write_data[12:8] = chance(80) ? 5'($urandom_range(14, 2)) : 5'($urandom_range(31, 0));
    end else if (pick < 15) begin
      write_addr = RLS_CFG;
      write_data[3:0] = 4'($urandom_range(15, 0));
      write_data[12:8] = chance(70) ? 5'($urandom_range(22, 8)) : 5'($urandom_range(31, 0));
      write_data[17:16] = 2'($urandom_range(3, 0));
      write_data[26:24] = 3'($urandom_range(7, 0));
    end else if (pick < 21) begin
      write_addr = PILOT_AMP;
      case ($urandom_range(3, 0))
        0: write_data = 32'($urandom_range(4095, 2048));
        1: write_data = 32'($urandom_range(2047, 0));
        2: write_data = 32'($urandom_range(1200, 800));
        default: write_data = $urandom();
      endcase
    end else if (pick < 30) begin
      write_addr = PILOT0 + 12'(4 * $urandom_range(3, 0));
    end else if (pick < 31) begin
      plan_train();
      write_data |= chance(20) ? 32'h10 : 32'h0;
      write_data |= chance(10) ? 32'h20 : 32'h0;
    end else if (pick < 33) begin
      write_addr = CMD;
      write_data &= 32'hFFFF_FFFE;
    end else if (pick < 37) begin
      write_addr = IRQ_STATUS;
    end else if (pick < 41) begin
      write_addr = IRQ_ENABLE;
    end else if (pick < 47) begin
      write_addr = 12'(4 * $urandom_range(LAST_WORD, 0));
      if (write_addr == CMD)
        write_data &= 32'hFFFF_FFFE;
    end else begin
      write_addr = 12'($urandom());
      if (write_addr == CMD)
        write_data &= 32'hFFFF_FFFE;
    end

    // Shadow of what the transmitter sends
    if (write_addr == EQ_CFG && write_strb[0])
      order_shadow = write_data[3:0];
    if (write_addr == PILOT_AMP) begin
      logic [11:0] merged;
      merged = amp_shadow;
      if (write_strb[0])
        merged[7:0] = write_data[7:0];
      if (write_strb[1])
        merged[11:8] = write_data[11:8];
      amp_shadow = merged > 12'd2047 ? 12'd2047 : merged;
    end
    for (int i = 0; i < 4; i++) begin
      if (write_addr == PILOT0 + 12'(4 * i)) begin
        for (int b = 0; b < 4; b++) begin
          if (write_strb[b])
            pilot_shadow[32 * i + 8 * b +: 8] = write_data[8 * b +: 8];
        end
      end
    end
  endtask

  task automatic plan_read();
    if (chance(85))
      read_addr = 12'(4 * $urandom_range(LAST_WORD, 0));
    else
      read_addr = 12'($urandom());
  endtask

  // Master outputs after the aclk edge. The AXI reset drops every open
  // transfer, as the slave does.
  task automatic random_master();
    if (!aresetn) begin
      write_open = 0;
      read_open = 0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      return;
    end

    if (aw_fire) begin
      aw_sent = 1;
      axi_awvalid = 1'b0;
    end
    if (w_fire) begin
      w_sent = 1;
      axi_wvalid = 1'b0;
    end
    if (ar_fire) begin
      ar_sent = 1;
      axi_arvalid = 1'b0;
    end
    if (b_fire) begin
      write_open = 0;
      axi_bready = 1'b0;
    end
    if (r_fire) begin
      read_open = 0;
      axi_rready = 1'b0;
    end

    // New transfers
    if (idle_left > 0)
      idle_left--;
    if (!write_open && idle_left == 0 && (train_due == 0 || chance(45))) begin
      if (train_due == 0) begin
        plan_train();
        train_due = -1;
      end else begin
        plan_write();
      end
      write_open = 1;
      aw_sent = 0;
      w_sent = 0;
      aw_delay = chance(60) ? 0 : int'($urandom_range(6, 1));
      w_delay = chance(60) ? aw_delay : int'($urandom_range(6, 0));
      b_delay = chance(50) ? 0 : int'($urandom_range(5, 1));
      idle_left = chance(70) ? int'($urandom_range(8, 0)) : int'($urandom_range(400, 0));
    end else if (!read_open && idle_left == 0 && chance(50)) begin
      plan_read();
      read_open = 1;
      ar_sent = 0;
      ar_delay = chance(60) ? 0 : int'($urandom_range(6, 1));
      r_delay = chance(50) ? 0 : int'($urandom_range(5, 1));
      idle_left = chance(70) ? int'($urandom_range(8, 0)) : int'($urandom_range(400, 0));
    end

    // Beats, each once
    if (write_open && !aw_sent && !axi_awvalid) begin
      if (aw_delay == 0) begin
        axi_awvalid = 1'b1;
        axi_awaddr = write_addr;
      end else begin
        aw_delay--;
      end
    end
    if (write_open && !w_sent && !axi_wvalid) begin
      if (w_delay == 0) begin
        axi_wvalid = 1'b1;
        axi_wdata = write_data;
        axi_wstrb = write_strb;
      end else begin
        w_delay--;
      end
    end
    if (read_open && !ar_sent && !axi_arvalid) begin
      if (ar_delay == 0) begin
        axi_arvalid = 1'b1;
        axi_araddr = read_addr;
      end else begin
        ar_delay--;
      end
    end

    // Response ready, held high or after a delay
    if (write_open && !axi_bready) begin
      if (b_delay == 0)
        axi_bready = 1'b1;
      else
        b_delay--;
    end
    if (read_open && !axi_rready) begin
      if (r_delay == 0)
        axi_rready = 1'b1;
      else
        r_delay--;
    end

    // Idle channels carry noise
    if (!axi_awvalid)
      axi_awaddr = 12'($urandom());
    if (!axi_wvalid) begin
      axi_wdata = $urandom();
      axi_wstrb = 4'($urandom());
    end
    if (!axi_arvalid)
      axi_araddr = 12'($urandom());
  endtask

  task automatic random_step();
    random_resets();
    random_samples();
    random_strobes();
    if (train_due > 0)
      train_due--;
    else if (train_due < 0 && $urandom_range(stretched(40_000), 1) == 1)
      train_due = 0;
  endtask

  // REPORT
  task automatic report();
    string lms;
    lms = "";
    for (int order = 0; order <= 8; order++)
      lms = {lms, $sformatf(" %0d", lms_symbols[order])};
    $display("activity %s: %0d symbols (%0d in fades, %0d at full scale), %0d crossfades, %0d trainings started, %0d retrains completed, %0d TRAIN rejected",
             run_name, symbols, fade_symbols, saturated, fades, trainings, copies, rejects);
    $display("activity %s: LMS symbols by order 0..8:%s", run_name, lms);
    $display("activity %s: %0d strobes, %0d slips, %0d overruns, %0d core resets, %0d AXI resets, writes %0d OKAY %0d SLVERR, reads %0d OKAY %0d SLVERR",
             run_name, strobes, slips, overruns, core_resets, axi_resets, writes_okay, writes_error, reads_okay, reads_error);
    $display("activity %s: %0d taps, %0d RLS passes (%0d updates), %0d reads straddling two rows",
             run_name, TAPS, passes, update_passes, straddling_reads);
    if (SPLIT_PROBE && TAPS % 3 != 0)
      $display("activity %s: split-row sums of the copy under test, %0d rows closed inside a read, %0d short reads",
               run_name, split_rows, short_reads);
    if (failed && fail_point == "in the stimulus")
      $display("LOCKSTEP FAIL %s: stimulus breaks an input rule at cycle %0d, %s", run_name, fail_cycle, first_port);
    else if (failed)
      $display("LOCKSTEP FAIL %s: %0d cycles compared before the mismatch at cycle %0d %s, port %s, dut 0x%0h ref 0x%0h",
               run_name, compared, fail_cycle, fail_point, first_port, first_dut, first_ref);
    else if (compared == 0)
      $display("LOCKSTEP FAIL %s: no cycle compared", run_name);
    else
      $display("LOCKSTEP PASS %s: %0d cycles compared from cycle %0d, every output equal", run_name, compared,
               first_compared);
  endtask

  // MAIN SEQUENCE
  initial begin
    string case_name;
    int seed;
    longint cycles;
    bit random_run;
    bit loaded;
    real quarter;

    void'($value$plusargs("period_ns=%f", period_ns));
    quarter = period_ns / 4.0;
    random_run = 0;
    if ($value$plusargs("test=%s", case_name)) begin
      run_name = {"case ", case_name};
      load_case(case_name, loaded);
      if (!loaded) begin
        $display("LOCKSTEP FAIL %s: case not loaded", run_name);
        $finish;
      end
      cycles = longint'(last_line) + 1;
    end else if ($value$plusargs("seed=%d", seed)) begin
      random_run = 1;
      cycles = 200_000;
      void'($value$plusargs("cycles=%d", cycles));
      void'($value$plusargs("core_reset_rate=%d", core_reset_rate));
      void'($value$plusargs("axi_reset_rate=%d", axi_reset_rate));
      run_name = $sformatf("seed %0d", seed);
      void'($urandom(seed));
      new_channel(0);
      new_channel(1);
      new_segment();
    end else begin
      $display("LOCKSTEP FAIL: give +test=NAME or +seed=N");
      $finish;
    end
    $display("run %s: %0d cycles at %0.3f ns", run_name, cycles, period_ns);

    // The run starts with both resets high, so that the synchronizers are
    // released and the first reset reaches every register as an edge. An
    // asynchronous reset that is low from time 0 never acts in simulation.
    for (cycle = -PREAMBLE; cycle < cycles && !failed; cycle++) begin
      // Rising edge: aclk rises with every other clk edge
      #(quarter);
      compare("before the edge");
      if (cycle % 2 == 0)
        sample_handshakes();
      #(quarter);
      clk = 1'b1;
      aclk = (cycle % 2 == 0);
      track_resets();
      #(quarter);
      compare("after the edge");
      if (armed && !failed)
        compared++;
      if (cycle >= 0) begin
        if (random_run)
          check_inputs();
        count_activity();
      end

      // Falling edge: next inputs
      #(quarter);
      clk = 1'b0;
      if (cycle + 1 < cycles && cycle + 1 >= 0) begin
        if (random_run) begin
          random_step();
          if (cycle % 2 == 0)
            random_master();
        end else begin
          apply_line(int'(cycle) + 1);
        end
      end
    end
    report();
    $finish;
  end

endmodule
