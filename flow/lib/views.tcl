# Lane abstract and timing view at one corner, from the final lane
# Each corner is written in a session of its own, because with several corners
# loaded every view takes the slow clock-to-output. The port drivers stay out
# of the SDC here, since the view would count them into every arc.

source [file join [file dirname [info script]] setup.tcl]

set view [dict get {slow ss fast ff typical tt} $::env(VIEW)]
set ::skip_port_drivers 1
set ::clock_tree_built 1
read_libraries $view
read_db $out_dir/final/$design.odb
read_constraints
read_spef $out_dir/final/$design.spef

write_timing_model -library_name ${design}_$::env(VIEW) $out_dir/final/${design}_$::env(VIEW).lib
if {$::env(VIEW) eq "slow"} {
  hook_abstract_lef $out_dir/final/$design.abstract.lef
}
