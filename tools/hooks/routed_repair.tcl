# REPAIR ON EXTRACTED WIRES
# Each round repairs, reroutes and extracts again, and is undone if it loses.
# The extraction is nominal, and sign-off's slow corner carries 12% more
# wire capacitance. Against this extraction that cost the 24-tap layout's
# worst path 0.15 ns, and paths with long wires up to 0.35 ns, so setup
# repair aims 5% of the clk period above zero, 0.3 ns at 6.0 ns. The stage's
# own report reads the scaled corners.
set setup_margin [expr {0.05 * [get_property [get_clocks clk] period]}]
puts "routed setup margin $setup_margin ns"
repair_routed_timing -setup_margin $setup_margin -hold_margin 0.1 -all_gains -extract_args [list -ext_model_file $rcx_rules] \
  -route_args [list -output_drc $build_dir/route_drc.rpt]
