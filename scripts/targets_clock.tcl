# Clock targets of both levels

source [file join [file dirname [info script]] flat_design.tcl]
set output $::env(TARGET_OUT)
set lines {}

proc figure {target level scope value unit} {
  global lines corner estimate
  lappend lines [format "figure %s level %s scope %s corner %s value %.1f unit %s estimate %s" \
    $target $level $scope $corner $value $unit [expr {$estimate ? "yes" : "no"}]]
}

# Give the clock pins of the flip-flops that a clock reaches
# Lockup latches and clock gates are no flops, so they are left out.
proc flop_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match "*DF*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    stop "clock $clock reaches no flip-flop"
  }
  return $pins
}

proc arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Give the flop clock pins of the planned offsets under an instance path
proc scheduled_pins {prefix} {
  global offset_plan
  set found {}
  foreach {name clock planned pattern} $offset_plan {
    foreach cell [get_cells -quiet $prefix$pattern] {
      if {[string match "*DF*" [get_property $cell ref_name]]} {
        dict set found [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]] $name
      }
    }
  }
  return $found
}

# Split a clock's flop pins into the balanced ones and those of each offset
proc split_pins {clock scheduled} {
  set balanced {}
  set groups {}
  foreach pin [flop_pins $clock] {
    set name [get_full_name $pin]
    if {[dict exists $scheduled $name]} {
      dict lappend groups [dict get $scheduled $name] $pin
    } else {
      lappend balanced $pin
    }
  }
  return [list $balanced $groups]
}

# Take the partition's offsets from its plan
source $::env(TARGET_OFFSET_PLAN)

if {$scope eq "partition"} {
  # Measure skew and insertion inside the partition, from its own clock pins
  set scheduled [scheduled_pins ""]
  foreach clock {core_clk rx_clk} {
    lassign [split_pins $clock $scheduled] balanced groups
    set times [arrivals $balanced]
    figure skew_partition pcu_port $clock [spread $times] ps
    set everything [concat $times {*}[lmap {name pins} $groups {arrivals $pins}]]
    figure insertion_partition pcu_port $clock [tcl::mathfunc::max {*}$everything] ps

    # Measure each offset of this clock against the mean of the balanced flops
    foreach {name offset_clock planned pattern} $offset_plan {
      if {$offset_clock ne $clock} continue
      if {![dict exists $groups $name]} {
        stop "offset $name: no flop matches $pattern"
      }
      set measured [expr {[mean [arrivals [dict get $groups $name]]] - [mean $times]}]
      figure offset pcu_port $name $measured ps
      figure offset_error pcu_port $name [expr {$measured - $planned}] ps
    }
  }
} else {
  # Collect the offsets of every partition copy
  set scheduled {}
  foreach instance $partitions {
    set scheduled [dict merge $scheduled [scheduled_pins $instance/]]
  }

  # Measure skew over the flops of both levels and insertion from the top's clock ports
  set top_times {}
  foreach clock [lmap object [all_clocks] {get_full_name $object}] {
    lassign [split_pins $clock $scheduled] balanced groups
    set times [arrivals $balanced]
    figure skew_hierarchy benxi_pcu $clock [spread $times] ps
    set everything [concat $times {*}[lmap {name pins} $groups {arrivals $pins}]]
    figure insertion benxi_pcu $clock [tcl::mathfunc::max {*}$everything] ps

    # Show where each level's balanced flops lie, to tell which level sets the skew
    set level_times {benxi_pcu {} pcu_port {}}
    foreach pin $balanced time $times {
      dict lappend level_times [expr {[string match "u_port*/*" [get_full_name $pin]] ? "pcu_port" : "benxi_pcu"}] $time
    }
    dict for {level values} $level_times {
      if {[llength $values]} {
        figure earliest_flop $level $clock [tcl::mathfunc::min {*}$values] ps
        figure latest_flop $level $clock [tcl::mathfunc::max {*}$values] ps
      }
    }
    if {$clock eq "core_clk"} {
      set top_times [dict get $level_times benxi_pcu]
    }
  }
  if {![llength $top_times]} {
    stop "core_clk reaches no flop of the top"
  }

  # Measure the SRAM clock offset against the top's own core_clk flops, as the top's plan counts it
  source $::env(TARGET_TOP_OFFSET_PLAN)
  set sram_pins {}
  foreach cell [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] {
    lappend sram_pins [get_pins [get_full_name $cell]/rclk] [get_pins [get_full_name $cell]/wclk]
  }
  foreach cell [get_cells -quiet -filter "ref_name == fakeram_256x64" *] {
    lappend sram_pins [get_pins [get_full_name $cell]/clk]
  }
  if {[llength $sram_pins] != 26} {
    stop "found [llength $sram_pins] SRAM clock pins, expected 26"
  }
  set sram_times [arrivals $sram_pins]
  set planned $sram_offset_plan
  set measured [expr {[mean $sram_times] - [mean $top_times]}]
  figure offset benxi_pcu sram $measured ps
  figure offset_error benxi_pcu sram [expr {$measured - $planned}] ps
  figure offset_spread benxi_pcu sram [spread $sram_times] ps
}

set file [open $output w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
