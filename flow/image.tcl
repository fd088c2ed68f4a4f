source flow/libraries.tcl
read_libraries

set layout $::env(RESULTS_DIR)/5_spares.def
if {[info exists ::env(IMAGE_DEF)]} {
  set layout $::env(IMAGE_DEF)
}
read_def $layout
set image $::env(RESULTS_DIR)/placed.png
if {[info exists ::env(IMAGE_OUT)]} {
  set image $::env(IMAGE_OUT)
}
set resolution 2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $image
