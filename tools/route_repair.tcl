# Hook for flow/route.tcl: timing repair on extracted wires after detailed routing, with laypnr's
# own command, which pads, reroutes and extracts again in rounds and takes back a round that loses.
# Its hold pass pads only the ends under the margin and keeps the setup margin, as the hold repair on global
# routes does. Without the setup margin it put four buffers on u_axi.threshold[0]'s output again.
# repair_clock_tree first evens out the routed trees: the ring's slot gates, which the tree builder
# places by their enables in the middle of the die, leave branches of up to 160 um that route later
# than their estimate.
repair_clock_tree -max_skew 25 -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
repair_routed_timing -hold_margin 5 -hold_args [list -hold_missed_only -setup_margin $hold_setup_margin] \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
