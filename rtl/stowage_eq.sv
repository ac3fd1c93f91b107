// Dual-branch fast-retrain equalizer, top level.
module stowage_eq #(
  parameter int TAPS        = 12,
  parameter int SCAN_CHAINS = 22   // 21 on clk, the last on aclk
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          aclk,
  input  logic          aresetn,

  // SAMPLES AND BRANCH LOSS
  input  logic          smp_valid,
  input  logic          smp_pilot,
  input  logic [9:0]    smp0_i,
  input  logic [9:0]    smp0_q,
  input  logic [9:0]    smp1_i,
  input  logic [9:0]    smp1_q,
  input  logic          loss_strobe,
  input  logic          loss_branch,

  // SYMBOLS
  output logic          sym_valid,
  output logic [11:0]   sym_i,
  output logic [11:0]   sym_q,
  output logic          sym_branch,
  output logic          sym_fade,

  // CONFIGURATION
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          irq,

  // TEST
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANES = (TAPS + 5) / 6;
  localparam int D = TAPS / 4;

  // RESETS
  logic core_rst_n;
  logic core_open_n;
  logic axi_rst_n;

  // The core reset acts three edges after the synchronizer, so that the
  // slave, which sees it only at aclk edges, has closed its channels first.
  reset_sync #(.DELAY(3)) u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n),
    .early_n   (core_open_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_axi_reset (
    .clk       (aclk),
    .rst_pin_n (aresetn),
    .scan_mode (scan_mode),
    .rst_n     (axi_rst_n),
    .early_n   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // PIN REGISTERS
  logic       valid_q;
  logic       pilot_q;
  logic [9:0] smp0_i_q;
  logic [9:0] smp0_q_q;
  logic [9:0] smp1_i_q;
  logic [9:0] smp1_q_q;
  logic       loss_strobe_q;
  logic       loss_branch_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_q       <= 1'b0;
      pilot_q       <= 1'b0;
      smp0_i_q      <= '0;
      smp0_q_q      <= '0;
      smp1_i_q      <= '0;
      smp1_q_q      <= '0;
      loss_strobe_q <= 1'b0;
      loss_branch_q <= 1'b0;
    end else begin
      valid_q       <= smp_valid;
      pilot_q       <= smp_pilot;
      smp0_i_q      <= smp0_i;
      smp0_q_q      <= smp0_q;
      smp1_i_q      <= smp1_i;
      smp1_q_q      <= smp1_q;
      loss_strobe_q <= loss_strobe;
      loss_branch_q <= loss_branch;
    end
  end

  // PAIRING
  // Every marker starts a pair. A marker where the second sample of a pair
  // was due is a slip, and the unpaired sample before it ends no symbol.
  logic aligned;                            // a marker was seen since reset
  logic second;                             // next sample ends a pair
  logic smp_marker;
  logic smp_pair;
  logic slip;

  assign smp_marker = valid_q & pilot_q;
  assign smp_pair   = valid_q & ~pilot_q & aligned & second;
  assign slip       = smp_marker & aligned & second;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aligned <= 1'b0;
      second  <= 1'b0;
    end else if (smp_marker) begin
      aligned <= 1'b1;
      second  <= 1'b1;
    end else if (valid_q && aligned) begin
      second <= ~second;
    end
  end

  // PILOT SYMBOL COUNTER
  // Counts pairs since the last marker and stops past the pilot window.
  localparam int PAIR_END = D + 64;

  logic [6:0]   pair_index;
  logic         dec_pilot;
  logic [5:0]   pilot_number;
  logic [127:0] pilot_bits;
  logic [11:0]  pilot_amp;
  logic [11:0]  pilot_i;
  logic [11:0]  pilot_q_value;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_index <= '0;
    end else if (smp_marker) begin
      pair_index <= '0;
    end else if (smp_pair && pair_index != 7'(PAIR_END)) begin
      pair_index <= pair_index + 7'd1;
    end
  end

  assign pilot_amp[11] = 1'b0;

  assign dec_pilot     = (pair_index >= 7'(D)) & (pair_index < 7'(PAIR_END));
  assign pilot_number  = 6'(pair_index - 7'(D));
  assign pilot_i       = pilot_bits[{pilot_number, 1'b0}] ? -pilot_amp : pilot_amp;
  assign pilot_q_value = pilot_bits[{pilot_number, 1'b1}] ? -pilot_amp : pilot_amp;

  // CONFIGURATION WIRES
  logic [3:0]  order;
  logic [4:0]  mu_shift;
  logic [3:0]  lambda_m;
  logic [4:0]  delta_exp;
  logic [1:0]  blocks;
  logic [2:0]  fade_log;
  logic        train_cmd;
  logic        train_cmd_branch;
  logic        meas_clear;

  // EQUALIZERS
  logic                   lms_en0;
  logic                   lms_en1;
  logic                   copy_en0;
  logic                   copy_en1;
  logic                   copy_rd0;
  logic                   copy_rd1;
  logic [2:0]             copy_group0;
  logic [2:0]             copy_group1;
  logic                   copy_rd;
  logic [2:0]             copy_group;
  logic [LANES*48-1:0]    copy_data;
  logic                   y0_valid;
  logic                   y1_valid;
  logic [11:0]            y0_i;
  logic [11:0]            y0_q;
  logic [11:0]            y1_i;
  logic [11:0]            y1_q;

  eq_channel #(.TAPS(TAPS)) u_eq0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .smp_valid  (valid_q),
    .smp_pair   (smp_pair),
    .smp_i      (smp0_i_q),
    .smp_q      (smp0_q_q),
    .order      (order),
    .mu_shift   (mu_shift),
    .lms_en     (lms_en0),
    .dec_pilot  (dec_pilot),
    .pilot_i    (pilot_i),
    .pilot_q    (pilot_q_value),
    .copy_en    (copy_en0),
    .copy_rd    (copy_rd0),
    .copy_group (copy_group0),
    .copy_data  (copy_data),
    .y_valid    (y0_valid),
    .y_i        (y0_i),
    .y_q        (y0_q)
  );

  eq_channel #(.TAPS(TAPS)) u_eq1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .smp_valid  (valid_q),
    .smp_pair   (smp_pair),
    .smp_i      (smp1_i_q),
    .smp_q      (smp1_q_q),
    .order      (order),
    .mu_shift   (mu_shift),
    .lms_en     (lms_en1),
    .dec_pilot  (dec_pilot),
    .pilot_i    (pilot_i),
    .pilot_q    (pilot_q_value),
    .copy_en    (copy_en1),
    .copy_rd    (copy_rd1),
    .copy_group (copy_group1),
    .copy_data  (copy_data),
    .y_valid    (y1_valid),
    .y_i        (y1_i),
    .y_q        (y1_q)
  );

  // Only the copy target reads, so the two read requests never meet.
  assign copy_rd    = copy_rd0 | copy_rd1;
  assign copy_group = copy_rd1 ? copy_group1 : copy_group0;

  // RLS TRAINING
  logic        train_start;
  logic        train_branch;
  logic        train_abort;
  logic        train_done;
  logic        captured;
  logic        overrun;
  logic [15:0] meas_interval;
  logic [15:0] meas_turnaround;
  logic [15:0] meas_wait;
  logic [15:0] meas_ropass;
  logic        block_done;
  logic [1:0]  head_ready;
  logic        buffer_free;
  logic        free_buffer;
  logic        capture_rd_req;
  logic        capture_rd_buffer;
  logic [7:0]  capture_rd_index;
  logic        capture_rd_grant;
  logic [19:0] capture_rd_data;

  pilot_capture #(.TAPS(TAPS)) u_capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .smp_valid    (valid_q),
    .smp_marker   (smp_marker),
    .smp0_i       (smp0_i_q),
    .smp0_q       (smp0_q_q),
    .smp1_i       (smp1_i_q),
    .smp1_q       (smp1_q_q),
    .train_start  (train_start),
    .train_branch (train_branch),
    .train_abort  (train_abort),
    .blocks       (blocks),
    .captured     (captured),
    .overrun      (overrun),
    .block_done   (block_done),
    .head_ready   (head_ready),
    .buffer_free  (buffer_free),
    .free_buf     (free_buffer),
    .rd_req       (capture_rd_req),
    .rd_buf       (capture_rd_buffer),
    .rd_idx       (capture_rd_index),
    .rd_grant     (capture_rd_grant),
    .rd_data      (capture_rd_data)
  );

  rls_engine #(.TAPS(TAPS)) u_rls (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .train_start     (train_start),
    .train_abort     (train_abort),
    .lambda_m        (lambda_m),
    .delta_exp       (delta_exp),
    .blocks          (blocks),
    .pilot_amp       (pilot_amp),
    .pilot           (pilot_bits),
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
    .free_buf        (free_buffer),
    .cap_rd_req      (capture_rd_req),
    .cap_rd_buf      (capture_rd_buffer),
    .cap_rd_idx      (capture_rd_index),
    .cap_rd_grant    (capture_rd_grant),
    .cap_rd_data     (capture_rd_data)
  );

  // ROLES, HANDOVER AND OUTPUT
  logic       acquired;
  logic       source;
  logic [1:0] role0;
  logic [1:0] role1;
  logic [2:0] state;
  logic       target;
  logic       ev_done;
  logic       ev_reject;

  crossfade u_fade (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .smp_pair         (smp_pair),
    .loss_strobe      (loss_strobe_q),
    .loss_branch      (loss_branch_q),
    .train_cmd        (train_cmd),
    .train_cmd_branch (train_cmd_branch),
    .fade_log_cfg     (fade_log),
    .train_done       (train_done),
    .captured         (captured),
    .lms_en0          (lms_en0),
    .lms_en1          (lms_en1),
    .copy_en0         (copy_en0),
    .copy_en1         (copy_en1),
    .train_start      (train_start),
    .train_branch     (train_branch),
    .train_abort      (train_abort),
    .y_valid          (y0_valid | y1_valid),
    .y0_i             (y0_i),
    .y0_q             (y0_q),
    .y1_i             (y1_i),
    .y1_q             (y1_q),
    .sym_valid        (sym_valid),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_branch       (sym_branch),
    .sym_fade         (sym_fade),
    .acquired         (acquired),
    .source           (source),
    .role0            (role0),
    .role1            (role1),
    .state            (state),
    .target           (target),
    .ev_done          (ev_done),
    .ev_reject        (ev_reject)
  );

  // CONFIGURATION BUS
  logic        req_toggle;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        rsp_err;
  logic [31:0] rsp_rdata;
  logic        irq_pending;

  axi_lite_slave u_axi (
    .aclk        (aclk),
    .rst_n       (axi_rst_n),
    .core_rst_n  (core_rst_n),
    .core_open_n (core_open_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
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
    .scan_en          (scan_en),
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
    .pilot_amp        (pilot_amp[10:0]),
    .pilot            (pilot_bits),
    .train_cmd        (train_cmd),
    .train_cmd_branch (train_cmd_branch),
    .meas_clear       (meas_clear),
    .acquired         (acquired),
    .source           (source),
    .role0            (role0),
    .role1            (role1),
    .state            (state),
    .target           (target),
    .ev_done          (ev_done),
    .ev_loss          (loss_strobe_q),
    .ev_reject        (ev_reject),
    .ev_overrun       (overrun),
    .ev_slip          (slip),
    .meas_interval    (meas_interval),
    .meas_turnaround  (meas_turnaround),
    .meas_wait        (meas_wait),
    .meas_ropass      (meas_ropass)
  );

endmodule
