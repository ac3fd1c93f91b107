// RLS vectors in flops: input window, gain, P u for this and the next update, weights.
module rls_vector_file #(
  parameter int TAPS  = 24,
  parameter int LANES = (TAPS + 5) / 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear_wr,

  // lane reads
  input  logic [4:0]            kap_idx_a,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]            kap_idx_b,     // split rows only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]           kap_a,
  output logic [47:0]           kap_b,
  input  logic [4:0]            pim_idx [3],
  output logic [47:0]           pim_rd [3],
  input  logic [4:0]            v_idx [3],
  output logic [19:0]           v_rd [3],

  // row sum, gain and weight unit reads
  input  logic [4:0]            q_idx,
  output logic [19:0]           q_v,
  input  logic [4:0]            gain_idx,
  output logic [47:0]           gain_pim,
  input  logic [4:0]            wu_idx,
  output logic [47:0]           wu_kap,
  output logic [55:0]           wu_wr,
  output logic [19:0]           wu_v,
  input  logic [2:0]            copy_group,
  output logic [LANES*56-1:0]   copy_wr,

  // writes
  input  logic                  kap_we,
  input  logic [4:0]            kap_widx,
  input  logic [47:0]           kap_wdata,
  input  logic                  pnext_we,
  input  logic [4:0]            pnext_widx,
  input  logic [47:0]           pnext_wdata,
  input  logic                  copy_pim,
  input  logic                  wr_we,
  input  logic [4:0]            wr_widx,
  input  logic [55:0]           wr_wdata,
  input  logic                  win_we,
  input  logic [4:0]            win_widx,      // TAPS and TAPS+1 are the next pair
  input  logic [19:0]           win_wdata,
  input  logic                  win_shift
);

  logic [19:0] window [TAPS+2];
  logic [47:0] kap [TAPS];
  logic [47:0] pim [TAPS];
  logic [47:0] pim_next [TAPS];
  logic [55:0] wr [TAPS];

  // With TAPS a multiple of three the lanes of a read take adjacent columns
  // of one row, lane l at column 3j + l, so each lane reads only its third.
  localparam bit WHOLE_ROWS = (TAPS % 3 == 0);
  localparam int GROUPS     = TAPS / 3;

  // INPUT WINDOW
  // A shift moves every slot below TAPS, and the next pair waits in slots
  // TAPS and TAPS+1, which only a write loads.
  for (genvar t = 0; t < TAPS + 2; t++) begin : g_window
    localparam int SOURCE = (t == 0) ? TAPS + 1 : (t == 1) ? TAPS : (t < TAPS) ? t - 2 : t;

    logic        load;
    logic        gclk;
    logic [19:0] slot;

    if (t < TAPS) begin : g_shifted
      assign load = win_shift | (win_we && int'(win_widx) == t);
    end else begin : g_pair
      assign load = !win_shift && win_we && int'(win_widx) == t;
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
      end else if (t < TAPS && win_shift) begin
        slot <= window[SOURCE];
      end else begin
        slot <= win_wdata;
      end
    end

    assign window[t] = slot;
  end

  // GAIN, NEXT PIM AND WEIGHT ENTRIES
  for (genvar t = 0; t < TAPS; t++) begin : g_entry
    logic        kap_load, pnext_load, wr_load;
    logic        kap_gclk, pnext_gclk, wr_gclk;
    logic [47:0] kap_entry, pnext_entry;
    logic [55:0] wr_entry;

    assign kap_load   = kap_we && int'(kap_widx) == t;
    assign pnext_load = pnext_we && int'(pnext_widx) == t;
    assign wr_load    = clear_wr | (wr_we && int'(wr_widx) == t);

    clock_gate u_kap_gate (
      .clk     (clk),
      .en      (kap_load),
      .test_en (scan_en),
      .gclk    (kap_gclk)
    );

    clock_gate u_pnext_gate (
      .clk     (clk),
      .en      (pnext_load),
      .test_en (scan_en),
      .gclk    (pnext_gclk)
    );

    clock_gate u_wr_gate (
      .clk     (clk),
      .en      (wr_load),
      .test_en (scan_en),
      .gclk    (wr_gclk)
    );

    always_ff @(posedge kap_gclk or negedge rst_n) begin
      if (!rst_n) begin
        kap_entry <= '0;
      end else begin
        kap_entry <= kap_wdata;
      end
    end

    always_ff @(posedge pnext_gclk or negedge rst_n) begin
      if (!rst_n) begin
        pnext_entry <= '0;
      end else begin
        pnext_entry <= pnext_wdata;
      end
    end

    always_ff @(posedge wr_gclk or negedge rst_n) begin
      if (!rst_n) begin
        wr_entry <= '0;
      end else if (clear_wr) begin
        wr_entry <= '0;
      end else begin
        wr_entry <= wr_wdata;
      end
    end

    assign kap[t]      = kap_entry;
    assign pim_next[t] = pnext_entry;
    assign wr[t]       = wr_entry;
  end

  // PIM
  logic pim_gclk;

  clock_gate u_pim_gate (
    .clk     (clk),
    .en      (copy_pim),
    .test_en (scan_en),
    .gclk    (pim_gclk)
  );

  always_ff @(posedge pim_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        pim[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        pim[t] <= pim_next[t];
      end
    end
  end

  // READ PORTS
  function automatic logic [47:0] pick48(input logic [47:0] vec [TAPS], input logic [4:0] idx);
    logic [47:0] r;
    r = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (int'(idx) == t) begin
        r = vec[t];
      end
    end
    return r;
  endfunction

  function automatic logic [19:0] pick20(input logic [19:0] vec [TAPS+2], input logic [4:0] idx);
    logic [19:0] r;
    r = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (int'(idx) == t) begin
        r = vec[t];
      end
    end
    return r;
  endfunction

  // Lane l of a whole-row read takes column idx + l, idx a multiple of three.
  function automatic logic [47:0] third48(input logic [47:0] vec [TAPS], input logic [4:0] idx, input int lane);
    logic [47:0] r;
    r = '0;
    for (int j = 0; j < GROUPS; j++) begin
      if (int'(idx) == 3 * j) begin
        r = vec[3 * j + lane];
      end
    end
    return r;
  endfunction

  function automatic logic [19:0] third20(input logic [19:0] vec [TAPS+2], input logic [4:0] idx, input int lane);
    logic [19:0] r;
    r = '0;
    for (int j = 0; j < GROUPS; j++) begin
      if (int'(idx) == 3 * j) begin
        r = vec[3 * j + lane];
      end
    end
    return r;
  endfunction

  // LANE READS
  if (WHOLE_ROWS) begin : g_lane_thirds
    // The three lanes share the gain entry of their row.
    always_comb begin
      kap_a = pick48(kap, kap_idx_a);
      kap_b = '0;
      for (int l = 0; l < 3; l++) begin
        pim_rd[l] = third48(pim, pim_idx[0], l);
        v_rd[l]   = third20(window, v_idx[0], l);
      end
    end
  end else begin : g_lane_columns
    always_comb begin
      kap_a = pick48(kap, kap_idx_a);
      kap_b = pick48(kap, kap_idx_b);
      for (int l = 0; l < 3; l++) begin
        pim_rd[l] = pick48(pim, pim_idx[l]);
        v_rd[l]   = pick20(window, v_idx[l]);
      end
    end
  end

  // UNIT READS
  // Copy lane l reads taps 6l to 6l + 7 only.
  always_comb begin
    q_v      = pick20(window, q_idx);
    gain_pim = pick48(pim_next, gain_idx);
    wu_kap   = pick48(kap, wu_idx);
    wu_wr    = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (int'(wu_idx) == t) begin
        wu_wr = wr[t];
      end
    end
    wu_v     = pick20(window, wu_idx);
    for (int l = 0; l < LANES; l++) begin
      copy_wr[56*l +: 56] = '0;
      for (int g = 0; g < 8; g++) begin
        if (6 * l + g < TAPS && int'(copy_group) == g) begin
          copy_wr[56*l +: 56] = wr[6 * l + g];
        end
      end
    end
  end

endmodule
