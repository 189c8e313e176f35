# Top floorplan: lane columns, template SRAMs, pins and power mesh

source $flow_dir/lib/geometry.tcl

set db [ord::get_db]
set lane_master [$db findMaster tpg_lane]
set sram_master [$db findMaster fakeram7_256x32]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# outline
# The lane columns with their channels and the east column set the width, the
# strips and the lane the height. The die is then made exactly 2:1, and the
# rounding left over from the lane's own sizing goes to the north strip or
# the east column.
set column_pitch [expr {$lane_width + $channel_width}]
set lane_y [expr {ceil($south_strip / $height_step) * $height_step}]
set width [expr {$lane_count * $column_pitch + $east_column}]
set height [expr {$lane_y + $lane_height + $north_strip}]
if {$width > 2 * $height} {
  set height [expr {ceil($width / 2 / $height_step) * $height_step}]
}
set width [expr {2 * $height}]
set east_x [expr {$lane_count * $column_pitch}]
puts [format "floorplan: die %.3f x %.3f um, north strip %.3f um, east column %.3f um" \
  $width $height [expr {$height - $south_strip - $lane_height}] [expr {$width - $east_x}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_margin $width [expr {$height - $row_margin}]]
source $platform/openRoad/make_tracks.tcl

# lanes
# Lane i stands at the south edge in column i, lane 0 at the west. The south
# strip is rounded up to two rows, so that lane rails line up with the top's.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  place_macro -macro_name u_lane$lane -location [list [expr {$lane * $column_pitch}] $lane_y] \
    -orientation R0 -exact
}

# template SRAMs
# Each SRAM stands above the east part of its lane with its pins facing west,
# toward the template port and the lane's template pins. On the west part, lane
# 0's SRAM sat in the die's corner, 37 um from the nearest VDD bump, and took
# the top's worst static drop (2.17%).
set sram_y [expr {$lane_y + $lane_height + ($height - $lane_y - $lane_height - $sram_height) / 2}]
set sram_y [snap_down $sram_y $sram_step]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] ne $sram_master || ![regexp {^u_template([0-9]+)} [$inst getName] -> lane]} {
    continue
  }
  place_macro -macro_name [$inst getName] \
    -location [list [snap_down [expr {$lane * $column_pitch + $lane_width - $sram_width - $sram_margin}] 0.054] $sram_y] \
    -orientation R0 -exact
}

# The channels between lanes keep no rows: the halo of half a channel cuts them.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$channel_width / 2}] \
  -halo_width_y [expr {$channel_width / 2}]

# power grid
# M1 and M2 rails with M5 and M6 straps serve the top's rows, M7 straps cross
# the lanes and land on their M6 pins, and the M8 and M9 mesh matches the
# bumps: each rail on a 50 um pitch, the two rails 25 um apart.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 keeps the lanes' phase (the lanes start one pitch up), and the offset
# keeps every strap pair clear of the lanes' north and south edges. A pair
# across an edge overlaps the lane's clipped last strap, and the V6 arrays of
# the two grids then collide.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 23.4 -pitch 50 -offset 12.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 12.5
# A second strap of each rail halfway between its bump lines halves the lateral
# path to the die's edges. The first top run had 2.47% of drop on VDD at the
# west SRAM, fed along one M8 strap from the bump 37 um away.
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 50 -offset 2.0 -nets VDD
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 50 -offset 27.0 -nets VSS
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 50 -offset 2.0 -nets VDD
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 50 -offset 27.0 -nets VSS
# A third M8 strap of VDD in each pitch, between the VSS straps. Without it no
# VDD strap ran north of y = 152.3 um, and with the die of release 1.2 the
# drop at the north edge (u_template7) reached 2.007% of the 2.0% share.
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 50 -offset 17.5 -nets VDD
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays inside the deck's spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name lanes -macro -cells tpg_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# A grid halo narrower than the row halo lets the core straps reach the rails
# of the rows just beyond it.
define_pdn_grid -name srams -macro -cells fakeram7_256x32 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.9
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# south pins in the PHY row's order
# Lane i's link pins lie within its column, in the lane's own pin order, so
# that each runs straight north through the south strip to its lane pin.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set x [expr {$lane * $column_pitch}]
  set pins [concat "rx_rst_n\[$lane\]" "rx_clk\[$lane\]" [bus_bits rx_data$lane 63 0]]
  place_edge_pins south $pin_layer $pins [expr {$x + 0.5}] [expr {$x + $lane_width - 0.5}]
}
set pins [concat tp_valid [bus_bits tp_data 95 0]]
place_edge_pins south $pin_layer $pins [expr {$east_x + 0.5}] [expr {$width - 0.5}]

# north pins
# Clock, reset, bunch count, APB and test controls sit in the middle, above
# the APB and bunch-count logic. Each lane's two chain ports sit above its
# column, clear of the middle group.
set lane_center_3 [expr {3 * $column_pitch + $lane_width / 2}]
set lane_center_4 [expr {4 * $column_pitch + $lane_width / 2}]
set pins [concat core_clk core_rst_n bc_zero apb_clk apb_rst_n \
  apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 15 0] [bus_bits apb_pwdata 31 0] \
  [bus_bits apb_prdata 31 0] apb_pready apb_pslverr scan_clk scan_en test_mode]
place_edge_pins north $pin_layer $pins $lane_center_3 $lane_center_4
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set first [expr {2 * $lane}]
  set second [expr {2 * $lane + 1}]
  set pins [list "scan_in\[$first\]" "scan_in\[$second\]" "scan_out\[$first\]" "scan_out\[$second\]"]
  set x [expr {$lane * $column_pitch}]
  if {$lane < $lane_count / 2} {
    place_edge_pins north $pin_layer $pins [expr {$x + 0.5}] [expr {$x + $lane_width / 4}]
  } else {
    place_edge_pins north $pin_layer $pins [expr {$x + 3 * $lane_width / 4}] [expr {$x + $lane_width - 0.5}]
  }
}
