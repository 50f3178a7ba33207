# Hook for flow/route.tcl: hold repair on global routes with laypnr's repair_timing. By default it also pads
# ends that already meet the margin, to keep slack in hand; -hold_missed_only pads only the ends under it.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
