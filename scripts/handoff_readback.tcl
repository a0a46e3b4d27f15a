# Read-back of the hand-off views

set folder $::env(READBACK_DIR)
set form $::env(READBACK_FORM)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set out $::env(READBACK_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set openroad [expr {[info commands ::ord::get_db] ne ""}]
set tool [expr {$openroad ? "openroad" : "sta"}]
set name ${tool}_${form}_${mode}_$corner
set partitions {u_port0 u_port1 u_port2 u_port3}
file mkdir $out

# Stop with a reason
proc stop {message} {
  global name
  puts "FAIL $name: $message"
  exit 1
}

# Capture a command's output
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    stop "[lindex $args 0]: $message"
  }
  return $text
}

# Stop on unexpected warnings
proc no_warnings {label text {allowed ""}} {
  set warnings {}
  foreach line [regexp -all -inline -line {^\[?(?:Warning|WARNING).*$} $text] {
    if {$allowed eq "" || ![regexp $allowed $line]} {
      lappend warnings $line
    }
  }
  foreach line [lrange $warnings 0 9] {
    puts $line
  }
  if {[llength $warnings]} {
    stop "$label: [llength $warnings] warnings"
  }
}

# Read the manifest
set manifest $folder/manifest.csv
if {![file readable $manifest]} {
  stop "missing file $manifest"
}
set file [open $manifest]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] ne "file,level,view,scope,bytes,sha256,run,run_commit,handoff_commit"} {
  stop "$manifest: unexpected header '[lindex $lines 0]'"
}
set views {}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if {[llength $fields] != 9} {
    stop "$manifest: cannot read '$line'"
  }
  lassign $fields file_name level view scope
  dict set views $level,$view,$scope $folder/$file_name
}

# Find a view in the manifest
proc view {level view scope} {
  global views manifest
  if {![dict exists $views $level,$view,$scope]} {
    stop "missing file: $manifest lists no $view of $level for $scope"
  }
  set path [dict get $views $level,$view,$scope]
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing file $path"
  }
  return $path
}

set scope [string tolower $corner]
set top [expr {$form eq "partition" ? "pcu_port" : "benxi_pcu"}]

# OpenROAD flattens the partitions unless it links with -hier, and with -hier
# it leaves their port nets partly annotated from the same SPEF files that
# sta reads in full. The netlist form is therefore read by sta alone.
if {$openroad && $form eq "netlist"} {
  stop "the netlist form is read by sta, not by OpenROAD"
}
puts "read-back $name: $top from [file normalize $folder]"

# Read the layout views
if {$openroad} {
  puts "reading LEF"
  captured read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    captured read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    captured read_lef $platform/lef/$macro.lef
  }
  foreach level [expr {$form eq "partition" ? "pcu_port" : "pcu_port benxi_pcu"}] {
    no_warnings "$level LEF" [captured read_lef [view $level lef all]]
  }
}

# Read the corner's libraries
puts "reading $corner libraries"
if {$openroad} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
foreach flavor {LVT RVT SLVT} {
  foreach group [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                   OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
                   SEQ_${flavor}_${corner}_nldm_220123.lib] {
    captured read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  captured read_liberty $platform/lib/NLDM/$macro.lib
}
if {$form eq "model"} {
  no_warnings "pcu_port Liberty" [captured read_liberty [view pcu_port liberty $scope]]
}

# Link the design
# Taps have a layout view only, which each tool reports with a warning.
set netlists [expr {$form eq "netlist" ? "benxi_pcu pcu_port" : $top}]
foreach level $netlists {
  puts "reading [view $level netlist all]"
  captured read_verilog [view $level netlist all]
}
set text [captured link_design $top]
set missing {}
foreach {line cell} [regexp -all -inline -line {module (\S+) not found.*$} $text] {
  if {![string match TAPCELL_ASAP7_75t_* $cell] && $cell ni $missing} {
    lappend missing $cell
  }
}
if {[llength $missing]} {
  stop "missing cell: [join [lrange $missing 0 9] {, }] defined by no library or netlist"
}
no_warnings "link" $text {TAPCELL_ASAP7_75t_\w+ (not found|has no liberty cell)}

# Check for undefined instances
set leaves 0
set taps 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] ne "NULL"} continue
  set cell [[$instance cell] name]
  if {[string match TAPCELL_ASAP7_75t_* $cell]} {
    incr taps
  } else {
    lappend unlinked "[get_full_name $instance] ($cell)"
  }
}
foreach instance [lrange $unlinked 0 9] {
  puts "unlinked: $instance"
}
if {[llength $unlinked]} {
  stop "link: [llength $unlinked] instances without a timing view"
}
puts "link: $leaves leaf instances, $taps of them taps without a timing view"

# Check the partition copies
if {$top eq "benxi_pcu"} {
  foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
      stop "unlinked instance: $instance is missing"
    }
    if {[get_property $cell ref_name] ne "pcu_port"} {
      stop "$instance is a [get_property $cell ref_name], not a pcu_port"
    }
    set leaf [$cell is_leaf]
    if {$leaf != ($form eq "model")} {
      stop "$instance is linked [expr {$leaf ? "to a model" : "as a module"}] in the $form read-back"
    }
  }
  set copies [llength [get_cells -quiet -filter "ref_name == pcu_port" *]]
  if {$copies != [llength $partitions]} {
    stop "the top holds $copies pcu_port instances, expected [llength $partitions]"
  }
  puts "partitions: [join $partitions {, }] linked [expr {$form eq "model" ? "to pcu_port_$scope" : "to the pcu_port netlist"}]"
}

# Check for open inputs and undriven nets
# write_timing_model lists the supplies as signal inputs (VDD, VSS), which
# no netlist connects, so they are left out here and below.
set supplies {VDD VSS}
set loads {}
set drivers 0
set open_inputs {}
set open_outputs 0
foreach instance [sta::network_leaf_instances] {
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_pwr_gnd] || [$pin port_name] in $supplies} continue
    set net [$pin net]
    if {$net eq "NULL"} {
      if {[$pin is_load]} {
        lappend open_inputs [get_full_name $pin]
      } elseif {[get_property $pin direction] eq "output"} {
        incr open_outputs
      }
    } elseif {[$pin is_load]} {
      dict set loads $net 1
    } elseif {[$pin is_driver]} {
      incr drivers
    }
  }
  $pins finish
}
if {$form eq "netlist"} {
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      if {[$pin net] eq "NULL"} {
        lappend open_inputs [get_full_name $pin]
      }
    }
  }
}
set undriven {}
dict for {net unused} $loads {
  if {![llength [sta::net_driver_pins $net]]} {
    lappend undriven [get_full_name $net]
  }
}
foreach pin [lrange $open_inputs 0 9] {
  puts "unconnected: $pin"
}
foreach net [lrange $undriven 0 9] {
  puts "undriven: $net"
}
if {[llength $open_inputs] || [llength $undriven]} {
  stop "unconnected pins: [llength $open_inputs] open inputs or partition pins, [llength $undriven] nets without a driver"
}
set top_inputs [llength [get_ports -quiet -filter "direction == input" *]]
puts "connections: [dict size $loads] loaded nets, every one driven; $open_outputs cell outputs left open"

# Compare the view pins
# The Liberty model is the reference, and the netlist and the LEF must name
# the same pins, apart from the LEF's supplies.
proc liberty_pins {library cell} {
  global supplies
  set lib_cell [get_lib_cells -quiet $library/$cell]
  if {[llength $lib_cell] != 1} {
    stop "$library holds no cell $cell"
  }
  set names {}
  set ports [$lib_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [$port name] in $supplies} continue
    if {[$port has_members]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [[$members next] name]
      }
      $members finish
    } else {
      lappend names [$port name]
    }
  }
  $ports finish
  return [lsort $names]
}

proc lef_pins {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    stop "no LEF macro $cell"
  }
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

proc compare_pins {level label names reference_label reference} {
  set missing {}
  set extra {}
  foreach pin $reference {
    if {$pin ni $names} {
      lappend missing $pin
    }
  }
  foreach pin $names {
    if {$pin ni $reference} {
      lappend extra $pin
    }
  }
  if {[llength $missing] || [llength $extra]} {
    puts "$level $label lacks [lrange $missing 0 9], and has [lrange $extra 0 9] beyond the $reference_label"
    stop "$level: the pins of the $label and the $reference_label differ ([llength $missing] missing, [llength $extra] extra)"
  }
}

set pin_views {}
foreach level [expr {$form eq "partition" ? "pcu_port" : "benxi_pcu pcu_port"}] {
  if {$level eq $top} {
    set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  } elseif {$form eq "netlist"} {
    set ports [lsort [lmap pin [get_pins u_port0/*] {get_property $pin lib_pin_name}]]
  } else {
    set ports {}
  }
  if {$level ne "pcu_port" || $form ne "model"} {
    no_warnings "$level Liberty" [captured read_liberty [view $level liberty $scope]]
  }
  set reference [liberty_pins ${level}_$scope $level]
  set labels "Liberty"
  if {[llength $ports]} {
    compare_pins $level netlist $ports Liberty $reference
    lappend labels netlist
  }
  if {$openroad} {
    compare_pins $level LEF [lef_pins $level] Liberty $reference
    lappend labels LEF
  }
  lappend pin_views "$level [llength $reference] ([join $labels {, }])"
}
puts "pins agree: [join $pin_views {; }]"

# Read the parasitics
puts "reading [view $top spef $scope]"
no_warnings "$top parasitics" [captured read_spef [view $top spef $scope]]
if {$form eq "netlist"} {
  foreach instance $partitions {
    puts "reading [view pcu_port spef $scope] for $instance"
    no_warnings "$instance parasitics" [captured read_spef -path $instance [view pcu_port spef $scope]]
  }
}

# Check parasitic annotation
# Drivers with nothing on their net (spare SRAM outputs, clock-tree dummy
# loads, unread inputs) carry no wire, so they are counted apart.
set annotation [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "parasitics: cannot read the annotation report"
}
set loaded {}
set unloaded 0
set partly {}
set section unannotated
foreach line [lrange [split $annotation \n] 1 end] {
  set pin_name [string trim $line]
  if {[string match "Found * partially unannotated drivers*" $pin_name]} {
    set section partial
    continue
  }
  if {$pin_name eq "" || [string match "Found *" $pin_name]} continue
  if {$section eq "partial"} {
    lappend partly $pin_name
    continue
  }
  set pin [get_pins -quiet $pin_name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $pin_name]}]
  set net_loads [expr {[llength $net] && $net ne "NULL" ? [llength [sta::net_load_pins $net]] : 0}]
  if {$net_loads} {
    lappend loaded $pin_name
  } else {
    incr unloaded
  }
}
foreach pin [lrange $loaded 0 9] {
  puts "no parasitics: $pin"
}
foreach pin [lrange $partly 0 9] {
  puts "partial parasitics: $pin"
}
set driven [expr {$drivers + $top_inputs}]
set annotated [expr {$driven - $unannotated - $partial}]
puts "parasitics: $annotated of $driven drivers annotated; $unannotated unannotated, $unloaded of them with no load; $partial partly"
if {[llength $loaded] + $partial > 0} {
  stop "unannotated nets: [llength $loaded] loaded nets without parasitics, $partial partly annotated"
}

# Read the mode's constraints
# The top's SDC was written with the partitions as models, whose input pins
# are endpoints. Linked as modules, those pins are hierarchical, and the
# exceptions that name them are dropped with a warning each.
set sdc [view $top sdc $mode]
puts "reading $sdc"
set text [captured read_sdc $sdc]
set partition_endpoints {(STA-|Warning )1551\D.*'u_port[0-3]/[^/']+' is not a valid endpoint}
if {$form eq "netlist"} {
  set dropped [regexp -all -line $partition_endpoints $text]
  no_warnings "constraints" $text $partition_endpoints
  puts "constraints: $dropped exception endpoints on partition pins dropped"
} else {
  no_warnings "constraints" $text
}

# Bound the partition crossings
# The top's SDC sees the partition as its model, so it cannot name the
# crossings between rx_clk and core_clk inside it. Each copy takes the
# bound of the partition's own func SDC, named by register.
if {$form eq "netlist"} {
  set port_sdc [view pcu_port sdc func]
  set file [open $port_sdc]
  set text [read $file]
  close $file
  set crossing {set_max_delay -ignore_clock_latency\\?\s+-from \[get_clocks \{rx_clk\}\]\\?\s+-to \[get_clocks \{core_clk\}\] (\S+)}
  if {![regexp $crossing $text -> bound]} {
    stop "$port_sdc gives no bound for the crossing from rx_clk"
  }
  foreach instance $partitions {
    set rx_registers [get_cells -quiet -filter "full_name =~ $instance/*" [all_registers -clock rx_clk[string index $instance end]]]
    set core_registers [get_cells -quiet -filter "full_name =~ $instance/*" [all_registers -clock core_clk]]
    if {![llength $rx_registers] || ![llength $core_registers]} {
      stop "$instance: no registers on rx_clk or core_clk"
    }
    set_max_delay $bound -ignore_clock_latency -from $rx_registers -to $core_registers
    set_false_path -hold -from $rx_registers -to $core_registers
    set_max_delay $bound -ignore_clock_latency -from $core_registers -to $rx_registers
    set_false_path -hold -from $core_registers -to $rx_registers
  }
  puts "crossings: bounded at $bound ps in each copy"
}

# Check for unconstrained endpoints
set problems [captured check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
if {[string trim $problems] ne ""} {
  puts [join [lrange [split $problems \n] 0 20] \n]
  stop "check_setup reports problems"
}

# Report the worst paths
puts "timing $mode at $corner"
sta::redirect_file_begin $out/$name.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
sta::redirect_file_end
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set endpoints [llength [all_registers -data_pins]]
set summary [format "readback %s %s %s %s leaves %d taps %d partitions %s drivers %d annotated %d endpoints %d setup_wns_ps %.1f hold_wns_ps %.1f" \
  $tool $form $mode $corner $leaves $taps [expr {$top eq "benxi_pcu" ? [llength $partitions] : 0}] $driven $annotated \
  $endpoints $setup $hold]
set file [open $out/$name.summary w]
puts $file $summary
close $file
puts $summary
report_checks -path_delay max -digits 1
puts "PASS $name"
