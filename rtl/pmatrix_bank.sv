// One P matrix bank: a macro sized to the words in use, with its output register.
module pmatrix_bank #(
  parameter int WORDS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  rd_addr,        // bits 7:6 unread up to 64 words
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        wr_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  wr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0] wdata,
  output logic [47:0] rdata_q
);

  logic [47:0] rdata;
  logic        mem_en;

  // A bank is never read and written in the same cycle.
  assign mem_en = rd_en | wr_en;

  // MACRO BY DEPTH
  // Up to 64 words a 64x64 macro: bits 63:48 are masked, written as zero
  // and never read. From 65 to 256 words the 256x48 macro.
  if (WORDS > 256) begin : g_too_deep
    $error("pmatrix_bank: %0d words, more than a 256x48 macro holds", WORDS);
  end else if (WORDS <= 64) begin : g_64x64
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] rdata_word;      // bits 63:48 unread
    /* verilator lint_on UNUSEDSIGNAL */

    sram_64x64 u_sram (
      .clk   (clk),
      .en    (mem_en),
      .we    (wr_en),
      .addr  (wr_en ? wr_addr[5:0] : rd_addr[5:0]),
      .wdata ({16'h0000, wdata}),
      .wmask ({16'h0000, {48{1'b1}}}),
      .rdata (rdata_word)
    );

    assign rdata = rdata_word[47:0];
  end else begin : g_256x48
    sram_256x48 u_sram (
      .clk   (clk),
      .en    (mem_en),
      .we    (wr_en),
      .addr  (wr_en ? wr_addr : rd_addr),
      .wdata (wdata),
      .rdata (rdata)
    );
  end

  // OUTPUT REGISTER
  // A_DOUT arrives late in the cycle, so it goes straight into this register,
  // whose clock runs only in the cycle after a read.
  logic read_q;
  logic out_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= rd_en;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (read_q),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= rdata;
    end
  end

endmodule
