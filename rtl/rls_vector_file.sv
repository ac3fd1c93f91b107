// RLS vectors in flops: input window, gain, P u for this and the next update, weights.
module rls_vector_file #(
  parameter int TAPS  = 24,
  parameter int LANES = (TAPS + 5) / 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear_wr,

  // lane reads
  input  logic [4:0]            kap_idx_a,
  input  logic [4:0]            kap_idx_b,
  output logic [47:0]           kap_a,
  output logic [47:0]           kap_b,
  input  logic                  pim_rotate,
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
  output logic [47:0]           wu_wr,
  output logic [19:0]           wu_v,
  input  logic [2:0]            copy_group,
  output logic [LANES*48-1:0]   copy_wr,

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
  input  logic [47:0]           wr_wdata,
  input  logic                  win_we,
  input  logic [4:0]            win_widx,      // TAPS and TAPS+1 are the next pair
  input  logic [19:0]           win_wdata,
  input  logic                  win_shift
);

  logic [19:0] window [TAPS+2];
  logic [47:0] kap [TAPS];
  logic [47:0] pim [TAPS];
  logic [47:0] pim_next [TAPS];
  logic [47:0] wr [TAPS];

  // STORAGE
  // pim turns by three entries every read cycle, so that lane l finds entry
  // 3c + l of the pass at position l without a read select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS + 2; t++) begin
        window[t] <= '0;
      end
    end else if (win_shift) begin
      window[0] <= window[TAPS+1];
      window[1] <= window[TAPS];
      for (int t = 2; t < TAPS; t++) begin
        window[t] <= window[t-2];
      end
    end else if (win_we) begin
      for (int t = 0; t < TAPS + 2; t++) begin
        if (int'(win_widx) == t) begin
          window[t] <= win_wdata;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        kap[t]      <= '0;
        pim[t]      <= '0;
        pim_next[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        if (kap_we && int'(kap_widx) == t) begin
          kap[t] <= kap_wdata;
        end
        if (pnext_we && int'(pnext_widx) == t) begin
          pim_next[t] <= pnext_wdata;
        end
      end
      if (copy_pim) begin
        for (int t = 0; t < TAPS; t++) begin
          pim[t] <= pim_next[t];
        end
      end else if (pim_rotate) begin
        for (int t = 0; t < TAPS; t++) begin
          pim[t] <= pim[(t + 3) % TAPS];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        wr[t] <= '0;
      end
    end else if (clear_wr) begin
      for (int t = 0; t < TAPS; t++) begin
        wr[t] <= '0;
      end
    end else if (wr_we) begin
      for (int t = 0; t < TAPS; t++) begin
        if (int'(wr_widx) == t) begin
          wr[t] <= wr_wdata;
        end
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

  always_comb begin
    kap_a = pick48(kap, kap_idx_a);
    kap_b = pick48(kap, kap_idx_b);
    for (int l = 0; l < 3; l++) begin
      pim_rd[l] = pim[l];
      v_rd[l]   = pick20(window, v_idx[l]);
    end
    q_v      = pick20(window, q_idx);
    gain_pim = pick48(pim_next, gain_idx);
    wu_kap   = pick48(kap, wu_idx);
    wu_wr    = pick48(wr, wu_idx);
    wu_v     = pick20(window, wu_idx);
    for (int l = 0; l < LANES; l++) begin
      copy_wr[48*l +: 48] = pick48(wr, 5'(6 * l) + 5'(copy_group));
    end
  end

endmodule
