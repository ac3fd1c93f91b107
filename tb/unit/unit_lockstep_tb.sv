// Release 1.2 and 1.4 of the RLS arithmetic units side by side, every output compared in every cycle.
`timescale 1ns / 1ps

module unit_lockstep_tb;

  localparam real PERIOD = 10.0;

  // RUN SETTINGS
  string  unit = "lane";
  int     seed = 1;
  longint cycles = 20000;
  bit     qualified = 0;     // write data compared only with its write enable
  bit     sweep_only = 0;    // reciprocal inputs from the sweep of am alone
  int     min_shift = -32768;  // right shifts of at least this many bits only
  bit     no_aim = 0;        // random values in place of aimed ones, to weigh the aim

  logic   clk = 1'b0;
  logic   rst_n = 1'b1;
  longint cycle = 0;
  int     resets = 0;

  always #(PERIOD / 2) clk = ~clk;

  // RANDOM VALUES
  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic longint random64();
    return longint'({$urandom, $urandom});
  endfunction

  // Signed value of a random width from 1 to width bits, so that small
  // values come as often as large ones.
  function automatic longint spread(int width);
    int bits = $urandom_range(width, 1);
    return (random64() <<< (64 - bits)) >>> (64 - bits);
  endfunction

  // Odd, and small enough that its negation fits width bits too
  function automatic longint odd(int width);
    return spread(width - 1) | 64'sd1;
  endfunction

  // Odd multiple of a random power of two, within width bits
  function automatic longint zeros_below(int width);
    int zeros = $urandom_range(width - 2, 0);
    return odd(width - zeros) <<< zeros;
  endfunction

  function automatic longint extreme(int width);
    longint top = longint'(1) <<< (width - 1);
    case ($urandom_range(7, 0))
      0, 1: return -top;
      2:    return -top + 1;
      3, 4: return top - 1;
      5:    return top - 2;
      6:    return chance(50) ? 64'sd1 : -64'sd1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [15:0] at_least(logic [15:0] value, int high);
    if (int'($signed(value)) >= min_shift)
      return value;
    return 16'($urandom_range((high > min_shift) ? high : min_shift, min_shift));
  endfunction

  // Shift amount: mostly within low..high, sometimes any 16-bit value or an
  // edge of the range.
  function automatic logic [15:0] shift_value(int low, int high);
    logic [15:0] value;
    case ($urandom_range(9, 0))
      0: value = 16'($urandom);
      1: begin
        case ($urandom_range(5, 0))
          0: value = 16'h8000;
          1: value = 16'h7FFF;
          2: value = 16'(low - 1);
          3: value = 16'(low);
          4: value = 16'(high);
          default: value = 16'(high + 1);
        endcase
      end
      default: value = 16'(int'($urandom_range(high - low, 0)) + low);
    endcase
    return at_least(value, high);
  endfunction

  // ROUNDING POINTS
  // A right shift by k rounds half up, so a sum of products at half - 1 or
  // half moves across the rounding point when one product changes by one.
  function automatic longint low_bits(longint value, int k);
    return (k >= 64) ? value : value & ((longint'(1) <<< k) - 1);
  endfunction

  function automatic bit at_point(longint value, int k);
    longint half;
    if (k < 1 || k > 62)
      return 0;
    half = longint'(1) <<< (k - 1);
    return low_bits(value, k) == half - 1 || low_bits(value, k) == half;
  endfunction

  function automatic longint boundary(int k);
    longint half = longint'(1) <<< (k - 1);
    case ($urandom_range(9, 0))
      0: return half - 2;
      1: return half + 1;
      2, 3, 4, 5: return half - 1;
      default: return half;
    endcase
  endfunction

  function automatic int trailing(longint value);
    if (value == 0)
      return 64;
    for (int b = 0; b < 64; b++) begin
      if (value[b])
        return b;
    end
    return 64;
  endfunction

  // Inverse of an odd number modulo 2^64 by Newton's iteration
  function automatic longint inverse(longint a);
    longint x = a;
    for (int i = 0; i < 6; i++)
      x = x * (64'sd2 - a * x);
    return x;
  endfunction

  // Extra random bits above the solved ones, mostly few
  function automatic int room(int width, int bits);
    int most = width - 1 - bits;
    int few = $urandom_range(3, 0);
    if (most <= 0)
      return 0;
    if (chance(70))
      return (few < most) ? few : most;
    return $urandom_range(most, 0);
  endfunction

  // y with y n = r modulo 2^k for odd n
  function automatic longint solve_odd(longint r, longint n, int k, int extra);
    longint y = low_bits(r * inverse(n), k);
    if (extra > 0)
      y += spread(extra) <<< k;
    return y;
  endfunction

  // All four operands free: n is odd and m an odd multiple of 2^lift, so y
  // sets the low lift bits of x m + y n and x the rest up to bit k.
  function automatic bit aim_free(int k, int xw, int mw, int yw, int nw,
                                  output longint x, output longint m, output longint y, output longint n);
    int lift = (k > xw - 2) ? k - (xw - 2) : 0;
    longint target;
    x = 0;
    m = 0;
    y = 0;
    n = 0;
    if (k < 1 || lift > mw - 2 || lift > yw - 2)
      return 0;
    target = boundary(k);
    n = odd(nw);
    m = odd(mw - lift) <<< lift;
    y = solve_odd(target, n, lift, room(yw, lift));
    x = solve_odd((target - y * n) >>> lift, m >>> lift, k - lift, room(xw, k - lift));
    return low_bits(x * m + y * n - target, k) == 0;
  endfunction

  // m and n given: the side whose multiplier has fewer trailing zeros is
  // solved and the other is random. With zeros below the solved multiplier
  // only the half itself can be reached.
  function automatic bit aim_given(int k, longint m, longint n, int xw, int yw,
                                   output longint x, output longint y);
    bit     solve_x = trailing(m) <= trailing(n);
    longint solved_by = solve_x ? m : n;
    longint free_by = solve_x ? n : m;
    int     width = solve_x ? xw : yw;
    int     zeros = trailing(solved_by);
    longint target;
    longint free;
    longint solved;
    x = 0;
    y = 0;
    if (k < 1 || zeros >= k || k - zeros > width - 2)
      return 0;
    target = (zeros == 0) ? boundary(k) : longint'(1) <<< (k - 1);
    free = spread(solve_x ? yw : xw);
    solved = solve_odd((target - free * free_by) >>> zeros, solved_by >>> zeros, k - zeros, room(width, k - zeros));
    x = solve_x ? solved : free;
    y = solve_x ? free : solved;
    return low_bits(x * m + y * n - target, k) == 0;
  endfunction

  function automatic int clamp_shift(logic [15:0] s, int most);
    int value = int'($signed(s));
    return (value > most) ? most : value;
  endfunction

  // COMPARISON
  function automatic void check(string port, logic [63:0] new_value, logic [63:0] ref_value);
    if (new_value !== ref_value) begin
      $display("UNIT LOCKSTEP FAIL unit %s seed %0d cycle %0d port %s: release 1.4 0x%0h, release 1.2 0x%0h",
               unit, seed, cycle, port, new_value, ref_value);
      $display("cycles %0d, mismatches 1", cycle + 1);
      $fatal(1, "mismatch");
    end
  endfunction

  // ACTIVITY
  longint aimed = 0;
  longint aim_misses = 0;
  longint extremes = 0;
  longint corners = 0;       // every operand of a complex product at the negative limit
  longint points = 0;
  bit     point_shift [64];

  function automatic void count_point(longint value, int k);
    if (at_point(value, k)) begin
      points++;
      point_shift[k] = 1;
    end
  endfunction

  function automatic int shifts_with_points();
    int count = 0;
    foreach (point_shift[k])
      count += point_shift[k];
    return count;
  endfunction

  // LANE
  // The lane clock is gated outside the lane, so a gate in the bench drives
  // both copies.
  logic               lane_en = 1'b0;
  logic               lane_gclk;
  logic               lane_bypass = 1'b0;
  logic               lane_ident = 1'b0;
  logic [3:0]         lane_m = '0;
  logic signed [4:0]  lane_n = '0;
  logic signed [15:0] lane_sc = '0;
  logic signed [23:0] kap_re = '0, kap_im = '0, pim_re = '0, pim_im = '0;
  logic               lane_diag = 1'b0;
  logic [47:0]        pm_rdata = '0;
  logic [19:0]        lane_v = '0;
  logic [47:0]        new_pm_new, ref_pm_new;
  logic [23:0]        new_pm_mag, ref_pm_mag;
  logic [33:0]        new_prod_rr, new_prod_ii, new_prod_ri, new_prod_ir;
  logic [33:0]        ref_prod_rr, ref_prod_ii, ref_prod_ri, ref_prod_ir;

  clock_gate u_lane_gate (
    .clk     (clk),
    .en      (lane_en),
    .test_en (1'b0),
    .gclk    (lane_gclk)
  );

  rls_lane u_new_lane (
    .clk(lane_gclk), .rst_n(rst_n), .bypass(lane_bypass), .ident(lane_ident), .m(lane_m), .n(lane_n),
    .sc(lane_sc), .kap_re(kap_re), .kap_im(kap_im), .pim_re(pim_re), .pim_im(pim_im), .diag(lane_diag),
    .pm_rdata(pm_rdata), .v(lane_v), .pm_new(new_pm_new), .pm_mag(new_pm_mag),
    .prod_rr(new_prod_rr), .prod_ii(new_prod_ii), .prod_ri(new_prod_ri), .prod_ir(new_prod_ir)
  );

  ref_rls_lane u_ref_lane (
    .clk(lane_gclk), .rst_n(rst_n), .bypass(lane_bypass), .ident(lane_ident), .m(lane_m), .n(lane_n),
    .sc(lane_sc), .kap_re(kap_re), .kap_im(kap_im), .pim_re(pim_re), .pim_im(pim_im), .diag(lane_diag),
    .pm_rdata(pm_rdata), .v(lane_v), .pm_new(ref_pm_new), .pm_mag(ref_pm_mag),
    .prod_rr(ref_prod_rr), .prod_ii(ref_prod_ii), .prod_ri(ref_prod_ri), .prod_ir(ref_prod_ir)
  );

  int lane_flavor = 0;
  int lane_left = 0;
  int lane_sweep = 0;
  int lane_aim_shift = 0;

  task automatic drive_lane();
    longint x, m, y, n;
    bit     im;
    if (lane_left == 0) begin
      lane_flavor = $urandom_range(3, 0);
      if (no_aim && lane_flavor == 1)
        lane_flavor = 0;
      lane_left = $urandom_range(256, 16);
      lane_sc = shift_value(-30, 55);
      if (lane_flavor == 1) begin
        lane_aim_shift = lane_aim_shift % 44 + 1;
        lane_sc = at_least(16'(lane_aim_shift), 44);
      end
    end
    lane_left--;

    lane_en = chance(95);
    lane_bypass = chance(lane_flavor == 1 ? 2 : 10);
    lane_ident = chance(5);
    lane_diag = chance(10);
    lane_m = 4'($urandom);
    lane_n = chance(80) ? 5'($urandom_range(16, 0) - 1) : 5'($urandom);
    lane_v = chance(10) ? {10'(extreme(10)), 10'(extreme(10))} : 20'($urandom);
    pm_rdata = {24'(spread(24)), 24'(spread(24))};

    case (lane_flavor)
      // at a rounding point of the held shift, re or im part
      1: begin
        im = chance(50);
        if (aim_free(int'(lane_sc), 24, 24, 24, 24, x, m, y, n)) begin
          aimed++;
          pim_re = 24'(m);
          if (im) begin
            kap_im = 24'(x);
            kap_re = 24'(y);
            pim_im = 24'(-n);
          end else begin
            kap_re = 24'(x);
            kap_im = 24'(y);
            pim_im = 24'(n);
          end
        end else begin
          aim_misses++;
          {kap_re, kap_im, pim_re, pim_im} = {24'(spread(24)), 24'(spread(24)), 24'(spread(24)), 24'(spread(24))};
        end
        pm_rdata = {24'(spread(20)), 24'(spread(20))};
      end
      // operands and matrix entries at full scale
      2: begin
        extremes++;
        kap_re = 24'(extreme(24));
        kap_im = chance(50) ? kap_re : 24'(extreme(24));
        pim_re = chance(50) ? kap_re : 24'(extreme(24));
        pim_im = chance(50) ? pim_re : 24'(extreme(24));
        pm_rdata = {24'(extreme(24)), 24'(extreme(24))};
        lane_sc = chance(50) ? shift_value(-30, 55) : lane_sc;
        corners += kap_re == 24'h800000 && kap_im == 24'h800000 && pim_re == 24'h800000 && pim_im == 24'h800000;
      end
      // every shift in turn
      3: begin
        lane_sc = (lane_sweep < 96) ? at_least(16'(lane_sweep - 40), 55) : shift_value(-30, 55);
        lane_sweep = (lane_sweep + 1) % 100;
        {kap_re, kap_im, pim_re, pim_im} = {24'(spread(24)), 24'(spread(24)), 24'(spread(24)), 24'(spread(24))};
      end
      default: begin
        if (chance(20))
          lane_sc = shift_value(-30, 55);
        {kap_re, kap_im, pim_re, pim_im} = {24'(spread(24)), 24'(spread(24)), 24'(spread(24)), 24'(spread(24))};
      end
    endcase
  endtask

  task automatic check_lane();
    check("pm_new", 64'(new_pm_new), 64'(ref_pm_new));
    check("pm_mag", 64'(new_pm_mag), 64'(ref_pm_mag));
    check("prod_rr", 64'(new_prod_rr), 64'(ref_prod_rr));
    check("prod_ii", 64'(new_prod_ii), 64'(ref_prod_ii));
    check("prod_ri", 64'(new_prod_ri), 64'(ref_prod_ri));
    check("prod_ir", 64'(new_prod_ir), 64'(ref_prod_ir));
    count_point(longint'(u_ref_lane.cprod_re), clamp_shift(lane_sc, 51));
    count_point(longint'(u_ref_lane.cprod_im), clamp_shift(lane_sc, 51));
  endtask

  // WEIGHT UNIT
  logic               wu_scan_en = 1'b0;
  logic               wu_restart = 1'b0;
  logic               wr_start = 1'b0;
  logic               yr_start = 1'b0;
  logic signed [15:0] wu_sw = '0;
  logic signed [12:0] d_re = '0, d_im = '0;
  logic [47:0]        rd_kap = '0, rd_wr = '0;
  logic [19:0]        rd_v = '0;
  logic [4:0]         new_wu_idx, ref_wu_idx;
  logic               new_wr_we, ref_wr_we;
  logic [4:0]         new_wr_widx, ref_wr_widx;
  logic [47:0]        new_wr_wdata, ref_wr_wdata;

  rls_weight_unit #(.TAPS(24)) u_new_weight (
    .clk(clk), .rst_n(rst_n), .scan_en(wu_scan_en), .restart(wu_restart), .wr_start(wr_start),
    .yr_start(yr_start), .sw(wu_sw), .d_re(d_re), .d_im(d_im), .rd_idx(new_wu_idx), .rd_kap(rd_kap),
    .rd_wr(rd_wr), .rd_v(rd_v), .wr_we(new_wr_we), .wr_widx(new_wr_widx), .wr_wdata(new_wr_wdata)
  );

  ref_rls_weight_unit #(.TAPS(24)) u_ref_weight (
    .clk(clk), .rst_n(rst_n), .scan_en(wu_scan_en), .restart(wu_restart), .wr_start(wr_start),
    .yr_start(yr_start), .sw(wu_sw), .d_re(d_re), .d_im(d_im), .rd_idx(ref_wu_idx), .rd_kap(rd_kap),
    .rd_wr(rd_wr), .rd_v(rd_v), .wr_we(ref_wr_we), .wr_widx(ref_wr_widx), .wr_wdata(ref_wr_wdata)
  );

  int     wu_flavor = 0;
  int     wu_aim_shift = 0;
  longint wu_history_re [1:4] = '{default: 0};   // products of the last four samples
  longint wu_history_im [1:4] = '{default: 0};
  longint yr_points = 0;

  // Sum that the error accumulator will hold when the sample taken at the
  // next edge is added: its value now and the four samples in flight.
  function automatic longint pending_sum(bit im);
    longint sum = im ? longint'(u_ref_weight.acc_im) : longint'(u_ref_weight.acc_re);
    for (int j = 4; j >= 1; j--) begin
      if (u_ref_weight.valid_pipe[j-1] && u_ref_weight.yr_pipe[j-1]) begin
        if (u_ref_weight.last_pipe[j-1])
          sum = 0;
        else
          sum += im ? wu_history_im[j] : wu_history_re[j];
      end
    end
    return sum;
  endfunction

  task automatic drive_weight();
    longint x, m, y, n;
    longint wr_re, wr_im, v_re, v_im, k_re, k_im, e_re, e_im;
    bit     idle = !u_ref_weight.active && u_ref_weight.valid_pipe == 0 && !u_ref_weight.err_load;
    bit     mode_yr = u_ref_weight.mode_yr;

    // streams
    wr_start = 1'b0;
    yr_start = 1'b0;
    if ((idle && chance(30)) || chance(1)) begin
      wu_flavor = $urandom_range(4, 0);
      if (no_aim && wu_flavor == 1)
        wu_flavor = 0;
      if (chance(50))
        yr_start = 1'b1;
      else
        wr_start = 1'b1;
      wu_sw = shift_value(-30, 45);
      if (wu_flavor == 1) begin
        wu_aim_shift = wu_aim_shift % 40 + 1;
        wu_sw = at_least(16'(wu_aim_shift), 40);
      end
    end
    wu_restart = chance(1) && chance(50);
    if (chance(1))
      wu_scan_en = ~wu_scan_en;
    if (wu_flavor == 4)
      wu_sw = shift_value(-30, 45);

    // errors from the pilot: small, full scale or with low zeros
    case ($urandom_range(3, 0))
      0: {d_re, d_im} = {13'(extreme(13)), 13'(extreme(13))};
      1: {d_re, d_im} = {13'(zeros_below(13)), 13'(zeros_below(13))};
      default: {d_re, d_im} = {13'(spread(13)), 13'(spread(13))};
    endcase

    rd_kap = {24'(spread(24)), 24'(spread(24))};
    rd_wr = {24'(spread(24)), 24'(spread(24))};
    rd_v = {10'(spread(10)), 10'(spread(10))};

    case (wu_flavor)
      1: begin
        if (mode_yr && u_ref_weight.active && int'(u_ref_weight.rd_idx) == 23) begin
          // last tap of an error stream, at the rounding point of the error
          v_re = odd(10);
          wr_re = solve_odd(boundary(21) - pending_sum(0), v_re, 21, room(24, 21));
          wr_im = solve_odd(boundary(21) - pending_sum(1), -v_re, 21, room(24, 21));
          rd_wr = {24'(wr_im), 24'(wr_re)};
          rd_v = {10'd0, 10'(v_re)};
          aimed++;
        end else if (mode_yr) begin
          // error stream product at the rounding point of the step shift
          if (chance(50)) begin
            if (aim_free(int'(wu_sw), 24, 10, 24, 10, x, m, y, n)) begin
              rd_wr = {24'(y), 24'(x)};
              rd_v = {10'(n), 10'(m)};
              aimed++;
            end else begin
              aim_misses++;
            end
          end else begin
            if (aim_free(int'(wu_sw), 24, 10, 24, 10, x, m, y, n)) begin
              rd_wr = {24'(y), 24'(x)};
              rd_v = {10'(m), 10'(-n)};
              aimed++;
            end else begin
              aim_misses++;
            end
          end
          d_re = 13'(zeros_below(13));
          d_im = 13'(zeros_below(13));
        end else begin
          // update product k e* at the rounding point, with e as it is now
          e_re = longint'(u_ref_weight.e_re);
          e_im = longint'(u_ref_weight.e_im);
          if (chance(50) ? aim_given(int'(wu_sw), e_re, e_im, 24, 24, x, y)
                         : aim_given(int'(wu_sw), e_re, -e_im, 24, 24, y, x)) begin
            rd_kap = {24'(y), 24'(x)};
            aimed++;
          end else begin
            aim_misses++;
          end
        end
      end
      2: begin
        extremes++;
        k_re = extreme(24);
        k_im = chance(50) ? k_re : extreme(24);
        rd_kap = {24'(k_im), 24'(k_re)};
        wr_re = extreme(24);
        wr_im = chance(50) ? wr_re : extreme(24);
        rd_wr = {24'(wr_im), 24'(wr_re)};
        v_re = extreme(10);
        v_im = chance(50) ? v_re : extreme(10);
        rd_v = {10'(v_im), 10'(v_re)};
        if (mode_yr)
          corners += rd_wr == 48'h800000_800000 && rd_v == 20'h80200;
        else
          corners += rd_kap == 48'h800000_800000 && u_ref_weight.e_re == -16'sd32768 && u_ref_weight.e_im == -16'sd32768;
      end
      default: ;
    endcase

    // products of this sample as the accumulator will see them
    k_re = longint'($signed(rd_wr[23:0]));
    k_im = longint'($signed(rd_wr[47:24]));
    v_re = longint'($signed(rd_v[9:0]));
    v_im = longint'($signed(rd_v[19:10]));
    for (int j = 4; j > 1; j--) begin
      wu_history_re[j] = wu_history_re[j-1];
      wu_history_im[j] = wu_history_im[j-1];
    end
    wu_history_re[1] = k_re * v_re + k_im * v_im;
    wu_history_im[1] = k_re * v_im - k_im * v_re;
  endtask

  task automatic check_weight();
    check("rd_idx", 64'(new_wu_idx), 64'(ref_wu_idx));
    check("wr_we", 64'(new_wr_we), 64'(ref_wr_we));
    if (!qualified || ref_wr_we) begin
      check("wr_widx", 64'(new_wr_widx), 64'(ref_wr_widx));
      check("wr_wdata", 64'(new_wr_wdata), 64'(ref_wr_wdata));
    end
    check("gate_en", 64'(u_new_weight.u_gate.en), 64'(u_ref_weight.u_gate.en));
    count_point(longint'(u_ref_weight.prod_re), clamp_shift(wu_sw, 42));
    count_point(longint'(u_ref_weight.prod_im), clamp_shift(wu_sw, 42));
    if (u_ref_weight.valid_pipe[3] && u_ref_weight.yr_pipe[3] && u_ref_weight.last_pipe[3]
        && !wu_restart && rst_n) begin
      yr_points += at_point(longint'(u_ref_weight.tot_re), 21);
      yr_points += at_point(longint'(u_ref_weight.tot_im), 21);
    end
  endtask

  // GAIN
  logic               gain_scan_en = 1'b0;
  logic               gain_restart = 1'b0;
  logic               gain_start = 1'b0;
  logic [15:0]        gain_rm = '0;
  logic signed [15:0] gain_sk = '0;
  logic [47:0]        rd_pim = '0;
  logic [4:0]         new_gain_idx, ref_gain_idx;
  logic               new_kap_we, ref_kap_we;
  logic [4:0]         new_kap_widx, ref_kap_widx;
  logic [47:0]        new_kap_wdata, ref_kap_wdata;

  rls_gain #(.TAPS(24)) u_new_gain (
    .clk(clk), .rst_n(rst_n), .scan_en(gain_scan_en), .restart(gain_restart), .start(gain_start),
    .rm(gain_rm), .sk(gain_sk), .rd_idx(new_gain_idx), .rd_pim(rd_pim), .kap_we(new_kap_we),
    .kap_widx(new_kap_widx), .kap_wdata(new_kap_wdata)
  );

  ref_rls_gain #(.TAPS(24)) u_ref_gain (
    .clk(clk), .rst_n(rst_n), .scan_en(gain_scan_en), .restart(gain_restart), .start(gain_start),
    .rm(gain_rm), .sk(gain_sk), .rd_idx(ref_gain_idx), .rd_pim(rd_pim), .kap_we(ref_kap_we),
    .kap_widx(ref_kap_widx), .kap_wdata(ref_kap_wdata)
  );

  int gain_flavor = 0;
  int gain_sweep = 0;
  int gain_aim_shift = 0;

  task automatic drive_gain();
    longint x, y, a_re, a_im;
    bit     idle = !u_ref_gain.active && u_ref_gain.valid_pipe == 0;

    gain_start = 1'b0;
    if ((idle && chance(20)) || chance(1)) begin
      gain_start = 1'b1;
      gain_flavor = $urandom_range(4, 0);
      if (no_aim && gain_flavor == 1)
        gain_flavor = 0;
      case (gain_flavor)
        1: begin
          gain_aim_shift = gain_aim_shift % 17 + 1;
          gain_sk = at_least(16'(gain_aim_shift), 17);
          gain_rm = chance(80) ? 16'(odd(17)) : 16'(odd(17 - 4) <<< $urandom_range(4, 1));
        end
        2: begin
          gain_sk = shift_value(-10, 20);
          gain_rm = chance(50) ? 16'(extreme(16)) : 16'hFFFF;
        end
        3: begin
          gain_sk = at_least(16'(gain_sweep - 10), 20);
          gain_sweep = (gain_sweep + 1) % 32;
          gain_rm = 16'($urandom);
        end
        default: begin
          gain_sk = shift_value(-10, 20);
          gain_rm = 16'(spread(17));
        end
      endcase
    end
    gain_restart = chance(1) && chance(50);
    if (chance(1))
      gain_scan_en = ~gain_scan_en;
    if (gain_flavor == 4 && chance(30))
      gain_rm = 16'(spread(17));

    rd_pim = {24'(spread(24)), 24'(spread(24))};
    case (gain_flavor)
      1: begin
        if (aim_given(clamp_shift(gain_sk, 17), longint'(gain_rm), 0, 24, 1, x, y)) begin
          a_re = x;
          aimed++;
        end else begin
          a_re = spread(24);
          aim_misses++;
        end
        a_im = aim_given(clamp_shift(gain_sk, 17), longint'(gain_rm), 0, 24, 1, x, y) ? x : spread(24);
        rd_pim = {24'(a_im), 24'(a_re)};
      end
      2: begin
        extremes++;
        a_re = extreme(24);
        a_im = chance(50) ? a_re : extreme(24);
        rd_pim = {24'(a_im), 24'(a_re)};
        corners += rd_pim == 48'h800000_800000 && gain_rm == 16'hFFFF;
      end
      default: ;
    endcase
  endtask

  task automatic check_gain();
    check("rd_idx", 64'(new_gain_idx), 64'(ref_gain_idx));
    check("kap_we", 64'(new_kap_we), 64'(ref_kap_we));
    if (!qualified || ref_kap_we) begin
      check("kap_widx", 64'(new_kap_widx), 64'(ref_kap_widx));
      check("kap_wdata", 64'(new_kap_wdata), 64'(ref_kap_wdata));
    end
    check("gate_en", 64'(u_new_gain.u_gate.en), 64'(u_ref_gain.u_gate.en));
    count_point(longint'(u_ref_gain.p_re), clamp_shift(gain_sk, 17));
    count_point(longint'(u_ref_gain.p_im), clamp_shift(gain_sk, 17));
  endtask

  // RECIPROCAL
  logic               recip_scan_en = 1'b0;
  logic               recip_restart = 1'b0;
  logic               recip_start = 1'b0;
  logic signed [40:0] q_sum = '0;
  logic signed [15:0] e_exp = '0;
  logic [3:0]         recip_m = '0;
  logic               new_done, ref_done;
  logic [15:0]        new_rm, ref_rm;
  logic [7:0]         new_er, ref_er;

  rls_recip u_new_recip (
    .clk(clk), .rst_n(rst_n), .scan_en(recip_scan_en), .restart(recip_restart), .start(recip_start),
    .q_sum(q_sum), .e_exp(e_exp), .m(recip_m), .done(new_done), .rm(new_rm), .er(new_er)
  );

  ref_rls_recip u_ref_recip (
    .clk(clk), .rst_n(rst_n), .scan_en(recip_scan_en), .restart(recip_restart), .start(recip_start),
    .q_sum(q_sum), .e_exp(e_exp), .m(recip_m), .done(ref_done), .rm(ref_rm), .er(ref_er)
  );

  // Newton's steps as the RTL forms them, to find the mantissas whose sums
  // lie near a rounding point (within one weight of the high half).
  int     near_points [$];
  bit     am_seen [65536];
  bit     lead_seen [65];
  int     recip_armed = 0;      // start follows in the next cycle, E is set now
  int     lead_sweep = 0;
  int     am_sweep = 0;
  longint clamp_starts [3] = '{0, 0, 0};

  function automatic logic [16:0] seed_entry(int k);
    return 17'((2**25 + 129 + 2 * k) / (258 + 4 * k));
  endfunction

  function automatic bit near_point(int am);
    logic [17:0] x = 18'(seed_entry((am >> 9) & 63));
    logic [33:0] prod_t;
    logic [33:0] residue;
    logic [52:0] sum;
    bit          near = 0;
    for (int step = 0; step < 2; step++) begin
      prod_t = 34'(35'(x) * 35'(am));
      residue = (34'd1 << 33) - prod_t;
      sum = (53'(35'(x) * 35'(residue[33:17])) << 17) + 53'(35'(x) * 35'(residue[16:0])) + (53'd1 << 31);
      if (sum[31:0] < 32'h2_0000 || sum[31:0] > 32'hFFFD_FFFF)
        near = 1;
      x = 18'(sum >> 32);
    end
    return near;
  endfunction

  // Q and E that give af a leading one at lead and the mantissa am there
  task automatic set_alpha(int lead, int am);
    logic [63:0] af;
    int          shift;
    recip_m = chance(80) ? 4'd0 : 4'($urandom);
    if (lead >= 64) begin
      q_sum = chance(50) ? '0 : 41'(-spread(40) - 1);
      e_exp = 16'($urandom_range(100, 0) - 80);
      return;
    end
    case ($urandom_range(4, 0))
      0: af = '0;
      1: af = '1;
      default: af = random64();
    endcase
    af = af & ((64'd1 << lead) - 1);
    af[lead] = 1'b1;
    if (lead >= 15) begin
      af = af & ~(64'hFFFF << (lead - 15));
      af = af | (64'(am) << (lead - 15));
    end
    if (lead <= 39) begin
      shift = (chance(30) && lead < 39) ? $urandom_range(39 - lead, 1) : 0;
      q_sum = 41'(af << shift);
      e_exp = 16'(-54 - shift);
    end else begin
      shift = lead - 39;
      q_sum = 41'(af >> shift);
      e_exp = 16'(shift - 54);
    end
  endtask

  task automatic drive_recip();
    bit idle = !u_ref_recip.af_valid && u_ref_recip.phase == 0 && !u_ref_recip.done;
    int                 lead;
    int                 am;
    logic signed [15:0] q_shift;

    recip_start = 1'b0;
    recip_restart = !sweep_only && chance(1) && chance(50);
    if (!sweep_only && chance(1))
      recip_scan_en = ~recip_scan_en;

    if (recip_armed > 0) begin
      recip_start = 1'b1;
      recip_armed = 0;
      if (chance(5))
        e_exp = 16'($urandom);
      return;
    end

    // lambda is left out of af here, so that every mantissa is reached exactly
    if (sweep_only) begin
      if (idle) begin
        am = (am_sweep == 32768) ? 0 : 32768 + am_sweep;
        am_sweep = (am_sweep + 1) % 32769;
        set_alpha((am == 0) ? $urandom_range(14, 0) : $urandom_range(63, 15), am);
        recip_m = 4'd0;
        recip_armed = 1;
      end
      return;
    end

    if (!(idle && chance(40)) && !chance(3)) begin
      if (chance(10))
        e_exp = 16'($urandom);
      return;
    end

    case ($urandom_range(9, 0))
      // leading one at every position in turn, and af = 0
      0, 1: begin
        lead = lead_sweep;
        lead_sweep = (lead_sweep + 1) % 65;
        set_alpha(lead, chance(50) ? (chance(50) ? 32768 : 65535) : 32768 + $urandom_range(32767, 0));
      end
      // every mantissa in turn
      2, 3: begin
        am = (am_sweep == 32768) ? 0 : 32768 + am_sweep;
        am_sweep = (am_sweep + 1) % 32769;
        set_alpha((am == 0) ? $urandom_range(14, 0) : $urandom_range(63, 15), am);
      end
      // mantissas whose Newton sums lie near a rounding point
      4, 5: begin
        if (no_aim)
          am = 32768 + $urandom_range(32767, 0);
        else
          am = near_points[$urandom_range(near_points.size() - 1, 0)];
        set_alpha($urandom_range(63, 15), am);
        aimed++;
      end
      // E at and past both clamps of q_shift, and below -64
      6, 7: begin
        extremes++;
        q_sum = chance(20) ? 41'(spread(41)) : 41'({1'b0, 40'(random64())} >> $urandom_range(20, 0));
        recip_m = 4'($urandom);
        case ($urandom_range(4, 0))
          0: e_exp = 16'($urandom_range(70, 60) - 54);
          1: e_exp = 16'($urandom_range(45, 37) * -1 - 54);
          2: e_exp = 16'($urandom_range(200, 60) * -1 - 54);
          3: e_exp = chance(50) ? 16'h8000 : 16'h7FFF;
          default: e_exp = 16'($urandom);
        endcase
      end
      default: begin
        q_sum = 41'(spread(41));
        e_exp = chance(80) ? 16'($urandom_range(150, 0) - 120) : 16'($urandom);
        recip_m = 4'($urandom);
      end
    endcase

    q_shift = e_exp + 16'sd54;
    if (q_shift >= 16'sd64)
      clamp_starts[0]++;
    if (q_shift <= -16'sd41)
      clamp_starts[1]++;
    if (q_shift < -16'sd64)
      clamp_starts[2]++;
    recip_armed = 1;
  endtask

  task automatic check_recip();
    check("done", 64'(new_done), 64'(ref_done));
    if (!qualified || ref_done) begin
      check("rm", 64'(new_rm), 64'(ref_rm));
      check("er", 64'(new_er), 64'(ref_er));
    end
    check("gate_en", 64'(u_new_recip.u_gate.en), 64'(u_ref_recip.u_gate.en));
    if (u_ref_recip.af_valid && rst_n) begin
      am_seen[int'(u_ref_recip.am_next)] = 1;
      lead_seen[(u_ref_recip.af == 0) ? 64 : int'(u_ref_recip.lead_af)] = 1;
    end
    if (u_ref_recip.phase[2]) begin
      if (u_ref_recip.newton_sum[31:0] < 32'h2_0000 || u_ref_recip.newton_sum[31:0] > 32'hFFFD_FFFF)
        points++;
    end
  endtask

  // ROUNDING SHIFT
  // Every parameter set that release 1.4 uses, on its own
  logic signed [50:0] shift_x0 = '0;
  logic signed [36:0] shift_x1 = '0;
  logic signed [40:0] shift_x2 = '0;
  logic signed [41:0] shift_x3 = '0;
  logic signed [15:0] shift_s [4] = '{default: '0};
  logic signed [25:0] new_y0, ref_y0;
  logic signed [23:0] new_y1, ref_y1;
  logic signed [23:0] new_y2, ref_y2;
  logic signed [25:0] new_y3, ref_y3;

  rls_shift_round #(.IW(51), .OW(26), .SW(16)) u_new_shift0 (.x(shift_x0), .s(shift_s[0]), .y(new_y0));
  ref_rls_shift_round #(.IW(51), .OW(26), .SW(16)) u_ref_shift0 (.x(shift_x0), .s(shift_s[0]), .y(ref_y0));
  rls_shift_round #(.IW(37), .OW(24), .SW(16), .MAX_RIGHT(9), .MAX_LEFT(7)) u_new_shift1 (
    .x(shift_x1), .s(shift_s[1]), .y(new_y1));
  ref_rls_shift_round #(.IW(37), .OW(24), .SW(16), .MAX_RIGHT(9), .MAX_LEFT(7)) u_ref_shift1 (
    .x(shift_x1), .s(shift_s[1]), .y(ref_y1));
  rls_shift_round #(.IW(41), .OW(24), .SW(16), .MAX_RIGHT(17), .MAX_LEFT(7)) u_new_shift2 (
    .x(shift_x2), .s(shift_s[2]), .y(new_y2));
  ref_rls_shift_round #(.IW(41), .OW(24), .SW(16), .MAX_RIGHT(17), .MAX_LEFT(7)) u_ref_shift2 (
    .x(shift_x2), .s(shift_s[2]), .y(ref_y2));
  rls_shift_round #(.IW(42), .OW(26), .SW(16)) u_new_shift3 (.x(shift_x3), .s(shift_s[3]), .y(new_y3));
  ref_rls_shift_round #(.IW(42), .OW(26), .SW(16)) u_ref_shift3 (.x(shift_x3), .s(shift_s[3]), .y(ref_y3));

  // Input of width iw for shift s with output width ow: random, at a
  // rounding point, or next to the saturation limit.
  function automatic longint shift_input(int iw, int ow, int s);
    longint value;
    int     right = (s > iw) ? iw : s;
    int     left = (s < 1) ? -s : 0;
    case ($urandom_range(3, 0))
      0: value = random64();
      1: value = spread(iw);
      2: begin
        if (right < 1 || right > iw - 2)
          return spread(iw);
        aimed++;
        return (spread(iw - right) <<< right) + boundary(right);
      end
      default: begin
        extremes++;
        value = chance(50) ? (longint'(1) <<< (ow - 1)) : -(longint'(1) <<< (ow - 1));
        value = value + $urandom_range(2, 0) - 1;
        if (left > 0)
          value = value >>> ((left > ow) ? ow : left);
        else if (right > 0 && right + ow < 62)
          value = (value <<< right) + boundary(right);
      end
    endcase
    return (value <<< (64 - iw)) >>> (64 - iw);
  endfunction

  task automatic drive_shift();
    shift_s[0] = shift_value(-30, 55);
    shift_s[1] = shift_value(-10, 12);
    shift_s[2] = shift_value(-10, 20);
    shift_s[3] = shift_value(-30, 46);
    shift_x0 = 51'(shift_input(51, 26, int'(shift_s[0])));
    shift_x1 = 37'(shift_input(37, 24, int'(shift_s[1])));
    shift_x2 = 41'(shift_input(41, 24, int'(shift_s[2])));
    shift_x3 = 42'(shift_input(42, 26, int'(shift_s[3])));
  endtask

  task automatic check_shift();
    check("y_51_26", 64'(new_y0), 64'(ref_y0));
    check("y_37_24", 64'(new_y1), 64'(ref_y1));
    check("y_41_24", 64'(new_y2), 64'(ref_y2));
    check("y_42_26", 64'(new_y3), 64'(ref_y3));
    count_point(longint'(shift_x0), clamp_shift(shift_s[0], 51));
    count_point(longint'(shift_x3), clamp_shift(shift_s[3], 42));
  endtask

  // RESETS
  // Both copies start from reset together, and a short reset now and then
  // finds them mid-stream.
  int reset_left = 3;

  task automatic drive_reset();
    if (reset_left == 0 && cycle > 8 && !sweep_only && $urandom_range(4999, 0) == 0)
      reset_left = $urandom_range(3, 1);
    if (reset_left > 0) begin
      if (rst_n)
        resets++;
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  // RUN
  initial begin
    void'($value$plusargs("unit=%s", unit));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    qualified = $test$plusargs("qualified");
    sweep_only = $test$plusargs("sweep_only");
    void'($value$plusargs("min_shift=%d", min_shift));
    no_aim = $test$plusargs("no_aim");
    void'($urandom(seed));
    am_sweep = (seed * 7919) % 32769;
    if (unit != "lane" && unit != "weight" && unit != "gain" && unit != "recip" && unit != "shift")
      $fatal(1, "unknown unit %s", unit);

    if (unit == "recip") begin
      for (int am = 32768; am < 65536; am++) begin
        if (near_point(am))
          near_points.push_back(am);
      end
      if (near_points.size() == 0)
        $fatal(1, "no mantissa near a rounding point");
    end

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      drive_reset();
      case (unit)
        "lane":   drive_lane();
        "weight": drive_weight();
        "gain":   drive_gain();
        "recip":  drive_recip();
        default:  drive_shift();
      endcase
      #(PERIOD / 2);
      case (unit)
        "lane":   check_lane();
        "weight": check_weight();
        "gain":   check_gain();
        "recip":  check_recip();
        default:  check_shift();
      endcase
    end

    // SUMMARY
    $display("activity: aimed %0d, aim misses %0d, full scale %0d, all operands at the limit %0d, resets %0d",
             aimed, aim_misses, extremes, corners, resets);
    case (unit)
      "weight": $display("rounding points: step %0d at %0d shifts, error %0d", points, shifts_with_points(), yr_points);
      "recip": begin
        int ams = 0;
        int leads = 0;
        foreach (am_seen[k])
          ams += am_seen[k];
        foreach (lead_seen[k])
          leads += lead_seen[k];
        $display("rounding points: Newton sums %0d; mantissas %0d of 32769, leading-one positions %0d of 65",
                 points, ams, leads);
        $display("q_shift: %0d starts at 64 or more, %0d at -41 or less, %0d below -64",
                 clamp_starts[0], clamp_starts[1], clamp_starts[2]);
      end
      default: $display("rounding points: %0d at %0d shifts", points, shifts_with_points());
    endcase
    $display("cycles %0d, mismatches 0", cycles);
    $display("UNIT LOCKSTEP PASS unit %s seed %0d cycles %0d", unit, seed, cycles);
    $finish;
  end

endmodule
