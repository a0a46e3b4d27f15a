# Delay cells at hold endpoints

# Give the endpoints under a hold margin delay cells at their pins, in passes
# repair_timing -hold times the design again after every trial, one to two
# seconds a trial at this size, and stood over half an hour on the
# partition's thousand endpoints left after the capture delays. Here each
# pass reads every endpoint's hold and setup slack once, gives each endpoint
# under the margin the smallest cell whose delay at FF covers the miss, or
# the largest, as long as its setup slack less the cell's delay at SS stays
# above the floor, and times the design again only before the next pass.
# The repair that follows finds what is left.
proc delay_hold_endpoints {margin setup_floor cells passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set serial 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    # read the paths before any other query, which would drop them
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    set misses {}
    foreach end $ends {
      lassign $end pin hold
      if {[get_property $pin is_port]} continue
      lappend misses [list $pin $hold [get_property $pin slack_max]]
    }
    set count 0
    foreach miss $misses {
      lassign $miss pin hold setup
      set need [expr {$margin - $hold}]
      lassign [lindex $cells end] cell fast slow
      foreach entry $cells {
        if {[lindex $entry 1] >= $need} {
          lassign $entry cell fast slow
          break
        }
      }
      if {$setup - $slow < $setup_floor} continue
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] x y
      while {[$block findInst hold_delay_$serial] ne "NULL"} {
        incr serial
      }
      set name hold_delay_$serial
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          est::estimate_parasitic_net [get_nets [[[[$other getInst] findITerm A] getNet] getName]]
        }
      }
      est::estimate_parasitic_net [get_nets [$net getName]]
      incr added
      incr count
    }
    puts "hold delay pass $pass: [llength $misses] endpoints under $margin ps, $count cells"
    if {$count == 0} break
  }
  return $added
}
