# Stage 4, second session: functional timing repair behind the trees
# The SDC is read in a session of its own once the trees stand, so that its
# port budgets take a reference pin from the built tree. A second read in the
# tree's own session would have to replace input delays that already hold one.

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 4_1_tree {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers

# slew and load first, then setup, then hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
func_input_margins $hold_margin
hook_repair_hold $hold_margin

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

clock_tree_checks 4_2_timing
write_db $out_dir/4_2_timing.odb
