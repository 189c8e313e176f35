# Instances of one stage database, and the loads of its layout buffers

set database $::env(STAGE_DB)
set out $::env(CELLS_FILE)

if {[catch {
  if {![file isfile $database] || [file size $database] == 0} {
    error "missing or empty: $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # name, master, area
  set channel [open $out w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $channel [format "cell %s %s %.6f" [$inst getName] [$master getName] $area]
  }

  # Every load of a hold, branch, repair or port buffer, as instance and pin
  # or as a port, so that the chains can be followed to their ends.
  if {[info exists ::env(CHAINS)] && $::env(CHAINS)} {
    foreach inst [$block getInsts] {
      if {![regexp {^(hold|scan_branch|rebuffer|split|wire|max_length|load_slew|output)[0-9]*$} [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set cell [$load getInst]
            puts $channel "load [$inst getName] [$cell getName] [[$load getMTerm] getName] [[$cell getMaster] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          puts $channel "load [$inst getName] [$bterm getName] PORT -"
        }
      }
    }
  }
  close $channel
  puts "[llength [$block getInsts]] instances of $database"
} message]} {
  puts "FAIL: $message"
  exit 1
}
