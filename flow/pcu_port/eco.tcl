# pcu_port timing and slew ECO on the routed database, by Vt swap alone
#
# The routed partition of run pcu_port_route_third missed setup at SS by
# 7.1 ps (five sop_search endpoints) and the flag_fail budget by 17.3 ps,
# and two pins were 11 and 9 ps over the 320 ps slew limit, in sign-off's
# own extraction. An RVT cell and its LVT twin share footprint and pins, so
# swapping one for the other needs no placement and no new routing. This
# stage swaps RVT cells on the failing paths to LVT, and the RVT drivers of
# the pins over the slew limit, on the extracted routes, and a second
# session applies the swaps to the routed database.
#
# A first version also sized cells and added hold buffers; after detailed
# placement 687 cells had moved, and the detailed router began routing the
# whole block again (60,963 markers at 30% of its first pass), so it was
# stopped.

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_corners $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)

# Extract once, and give the parasitics to each corner
proc extract {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/reports/5_3_eco_$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/reports/5_3_eco_$name.spef
  }
}
file mkdir $build/reports
extract before

proc report_state {label} {
  puts $label
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -violators
}
report_state "before the ECO"

# Give the LVT twin of an RVT master, or nothing
proc lvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
  if {![llength $twin]} {
    return ""
  }
  return [get_name [lindex $twin 0]]
}

set swapped 0
set swaps {}
proc swap_to_lvt {inst} {
  global swapped
  set twin [lvt_twin [get_property $inst ref_name]]
  if {$twin eq ""} {
    return 0
  }
  global swaps
  lappend swaps [[sta::sta_to_db_inst $inst] getName] $twin
  replace_cell $inst $twin
  incr swapped
  return 1
}

# The drivers of the pins over the slew limit, read from the violator report
report_check_types -max_slew -violators > $build/reports/5_3_eco_slew.rpt
set report [open $build/reports/5_3_eco_slew.rpt]
set slew_pins {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    lappend slew_pins $name
  }
}
close $report
puts "pins over the slew limit: $slew_pins"
foreach name [lsort -unique $slew_pins] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    swap_to_lvt [get_cells -of_objects $driver]
  }
}
puts "swapped $swapped slew drivers to LVT"

# The RVT cells on each failing setup path, worst path first, until none fails
set rounds 0
while {[sta::worst_slack_cmd max] < 0 && $rounds < 20} {
  set before $swapped
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      swap_to_lvt [get_cells -of_objects $pin]
    }
  }
  incr rounds
  if {$swapped == $before} {
    break
  }
}
puts "swapped $swapped cells to LVT in $rounds rounds"

report_state "after the ECO"

# Apply the swaps to the routed database in a session of its own
# Extraction drops the detailed router's patches from the database, so the
# database of this session is not saved; the list of swaps is.
set list [open $build/reports/5_3_eco_swaps.txt w]
foreach {name master} $swaps {
  puts $list [list $name $master]
}
close $list
exec openroad -exit -no_splash -threads 1 $::env(BENXI_ROOT)/flow/pcu_port/eco_apply.tcl >@ stdout 2>@ stderr
