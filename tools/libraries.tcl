# ASAP7 slow-corner Liberty files, RVT first and the template SRAM last

proc asap7_libraries {block} {
  set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend libraries {*}[lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]]
    }
    lappend libraries [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  }
  if {$block eq "coupar_tpg"} {
    lappend libraries [file join $lib_dir fakeram7_256x32.lib]
  }
  return $libraries
}
