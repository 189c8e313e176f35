# Parasitics of one level at the slow and fast corners, from its DEF

source [file join [file dirname [info script]] postlayout.tcl]

set block $::env(BLOCK)

if {[catch {
  read_platform_lefs
  if {$block eq $top_design} {
    read_lef [stage_file $top_design lane_lef]
  }
  read_cell_libraries slow
  if {$block eq $top_design} {
    read_liberty [stage_file $top_design lane_lib_slow]
  }
  read_def [stage_file $block def]
  # The functional constraints mark the clock nets for their own wire values.
  # Their test controls are freed again, or the estimate would skip the
  # scan_en tree and the scan clock path, which are constant in that mode.
  read_mode $block func
  unset_case_analysis [get_ports -quiet {test_mode scan_en scan_clk}]
  source $platform/setRC.tcl
  file mkdir [file dirname [spef_file $block slow]]

  # The placed stage has no wires yet, so its nets are estimated from the
  # placement. ASAP7 has one rule set, so the fast corner gets the same
  # extraction as the slow one.
  if {$stage eq "place"} {
    estimate_parasitics -placement -spef_file [spef_file $block slow]
  } else {
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file [existing $platform/rcx_patterns.rules]
    write_spef [spef_file $block slow]
  }
  file copy -force [spef_file $block slow] [spef_file $block fast]

  set nets 0
  set channel [open [existing [spef_file $block slow]]]
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr nets
    }
  }
  close $channel
  if {$nets == 0} {
    error "no nets in [spef_file $block slow]"
  }
  puts [format "%-12s %-6s %-8s %8s  %s" level stage corner nets file]
  foreach corner {slow fast} {
    puts [format "%-12s %-6s %-8s %8d  %s" $block $stage $corner $nets [spef_file $block $corner]]
  }
} message]} {
  fail "$block: $message"
}
