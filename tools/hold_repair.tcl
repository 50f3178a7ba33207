# Hook for flow/route.tcl: hold repair on global routes with laypnr's repair_timing. By default it also pads
# ends that already meet the margin, to keep slack in hand; -hold_missed_only pads only the ends under it.
# -setup_margin keeps the repair from padding a net on which a path would then keep less setup slack than
# hold_setup_margin, so a delay cell goes on the branch of the end that needs it, or is left to the ECO stage.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin $hold_setup_margin
