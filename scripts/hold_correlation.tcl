# Worst hold path of every endpoint, for a level alone or the flat design

source [file join [file dirname [info script]] postlayout.tcl]

set part $::env(PART)
set mode $::env(MODE)
set corner $::env(CORNER)
set dump $::env(DUMP)

proc clock_name {clock} {
  return [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
}

# library cell of a pin's instance, or "port"
proc cell_name {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_property $pin instance] ref_name]
}

proc path_kind {path_end} {
  foreach kind {check output_delay data_check gated_clock path_delay latch_check} {
    if {[$path_end is_$kind]} {
      return $kind
    }
  }
  return other
}

# One dump line: endpoint, slack (ps), start point, their clocks and cells,
# kind, and for a path through a lane pin the endpoint it reaches
proc path_row {path_end endpoint kind} {
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "no finite slack at $endpoint: $slack"
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  return [join [list $endpoint [format %.3f $slack] [get_full_name $start] \
    [clock_name [get_property $path_end startpoint_clock]] \
    [clock_name [get_property $path_end endpoint_clock]] \
    [cell_name $end] [cell_name $start] $kind [get_full_name $end]] \t]
}

if {[catch {
  switch $part {
    lane {
      read_level $lane_design $corner
      read_mode $lane_design $mode
    }
    top {
      read_liberty [stage_file $top_design lane_lib_$corner]
      read_level $top_design $corner
      read_mode $top_design $mode
    }
    flat {
      read_flat_design $corner
      read_mode $top_design $mode
      puts "lane exceptions: [promote_lane_exceptions $mode] applied over eight copies"
    }
    default {
      error "unknown part '$part', expected lane, top or flat"
    }
  }

  # every endpoint's worst path
  # The path ends are read out before the next query, which frees them.
  set limit 10000000
  set rows {}
  set path_ends [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1]
  foreach path_end $path_ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    lappend rows [path_row $path_end $endpoint [path_kind $path_end]]
  }
  set endpoints [llength $rows]
  if {$endpoints == 0} {
    error "no hold endpoints"
  }
  if {$endpoints >= $limit} {
    error "$endpoints path ends reach the query's limit"
  }

  # paths through each lane copy's pins
  # A lane pin is an endpoint of the lane alone (an output) or of the top
  # alone (an input), but not of the flat design, so the worst path through
  # the pin stands in for it there.
  set through 0
  if {$part eq "flat"} {
    for {set lane 0} {$lane < 8} {incr lane} {
      foreach pin [get_pins u_lane$lane/*] {
        set path_ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
        set worst ""
        foreach path_end $path_ends {
          if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
          }
        }
        if {$worst ne ""} {
          lappend rows [path_row $worst [get_full_name $pin] through]
          incr through
        }
      }
    }
    if {$through == 0} {
      error "no timed path through any lane pin"
    }
  }

  # The dump's worst must be the timer's worst.
  set worst [tcl::mathfunc::min {*}[lmap row [lrange $rows 0 [expr {$endpoints - 1}]] {lindex [split $row \t] 1}]]
  set timer_worst [worst_slack -min]
  if {abs($worst - $timer_worst) > 0.01} {
    error "the dump's worst hold slack [ps $worst] ps differs from the timer's [ps $timer_worst] ps"
  }

  file mkdir [file dirname $dump]
  set channel [open $dump w]
  puts $channel [join {endpoint slack_ps startpoint start_clock end_clock end_cell start_cell kind reached} \t]
  puts $channel [join $rows \n]
  close $channel
  set pins [expr {$part eq "flat" ? ", $through lane pins passed" : ""}]
  puts "$part $mode $corner: $endpoints endpoints$pins, worst hold slack [ps $worst] ps"
} message]} {
  fail "hold dump of $part, $mode mode, $corner corner: $message"
}
