# Database, netlist and parasitics of the patched block, from the spliced DEF

source flow/layout.cfg
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set eco_dir $::env(ECO_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $eco_dir/routed.def
set corner SS
source flow/libraries.tcl
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $layout_dir/final.odb
file copy -force $eco_dir/routed.def $layout_dir/final.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $layout_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
