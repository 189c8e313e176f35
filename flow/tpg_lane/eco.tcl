# Lane ECO settings

# Hold inside a lane reads 4 to 6 ps worse in flat timing than alone, so the
# ECO keeps the lane's functional hold margin in the shift mode too.
set eco_hold_margin 8
