# Constraints for hand-off

source $::env(BENXI_ROOT)/flow/common/setup.tcl

set mode $::env(BENXI_MODE)
load_stage $build/6_final.odb
read_spef $build/6_final.spef

# Resolve the port delays against the built tree
# The SDC counts port delays from the mean clock arrival, which only the
# built tree fixes, so the hand-off copy holds them as numbers.
set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(BENXI_VIEWS)/$level.$mode.sdc
puts "saved $::env(BENXI_VIEWS)/$level.$mode.sdc"
