// Shift-mode testbench for the scan-stitched netlist, which logs every chain's input and output.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 22;
  localparam real HALF_PERIOD = 20.0;        // both clocks at 40 ns in shift mode

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) aclk = ~aclk;

  // DEVICE
  stowage_eq dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .aclk        (aclk),
    .aresetn     (1'b1),
    .smp_valid   (1'b0),
    .smp_pilot   (1'b0),
    .smp0_i      (10'd0),
    .smp0_q      (10'd0),
    .smp1_i      (10'd0),
    .smp1_q      (10'd0),
    .loss_strobe (1'b0),
    .loss_branch (1'b0),
    .sym_valid   (),
    .sym_i       (),
    .sym_q       (),
    .sym_branch  (),
    .sym_fade    (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .irq         (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PATTERN AND LOG
  // Each chain gets its own 32-bit LFSR. Outputs are sampled at the falling
  // edge, before the next input bit is applied, so that after m rising edges
  // a chain of length L shows the input bit of cycle m - L.
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int log_file;
  string log_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 800;
    if (!$value$plusargs("log=%s", log_name)) log_name = "scan_shift.log";
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $error("cannot open %s", log_name);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] next_in;
      for (int chain = 0; chain < CHAINS; chain++) begin
        next_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      $fdisplay(log_file, "%0d %b %b", cycle, next_in, scan_out);
      scan_in = next_in;
      @(negedge clk);
    end

    $fclose(log_file);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
