# Stage 3: timing-driven global placement, scan stitching, port buffers and
# legalization

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl

load_stage 2_floorplan ss
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, by timing at the specification's clock
global_placement -timing_driven -density $place_density

# scan chains by location
if {$scan_chains > 0} {
  scan_stitch $scan_chains $scan_domains $scan_out_port $sync_first_stage
}

# port buffers
# Timing-driven placement can leave an input port driving several buffers, and
# buffer_ports puts nothing in front of those, so they are taken out first.
set split_buffers {}
foreach port [all_inputs] {
  set loads [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms]
  set names [lmap iterm $loads {[$iterm getInst] getName}]
  set masters [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] > 1 && [llength [lsearch -all -inline -not -regexp $masters {^BUF}]] == 0} {
    lappend split_buffers {*}$names
  }
}
if {[llength $split_buffers] > 0} {
  remove_buffers [get_cells $split_buffers]
}

# buffer_ports passes over clock ports and ports held by case analysis. The
# test controls and scan_clk switch in the shift mode, so their case values are
# lifted for the call and set again after it. An RVT buffer is named because
# the default is an SLVT cell, which no port budget needs.
set held_ports {}
set held_values {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held_ports $port
    lappend held_values $value
  }
}
unset_case_analysis $held_ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port $held_ports value $held_values {
  set_case_analysis $value $port
}

# The buffers that scan stitching put on the scan outputs now drive a port
# buffer alone.
set stitch_buffers [get_cells -quiet scan_out*_buffer]
if {[llength $stitch_buffers] > 0} {
  remove_buffers $stitch_buffers
}

# revision tie pairs, then spare cells, after the port buffers so that those
# count as logic; both are fixed before legalization
if {[info procs place_revision_ties] ne ""} {
  place_revision_ties
}
source $flow_dir/lib/spares.tcl
insert_spares

# buffer trees for scan_en and long scan wires, then legal sites
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
if {[info procs fix_revision_ties] ne ""} {
  fix_revision_ties
}
check_placement -verbose

# checks
report_spare_reach
check_constraints $out_dir/reports/3_place_setup.rpt
check_port_buffers
check_supplies {VDD VSS}
check_macros

estimate_parasitics -placement
report_clock_slack 3_place
report_design_area
save_stage 3_place
