# REPAIR ON EXTRACTED WIRES
# Each round repairs, reroutes and extracts again, and is undone if it loses.
repair_routed_timing -hold_margin 0.1 -all_gains -extract_args [list -ext_model_file $rcx_rules] \
  -route_args [list -output_drc $build_dir/route_drc.rpt]
