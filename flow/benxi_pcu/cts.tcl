# benxi_pcu clock tree

source $::env(BENXI_ROOT)/flow/common/setup.tcl
source $::env(BENXI_ROOT)/flow/benxi_pcu/offset_report.tcl

load_stage $build/3_place.odb
read_constraints $::env(BENXI_SDC_FUNC)
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Take the SRAM clock pins and the partitions' clock pins off the clock nets
# The tree builder would put them on one macro tree with the clock gates.
# The SRAMs and the partitions' core_clk pins are joined to the tree in the
# offset stage. Each rx_clk pin goes back straight to its port below.
set detached 0
set receive_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeregfile_128x64 fakeram_256x64}} {
    set names {rclk wclk clk}
  } elseif {$master eq "pcu_port"} {
    set names {core_clk rx_clk}
  } else {
    continue
  }
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {$name eq "rx_clk"} {
      dict set receive_clocks [$inst getName] [[$iterm getNet] getName]
    }
    $iterm disconnect
    incr detached
  }
}
puts "detached $detached macro clock pins"

# Build the trees from BUFx12 only
# Clock gates sit on the macro tree. Kept to small clusters and balanced by
# level against the register tree, they spread the flops of the first
# placement over 140 ps, against 205 ps with the defaults.
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -balance_levels \
  -macro_clustering_max_diameter 30 -macro_clustering_size 4

# Join each partition's rx_clk pin to its port again
dict for {name net} $receive_clocks {
  [[$block findInst $name] findITerm rx_clk] connect [$block findNet $net]
}

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect

# Report the tree at the top's flops
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
foreach clock {core_clk cfg_clk} {
  set pins [unscheduled_clock_pins $clock]
  lassign [arrival_range $pins] earliest latest
  puts [format "%s flops %d mean %.1f ps, %.1f to %.1f ps" $clock [llength $pins] [average_arrival $pins] $earliest $latest]
}
report_design_area

save_stage 4_1_cts.odb
