# LEF abstract and netlist of the block

foreach name {VIEWS_TECH_LEF VIEWS_LEFS VIEWS_DEF ABSTRACT_FILE NETLIST_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "views-abstract: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEFS) $::env(VIEWS_DEF)] {
  if { ![file exists $file] } {
    puts "views-abstract: FAIL, $file is missing"
    exit 1
  }
}

# Read the routed layout
foreach lef [concat $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Block every routing layer that the block uses, but for its pins
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
puts "views-abstract: wrote $::env(ABSTRACT_FILE)"

# Write the netlist without supplies, fill and antenna diodes, which have no
# logic and no timing
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "views-abstract: wrote $::env(NETLIST_FILE) without [llength $physical] physical cell types"
