read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set layout $::env(RESULTS_DIR)/5_detail.def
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
