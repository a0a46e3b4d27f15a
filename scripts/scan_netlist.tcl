# Netlist of a database for the scan simulation

read_db $::env(SCAN_DB)

# Find the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB), without [llength $physical] physical-only cell types"
