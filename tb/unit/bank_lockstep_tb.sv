// Lockstep testbench of release 1.4's P bank against rtl/'s bank at WORDS words on random legal bank traffic.
`timescale 1ns / 1ps

module bank_lockstep_tb #(
  parameter int WORDS = 48
);

  // A bank of up to 64 words takes the 64x64 macro, a larger one the 256x48.
  localparam string DUT_MACRO = (WORDS <= 64) ? "64x64" : "256x48";

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // Registers start from their power-up values, and a reset edge before the
  // first clock brings them to their reset values.
  initial begin
    #1 rst_n = 1'b0;
  end

  // RANDOM SOURCE
  longint unsigned rng_state;

  function automatic longint unsigned draw();
    longint unsigned z;
    rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
    z = rng_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int below(input int n);
    return int'(draw() % longint'(n));
  endfunction

  function automatic bit chance(input int per_million);
    return below(1_000_000) < per_million;
  endfunction

  function automatic int between(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  // BANKS
  logic        rd_en = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic        wr_en = 1'b0;
  logic [7:0]  wr_addr = '0;
  logic [47:0] wdata = '0;
  logic [47:0] ref_rdata_q, dut_rdata_q;

  ref_pmatrix_bank u_ref (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wdata   (wdata),
    .rdata_q (ref_rdata_q)
  );

  pmatrix_bank #(.WORDS(WORDS)) u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wdata   (wdata),
    .rdata_q (dut_rdata_q)
  );

  bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_probe #(.KIND("64x64")) u_probe ();
  bind RM_IHPSG13_1P_256x48_c2_bm_bist macro_probe #(.KIND("256x48")) u_probe ();

  // RUN SETTINGS
  int unsigned seed = 1;
  longint      cycles = 200_000;
  int          reset_rate;        // per million cycles
  int          reset_access;      // per million resets, an access in the first cycle after
  int          scatter_share;     // per million episodes
  int          cut_share;         // per million runs, a run cut short
  int          junk_rate;         // per million idle cycles, other values on idle inputs
  bit          reset_keeps;       // words written before a reset may be read after it
  int          mismatch_limit = 1;

  function automatic int setting(input string name, input int value);
    int given;
    if ($value$plusargs({name, "=%d"}, given)) begin
      return given;
    end
    return value;
  endfunction

  initial begin
    longint given_cycles;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("cycles=%d", given_cycles)) begin
      cycles = given_cycles;
    end
    rng_state = 64'(seed) * 64'hD1B5_4A32_D192_ED03 + 64'(WORDS);

    reset_rate     = setting("reset_rate", (below(2) == 0) ? between(20, 200) : between(200, 3_000));
    reset_access   = setting("reset_access", between(300_000, 1_000_000));
    scatter_share  = setting("scatter_share", between(100_000, 500_000));
    cut_share      = setting("cut_share", between(50_000, 300_000));
    junk_rate      = setting("junk_rate", (below(3) == 0) ? 0 : between(100_000, 1_000_000));
    reset_keeps    = 1'(setting("reset_keeps", below(2)));
    mismatch_limit = setting("mismatch_limit", 1);

    $display("SETTINGS words %0d seed %0d cycles %0d reset_rate %0d reset_access %0d scatter_share %0d",
             WORDS, seed, cycles, reset_rate, reset_access, scatter_share);
    $display("SETTINGS cut_share %0d junk_rate %0d reset_keeps %0d", cut_share, junk_rate, reset_keeps);
  end

  // WRITE DATA
  // Patterns that set and clear every bit, besides random words.
  function automatic logic [47:0] draw_word(input int address);
    case (below(10))
      0: return '0;
      1: return '1;
      2: return {12{4'h5}};
      3: return {12{4'hA}};
      4: return 48'd1 << below(48);
      5: return ~(48'd1 << below(48));
      6: return {6{8'(address)}};
      default: return 48'(draw());
    endcase
  endfunction

  // SHADOW MEMORY AND OUTPUT MODEL
  // The bank's output register follows a read by two edges and holds until
  // the next read or reset. The SRAM keeps its words through a reset.
  logic [47:0] shadow [WORDS];
  bit          written [WORDS];
  int          written_count = 0;
  logic [47:0] model_dout = '0;
  bit          model_read_q = 1'b0;
  logic [47:0] model_q = '0;

  initial begin
    for (int a = 0; a < WORDS; a++) begin
      shadow[a]  = '0;
      written[a] = 1'b0;
    end
  end

  function automatic int written_prefix();
    int n;
    n = 0;
    while (n < WORDS && written[n]) begin
      n++;
    end
    return n;
  endfunction

  function automatic int written_address();
    int pick;
    pick = below(written_count);
    for (int a = 0; a < WORDS; a++) begin
      if (written[a]) begin
        if (pick == 0) begin
          return a;
        end
        pick--;
      end
    end
    return -1;
  endfunction

  // COUNTS
  longint cycle = 0;
  longint reads = 0;
  longint writes = 0;
  longint compared = 0;
  longint resets = 0;
  longint resets_in_run = 0;
  longint reset_accesses = 0;
  longint write_runs = 0;
  longint write_runs_whole = 0;
  longint read_runs = 0;
  longint read_runs_whole = 0;
  longint scatters = 0;
  longint write_then_read = 0;
  longint read_then_write = 0;
  longint same_address = 0;
  longint idle_cycles = 0;
  int     read_seen [WORDS];
  int     write_seen [WORDS];
  int     mismatches = 0;
  longint first_mismatch = -1;

  initial begin
    for (int a = 0; a < WORDS; a++) begin
      read_seen[a]  = 0;
      write_seen[a] = 0;
    end
  end

  // EPISODES
  // A write run stores words from address 0 in order and a read run reads
  // them back to back from address 0, as a pass does, either whole or cut
  // short. A scatter mixes single reads, writes and idle cycles at random
  // addresses. Episodes are separated by idle gaps from zero cycles up.
  typedef enum int {
    IDLE,
    WRITE_RUN,
    READ_RUN,
    SCATTER
  } episode_t;

  episode_t episode = IDLE;
  int       remaining = 4;
  int       run_address = 0;
  longint   reset_end = -1;
  bit       reset_released = 1'b0;
  bit       last_read = 1'b0;
  bit       last_write = 1'b0;
  int       last_address = -1;

  function automatic int gap_length();
    case (below(8))
      0, 1: return 0;
      2: return between(1, 3);
      3, 4, 5: return between(15, 40);
      6: return between(40, 300);
      default: return (below(8) == 0) ? between(300, 5_000) : between(1, 15);
    endcase
  endfunction

  task automatic next_episode(input bit no_gap);
    int prefix;
    if (episode != IDLE && !no_gap) begin
      episode   = IDLE;
      remaining = gap_length();
      if (remaining > 0) begin
        return;
      end
    end
    prefix = written_prefix();
    if (chance(scatter_share)) begin
      episode   = SCATTER;
      remaining = between(1, 4 * WORDS);
      scatters++;
    end else if (prefix > 0 && below(2) == 0) begin
      episode   = READ_RUN;
      remaining = chance(cut_share) ? between(1, prefix) : prefix;
      read_runs++;
      read_runs_whole += (remaining == WORDS);
    end else begin
      episode   = WRITE_RUN;
      remaining = chance(cut_share) ? between(1, WORDS) : WORDS;
      write_runs++;
      write_runs_whole += (remaining == WORDS);
    end
    run_address = 0;
  endtask

  // COMPARE
  task automatic mismatch(input string what, input logic [47:0] want, input logic [47:0] got);
    mismatches++;
    if (first_mismatch < 0) begin
      first_mismatch = cycle;
    end
    if (mismatches <= 20) begin
      $display("MISMATCH cycle %0d %s want %012h got %012h", cycle, what, want, got);
    end
  endtask

  always @(negedge clk) begin
    int  address;
    bit  read;
    bit  write;
    int  choice;

    // OUTPUTS OF THIS CYCLE
    if (ref_rdata_q !== dut_rdata_q) begin
      mismatch("rdata_q release 1.4 against rtl/", ref_rdata_q, dut_rdata_q);
    end
    if (ref_rdata_q !== model_q) begin
      mismatch("rdata_q release 1.4 against the shadow memory", model_q, ref_rdata_q);
    end

    // RESET
    // The core reset alone, in any cycle, ends the episode. No access is
    // made while it is asserted.
    reset_released = 1'b0;
    if (rst_n && cycle > 10 && chance(reset_rate)) begin
      rst_n     = 1'b0;
      reset_end = cycle + between(1, 8);
      resets++;
      resets_in_run += (episode != IDLE);
    end else if (!rst_n && cycle >= reset_end && cycle >= 4) begin
      rst_n          = 1'b1;
      reset_released = 1'b1;
    end

    // ACCESS OF THIS CYCLE
    read    = 1'b0;
    write   = 1'b0;
    address = 0;
    if (!rst_n) begin
      episode   = IDLE;
      remaining = 0;
      if (!reset_keeps) begin
        for (int a = 0; a < WORDS; a++) begin
          written[a] = 1'b0;
        end
        written_count = 0;
      end
    end else begin
      if (reset_released && chance(reset_access)) begin
        next_episode(1'b1);
      end else if (reset_released) begin
        remaining = between(1, 40);
      end else if (remaining == 0) begin
        next_episode(1'b0);
      end
      case (episode)
        WRITE_RUN: begin
          write   = 1'b1;
          address = run_address;
        end
        READ_RUN: begin
          read    = 1'b1;
          address = run_address;
        end
        SCATTER: begin
          choice = below(8);
          if (choice < 3 && written_count > 0) begin
            read    = 1'b1;
            address = written_address();
          end else if (choice < 6) begin
            write   = 1'b1;
            address = below(WORDS);
          end
          // the address of the access before, for read-after-write and
          // write-after-read in the next cycle
          if ((read || write) && last_address >= 0 && below(4) == 0 && (write || written[last_address])) begin
            address = last_address;
          end
        end
        default: begin
        end
      endcase
      run_address++;
      remaining--;
      reset_accesses += (reset_released && (read || write));
    end

    // DRIVE
    rd_en = read;
    wr_en = write;
    if (read) begin
      rd_addr = 8'(address);
    end else if (junk_rate > 0 && chance(junk_rate)) begin
      rd_addr = 8'(draw());
    end
    if (write) begin
      wr_addr = 8'(address);
      wdata   = draw_word(address);
    end else if (junk_rate > 0 && chance(junk_rate)) begin
      wr_addr = 8'(draw());
      wdata   = 48'(draw());
    end

    // MODEL OF THE NEXT EDGE
    if (!rst_n) begin
      model_read_q = 1'b0;
      model_q      = '0;
    end else begin
      if (model_read_q) begin
        model_q = model_dout;
        compared++;
      end
      model_read_q = read;
      if (read) begin
        model_dout = shadow[address];
        reads++;
        read_seen[address]++;
      end
      if (write) begin
        shadow[address] = wdata;
        if (!written[address]) begin
          written[address] = 1'b1;
          written_count++;
        end
        writes++;
        write_seen[address]++;
      end
      write_then_read += (read && last_write);
      read_then_write += (write && last_read);
      same_address    += ((read || write) && address == last_address && (last_read || last_write));
      idle_cycles     += (!read && !write);
    end
    last_read    = read;
    last_write   = write;
    last_address = (read || write) ? address : -1;

    cycle++;
  end

  // END OF RUN
  always @(negedge clk) begin
    int    unread;
    int    unwritten;
    int    count;
    string dut_kinds;
    string ref_kinds;
    int    dut_count;
    int    ref_count;
    bit    macros_ok;
    if (mismatches >= mismatch_limit || cycle >= cycles) begin
      unread    = 0;
      unwritten = 0;
      for (int a = 0; a < WORDS; a++) begin
        unread    += (read_seen[a] == 0);
        unwritten += (write_seen[a] == 0);
      end
      dut_kinds = macro_probe_pkg::macros_below("bank_lockstep_tb.u_dut", dut_count);
      ref_kinds = macro_probe_pkg::macros_below("bank_lockstep_tb.u_ref", ref_count);
      macros_ok = (dut_count == 1 && dut_kinds == DUT_MACRO && ref_count == 1 && ref_kinds == "256x48");
      $display("macros rtl/ %s, release 1.4 %s", dut_kinds, ref_kinds);
      $display("activity reads %0d writes %0d compared reads %0d idle cycles %0d", reads, writes, compared, idle_cycles);
      $display("activity write runs %0d (whole %0d) read runs %0d (whole %0d) scatters %0d",
               write_runs, write_runs_whole, read_runs, read_runs_whole, scatters);
      $display("activity write then read %0d, read then write %0d, same address next cycle %0d",
               write_then_read, read_then_write, same_address);
      $display("activity resets %0d (in an episode %0d, access in the first cycle after %0d), words never read %0d, never written %0d",
               resets, resets_in_run, reset_accesses, unread, unwritten);
      if (mismatches > 0) begin
        $display("BANK LOCKSTEP FAIL words %0d seed %0d cycles %0d: %0d mismatches from cycle %0d",
                 WORDS, seed, cycle, mismatches, first_mismatch);
        $fatal(1, "bank lockstep mismatch");
      end else if (!macros_ok) begin
        $display("BANK LOCKSTEP FAIL words %0d seed %0d: macros rtl/ '%s' want %s, release 1.4 '%s' want 256x48",
                 WORDS, seed, dut_kinds, DUT_MACRO, ref_kinds);
        $fatal(1, "bank lockstep macro");
      end else if (unread > 0 || unwritten > 0 || resets == 0 || reset_accesses == 0 || compared == 0) begin
        $display("BANK LOCKSTEP FAIL words %0d seed %0d cycles %0d: traffic too thin", WORDS, seed, cycle);
        $fatal(1, "bank lockstep traffic");
      end else begin
        $display("BANK LOCKSTEP PASS words %0d seed %0d cycles %0d reads %0d writes %0d compared %0d",
                 WORDS, seed, cycle, reads, writes, compared);
      end
      $finish;
    end
  end

endmodule
