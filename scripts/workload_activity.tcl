# Workload activity of the sign-off run, read into a timing session

# The sign-off activity step writes one line a pin or port,
#   set "::so::activity(NAME)" {RATE DUTY}
# with the hierarchy joined by dots and RATE in toggles per second.
proc read_activity {file} {
  set activity [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
      dict set activity [subst -nocommands -novariables $name] [list $rate $duty]
    }
  }
  close $channel
  if {[dict size $activity] == 0} {
    error "no pin activity in $file"
  }
  return $activity
}

proc activity_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Every input port and cell pin that the run recorded gets its rate and duty.
# Returns the pins set and the connected pins that the run did not record.
proc annotate {activity} {
  # rates per second, densities per ns
  set_cmd_units -time ns
  set found 0
  set missing 0
  foreach port [all_inputs -no_clocks] {
    set name [activity_name $port]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] rate duty
      set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    }
  }
  foreach pin [get_pins *] {
    set name [activity_name $pin]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] rate duty
      set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
      incr found
    } elseif {[llength [get_nets -quiet -of_objects $pin]] > 0} {
      incr missing
    }
  }
  return [list $found $missing]
}

# Window and bench periods of the activity run. The window is given to the
# run on its command line, and the log names each clock port with its period.
proc activity_basis {folder} {
  set command [read_file [existing $folder/run.log.cmd]]
  foreach bound {from to} {
    if {![regexp "\\+so_${bound}_ns=(\[0-9.\]+)" $command -> value]} {
      error "the activity run in $folder was given no +so_${bound}_ns"
    }
    dict set basis $bound $value
  }
  if {[dict get $basis to] <= [dict get $basis from]} {
    error "the activity window in $folder ends before it starts"
  }
  dict set basis test unknown
  dict set basis periods {}
  foreach line [split [read_file [existing $folder/run.log]] \n] {
    if {[regexp {^test (.+)$} $line -> words]} {
      dict set basis test $words
    } elseif {[regexp {^SIGNOFF clock (\S+) (\S+) \d+$} $line -> port period]} {
      dict set basis periods $port $period
    }
  }
  return $basis
}

proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Internal, switching and leakage in watts of each cell, from the timer's table
proc instance_rows {cells file} {
  set rows {}
  if {[llength $cells] == 0} {
    return $rows
  }
  report_power -instances $cells -digits 6 > $file
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields internal switching leakage total name
      lappend rows [list [string map {\\ {}} $name] $internal $switching $leakage]
    }
  }
  close $channel
  if {[llength $rows] != [llength $cells]} {
    error "[llength $rows] rows for [llength $cells] cells in $file"
  }
  return $rows
}

# Every clock runs at its bench period in the window, and one that does not
# means that the window or the run is wrong.
# Returns a line for each clock.
proc window_clocks {activity run} {
  set lines {}
  foreach clock [all_clocks] {
    set port [activity_name [lindex [get_property $clock sources] 0]]
    if {![dict exists $activity $port]} {
      error "no activity recorded for clock port $port"
    }
    if {![dict exists $run periods $port]} {
      error "the activity run names no bench period for clock port $port"
    }
    set rate [lindex [dict get $activity $port] 0]
    if {![string is double -strict $rate] || $rate <= 0} {
      error "clock port $port did not toggle in the window"
    }
    set period [expr {2e9 / $rate}]
    set bench [dict get $run periods $port]
    if {abs($period - $bench) > 1e-3 * $bench} {
      error [format "clock port %s ran at a mean period of %.5f ns in the window, not at its bench period of %s ns" $port $period $bench]
    }
    lappend lines [format "clock %s: %.5f ns in the window (bench %s ns)" $port $period $bench]
  }
  return $lines
}
