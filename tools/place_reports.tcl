# Placement reports that only laypnr has, sourced by flow/place.tcl through PLACE_REPORT_HOOK
report_failing_paths -format tsv -max_count 200 -file $report_dir/place_failing.tsv
check_routability -report_file $report_dir/place_congestion.rpt
