// Lockstep testbench of a reference release's RLS engine against rtl/'s engine on random legal traffic.
`timescale 1ns / 1ps

module engine_lockstep_tb #(
  parameter int TAPS = 24
);

  localparam int LANES     = (TAPS + 5) / 6;
  localparam int NC        = (TAPS * TAPS + 2) / 3;
  localparam int DLY       = TAPS / 4;
  localparam int HIST      = TAPS - 2 - 2 * DLY;
  localparam int HEAD      = TAPS + 2;
  localparam int BLOCK_LEN = 2 * 64 + TAPS - 2;
  localparam int PATTERNS  = 9;
  localparam int CW        = LANES * 48;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Registers start from their power-up values, and a reset edge before the
  // first clock brings them to their reset values.
  initial begin
    #1 rst_n = 1'b0;
  end

  // RANDOM SOURCE
  // The stimulus draws from its own generator (splitmix64), so that a seed
  // gives the same run in every simulator and with any start state.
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

  // ENGINE PORTS
  logic                rst_n = 1'b1;
  logic                train_start = 1'b0;
  logic                train_abort = 1'b0;
  logic [3:0]          lambda_m = '0;
  logic [4:0]          delta_exp = '0;
  logic [1:0]          blocks = '0;
  logic [11:0]         pilot_amp = '0;
  logic [127:0]        pilot = '0;
  logic                meas_clear = 1'b0;
  logic                copy_rd = 1'b0;
  logic [2:0]          copy_group = '0;
  logic                block_done = 1'b0;
  logic [1:0]          head_ready = '0;
  logic                cap_rd_grant = 1'b0;
  logic [19:0]         cap_rd_data = '0;

  logic                ref_train_done, dut_train_done;
  logic [LANES*48-1:0] ref_copy_data, dut_copy_data;
  logic [15:0]         ref_meas_interval, dut_meas_interval;
  logic [15:0]         ref_meas_turnaround, dut_meas_turnaround;
  logic [15:0]         ref_meas_wait, dut_meas_wait;
  logic [15:0]         ref_meas_ropass, dut_meas_ropass;
  logic                ref_buffer_free, dut_buffer_free;
  logic                ref_free_buf, dut_free_buf;
  logic                ref_cap_rd_req, dut_cap_rd_req;
  logic                ref_cap_rd_buf, dut_cap_rd_buf;
  logic [7:0]          ref_cap_rd_idx, dut_cap_rd_idx;

  ref_rls_engine #(.TAPS(TAPS)) u_ref (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .train_start     (train_start),
    .train_abort     (train_abort),
    .lambda_m        (lambda_m),
    .delta_exp       (delta_exp),
    .blocks          (blocks),
    .pilot_amp       (pilot_amp),
    .pilot           (pilot),
    .meas_clear      (meas_clear),
    .train_done      (ref_train_done),
    .copy_rd         (copy_rd),
    .copy_group      (copy_group),
    .copy_data       (ref_copy_data),
    .meas_interval   (ref_meas_interval),
    .meas_turnaround (ref_meas_turnaround),
    .meas_wait       (ref_meas_wait),
    .meas_ropass     (ref_meas_ropass),
    .block_done      (block_done),
    .head_ready      (head_ready),
    .buffer_free     (ref_buffer_free),
    .free_buf        (ref_free_buf),
    .cap_rd_req      (ref_cap_rd_req),
    .cap_rd_buf      (ref_cap_rd_buf),
    .cap_rd_idx      (ref_cap_rd_idx),
    .cap_rd_grant    (cap_rd_grant),
    .cap_rd_data     (cap_rd_data)
  );

  rls_engine #(.TAPS(TAPS)) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .train_start     (train_start),
    .train_abort     (train_abort),
    .lambda_m        (lambda_m),
    .delta_exp       (delta_exp),
    .blocks          (blocks),
    .pilot_amp       (pilot_amp),
    .pilot           (pilot),
    .meas_clear      (meas_clear),
    .train_done      (dut_train_done),
    .copy_rd         (copy_rd),
    .copy_group      (copy_group),
    .copy_data       (dut_copy_data),
    .meas_interval   (dut_meas_interval),
    .meas_turnaround (dut_meas_turnaround),
    .meas_wait       (dut_meas_wait),
    .meas_ropass     (dut_meas_ropass),
    .block_done      (block_done),
    .head_ready      (head_ready),
    .buffer_free     (dut_buffer_free),
    .free_buf        (dut_free_buf),
    .cap_rd_req      (dut_cap_rd_req),
    .cap_rd_buf      (dut_cap_rd_buf),
    .cap_rd_idx      (dut_cap_rd_idx),
    .cap_rd_grant    (cap_rd_grant),
    .cap_rd_data     (cap_rd_data)
  );

  // RUN SETTINGS
  // Each is drawn from the seed unless given as a plusarg.
  int unsigned seed = 1;
  longint      cycles = 200_000;
  int          copy_rate;       // per million cycles
  int          deny_rate;       // per million cycles, at most one in three
  int          clear_rate;
  int          config_rate;
  int          reset_rate;
  int          abort_share;     // per million trainings
  int          gap_extra;       // extra cycles between samples, up to
  int          pause_rate;      // per million samples
  int          pause_max;
  int          marker_max;      // cycles from arming to the marker, up to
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
    rng_state = 64'(seed) * 64'hD1B5_4A32_D192_ED03 + 64'(TAPS);

    copy_rate   = setting("copy_rate", (below(4) == 0) ? 1_000_000 / between(1, 4) : 1_000_000 / between(8, 200));
    deny_rate   = setting("deny_rate", (below(3) == 0) ? 0 : between(10_000, 500_000));
    clear_rate  = setting("clear_rate", between(20, 2_000));
    config_rate = setting("config_rate", between(0, 2_000));
    reset_rate  = setting("reset_rate", (below(2) == 0) ? 0 : between(2, 20));
    abort_share = setting("abort_share", between(150_000, 500_000));
    gap_extra   = setting("gap_extra", (below(3) == 0) ? 0 : between(1, 12));
    pause_rate  = setting("pause_rate", (below(2) == 0) ? 0 : between(500, 20_000));
    pause_max   = setting("pause_max", between(50, 5_000));
    marker_max  = setting("marker_max", (below(4) == 0) ? between(5_000, 40_000) : between(0, 1_500));
    mismatch_limit = setting("mismatch_limit", 1);

    $display("SETTINGS taps %0d seed %0d cycles %0d copy_rate %0d deny_rate %0d clear_rate %0d config_rate %0d",
             TAPS, seed, cycles, copy_rate, deny_rate, clear_rate, config_rate);
    $display("SETTINGS reset_rate %0d abort_share %0d gap_extra %0d pause_rate %0d pause_max %0d marker_max %0d",
             reset_rate, abort_share, gap_extra, pause_rate, pause_max, marker_max);
  end

  // CONFIGURATION VALUES
  // Registers of the block, written at any time and taken by the engine at
  // a start. Extremes are drawn often.
  function automatic logic [3:0] draw_lambda();
    case (below(6))
      0: return 4'd0;
      1: return 4'd4;
      2: return 4'd12;
      3: return 4'd15;
      default: return 4'(below(16));
    endcase
  endfunction

  function automatic logic [4:0] draw_delta();
    case (below(5))
      0: return 5'd0;
      1: return 5'd31;
      default: return 5'(below(32));
    endcase
  endfunction

  function automatic logic [11:0] draw_amp();
    case (below(8))
      0: return 12'h000;
      1: return 12'hFFF;
      2: return 12'h800;
      3: return 12'h7FF;
      4: return 12'h001;
      default: return 12'(below(4096));
    endcase
  endfunction

  function automatic logic [127:0] draw_pilot();
    case (below(6))
      0: return '0;
      1: return '1;
      2: return {32{4'h5}};
      default: return {draw(), draw()};
    endcase
  endfunction

  task automatic draw_config(input bit all);
    int which;
    which = below(5);
    if (all || which == 0) lambda_m = draw_lambda();
    if (all || which == 1) delta_exp = draw_delta();
    if (all || which == 2) blocks = 2'(below(4));
    if (all || which == 3) pilot_amp = draw_amp();
    if (all || which == 4) pilot = draw_pilot();
  endtask

  // CAPTURE SAMPLES
  // One sample of a block under its data pattern, {q, i} with 10 bits each.
  function automatic logic [9:0] extreme();
    return below(2) == 0 ? 10'h1FF : 10'h200;
  endfunction

  function automatic logic [19:0] sample_word(input int pattern, input int k, input logic [19:0] constant);
    logic [9:0] i_part, q_part;
    case (pattern)
      0: begin
        i_part = 10'(draw());
        q_part = 10'(draw());
      end
      1: begin
        i_part = extreme();
        q_part = extreme();
      end
      2: begin
        i_part = '0;
        q_part = '0;
      end
      3: begin
        // alternating signs at full scale
        i_part = (k % 2 == 0) ? 10'h1FF : 10'h200;
        q_part = (k % 2 == 0) ? 10'h200 : 10'h1FF;
      end
      4: begin
        i_part = 10'(between(-2, 1));
        q_part = 10'(between(-2, 1));
      end
      5: begin
        i_part = constant[9:0];
        q_part = constant[19:10];
      end
      6: begin
        // sparse full-scale impulses
        i_part = (below(16) == 0) ? extreme() : 10'd0;
        q_part = (below(16) == 0) ? extreme() : 10'd0;
      end
      default: begin
        i_part = (below(8) == 0) ? extreme() : 10'(draw());
        q_part = (below(8) == 0) ? extreme() : 10'(draw());
      end
    endcase
    return {q_part, i_part};
  endfunction

  // The pilot symbols through a short complex channel at two samples a
  // symbol, with a little noise, so that the weights converge to an
  // equalizer well inside their range. Symbol j sits at sample 2j + TAPS/2.
  logic [127:0] train_pilot = '0;

  function automatic logic [9:0] clip10(input int x);
    return (x > 511) ? 10'h1FF : (x < -512) ? 10'h200 : 10'(x);
  endfunction

  task automatic fill_channel(input int b);
    int h_re [4];
    int h_im [4];
    int amp, t, j, x_re, x_im, acc_re, acc_im;
    h_re[0] = 64;
    h_im[0] = 0;
    for (int k = 1; k < 4; k++) begin
      h_re[k] = between(-24, 24);
      h_im[k] = between(-24, 24);
    end
    amp = between(60, 250);
    for (int n = 0; n < 256; n++) begin
      acc_re = 0;
      acc_im = 0;
      for (int k = 0; k < 4; k++) begin
        t = n - k - TAPS / 2;
        x_re = 0;
        x_im = 0;
        if (t >= 0 && t % 2 == 0) begin
          j = (t / 2) % 64;
          x_re = train_pilot[2 * j] ? -amp : amp;
          x_im = train_pilot[2 * j + 1] ? -amp : amp;
        end else if (t < 0 && t % 2 == 0) begin
          x_re = below(2) == 0 ? -amp : amp;
          x_im = below(2) == 0 ? -amp : amp;
        end
        acc_re += h_re[k] * x_re - h_im[k] * x_im;
        acc_im += h_re[k] * x_im + h_im[k] * x_re;
      end
      buffer[b][n] = {clip10(acc_im / 64 + between(-2, 2)), clip10(acc_re / 64 + between(-2, 2))};
    end
  endtask

  // CAPTURE MODEL
  // Follows the capture unit's rules: a block starts at a marker once its
  // buffer is free, samples come at least three cycles apart, head_ready
  // rises after the head and block_done a cycle after the last sample, and
  // a freed buffer loses head_ready. Registered outputs take the state of
  // the cycle before. Reads are granted unless a sample write would take
  // the buffer, which is drawn at most once in three cycles.
  typedef enum int {
    CAP_IDLE,
    CAP_ARMED,
    CAP_BLOCK,
    CAP_FULL
  } capture_t;

  capture_t    cap_state = CAP_IDLE;
  int          cap_wait = 0;          // cycles to the next sample or marker
  int          cap_count = 0;
  int          cap_block = 0;         // blocks captured in this training
  int          cap_blocks = 1;
  bit [1:0]    cap_busy = '0;
  bit [1:0]    cap_head = '0;
  bit          cap_done = 1'b0;
  logic [19:0] buffer [2][256];
  bit [1:0]    read_valid = '0;
  logic [19:0] read_word [2];
  int          since_deny = 3;

  // Every variable starts known, since the engines may start from random
  // register values.
  initial begin
    for (int b = 0; b < 2; b++) begin
      read_word[b] = '0;
      for (int k = 0; k < 256; k++) begin
        buffer[b][k] = '0;
      end
    end
  end

  task automatic capture_reset();
    cap_state = CAP_IDLE;
    cap_busy  = '0;
    cap_head  = '0;
    cap_done  = 1'b0;
  endtask

  function automatic int sample_gap();
    int gap;
    gap = 3 + below(gap_extra + 1);
    if (pause_rate > 0 && chance(pause_rate)) begin
      gap += between(1, pause_max);
    end
    return gap;
  endfunction

  function automatic int marker_wait();
    return 3 * HIST + 1 + below(marker_max + 1);
  endfunction

  // COVERAGE COUNTS
  longint cycle = 0;
  longint passes = 0;
  longint ro_passes = 0;
  longint starts = 0;
  longint dones = 0;
  longint aborts = 0;
  longint aborts_reading = 0;
  longint aborts_waiting = 0;
  longint aborts_loading = 0;
  longint resets = 0;
  longint resets_reading = 0;
  longint clears = 0;
  longint copies = 0;
  longint denials = 0;
  longint wait_cycles = 0;
  longint blocks_done = 0;
  longint weight_parts = 0;
  longint weight_saturated = 0;
  longint weight_zero = 0;
  longint pattern_blocks [PATTERNS];
  int     lambda_seen = 0;
  int     delta_low = 0;
  int     delta_high = 0;
  int     amp_zero = 0;
  int     amp_full = 0;
  int     e_min = 0;
  int     e_max = -1000;
  longint e_negative = 0;             // cycles with E + 54 below 0
  longint e_clamped = 0;              // and below -64
  int     mismatches = 0;
  longint first_mismatch = -1;

  initial begin
    for (int p = 0; p < PATTERNS; p++) begin
      pattern_blocks[p] = 0;
    end
  end

  // TRAINING CONTROL
  // Starts come only while no training runs, at least a cycle after an
  // abort and 16 after train_done. An abort comes only during a training
  // and never with train_done.
  bit     training = 1'b0;
  longint next_start = 20;
  longint abort_at = -1;
  int     abort_pass = -1;            // or at this cycle of this pass
  int     abort_offset = 0;
  int     train_passes = 0;
  int     pass_cycle = 0;
  longint reset_end = -1;

  task automatic end_training(input int gap_min);
    int gap;
    training   = 1'b0;
    abort_at   = -1;
    abort_pass = -1;
    case (below(4))
      0: gap = gap_min + below(4);
      1: gap = gap_min + below(200);
      2: gap = gap_min + below(2_000);
      default: gap = gap_min + below(40);
    endcase
    next_start = cycle + gap;
  endtask

  // COMPARE
  task automatic compare(input string name, input logic [CW-1:0] ref_value, input logic [CW-1:0] dut_value);
    if (ref_value !== dut_value) begin
      mismatches++;
      if (first_mismatch < 0) begin
        first_mismatch = cycle;
      end
      if (mismatches <= 20) begin
        $display("MISMATCH cycle %0d %s ref %h rtl %h", cycle, name, ref_value, dut_value);
      end
    end
  endtask

  always @(negedge clk) begin
    logic [19:0] constant;
    int          pattern;
    bit          deny;

    // OUTPUTS OF THIS CYCLE
    compare("train_done", CW'(ref_train_done), CW'(dut_train_done));
    compare("copy_data", ref_copy_data, dut_copy_data);
    compare("meas_interval", CW'(ref_meas_interval), CW'(dut_meas_interval));
    compare("meas_turnaround", CW'(ref_meas_turnaround), CW'(dut_meas_turnaround));
    compare("meas_wait", CW'(ref_meas_wait), CW'(dut_meas_wait));
    compare("meas_ropass", CW'(ref_meas_ropass), CW'(dut_meas_ropass));
    compare("buffer_free", CW'(ref_buffer_free), CW'(dut_buffer_free));
    compare("free_buf", CW'(ref_free_buf), CW'(dut_free_buf));
    compare("cap_rd_req", CW'(ref_cap_rd_req), CW'(dut_cap_rd_req));
    compare("cap_rd_buf", CW'(ref_cap_rd_buf), CW'(dut_cap_rd_buf));
    compare("cap_rd_idx", CW'(ref_cap_rd_idx), CW'(dut_cap_rd_idx));

    // ACTIVITY OF THIS CYCLE
    if (rst_n) begin
      if (u_ref.u_seq.rd_en && int'(u_ref.u_seq.rd_addr) == NC - 1) begin
        if (u_ref.u_seq.pass_ro) begin
          ro_passes++;
        end else begin
          passes++;
        end
      end
      if (u_ref.u_seq.waiting) begin
        wait_cycles++;
      end
      if (u_ref.u_seq.busy) begin
        e_min       = (int'(u_ref.u_seq.e_exp) < e_min) ? int'(u_ref.u_seq.e_exp) : e_min;
        e_max       = (int'(u_ref.u_seq.e_exp) > e_max) ? int'(u_ref.u_seq.e_exp) : e_max;
        e_negative += (int'(u_ref.u_seq.e_exp) + 54 < 0);
        e_clamped  += (int'(u_ref.u_seq.e_exp) + 54 < -64);
      end
      if (ref_buffer_free) begin
        blocks_done++;
      end
      if (u_ref.u_seq.first_read) begin
        train_passes++;
        pass_cycle = 0;
      end else begin
        pass_cycle++;
      end
      // copy_rd still holds the read of the cycle before
      if (copy_rd) begin
        for (int p = 0; p < 2 * LANES; p++) begin
          weight_parts++;
          weight_saturated += (ref_copy_data[24*p +: 24] == 24'h7FFFFF || ref_copy_data[24*p +: 24] == 24'h800000);
          weight_zero      += (ref_copy_data[24*p +: 24] == 24'h000000);
        end
      end
    end

    // RESET
    // A reset of the core alone, in any cycle, ends training and capture.
    if (rst_n && cycle > 10 && reset_rate > 0 && chance(reset_rate)) begin
      rst_n     = 1'b0;
      reset_end = cycle + between(1, 8);
      resets++;
      if (u_ref.u_seq.rd_en) begin
        resets_reading++;
      end
    end else if (!rst_n && cycle >= reset_end && cycle >= 4) begin
      rst_n = 1'b1;
    end

    // COMMANDS
    train_start = 1'b0;
    train_abort = 1'b0;
    if (!rst_n) begin
      training   = 1'b0;
      abort_at   = -1;
      next_start = cycle + 1 + below(64);
      capture_reset();
    end else begin
      if (training && ref_train_done) begin
        dones++;
        end_training(16);
      end
      if (training && ((abort_at >= 0 && cycle >= abort_at)
                       || (abort_pass >= 0 && train_passes == abort_pass + 1 && pass_cycle == abort_offset))) begin
        train_abort = 1'b1;
        aborts++;
        if (u_ref.u_seq.rd_en) begin
          aborts_reading++;
        end
        if (u_ref.u_seq.waiting) begin
          aborts_waiting++;
        end
        if (ref_cap_rd_req) begin
          aborts_loading++;
        end
        end_training(1);
      end else if (!training && cycle >= next_start) begin
        if (below(4) != 0) begin
          draw_config(1'b1);
        end
        train_start = 1'b1;
        training    = 1'b1;
        train_pilot  = pilot;
        train_passes = 0;
        starts++;
        abort_at   = -1;
        abort_pass = -1;
        if (chance(abort_share)) begin
          case (below(5))
            0: abort_at = cycle + between(1, 64);
            1: abort_at = cycle + between(1, 2_000);
            2: abort_at = cycle + between(1, (int'(blocks) + 1) * 65 * (NC + 26) + 2_000);
            default: begin
              // any cycle of any pass, reads, lane drain and turnaround alike
              abort_pass   = below((int'(blocks) + 1) * 65);
              abort_offset = below(NC + 26);
            end
          endcase
        end
        lambda_seen |= 1 << lambda_m;
        delta_low   += (delta_exp == 5'd0);
        delta_high  += (delta_exp == 5'd31);
        amp_zero    += (pilot_amp == 12'h000);
        amp_full    += (pilot_amp == 12'hFFF);
      end
    end

    // REGISTER WRITES, CLEAR AND COPY READS
    if (rst_n && !train_start && config_rate > 0 && chance(config_rate)) begin
      draw_config(1'b0);
    end
    meas_clear = rst_n && chance(clear_rate);
    clears += meas_clear;
    copy_rd    = rst_n && chance(copy_rate);
    copies    += copy_rd;
    copy_group = 3'(below(6));

    // CAPTURE OUTPUTS
    head_ready = cap_head;
    block_done = cap_done;
    cap_done   = 1'b0;

    deny = 1'b0;
    if (since_deny >= 2 && deny_rate > 0 && chance(deny_rate)) begin
      deny = 1'b1;
    end
    since_deny   = deny ? 0 : since_deny + 1;
    cap_rd_grant = ref_cap_rd_req && !deny;
    denials     += (ref_cap_rd_req && deny);

    // Read data two cycles after the grant, anything in between.
    cap_rd_data = read_valid[1] ? read_word[1] : 20'(draw());
    read_valid[1] = read_valid[0];
    read_word[1]  = read_word[0];
    read_valid[0] = cap_rd_grant;
    read_word[0]  = buffer[ref_cap_rd_buf][ref_cap_rd_idx];

    // CAPTURE STATE FOR THE NEXT CYCLE
    if (!rst_n || train_abort) begin
      capture_reset();
    end else if (train_start) begin
      capture_reset();
      cap_state  = CAP_ARMED;
      cap_wait   = marker_wait();
      cap_block  = 0;
      cap_blocks = int'(blocks) + 1;
    end else begin
      if (ref_buffer_free) begin
        cap_busy[ref_free_buf] = 1'b0;
        cap_head[ref_free_buf] = 1'b0;
      end
      case (cap_state)
        CAP_ARMED: begin
          if (cap_wait > 0) begin
            cap_wait--;
          end else begin
            // marker sample: the block's data are drawn whole here
            pattern  = below(PATTERNS);
            constant = 20'(draw());
            if (pattern == PATTERNS - 1) begin
              fill_channel(cap_block % 2);
            end else begin
              for (int k = 0; k < 256; k++) begin
                buffer[cap_block % 2][k] = sample_word(pattern, k, constant);
              end
            end
            pattern_blocks[pattern]++;
            cap_busy[cap_block % 2] = 1'b1;
            cap_count = HIST + 1;
            cap_state = CAP_BLOCK;
            cap_wait  = sample_gap();
          end
        end
        CAP_BLOCK: begin
          if (cap_wait > 0) begin
            cap_wait--;
          end else begin
            cap_wait = sample_gap();
            if (cap_count == HEAD - 1) begin
              cap_head[cap_block % 2] = 1'b1;
            end
            if (cap_count == BLOCK_LEN - 1) begin
              cap_done = 1'b1;
              cap_block++;
              if (cap_block >= cap_blocks) begin
                cap_state = CAP_IDLE;
              end else if (!cap_busy[cap_block % 2]) begin
                cap_state = CAP_ARMED;
                cap_wait  = marker_wait();
              end else begin
                cap_state = CAP_FULL;
              end
            end
            cap_count++;
          end
        end
        CAP_FULL: begin
          // armed again once the engine frees the buffer
          if (!cap_busy[cap_block % 2]) begin
            cap_state = CAP_ARMED;
            cap_wait  = marker_wait();
          end
        end
        default: begin
        end
      endcase
    end

    cycle++;
  end

  // END OF RUN
  always @(negedge clk) begin
    if (mismatches >= mismatch_limit || cycle >= cycles) begin
      $display("activity trainings %0d done %0d aborted %0d (reading %0d, waiting %0d, loading %0d) resets %0d (reading %0d)",
               starts, dones, aborts, aborts_reading, aborts_waiting, aborts_loading, resets, resets_reading);
      $display("activity passes %0d read-only %0d blocks %0d wait cycles %0d clears %0d copies %0d denials %0d",
               passes, ro_passes, blocks_done, wait_cycles, clears, copies, denials);
      $display("activity patterns %0d %0d %0d %0d %0d %0d %0d %0d %0d lambda_m set %04h delta 0/31 %0d/%0d amp 0/max %0d/%0d",
               pattern_blocks[0], pattern_blocks[1], pattern_blocks[2], pattern_blocks[3], pattern_blocks[4],
               pattern_blocks[5], pattern_blocks[6], pattern_blocks[7], pattern_blocks[8], lambda_seen, delta_low, delta_high,
               amp_zero, amp_full);
      $display("activity weight parts read %0d, saturated %0d, zero %0d", weight_parts, weight_saturated, weight_zero);
      $display("activity E from %0d to %0d, cycles with E + 54 below 0: %0d, below -64: %0d",
               e_min, e_max, e_negative, e_clamped);
      if (mismatches == 0 && passes > 0 && dones > 0) begin
        $display("ENGINE LOCKSTEP PASS taps %0d seed %0d cycles %0d passes %0d trainings %0d done %0d",
                 TAPS, seed, cycle, passes, starts, dones);
      end else if (mismatches == 0) begin
        $display("ENGINE LOCKSTEP FAIL taps %0d seed %0d cycles %0d: no training finished", TAPS, seed, cycle);
      end else begin
        $display("ENGINE LOCKSTEP FAIL taps %0d seed %0d cycles %0d passes %0d: %0d mismatches from cycle %0d",
                 TAPS, seed, cycle, passes, mismatches, first_mismatch);
      end
      $finish;
    end
  end

endmodule
