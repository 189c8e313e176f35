# Top clock trees: lane pins and template SRAM clocks

# The lanes are sinks with the tree latency of their timing views, so the top
# tree reaches each lane pin that much ahead of its own registers.
set tree_options {
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -root_buf BUFx16f_ASAP7_75t_L
  -max_skew 25
}

# Sizing targets at SS, in ps: register and macro clock pins, tree buffer
# inputs, spread of arrivals. The core trunk crosses the north strip through
# a dozen repeaters on long wires. At the lane's 40 ps each of them shrank and
# the top's registers came about 40 ps later, so the trunk is held to 25 ps.
set clock_sizing {55 25 10}

# The clock gates of the APB hold, command, read data and template capture
# registers stand at the centres of their banks (place_clock_gates), so that
# each gated net is a short star and the core tree sees one sink per bank.
# Each gate keeps the builder's root and is only sized for it
# (size_clock_gates): the eight template capture banks are alike but only some
# of them could drop their roots, which put 90 ps of flat skew between them,
# and building the top's tree again above the gates filled it with SLVT
# buffers and cost the shift mode's bc_zero hold.
set clock_gate_roots keep
#
# The tree builder puts SRAMs and hardened blocks on one macro tree and would
# clock each SRAM far ahead of the registers beside it. The SRAM clock pins are
# taken off before the tree and each is hung afterwards in its lane's branch of
# the core tree, next to its own template port.
proc before_clock_tree {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      [$inst findITerm clk] disconnect
    }
  }
  place_clock_gates
}

# Latency inside the lane from its core clock pin to its registers, from the
# slow view's clock tree arc at the smallest input slew
proc lane_internal_latency {} {
  global lane_views
  set channel [open $lane_views/tpg_lane_slow.lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  set arc [string first max_clock_tree_path $text $start]
  if {$start < 0 || $arc < 0 || ![regexp -start $arc {values\("([0-9.]+)} $text -> latency]} {
    error "clock tree: no core_clk tree latency in the lane's slow view"
  }
  return $latency
}

# Sizing counts a lane's registers with the tree inside the lane. The core
# clock's latency serves every lane pin, since each rx tree has one sink.
proc clock_sink_latency {pin} {
  global lane_latency
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "tpg_lane"} {
    return 0.0
  }
  if {![info exists lane_latency]} {
    set lane_latency [lane_internal_latency]
  }
  return $lane_latency
}

# Mean latest arrival at the clock pins of the top's own core registers
proc top_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$master in {tpg_lane fakeram7_256x32} || $arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock tree: no top register on core_clk"
  }
  return [expr {$total / $count}]
}

proc after_clock_tree {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  # Lane clock pins
  # The builder balances the lanes' pins against the tree latency of their
  # views. A lane whose registers still come out 30 ps or more ahead of the
  # top's own gets delay buffers at its pin.
  set internal [lane_internal_latency]
  set target [top_register_arrival]
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "tpg_lane"} {
      continue
    }
    set name [$lane getName]
    set arrival [expr {[get_property [get_pins $name/core_clk] arrival_max_rise] + $internal}]
    set count [expr {max(0, min(3, int(floor(($target - $arrival) / 30.0))))}]
    lassign [[$lane findITerm core_clk] getAvgXY] found pin_x pin_y
    for {set index 0} {$index < $count} {incr index} {
      set net [[$lane findITerm core_clk] getNet]
      set buffer "[string map {. _} $name]_clock_delay$index"
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [list $name/core_clk] \
        -location [list [microns $pin_x] [expr {[microns $pin_y] + 1.0}]] \
        -buffer_name $buffer -net_name "${buffer}_out"
    }
    puts [format "clock tree: %s registers at %.1f ps against %.1f ps for the top's, %d delay buffers" \
      $name $arrival $target $count]
  }

  # Template SRAM clocks
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "fakeram7_256x32"} {
      continue
    }
    regexp {^(u_template[0-9]+)\.} [$sram getName] -> port
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y

    # nearest register of the same template port that no clock gate serves
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if {![string match "$port.*" [$inst getName]] || [$inst findITerm CLK] eq "NULL" ||
          [is_clock_gate $inst] || [behind_clock_gate $inst]} {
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
    # The SRAM's buffer hangs beside the leaf buffer of that register, on the
    # net above it, so the SRAM is clocked with its port's registers and not
    # one buffer and a long wire after them.
    set leaf [[$best findITerm CLK] getNet]
    set net $leaf
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [lindex [lmap term [[$iterm getInst] getITerms] {
          expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]}
        }] 0]
        if {$input ne ""} {
          set net $input
        }
      }
    }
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

  # Scan clock
  # The functional mode holds scan_clk at 0, so neither the tree builder nor the
  # repair sees its net from the pin to the ten clock muxes, which spans the die:
  # its pin buffer, a BUFx2, gave 630 ps edges at the muxes in the shift mode,
  # and the rx muxes 376 ps of delay. For this session the pin is a clock of its
  # own: the pin buffer becomes a BUFx16f and the long wires get repeaters.
  set port_net [[[ord::get_db_block] findBTerm scan_clk] getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      $buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
      puts "clock tree: scan_clk pin buffer [$buffer getName] is a BUFx16f"
    }
  }
  # Only the nets up to the clock muxes take repeaters: the clock of this
  # session reaches every tree behind the muxes too, whose nets are held.
  set scan_nets [list [$port_net getName]]
  foreach iterm [$port_net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend scan_nets [[$output getNet] getName]
      }
    }
  }
  set held [get_nets -quiet *]
  set_dont_touch $held
  unset_dont_touch [get_nets $scan_nets]
  set cells_before [llength [[ord::get_db_block] getInsts]]
  unset_case_analysis [get_ports scan_clk]
  create_clock -name scan_repeaters -period 10000 [get_ports scan_clk]
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 100
  puts "clock tree: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] repeaters on the scan clock nets [join $scan_nets {, }]"
  delete_clock [get_clocks scan_repeaters]
  set_case_analysis 0 [get_ports scan_clk]
  unset_dont_touch [get_nets -quiet *]
}
