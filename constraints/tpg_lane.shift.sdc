# tpg_lane, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core period (ps): 998 for the functional grade. A speed grade sets CORE_PERIOD, as a
# Tcl or an environment variable, and every bound below that derives from the core
# period follows it.
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 998
}

# Link period (ps): 3,118 unless LINK_PERIOD is set. A crossing is 25 core cycles
# and 8 link words, so a speed grade that runs the core faster runs the links
# faster by the same share, and sets LINK_PERIOD beside CORE_PERIOD.
if {[info exists ::LINK_PERIOD]} {
  set link_period $::LINK_PERIOD
} elseif {[info exists ::env(LINK_PERIOD)] && $::env(LINK_PERIOD) ne ""} {
  set link_period $::env(LINK_PERIOD)
} else {
  set link_period 3118
}

# scan_clk
# The top's clock muxes put scan_clk on both lane clock ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Shift mode: the tester holds both test controls high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
# The timing views of a partition are written with ::skip_port_drivers set, because
# the driving cell would otherwise be counted into every arc of the view.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ports
# The tester drives and strobes every pin within 2 ns of the scan clock at the registers.
set shift [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rx_data* core_rst_n rel_* tpl_frac* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$shift -max 2000 $shift_inputs
set_input_delay {*}$shift -min 0 $shift_inputs
set_output_delay {*}$shift -max 2000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# resets
# The raw link reset and the core reset's path into the link side's synchronizer stay
# asynchronous in shift, with the same bounds as in functional mode.
set_input_delay {*}$shift 0 [get_ports rx_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
set core_reset_link [get_pins u_rx_core_reset_sync.stages*/RESETN]
set_max_delay $link_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_link
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_link

# functional crossings
# The scan flop's function is QN = !(SE ? SI : D), so with scan_en held at 1 no value
# on D reaches a flop, and the D inputs behind the lane's crossings carry no data while
# shifting. Their hold checks between the link and core branches of the scan tree,
# which the top's link clock muxes skew apart, are cut as the functional mode cuts them.
# scripts/shift_false_paths proves on the final netlists that every endpoint below is
# the D input of a scan flop whose SE is scan_en through buffers.
set write_gray [get_pins u_buffer.write_gray*/CLK]
set write_gray_sync [get_pins u_buffer.u_write_gray_sync.stage1*/D]
set_false_path -hold -from $write_gray -to $write_gray_sync
set read_gray [get_pins u_buffer.read_gray*/CLK]
set read_gray_sync [get_pins u_buffer.u_read_gray_sync.stage1*/D]
set_false_path -hold -from $read_gray -to $read_gray_sync
set lock [get_pins u_align.locked*/CLK]
set lock_sync [get_pins u_lock_sync.stage1*/D]
set_false_path -hold -from $lock -to $lock_sync
set buffer_words [get_pins u_buffer.storage*/CLK]
set reader_inputs [get_pins u_reader.*/D]
set_false_path -hold -from $buffer_words -to $reader_inputs
