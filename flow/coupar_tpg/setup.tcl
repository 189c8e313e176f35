# Top-level settings

set design coupar_tpg
set lane_views [file join [file dirname $out_dir] tpg_lane final]
set sram_lib $platform/lib/NLDM/fakeram7_256x32.lib
set macro_lefs [list $platform/lef/fakeram7_256x32.lef $lane_views/tpg_lane.lef]
set macro_libs [dict create \
  ss [list $sram_lib $lane_views/tpg_lane_slow.lib] \
  ff [list $sram_lib $lane_views/tpg_lane_fast.lib] \
  tt [list $sram_lib $lane_views/tpg_lane_typical.lib]]

# floorplan
set pin_layer M5
set tap_distance 25
set place_density 0.6
set sram_margin 2.0

# routing: M7 is the top's own, over the lanes
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# scan
# Top chain j continues lane j/2's chain j mod 2 through top registers near
# that lane. The APB registers form one segment of chain 7, next to the
# middle of the north strip, behind a lockup latch of their own.
set scan_chains 16
set scan_domains [dict create \
  u_core_clock_mux.clk_out {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} \
  u_apb_clock_mux.clk_out {7}]
set scan_out_port {scan_out[%d]}
set scan_enable_port scan_en
set sync_first_stage {*_sync?stage1*}

proc scan_source {chain} {
  set lane [[ord::get_db_block] findInst u_lane[expr {$chain / 2}]]
  return [[$lane findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
}

# spare cells
# Besides the groups that the logic's density places, a full group stands in
# each lane pair's stretch of the south strip and in the east column, so that
# the thin logic there has every kind of spare nearby.
set spare_share 0.02
set spare_reach 12.0

proc spare_anchor_regions {} {
  set block [ord::get_db_block]
  set lanes {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend lanes [[$block findInst u_lane$lane] getBBox]
  }
  set south [microns [[lindex $lanes 0] yMin]]
  set regions {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {$pair == 0 ? 0.0 : [microns [[lindex $lanes [expr {2 * $pair}]] xMin]]}]
    lappend regions [list $west 0.0 [microns [[lindex $lanes [expr {2 * $pair + 1}]] xMax]] $south]
  }
  set east [microns [[lindex $lanes 7] xMax]]
  lappend regions [list $east 0.0 [microns [[$block getDieArea] xMax]] [microns [[lindex $lanes 7] yMax]]]
  return $regions
}

# clock trees: flow/coupar_tpg/clock_tree.tcl

# timing repair
# The top is built at the fast grade's 907 ps. Repair aims 40 ps above zero
# there, which is 131 ps at the functional 998 ps, above release 1.2.1's
# sign-off slack of +105 ps.
set setup_margin 40

# Hold margins (specification, Hold margins). The bar is 5 ps at sign-off and
# in flat timing. Sign-off reads top registers up to 2.4 ps below the flow's
# extraction and flat timing 0.9 ps below the top alone, which asks 8.3 ps of
# the ECO; placement and global-route sessions aim at 12 ps so that the ECO
# has little left to do.
set hold_margin 12
set shift_hold_margin 12
# The shift outputs count from the scan clock's mean arrival, which over the
# flat design (lane registers included) is later than over the top's own
# registers: flat timing reads them up to 42.3 ps below the top alone on
# these trees (85.3 ps on release 1.3's), so they are held to 50 ps. The APB
# inputs get their shift hold cells in the ECO alone, on routed parasitics,
# where placement estimates asked twice their need.
# bc_zero has no shift hold check: it reaches only its register's D input,
# which scan_en deselects (constraints/coupar_tpg.shift.sdc).
set shift_output_hold_margin 50
set shift_input_hold_margin 9
set shift_margin_inputs {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
set shift_wide_inputs {}
set shift_wide_input_margin 0
set func_input_hold_margins {}

# routing
set route_adjustment_layers M2-M7
set route_adjustment 0.25

# Metal revision field
# Each bit's high tie cell abuts its low one in the same row, and both are
# fixed before legalization, so that a bit can be rewired with the metal
# masks alone.
proc place_revision_ties {} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} {
      lappend fixed [$inst getBBox]
    }
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    set low [$block findInst "u_metal_revision.u_bit${bit}_low"]
    set high [$block findInst "u_metal_revision.u_bit${bit}_high"]
    if {$low eq "NULL" || $high eq "NULL"} {
      error "place: revision bit $bit has no tie pair"
    }
    # The pair goes where global placement put the cell that drives the bit,
    # next to its load. The other cell has no load and may lie anywhere, and
    # the repair gave a bit whose driver stood far from its load a tie cell
    # of its own.
    set anchor $low
    foreach inst [list $low $high] {
      set net [[lindex [$inst getITerms] [lsearch -exact [lmap term [$inst getITerms] {$term isOutputSignal}] 1]] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        set anchor $inst
      }
    }
    lassign [$anchor getLocation] x y
    # nearest unflipped row segment with room for the pair (rows are cut by
    # the macros); legalization moved pairs out of flipped rows
    set row_of_pair ""
    set best 1e30
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box getDX] < 4000 || [$row getOrient] ne "R0"} {
        continue
      }
      set dx [expr {max(0, max([$box xMin] - $x, $x - ([$box xMax] - 2000)))}]
      set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
      if {$dx + $dy < $best} {
        set best [expr {$dx + $dy}]
        set row_of_pair $row
      }
    }
    set box [$row_of_pair getBBox]
    set site [[$row_of_pair getSite] getWidth]
    set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
    set x [expr {max([$box xMin], min($x, [$box xMax] - 2000))}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    while {1} {
      set clear 1
      foreach other $fixed {
        if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
            && [$other xMin] < $x + $width && [$other xMax] > $x} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
      incr x $site
    }
    $low setLocation $x [$box yMin]
    $high setLocation [expr {$x + [[$low getMaster] getWidth]}] [$box yMin]
    foreach inst [list $low $high] {
      $inst setOrient [$row_of_pair getOrient]
      $inst setPlacementStatus FIRM
    }
    lappend fixed [$low getBBox] [$high getBBox]
  }
}

proc fix_revision_ties {} {
  set block [ord::get_db_block]
  for {set bit 0} {$bit < 4} {incr bit} {
    set low_box [[$block findInst "u_metal_revision.u_bit${bit}_low"] getBBox]
    set high_box [[$block findInst "u_metal_revision.u_bit${bit}_high"] getBBox]
    puts "place: revision bit $bit tie cells at [microns [$low_box xMin]] [microns [$low_box yMin]] um after legalization"
    if {[$low_box yMin] != [$high_box yMin] || [$low_box xMax] != [$high_box xMin]} {
      error "place: revision bit $bit tie cells were pulled apart by legalization"
    }
  }
  puts "place: revision tie pairs abut and are fixed"
}

# Hold into the template SRAMs
# Sign-off reads these paths 3.3 ps below the flow's extraction, and the
# ECO's global-route estimates read them about 5 ps above it, so the ECO does
# not see what they lack. Their clock pins take 4 ps of hold uncertainty
# beyond the SDC's 10 ps in every layout session.
set sram_hold_extra 4

proc hold_allowances {} {
  global sram_hold_extra
  set_clock_uncertainty -hold [expr {10 + $sram_hold_extra}] [get_pins *u_memory/clk]
}
