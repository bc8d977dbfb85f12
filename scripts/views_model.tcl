# Liberty timing model of the block at one corner

foreach name {VIEWS_TECH_LEF VIEWS_LEFS VIEWS_DEF LIB_FILES SPEF_FILE SDC_FILE MODEL_FILE LIBRARY_NAME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "views-model: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEFS) $::env(VIEWS_DEF) $::env(LIB_FILES) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if { ![file exists $file] } {
    puts "views-model: FAIL, $file is missing"
    exit 1
  }
}
if { [info exists ::env(VIEWS_THREADS)] } {
  set_thread_count $::env(VIEWS_THREADS)
}

# Read the routed layout, its wires and the constraints at this corner alone
foreach lef [concat $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model
write_timing_model -library_name $::env(LIBRARY_NAME) $::env(MODEL_FILE)
puts "views-model: wrote $::env(MODEL_FILE)"
