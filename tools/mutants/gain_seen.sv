// RLS gain as the vector file sees it, with the gain word masked by its write enable.
module gain_seen #(
  parameter int TAPS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               start,
  input  logic [15:0]        rm,
  input  logic signed [15:0] sk,
  output logic [4:0]         rd_idx,
  input  logic [47:0]        rd_pim,
  output logic               kap_we,
  output logic [4:0]         kap_widx,
  output logic [47:0]        kap_seen
);

  logic [47:0] kap_wdata;

  rls_gain #(.TAPS(TAPS)) u_gain (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .restart   (restart),
    .start     (start),
    .rm        (rm),
    .sk        (sk),
    .rd_idx    (rd_idx),
    .rd_pim    (rd_pim),
    .kap_we    (kap_we),
    .kap_widx  (kap_widx),
    .kap_wdata (kap_wdata)
  );

  assign kap_seen = kap_we ? kap_wdata : '0;

endmodule
