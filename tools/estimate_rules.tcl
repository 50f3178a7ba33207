# Hook for flow/route.tcl: wire estimates on global routes from the kit's extraction rules, with laypnr's own
# set_extraction_rules_file. Without it, estimate_parasitics -global_routing prices wires by the layer values of
# setRC.tcl (EST-0322), which put the clk tree's registers 55 ps later at SS and 35 ps later at FF than the
# extraction of the routed block does, and leave the small aclk tree where it will be.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
