# Stage 4, last session: functional checks after the shift repair

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 4_3_shift {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers

clock_tree_checks 4_cts
save_stage 4_cts
