# Placement estimates for flat timing

# The netlist and SPEF written here come from placement estimates and serve
# only to try flat_timing.tcl before the levels are routed.
foreach name {FLAT_ODB FLAT_NETLIST FLAT_SPEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(FLAT_ODB)]} {
  puts "FAIL: missing file $::env(FLAT_ODB)"
  exit 1
}

# Read the placed level
puts "estimate: reading $::env(FLAT_ODB)"
read_db $::env(FLAT_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Leave out cells without a timing view, such as taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend physical [$master getName]
    }
  }
}
puts "estimate: leaving out [llength $physical] masters without Liberty"

# Write the netlist and the estimated parasitics
file mkdir [file dirname $::env(FLAT_NETLIST)] [file dirname $::env(FLAT_SPEF)]
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
puts "estimate: wrote $::env(FLAT_NETLIST) and $::env(FLAT_SPEF)"
