# Workload power at TT of every cell of one level's final layout

source [file join [file dirname [info script]] postlayout.tcl]
source [file join [file dirname [info script]] workload_activity.tcl]

set level $::env(LEVEL)
set build_dir [file join $root $::env(BUILD_DIR)]
set activity_dir [file join $root $::env(ACTIVITY_DIR)]
set out $::env(POWER_FILE)

if {[catch {
  read_platform_lefs
  read_cell_libraries typical
  if {$level eq $top_design} {
    read_lef [existing $build_dir/$lane_design/final/$lane_design.lef]
    read_liberty [existing $build_dir/$lane_design/final/${lane_design}_typical.lib]
  }
  read_verilog [existing $build_dir/$level/final/$level.v]
  link_design $level
  # The kit's extraction rules hold one RC corner, so the slow file serves TT.
  read_spef [existing $build_dir/$level/spef/$level.final.slow.spef]
  read_mode $level func

  # traffic window of the workload run
  set folder $activity_dir/$level/activity
  set run [activity_basis $folder]
  if {![string match workload* [dict get $run test]]} {
    error "the activity in $folder is from test '[dict get $run test]', not the workload"
  }
  set activity [read_activity [existing $folder/activity.tcl]]
  set basis [window_clocks $activity $run]

  # Clock nets take the recorded rates too, as in the power breakdown.
  delete_clock [all_clocks]
  lassign [annotate $activity] found missing
  if {$found == 0} {
    error "no pin of $level has a recorded rate"
  }

  set cells [get_cells * -filter "ref_name !~ FILLER*"]
  set rows [instance_rows $cells $out.rpt]
  set channel [open $out w]
  puts $channel "basis test [dict get $run test], window [dict get $run from] to [dict get $run to] ns"
  foreach line $basis {
    puts $channel "basis $line"
  }
  puts $channel "basis pins annotated $found, connected pins without a rate $missing"
  foreach row $rows {
    puts $channel "power [join $row]"
  }
  close $channel
  file delete $out.rpt
  puts "$level: [llength $rows] cells, $found pins annotated"
} message]} {
  fail "cell power of $level: $message"
}
