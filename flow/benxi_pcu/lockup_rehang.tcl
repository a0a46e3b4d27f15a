# Lockup latches moved on the routed top

# Move each latch still more than a bar from its clock's mean to the nearby
# clock net that brings it nearest, in a session with wires
# The candidates are the nets driven by a clock buffer within a radius of
# the latch. A move is kept only when it gains at least 2 ps and adds no pin
# over a slew or capacitance limit. The nets that a move changes are
# estimated from placement, and every other net keeps its wires.
proc rehang_lockup_clocks {pattern bar radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [get_cells -quiet $pattern] {
    set name [get_full_name $inst]
    set pin [get_pins $name/CLK]
    set iterm [[$block findInst $name] findITerm CLK]
    set clock [get_property [lindex [get_property $pin clocks] 0] name]
    set mean [lockup_mean_rise $clock]
    set first_error [lockup_error $pin $clock $mean]
    set first_net [$iterm getNet]
    if {abs($first_error) <= $bar} {
      puts [format "lockup %s error_ps %.1f on %s stays" $name $first_error [$first_net getName]]
      continue
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    lassign [[$iterm getInst] getLocation] x y
    set best $first_net
    set best_error $first_error
    foreach driver [$block getInsts] {
      if {![string match "BUF*" [[$driver getMaster] getName]]} continue
      lassign [$driver getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > $radius * $dbu} continue
      set output [$driver findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || $net eq $first_net} continue
      set clocks [lmap object [get_property [get_pins [$output getName]] clocks] {get_property $object name}]
      if {$clock ni $clocks} continue
      $iterm disconnect
      $iterm connect $net
      est::estimate_parasitic_net [get_nets [$first_net getName]]
      est::estimate_parasitic_net [get_nets [$net getName]]
      set error [lockup_error $pin $clock $mean]
      $iterm disconnect
      $iterm connect $first_net
      est::estimate_parasitic_net [get_nets [$first_net getName]]
      est::estimate_parasitic_net [get_nets [$net getName]]
      if {abs($error) < abs($best_error) - 2.0
          && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] <= $limits} {
        set best $net
        set best_error $error
      }
    }
    $iterm disconnect
    $iterm connect $best
    est::estimate_parasitic_net [get_nets [$first_net getName]]
    est::estimate_parasitic_net [get_nets [$best getName]]
    puts [format "lockup %s error_ps %.1f on %s, now %.1f on %s" $name $first_error [$first_net getName] \
      $best_error [$best getName]]
  }
}
