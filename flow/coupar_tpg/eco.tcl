# Top ECO settings

# 5 ps bar, up to 2.4 ps to sign-off, 0.9 ps to flat timing
set eco_hold_margin 9
