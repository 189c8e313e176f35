# Lane ECO settings

# 5 ps bar, 0.9 ps to sign-off, 0.3 ps to flat timing
set eco_hold_margin 7
