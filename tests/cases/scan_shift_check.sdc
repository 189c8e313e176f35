# Scan shift across the block, chip level (ps)

# scan_clk
# The chip's scan tree is not built yet, so the chip's flops are clocked at
# the block's scan_clk pin. The block's own insertion is inside its view.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
set_propagated_clock [get_clocks scan_clk]

# mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
