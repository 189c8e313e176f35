# Top-level strips and channels, in um. The lane's shape is derived from these.

# The channel is 4.32 rather than 4.0 so that the lane column pitch stays on
# the width step below, which keeps every lane's M5 pins on the top's tracks.
set channel_width 4.32
set south_strip 5.0
set north_strip 52.0
set east_column 36.0
set lane_count 8

# Placement grid: lane width on the common step of site (0.054), M1 and M3
# tracks (0.036) and M5 tracks (0.048); lane height on two rows, so that its
# rails line up with the top's rows at either row parity.
set width_step 0.432
set height_step 0.54
# SRAM rows: four rows, the common step of rows and M4 tracks (0.048), so that
# the SRAM's M4 pins lie on the top's tracks wherever the lane height ends.
set sram_step 2.16

# Rows start one row in from the south and north edges. Cells and rails drawn
# on a row edge reach up to 23 nm past it, so rows on the die edge put shapes
# outside the die. A whole row keeps the rails on the common row grid.
set row_margin 0.27
