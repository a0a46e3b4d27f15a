# Abstract views of a routed level

source $::env(BENXI_ROOT)/flow/common/setup.tcl

set views $::env(BENXI_VIEWS)
set logs $::env(HANDOFF_LOGS)
file mkdir $views $logs
load_stage $build/6_final.odb
read_spef $build/6_final.spef

# Drop the port drivers
# write_timing_model would otherwise count the driving cells into every arc.
set sdc [open $::env(BENXI_SDC_FUNC)]
set text [read $sdc]
close $sdc
set without_drivers $logs/$level.views.sdc
set file [open $without_drivers w]
puts $file [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}] "\n"]
close $file
set ::clock_tree_built 1
read_constraints $without_drivers

# Keep the scan arcs for both modes
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Write the LEF and Liberty views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "wrote $views/$level.lef"
}
set library ${level}_[string tolower $corner]
write_timing_model -library_name $library -cell_name $level $views/$library.lib
puts "wrote $views/$library.lib"
