// AXI4-Lite slave holding one transfer at a time, on aclk.
module axi_lite_slave (
  input  logic          aclk,
  input  logic          rst_n,              // AXI reset, synchronized
  input  logic          core_rst_n,         // core reset, from the clk domain
  input  logic          core_open_n,        // low from three edges ahead of the core reset to its end

  // AXI CHANNELS
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          irq,

  // REQUEST TO THE REGISTERS
  output logic          req_toggle,
  output logic          req_write,
  output logic [11:0]   req_addr,
  output logic [31:0]   req_wdata,
  output logic [3:0]    req_wstrb,
  input  logic          rsp_err,
  input  logic [31:0]   rsp_rdata,
  input  logic          irq_pending
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] aw_addr;
  logic [11:0] ar_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_fail;
  logic        read_fail;
  logic        pending;
  logic        pending_write;
  logic        pending_fail;

  logic        take_aw;
  logic        take_w;
  logic        take_ar;
  logic        aw_next;
  logic        w_next;
  logic        ar_next;
  logic        write_fail_next;
  logic        read_fail_next;
  logic        issue_write;
  logic        issue_read;
  logic        core_in_reset;
  logic        core_closed;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        open_next;

  // BEATS
  // Channel inputs go straight into this logic with no pin register, so a
  // beat is taken at exactly the edge where VALID and READY are both high.
  assign core_in_reset = ~core_rst_n;
  assign core_closed   = ~core_open_n;
  assign take_aw = axi_awvalid & axi_awready;
  assign take_w  = axi_wvalid & axi_wready;
  assign take_ar = axi_arvalid & axi_arready;

  assign aw_next = aw_held | take_aw;
  assign w_next  = w_held | take_w;

  // A write that completes together with a read address goes first.
  assign issue_write = aw_next & w_next;
  assign issue_read  = (ar_held | take_ar) & ~issue_write;
  assign ar_next     = (ar_held | take_ar) & ~issue_read;

  // A core reset seen while any beat of a transfer is held fails it.
  assign write_fail_next = write_fail | (core_in_reset & (aw_next | w_next));
  assign read_fail_next  = read_fail | (core_in_reset & (ar_held | take_ar));

  // RESPONSES
  assign bvalid_next = (axi_bvalid & ~axi_bready) | (pending & pending_write);
  assign rvalid_next = (axi_rvalid & ~axi_rready) | (pending & ~pending_write);

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp  <= OKAY;
      axi_rdata  <= '0;
    end else begin
      axi_bvalid <= bvalid_next;
      axi_rvalid <= rvalid_next;

      // The registers answered at the clk edge between the two aclk edges.
      // A core reset in either clk cycle since the request fails it.
      if (pending && pending_write) begin
        axi_bresp <= (pending_fail || rsp_err || core_in_reset) ? SLVERR : OKAY;
      end
      if (pending && !pending_write) begin
        if (pending_fail || rsp_err || core_in_reset) begin
          axi_rresp <= SLVERR;
          axi_rdata <= '0;
        end else begin
          axi_rresp <= OKAY;
          axi_rdata <= rsp_rdata;
        end
      end
    end
  end

  // HELD BEATS
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held    <= 1'b0;
      w_held     <= 1'b0;
      ar_held    <= 1'b0;
      aw_addr    <= '0;
      ar_addr    <= '0;
      w_data     <= '0;
      w_strb     <= '0;
      write_fail <= 1'b0;
      read_fail  <= 1'b0;
    end else begin
      if (take_aw) aw_addr <= axi_awaddr;
      if (take_ar) ar_addr <= axi_araddr;
      if (take_w) begin
        w_data <= axi_wdata;
        w_strb <= axi_wstrb;
      end
      aw_held    <= aw_next & ~issue_write;
      w_held     <= w_next & ~issue_write;
      ar_held    <= ar_next;
      write_fail <= write_fail_next & ~issue_write;
      read_fail  <= read_fail_next & ~issue_read;
    end
  end

  // REQUEST
  // A failed transfer is not passed on but still answered after the usual
  // two edges.
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle    <= 1'b0;
      req_write     <= 1'b0;
      req_addr      <= '0;
      req_wdata     <= '0;
      req_wstrb     <= '0;
      pending       <= 1'b0;
      pending_write <= 1'b0;
      pending_fail  <= 1'b0;
    end else begin
      pending <= issue_write | issue_read;
      if (issue_write) begin
        pending_write <= 1'b1;
        pending_fail  <= write_fail_next;
        req_write     <= 1'b1;
        req_addr      <= take_aw ? axi_awaddr : aw_addr;
        req_wdata     <= take_w ? axi_wdata : w_data;
        req_wstrb     <= take_w ? axi_wstrb : w_strb;
        if (!write_fail_next) req_toggle <= ~req_toggle;
      end else if (issue_read) begin
        pending_write <= 1'b0;
        pending_fail  <= read_fail_next;
        req_write     <= 1'b0;
        req_addr      <= take_ar ? axi_araddr : ar_addr;
        if (!read_fail_next) req_toggle <= ~req_toggle;
      end
    end
  end

  // READY
  // All readies stay low while a request or response is open and while the
  // core is in reset. They close on the early copy of the core reset, which
  // leads the reset by enough edges that no beat is taken once it acts. A
  // held write beat also closes the read address channel, so that transfers
  // are served in the order they start.
  assign open_next = ~core_closed & ~(issue_write | issue_read)
                   & ~bvalid_next & ~rvalid_next & ~ar_next;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= open_next & ~(aw_next & ~issue_write);
      axi_wready  <= open_next & ~(w_next & ~issue_write);
      axi_arready <= open_next & ~(aw_next | w_next);
    end
  end

  // INTERRUPT
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending;
    end
  end

endmodule
