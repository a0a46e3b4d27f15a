# Planned clock offsets

source $::env(BENXI_ROOT)/flow/common/setup.tcl
source $::env(BENXI_ROOT)/flow/pcu_port/offset_report.tcl

load_stage $build/4_1_cts.odb
read_constraints $::env(BENXI_SDC_FUNC)
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Give the clock nets from the root down to the net of a sink pin
proc tree_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set nets [linsert $nets 0 $net]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# Give the odb terminal of an STA pin
proc db_iterm {pin} {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  return $iterm
}

proc report_offsets {} {
  foreach line [offset_lines] {
    puts $line
  }
}

puts "offsets after the tree"
report_offsets

# Hang the PHY capture registers on their own buffers
# The capture flops are grouped by their leaf net, and each group gets a
# BUFx12 at its centroid. The buffers are driven from the same level of
# the tree, chosen below by trial.
set capture_groups {}
foreach pin [flop_clock_pins [get_cells u_eb_write.entry_data*]] {
  set iterm [db_iterm $pin]
  dict lappend capture_groups [[$iterm getNet] getName] $iterm
}
set index 0
set capture_buffers {}
foreach {leaf iterms} $capture_groups {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    incr x $ix
    incr y $iy
  }
  set nets [tree_nets [lindex $iterms 0]]
  set buffer [odb::dbInst_create $block $clock_buffer phy_capture_clkbuf_$index]
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block phy_capture_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend capture_buffers [list $buffer $nets]
  incr index
}
global_connect

# Try each level of the tree above the leaves and keep the closest to plan
set depth [tcl::mathfunc::min {*}[lmap entry $capture_buffers {llength [lindex $entry 1]}]]
set best_level 0
set best_error inf
for {set level 0} {$level < $depth - 1} {incr level} {
  foreach entry $capture_buffers {
    lassign $entry buffer nets
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $nets $level]
  }
  estimate_parasitics -placement
  set line [lindex [offset_lines] 0]
  regexp {error_ps (\S+)} $line -> error
  puts "capture buffers at tree level $level: $line"
  if {abs($error) < abs($best_error)} {
    set best_error $error
    set best_level $level
  }
}
foreach entry $capture_buffers {
  lassign $entry buffer nets
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $nets $best_level]
}
puts "capture buffers driven from tree level $best_level of $depth"
estimate_parasitics -placement

# Delay the aligner accumulator behind buffers on each leaf net
# Stages are added until the offset is within 10 ps of plan or past it.
set aligner_groups {}
foreach pin [flop_clock_pins [get_cells u_aligner.acc_data*]] {
  set iterm [db_iterm $pin]
  dict lappend aligner_groups [[$iterm getNet] getName] [get_full_name $pin]
}
set stage 0
while {$stage < 4} {
  set index 0
  set leaves {}
  foreach {leaf pins} $aligner_groups {
    insert_buffer -net $leaf -load_pins [get_pins $pins] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name aligner_clkdelay_${stage}_$index -net_name aligner_clk_${stage}_$index
    lappend leaves [[[db_iterm [get_pins [lindex $pins 0]]] getNet] getName] $pins
    incr index
  }
  estimate_parasitics -placement
  set line [lindex [offset_lines] 1]
  regexp {error_ps (\S+)} $line -> new_error
  puts "aligner delay stage $stage: $line"
  incr stage
  set aligner_groups $leaves
  if {$new_error > -10} {
    break
  }
}

# Lockup latches on the tree level nearest their clock's mean arrival
source $::env(BENXI_ROOT)/flow/common/lockup_clock.tcl
place_lockup_clocks scan_lockup_*

# Legalize the new buffers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "offsets as built"
report_offsets
file mkdir $build/reports
set report [open $build/reports/clock_offsets_cts.txt w]
puts $report [join [offset_lines] \n]
close $report
report_clock_latency

save_stage 4_2_offsets.odb
