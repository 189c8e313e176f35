# coupar_tpg, functional mode (ps, fF)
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

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# rx_clk0 to rx_clk7
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk$lane -period $link_period [get_ports "rx_clk\[$lane\]"]
  set_clock_uncertainty -setup 95 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 10 [get_clocks rx_clk$lane]
}

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Functional mode: test controls low, and the scan clock is held low by the chip.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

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

# link ports
# rx_data counts from rx_clk at the pin, not from the tree.
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock rx_clk$lane -max 1250 [get_ports rx_data$lane*]
  set_input_delay -clock rx_clk$lane -min 0 [get_ports rx_data$lane*]
}

# bunch count and trigger primitives
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 550 [get_ports bc_zero]
set_input_delay {*}$core -min 0 [get_ports bc_zero]
set_output_delay {*}$core -max 450 [get_ports tp_*]
set_output_delay {*}$core -min 0 [get_ports tp_*]

# APB
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports
# Chain j starts on link registers of lane j/2 and ends on core registers beside it.
for {set chain 0} {$chain < 16} {incr chain} {
  set lane [expr {$chain / 2}]
  set link [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$link -max 400 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$link -min 0 [get_ports "scan_in\[$chain\]"]
}
# Chain 7 ends on the APB segment behind its own lockup latch, so its output counts from
# apb_clk.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != 7} {
    set_output_delay {*}$core -max 400 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
set_output_delay {*}$apb -max 400 [get_ports "scan_out\[7\]"]
set_output_delay {*}$apb -min 0 [get_ports "scan_out\[7\]"]

# resets
# The three reset inputs are raw and asynchronous. Each is bound to one period of the
# fastest clock whose reset synchronizer it reaches, so every domain leaves reset within
# one cycle: core_rst_n and rx_rst_n reach core-clock synchronizers, apb_rst_n only the
# APB one.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock rx_clk$lane 0 [get_ports "rx_rst_n\[$lane\]"]
}
set_max_delay $core_period -ignore_clock_latency -from [get_ports rx_rst_n*]
set_false_path -hold -from [get_ports rx_rst_n*]

# APB request and acknowledge
# Single-bit levels of the four-phase handshake, each bound to one core period so that
# it reaches its first synchronizer stage within one cycle of the faster clock.
set request [get_pins u_apb_regs.req\$*/CLK]
set request_sync [get_pins u_apb_regs.u_req_sync.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync
set acknowledge [get_pins u_apb_regs.ack\$*/CLK]
set acknowledge_sync [get_pins u_apb_regs.u_ack_sync.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# APB held fields
# Address, data and direction are held from the setup phase, one APB cycle before req
# rises. The core loads them two core edges after req reaches its first stage at the
# earliest, so they get two core periods.
set held_fields [get_pins u_apb_regs.hold_*/CLK]
set command_fields [get_pins u_apb_regs.command_*/D]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $held_fields -to $command_fields
set_false_path -hold -from $held_fields -to $command_fields

# APB read data
# core_rdata is held from the edge that raises ack, and the APB side loads it four APB
# edges after ack reaches its first stage. We keep it to the same two core periods as
# the other held buses.
set read_data [get_pins u_apb_regs.core_rdata*/CLK]
set read_data_apb [get_pins u_apb_regs.apb_prdata*/D]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $read_data -to $read_data_apb
set_false_path -hold -from $read_data -to $read_data_apb

# scan lockup latches
# The latches between clock domains of a chain only pass scan data, and scan_en is 0
# in this mode, so their arcs are cut here. They exist only once the chains are
# stitched, hence the quiet query.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_disable_timing $lockup_latches
}


# core reset into the lanes' link domains
# Each lane's core_rst_n also clears that lane's link-side reset synchronizer at once,
# which the lane's timing view keeps as a check against its link clock. That is the only
# path from core_clk to a link clock at this level, and it is bound to one link period,
# as the lane bounds it inside.
set_max_delay $link_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk*]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk*]
