read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_detail.def
set image $::env(RESULTS_DIR)/placed.png
if {[info exists ::env(IMAGE_OUT)]} {
  set image $::env(IMAGE_OUT)
}
set resolution 2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $image
