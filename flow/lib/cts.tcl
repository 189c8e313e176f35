# Stage 4, first session: clock trees

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree is sized on M5 wire values, the layer its trunks take. Later
# sessions estimate every net by the extraction rules again.
set_wire_rc -clock -layer M5

if {[file exists $flow_dir/$block/clock_tree.tcl]} {
  source $flow_dir/$block/clock_tree.tcl
}
if {[info procs before_clock_tree] ne ""} {
  before_clock_tree
}

clock_tree_synthesis {*}$tree_options

# Each clock gate's drive chosen from its load, the builder's root behind it
# dropped where the gate can drive the bank itself, and the tree above the
# gates built again on the shorter gated branches (clock_sizing.tcl).
source $flow_dir/lib/clock_sizing.tcl
if {[size_clock_gates {*}[lrange $clock_sizing 0 1]] > 0} {
  rebuild_above_clock_gates $tree_options
}

if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}

# Tree buffers sized from their loads
size_clock_buffers {*}$clock_sizing

# scan chains along the tree
if {$scan_chains > 0} {
  source $flow_dir/lib/scan.tcl
  scan_reorder $scan_chains $scan_out_port $sync_first_stage
}

# Clock buffers sit where the tree builder put them and only move for legality.
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_trees 4_1_tree
write_db $out_dir/4_1_tree.odb
