# Flat design of both levels

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) ni {"" no}}]
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {u_port0 u_port1 u_port2 u_port3}
file mkdir $out
sta::set_thread_count 1

# Stop with a reason
proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# Resolve an input path
proc input_file {name} {
  global corner
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
  set path [string map [list "{corner}" $corner] $::env($name)]
  if {$path eq "" || ![file readable $path]} {
    stop "$name: cannot read '$path'"
  }
  return $path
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
  set skipped 0
  foreach line [regexp -all -inline -line {^\[?(?:Warning|WARNING).*$} $text] {
    if {$allowed ne "" && [regexp $allowed $line]} {
      incr skipped
    } else {
      lappend warnings $line
    }
  }
  if {$skipped} {
    puts "$label: $skipped warnings of a kind that is allowed here"
  }
  foreach line [lrange $warnings 0 9] {
    puts $line
  }
  if {[llength $warnings]} {
    stop "$label: [llength $warnings] warnings"
  }
}

# Read the corner's libraries
puts "reading $corner libraries"
set flavors {LVT RVT SLVT}
foreach flavor $flavors {
  foreach group [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                   OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
                   SEQ_${flavor}_${corner}_nldm_220123.lib] {
    captured read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  captured read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the design
# Taps, fill and decap have no Liberty view, so the linker makes them black
# boxes with a warning. A black box of any other module stops the run.
set physical_cells {module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ not found}
# FLAT_SCOPE partition leaves the top out, for the partition's own clock figures.
set scope [expr {[info exists ::env(FLAT_SCOPE)] ? $::env(FLAT_SCOPE) : "flat"}]
set port_netlist [input_file FLAT_PORT_NETLIST]
set port_spef [input_file FLAT_PORT_SPEF]
if {$scope eq "partition"} {
  puts "linking $port_netlist"
  captured read_verilog $port_netlist
  no_warnings "link" [captured link_design pcu_port] $physical_cells
  puts "reading $port_spef"
  no_warnings "partition parasitics" [captured read_spef $port_spef]
} else {
  set top_netlist [input_file FLAT_TOP_NETLIST]
  puts "linking $top_netlist with $port_netlist"
  captured read_verilog $top_netlist
  captured read_verilog $port_netlist
  no_warnings "link" [captured link_design benxi_pcu] $physical_cells

  # Check the partition copies
  foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
      stop "instance $instance is missing from $top_netlist"
    }
    if {[get_property $cell ref_name] ne "pcu_port"} {
      stop "instance $instance is a [get_property $cell ref_name], not a pcu_port"
    }
    foreach clock_pin {core_clk rx_clk} {
      set net [get_nets -quiet -of_objects [get_pins $instance/$clock_pin]]
      if {![llength $net] || $net eq "NULL"} {
        stop "$instance/$clock_pin is not connected in $top_netlist"
      }
    }
  }
  set copies [llength [get_cells -quiet -filter "ref_name == pcu_port" *]]
  if {$copies != [llength $partitions]} {
    stop "the top holds $copies pcu_port instances, expected [llength $partitions]"
  }

  # Read the parasitics
  set top_spef [input_file FLAT_TOP_SPEF]
  puts "reading $top_spef"
  no_warnings "top parasitics" [captured read_spef $top_spef]
  foreach instance $partitions {
    puts "reading $port_spef for $instance"
    no_warnings "$instance parasitics" [captured read_spef -path $instance $port_spef]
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
set loaded 0
set unloaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  set loads [expr {[llength $net] && $net ne "NULL" ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                   + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
  if {$loads} {
    incr loaded
    if {$loaded <= 10} {
      puts "no parasitics: $name"
    }
  } else {
    incr unloaded
  }
}
puts "parasitics: $unannotated drivers unannotated, $partial partly, $unloaded of them with no load"
if {$loaded + $partial > 0} {
  stop "parasitics: $loaded loaded nets without parasitics, $partial partly annotated"
}

# Read the mode's constraints
# The port budgets then count from the mean arrival at the registers of both levels.
set sdc [input_file FLAT_SDC]
puts "reading $sdc"
set ::clock_tree_built 1
no_warnings "constraints" [captured read_sdc $sdc]
set_propagated_clock [all_clocks]

# Bound the partition crossings
# The top's sign-off sees the partition through its Liberty view, which has
# no path between rx_clk and core_clk, so the top's SDC cannot name these
# crossings. Each copy keeps its own SDC's bound, named by register as in
# shift mode, so that scan_en stays timed to both clocks.
if {$scope eq "flat"} {
  set port_sdc [input_file FLAT_PORT_SDC]
  set file [open $port_sdc]
  set text [read $file]
  close $file
  if {![regexp {set_max_delay (\S+) -ignore_clock_latency -from \[get_clocks rx_clk\]} $text -> bound]} {
    stop "$port_sdc gives no bound for the crossing from rx_clk"
  }
  foreach instance $partitions {
    set rx_registers [get_cells -quiet -filter "full_name =~ $instance/*" [all_registers -clock rx_clk[string index $instance end]]]
    set core_registers [get_cells -quiet -filter "full_name =~ $instance/*" [all_registers -clock core_clk]]
    if {![llength $rx_registers] || ![llength $core_registers]} {
      stop "$instance: no registers on rx_clk or core_clk"
    }
    puts "bounding the crossings of $instance at $bound ps"
    set_max_delay $bound -ignore_clock_latency -from $rx_registers -to $core_registers
    set_false_path -hold -from $rx_registers -to $core_registers
    set_max_delay $bound -ignore_clock_latency -from $core_registers -to $rx_registers
    set_false_path -hold -from $core_registers -to $rx_registers
  }
}
