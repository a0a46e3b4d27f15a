# Clock targets of both levels

# Read an offset report
# Every line that is not an offset must be one of the report's two other kinds.
proc offset_report {variable corner} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
  set path [string map [list "{corner}" $corner] $::env($variable)]
  if {$path eq "" || ![file readable $path]} {
    error "$variable: cannot read '$path'"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set number {-?[0-9]+(?:\.[0-9]+)?}
  set offset_line "^offset (\\w+) clock (\\w+) sinks (\\d+) planned_ps ($number) measured_ps ($number) error_ps $number"
  append offset_line " reference_ps $number sink_spread_ps ${number}(?: inside_ps $number-$number from \\S+(?: timing)?)?\$"
  set offsets {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp $offset_line $line -> name clock sinks target measured]} {
      if {[dict exists $offsets $name]} {
        error "$path: offset $name is given twice"
      }
      dict set offsets $name [dict create clock $clock sinks $sinks target $target measured $measured path $path]
    } elseif {![regexp "^hierarchy clock \\w+ top_flops_ps |^balance \\w+ against \\w+ planned_ps " $line]} {
      error "$path: unparsed line: $line"
    }
  }
  if {![dict size $offsets]} {
    error "$path holds no offset"
  }
  return $offsets
}

# Read the offset reports
# These are read before the design, so that a missing or broken report
# stops the session before the long reads. The routed report gives the
# partitions' core_clk pins, which have no arrival in a flat design.
set scope [expr {[info exists ::env(FLAT_SCOPE)] ? $::env(FLAT_SCOPE) : "flat"}]
if {$scope eq "partition"} {
  set reports {tree_offsets TARGET_PORT_TREE_REPORT}
} else {
  set reports {tree_offsets TARGET_TOP_TREE_REPORT top_routed TARGET_TOP_FINAL_REPORT}
}
foreach {name variable} $reports {
  if {[catch {offset_report $variable $::env(FLAT_CORNER)} $name]} {
    puts "FAIL [set $name]"
    exit 1
  }
}
dict for {name entry} $tree_offsets {
  puts "plan of $name at $::env(FLAT_CORNER): [dict get $entry measured] ps from [dict get $entry path]"
}

source [file join [file dirname [info script]] flat_design.tcl]
set output $::env(TARGET_OUT)
set lines {}

proc figure {target level scope value unit} {
  global lines corner estimate
  lappend lines [format "figure %s level %s scope %s corner %s value %.1f unit %s estimate %s" \
    $target $level $scope $corner $value $unit [expr {$estimate ? "yes" : "no"}]]
}

# Find the flop clock pins of a clock
# Lockup latches and clock gates are not flops, so they are left out.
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

# Find the offset sinks of an instance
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

# Split balanced and offset sinks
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

# Look up an offset's plan
proc planned_offset {name clock sinks design} {
  global tree_offsets
  if {![dict exists $tree_offsets $name]} {
    stop "offset $name: the tree stage's report gives no plan for it"
  }
  set entry [dict get $tree_offsets $name]
  if {[dict get $entry clock] ne $clock} {
    stop "offset $name: planned on [dict get $entry clock], measured on $clock"
  }
  if {[dict get $entry sinks] != $sinks} {
    stop "offset $name: [dict get $entry sinks] sinks at the tree stage, $sinks here"
  }
  if {$design ne "" && abs([dict get $entry target] - $design) > 0.5} {
    stop "offset $name: the tree was built for [dict get $entry target] ps, the design value is now $design ps"
  }
  dict unset tree_offsets $name
  return $entry
}

# Write an offset's figures
proc offset_figures {level name entry measured sinks} {
  set planned [dict get $entry measured]
  figure offset_target $level $name [dict get $entry target] ps
  figure offset_plan $level $name $planned ps
  figure offset $level $name $measured ps
  figure offset_error $level $name [expr {$measured - $planned}] ps
  figure offset_sinks $level $name $sinks count
}

# Read the partition's offsets
source $::env(TARGET_OFFSET_PLAN)

if {$scope eq "partition"} {
  # Measure skew inside the partition
  set scheduled [scheduled_pins ""]
  foreach clock {core_clk rx_clk} {
    lassign [split_pins $clock $scheduled] balanced groups
    set times [arrivals $balanced]
    figure skew_partition pcu_port $clock [spread $times] ps
    set everything [concat $times {*}[lmap {name pins} $groups {arrivals $pins}]]
    figure insertion_partition pcu_port $clock [tcl::mathfunc::max {*}$everything] ps

    # Measure this clock's offsets
    foreach {name offset_clock design pattern} $offset_plan {
      if {$offset_clock ne $clock} continue
      if {![dict exists $groups $name]} {
        stop "offset $name: no flop matches $pattern"
      }
      set sinks [dict get $groups $name]
      set measured [expr {[mean [arrivals $sinks]] - [mean $times]}]
      set entry [planned_offset $name $clock [llength $sinks] $design]
      offset_figures pcu_port $name $entry $measured [llength $sinks]
    }
  }
} else {
  # Collect the partition offsets and the top's scheduled flop
  set scheduled {}
  foreach instance $partitions {
    set scheduled [dict merge $scheduled [scheduled_pins $instance/]]
  }
  source $::env(TARGET_TOP_OFFSET_PLAN)
  set reset_cells [get_cells -quiet $reset_offset_cell]
  if {[llength $reset_cells] != 1} {
    stop "found [llength $reset_cells] cells for $reset_offset_cell, expected 1"
  }
  set reset_pin [get_pins -of_objects $reset_cells -filter "name == CLK"]
  dict set scheduled [get_full_name $reset_pin] reset_sync

  # Measure skew and insertion across levels
  set top_times {}
  foreach clock [lmap object [all_clocks] {get_full_name $object}] {
    lassign [split_pins $clock $scheduled] balanced groups
    set times [arrivals $balanced]
    figure skew_hierarchy benxi_pcu $clock [spread $times] ps
    set everything [concat $times {*}[lmap {name pins} $groups {arrivals $pins}]]
    figure insertion benxi_pcu $clock [tcl::mathfunc::max {*}$everything] ps

    # Print each level's earliest and latest flop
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

  # Measure the core reset synchronizer's offset
  set measured [expr {[get_property $reset_pin arrival_max_rise] - [mean $top_times]}]
  set entry [planned_offset reset_sync core_clk 1 $reset_offset_plan]
  offset_figures benxi_pcu reset_sync $entry $measured 1

  # Measure the SRAM clock offset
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
  set measured [expr {[mean $sram_times] - [mean $top_times]}]
  set entry [planned_offset srams core_clk [llength $sram_pins] $sram_offset_plan]
  offset_figures benxi_pcu srams $entry $measured [llength $sram_pins]
  figure offset_spread benxi_pcu srams [spread $sram_times] ps

  # Take the partition pin offsets from the routed report
  # Its SRAM offset must match the one measured here, since both count the
  # same pins against the same flops on the same parasitics.
  if {![dict exists $top_routed srams] || ![dict exists $top_routed partitions]} {
    stop "[dict get [lindex [dict values $top_routed] 0] path] lacks the srams or the partitions offset"
  }
  set routed_srams [dict get $top_routed srams measured]
  if {abs($routed_srams - $measured) > 1.0} {
    stop "the top's routed report gives the SRAMs $routed_srams ps, this session [format %.1f $measured] ps"
  }
  set pins [dict get $top_routed partitions]
  set entry [planned_offset partitions core_clk [dict get $pins sinks] ""]
  offset_figures benxi_pcu partitions $entry [dict get $pins measured] [dict get $pins sinks]
}

# Check every planned offset was measured
if {[dict size $tree_offsets]} {
  stop "offsets planned at the tree stage but not measured: [dict keys $tree_offsets]"
}

set file [open $output w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
