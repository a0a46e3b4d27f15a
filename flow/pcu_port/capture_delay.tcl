# PHY capture data delayed ahead of the buffer rows

# Delay each PHY capture register's data once ahead of its buffer rows
# The capture flops are clocked early by plan, and their data reaches the
# rows of every entry behind that entry's clock gate, whose clock comes
# later. At the tree stage of the repaired RTL 1,767 row inputs missed hold
# by up to 77 ps at FF, and hold repair, which takes one endpoint at a
# time, stood over an hour on them. A chain of delay cells on each capture
# output, ahead of all its row loads, serves the twelve rows at once. The
# chain grows while the worst row input is under 5 ps of hold and every
# row input keeps 200 ps of setup.
proc delay_capture_outputs {pattern load_pattern cell limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach flop [get_cells -quiet $pattern] {
    set inst [sta::sta_to_db_inst $flop]
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y

    # take the data net and the outputs of its inverters
    set nets [list $net]
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "INV*" [[$sink getMaster] getName]]} {
        lappend nets [[$sink findITerm Y] getNet]
      }
    }

    foreach net $nets {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
            && [string match $load_pattern [[$iterm getInst] getName]]} {
          lappend loads [get_pins [$iterm getName]]
        }
      }
      if {![llength $loads]} continue

      # grow the chain one cell at a time
      for {set stage 0} {$stage < $limit} {incr stage} {
        set hold [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
        set setup [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_max}]]
        if {$hold >= 5.0 || $setup < 200.0} break
        set name capture_delay_$added
        set on_net [expr {[llength $loads] > 1 ? [list -net [get_nets [$net getName]]] : {}}]
        insert_buffer -buffer_cell $cell {*}$on_net -load_pins $loads \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name $name -net_name ${name}_net

        # estimate both nets of the new cell, which insert_buffer names itself
        set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        set buffer NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
          }
        }
        est::estimate_parasitic_net [get_nets [[[$buffer findITerm A] getNet] getName]]
        est::estimate_parasitic_net [get_nets [$net getName]]
        incr added
      }
    }
  }
  return $added
}
