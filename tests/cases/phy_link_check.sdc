# One link into lane 0, chip level (ps)

# link_clk
# The PHY view passes link_clk to rx_clk without delay and launches rx_data
# from it, so one clock times the link at the block's pins.
create_clock -name link_clk -period 3118 [get_ports link_clk]
set_clock_uncertainty -setup 95 [get_clocks link_clk]
set_clock_uncertainty -hold 10 [get_clocks link_clk]
set_propagated_clock [get_clocks link_clk]
