# Top ECO settings

# The 70 ps shift margin of stage 4 covers placement estimates and the later
# mean scan clock arrival over the flat design. On extracted parasitics flat
# shift hold read 22 ps below the top's own, so 30 ps here leaves about 8 ps
# in the flat design, as inside a lane.
if {$mode eq "shift"} {
  set eco_hold_margin 30
}
