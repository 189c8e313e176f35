# Picture of a stage's DEF, with the units of the block in colours

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
set layers M1
if {[info exists ::env(IMAGE_LAYERS)]} {
  set layers $::env(IMAGE_LAYERS)
}
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# one colour group for each unit pattern
set group 0
foreach pattern [split [string trim $::env(IMAGE_GROUPS)]] {
  select -type Inst -name $pattern -highlight $group
  incr group
}

# The area is given, because an offscreen window has no size of its own yet.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
exit
