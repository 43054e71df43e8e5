# ----------------------------------------------------------------------
# picture.tcl
# Picture of the routed layout from its DEF
# ----------------------------------------------------------------------

# Run in OpenROAD with its GUI, since the router draws no picture:
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_splash picture.tcl
# with PLATFORM_DIR, PICTURE_DEF and PICTURE_FILE set. A display control
# that does not exist leaves the GUI waiting for input.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------
# Signal wires on M4 to M7, cells and macros
# ----------------------------------------------------------------------

# The lower layers would hide the cells, and M8 and M9 carry supplies only.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
foreach layer {M1 V1 M2 V2 M3 V3 V7 M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$corner / double($dbu)}}]
save_image -area $area -width 640 $::env(PICTURE_FILE)
exit
