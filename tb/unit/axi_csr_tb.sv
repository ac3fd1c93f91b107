`timescale 1ns/1ps

module axi_csr_tb;

  localparam int TAPS = 24;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] STATUS_VALUE = 32'h33B;
  localparam int RESET_CYCLES = 8;          // minimum reset length, clk cycles

  // CLOCKS
  // aclk toggles on every clk rising edge, so its rising edges fall on every
  // other clk edge. cycle holds the number of the latest clk edge.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #3.333;
      cycle = cycle + 1;
      clk   = 1'b1;
      aclk  = ~aclk;
      #3.333;
      clk = 1'b0;
    end
  end

  // DUT
  logic        rst_pin_n = 1'b0;
  logic        aresetn_pin = 1'b0;
  logic        core_rst_n;
  logic        core_open_n;
  logic        axi_rst_n;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  logic        req_toggle;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        rsp_err;
  logic [31:0] rsp_rdata;
  logic        irq_pending;

  logic [3:0]   order;
  logic [4:0]   mu_shift;
  logic [3:0]   lambda_m;
  logic [4:0]   delta_exp;
  logic [1:0]   blocks;
  logic [2:0]   fade_log;
  logic [10:0]  pilot_amp;
  logic [127:0] pilot;
  logic         train_cmd;
  logic         train_cmd_branch;
  logic         meas_clear;

  logic ev_done = 1'b0;
  logic ev_loss = 1'b0;
  logic ev_reject = 1'b0;
  logic ev_overrun = 1'b0;
  logic ev_slip = 1'b0;

  // The reset rules below are judged at the pins, so the synchronizers must
  // be wired to the slave and the registers exactly as the top wires them.
  reset_sync #(.DELAY(3)) u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .scan_mode (1'b0),
    .rst_n     (core_rst_n),
    .early_n   (core_open_n)
  );

  reset_sync u_axi_reset (
    .clk       (aclk),
    .rst_pin_n (aresetn_pin),
    .scan_mode (1'b0),
    .rst_n     (axi_rst_n),
    .early_n   ()
  );

  axi_lite_slave u_axi (
    .aclk        (aclk),
    .rst_n       (axi_rst_n),
    .core_rst_n  (core_rst_n),
    .core_open_n (core_open_n),
    .axi_awvalid (awvalid),
    .axi_awready (awready),
    .axi_awaddr  (awaddr),
    .axi_wvalid  (wvalid),
    .axi_wready  (wready),
    .axi_wdata   (wdata),
    .axi_wstrb   (wstrb),
    .axi_bvalid  (bvalid),
    .axi_bready  (bready),
    .axi_bresp   (bresp),
    .axi_arvalid (arvalid),
    .axi_arready (arready),
    .axi_araddr  (araddr),
    .axi_rvalid  (rvalid),
    .axi_rready  (rready),
    .axi_rdata   (rdata),
    .axi_rresp   (rresp),
    .irq         (irq),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .rsp_err     (rsp_err),
    .rsp_rdata   (rsp_rdata),
    .irq_pending (irq_pending)
  );

  csr_block #(.TAPS(TAPS)) u_csr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .scan_en          (1'b0),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .rsp_err          (rsp_err),
    .rsp_rdata        (rsp_rdata),
    .irq_pending      (irq_pending),
    .order            (order),
    .mu_shift         (mu_shift),
    .lambda_m         (lambda_m),
    .delta_exp        (delta_exp),
    .blocks           (blocks),
    .fade_log         (fade_log),
    .pilot_amp        (pilot_amp),
    .pilot            (pilot),
    .train_cmd        (train_cmd),
    .train_cmd_branch (train_cmd_branch),
    .meas_clear       (meas_clear),
    .acquired         (STATUS_VALUE[0]),
    .source           (STATUS_VALUE[1]),
    .role0            (STATUS_VALUE[3:2]),
    .role1            (STATUS_VALUE[5:4]),
    .state            (STATUS_VALUE[8:6]),
    .target           (STATUS_VALUE[9]),
    .ev_done          (ev_done),
    .ev_loss          (ev_loss),
    .ev_reject        (ev_reject),
    .ev_overrun       (ev_overrun),
    .ev_slip          (ev_slip),
    .meas_interval    (16'd218),
    .meas_turnaround  (16'd26),
    .meas_wait        (16'hBEEF),
    .meas_ropass      (16'd7)
  );

  // CHECKS
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR at clk edge %0d: %s", cycle, text);
  endtask

  // REGISTER MODEL
  logic [31:0] model [20];
  logic [31:0] writable [20];

  function automatic logic [31:0] reset_value(input int word);
    case (word)
      0:       return 32'h6418;
      1:       return 32'h0A08;
      2:       return 32'h10E06;
      3:       return 32'h400;
      9:       return STATUS_VALUE;
      16:      return 32'd218;
      17:      return 32'd26;
      18:      return 32'hBEEF;
      19:      return 32'd7;
      default: return 32'h0;
    endcase
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 20; i++) begin
      model[i] = reset_value(i);
    end
  endtask

  function automatic logic [31:0] byte_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  localparam logic [31:0] PILOT_AMP_LIMIT = 32'd2047;
  int amp_limited = 0;                      // model writes that hit the limit

  function automatic logic mapped(input logic [11:0] addr);
    return addr[1:0] == 2'b00 && addr[11:2] < 10'd20;
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int word;
    logic [31:0] mask;
    if (!mapped(addr)) return;
    word = int'(addr[11:2]);
    mask = byte_mask(strb) & writable[word];
    if (word == 10) begin
      model[word] = model[word] & ~(data & mask & 32'h1F);
    end else begin
      model[word] = (model[word] & ~mask) | (data & mask);
    end

    // PILOT_AMP limit after the merge
    if (word == 3 && model[word] > PILOT_AMP_LIMIT) begin
      model[word] = PILOT_AMP_LIMIT;
      amp_limited++;
    end

    // CMD CLEAR_COUNT
    if (word == 8 && strb[0] && data[5]) begin
      for (int i = 12; i < 16; i++) model[i] = 0;
    end
  endtask

  initial begin
    for (int i = 0; i < 20; i++) writable[i] = 0;
    writable[1] = 32'h00001F0F;
    writable[2] = 32'h07031F0F;
    writable[3] = 32'h00000FFF;
    writable[4] = 32'hFFFFFFFF;
    writable[5] = 32'hFFFFFFFF;
    writable[6] = 32'hFFFFFFFF;
    writable[7] = 32'hFFFFFFFF;
    writable[10] = 32'h1F;
    writable[11] = 32'h1F;
    model_reset();
  end

  // RESET PINS
  // Bit k holds whether the pin was sampled low at clk edge cycle - k, for
  // aresetn only at aclk edges (odd cycles). Both pins are low from power-up.
  logic [15:0] rst_low_history = '1;
  logic [15:0] axi_low_history = '1;
  int          rst_first_low = 0;
  int          rst_last_low = 0;
  int          axi_first_low = 0;
  int          axi_last_low = 0;

  always @(posedge clk) begin
    rst_low_history = {rst_low_history[14:0], !rst_pin_n};
    axi_low_history = {axi_low_history[14:0], cycle % 2 == 1 && !aresetn_pin};
    if (!rst_pin_n) begin
      if (!rst_low_history[1]) rst_first_low = cycle;
      rst_last_low = cycle;
    end
    if (cycle % 2 == 1 && !aresetn_pin) begin
      if (!axi_low_history[2]) axi_first_low = cycle;
      axi_last_low = cycle;
    end
  end

  // Core reset edges run from the first low sample + 4 to the last + 5, and
  // AXI reset edges from the first low aclk sample + 2 to the last + 4.
  function automatic logic core_reset_edge(input int edge_number);
    return edge_number >= rst_first_low + 4 && edge_number <= rst_last_low + 5 && rst_first_low > 0;
  endfunction

  // HANDSHAKE MONITOR
  // Inputs change just after an aclk edge and outputs are registers, so the
  // values at the falling edge of aclk are those of the next rising edge.
  int aw_beats = 0;
  int w_beats = 0;
  int b_beats = 0;
  int ar_beats = 0;
  int r_beats = 0;
  int last_take_edge = 0;
  int last_bvalid_rise = 0;
  int last_rvalid_rise = 0;
  logic bvalid_seen = 1'b0;
  logic rvalid_seen = 1'b0;
  logic [1:0]  b_hold_resp;
  logic [1:0]  r_hold_resp;
  logic [31:0] r_hold_data;
  logic        b_waiting = 1'b0;
  logic        r_waiting = 1'b0;
  int          transfers_done = 0;
  logic        started = 1'b0;           // outputs are judged after the first reset
  logic [3:0]  seen_at [int];            // irq and the three readies seen at each aclk edge
  logic        axi_cleared;
  logic        core_closed;

  always @(negedge aclk) begin
    seen_at[cycle + 1] = {irq, arready, wready, awready};

    // RESET RULES FOR ACLK EDGE A = cycle + 1
    // Readies are low for A if rst_n was sampled low at A - 7 to A - 4, and
    // every output is low if an AXI reset edge cleared the slave at A - 2.
    // irq is low if IRQ_STATUS and IRQ_ENABLE were clear after A - 3.
    core_closed = |rst_low_history[6:3];
    axi_cleared = axi_low_history[3] || axi_low_history[5];
    if (started && core_closed && (awready || wready || arready))
      fail($sformatf("READY high for aclk edge %0d with rst_n sampled low within A - 7 to A - 4", cycle + 1));
    if (started && axi_cleared && (awready || wready || arready || bvalid || rvalid || irq))
      fail($sformatf("outputs %b%b%b%b%b%b (AW W AR B R irq) for aclk edge %0d after an AXI reset edge",
                     awready, wready, arready, bvalid, rvalid, irq, cycle + 1));
    if (started && rst_low_history[7] && irq)
      fail($sformatf("irq high for aclk edge %0d with the IRQ registers cleared by the core reset", cycle + 1));

    if (!started) begin
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end else begin
    if (awvalid && awready) begin
      aw_beats++;
      last_take_edge = cycle + 1;
    end
    if (wvalid && wready) begin
      w_beats++;
      last_take_edge = cycle + 1;
    end
    if (arvalid && arready) begin
      ar_beats++;
      last_take_edge = cycle + 1;
    end
    if (bvalid && bready) begin
      b_beats++;
      transfers_done++;
    end
    if (rvalid && rready) begin
      r_beats++;
      transfers_done++;
    end

    // Payload held while VALID waits.
    if (b_waiting && !axi_cleared && (!bvalid || bresp != b_hold_resp)) fail("B payload changed before BREADY");
    if (r_waiting && !axi_cleared && (!rvalid || rresp != r_hold_resp || rdata != r_hold_data)) fail("R payload changed before RREADY");
    b_waiting   = bvalid & ~bready;
    r_waiting   = rvalid & ~rready;
    b_hold_resp = bresp;
    r_hold_resp = rresp;
    r_hold_data = rdata;

    end
  end

  always @(posedge aclk) begin
    #0.1;
    if (bvalid && !bvalid_seen) last_bvalid_rise = cycle;
    if (rvalid && !rvalid_seen) last_rvalid_rise = cycle;
    bvalid_seen = bvalid;
    rvalid_seen = rvalid;
  end

  // MASTER
  // random_mode delays VALIDs and toggles the response READYs at random;
  // otherwise VALIDs go back to back and the response READYs stay high.
  logic random_mode = 1'b0;
  logic abort_master = 1'b0;
  logic hold_response_ready = 1'b0;       // BREADY and RREADY low

  function automatic int pause();
    return random_mode ? $urandom_range(0, 3) : 0;
  endfunction

  always @(posedge aclk) begin
    #0.3;
    if (hold_response_ready) begin
      bready = 1'b0;
      rready = 1'b0;
    end else if (random_mode) begin
      bready = $urandom_range(0, 1) == 1;
      rready = $urandom_range(0, 1) == 1;
    end else begin
      bready = 1'b1;
      rready = 1'b1;
    end
  end

  task automatic next_slot();
    @(posedge aclk);
    #0.5;
  endtask

  task automatic send_aw(input logic [11:0] addr);
    repeat (pause()) next_slot();
    awvalid = 1'b1;
    awaddr  = addr;
    while (!awready && !abort_master) next_slot();
    next_slot();
    awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strb);
    repeat (pause()) next_slot();
    wvalid = 1'b1;
    wdata  = data;
    wstrb  = strb;
    while (!wready && !abort_master) next_slot();
    next_slot();
    wvalid = 1'b0;
  endtask

  task automatic send_ar(input logic [11:0] addr);
    repeat (pause()) next_slot();
    arvalid = 1'b1;
    araddr  = addr;
    while (!arready && !abort_master) next_slot();
    next_slot();
    arvalid = 1'b0;
  endtask

  task automatic wait_b(output logic [1:0] resp);
    resp = 2'bxx;
    while (!(bvalid && bready) && !abort_master) next_slot();
    resp = bresp;
    next_slot();
  endtask

  task automatic wait_r(output logic [1:0] resp, output logic [31:0] data);
    resp = 2'bxx;
    data = 'x;
    while (!(rvalid && rready) && !abort_master) next_slot();
    resp = rresp;
    data = rdata;
    next_slot();
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    fork
      send_aw(addr);
      send_w(data, strb);
    join
    wait_b(resp);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [1:0] resp, output logic [31:0] data);
    send_ar(addr);
    wait_r(resp, data);
  endtask

  // Checked accesses against the model.
  task automatic check_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== (mapped(addr) ? OKAY : SLVERR)) fail($sformatf("write 0x%03h response %0d", addr, resp));
    model_write(addr, data, strb);
  endtask

  task automatic check_read(input logic [11:0] addr);
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] expected;
    axi_read(addr, resp, data);
    expected = mapped(addr) ? model[addr[11:2]] : 32'h0;
    if (resp !== (mapped(addr) ? OKAY : SLVERR)) fail($sformatf("read 0x%03h response %0d", addr, resp));
    if (data !== expected) fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  task automatic check_all();
    for (int i = 0; i < 20; i++) check_read(12'(4 * i));
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.5;
  endtask

  task automatic settle();
    repeat (12) next_slot();
  endtask

  task automatic pulse_event(ref logic event_line);
    @(posedge clk);
    #0.5;
    event_line = 1'b1;
    @(posedge clk);
    #0.5;
    event_line = 1'b0;
  endtask

  // TESTS
  task automatic test_reset_values();
    $display("test reset values");
    check_all();
    for (int i = 20; i < 24; i++) check_read(12'(4 * i));
    check_read(12'h7FC);
    check_read(12'hFFC);
    check_read(12'h006);
    check_read(12'h001);
  endtask

  task automatic test_access();
    logic [11:0] unmapped [4] = '{12'h050, 12'h400, 12'hFFC, 12'h00B};
    $display("test access and strobes");
    for (int i = 0; i < 20; i++) begin
      if (i == 8) continue;
      check_write(12'(4 * i), 32'hFFFFFFFF, 4'hF);
      check_read(12'(4 * i));
      check_write(12'(4 * i), 32'h00000000, 4'hF);
      check_read(12'(4 * i));
      for (int b = 0; b < 4; b++) begin
        check_write(12'(4 * i), 32'hA5C3_5A3C ^ (32'h1111_1111 << b), 4'(1 << b));
        check_read(12'(4 * i));
      end
      check_write(12'(4 * i), 32'h1234_5678, 4'b0101);
      check_read(12'(4 * i));
      check_write(12'(4 * i), 32'h8765_4321, 4'b0000);
      check_read(12'(4 * i));
    end
    foreach (unmapped[k]) begin
      check_write(unmapped[k], 32'hFFFFFFFF, 4'hF);
      check_read(unmapped[k]);
    end
    check_all();
    // CMD reads 0 and leaves the registers alone
    check_write(12'h020, 32'h0000_0032, 4'hF);
    check_all();
  endtask

  task automatic test_random(input int count);
    logic [11:0] addr;
    int limited_before;
    limited_before = amp_limited;
    $display("test random transfers, random_mode %0d", random_mode);
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(0, 9))
        0:       addr = 12'($urandom_range(20, 1023) * 4);
        1:       addr = 12'($urandom_range(0, 4095));
        default: addr = 12'($urandom_range(0, 19) * 4);
      endcase
      // No TRAIN or clear from this test.
      if (addr == 12'h020) addr = 12'h024;
      if ($urandom_range(0, 1) == 1) begin
        check_write(addr, $urandom, 4'($urandom_range(0, 15)));
      end else begin
        check_read(addr);
      end
    end
    if (amp_limited == limited_before) fail("no random PILOT_AMP write above 2047");
  endtask

  task automatic test_beat_count();
    int issued_writes;
    int issued_reads;
    $display("test beat counts");
    issued_writes = aw_beats;
    issued_reads = ar_beats;
    if (aw_beats != w_beats || aw_beats != b_beats) fail($sformatf("write beats AW %0d W %0d B %0d", aw_beats, w_beats, b_beats));
    if (ar_beats != r_beats) fail($sformatf("read beats AR %0d R %0d", ar_beats, r_beats));
    if (issued_writes + issued_reads != transfers_done) fail($sformatf("transfers %0d, beats %0d", transfers_done, issued_writes + issued_reads));
  endtask

  task automatic test_write_then_read();
    logic [1:0] wresp;
    logic [1:0] rresp_value;
    logic [31:0] data;
    $display("test write and read taken at one edge");
    random_mode = 1'b0;
    // All three beats at one edge: the read sees the write.
    fork
      axi_write(12'h010, 32'hCAFE_F00D, 4'hF, wresp);
      axi_read(12'h010, rresp_value, data);
    join
    model_write(12'h010, 32'hCAFE_F00D, 4'hF);
    if (wresp !== OKAY || rresp_value !== OKAY) fail("write-then-read responses");
    if (data !== 32'hCAFE_F00D) fail($sformatf("read after same-edge write gave 0x%08h", data));
    // Address first, then a read, then the data: the read waits for the write.
    fork
      begin
        send_aw(12'h014);
        repeat (6) next_slot();
        send_w(32'h0BAD_CAFE, 4'hF);
        wait_b(wresp);
      end
      begin
        repeat (2) next_slot();
        axi_read(12'h014, rresp_value, data);
      end
    join
    model_write(12'h014, 32'h0BAD_CAFE, 4'hF);
    if (data !== model[5]) fail($sformatf("read between write beats gave 0x%08h", data));
    if (wresp !== OKAY) fail("split write response");
    check_read(12'h014);
  endtask

  task automatic test_timing();
    int change_edge;
    int take_edge;
    logic [1:0] resp;
    logic [3:0] previous_order;
    $display("test effect edge");
    random_mode = 1'b0;
    settle();
    previous_order = order;
    change_edge = 0;
    fork
      axi_write(12'h004, 32'h0000_0A03, 4'hF, resp);
      begin
        while (order == previous_order) begin
          @(posedge clk);
          #0.1;
        end
        change_edge = cycle;
      end
    join
    model_write(12'h004, 32'h0000_0A03, 4'hF);
    take_edge = last_take_edge;
    if (change_edge != take_edge + 1) fail($sformatf("write taken at %0d took effect at %0d", take_edge, change_edge));
    if (last_bvalid_rise != take_edge + 2) fail($sformatf("BVALID rose at %0d for a write taken at %0d", last_bvalid_rise, take_edge));
    $display("write taken at A = %0d, effect edge %0d, BVALID from %0d", take_edge, change_edge, last_bvalid_rise);
    check_read(12'h004);
    take_edge = last_take_edge;
    if (last_rvalid_rise != take_edge + 2) fail($sformatf("RVALID rose at %0d for a read taken at %0d", last_rvalid_rise, take_edge));

    // TRAIN pulse in exactly the effect cycle
    settle();
    fork
      axi_write(12'h020, 32'h0000_0003, 4'h1, resp);
      begin
        change_edge = 0;
        while (!train_cmd) begin
          @(posedge clk);
          #0.1;
        end
        change_edge = cycle;
        if (!train_cmd_branch) fail("TRAIN_BRANCH not passed on");
        @(posedge clk);
        #0.1;
        if (train_cmd) fail("TRAIN pulse longer than one cycle");
      end
    join
    if (change_edge != last_take_edge + 1) fail($sformatf("TRAIN pulse at %0d, write taken at %0d", change_edge, last_take_edge));
    fork
      axi_write(12'h020, 32'h0000_0010, 4'h1, resp);
      begin
        while (!meas_clear) begin
          @(posedge clk);
          #0.1;
        end
        if (cycle != last_take_edge + 1) fail("CLEAR_MEAS pulse off its effect edge");
      end
    join
    check_write(12'h020, 32'h0000_0013, 4'h2);
    clk_cycles(8);
    if (train_cmd || meas_clear) fail("command pulse from a write without byte 0");
  endtask

  // The aclk edge at which the pending write beats will be taken.
  task automatic next_take_edge(output int edge_number);
    do begin
      @(posedge clk);
      #0.2;
    end while (!(awvalid && awready && wvalid && wready));
    edge_number = aclk ? cycle + 2 : cycle + 1;
  endtask

  // Drive one event during the clk cycle that starts at edge target_edge.
  task automatic event_at(input int target_edge, ref logic event_line);
    while (cycle < target_edge) begin
      @(posedge clk);
    end
    #0.5;
    event_line = 1'b1;
    @(posedge clk);
    #0.5;
    event_line = 1'b0;
  endtask

  task automatic clear_interrupts();
    check_write(12'h02C, 32'h0, 4'hF);
    check_write(12'h028, 32'h1F, 4'hF);
    check_write(12'h020, 32'h20, 4'h1);
    check_all();
  endtask

  task automatic test_counters();
    logic [1:0] resp;
    int take_edge;
    $display("test counters, interrupts and clear rules");
    random_mode = 1'b0;
    clear_interrupts();
    settle();
    repeat (5) pulse_event(ev_done);
    repeat (4) pulse_event(ev_overrun);
    repeat (3) pulse_event(ev_slip);
    repeat (2) pulse_event(ev_loss);
    pulse_event(ev_reject);
    model[12] = 5;
    model[13] = 4;
    model[14] = 3;
    model[15] = 2;
    model[10] = 32'h1F;
    check_all();
    if (irq) fail("irq without an enable");

    // irq follows enable through one aclk register
    fork
      check_write(12'h02C, 32'h0000_0004, 4'h1);
      begin
        while (!irq) next_slot();
        if (cycle != last_take_edge + 2 && cycle != last_take_edge + 3)
          fail($sformatf("irq at %0d for an enable taken at %0d", cycle, last_take_edge));
      end
    join
    check_write(12'h028, 32'h0000_0004, 4'h1);
    settle();
    if (irq) fail("irq after W1C");

    // Saturation
    @(posedge clk);
    #0.5;
    ev_slip = 1'b1;
    clk_cycles(65540);
    ev_slip = 1'b0;
    model[14] = 32'hFFFF;
    check_read(12'h038);

    // Clear wins over an increment on the same edge, the next one counts.
    // Set wins over W1C on the same edge.
    settle();
    fork
      axi_write(12'h020, 32'h0000_0020, 4'h1, resp);
      begin
        next_take_edge(take_edge);
        fork
          event_at(take_edge, ev_overrun);
          event_at(take_edge + 1, ev_slip);
        join
      end
    join
    model_write(12'h020, 32'h0000_0020, 4'h1);
    model[14] = 1;
    check_read(12'h034);
    check_read(12'h038);

    fork
      axi_write(12'h028, 32'h0000_001F, 4'h1, resp);
      begin
        next_take_edge(take_edge);
        event_at(take_edge, ev_loss);
      end
    join
    model[10] = 32'h02;
    model[15] = 1;
    check_read(12'h028);
    check_write(12'h028, 32'h0000_001F, 4'h1);
    check_all();
  endtask

  // Reset tests. offset counts clk cycles after the transfer's VALIDs rise.
  task automatic pulse_resets(input logic core, input logic axi, input int offset);
    clk_cycles(offset);
    if (core) rst_pin_n = 1'b0;
    if (axi) aresetn_pin = 1'b0;
    clk_cycles(RESET_CYCLES);
    rst_pin_n = 1'b1;
    aresetn_pin = 1'b1;
    clk_cycles(20);
    abort_master = 1'b1;
  endtask

  task automatic reset_during_write(input logic core, input logic axi, input int offset);
    logic [1:0] resp;
    logic [31:0] value;
    int take_before;
    int take_edge;
    int b_before;
    logic written;
    logic answered;
    logic slverr_due;
    int axi_first_reset;
    int axi_last_reset;
    value = $urandom;
    b_before = b_beats;
    take_before = last_take_edge;
    fork
      axi_write(12'h018, value, 4'hF, resp);
      pulse_resets(core, axi, offset);
    join
    abort_master = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    settle();
    take_edge = (last_take_edge != take_before) ? last_take_edge : 0;
    answered = b_beats != b_before;

    // A write taken before the core reset is cleared by it, and one taken
    // at or after the first AXI reset edge is dropped.
    axi_first_reset = axi_first_low + 2;
    axi_last_reset = axi_last_low + 4;
    if (core) begin
      model_reset();
      written = take_edge > rst_last_low + 5;
    end else begin
      written = take_edge > 0 && (take_edge < axi_first_reset || take_edge > axi_last_reset);
    end
    if (written) model_write(12'h018, value, 4'hF);

    if (!core && answered && !written) fail($sformatf("write taken at %0d answered after aresetn at %0d", take_edge, axi_first_reset));
    if (!core && written && !answered && take_edge > axi_last_reset) fail("write after aresetn not answered");
    if (core && !axi && answered) begin
      slverr_due = core_reset_edge(take_edge + 1);
      if (resp !== (slverr_due ? SLVERR : OKAY))
        fail($sformatf("write taken at %0d, rst_n sampled low from %0d, answered %0d", take_edge, rst_first_low, resp));
    end
    if (core && !axi && !answered) fail("write lost across a core reset");
    check_all();
  endtask

  task automatic reset_during_read(input logic core, input logic axi, input int offset);
    logic [1:0] resp;
    logic [31:0] data;
    int r_before;
    r_before = r_beats;
    fork
      axi_read(12'h00C, resp, data);
      pulse_resets(core, axi, offset);
    join
    abort_master = 1'b0;
    arvalid = 1'b0;
    settle();
    if (r_beats != r_before) begin
      if (resp === SLVERR && data !== 0) fail("SLVERR read with data");
      if (resp === OKAY && data !== model[3] && !(core && data == 32'h400)) fail("read data wrong around a reset");
      if (resp !== OKAY && resp !== SLVERR) fail("read response unknown");
    end
    if (core) model_reset();
    if (core && !axi && r_beats == r_before) fail("read lost across a core reset");
    check_all();
  endtask

  task automatic test_resets();
    $display("test resets in mid-transfer");
    random_mode = 1'b0;
    check_write(12'h00C, 32'h0000_0123, 4'hF);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 10; offset++) begin
        reset_during_write(kind != 1, kind != 0, offset);
        check_write(12'h00C, 32'h0000_0123, 4'hF);
        reset_during_read(kind != 1, kind != 0, offset);
        check_write(12'h00C, 32'h0000_0123, 4'hF);
      end
    end
  endtask

  task automatic at_cycle(input int edge_number);
    while (cycle < edge_number) @(posedge clk);
    #0.5;
  endtask

  task automatic raise_irq();
    check_write(12'h02C, 32'h0000_0002, 4'h1);
    pulse_event(ev_loss);
    model[10] = model[10] | 32'h2;
    model[15] = model[15] + 1;
    settle();
    if (!irq) fail("irq low with LOSS set and enabled");
  endtask

  // The readies of an idle slave rise at the first aclk edge that is a
  // normal edge of both resets, so they are seen high two clk edges later.
  task automatic check_ready_rise(input int normal_edge);
    if (seen_at[normal_edge][2:0] !== 3'b000 || seen_at[normal_edge + 2][2:0] !== 3'b111)
      fail($sformatf("readies %b for aclk edge %0d and %b for %0d, expected 000 and 111", seen_at[normal_edge][2:0],
                     normal_edge, seen_at[normal_edge + 2][2:0], normal_edge + 2));
  endtask

  // One transfer for aclk edge A, with rst_n first sampled low at A - ahead
  // and held low for 10 cycles, and irq high.
  task automatic core_reset_phase(input logic write, input int ahead);
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] held;
    int beat_edge;
    int low_edge;
    int normal_edge;
    int take_before;
    random_mode = 1'b0;
    raise_irq();
    held = model[3];
    beat_edge = cycle + 10;
    low_edge = beat_edge - ahead;
    normal_edge = low_edge + 9 + 6;
    normal_edge += 1 - normal_edge % 2;
    take_before = last_take_edge;
    data = '0;
    fork
      begin
        at_cycle(low_edge - 1);
        rst_pin_n = 1'b0;
        clk_cycles(10);
        rst_pin_n = 1'b1;
      end
      begin
        at_cycle(beat_edge - 2);
        if (write) axi_write(12'h00C, 32'h0000_0155, 4'hF, resp);
        else axi_read(12'h00C, resp, data);
      end
    join
    settle();
    model_reset();

    // beat at A if rst_n was high at A - 7 to A - 4, SLVERR if A + 1 is a core reset edge
    if (ahead <= 3) begin
      if (last_take_edge != beat_edge) fail($sformatf("rst_n low from %0d: beat for %0d taken at %0d", low_edge, beat_edge, last_take_edge));
      if (resp !== (ahead == 3 ? SLVERR : OKAY)) fail($sformatf("rst_n low from %0d: beat at %0d answered %0d", low_edge, beat_edge, resp));
      if (!write && data !== (ahead == 3 ? 32'h0 : held)) fail($sformatf("rst_n low from %0d: read at %0d gave 0x%08h", low_edge, beat_edge, data));
      check_ready_rise(normal_edge);
    end else begin
      if (last_take_edge != normal_edge + 2) fail($sformatf("rst_n low from %0d: beat for %0d taken at %0d, expected %0d", low_edge, beat_edge, last_take_edge, normal_edge + 2));
      if (resp !== OKAY) fail($sformatf("rst_n low from %0d: beat after the reset answered %0d", low_edge, resp));
      if (write) model_write(12'h00C, 32'h0000_0155, 4'hF);
      if (!write && data !== model[3]) fail($sformatf("read after the reset gave 0x%08h", data));
    end

    // IRQ_STATUS and IRQ_ENABLE clear at the edge after the first core reset edge
    for (int edge_number = low_edge - 4 + (low_edge % 2 == 0); edge_number < low_edge + 24; edge_number += 2) begin
      if (seen_at[edge_number][3] !== (edge_number < low_edge + 8))
        fail($sformatf("rst_n low from %0d: irq %b for aclk edge %0d", low_edge, seen_at[edge_number][3], edge_number));
    end
    check_all();
  endtask

  // The address beat is taken ahead the core reset and the data beat after it.
  task automatic core_reset_split();
    logic [1:0] resp;
    int beat_edge;
    settle();
    beat_edge = cycle + 10;
    fork
      begin
        at_cycle(beat_edge - 3);
        rst_pin_n = 1'b0;
        clk_cycles(10);
        rst_pin_n = 1'b1;
      end
      begin
        at_cycle(beat_edge - 2);
        fork
          send_aw(12'h00C);
          begin
            next_slot();
            next_slot();
            send_w(32'h0000_0123, 4'hF);
          end
        join
        wait_b(resp);
      end
    join
    model_reset();
    if (resp !== SLVERR) fail($sformatf("write split by a core reset answered %0d", resp));
    settle();
    check_all();
  endtask

  // aresetn is first sampled low at aclk edge q, so the first AXI reset edge
  // e is q + 2. offer_beat drives a write (1), a read (2) or nothing for
  // aclk edge e + 2, and the held response READYs rise for that edge.
  task automatic axi_reset_offer(input int offer_beat, input logic [3:0] irq_after);
    int first_reset;
    int beats_before;
    int normal_edge;
    aresetn_pin = 1'b0;
    first_reset = cycle + 4;
    beats_before = aw_beats + w_beats + ar_beats + b_beats + r_beats;
    at_cycle(first_reset - 2);
    hold_response_ready = 1'b0;
    at_cycle(first_reset);
    if (offer_beat == 1) begin
      awvalid = 1'b1;
      awaddr = 12'h00C;
      wvalid = 1'b1;
      wdata = 32'h0000_02AA;
      wstrb = 4'hF;
    end else if (offer_beat == 2) begin
      arvalid = 1'b1;
      araddr = 12'h00C;
    end
    at_cycle(first_reset + 2);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    clk_cycles(8);
    aresetn_pin = 1'b1;
    settle();
    if (aw_beats + w_beats + ar_beats + b_beats + r_beats != beats_before)
      fail($sformatf("handshake at or after aclk edge %0d, the first AXI reset edge", first_reset + 2));
    if (seen_at[first_reset + 2] !== 4'b0000)
      fail($sformatf("irq and readies %b for aclk edge %0d, after the first AXI reset edge", seen_at[first_reset + 2], first_reset + 2));
    normal_edge = axi_last_low + 6;
    check_ready_rise(normal_edge);
    if (seen_at[normal_edge + 2][3] !== irq_after[0])
      fail($sformatf("irq %b for aclk edge %0d after the AXI reset", seen_at[normal_edge + 2][3], normal_edge + 2));
  endtask

  task automatic axi_reset_waiting(input logic write);
    logic [31:0] value;
    value = $urandom;
    hold_response_ready = 1'b1;
    settle();
    if (write) begin
      fork
        send_aw(12'h018);
        send_w(value, 4'hF);
      join
      model_write(12'h018, value, 4'hF);
    end else begin
      send_ar(12'h018);
    end
    while (!(write ? bvalid : rvalid)) next_slot();
    next_slot();
    axi_reset_offer(0, 4'h0);
    check_all();
  endtask

  task automatic test_reset_edges();
    $display("test beats and outputs at the first edges of each reset");
    random_mode = 1'b0;
    for (int write = 0; write < 2; write++) begin
      for (int ahead = 1; ahead <= 8; ahead++) begin
        core_reset_phase(write == 1, ahead);
      end
    end
    core_reset_split();
    axi_reset_waiting(1'b1);
    axi_reset_waiting(1'b0);
    for (int offer_beat = 1; offer_beat <= 2; offer_beat++) begin
      raise_irq();
      next_slot();
      axi_reset_offer(offer_beat, 4'h1);
      check_all();
    end
    check_write(12'h028, 32'h1F, 4'h1);
    check_write(12'h02C, 32'h0, 4'h1);
    check_all();
  endtask

  task automatic test_first_access();
    logic [1:0] resp;
    $display("test first access after each reset");
    for (int kind = 0; kind < 3; kind++) begin
      settle();
      if (kind != 1) rst_pin_n = 1'b0;
      if (kind != 0) aresetn_pin = 1'b0;
      clk_cycles(RESET_CYCLES);
      if (kind != 1) model_reset();
      // Release just after an aclk edge, with VALIDs from then on. Pins that
      // change on a clock edge would race the synchronizers and the monitor.
      @(posedge aclk);
      #0.5;
      rst_pin_n = 1'b1;
      aresetn_pin = 1'b1;
      check_write(12'h008, 32'h0000_0705, 4'h1);
      check_read(12'h008);
    end
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_pin_n = 1'b0;
    aresetn_pin = 1'b0;
    clk_cycles(RESET_CYCLES);
    rst_pin_n = 1'b1;
    aresetn_pin = 1'b1;
    settle();
    started = 1'b1;

    test_reset_values();
    test_access();
    test_write_then_read();
    test_timing();
    random_mode = 1'b0;
    test_random(300);
    random_mode = 1'b1;
    test_random(300);
    random_mode = 1'b0;
    settle();
    test_beat_count();
    test_counters();
    test_resets();
    test_reset_edges();
    test_first_access();
    settle();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
