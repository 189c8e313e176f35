# Top-level strips and channels, in um. The lane's shape is derived from these.

set channel_width 4.0
set south_strip 5.0
set north_strip 52.0
set east_column 36.0
set lane_count 8

# Placement grid: lane width on the common step of site (0.054), M1 and M3
# tracks (0.036) and M5 tracks (0.048); lane height on two rows, so that its
# rails line up with the top's rows at either row parity.
set width_step 0.432
set height_step 0.54
