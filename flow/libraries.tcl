# technology, cell and macro views, then the timing libraries given
proc read_libraries {{liberty_files {}}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $liberty_files {
    read_liberty $lib
  }
}
