# Parasitics of the hand-off views

foreach name {VIEWS_TECH_LEF VIEWS_LEFS VIEWS_DEF VIEWS_RCX_RULES SPEF_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "views: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEFS) $::env(VIEWS_DEF) $::env(VIEWS_RCX_RULES)] {
  if { ![file exists $file] } {
    puts "views: FAIL, $file is missing"
    exit 1
  }
}
if { [info exists ::env(VIEWS_THREADS)] } {
  set_thread_count $::env(VIEWS_THREADS)
}

# Read the routed layout
foreach lef [concat $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Restore the via resistances of the technology LEF, which the platform's wire
# estimates lower, so that the extraction matches sign-off's
set tech [ord::get_db_tech]
set channel [open $::env(VIEWS_TECH_LEF)]
set cut ""
set restored 0
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set cut $name
  } elseif { [regexp {^\s*TYPE\s+(\S+)} $line -> type] && $type ne "CUT" } {
    set cut ""
  } elseif { $cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    [$tech findLayer $cut] setResistance $ohms
    puts "views: $cut via resistance $ohms ohm"
    incr restored
    set cut ""
  }
}
close $channel
if { $restored == 0 } {
  puts "views: FAIL, no via resistance in $::env(VIEWS_TECH_LEF)"
  exit 1
}

# Extract at nominal capacitance; the corners scale its unit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "views: wrote $::env(SPEF_FILE)"
