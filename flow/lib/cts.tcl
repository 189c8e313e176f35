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

if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}

# Tree buffers sized from their loads
source $flow_dir/lib/clock_sizing.tcl
size_clock_buffers {*}$clock_sizing

# Clock buffers sit where the tree builder put them and only move for legality.
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_trees 4_1_tree
write_db $out_dir/4_1_tree.odb
