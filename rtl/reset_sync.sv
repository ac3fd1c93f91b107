// Reset synchronizer: assertion and release both follow the clock.
module reset_sync #(
  parameter int DELAY = 0                   // clk flops after the synchronizer
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic early_n                      // low from the synchronizer to the end of rst_n
);

  logic rst_sync_n;
  logic rst_late_n;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_sync_n)
  );

  // DELAY
  // The delayed reset lets a neighbour see the reset coming, a few edges
  // before it acts, and stay closed until it has ended.
  if (DELAY == 0) begin : g_direct
    assign rst_late_n = rst_sync_n;
  end else begin : g_delay
    logic [DELAY-1:0] stage_n;
    logic             q;

    assign stage_n[0] = rst_sync_n;

    always_ff @(posedge clk) begin
      for (int i = 1; i < DELAY; i++) begin
        stage_n[i] <= stage_n[i - 1];
      end
      q <= stage_n[DELAY-1];
    end

    assign rst_late_n = q;
  end

  // Scan mode holds the reset released so that chains shift.
  assign rst_n   = rst_late_n | scan_mode;
  assign early_n = (rst_sync_n & rst_late_n) | scan_mode;

endmodule
