# Scan flop swap

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  utl::error FLW 9011 "Port scan_en is missing."
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Collect the flops that lack scan pins
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm SCE] ne "NULL" } {
    continue
  }
  if { [string match sg13g2_*dfrbp* [$master getName]] } {
    lappend flops $inst
  } elseif { [string match sg13g2_*df* [$master getName]] } {
    utl::error FLW 9012 "Flop [$inst getName] ([$master getName]) has no scan equivalent here."
  }
}

# Replace each flop by a scan flop of the same name and wiring.
# The masters differ in their pins, so the instance is made again; the
# constraints that name its pins are read once more below.
foreach inst $flops {
  set name [$inst getName]
  set wiring {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend wiring [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $wiring {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
}
puts "Scan swap: [llength $flops] flops replaced by $::env(SCAN_FLOP_CELL), scan enable on scan_en"

# Apply the constraints to the new instances
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
