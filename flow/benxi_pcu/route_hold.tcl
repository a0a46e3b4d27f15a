# benxi_pcu hold repair by Vt swap on the routed database
#
# After the second repair pass one scan SI pin missed hold at FF by 0.98 ps
# in sign-off, behind a clock buffer for slew that the pass had timed
# without its wires. An LVT cell and its RVT twin share footprint and pins,
# so this stage slows the data paths of such endpoints by swapping their
# LVT cells to RVT, with no new placement or routing. Candidates are chosen
# at FF in this session, and a second session (route_hold_apply.tcl) keeps
# each swap only while setup at SS keeps its margin.

set ::env(BENXI_CORNER) FF
source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/5_6_timing.odb

# Give the cut layers the platform's via resistances, which extraction reads
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract once for both corners
file mkdir $build/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/5_7_hold.spef

set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $build/reports/5_7_hold.spef

# Read the partitions' output arcs early, as in the repair of stage 5_6_timing
set_timing_derate -early -cell_delay 0.85 [get_cells {u_port0 u_port1 u_port2 u_port3}]
report_worst_slack -min

# List the LVT cells on the data paths of endpoints under 3 ps of hold
set list [open $build/reports/5_7_hold_swaps.txt w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max 3 -group_path_count 100 -endpoint_path_count 1] {
  puts "hold [format %.2f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
    if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]]} continue
    puts $list [list [[sta::sta_to_db_inst $cell] getName] ${base}_ASAP7_75t_R]
    incr count
  }
}
close $list
puts "$count LVT cells listed for RVT"

# Apply the swaps that setup allows, in a session at SS
exec openroad -exit -no_splash -threads $::env(NUM_CORES) $::env(BENXI_ROOT)/flow/benxi_pcu/route_hold_apply.tcl \
  >@ stdout 2>@ stderr
