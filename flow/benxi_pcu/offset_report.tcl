# benxi_pcu clock offset report

# Planned SRAM clock offset in ps, against the mean arrival at the top's core_clk flops
set sram_offset_plan -100

# Planned offset of the core reset synchronizer's output flop, in ps
# Its output reaches the register fields' clock gates of every port in half
# a cfg_clk period, since core_clk launches it between two cfg_clk edges.
set reset_offset_plan -100
set reset_offset_cell {u_reset.u_core_sync.rst_n*}

# Give the clock pins of the top's own flip-flops of a clock, macros left out
# A receive clock reaches no register of the top, so its partition pin stands
# in. Lockup latches are left out: they open on the falling edge and hang
# higher in the tree (lockup_clock.tcl), so their rising arrival is no skew.
proc unscheduled_clock_pins {clock} {
  set pins {}
  set macro_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      if {$clock in [lmap object [get_property $pin clocks] {get_property $object name}]} {
        lappend macro_pins $pin
      }
    } elseif {[string match "*DF*" [[$inst getMaster] getName]]
              && ![string match $::reset_offset_cell [$inst getName]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    return $macro_pins
  }
  return $pins
}

# Give the clock pins of the SRAMs and the partitions' core_clk pins
proc macro_clock_pins {master_names pin_names} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $master_names} continue
    foreach name $pin_names {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        lappend pins [get_pins [$inst getName]/$name]
      }
    }
  }
  return $pins
}

proc reset_offset_pins {} {
  return [get_pins -of_objects [get_cells $::reset_offset_cell] -filter "name == CLK"]
}

proc sram_clock_pins {} {
  return [macro_clock_pins {fakeregfile_128x64 fakeram_256x64} {rclk wclk clk}]
}

proc partition_clock_pins {} {
  return [macro_clock_pins pcu_port core_clk]
}

# Give the mean rising arrival in ps at a list of pins
proc average_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Give the earliest and latest rising arrival in ps at a list of pins
proc arrival_range {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# Give the partition's core_clk insertion at the session's corner, earliest and latest flop
# A view written from a built tree gives it as the clock tree paths of its
# core_clk pin. A view from an unbuilt tree gives zero there, and the
# partition's latest timing summary at SS stands in: its latest flop
# arrival, and that less the skew among the flops that carry no planned
# offset. The summary also counts the partition's own port driver.
proc partition_insertion {} {
  set corner [expr {[info exists ::corner] ? [string tolower $::corner] : "ss"}]
  foreach lib [concat $::env(BENXI_MACRO_LIBS)] {
    if {![string match "*pcu_port_ss.lib" $lib]} continue
    set lib [string map [list _ss.lib _$corner.lib] $lib]
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first {pin("core_clk")} $text]
    set end [string first {pin(} $text [expr {$start + 1}]]
    set pin [string range $text $start $end]
    if {$start >= 0
        && [regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin -> earliest]
        && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin -> latest]
        && $earliest > 0} {
      return [list [file tail $lib] $earliest $latest]
    }
  }
  foreach stage {6_final 5_1_grt 4_cts} {
    set path $::env(BENXI_ROOT)/build/pcu_port/reports/timing_${stage}_func_SS.summary
    if {![file exists $path]} continue
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {core_clk_latency_ps (\S+)} $text -> latest] || ![regexp {core_clk_skew_ps (\S+)} $text -> skew]} {
      utl::error FLW 70 "$path gives no core_clk latency and skew"
    }
    return [list "$stage timing" [expr {$latest - $skew}] $latest]
  }
  utl::error FLW 71 "no timing summary of pcu_port after its clock tree in build/pcu_port/reports"
}

# Give one line per offset or balance: planned and measured, and the error
proc offset_lines {} {
  global sram_offset_plan reset_offset_plan
  set flops [unscheduled_clock_pins core_clk]
  set reference [average_arrival $flops]
  set lines {}

  set srams [sram_clock_pins]
  set measured [expr {[average_arrival $srams] - $reference}]
  lassign [arrival_range $srams] earliest latest
  lappend lines [format "offset srams clock core_clk sinks %d planned_ps %.0f measured_ps %.1f error_ps %.1f reference_ps %.1f sink_spread_ps %.1f" \
    [llength $srams] $sram_offset_plan $measured [expr {$measured - $sram_offset_plan}] $reference [expr {$latest - $earliest}]]

  set reset [reset_offset_pins]
  set measured [expr {[average_arrival $reset] - $reference}]
  lappend lines [format "offset reset_sync clock core_clk sinks %d planned_ps %.0f measured_ps %.1f error_ps %.1f reference_ps %.1f sink_spread_ps 0.0" \
    [llength $reset] $reset_offset_plan $measured [expr {$measured - $reset_offset_plan}] $reference]

  lassign [partition_insertion] stage inside_earliest inside_latest
  set inside_mean [expr {($inside_earliest + $inside_latest) / 2}]
  set partitions [partition_clock_pins]
  lassign [arrival_range $partitions] pin_earliest pin_latest
  set measured [expr {[average_arrival $partitions] - $reference}]
  lappend lines [format "offset partitions clock core_clk sinks %d planned_ps %.1f measured_ps %.1f error_ps %.1f reference_ps %.1f sink_spread_ps %.1f inside_ps %.1f-%.1f from %s" \
    [llength $partitions] [expr {-$inside_mean}] $measured [expr {$measured + $inside_mean}] $reference \
    [expr {$pin_latest - $pin_earliest}] $inside_earliest $inside_latest $stage]

  # Both levels together, partition flops taken from the pin arrival and the partition's own insertion
  lassign [arrival_range $flops] top_earliest top_latest
  set all_earliest [expr {min($top_earliest, $pin_earliest + $inside_earliest)}]
  set all_latest [expr {max($top_latest, $pin_latest + $inside_latest)}]
  lappend lines [format "hierarchy clock core_clk top_flops_ps %.1f-%.1f partition_flops_ps %.1f-%.1f skew_ps %.1f insertion_ps %.1f" \
    $top_earliest $top_latest [expr {$pin_earliest + $inside_earliest}] [expr {$pin_latest + $inside_latest}] \
    [expr {$all_latest - $all_earliest}] $all_latest]

  set configuration [average_arrival [unscheduled_clock_pins cfg_clk]]
  lappend lines [format "balance cfg_clk against core_clk planned_ps 0 measured_ps %.1f cfg_clk_mean_ps %.1f core_clk_mean_ps %.1f" \
    [expr {$configuration - $reference}] $configuration $reference]
  return $lines
}
