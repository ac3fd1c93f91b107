// Unit testbench of eq_channel against the reference model's vectors.
`timescale 1ns / 1ps

module eq_unit_tb;

  parameter int TAPS = 12;

  localparam int LANES       = (TAPS + 5) / 6;
  localparam int LATENCY_Y   = 11;            // V to y_valid
  localparam int WEIGHTS_AT  = 22;            // V to weights holding the symbol's update
  localparam int MAX_LOOP    = 15;
  localparam int VISIBLE     = 15;
  localparam int MAX_CYCLES  = 8192;
  localparam int MAX_SYMBOLS = 1024;
  localparam int MAX_COPIES  = 32;
  localparam int MAX_SLICES  = 16384;

  // VECTORS
  logic [63:0] stim        [MAX_CYCLES];
  logic [23:0] expect_y    [MAX_SYMBOLS];
  logic [47:0] expect_w    [MAX_SYMBOLS*TAPS];
  logic [47:0] copy_vector [MAX_COPIES*TAPS];
  logic [79:0] slice_case  [MAX_SLICES];
  logic [31:0] counts      [4];

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 smp_valid = 1'b0;
  logic                 smp_pair = 1'b0;
  logic [9:0]           smp_i = '0;
  logic [9:0]           smp_q = '0;
  logic [3:0]           order = '0;
  logic [4:0]           mu_shift = '0;
  logic                 lms_en = 1'b0;
  logic                 dec_pilot = 1'b0;
  logic [11:0]          pilot_i = '0;
  logic [11:0]          pilot_q = '0;
  logic                 copy_en = 1'b0;
  logic                 copy_rd;
  logic [2:0]           copy_group;
  logic [LANES*48-1:0]  copy_data = '0;
  logic                 y_valid;
  logic [11:0]          y_i;
  logic [11:0]          y_q;

  int cycle = -1;
  int errors = 0;
  bit running = 1'b0;

  always #3.333 clk = ~clk;

  eq_channel #(.TAPS(TAPS)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .smp_valid  (smp_valid),
    .smp_pair   (smp_pair),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .order      (order),
    .mu_shift   (mu_shift),
    .lms_en     (lms_en),
    .dec_pilot  (dec_pilot),
    .pilot_i    (pilot_i),
    .pilot_q    (pilot_q),
    .copy_en    (copy_en),
    .copy_rd    (copy_rd),
    .copy_group (copy_group),
    .copy_data  (copy_data),
    .y_valid    (y_valid),
    .y_i        (y_i),
    .y_q        (y_q)
  );

  // WEIGHT PROBES
  logic [47:0] weight_now [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_probe
    assign weight_now[t] = dut.u_weights.g_tap[t].weight;
  end

  // STIMULUS
  int symbol_count = 0;
  int v_cycle   [MAX_SYMBOLS];
  bit updates   [MAX_SYMBOLS];

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "tb/unit/vectors";
    $readmemh({folder, "/eq_counts.hex"}, counts);
    $readmemh({folder, "/eq_stim.hex"}, stim, 0, counts[0] - 1);
    $readmemh({folder, "/eq_symbols.hex"}, expect_y, 0, counts[1] - 1);
    $readmemh({folder, "/eq_weights.hex"}, expect_w, 0, counts[1] * TAPS - 1);
    $readmemh({folder, "/eq_copies.hex"}, copy_vector, 0, (counts[2] > 0 ? counts[2] * TAPS : 1) - 1);
    $readmemh({folder, "/eq_slicer.hex"}, slice_case, 0, counts[3] - 1);

    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    running = 1'b1;

    for (int c = 0; c < int'(counts[0]); c++) begin
      @(posedge clk);
      #1;
      cycle     = c;
      smp_valid = stim[c][0];
      smp_pair  = stim[c][1];
      smp_i     = stim[c][11:2];
      smp_q     = stim[c][21:12];
      order     = stim[c][25:22];
      mu_shift  = stim[c][30:26];
      lms_en    = stim[c][31];
      dec_pilot = stim[c][32];
      pilot_i   = stim[c][44:33];
      pilot_q   = stim[c][56:45];
      copy_en   = stim[c][57];
      if (smp_pair) begin
        v_cycle[symbol_count] = c;
        updates[symbol_count] = copy_en | lms_en;
        symbol_count++;
      end
    end
    @(posedge clk);
    #1;
    smp_valid = 1'b0;
    smp_pair  = 1'b0;

    // the standalone slicer check may still be running
    for (int wait_cycles = 0; wait_cycles < MAX_SLICES; wait_cycles++) begin
      if (slice_checked >= int'(counts[3]))
        break;
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    running = 1'b0;
    finish_test();
  end

  // COPY SOURCE
  // Registered one cycle after copy_rd, like the RLS vector file.
  int copy_index = 0;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (copy_rd && 6*l + int'(copy_group) < TAPS)
        copy_data[48*l +: 48] <= copy_vector[copy_index*TAPS + 6*l + int'(copy_group)];
      else
        copy_data[48*l +: 48] <= 48'({$urandom, $urandom});
    end
    if (copy_rd && copy_group == 3'd5)
      copy_index <= copy_index + 1;
  end

  // COPY AGAINST LMS WRITE
  // The channel never issues both writes for one symbol, so the LMS write
  // enable is forced during the second copy to see the copy win.
  int copies_written = 0;
  int forced_writes = 0;

  always @(negedge clk) begin
    if (dut.copy_we && copies_written == 1) begin
      force dut.lms_we = 1'b1;
      forced_writes++;
    end else begin
      release dut.lms_we;
    end
    if (dut.copy_we && dut.wr_group == 3'd5)
      copies_written++;
  end

  // OUTPUT AND WEIGHT CHECKS
  int y_seen = 0;
  int weights_checked = 0;

  always @(negedge clk) begin
    if (running) begin
      if (y_valid) begin
        if (y_seen >= symbol_count) begin
          $display("ERROR cycle %0d: y_valid without a symbol", cycle);
          errors++;
        end else begin
          if (cycle != v_cycle[y_seen] + LATENCY_Y) begin
            $display("ERROR symbol %0d: y_valid in cycle %0d, expected V+%0d = %0d",
                     y_seen, cycle, LATENCY_Y, v_cycle[y_seen] + LATENCY_Y);
            errors++;
          end
          if ({y_q, y_i} !== expect_y[y_seen]) begin
            $display("ERROR symbol %0d (V=%0d): y = (%0d, %0d), expected (%0d, %0d)", y_seen,
                     v_cycle[y_seen], $signed(y_i), $signed(y_q),
                     $signed(expect_y[y_seen][11:0]), $signed(expect_y[y_seen][23:12]));
            errors++;
          end
          y_seen++;
        end
      end

      for (int n = weights_checked; n < symbol_count; n++) begin
        if (cycle == v_cycle[n] + WEIGHTS_AT) begin
          for (int t = 0; t < TAPS; t++) begin
            if (weight_now[t] !== expect_w[n*TAPS + t]) begin
              $display("ERROR symbol %0d (V=%0d): weight %0d = (%0d, %0d), expected (%0d, %0d)",
                       n, v_cycle[n], t, $signed(weight_now[t][23:0]), $signed(weight_now[t][47:24]),
                       $signed(expect_w[n*TAPS + t][23:0]), $signed(expect_w[n*TAPS + t][47:24]));
              errors++;
            end
          end
          weights_checked = n + 1;
        end
      end
    end
  end

  // LMS LOOP AND UPDATE VISIBILITY
  // Symbols pass each pipeline stage in order, so a count of group-0 events
  // at a stage names the symbol that occupies it.
  int product_cycle [MAX_SYMBOLS];
  int write_cycle   [MAX_SYMBOLS][6];
  int products = 0;
  int slots = 0;
  int reads = 0;
  int loop_max = 0;
  int loop_min = 1000;
  int near_edge [2];

  initial begin
    for (int n = 0; n < MAX_SYMBOLS; n++)
      for (int g = 0; g < 6; g++)
        write_cycle[n][g] = -1;
    near_edge[0] = 0;
    near_edge[1] = 0;
  end

  always @(negedge clk) begin
    if (running) begin
      if (dut.u_fir.coef_valid && dut.u_fir.coef_group == 3'd5) begin
        product_cycle[products] = cycle;
        products++;
      end

      if (dut.u_lms.step_valid) begin
        int n;
        int g;
        if (dut.u_lms.step_group == 3'd0)
          slots++;
        n = slots - 1;
        g = int'(dut.u_lms.step_group);
        if (dut.u_lms.lms_we || dut.u_lms.copy_we) begin
          if (!updates[n]) begin
            $display("ERROR cycle %0d: symbol %0d writes weights without an update", cycle, n);
            errors++;
          end
          write_cycle[n][g] = cycle;
          if (g == 5) begin
            int loop;
            loop = cycle - product_cycle[n];
            loop_max = loop > loop_max ? loop : loop_max;
            loop_min = loop < loop_min ? loop : loop_min;
            assert (loop <= MAX_LOOP)
              else begin
                $display("ERROR symbol %0d: LMS loop of %0d cycles", n, loop);
                errors++;
              end
          end
        end else if (updates[n]) begin
          $display("ERROR cycle %0d: symbol %0d misses its weight write", cycle, n);
          errors++;
        end
      end

      if (dut.fir_read) begin
        int m;
        int g;
        if (dut.fir_group == 3'd0)
          reads++;
        m = reads - 1;
        g = int'(dut.fir_group);
        for (int n = (m > 3 ? m - 3 : 0); n < m; n++) begin
          if (updates[n]) begin
            bit seen;
            bit expected;
            seen = write_cycle[n][g] >= 0 && write_cycle[n][g] < cycle;
            expected = v_cycle[m] - v_cycle[n] >= VISIBLE;
            if (g == 0 && v_cycle[m] - v_cycle[n] inside {VISIBLE - 1, VISIBLE})
              near_edge[v_cycle[m] - v_cycle[n] - VISIBLE + 1]++;
            assert (seen == expected)
              else begin
                $display("ERROR symbol %0d group %0d: update of symbol %0d seen=%0d, V_m - V_n = %0d",
                         m, g, n, seen, v_cycle[m] - v_cycle[n]);
                errors++;
              end
          end
        end
      end
    end
  end

  // SLICER ON ITS OWN
  logic        slice_valid = 1'b0;
  logic [11:0] slice_y_i = '0;
  logic [11:0] slice_y_q = '0;
  logic [3:0]  slice_order = '0;
  logic        slice_pilot = 1'b0;
  logic [11:0] slice_pilot_i = '0;
  logic [11:0] slice_pilot_q = '0;
  logic        slice_d_valid;
  logic [11:0] slice_d_i;
  logic [11:0] slice_d_q;
  int          slice_sent = 0;
  int          slice_checked = 0;

  eq_slicer u_slicer_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (slice_valid),
    .y_i       (slice_y_i),
    .y_q       (slice_y_q),
    .order     (slice_order),
    .dec_pilot (slice_pilot),
    .pilot_i   (slice_pilot_i),
    .pilot_q   (slice_pilot_q),
    .d_valid   (slice_d_valid),
    .d_i       (slice_d_i),
    .d_q       (slice_d_q)
  );

  always @(posedge clk) begin
    if (running && slice_sent < int'(counts[3])) begin
      slice_valid   <= 1'b1;
      slice_y_i     <= slice_case[slice_sent][11:0];
      slice_y_q     <= slice_case[slice_sent][23:12];
      slice_order   <= slice_case[slice_sent][27:24];
      slice_pilot   <= slice_case[slice_sent][28];
      slice_pilot_i <= slice_case[slice_sent][40:29];
      slice_pilot_q <= slice_case[slice_sent][52:41];
      slice_sent    <= slice_sent + 1;
    end else begin
      slice_valid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (slice_d_valid) begin
      logic [79:0] expected;
      expected = slice_case[slice_checked];
      if (slice_d_i !== expected[64:53] || slice_d_q !== expected[76:65]) begin
        $display("ERROR slicer order %0d y (%0d, %0d): d (%0d, %0d), expected (%0d, %0d)",
                 expected[27:24], $signed(expected[11:0]), $signed(expected[23:12]),
                 $signed(slice_d_i), $signed(slice_d_q),
                 $signed(expected[64:53]), $signed(expected[76:65]));
        errors++;
      end
      slice_checked++;
    end
  end

  // SUMMARY
  task automatic finish_test();
    if (y_seen != int'(counts[1])) begin
      $display("ERROR: %0d of %0d symbols came out", y_seen, counts[1]);
      errors++;
    end
    if (weights_checked != int'(counts[1])) begin
      $display("ERROR: weights checked after %0d of %0d symbols", weights_checked, counts[1]);
      errors++;
    end
    if (slice_checked != int'(counts[3])) begin
      $display("ERROR: %0d of %0d slicer vectors checked", slice_checked, counts[3]);
      errors++;
    end
    if (copy_index != int'(counts[2])) begin
      $display("ERROR: %0d of %0d copies read", copy_index, counts[2]);
      errors++;
    end
    if (forced_writes != 6) begin
      $display("ERROR: %0d LMS writes forced against a copy, expected 6", forced_writes);
      errors++;
    end
    if (near_edge[0] == 0 || near_edge[1] == 0) begin
      $display("ERROR: V_m - V_n of 14 (%0d) or 15 (%0d) never met", near_edge[0], near_edge[1]);
      errors++;
    end
    $display("TAPS %0d: %0d symbols, %0d copies, %0d slicer vectors, LMS loop %0d to %0d cycles",
             TAPS, y_seen, copy_index, slice_checked, loop_min, loop_max);
    $display("update pairs at V_m - V_n = 14: %0d, = 15: %0d", near_edge[0], near_edge[1]);
    if (errors == 0) begin
      $display("eq_unit_tb PASS");
      $finish;
    end else begin
      $display("eq_unit_tb FAIL (%0d errors)", errors);
      $fatal(1, "eq_unit_tb failed");
    end
  endtask

endmodule
