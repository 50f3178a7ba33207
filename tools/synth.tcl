# Synthesis of tsu at the ASAP7 SS corner, run by tools.mk

set top $env(TOP)
set out $env(SYNTH_DIR)
set_thread_count $env(THREADS)

# Libraries
# LVT is read first so that it gives the units and every flop. SLVT adds only combinational cells for the
# critical paths, and the macros come last because their views are in ns and pF.
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeram_256x64.lib

# Cells kept out
# Every flop must have a scan twin, because the layout swaps DFFHQN for SDFH after the floorplan, and the
# scan flops themselves are left to the layout. The fractional-drive cells are barred as the platform does.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [list $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# Registers
# Registers stay as written, equal ones too, so the equal-depth reset tree keeps its leaves apart and the
# sign-off comparison against the RTL can pair every flop by name.
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n aresetn}

# Registers hold the RTL's polarity for the equivalence check, and choices whose arms agree are rebuilt where
# the gates would otherwise show x after reset in a four-state gate simulation.
set_design_rules -same_polarity -needed_arms

# Sources
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters $env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Synthesis aims 5% later than the sign-off derate, to leave room for what placement and the clock tree lose.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Clock gates
# A gate whose enable is tied high would be swept, so every instantiated gate is held.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build
synthesize -stages $out/stages

# Reports, at the sign-off derate again
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 -digits 1 > $out/paths.txt
report_checks -path_count 200 -format end -digits 1 > $out/endpoints.txt
report_check_types > $out/electrical.txt

# Summary
set counts [dict create cells 0 flops 0 gates 0 macros 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    dict incr counts cells
    if {[string match fake* $kind]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match DFF* $kind]} {
        dict incr counts flops
    }
    if {[string match ICG* $kind]} {
        dict incr counts gates
    }
    if {[string match *_SL $kind]} {
        dict incr counts slvt
    }
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set summary [open $out/summary.txt w]
puts $summary [format "cells          %d" [dict get $counts cells]]
puts $summary [format "standard cells %d" $standard]
puts $summary [format "macros         %d" [dict get $counts macros]]
puts $summary [format "flops          %d" [dict get $counts flops]]
puts $summary [format "clock gates    %d" [dict get $counts gates]]
puts $summary [format "cell area um2  %.1f" $cell_area]
puts $summary [format "macro area um2 %.1f" $macro_area]
puts $summary [format "slvt share     %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, $standard)}]]
puts $summary [format "worst slack ps %.1f" [worst_slack -max]]
close $summary

write_netlist $out/$top.v
