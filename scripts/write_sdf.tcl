# Delays and timing checks of one level at one corner, from its final layout

source [file join [file dirname [info script]] postlayout.tcl]

set block $::env(BLOCK)
set corner $::env(CORNER)
set layout_dir $::env(LAYOUT_DIR)
set lane_dir $::env(LANE_DIR)
set sdf_file $::env(SDF_FILE)

# libraries and layout
read_cell_libraries $corner
read_platform_lefs
if {$block eq $top_design} {
  read_lef [existing $lane_dir/$lane_design.lef]
  read_liberty [existing $lane_dir/${lane_design}_$corner.lib]
}
read_def [existing $layout_dir/$block.def]
read_spef [existing $layout_dir/$block.spef]

# functional mode as the final stage times it, with scan_en free
set ::clock_tree_built 1
read_sdc [existing $root/constraints/$block.func.sdc]
unset_case_analysis [get_ports scan_en]

# Reset and set arcs are left out of timing by default, and would hold 0.
set sta_preset_clear_arcs_enabled 1
write_sdf -divider / -digits 3 $sdf_file
puts "sdf: $block $corner [file size $sdf_file] bytes"
