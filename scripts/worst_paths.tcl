# Worst setup path at SS, or worst hold path at FF, of one level and mode

source [file join [file dirname [info script]] postlayout.tcl]

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set build_dir [file join $root $::env(BUILD_DIR)]
set paths_dir $::env(PATHS_DIR)
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]

# The timer's listing of the worst path into one endpoint. With several
# capture clocks the endpoint has a path for each, and the worst one is kept.
proc worst_listing {endpoint} {
  global delay paths_dir
  set file $paths_dir/listing.tmp
  report_checks -path_delay $delay -to $endpoint -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  set best ""
  set best_slack 1e30
  foreach path [lrange [split [string map {Startpoint: \x01Startpoint:} $text] \x01] 1 end] {
    if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack] && $slack < $best_slack} {
      set best [string trimright $path]
      set best_slack $slack
    }
  }
  return $best
}

# One pin line of a listing: the numbers, then the edge, pin and cell
proc pin_line {line} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] < 4 || [lindex $fields end-2] ni {^ v} ||
      ![regexp {^\(.*\)$} [lindex $fields end]]} {
    return {}
  }
  set numbers [lrange $fields 0 end-3]
  return [list [lindex $fields end-1] [lindex $numbers end] [llength $numbers]]
}

if {[catch {
  file mkdir $paths_dir
  read_platform_lefs
  read_cell_libraries $corner
  if {$level eq $top_design} {
    read_lef [existing $build_dir/$lane_design/final/$lane_design.lef]
    read_liberty [existing $build_dir/$lane_design/final/${lane_design}_$corner.lib]
  }
  read_verilog [existing $build_dir/$level/final/$level.v]
  link_design $level
  read_spef [existing $build_dir/$level/spef/$level.final.$corner.spef]
  read_mode $level $mode

  # Register data pins include asynchronous set and reset pins, whose
  # recovery and removal checks sign-off counts apart. Endpoints are taken in
  # order of slack until one is a plain setup or hold check. The path ends
  # are read before the first listing, because a new report frees them.
  set ends [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -to [all_registers -data_pins]]
  set endpoints [lmap end $ends {get_property $end endpoint}]
  set listing ""
  foreach endpoint $endpoints {
    set text [worst_listing $endpoint]
    if {[regexp "library $check time" $text]} {
      set listing $text
      break
    }
  }
  if {$listing eq ""} {
    error "no $check check among [llength $endpoints] endpoints"
  }

  regexp {Startpoint: (\S+)} $listing -> startpoint
  regexp {Endpoint: (\S+)} $listing -> endpoint
  regexp {Path Group: ([^\n]+)} $listing -> group
  regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $listing -> slack
  set crpr 0.0
  regexp {(-?[0-9.]+)\s+[0-9.-]+\s+clock reconvergence pessimism} $listing -> crpr

  # launch side: clock pins up to the startpoint, then the data path cells
  set lines [split $listing \n]
  set arrival_at [lsearch -regexp $lines {data arrival time}]
  set launch_pins {}
  foreach line [lrange $lines 0 $arrival_at] {
    set pin [pin_line $line]
    if {[llength $pin] > 0} {
      lappend launch_pins $pin
    }
  }
  # A register start shows its clock pin and then its output. A port start
  # may follow the clock pin that its budget counts from.
  set index -1
  set launch_clock -
  set first_data 0
  foreach pin $launch_pins {
    incr index
    set name [lindex $pin 0]
    if {[string first $startpoint/ $name] == 0} {
      set launch_clock [lindex $pin 1]
      set first_data [expr {$index + 2}]
      break
    }
    if {$name eq $startpoint} {
      if {$index > 0} {
        set launch_clock [lindex $launch_pins $index-1 1]
      }
      set first_data [expr {$index + 1}]
      break
    }
  }
  set depth 0
  foreach pin [lrange $launch_pins $first_data end] {
    if {[lindex $pin 2] == 5} {
      incr depth
    }
  }

  # capture side: the edge, then the clock pins down to the endpoint register
  set required_at [lsearch -start $arrival_at -regexp $lines {data required time}]
  set edge 0.0
  set capture_clock -
  foreach line [lrange $lines $arrival_at $required_at] {
    if {[regexp {(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      set edge $time
    }
    set pin [pin_line $line]
    if {[llength $pin] > 0} {
      set capture_clock [expr {[lindex $pin 1] - $edge}]
    }
  }
  set skew -
  if {$capture_clock ne "-"} {
    set capture_clock [format %.1f $capture_clock]
    if {$launch_clock ne "-"} {
      set skew [format %.1f [expr {$capture_clock - $launch_clock}]]
    }
  }

  set excerpt [list \
    "level $level, mode $mode, $check at $corner corner" \
    "startpoint: $startpoint" \
    "endpoint: $endpoint" \
    "path group: $group" \
    "slack: $slack ps" \
    "cells on the data path, after the launch register or input port: $depth" \
    "launch clock arrival at the register, or at the reference pin of a port: $launch_clock ps" \
    "capture clock arrival at the register, after its edge: $capture_clock ps" \
    "capture minus launch: $skew ps" \
    "clock reconvergence pessimism in the listing: $crpr ps" \
    "" $listing]
  set report $paths_dir/$level.$mode.$check.rpt
  set channel [open $report w]
  puts $channel [join $excerpt \n]
  close $channel

  puts [format "path %-10s %-5s %-5s %-4s %9s %5d %8s %8s %7s  %s -> %s" $level $mode $check \
    [dict get {slow SS fast FF} $corner] $slack $depth $launch_clock $capture_clock $skew $startpoint $endpoint]

  # worst clock-gating check, on the enables of the integrated gates
  set enables [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
  if {[llength $enables] > 0} {
    set gate_paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -to $enables]
    if {[llength $gate_paths] == 0} {
      error "no $check check on the [llength $enables] clock gate enables"
    }
    set gate_path [lindex $gate_paths 0]
    puts [format "gate %-10s %-5s %-5s %-4s %9.1f  %d enables, worst at %s" $level $mode $check \
      [dict get {slow SS fast FF} $corner] [expr {[get_property $gate_path slack] * 1.0}] [llength $enables] \
      [get_full_name [get_property $gate_path endpoint]]]
  }
} message]} {
  fail "worst $check path of $level in $mode mode: $message"
}
