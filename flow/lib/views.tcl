# Lane abstract and timing view at one corner, from the placed lane
# Each corner is written in a session of its own, because with several corners
# loaded every view takes the slow clock-to-output. The port drivers stay out
# of the SDC here, since the view would count them into every arc.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set ::skip_port_drivers 1
load_stage 3_place $corner
estimate_parasitics -placement

file mkdir $out_dir/views
write_timing_model -library_name ${design}_$corner $out_dir/views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
}
