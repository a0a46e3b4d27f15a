# Lockup latches on the tree level nearest their clock's mean arrival
#
# A lockup latch opens on the falling edge and ends its chain at a scan_out
# port, so sign-off holds it, as a port register, within 50 ps of its clock's
# mean arrival. The tree builder balances the rising edge, and the falling
# edge through the same buffers came 11 to 23 ps later in the partition's
# routed tree (run pcu_port_route_second). Each latch is therefore driven from
# the net on its tree path whose falling-edge arrival, less half a period,
# is nearest the mean rising-edge arrival of its clock's flip-flops. A latch
# already within 25 ps, half the bar, stays on its leaf.
#
# Needs a session with the constraints read, clocks propagated and
# parasitics estimated from placement.

# Give the clock nets from the clock's root net down to the net of a pin,
# following buffers and inverters only
proc lockup_tree_nets {iterm} {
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

# Give the mean rising-edge arrival of a clock's edge-triggered registers, in ps
proc lockup_mean_rise {clock} {
  set times [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    get_property $pin arrival_max_rise
  }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Give the active-edge error of a latch clock pin against a mean, in ps
proc lockup_error {pin clock mean} {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  return [expr {[get_property $pin arrival_max_fall] - $half - $mean}]
}

# Move each latch named by a pattern to its best tree level and report it
proc place_lockup_clocks {pattern} {
  set block [ord::get_db_block]
  foreach inst [get_cells -quiet $pattern] {
    set name [get_full_name $inst]
    set pin [get_pins $name/CLK]
    set iterm [[$block findInst $name] findITerm CLK]
    set nets [lockup_tree_nets $iterm]
    set root [[lindex $nets 0] getName]
    set clock ""
    foreach candidate [lmap object [all_clocks] {get_property $object name}] {
      set sources [get_property [get_clocks $candidate] sources]
      if {[llength $sources] && [get_full_name [lindex $sources 0]] eq $root} {
        set clock $candidate
      }
    }
    if {$clock eq ""} {
      error "place_lockup_clocks: no clock is defined on the root net $root of $name"
    }
    set mean [lockup_mean_rise $clock]
    set leaf [lindex $nets end]
    set best $leaf
    set best_error [lockup_error $pin $clock $mean]
    set first_error $best_error
    # The root net is the port's own net; the levels below it are buffered
    set levels [expr {abs($first_error) > 25.0 ? [lrange $nets 1 end-1] : {}}]
    foreach net $levels {
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      set error [lockup_error $pin $clock $mean]
      if {abs($error) < abs($best_error)} {
        set best $net
        set best_error $error
      }
    }
    $iterm disconnect
    $iterm connect $best
    estimate_parasitics -placement
    puts [format "lockup %s clock %s mean_rise_ps %.1f error_ps %.1f from %s error_ps %.1f on %s" \
      $name $clock $mean $first_error [$leaf getName] $best_error [$best getName]]
  }
}
