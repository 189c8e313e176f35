# coupar_tpg, scan shift mode (ps, fF)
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

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Shift mode: the tester holds both test controls high, so every clock mux selects
# scan_clk. It also holds the functional clocks low, which reach no register here.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk apb_clk rx_clk*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The template SRAM has a typical view only, so it gets 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# port drivers and loads
# The timing views are written with ::skip_port_drivers set, because the driving cell
# would otherwise be counted into every arc of a view.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ports
# The tester drives and strobes every pin within 2 ns of the scan clock at the registers.
set shift [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rx_data* bc_zero apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in*}]
set_input_delay {*}$shift -max 2000 $shift_inputs
set_input_delay {*}$shift -min 0 $shift_inputs
set_output_delay {*}$shift -max 2000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# functional crossings
# The scan flop's function is QN = !(SE ? SI : D), so with scan_en held at 1 no value
# on D reaches a flop, and the D inputs behind the APB handshake carry no data while
# shifting. Their hold checks across the APB and core branches of the scan tree are cut,
# as the functional mode cuts them between the two clocks.
# scripts/shift_false_paths proves on the final netlists that every endpoint below is
# the D input of a scan flop whose SE is scan_en through buffers.
set request [get_pins u_apb_regs.req\$*/CLK]
set request_sync [get_pins u_apb_regs.u_req_sync.stage1*/D]
set_false_path -hold -from $request -to $request_sync
set acknowledge [get_pins u_apb_regs.ack\$*/CLK]
set acknowledge_sync [get_pins u_apb_regs.u_ack_sync.stage1*/D]
set_false_path -hold -from $acknowledge -to $acknowledge_sync
set held_fields [get_pins u_apb_regs.hold_*/CLK]
set command_fields [get_pins u_apb_regs.command_*/D]
set_false_path -hold -from $held_fields -to $command_fields
set read_data [get_pins u_apb_regs.core_rdata*/CLK]
set read_data_apb [get_pins u_apb_regs.apb_prdata*/D]
set_false_path -hold -from $read_data -to $read_data_apb

# bc_zero
# The pin reaches only the D input of its own register, so no value on it is loaded
# while shifting, and both its checks are cut. Its hold check from the scan clock's
# mean arrival took about 200 ps of hold cells at SS, which the functional mode's
# 550 ps input budget could not carry at 907 ps.
set bc_zero_input [get_ports bc_zero]
set bc_zero_capture [get_pins u_bx_align.bc_zero_q*/D]
set_false_path -from $bc_zero_input -to $bc_zero_capture

# resets
# The reset inputs stay asynchronous in shift, with the bounds of functional mode.
set_input_delay {*}$shift 0 [get_ports {core_rst_n apb_rst_n rx_rst_n*}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rx_rst_n*]
set_false_path -hold -from [get_ports rx_rst_n*]
