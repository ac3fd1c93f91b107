# REPAIR ON EXTRACTED WIRES
# Each round repairs, reroutes and extracts again, and is undone if it loses.
# The extraction is nominal, and sign-off's slow corner carries 12% more
# wire capacitance. Against this extraction that cost the 24-tap layout's
# worst path 0.15 ns, and paths with long wires up to 0.35 ns, so setup
# repair aims 0.3 ns above zero. The stage's own report reads the scaled
# corners.
repair_routed_timing -setup_margin 0.3 -hold_margin 0.1 -all_gains -extract_args [list -ext_model_file $rcx_rules] \
  -route_args [list -output_drc $build_dir/route_drc.rpt]
