# pcu_port abstract views

source $::env(BENXI_ROOT)/flow/common/setup.tcl

set stage $::env(BENXI_STAGE)
load_stage $build/$stage.odb
set views $::env(BENXI_VIEWS)
file mkdir $views

# Drop the port drivers, which write_timing_model would count into every arc
set sdc [open $::env(BENXI_SDC_FUNC)]
set text [read $sdc]
close $sdc
set without_drivers [open $views/pcu_port.views.sdc w]
puts $without_drivers [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}] "\n"]
close $without_drivers
set routed [expr {$stage eq "6_final"}]
set tree_built [expr {$routed || [string match {[45]_*} $stage]}]
if {$routed} {
  read_spef $build/6_final.spef
}
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints $views/pcu_port.views.sdc

# Keep the scan arcs, so that one view serves both modes at the top
unset_case_analysis [get_ports scan_en]

# Take the built tree with extracted or estimated wires, or ideal clocks
# A view of the tree stage or the global routes lets the top build its tree
# while the partition is routed. Its wires are placement estimates.
set_routing_layers -signal M2-M5 -clock M4-M5
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {!$routed} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write the layout view once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/pcu_port.lef
}
write_timing_model -library_name pcu_port_[string tolower $corner] -cell_name pcu_port \
  $views/pcu_port_[string tolower $corner].lib
puts "wrote $views/pcu_port_[string tolower $corner].lib"
