# tpg_lane, functional mode (ps, fF)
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

# rx_clk
create_clock -name rx_clk -period $link_period [get_ports rx_clk]
set_clock_uncertainty -setup 95 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Functional mode: the top ties both test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# link port
# Counted from rx_clk at the lane pin, not from the tree, as at the top's pin.
set_input_delay -clock rx_clk -max 1350 [get_ports rx_data*]
set_input_delay -clock rx_clk -min 0 [get_ports rx_data*]

# north ports
set core [at_mean_arrival core_clk]
set north_inputs [get_ports {core_rst_n rel_valid rel_tag* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max 400 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_input_delay {*}$core -max 550 [get_ports tpl_frac*]
set_input_delay {*}$core -min 0 [get_ports tpl_frac*]
set_output_delay {*}$core -max 500 [get_ports {tpl_valid tpl_addr*}]
set_output_delay {*}$core -min 0 [get_ports {tpl_valid tpl_addr*}]
set north_outputs [get_ports {energy_* cfg_ready cfg_rdata* status_*}]
set_output_delay {*}$core -max 400 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# scan ports
# A lane chain starts on link registers and ends on core registers.
set link [at_mean_arrival rx_clk]
set_input_delay {*}$link -max 400 [get_ports scan_in*]
set_input_delay {*}$link -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# link reset
# rx_rst_n is raw and asynchronous. We bound it to one core period, the fastest clock
# whose reset synchronizer it reaches, so each domain leaves reset within one cycle.
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# core reset into the link domain
# core_rst_n also clears the link side's reset synchronizer asynchronously. It is bound
# to one link period, the clock of that synchronizer.
set core_reset_link [get_pins u_rx_core_reset_sync.stages*/RESETN]
set_max_delay $link_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_link
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_link

# Gray pointers
# Both pointer buses cross through two-stage synchronizers with the 800 ps datapath bound
# of the specification.
set write_gray [get_pins u_buffer.write_gray*/CLK]
set write_gray_sync [get_pins u_buffer.u_write_gray_sync.stage1*/D]
set_max_delay 800 -ignore_clock_latency -from $write_gray -to $write_gray_sync
set_false_path -hold -from $write_gray -to $write_gray_sync
set read_gray [get_pins u_buffer.read_gray*/CLK]
set read_gray_sync [get_pins u_buffer.u_read_gray_sync.stage1*/D]
set_max_delay 800 -ignore_clock_latency -from $read_gray -to $read_gray_sync
set_false_path -hold -from $read_gray -to $read_gray_sync

# lock status
# A level, bound to one core period so the status is seen within one cycle of its
# two synchronizer stages.
set lock [get_pins u_align.locked*/CLK]
set lock_sync [get_pins u_lock_sync.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from $lock -to $lock_sync
set_false_path -hold -from $lock -to $lock_sync

# buffer words
# A word and the write pointer that covers it leave on the same link edge. The reader
# loads the word no earlier than two core edges after the pointer reaches its first
# synchronizer stage, so the words get two core periods. The same holds for the enables
# of the reader's word gates, which the first-word bit reaches.
set buffer_words [get_pins u_buffer.storage*/CLK]
set reader_inputs [concat [get_pins u_reader.*/D] [get_pins u_reader.*/ENA]]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $buffer_words -to $reader_inputs
set_false_path -hold -from $buffer_words -to $reader_inputs

# scan lockup latches
# The latches between clock domains of a chain only pass scan data, and scan_en is 0
# in this mode, so their arcs are cut here. They exist only once the chains are
# stitched, hence the quiet query.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_disable_timing $lockup_latches
}
