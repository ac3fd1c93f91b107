# REPAIR ON EXTRACTED WIRES
# Each round repairs, reroutes and extracts again, and is undone if it loses.
# The extraction is nominal, and the slow corner carries 12% more wire
# capacitance, which costs the worst paths about 0.2 ns. Setup repair aims
# that much above zero.
repair_routed_timing -setup_margin 0.2 -hold_margin 0.1 -all_gains -extract_args [list -ext_model_file $rcx_rules] \
  -route_args [list -output_drc $build_dir/route_drc.rpt]
