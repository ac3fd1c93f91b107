// Two-stage decision slicer for square and cross QAM orders.
module eq_slicer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [11:0]  y_i,
  input  logic [11:0]  y_q,
  input  logic [3:0]   order,
  input  logic         dec_pilot,
  input  logic [11:0]  pilot_i,
  input  logic [11:0]  pilot_q,

  output logic         d_valid,
  output logic [11:0]  d_i,
  output logic [11:0]  d_q
);

  logic [5:0]         level_max;              // L - 1
  logic [5:0]         corner_level;           // K = L - 1 - 2s
  logic               corner_cut;
  logic [3:0]         step;                   // k

  logic signed [6:0]  odd_i;
  logic signed [6:0]  odd_q;
  logic [11:0]        mag_i;
  logic [11:0]        mag_q;

  logic               stage_valid;
  logic signed [6:0]  level_i;
  logic signed [6:0]  level_q;
  logic [5:0]         stage_corner;
  logic               stage_cut;
  logic [3:0]         stage_step;
  logic               q_not_larger;
  logic               stage_pilot;
  logic [11:0]        stage_pilot_i;
  logic [11:0]        stage_pilot_q;

  logic               over_i;
  logic               over_q;
  logic signed [6:0]  final_i;
  logic signed [6:0]  final_q;
  logic signed [11:0] sliced_i;
  logic signed [11:0] sliced_q;

  // ORDER TABLE
  // Fields are L - 1, K, k and whether corners are cut.
  always_comb begin
    case (order)
      4'd0:    {level_max, corner_level, step, corner_cut} = {6'd1,  6'd1,  4'd10, 1'b0};
      4'd1:    {level_max, corner_level, step, corner_cut} = {6'd3,  6'd3,  4'd9,  1'b0};
      4'd2:    {level_max, corner_level, step, corner_cut} = {6'd5,  6'd3,  4'd8,  1'b1};
      4'd3:    {level_max, corner_level, step, corner_cut} = {6'd7,  6'd7,  4'd8,  1'b0};
      4'd4:    {level_max, corner_level, step, corner_cut} = {6'd11, 6'd7,  4'd7,  1'b1};
      4'd5:    {level_max, corner_level, step, corner_cut} = {6'd15, 6'd15, 4'd7,  1'b0};
      4'd6:    {level_max, corner_level, step, corner_cut} = {6'd23, 6'd15, 4'd6,  1'b1};
      4'd7:    {level_max, corner_level, step, corner_cut} = {6'd31, 6'd31, 4'd6,  1'b0};
      default: {level_max, corner_level, step, corner_cut} = {6'd47, 6'd31, 4'd5,  1'b1};
    endcase
  end

  // ODD LEVEL AND CLAMP
  function automatic logic signed [6:0] odd_level(input logic [11:0] value, input logic [3:0] k,
                                                  input logic [5:0] limit);
    logic signed [5:0] shifted;
    logic signed [6:0] level;
    shifted = 6'($signed(value) >>> (k + 4'd1));
    level   = {shifted, 1'b1};
    if (level > $signed({1'b0, limit}))
      return $signed({1'b0, limit});
    if (level < -$signed({1'b0, limit}))
      return -$signed({1'b0, limit});
    return level;
  endfunction

  // Unsigned result, so that -2048 keeps its magnitude of 2048
  function automatic logic [11:0] magnitude(input logic [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  assign odd_i = odd_level(y_i, step, level_max);
  assign odd_q = odd_level(y_q, step, level_max);
  assign mag_i = magnitude(y_i);
  assign mag_q = magnitude(y_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      level_i       <= '0;
      level_q       <= '0;
      stage_corner  <= '0;
      stage_cut     <= 1'b0;
      stage_step    <= '0;
      q_not_larger  <= 1'b0;
      stage_pilot   <= 1'b0;
      stage_pilot_i <= '0;
      stage_pilot_q <= '0;
    end else begin
      stage_valid   <= in_valid;
      level_i       <= odd_i;
      level_q       <= odd_q;
      stage_corner  <= corner_level;
      stage_cut     <= corner_cut;
      stage_step    <= step;
      q_not_larger  <= mag_q <= mag_i;
      stage_pilot   <= dec_pilot;
      stage_pilot_i <= pilot_i;
      stage_pilot_q <= pilot_q;
    end
  end

  // CROSS CORNERS
  assign over_i = (level_i[6] ? -level_i : level_i) > $signed({1'b0, stage_corner});
  assign over_q = (level_q[6] ? -level_q : level_q) > $signed({1'b0, stage_corner});

  always_comb begin
    final_i = level_i;
    final_q = level_q;
    if (stage_cut && over_i && over_q) begin
      if (q_not_larger)
        final_q = level_q[6] ? -$signed({1'b0, stage_corner}) : $signed({1'b0, stage_corner});
      else
        final_i = level_i[6] ? -$signed({1'b0, stage_corner}) : $signed({1'b0, stage_corner});
    end
  end

  assign sliced_i = 12'(final_i) <<< stage_step;
  assign sliced_q = 12'(final_q) <<< stage_step;

  // DECISION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_i     <= '0;
      d_q     <= '0;
    end else begin
      d_valid <= stage_valid;
      d_i     <= stage_pilot ? stage_pilot_i : sliced_i;
      d_q     <= stage_pilot ? stage_pilot_q : sliced_q;
    end
  end

endmodule
