# Scan insertion by odb: flop swap after the floorplan, stitching after placement

# The kit's scan twin of a plain flop, or "" when there is none. Flops with an
# asynchronous reset (the reset synchronizers) have no twin and stay off the chains.
proc scan_twin {master} {
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size suffix]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "SDF${edge}x${size}_$suffix"]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# Swap every plain flop for its scan twin. The new cell keeps the name,
# place and connections of the old one, and its SE pin joins scan_enable.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
  return $count
}

# Clock root of a flop: the net reached back through buffers, inverters and
# clock gates, which is the clock port's net in a lane and a clock mux output
# at the top
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1 || [[$driver getMaster] isSequential]} {
      return [$net getName]
    }
    set net [lindex $inputs 0]
  }
  return [$net getName]
}

# Serpentine order: bands of band_height um from south to north, west to east
# in even bands and back in odd ones.
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([microns $y] / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Link the flops of one chain, each QN to the next SI
proc link_flops {flops} {
  set previous ""
  foreach flop $flops {
    if {$previous ne ""} {
      [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    set previous $flop
  }
}

# Drive a scan output port from a net through a buffer of its own. The
# port's old driver (the RTL ties it low) is removed once it drives nothing.
proc drive_scan_output {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set old_driver [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach other [$old_driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $old_driver
    }
  }
  set name [string map {[ _ ] ""} $port]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  return $buffer
}

# Move flops that must not end a chain away from its end
proc keep_off_end {flops pattern} {
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && [string match $pattern [[lindex $flops $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan: every flop of a segment matches $pattern"
  }
  set tail [lrange $flops $index+1 end]
  return [concat [lrange $flops 0 $index-1] $tail [list [lindex $flops $index]]]
}

# Stitch the scan flops into chains by location. Each chain takes its share
# of every clock domain in the order of domains, with a lockup latch between
# domains. Negative-edge flops lead their domain so that no bit is lost.
#   chains: count; domains: dict of clock root net to the chains it joins,
#   in chain order; scan_out: port name pattern with %d for the chain index;
#   avoid_last: instance name pattern that must not end a chain.
# The block's own scan_source proc gives each chain's input net.
proc scan_stitch {chains domains scan_out avoid_last} {
  set block [ord::get_db_block]
  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set band_height [expr {4 * 0.27}]

  # flops by domain, split into chains from west to east
  set segments {}
  set stitched 0
  dict for {domain domain_chains} $domains {
    set flops {}
    foreach inst [$block getInsts] {
      if {[is_scan_flop $inst] && [clock_root $inst] eq $domain} {
        lappend flops [list [lindex [$inst getLocation] 0] $inst]
      }
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    puts "scan: $total flops on $domain"
    incr stitched $total
    set shares [llength $domain_chains]
    for {set share 0} {$share < $shares} {incr share} {
      set chain [lindex $domain_chains $share]
      set first [expr {$share * $total / $shares}]
      set last [expr {($share + 1) * $total / $shares - 1}]
      set falling {}
      set rising {}
      foreach item [lrange $flops $first $last] {
        set inst [lindex $item 1]
        if {[string match SDFL* [[$inst getMaster] getName]]} {
          lappend falling $inst
        } else {
          lappend rising $inst
        }
      }
      dict set segments $chain $domain [concat \
        [serpentine $falling $band_height] [serpentine $rising $band_height]]
    }
  }

  set all_scan 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr all_scan
    }
  }
  if {$all_scan != $stitched} {
    error "scan: [expr {$all_scan - $stitched}] scan flops are on no listed clock"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set source_net [scan_source $chain]

    # At the top the chain's source (a lane's scan output) also carries the
    # top's scan output port, which moves to a net of its own.
    set out_port [$block findBTerm [format $scan_out $chain]]
    # The internal net takes a new name, so that the port keeps a net of its
    # own name and the netlist, DEF and parasitics agree.
    if {[$out_port getNet] eq $source_net} {
      $source_net rename "[string map {[ _ ] ""} [$out_port getName]]_source"
      $out_port connect [odb::dbNet_create $block [$out_port getName]]
    }
    set previous_domain ""
    set length 0
    set last_flop ""
    set chain_domains {}
    foreach domain [dict keys $domains] {
      if {[dict exists $segments $chain $domain] && [llength [dict get $segments $chain $domain]] > 0} {
        lappend chain_domains $domain
      }
    }
    foreach domain $chain_domains {
      set flops [dict get $segments $chain $domain]
      if {$previous_domain ne ""} {
        # lockup latch, open while the launching clock is low
        set latch_name [string map {. _ / _} "scan_lockup_${chain}_$domain"]
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        [$latch findITerm D] connect $source_net
        [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        set latch_net [odb::dbNet_create $block "${latch_name}_q"]
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[$last_flop getLocation]
        $latch setPlacementStatus PLACED
        set source_net $latch_net
      }
      # A segment ends the chain or feeds a lockup latch, so neither end may be
      # a synchronizer's first stage.
      set flops [keep_off_end $flops $avoid_last]
      [[lindex $flops 0] findITerm SI] connect $source_net
      link_flops $flops
      set last_flop [lindex $flops end]
      set source_net [[$last_flop findITerm QN] getNet]
      set previous_domain $domain
      incr length [llength $flops]
    }
    set buffer [drive_scan_output [format $scan_out $chain] $source_net]
    if {$last_flop ne ""} {
      $buffer setLocation {*}[$last_flop getLocation]
    }
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain holds $length flops"
  }
}

# Scan order along the clock tree
# Stitching by location put consecutive flops on different leaves of the
# tree, which the builder draws later (four in five links of a lane), and
# each such link then needed hold cells for the leaves' skew. Once the tree
# stands, each segment of a chain is ordered again so that the flops of one
# leaf net follow each other: leaves in the order of their flops' mean place
# in the old serpentine, flops of a leaf in their old order. Ends, lockup
# latches and the place of negative-edge flops stay.

# The chain element that drives a pin, through buffers: a flop, a latch, a
# block pin or a port, as {inst} or {port NAME}
proc scan_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0 && [lsearch -exact [lmap term [$net getBTerms] {$term getIoType}] INPUT] >= 0} {
      return [list port [$net getName]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_reorder {chains scan_out avoid_last} {
  set block [ord::get_db_block]

  # segment ends: lockup latch inputs, and the first buffer behind the last
  # flop of each chain, on the way to its scan output port
  set sinks {}
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend sinks [$inst findITerm D]
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set pin ""
    set net [[$block findBTerm [format $scan_out $chain]] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set pin [$driver findITerm A]
      set net [$pin getNet]
    }
    if {$pin eq "" || $driver eq "" || ![is_scan_flop $driver]} {
      error "scan: chain $chain does not end on a flop behind a buffer"
    }
    lappend sinks $pin
  }

  # segments: runs of scan flops, each ending on a latch or output buffer
  set links 0
  set same_before 0
  set same_after 0
  set segments 0
  set old_nets {}
  foreach sink $sinks {
    set flops {}
    set driver [scan_driver $sink]
    while {$driver ne "" && [llength $driver] == 1 && [is_scan_flop $driver]} {
      set flops [linsert $flops 0 $driver]
      set driver [scan_driver [$driver findITerm SI]]
    }
    if {[llength $flops] < 2} {
      continue
    }
    incr segments
    set source_net [[[lindex $flops 0] findITerm SI] getNet]

    # leaves in the order of their flops' mean position, the lockup
    # latch's own leaf last
    set latch_leaf ""
    if {[string match scan_lockup_* [[$sink getInst] getName]]} {
      set latch_leaf [[[[$sink getInst] findITerm CLK] getNet] getName]
    }
    set leaves [dict create]
    set index 0
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      set falling [string match SDFL* [[$flop getMaster] getName]]
      dict lappend leaves [list $falling $leaf] [list $index $flop]
      incr index
    }
    set keyed {}
    dict for {key members} $leaves {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
      if {[lindex $key 1] eq $latch_leaf} {
        set mean 1e9
      }
      lappend keyed [list [expr {1 - [lindex $key 0]}] $mean [lmap member $members {lindex $member 1}]]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered {*}[lindex $item 2]
    }
    set ordered [keep_off_end $ordered $avoid_last]

    set same_before [expr {$same_before + [same_leaf_links $flops]}]
    set same_after [expr {$same_after + [same_leaf_links $ordered]}]
    incr links [expr {[llength $flops] - 1}]

    # new links; the segment keeps its source and sink
    foreach flop [lrange $flops 1 end] {
      lappend old_nets [[$flop findITerm SI] getNet]
    }
    lappend old_nets [$sink getNet]
    [[lindex $ordered 0] findITerm SI] connect $source_net
    link_flops $ordered
    $sink connect [[[lindex $ordered end] findITerm QN] getNet]
  }
  if {$segments == 0} {
    error "scan: no chain segment found to order"
  }
  puts "scan: $segments segments ordered along the clock tree, $same_before of $links links within one leaf net before, $same_after after"
  remove_unloaded_buffers $old_nets
}

proc same_leaf_links {flops} {
  set count 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf eq $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# Buffers that drove only scan inputs before the new order
proc remove_unloaded_buffers {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net [lsort -unique $nets] {
      if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set inst [[lindex [$net getITerms] 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      lappend next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set nets $next
  }
  puts "scan: $removed buffers left without loads removed"
}
