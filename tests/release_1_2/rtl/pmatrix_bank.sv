// One P matrix bank: a 256x48 macro with its output register.
module pmatrix_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata_q
);

  logic [47:0] rdata;

  // A bank is never read and written in the same cycle.
  sram_256x48 u_sram (
    .clk   (clk),
    .en    (rd_en | wr_en),
    .we    (wr_en),
    .addr  (wr_en ? wr_addr : rd_addr),
    .wdata (wdata),
    .rdata (rdata)
  );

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
