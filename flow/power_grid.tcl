# Power grid definition, shared by the power stage and the grid probe

proc add_straps {grid layer strap} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Rails, straps and M9
# The block's supply pins are the M9 straps, where the cluster's bumps land. M6 reaches M9 by via
# stacks where the two cross, so M7 carries only their landing pads.
# The deck allows M7 no wider than 0.64 um across, so each stack is held to a few columns of
# square cuts. The wide M7_M6 bar vias are left out because pdngen spaces them 34 nm apart, under
# the deck's 45 nm for V6.
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $m5_strap
add_straps core M6 $m6_strap
add_straps core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $mesh_cut_pitch -max_columns $stack_columns \
  -dont_use_vias {M7_M6widePWR.*}

# M8 of the mesh
# pdngen stacks no via through a layer that has straps in the same grid, so M8 has a grid of its own.
# Its straps lie in the gaps between the M6 pairs, clear of every M6 to M9 stack.
define_pdn_grid -name mesh -starts_with POWER
add_straps mesh M8 $m8_strap
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Macro grids
# The macros' supply pins are M4 bars across their width, reached by M5 straps over them. The
# halo is half the rows' keep-out, so the core straps still reach the rails beside a macro.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [expr {$macro_halo / 2}] -starts_with POWER
add_straps macros M5 $macro_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
