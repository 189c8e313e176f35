#!/usr/bin/env tclsh
# Equivalence of a netlist against the RTL: tclsh tools/equiv.tcl BLOCK NETLIST [STAGES_DIR]

lassign $argv block netlist stages
if {$block ni {tpg_lane coupar_tpg} || $netlist eq ""} {
  puts stderr "usage: tclsh tools/equiv.tcl tpg_lane|coupar_tpg NETLIST \[STAGES_DIR\]"
  exit 4
}
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root tools libraries.tcl]
set synth_tool [expr {[info exists ::env(SYNTH)] ? $::env(SYNTH) : "gatesyn"}]
set equiv_tool [expr {[info exists ::env(EQUIV)] ? $::env(EQUIV) : "eqcheck"}]

# work folder
# The checker refuses paths through links and inputs in its own folder, so it runs in
# the resolved build folder with every input one level below.
set work [file normalize [file join $root build $block equiv]]
set work [file dirname [file normalize [file join $work .]]]/[file tail $work]
file delete -force $work
file mkdir [file join $work in]

# netlist copy
# Scan outputs are not compared: the chains are stitched in layout, so they leave the
# module and become plain wires.
set scan_outputs {scan_out}
set file [open $netlist]
set text [read $file]
close $file
foreach port $scan_outputs {
  regsub -all "\\(\\s*$port\\s*," $text "(" text
  regsub -all ",\\s*$port\\s*(\\)|,)" $text {\1} text
  regsub -all "output(\\s*\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text
}
set file [open [file join $work in net.v] w]
puts -nonewline $file $text
close $file
if {$stages ne ""} {
  file copy $stages [file join $work in stages]
}

# reference
set libraries [asap7_libraries $block]
set reference [list $synth_tool ref --top $block -o [file join $work in ref.v] --findings [file join $work in ref.found]]
foreach library $libraries {
  lappend reference --lib $library
}
foreach port $scan_outputs {
  lappend reference --remove-port $port
}
if {$block eq "coupar_tpg"} {
  lappend reference --blackbox tpg_lane
}
lappend reference {*}[lsort [glob [file join $root rtl *.sv]]]
exec {*}$reference >@stdout 2>@stderr

# job
# Several clocks, so the pulse rule is off and crossings are left to sign-off. The RTL
# holds x in a few default arms, which the netlist may fill either way.
set clocks {core_clk rx_clk}
if {$block eq "coupar_tpg"} {
  set clocks {core_clk apb_clk scan_clk}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend clocks "rx_clk\[$lane\]"
  }
}
set job [open [file join $work job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$block'"
puts $job "verilog_design2_top: '$block'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {$stages ne ""} {
  puts $job "hints: \['in/stages'\]"
}
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
close $job

# check
cd $work
set status 0
if {[catch {exec $equiv_tool --config job.yaml >@stdout 2>@stderr} message options]} {
  set code [dict get $options -errorcode]
  set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
}
puts "equivalence of $block: exit $status"
exit $status
