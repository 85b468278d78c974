source $::env(FLOW_LIB_DIR)/units.tcl
read_db $::env(ODB_FILE)
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { to_um $value }]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible false
save_image -area $area -width 1000 $::env(IMAGE_FILE)
exit
