source flow/libraries.tcl
read_libraries
read_def $::env(IMAGE_DEF)

# spare cells highlighted over the placed cells and macros, without the supply straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
select -type Inst -name "spare_*" -highlight 1

# the GUI writes no image for a resolution alone, so the die is given as the area with a width in pixels
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUT)
exit
