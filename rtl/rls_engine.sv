// RLS fast-start engine: three matrix lanes on six P banks, gain, reciprocal and weights.
module rls_engine #(
  parameter int TAPS  = 24,
  parameter int LANES = (TAPS + 5) / 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 train_start,
  input  logic                 train_abort,
  input  logic [3:0]           lambda_m,
  input  logic [4:0]           delta_exp,
  input  logic [1:0]           blocks,
  input  logic [11:0]          pilot_amp,
  input  logic [127:0]         pilot,
  input  logic                 meas_clear,
  output logic                 train_done,
  input  logic                 copy_rd,
  input  logic [2:0]           copy_group,
  output logic [LANES*48-1:0]  copy_data,
  output logic [15:0]          meas_interval,
  output logic [15:0]          meas_turnaround,
  output logic [15:0]          meas_wait,
  output logic [15:0]          meas_ropass,

  // capture
  input  logic                 block_done,
  input  logic [1:0]           head_ready,
  output logic                 buffer_free,
  output logic                 free_buf,
  output logic                 cap_rd_req,
  output logic                 cap_rd_buf,
  output logic [7:0]           cap_rd_idx,
  input  logic                 cap_rd_grant,
  input  logic [19:0]          cap_rd_data
);

  localparam int LAT_V     = 8;
  localparam int LAT_WRITE = 9;
  localparam int LAT_SUM   = 10;

  // Words of a bank: one pass, ceil(TAPS^2/3) reads.
  localparam int BANK_WORDS = (TAPS * TAPS + 2) / 3;

  // With TAPS a multiple of three the three entries of a read share a row
  // and are valid together.
  localparam bit WHOLE_ROWS = (TAPS % 3 == 0);
  localparam int VALID_BITS = WHOLE_ROWS ? 1 : 3;

  // ENGINE CLOCK
  logic busy;
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (busy | train_start),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  logic restart;

  assign restart = train_start | train_abort;

  // SEQUENCER
  logic               rd_en;
  logic [7:0]         rd_addr;
  // Whole-row reads leave lanes 1 and 2's valid bits and rows unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]         lane_valid;
  logic [14:0]        lane_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0]        lane_col;
  logic [2:0]         lane_diag;
  logic               pass_ro;
  logic               pass_ident;
  logic               pass_par;
  logic               form_pim;
  logic               first_read;
  logic               waiting;
  logic               win_shift;
  logic               copy_pim;
  logic               wr_start;
  logic               yr_start;
  logic               wr_clear;
  logic [5:0]         pilot_idx;
  logic [3:0]         m;
  logic signed [4:0]  n;
  logic signed [15:0] e_exp;
  logic signed [15:0] sc;
  logic signed [15:0] sw;
  logic signed [15:0] sk;
  logic signed [7:0]  er;
  logic               recip_done;
  logic [15:0]        rm;
  logic [23:0]        pm_mag;
  logic               pm_mag_valid;
  logic               win_req;
  logic [4:0]         win_slot;

  rls_sequencer #(.TAPS(TAPS)) u_seq (
    .clk          (gclk),
    .rst_n        (rst_n),
    .train_start  (train_start),
    .train_abort  (train_abort),
    .lambda_m     (lambda_m),
    .delta_exp    (delta_exp),
    .blocks       (blocks),
    .busy         (busy),
    .m            (m),
    .block_done   (block_done),
    .head_ready   (head_ready),
    .buffer_free  (buffer_free),
    .free_buf     (free_buf),
    .cap_rd_req   (cap_rd_req),
    .cap_rd_buf   (cap_rd_buf),
    .cap_rd_idx   (cap_rd_idx),
    .cap_rd_grant (cap_rd_grant),
    .win_req      (win_req),
    .win_slot     (win_slot),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .lane_valid   (lane_valid),
    .lane_row     (lane_row),
    .lane_col     (lane_col),
    .lane_diag    (lane_diag),
    .pass_ro      (pass_ro),
    .pass_ident   (pass_ident),
    .pass_par     (pass_par),
    .form_pim     (form_pim),
    .first_read   (first_read),
    .waiting      (waiting),
    .win_shift    (win_shift),
    .copy_pim     (copy_pim),
    .wr_start     (wr_start),
    .yr_start     (yr_start),
    .wr_clear     (wr_clear),
    .pilot_idx    (pilot_idx),
    .train_done   (train_done),
    .pm_mag       (pm_mag),
    .pm_mag_valid (pm_mag_valid),
    .recip_done   (recip_done),
    .er           (er),
    .sk           (sk),
    .n            (n),
    .e_exp        (e_exp),
    .sc           (sc),
    .sw           (sw)
  );

  // CONFIGURATION
  logic [11:0]  amp;
  logic [127:0] pilot_bits;
  logic         config_gclk;

  clock_gate u_config_gate (
    .clk     (gclk),
    .en      (train_start),
    .test_en (scan_en),
    .gclk    (config_gclk)
  );

  always_ff @(posedge config_gclk or negedge rst_n) begin
    if (!rst_n) begin
      amp        <= '0;
      pilot_bits <= '0;
    end else begin
      amp        <= pilot_amp;
      pilot_bits <= pilot;
    end
  end

  // LANE CONTROL PIPELINE
  // Only valid bits travel. Reads of a pass run back to back from address 0
  // and passes lie at least a turnaround apart, so the column and address of
  // a stage are counted there from its valid bits. Stage s of the pipeline
  // holds [s*VALID_BITS +: VALID_BITS], and stage 0 is the sequencer's.
  logic [(LAT_SUM+1)*VALID_BITS-1:VALID_BITS] valid_pipe;
  logic [(LAT_SUM+1)*3-1:0]                   stage_valid;   // stage s, lane l at 3*s + l

  logic        pipe_busy;
  logic        pipe_gclk;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      stage_valid[l] = lane_valid[WHOLE_ROWS ? 0 : l];
    end
    for (int s = 1; s <= LAT_SUM; s++) begin
      for (int l = 0; l < 3; l++) begin
        stage_valid[3*s + l] = valid_pipe[s*VALID_BITS + (WHOLE_ROWS ? 0 : l)];
      end
    end
  end

  // Entries are judged by their valid bits, so the pipeline holds while
  // none is in flight.
  assign pipe_busy = (|lane_valid[VALID_BITS-1:0]) | (|valid_pipe);

  clock_gate u_pipe_gate (
    .clk     (gclk),
    .en      (pipe_busy),
    .test_en (scan_en),
    .gclk    (pipe_gclk)
  );

  always_ff @(posedge pipe_gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= restart ? '0 : {valid_pipe[LAT_SUM*VALID_BITS-1:VALID_BITS], lane_valid[VALID_BITS-1:0]};
    end
  end

  // ENTRY COLUMNS AND WRITE ADDRESS
  // A stage without an entry returns to the first read of a pass. Every
  // entry of a new pass crosses the stages before with the pipeline clock
  // running, so each stage has returned before its first entry arrives.
  logic [4:0] v_col [3];      // cycle R+8
  logic [7:0] wr_addr;        // cycle R+9

  if (WHOLE_ROWS) begin : g_column
    logic [4:0] col;

    always_ff @(posedge pipe_gclk or negedge rst_n) begin
      if (!rst_n) begin
        col <= '0;
      end else if (!stage_valid[3*LAT_V] || int'(col) + 3 >= TAPS) begin
        col <= '0;
      end else begin
        col <= col + 5'd3;
      end
    end

    always_comb begin
      for (int l = 0; l < 3; l++) begin
        v_col[l] = col + 5'(l);
      end
    end
  end else begin : g_columns
    logic [4:0] col [3];

    always_ff @(posedge pipe_gclk or negedge rst_n) begin
      if (!rst_n) begin
        for (int l = 0; l < 3; l++) begin
          col[l] <= 5'(l);
        end
      end else begin
        for (int l = 0; l < 3; l++) begin
          if (!stage_valid[3*LAT_V]) begin
            col[l] <= 5'(l);
          end else if (int'(col[l]) + 3 >= TAPS) begin
            col[l] <= 5'(int'(col[l]) + 3 - TAPS);
          end else begin
            col[l] <= col[l] + 5'd3;
          end
        end
      end
    end

    assign v_col = col;
  end

  always_ff @(posedge pipe_gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
    end else begin
      wr_addr <= stage_valid[3*LAT_WRITE] ? wr_addr + 8'd1 : 8'd0;
    end
  end

  // VECTOR FILE
  logic [4:0]          pim_idx [3];
  logic [47:0]         pim_rd [3];
  logic [4:0]          v_idx [3];
  logic [19:0]         v_rd [3];
  logic [47:0]         kap_a;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]         kap_b;            // whole-row reads take kap_a alone
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]          q_idx;
  logic [19:0]         q_v;
  logic [4:0]          gain_idx;
  logic [47:0]         gain_pim;
  logic [4:0]          wu_idx;
  logic [47:0]         wu_kap;
  logic [55:0]         wu_wr;
  logic [19:0]         wu_v;
  logic [LANES*56-1:0] copy_wr;
  logic                kap_we;
  logic [4:0]          kap_widx;
  logic [47:0]         kap_wdata;
  logic                pnext_we;
  logic [4:0]          pnext_widx;
  logic [47:0]         pnext_wdata;
  logic                wr_we;
  logic [4:0]          wr_widx;
  logic [55:0]         wr_wdata;
  logic [1:0]          win_pipe;
  logic [4:0]          win_slot_pipe [2];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      pim_idx[l] = lane_col[5*l +: 5];
      v_idx[l]   = v_col[l];
    end
  end

  // Capture data comes two cycles after the granted request.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      win_pipe         <= '0;
      win_slot_pipe[0] <= '0;
      win_slot_pipe[1] <= '0;
    end else begin
      win_pipe         <= restart ? 2'b00 : {win_pipe[0], win_req};
      win_slot_pipe[0] <= win_slot;
      win_slot_pipe[1] <= win_slot_pipe[0];
    end
  end

  rls_vector_file #(.TAPS(TAPS), .LANES(LANES)) u_vec (
    .clk         (gclk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear_wr    (wr_clear),
    .kap_idx_a   (lane_row[4:0]),
    .kap_idx_b   (lane_row[4:0] + 5'd1),
    .kap_a       (kap_a),
    .kap_b       (kap_b),
    .pim_idx     (pim_idx),
    .pim_rd      (pim_rd),
    .v_idx       (v_idx),
    .v_rd        (v_rd),
    .q_idx       (q_idx),
    .q_v         (q_v),
    .gain_idx    (gain_idx),
    .gain_pim    (gain_pim),
    .wu_idx      (wu_idx),
    .wu_kap      (wu_kap),
    .wu_wr       (wu_wr),
    .wu_v        (wu_v),
    .copy_group  (copy_group),
    .copy_wr     (copy_wr),
    .kap_we      (kap_we),
    .kap_widx    (kap_widx),
    .kap_wdata   (kap_wdata),
    .pnext_we    (pnext_we),
    .pnext_widx  (pnext_widx),
    .pnext_wdata (pnext_wdata),
    .copy_pim    (copy_pim),
    .wr_we       (wr_we),
    .wr_widx     (wr_widx),
    .wr_wdata    (wr_wdata),
    .win_we      (win_pipe[1]),
    .win_widx    (win_slot_pipe[1]),
    .win_wdata   (cap_rd_data),
    .win_shift   (win_shift)
  );

  // LANES AND BANKS
  logic [47:0]        bank_q [3][2];
  logic [47:0]        pm_new [3];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]        lane_mag [3];      // the OR below reads pm_new
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [33:0] prod_rr [3];
  logic signed [33:0] prod_ii [3];
  logic signed [33:0] prod_ri [3];
  logic signed [33:0] prod_ir [3];
  logic [2:0]         bank_write;

  assign bank_write = pass_ro ? 3'b000 : stage_valid[3*LAT_WRITE +: 3];

  for (genvar l = 0; l < 3; l++) begin : g_lane
    logic [47:0] kap_sel;
    logic        lane_busy;
    logic        lane_gclk;

    if (WHOLE_ROWS) begin : g_kap_shared
      assign kap_sel = kap_a;
    end else begin : g_kap_split
      assign kap_sel = (lane_row[5*l +: 5] == lane_row[4:0]) ? kap_a : kap_b;
    end

    // A lane is a pipeline of LAT_SUM stages with no state of its own, so
    // its clock runs only while one of its entries is in flight.
    always_comb begin
      lane_busy = 1'b0;
      for (int s = 0; s < LAT_SUM; s++) begin
        lane_busy = lane_busy | stage_valid[3*s + l];
      end
    end

    clock_gate u_gate (
      .clk     (gclk),
      .en      (lane_busy),
      .test_en (scan_en),
      .gclk    (lane_gclk)
    );

    rls_lane u_lane (
      .clk      (lane_gclk),
      .rst_n    (rst_n),
      .bypass   (pass_ro),
      .ident    (pass_ident),
      .m        (m),
      .n        (n),
      .sc       (sc),
      .kap_re   (kap_sel[23:0]),
      .kap_im   (kap_sel[47:24]),
      .pim_re   (pim_rd[l][23:0]),
      .pim_im   (pim_rd[l][47:24]),
      .diag     (lane_diag[l]),
      .pm_rdata (pass_par ? bank_q[l][1] : bank_q[l][0]),
      .v        (v_rd[l]),
      .pm_new   (pm_new[l]),
      .pm_mag   (lane_mag[l]),
      .prod_rr  (prod_rr[l]),
      .prod_ii  (prod_ii[l]),
      .prod_ri  (prod_ri[l]),
      .prod_ir  (prod_ir[l])
    );

    for (genvar p = 0; p < 2; p++) begin : g_parity
      pmatrix_bank #(.WORDS(BANK_WORDS)) u_bank (
        .clk     (gclk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .rd_en   (rd_en && !pass_ident && (pass_par == p[0])),
        .rd_addr (rd_addr),
        .wr_en   (bank_write[l] && (pass_par != p[0])),
        .wr_addr (wr_addr),
        .wdata   (pm_new[l]),
        .rdata_q (bank_q[l][p])
      );
    end
  end

  // LARGEST |P'|
  // The sequencer uses only the leading one of the largest magnitude, which
  // the OR of both parts of every written entry has as well. The OR is
  // registered to keep the absolute values and the leading-one search out of
  // one cycle.
  logic [23:0] mag_any;
  logic [23:0] mag_any_q;
  logic        mag_write_q;

  always_comb begin
    logic signed [23:0] part_re, part_im;
    mag_any = '0;
    for (int l = 0; l < 3; l++) begin
      part_re = $signed(pm_new[l][23:0]);
      part_im = $signed(pm_new[l][47:24]);
      if (bank_write[l]) begin
        mag_any = mag_any | (part_re[23] ? 24'(-part_re) : 24'(part_re))
                          | (part_im[23] ? 24'(-part_im) : 24'(part_im));
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mag_any_q   <= '0;
      mag_write_q <= 1'b0;
    end else begin
      mag_any_q   <= mag_any;
      mag_write_q <= |bank_write;
    end
  end

  assign pm_mag       = mag_any_q;
  assign pm_mag_valid = mag_write_q;

  // ROW SUMS
  logic               q_done;
  logic signed [40:0] q_sum;

  rls_row_sum #(.TAPS(TAPS)) u_rows (
    .clk       (gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (restart),
    .form_pim  (form_pim),
    .valid     (stage_valid[3*LAT_SUM +: 3]),
    .prod_rr   (prod_rr),
    .prod_ii   (prod_ii),
    .prod_ri   (prod_ri),
    .prod_ir   (prod_ir),
    .q_idx     (q_idx),
    .q_v       (q_v),
    .pim_we    (pnext_we),
    .pim_widx  (pnext_widx),
    .pim_wdata (pnext_wdata),
    .q_done    (q_done),
    .q_sum     (q_sum),
    .sk        (sk)
  );

  // RECIPROCAL AND GAIN
  rls_recip u_recip (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .restart (restart),
    .start (q_done),
    .q_sum (q_sum),
    .e_exp (e_exp),
    .m     (m),
    .done  (recip_done),
    .rm    (rm),
    .er    (er)
  );

  rls_gain #(.TAPS(TAPS)) u_gain (
    .clk       (gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (restart),
    .start     (recip_done),
    .rm        (rm),
    .sk        (sk),
    .rd_idx    (gain_idx),
    .rd_pim    (gain_pim),
    .kap_we    (kap_we),
    .kap_widx  (kap_widx),
    .kap_wdata (kap_wdata)
  );

  // WEIGHTS
  logic signed [12:0] d_re, d_im;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      d_re <= '0;
      d_im <= '0;
    end else begin
      d_re <= pilot_bits[2*pilot_idx] ? -13'(amp) : 13'(amp);
      d_im <= pilot_bits[2*pilot_idx + 1] ? -13'(amp) : 13'(amp);
    end
  end

  rls_weight_unit #(.TAPS(TAPS)) u_weights (
    .clk      (gclk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .restart  (restart),
    .wr_start (wr_start),
    .yr_start (yr_start),
    .sw       (sw),
    .d_re     (d_re),
    .d_im     (d_im),
    .rd_idx   (wu_idx),
    .rd_kap   (wu_kap),
    .rd_wr    (wu_wr),
    .rd_v     (wu_v),
    .wr_we    (wr_we),
    .wr_widx  (wr_widx),
    .wr_wdata (wr_wdata)
  );

  // COPY PORT
  // Weight parts saturate to the equalizer's 24 bits here, not in training.
  logic copy_gclk;

  function automatic logic [23:0] sat24(input logic [27:0] x);
    if (!x[27] && x[26:23] != 4'h0) begin
      return 24'h7FFFFF;
    end else if (x[27] && x[26:23] != 4'hF) begin
      return 24'h800000;
    end
    return x[23:0];
  endfunction

  clock_gate u_copy_gate (
    .clk     (clk),
    .en      (copy_rd),
    .test_en (scan_en),
    .gclk    (copy_gclk)
  );

  always_ff @(posedge copy_gclk or negedge rst_n) begin
    if (!rst_n) begin
      copy_data <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        copy_data[48*l +: 48] <= {sat24(copy_wr[56*l+28 +: 28]), sat24(copy_wr[56*l +: 28])};
      end
    end
  end

  // MEASUREMENTS
  logic [15:0] since_first;
  logic [15:0] since_read;

  function automatic logic [15:0] inc_sat(input logic [15:0] x);
    return (x == 16'hFFFF) ? x : x + 16'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_first     <= '0;
      since_read      <= '0;
      meas_interval   <= '0;
      meas_turnaround <= '0;
      meas_wait       <= '0;
      meas_ropass     <= '0;
    end else begin
      since_first <= first_read ? 16'd1 : inc_sat(since_first);
      since_read  <= rd_en ? 16'd0 : inc_sat(since_read);
      if (meas_clear) begin
        meas_interval   <= '0;
        meas_turnaround <= '0;
        meas_wait       <= '0;
        meas_ropass     <= '0;
      end else begin
        if (first_read && !pass_ro && since_first > meas_interval) begin
          meas_interval <= since_first;
        end
        if (first_read && !pass_ro && since_read > meas_turnaround) begin
          meas_turnaround <= since_read;
        end
        if (waiting) begin
          meas_wait <= inc_sat(meas_wait);
        end
        if (first_read && pass_ro) begin
          meas_ropass <= inc_sat(meas_ropass);
        end
      end
    end
  end

endmodule
