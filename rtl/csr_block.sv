// Configuration and status registers, counters and interrupt sources.
module csr_block #(
  parameter int TAPS = 24
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,          // AXI reset as seen on aclk
  input  logic          scan_en,

  // REQUEST FROM THE SLAVE
  input  logic          req_toggle,
  input  logic          req_write,
  input  logic [11:0]   req_addr,
  input  logic [31:0]   req_wdata,
  input  logic [3:0]    req_wstrb,
  output logic          rsp_err,
  output logic [31:0]   rsp_rdata,
  output logic          irq_pending,

  // CONFIGURATION
  output logic [3:0]    order,
  output logic [4:0]    mu_shift,
  output logic [3:0]    lambda_m,
  output logic [4:0]    delta_exp,
  output logic [1:0]    blocks,
  output logic [2:0]    fade_log,
  output logic [10:0]   pilot_amp,          // bit 11 is always 0
  output logic [127:0]  pilot,
  output logic          train_cmd,
  output logic          train_cmd_branch,
  output logic          meas_clear,

  // STATUS AND EVENTS
  input  logic          acquired,
  input  logic          source,
  input  logic [1:0]    role0,
  input  logic [1:0]    role1,
  input  logic [2:0]    state,
  input  logic          target,
  input  logic          ev_done,
  input  logic          ev_loss,
  input  logic          ev_reject,
  input  logic          ev_overrun,
  input  logic          ev_slip,
  input  logic [15:0]   meas_interval,
  input  logic [15:0]   meas_turnaround,
  input  logic [15:0]   meas_wait,
  input  logic [15:0]   meas_ropass
);

  localparam int LANES = (TAPS + 5) / 6;
  localparam int D = TAPS / 4;
  localparam logic [31:0] CAPS = 32'(TAPS) | (32'(LANES) << 8) | (32'(D) << 12);

  // WORD OFFSETS
  localparam logic [9:0] A_CAPS        = 10'h00;
  localparam logic [9:0] A_EQ_CFG      = 10'h01;
  localparam logic [9:0] A_RLS_CFG     = 10'h02;
  localparam logic [9:0] A_PILOT_AMP   = 10'h03;
  localparam logic [9:0] A_PILOT0      = 10'h04;
  localparam logic [9:0] A_PILOT1      = 10'h05;
  localparam logic [9:0] A_PILOT2      = 10'h06;
  localparam logic [9:0] A_PILOT3      = 10'h07;
  localparam logic [9:0] A_CMD         = 10'h08;
  localparam logic [9:0] A_STATUS      = 10'h09;
  localparam logic [9:0] A_IRQ_STATUS  = 10'h0A;
  localparam logic [9:0] A_IRQ_ENABLE  = 10'h0B;
  localparam logic [9:0] A_CNT_RETRAIN = 10'h0C;
  localparam logic [9:0] A_CNT_OVERRUN = 10'h0D;
  localparam logic [9:0] A_CNT_SLIP    = 10'h0E;
  localparam logic [9:0] A_CNT_LOSS    = 10'h0F;
  localparam logic [9:0] A_MEAS_INT    = 10'h10;
  localparam logic [9:0] A_MEAS_TURN   = 10'h11;
  localparam logic [9:0] A_MEAS_WAIT   = 10'h12;
  localparam logic [9:0] A_MEAS_ROPASS = 10'h13;

  logic        ack_toggle;
  logic        take;
  logic        write;
  logic [9:0]  word;
  logic        mapped;
  logic        amp_over;
  logic [7:0]  amp_low;
  logic [2:0]  amp_high;
  logic [31:0] read_data;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_set;
  logic [31:0] pilot_word [4];
  logic [15:0] cnt_retrain;
  logic [15:0] cnt_overrun;
  logic [15:0] cnt_slip;
  logic [15:0] cnt_loss;
  logic        clear_count;

  // REQUEST DETECTION
  // The acknowledge follows the toggle on every edge, in reset too, so a
  // request dropped by either reset is never performed afterwards.
  assign take   = (req_toggle != ack_toggle) & rst_n & axi_rst_n;
  assign word   = req_addr[11:2];
  assign mapped = (word <= A_MEAS_ROPASS) & (req_addr[1:0] == 2'b00);
  assign write  = take & req_write & mapped;

  always_ff @(posedge clk) begin
    ack_toggle <= req_toggle;
  end

  // READ MUX
  always_comb begin
    read_data = '0;
    case (word)
      A_CAPS:        read_data = CAPS;
      A_EQ_CFG:      read_data = {19'd0, mu_shift, 4'd0, order};
      A_RLS_CFG:     read_data = {5'd0, fade_log, 6'd0, blocks, 3'd0, delta_exp, 4'd0, lambda_m};
      A_PILOT_AMP:   read_data = {21'd0, pilot_amp};
      A_PILOT0:      read_data = pilot_word[0];
      A_PILOT1:      read_data = pilot_word[1];
      A_PILOT2:      read_data = pilot_word[2];
      A_PILOT3:      read_data = pilot_word[3];
      A_STATUS:      read_data = {22'd0, target, state, role1, role0, source, acquired};
      A_IRQ_STATUS:  read_data = {27'd0, irq_status};
      A_IRQ_ENABLE:  read_data = {27'd0, irq_enable};
      A_CNT_RETRAIN: read_data = {16'd0, cnt_retrain};
      A_CNT_OVERRUN: read_data = {16'd0, cnt_overrun};
      A_CNT_SLIP:    read_data = {16'd0, cnt_slip};
      A_CNT_LOSS:    read_data = {16'd0, cnt_loss};
      A_MEAS_INT:    read_data = {16'd0, meas_interval};
      A_MEAS_TURN:   read_data = {16'd0, meas_turnaround};
      A_MEAS_WAIT:   read_data = {16'd0, meas_wait};
      A_MEAS_ROPASS: read_data = {16'd0, meas_ropass};
      default:       read_data = '0;
    endcase
  end

  // RESPONSE
  // Reset synchronously because the slave samples these on aclk, so the gate
  // opens for the reset as well as for a request. A core reset leaves SLVERR
  // with data 0 in place for a request caught by it.
  logic rsp_clk;

  clock_gate u_rsp_gate (
    .clk     (clk),
    .en      (~rst_n | take),
    .test_en (scan_en),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      rsp_err   <= 1'b1;
      rsp_rdata <= '0;
    end else begin
      rsp_err   <= ~mapped;
      rsp_rdata <= (mapped && !req_write) ? read_data : '0;
    end
  end

  // PILOT AMPLITUDE LIMIT
  // A write that would leave more than 2047 leaves 2047, because the
  // tracking equalizers carry the pilot decision in 12 signed bits. The held
  // bit 11 is always 0, so only a written bit 11 can exceed the limit.
  assign amp_over = req_wstrb[1] & req_wdata[11];

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order      <= 4'd8;
      mu_shift   <= 5'd10;
      lambda_m   <= 4'd6;
      delta_exp  <= 5'd14;
      blocks     <= 2'd1;
      fade_log   <= 3'd0;
      amp_high   <= 3'h4;
    end else if (write) begin
      if (word == A_EQ_CFG) begin
        if (req_wstrb[0]) order <= req_wdata[3:0];
        if (req_wstrb[1]) mu_shift <= req_wdata[12:8];
      end
      if (word == A_RLS_CFG) begin
        if (req_wstrb[0]) lambda_m <= req_wdata[3:0];
        if (req_wstrb[1]) delta_exp <= req_wdata[12:8];
        if (req_wstrb[2]) blocks <= req_wdata[17:16];
        if (req_wstrb[3]) fade_log <= req_wdata[26:24];
      end
      if (word == A_PILOT_AMP && req_wstrb[1]) begin
        amp_high <= amp_over ? 3'h7 : req_wdata[10:8];
      end
    end
  end

  // pilot amplitude, low byte
  logic amp_clk;

  clock_gate u_amp_gate (
    .clk     (clk),
    .en      (write & (word == A_PILOT_AMP) & (req_wstrb[0] | amp_over)),
    .test_en (scan_en),
    .gclk    (amp_clk)
  );

  always_ff @(posedge amp_clk or negedge rst_n) begin
    if (!rst_n)
      amp_low <= 8'h00;
    else
      amp_low <= amp_over ? 8'hFF : req_wdata[7:0];
  end

  assign pilot_amp = {amp_high, amp_low};

  // pilot sequence, one gate per byte
  for (genvar i = 0; i < 4; i++) begin : g_pilot_word
    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic       byte_clk;
      logic [7:0] value;

      clock_gate u_gate (
        .clk     (clk),
        .en      (write & (word == A_PILOT0 + 10'(i)) & req_wstrb[b]),
        .test_en (scan_en),
        .gclk    (byte_clk)
      );

      always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n)
          value <= '0;
        else
          value <= req_wdata[8*b +: 8];
      end

      assign pilot_word[i][8*b +: 8] = value;
    end
  end

  assign pilot = {pilot_word[3], pilot_word[2], pilot_word[1], pilot_word[0]};

  // COMMAND PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_cmd        <= 1'b0;
      train_cmd_branch <= 1'b0;
      meas_clear       <= 1'b0;
    end else begin
      train_cmd  <= write & (word == A_CMD) & req_wstrb[0] & req_wdata[0];
      meas_clear <= write & (word == A_CMD) & req_wstrb[0] & req_wdata[4];
      if (write && word == A_CMD && req_wstrb[0]) begin
        train_cmd_branch <= req_wdata[1];
      end
    end
  end

  // COUNTERS
  // A clear takes effect at the edge that performs the write and beats an
  // increment landing on the same edge. A counter's gate opens for a clear
  // or for its event below saturation.
  assign clear_count = write & (word == A_CMD) & req_wstrb[0] & req_wdata[5];

  logic retrain_clk;
  logic overrun_clk;
  logic slip_clk;
  logic loss_clk;

  clock_gate u_retrain_gate (
    .clk     (clk),
    .en      (clear_count | (ev_done & (cnt_retrain != 16'hFFFF))),
    .test_en (scan_en),
    .gclk    (retrain_clk)
  );

  clock_gate u_overrun_gate (
    .clk     (clk),
    .en      (clear_count | (ev_overrun & (cnt_overrun != 16'hFFFF))),
    .test_en (scan_en),
    .gclk    (overrun_clk)
  );

  clock_gate u_slip_gate (
    .clk     (clk),
    .en      (clear_count | (ev_slip & (cnt_slip != 16'hFFFF))),
    .test_en (scan_en),
    .gclk    (slip_clk)
  );

  clock_gate u_loss_gate (
    .clk     (clk),
    .en      (clear_count | (ev_loss & (cnt_loss != 16'hFFFF))),
    .test_en (scan_en),
    .gclk    (loss_clk)
  );

  always_ff @(posedge retrain_clk or negedge rst_n) begin
    if (!rst_n)
      cnt_retrain <= '0;
    else
      cnt_retrain <= clear_count ? 16'd0 : cnt_retrain + 16'd1;
  end

  always_ff @(posedge overrun_clk or negedge rst_n) begin
    if (!rst_n)
      cnt_overrun <= '0;
    else
      cnt_overrun <= clear_count ? 16'd0 : cnt_overrun + 16'd1;
  end

  always_ff @(posedge slip_clk or negedge rst_n) begin
    if (!rst_n)
      cnt_slip <= '0;
    else
      cnt_slip <= clear_count ? 16'd0 : cnt_slip + 16'd1;
  end

  always_ff @(posedge loss_clk or negedge rst_n) begin
    if (!rst_n)
      cnt_loss <= '0;
    else
      cnt_loss <= clear_count ? 16'd0 : cnt_loss + 16'd1;
  end

  // INTERRUPTS
  // Synchronous reset, since irq_pending is sampled on aclk. A set beats a
  // write-one-to-clear on the same edge.
  assign irq_set = {ev_slip, ev_overrun, ev_reject, ev_loss, ev_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      if (write && word == A_IRQ_STATUS && req_wstrb[0]) begin
        irq_status <= (irq_status & ~req_wdata[4:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (write && word == A_IRQ_ENABLE && req_wstrb[0]) begin
        irq_enable <= req_wdata[4:0];
      end
    end
  end

  assign irq_pending = |(irq_status & irq_enable);

endmodule
