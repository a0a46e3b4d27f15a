# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
source [file join [file dirname [info script]] flat_design.tcl]
set name ${mode}_$corner
set report $out/$name.rpt

# Check for unconstrained endpoints
set problems [captured check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
if {[string trim $problems] ne ""} {
  puts [join [lrange [split $problems \n] 0 20] \n]
  stop "$name: check_setup reports problems"
}

# Report the worst paths
puts "timing $mode at $corner"
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# Summarize and judge the slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set endpoints [llength [all_registers -data_pins]]
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
set summary [format "flat mode %s corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f register_inputs %d estimate %s verdict %s" \
  $mode $corner $setup $setup_total $hold $hold_total $endpoints [expr {$estimate ? "yes" : "no"}] $verdict]
set file [open $out/$name.summary w]
puts $file $summary
close $file
puts $summary

# Log the worst path of each check
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
if {$verdict ne "PASS"} {
  puts [format "FAIL flat timing %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  exit 1
}
puts "PASS flat timing $mode at $corner"
