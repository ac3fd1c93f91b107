// RLS gain kap = rm * pim, one entry a cycle after the reciprocal.
module rls_gain #(
  parameter int TAPS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               start,
  input  logic [15:0]        rm,
  input  logic signed [15:0] sk,
  output logic [4:0]         rd_idx,
  input  logic [47:0]        rd_pim,
  output logic               kap_we,
  output logic [4:0]         kap_widx,
  output logic [47:0]        kap_wdata
);

  // ISSUE
  // Entry 0 is issued in the cycle of start to meet the next pass.
  logic       active;
  logic [4:0] count;
  logic       issue;

  assign issue  = start | active;
  assign rd_idx = start ? 5'd0 : count;

  // UNIT CLOCK
  // Runs from start until the last product leaves the pipeline.
  logic [2:0] valid_pipe;
  logic       unit_gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (restart | issue | (|valid_pipe)),
    .test_en (scan_en),
    .gclk    (unit_gclk)
  );

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count  <= '0;
    end else if (restart) begin
      active <= 1'b0;
      count  <= '0;
    end else if (start) begin
      active <= 1'b1;
      count  <= 5'd1;
    end else if (active) begin
      if (int'(count) == TAPS - 1) begin
        active <= 1'b0;
      end
      count <= count + 5'd1;
    end
  end

  // PRODUCT
  logic signed [23:0] a_re, a_im;
  logic signed [16:0] b;
  logic signed [40:0] p_re, p_im;
  logic [4:0]         idx_pipe [3];

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_re       <= '0;
      a_im       <= '0;
      b          <= '0;
      valid_pipe <= '0;
      for (int s = 0; s < 3; s++) begin
        idx_pipe[s] <= '0;
      end
    end else begin
      a_re        <= $signed(rd_pim[23:0]);
      a_im        <= $signed(rd_pim[47:24]);
      b           <= $signed({1'b0, rm});
      valid_pipe  <= restart ? 3'b000 : {valid_pipe[1:0], issue};
      idx_pipe[0] <= rd_idx;
      idx_pipe[1] <= idx_pipe[0];
      idx_pipe[2] <= idx_pipe[1];
    end
  end

  rls_mult #(.AW(24), .BW(17)) u_mult_re (.clk(unit_gclk), .rst_n(rst_n), .a(a_re), .b(b), .p(p_re));
  rls_mult #(.AW(24), .BW(17)) u_mult_im (.clk(unit_gclk), .rst_n(rst_n), .a(a_im), .b(b), .p(p_im));

  // SCALE
  logic signed [23:0] k_re, k_im;

  // sk = lead(mp) - 6 lies between -7 and 17.
  rls_shift_round #(.IW(41), .OW(24), .SW(16), .MAX_RIGHT(17), .MAX_LEFT(7)) u_scale_re (
    .x (p_re),
    .s (sk),
    .y (k_re)
  );

  rls_shift_round #(.IW(41), .OW(24), .SW(16), .MAX_RIGHT(17), .MAX_LEFT(7)) u_scale_im (
    .x (p_im),
    .s (sk),
    .y (k_im)
  );

  assign kap_we    = valid_pipe[2];
  assign kap_widx  = idx_pipe[2];
  assign kap_wdata = {k_im, k_re};

endmodule
