// Equalizer weight file in flops, one clock gate per complex weight.
module eq_weight_file #(
  parameter  int TAPS  = 24,
  localparam int LANES = (TAPS + 5) / 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [2:0]            fir_group,
  output logic [LANES*48-1:0]   fir_weight,

  input  logic [2:0]            wr_group,     // LMS read, LMS write and copy
  output logic [LANES*48-1:0]   lms_weight,
  input  logic                  lms_we,
  input  logic [LANES*48-1:0]   lms_wdata,
  input  logic                  copy_we,
  input  logic [LANES*48-1:0]   copy_wdata
);

  // WRITE DATA
  // The copy wins over an LMS write in the same cycle. Both write the same
  // group, so one select per lane serves all six taps.
  logic [LANES*48-1:0] wdata;

  assign wdata = copy_we ? copy_wdata : lms_wdata;

  // WEIGHT REGISTERS
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    localparam int         LANE  = t / 6;
    localparam logic [2:0] GROUP = 3'(t % 6);

    logic        write;
    logic        gclk;
    logic [47:0] weight;                      // {im, re}

    assign write = (lms_we | copy_we) && (wr_group == GROUP);

    clock_gate u_gate (
      .clk     (clk),
      .en      (write),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n)
        weight <= '0;
      else
        weight <= wdata[48*LANE +: 48];
    end
  end

  // READ PORTS
  // A port selects within the six taps of its lane, which keeps each
  // weight on two read multiplexers.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [47:0] slot [8];

    for (genvar g = 0; g < 8; g++) begin : g_slot
      if (g < 6 && 6*l + g < TAPS) begin : g_used
        assign slot[g] = g_tap[6*l + g].weight;
      end else begin : g_empty
        assign slot[g] = '0;
      end
    end

    assign fir_weight[48*l +: 48] = slot[fir_group];
    assign lms_weight[48*l +: 48] = slot[wr_group];
  end

endmodule
