# Netlist of a database for the scan simulation

read_db $::env(SCAN_DB)

# Leave out cells with no signal pin, such as taps and fillers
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

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB), without [llength $physical] physical-only cell types"
