// Property binding for the later release.
bind rls_recip recip_props #(
  .STATE_BITS (1 + 64 + 16 + 18 + 8 + 2 + 3 + 34 + 35 + 1 + 16)
) u_props (
  .clk     (clk),
  .rst_n   (rst_n),
  .unit_en (u_gate.en),
  .phase   (phase),
  .x       (x),
  .prod_t  (prod_t),
  .state   ({af_valid, af, am, x, er, step, phase, prod_t, part_low, done, rm})
);
