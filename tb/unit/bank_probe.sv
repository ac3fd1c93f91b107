// Checker bound into each P bank that holds its reads and writes below the bank's word count.
module bank_probe #(
  parameter int WORDS = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       rd_en,
  input logic [7:0] rd_addr,
  input logic       wr_en,
  input logic [7:0] wr_addr
);

  int index;

  initial begin
    index = macro_probe_pkg::bank_path.size();
    macro_probe_pkg::bank_path.push_back(macro_probe_pkg::parent($sformatf("%m")));
    macro_probe_pkg::bank_words.push_back(WORDS);
    macro_probe_pkg::bank_reads.push_back(0);
    macro_probe_pkg::bank_writes.push_back(0);
    macro_probe_pkg::bank_top_read.push_back(-1);
    macro_probe_pkg::bank_top_write.push_back(-1);
  end

  task automatic address_error(input string what, input int address);
    macro_probe_pkg::address_errors++;
    if (macro_probe_pkg::address_errors <= 5) begin
      $display("FAIL %s address %0d in %s, limit %0d, bank words %0d (%0t)", what, address,
               macro_probe_pkg::bank_path[index], macro_probe_pkg::word_limit, WORDS, $time);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (rd_en && wr_en) begin
        address_error("read and write in one cycle,", int'(rd_addr));
      end
      if (rd_en) begin
        macro_probe_pkg::bank_reads[index]++;
        if (int'(rd_addr) > macro_probe_pkg::bank_top_read[index]) begin
          macro_probe_pkg::bank_top_read[index] = int'(rd_addr);
        end
        if (int'(rd_addr) >= macro_probe_pkg::word_limit || int'(rd_addr) >= WORDS) begin
          address_error("read", int'(rd_addr));
        end
      end
      if (wr_en) begin
        macro_probe_pkg::bank_writes[index]++;
        if (int'(wr_addr) > macro_probe_pkg::bank_top_write[index]) begin
          macro_probe_pkg::bank_top_write[index] = int'(wr_addr);
        end
        if (int'(wr_addr) >= macro_probe_pkg::word_limit || int'(wr_addr) >= WORDS) begin
          address_error("write", int'(wr_addr));
        end
      end
    end
  end

endmodule
