// Phase and hold properties of the reciprocal unit.
module recip_props #(
  parameter int STATE_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  unit_en,
  input  logic [2:0]            phase,
  input  logic [17:0]           x,
  input  logic [33:0]           prod_t,
  input  logic [STATE_BITS-1:0] state
);

  // GHOST REGISTERS
  logic                  past_valid = 1'b0;
  logic                  past_en;
  logic [2:0]            past_phase;
  logic [17:0]           past_x;
  logic [33:0]           past_prod_t;
  logic [STATE_BITS-1:0] past_state;

  always_ff @(posedge clk) begin
    past_valid  <= 1'b1;
    past_en     <= unit_en;
    past_phase  <= phase;
    past_x      <= x;
    past_prod_t <= prod_t;
    past_state  <= state;
  end

  // START IN RESET
  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  // PHASE ZERO OR ONE-HOT
  always_comb begin
    assert_phase_one_hot: assert ((phase & (phase - 3'd1)) == 3'd0);
  end

  // PHASE 2 FOLLOWS PHASE 1 WITH X AND PROD_T HELD
  always_comb begin
    if (past_valid && phase[2]) begin
      assert_phase_2_after_1: assert (past_phase == 3'b010);
      assert_x_held: assert (x == past_x);
      assert_prod_t_held: assert (prod_t == past_prod_t);
    end
  end

  // NOTHING MOVES WHILE THE UNIT CLOCK IS OFF
  always_comb begin
    if (past_valid && !past_en && rst_n) begin
      assert_stutter: assert (state == past_state);
    end
  end

endmodule
