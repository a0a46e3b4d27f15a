# Estimated parasitics of an unrouted level

set database $::env(ESTIMATE_DB)
set netlist $::env(ESTIMATE_NETLIST)
set spef $::env(ESTIMATE_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "estimating parasitics of $database"

# Read the slow libraries
foreach vt {L R SL} {
  set flavor [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                   OA_${flavor}_SS_nldm_211120.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
                   SEQ_${flavor}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach lib [concat $::env(ESTIMATE_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $database
source $platform/setRC.tcl

# Set the clock wire layer
set_wire_rc -clock -layer M5

# Rename nets that share a name with an instance
# The estimate names its nodes NET:N, which the reader takes for a pin of
# the instance of that name. The database is not saved, so only the written
# netlist and parasitics carry the new names.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "renamed $renamed nets that share a name with an instance"

# Estimate the parasitics
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "estimating from the global routes"
  estimate_parasitics -global_routing -spef_file $spef
} else {
  puts "estimating from the placement"
  estimate_parasitics -placement -spef_file $spef
}

# Write the netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "wrote $netlist and $spef"
