# Shift-mode false paths to D pins, of hold alone or of both checks: each
# endpoint must be the D input of a scan flop whose SE input is scan_en through
# buffers and an even number of inverters. scan_en is held at 1 in the shift
# mode, so such a D input selects nothing, and no check on it can change a
# register.

source [file join [file dirname [info script]] postlayout.tcl]

set level $::env(LEVEL)
set sdc_file [existing [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$root/constraints/$level.shift.sdc"}]]

# netlist
read_platform_lefs
read_cell_libraries slow
if {$level eq $top_design} {
  read_lef [stage_file $top_design lane_lef]
  read_liberty [stage_file $top_design lane_lib_slow]
}
read_verilog [stage_file $level netlist]
link_design $level

# The pin queries and the false paths between them, as the SDC writes them
set channel [open $sdc_file]
set text [read $channel]
close $channel
set queries [dict create]
foreach {line name pattern} [regexp -all -line -inline {^set (\w+) \[get_pins (\S+)\]$} $text] {
  dict set queries $name $pattern
}
set paths [regexp -all -line -inline {^set_false_path (?:-hold )?-from \$(\w+) -to \$(\w+)$} $text]
set cut_lines [regexp -all -line -inline {^set_false_path (?:-hold )?-from \[get_pins .*$|^set_false_path (?:-hold )?-from \$\w+ -to \[.*$} $text]
if {[llength $cut_lines] > 0} {
  fail "unparsed false paths to pins in $sdc_file: [join $cut_lines {; }]"
}
if {[llength $paths] == 0} {
  fail "no false path between pin queries in $sdc_file"
}

# Source of a pin through buffers and inverters: port name and inversions
proc pin_source {pin} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list "" $inversions]
    }
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [list [get_full_name $port] $inversions]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list "" $inversions]
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match INV* $cell]} {
      incr inversions
    } elseif {![string match BUF* $cell]} {
      return [list "" $inversions]
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  return [list "" $inversions]
}

set proved 0
set faults {}
foreach {line from to} $paths {
  if {![dict exists $queries $to]} {
    lappend faults "\$$to is no pin query"
    continue
  }
  set pattern [dict get $queries $to]
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    lappend faults "$pattern matches no pin"
    continue
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $pin lib_pin_name] ne "D" || ![string match SDF* $master]} {
      lappend faults "$name is not the D input of a scan flop ($master)"
      continue
    }
    lassign [pin_source [get_pins [get_full_name $cell]/SE]] source inversions
    if {$source ne "scan_en" || $inversions % 2 != 0} {
      lappend faults "$name: SE comes from '$source' through $inversions inverters"
      continue
    }
    incr proved
  }
  puts [format "%-10s %-28s %5d pins" $level $pattern [llength $pins]]
}

if {[llength $faults] > 0} {
  fail "[llength $faults] endpoints not proved, first: [join [lrange $faults 0 4] {; }]"
}
puts "$level: $proved endpoints of [expr {[llength $paths] / 3}] shift-mode false paths are D inputs of scan flops with SE from scan_en"
