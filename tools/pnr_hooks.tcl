# Layout tool hooks, sourced by flow/lib/setup.tcl from $PNR_HOOKS

# Placement and global-route estimates from the extraction rules
proc hook_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Router violations on a routed design, counted without routing
proc hook_route_violations {} {
  utl::teeStringBegin
  detailed_route -check_only
  set text [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {[llength $counts] == 0} {
    error "routing: the router's check gave no count"
  }
  return [lindex $counts end]
}

# Opens, dead ends and loops in the routed metal, as a count
proc hook_check_wiring {} {
  return [check_wiring]
}

# Partition abstract
# Shapes stay as drawn within a micron of the edge and the inside is closed.
# A fully blocked abstract covers the pins too, and the top's router then
# reads every via onto a lane pin as a short.
proc hook_abstract_lef {file} {
  write_abstract_lef -edge_detail 1.0 $file
}

# A trial of layout changes that is undone afterwards
proc hook_begin_trial {} {
  begin_trial
}

proc hook_undo_trial {} {
  end_trial -undo
}

# Repairs for the kit's limits alone
# laypnr's repair also buffers nets that neighbours may disturb (resets,
# inputs of hardened blocks, wires over them; RSZ-9972), which no limit or
# sign-off check asks for: 1,314 buffers at the top's global route in
# release 1.3. set_signoff_parts -noise_cures 0 turns that off and is kept in
# the database.
proc hook_repairs_for_limits {} {
  set_signoff_parts -noise_cures 0
}

# Hold repair up to the margin and no further
# Without -hold_missed_only, laypnr's hold repair also pads ends that meet the
# margin narrowly: one end under 9 ps at the top's global route took 997
# buffers and ended at 13.9 ps.
proc hook_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
