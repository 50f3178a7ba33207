# Hook for flow/route.tcl: timing repair on extracted wires after detailed routing, with laypnr's
# own command, which pads, reroutes and extracts again in rounds and takes back a round that loses.
repair_routed_timing -hold_margin 3 -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
