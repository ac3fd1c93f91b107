// Reset synchronizer: assertion and release both follow the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic rst_sync_n;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_sync_n)
  );

  // Scan mode holds the reset released so that chains shift.
  assign rst_n = rst_sync_n | scan_mode;

endmodule
