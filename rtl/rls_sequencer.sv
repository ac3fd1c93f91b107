// RLS pass sequencer: blocks, passes, window loads and the block exponent.
module rls_sequencer #(
  parameter int TAPS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               train_start,
  input  logic               train_abort,
  input  logic [3:0]         lambda_m,
  input  logic [4:0]         delta_exp,
  input  logic [1:0]         blocks,
  output logic               busy,
  output logic [3:0]         m,

  // capture
  input  logic               block_done,
  input  logic [1:0]         head_ready,
  output logic               buffer_free,
  output logic               free_buf,
  output logic               cap_rd_req,
  output logic               cap_rd_buf,
  output logic [7:0]         cap_rd_idx,
  input  logic               cap_rd_grant,
  output logic               win_req,      // granted request, data two cycles later
  output logic [4:0]         win_slot,

  // pass control
  output logic               rd_en,
  output logic [7:0]         rd_addr,
  output logic [2:0]         lane_valid,
  output logic [14:0]        lane_row,
  output logic [14:0]        lane_col,
  output logic [2:0]         lane_diag,
  output logic               pass_ro,
  output logic               pass_ident,
  output logic               pass_par,
  output logic               form_pim,
  output logic               first_read,
  output logic               waiting,
  output logic               win_shift,
  output logic               copy_pim,
  output logic               wr_start,
  output logic               yr_start,
  output logic               wr_clear,
  output logic [5:0]         pilot_idx,
  output logic               train_done,

  // scalars
  input  logic [23:0]        pm_mag,
  input  logic               pm_mag_valid,
  input  logic               recip_done,
  input  logic signed [7:0]  er,
  input  logic signed [15:0] sk,
  output logic signed [4:0]  n,
  output logic signed [15:0] e_exp,
  output logic signed [15:0] sc,
  output logic signed [15:0] sw
);

  localparam int NC   = (TAPS * TAPS + 2) / 3;

  localparam int UPD  = NC + 26;
  localparam int LAST = 64;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  state_t     state;
  logic [7:0] tick;
  logic [6:0] pass_num;
  logic [2:0] block;
  logic [2:0] nblocks;
  logic [2:0] pending;
  logic [1:0] done_pipe;

  // CONFIGURATION
  logic [3:0] m_start;
  logic [4:0] delta_low;
  logic [4:0] delta_start;

  assign m_start = (lambda_m < 4'd4) ? 4'd4 : (lambda_m > 4'd12) ? 4'd12 : lambda_m;

  // DELTA_EXP below delta_low acts as delta_low, so that the unexcited
  // directions of P, which grow by 1/lambda each update, stay within the
  // 24-bit mantissa over the training.
  always_comb begin
    case ({m_start, blocks})
      {4'd4, 2'd0}: delta_low = 5'd12;
      {4'd4, 2'd1}: delta_low = 5'd18;
      {4'd4, 2'd2}: delta_low = 5'd24;
      {4'd4, 2'd3}: delta_low = 5'd30;
      {4'd5, 2'd1}: delta_low = 5'd13;
      {4'd5, 2'd2}: delta_low = 5'd16;
      {4'd5, 2'd3}: delta_low = 5'd19;
      {4'd6, 2'd1}: delta_low = 5'd11;
      {4'd6, 2'd2}: delta_low = 5'd13;
      {4'd6, 2'd3}: delta_low = 5'd14;
      {4'd7, 2'd1}: delta_low = 5'd11;
      {4'd7, 2'd2}: delta_low = 5'd12;
      {4'd7, 2'd3}: delta_low = 5'd12;
      {4'd8, 2'd2}: delta_low = 5'd12;
      {4'd8, 2'd3}: delta_low = 5'd12;
      default:      delta_low = (m_start < 4'd8) ? 5'd10 : 5'd11;
    endcase
  end

  assign delta_start = (delta_exp < delta_low) ? delta_low : delta_exp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m       <= 4'd4;
      nblocks <= 3'd1;
    end else if (train_start) begin
      m       <= m_start;
      nblocks <= 3'(blocks) + 3'd1;
    end
  end

  // BLOCK READY AT C + 4
  logic ready_next;
  logic start_block;
  logic pass_end;
  logic block_end;

  assign ready_next  = (pending != 3'd0) | done_pipe[1];
  assign pass_end    = (state == RUN) && (int'(tick) == UPD - 1);
  assign block_end   = pass_end && (int'(pass_num) == LAST);
  assign start_block = ((state == WAIT) || (block_end && (block + 3'd1 != nblocks))) && ready_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pipe <= '0;
      pending   <= '0;
    end else if (train_start || train_abort) begin
      done_pipe <= '0;
      pending   <= '0;
    end else begin
      done_pipe <= {done_pipe[0], block_done};
      pending   <= pending + 3'(done_pipe[1]) - 3'(start_block);
    end
  end

  // PASS STATE
  logic [7:0] tick_next;
  logic       run_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      tick        <= '0;
      pass_num    <= '0;
      block       <= '0;
      busy        <= 1'b0;
      pass_par    <= 1'b0;
      pass_ident  <= 1'b0;
      buffer_free <= 1'b0;
      free_buf    <= 1'b0;
      train_done  <= 1'b0;
    end else begin
      buffer_free <= 1'b0;
      train_done  <= 1'b0;
      if (train_done) begin
        busy <= 1'b0;
      end
      if (train_abort) begin
        state <= IDLE;
        busy  <= 1'b0;
      end else if (train_start) begin
        state      <= WAIT;
        busy       <= 1'b1;
        block      <= '0;
        pass_par   <= 1'b0;
        pass_ident <= 1'b1;
      end else begin
        case (state)
          WAIT: begin
            if (start_block) begin
              state    <= RUN;
              tick     <= '0;
              pass_num <= '0;
            end
          end
          RUN: begin
            tick <= tick + 8'd1;
            if (pass_end) begin
              tick <= '0;
              if (pass_num != 7'd0) begin
                pass_par   <= ~pass_par;
                pass_ident <= 1'b0;
              end
              if (block_end) begin
                buffer_free <= 1'b1;
                free_buf    <= block[0];
                block       <= block + 3'd1;
                pass_num    <= '0;
                if (block + 3'd1 == nblocks) begin
                  state      <= IDLE;
                  train_done <= 1'b1;
                end else if (!start_block) begin
                  state <= WAIT;
                end
              end else begin
                pass_num <= pass_num + 7'd1;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // The weights of the last training stay until the new training's first
  // pass, because a handover copy may still be reading them when a new
  // training starts at V_m.
  assign wr_clear  = (state == WAIT) && (block == 3'd0) && start_block && !train_start && !train_abort;

  assign pass_ro   = (pass_num == 7'd0);
  assign form_pim  = (int'(pass_num) != LAST);
  assign pilot_idx = pass_num[5:0];
  assign waiting   = (state == WAIT) | train_start;

  // MATRIX READS
  // The read enable and lane indices are registered from the next tick, so
  // that the macro inputs come straight from flops.
  assign run_next  = (state == RUN && !pass_end) || start_block || (pass_end && !block_end);
  assign tick_next = (pass_end || start_block) ? 8'd0 : tick + 8'd1;

  logic [4:0] row [3];
  logic [4:0] col [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en      <= 1'b0;
      rd_addr    <= '0;
      first_read <= 1'b0;
      for (int l = 0; l < 3; l++) begin
        row[l] <= '0;
        col[l] <= '0;
      end
    end else begin
      rd_en      <= run_next && !train_start && !train_abort && (int'(tick_next) < NC);
      rd_addr    <= tick_next;
      first_read <= run_next && !train_start && !train_abort && (tick_next == 8'd0);
      for (int l = 0; l < 3; l++) begin
        if (tick_next == 8'd0) begin
          row[l] <= '0;
          col[l] <= 5'(l);
        end else if (int'(col[l]) + 3 >= TAPS) begin
          row[l] <= row[l] + 5'd1;
          col[l] <= 5'(int'(col[l]) + 3 - TAPS);
        end else begin
          col[l] <= col[l] + 5'd3;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      lane_valid[l]      = rd_en && (int'(row[l]) < TAPS);
      lane_row[5*l +: 5] = row[l];
      lane_col[5*l +: 5] = col[l];
      lane_diag[l]       = (row[l] == col[l]);
    end
  end

  // PASS EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_shift <= 1'b0;
      copy_pim  <= 1'b0;
      wr_start  <= 1'b0;
      yr_start  <= 1'b0;
    end else begin
      win_shift <= (state == RUN) && !train_abort && (int'(tick_next) == NC + 13) && (int'(pass_num) <= LAST - 2);
      copy_pim  <= (state == RUN) && !train_abort && (int'(tick_next) == UPD - 1);
      wr_start  <= (state == RUN) && !train_abort && (int'(tick_next) == TAPS) && !pass_ro;
      yr_start  <= (state == RUN) && !train_abort && (int'(tick_next) == 2 * TAPS + 8) && form_pim;
    end
  end

  // WINDOW LOADS
  // A block's first window is loaded while the engine waits for it or runs
  // the last update of the block before, which reads no regressor.
  logic       ld_active;
  logic [4:0] ld_slot;
  logic [6:0] ld_pair;
  logic [2:0] loaded;
  logic       load_block;
  logic       fetch_pair;
  logic [2:0] load_target;

  assign load_target = (state == WAIT) ? block : block + 3'd1;
  assign load_block  = !ld_active && (loaded == load_target) && (load_target < nblocks)
                       && ((state == WAIT) || (state == RUN && int'(pass_num) == LAST))
                       && head_ready[load_target[0]];
  assign fetch_pair  = (state == RUN) && (tick == 8'd1) && (pass_num != 7'd0) && (int'(pass_num) <= LAST - 2);

  assign cap_rd_req = ld_active;
  assign cap_rd_idx = (int'(ld_slot) < TAPS) ? 8'(TAPS - 1 - int'(ld_slot)) : 8'(ld_slot) + 8'({ld_pair, 1'b0});
  assign win_req    = ld_active & cap_rd_grant;
  assign win_slot   = ld_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_active  <= 1'b0;
      ld_slot    <= '0;
      ld_pair    <= '0;
      loaded     <= '0;
      cap_rd_buf <= 1'b0;
    end else if (train_start || train_abort) begin
      ld_active <= 1'b0;
      loaded    <= '0;
    end else if (load_block) begin
      ld_active  <= 1'b1;
      ld_slot    <= '0;
      ld_pair    <= '0;
      loaded     <= loaded + 3'd1;
      cap_rd_buf <= load_target[0];
    end else if (fetch_pair) begin
      ld_active  <= 1'b1;
      ld_slot    <= 5'(TAPS);
      ld_pair    <= pass_num;
      cap_rd_buf <= block[0];
    end else if (ld_active && cap_rd_grant) begin
      ld_slot <= ld_slot + 5'd1;
      if (int'(ld_slot) == TAPS + 1) begin
        ld_active <= 1'b0;
      end
    end
  end

  // BLOCK EXPONENT AND SHIFTS
  logic [23:0] mag_run;
  logic [23:0] mag;
  logic signed [5:0] lead_mag;
  logic signed [4:0] n_next;
  logic signed [15:0] shift_base;
  logic              shift_load;

  always_comb begin
    lead_mag = -6'sd1;
    for (int b = 0; b < 24; b++) begin
      if (mag[b]) begin
        lead_mag = 6'(b);
      end
    end
    if (6'sd21 - lead_mag > 6'sd15) begin
      n_next = 5'sd15;
    end else if (6'sd21 - lead_mag < -6'sd1) begin
      n_next = -5'sd1;
    end else begin
      n_next = 5'(6'sd21 - lead_mag);
    end
  end

  // The shift is registered a cycle after the largest magnitude, well ahead
  // of the next pass, to keep the leading-one search off the lanes' paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n <= 5'sd0;
    end else begin
      n <= n_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_run     <= '0;
      mag         <= 24'h200000;
      e_exp       <= '0;
      sc          <= '0;
      sw          <= '0;
      shift_base  <= '0;
      shift_load  <= 1'b0;
    end else if (train_start) begin
      mag_run <= '0;
      mag     <= 24'h200000;
      e_exp   <= -16'sd21 - 16'(delta_start);
    end else begin
      // Only the leading one of the largest magnitude is used, and the OR
      // of the magnitudes has the same leading one.
      if (pm_mag_valid) begin
        mag_run <= mag_run | pm_mag;
      end
      if (state == RUN && !pass_ro && int'(tick) == NC + 11) begin
        mag     <= mag_run;
        mag_run <= '0;
      end
      if (pass_end && !block_end) begin
        e_exp <= e_exp - 16'(n);
      end
      // The next update's shifts come from the E of the matrix that it
      // reads, held while the reciprocal runs.
      if (recip_done) begin
        shift_base <= 16'(er) + e_exp + sk;
      end
      shift_load <= recip_done;
      if (shift_load) begin
        sc <= -(shift_base + 16'sd36);
        sw <= -(shift_base + 16'sd35);
      end
    end
  end

endmodule
