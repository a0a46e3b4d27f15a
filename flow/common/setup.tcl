# Flow session setup

set level $::env(BENXI_LEVEL)
set build $::env(BENXI_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(BENXI_CORNER)] ? $::env(BENXI_CORNER) : "SS"}]
set_thread_count $::env(NUM_CORES)

# Read the kit views of this corner for the Vt flavors of this level
proc read_kit {} {
  global platform corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(BENXI_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [concat $::env(BENXI_MACRO_LEFS)] {
    read_lef $lef
  }
  foreach vt $::env(BENXI_VT) {
    foreach group {AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
                   OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
                   SEQ_${vt}VT_${corner}_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  foreach lib [concat $::env(BENXI_MACRO_LIBS)] {
    read_liberty [string map [list _ss.lib _[string tolower $corner].lib] $lib]
  }
  source $platform/liberty_suppressions.tcl
}

# Apply the wire models and the cells the flow must not use
proc set_flow_rules {} {
  global platform
  source $platform/setRC.tcl
  set_dont_use $::env(BENXI_DONT_USE)
}

# Read an SDC and stop on any name that matches nothing
proc read_constraints {sdc} {
  # Free scan_en before each mode's constraints
  # read_sdc adds to what was read before, so the functional mode's case
  # analysis on scan_en stayed in force when shift mode was read after it in
  # the same session, and the shift paths behind scan_en went unrepaired
  # (8.7 ps of hold at FF in sign-off of run pcu_port_route_rebuild).
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    catch {unset_case_analysis $scan_enable}
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$sdc: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no match)} $text]
  if {$unmatched} {
    utl::error FLW 2 "$sdc: $unmatched constraint names match nothing"
  }
}

# Stop on endpoints that no constraint reaches
proc check_constrained {label} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [utl::teeStringEnd]
  if {[string trim $text] ne ""} {
    utl::error FLW 3 "$label: check_setup reports problems"
  }
}

# Load the previous stage's database with its libraries
proc load_stage {input} {
  read_kit
  read_db $input
  set_flow_rules
}

# Load a database with the slow and fast corners together, for repair
proc load_corners {input} {
  global platform build
  define_corners SS FF
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(BENXI_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [concat $::env(BENXI_MACRO_LEFS)] {
    read_lef $lef
  }
  foreach corner {SS FF} {
    foreach vt $::env(BENXI_VT) {
      foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
      }
    }
    foreach lib [concat $::env(BENXI_MACRO_LIBS)] {
      read_liberty -corner $corner [string map [list _ss.lib _[string tolower $corner].lib] $lib]
    }
  }
  source $platform/liberty_suppressions.tcl
  read_db $input
  set_flow_rules
}

proc save_stage {output} {
  global build
  write_db $build/$output
  puts "saved $build/$output"
}

# Stop on a supply pin off its net, or a grid that leaves pins unreached
# Before detailed placement, only fixed cells are held to the grid.
proc check_supplies {placed} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 30 "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {$placed} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}
