# Lane floorplan: outline, power grid and pins

source $flow_dir/lib/geometry.tcl

# outline
# At the top the eight lane columns, their channels and the east column are
# twice as wide as the lane plus both strips are high:
#   8 w + 8 c + e = 2 (h + s + n)
# With h = A / w for the lane's core area A this is a quadratic in w.
set cell_area [expr {[area_with_scan] * (1.0 + $spare_share)}]
set lane_area [expr {$cell_area / $utilization}]
set offset [expr {2 * ($south_strip + $north_strip) - $lane_count * $channel_width - $east_column}]
set width [expr {($offset + sqrt($offset * $offset + 8.0 * $lane_count * $lane_area)) / (2.0 * $lane_count)}]
set width [expr {round($width / $width_step) * $width_step}]
set height [expr {ceil($lane_area / $width / $height_step) * $height_step}]
puts [format "floorplan: cells %.1f um2 with scan flops and spares, lane %.3f x %.3f um" $cell_area $width $height]

# A fixed outline (lane_outline) keeps the chip's floorplan. The cells must
# still fill it to the planned utilization within half a point.
if {[info exists lane_outline]} {
  lassign $lane_outline width height
  set filled [expr {$cell_area / ($width * $height)}]
  puts [format "floorplan: fixed outline %.3f x %.3f um, %.1f%% utilization" $width $height [expr {100.0 * $filled}]]
  if {$filled > $utilization + 0.005} {
    error "floorplan: the cells fill the fixed outline to [format %.1f [expr {100.0 * $filled}]]%"
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_margin $width [expr {$height - $row_margin}]]
source $platform/openRoad/make_tracks.tcl

# taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# power grid
# M5 and M6 straps at the kit's pitch, M6 as the block's supply pins. The
# top joins these from its M7 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 offset keeps the last strap pair whole below the north edge, where
# the top's grid meets the lane.
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

# link pins on the south edge in the PHY row's order
set link_pins [concat rx_rst_n rx_clk [bus_bits rx_data 63 0]]
place_edge_pins south $pin_layer $link_pins 0.5 [expr {$width - 0.5}]

# core pins on the north edge
# The template SRAM stands above the lane's west side with its pins facing
# east, so the template port comes first. The clock pin sits near the middle
# and the energy port at the east end, toward the tower summation.
set north_pins [concat \
  [bus_bits tpl_frac 29 0] [bus_bits tpl_addr 7 0] tpl_valid \
  rel_valid [bus_bits rel_tag 7 0] \
  cfg_valid cfg_write [bus_bits cfg_addr 6 0] [bus_bits cfg_wdata 31 0] \
  core_rst_n core_clk \
  cfg_ready [bus_bits cfg_rdata 31 0] status_lock status_error \
  scan_en test_mode [bus_bits scan_in 1 0] [bus_bits scan_out 1 0] \
  energy_valid [bus_bits energy_channel 4 0] [bus_bits energy_value 17 0] energy_flags]
place_edge_pins north $pin_layer $north_pins 0.5 [expr {$width - 0.5}]
