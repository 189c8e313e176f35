# Top clock trees: template SRAM clocks

# The tree builder puts SRAMs and hardened blocks on one macro tree and would
# clock each SRAM far ahead of the registers beside it. The SRAM clock pins are
# taken off before the tree and each is hung afterwards on the leaf net of its
# own template port, in its lane's branch of the core tree.
proc before_clock_tree {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      [$inst findITerm clk] disconnect
    }
  }
}

proc after_clock_tree {} {
  set block [ord::get_db_block]
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "fakeram7_256x32"} {
      continue
    }
    regexp {^(u_template[0-9]+)\.} [$sram getName] -> port
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y

    # nearest register of the same template port
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if {![string match "$port.*" [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock tree: no register of $port to take the clock of [$sram getName] from"
    }
    set net [[$best findITerm CLK] getNet]
    $pin connect $net

    # The SRAM's clock pin is 25 fF and tens of microns away, which slowed the
    # leaf's edge at the port's registers to 89 ps (60 ps is the limit at TT).
    # A clock buffer beside the port's register drives the SRAM on a net of its own.
    set sram_buffer "[string map {. _} $port]_sram_clock_buffer"
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$net getName] -load_pins [list [$sram getName]/clk] \
      -location [list [microns [lindex [$best getLocation] 0]] [microns [lindex [$best getLocation] 1]]] \
      -buffer_name $sram_buffer -net_name "${sram_buffer}_out"
    puts "clock tree: [$sram getName] clocked from [$net getName] through $sram_buffer, [format %.1f [microns $best_distance]] um from [$best getName]"
  }
}
