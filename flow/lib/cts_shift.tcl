# Stage 4, third session: hold repair in the shift mode

source [file join [file dirname [info script]] setup.tcl]

# The shift SDC counts its port budgets from the scan clock's mean arrival at
# the registers, so registers on an early branch of the scan tree (the APB
# outputs at the top) miss output hold. Only hold is repaired here. Setup
# stays with the functional sessions, which time the result again.
set ::clock_tree_built 1
load_stage 4_2_timing {ss ff} $::env(SHIFT_SDC)
# The listed inputs get their hold cells in the ECO alone, on routed
# parasitics: placement estimates asked twice their need (bc_zero kept 34 ps at
# FF against its 10 ps), and each cell there costs the same path's setup.
shift_port_margins $shift_hold_margin -1000
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_hold_slack 4_3_shift_before

set cells_before [llength [[ord::get_db_block] getInsts]]
set shared [isolate_scan_inputs $shift_hold_margin]
estimate_parasitics -placement
hook_repair_hold $shift_hold_margin
release_scan_inputs $shared
set cells_after [llength [[ord::get_db_block] getInsts]]
puts "shift: [expr {$cells_after - $cells_before}] hold buffers added"

detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_hold_slack 4_3_shift
write_db $out_dir/4_3_shift.odb
