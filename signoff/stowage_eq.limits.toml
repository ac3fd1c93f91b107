kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["loss_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_ns = [0.0, 2.7]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "rls_interval_over_pass"
value = "bench_rls_update_cycles - bench_taps * bench_taps / 3"
max = 28.0

[[goal]]
figure = "bench_rls_turnaround_cycles"
max = 28.0

[[goal]]
figure = "die_area_um2"
max = 5225309.0
