# Stage 2: floorplan, power grid, pins, macros and scan flops

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl

read_libraries ss
read_physical
read_verilog $::env(NETLIST)
link_design $design

source $flow_dir/$block/floorplan.tcl

# scan flops
scan_swap $scan_enable_port
global_connect

# The constraints are read once the flops are swapped, since exceptions on
# pins of the replaced cells would otherwise be dropped.
read_constraints

# checks
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_macros

report_design_area
save_stage 2_floorplan
