# Routing repair

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/5_2_route.odb
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)
set block [ord::get_db_block]

# Collect the signal nets named in the router's violations
# A source is a net, a cell pin or a block pin. Supply nets and obstructions
# stay as they are.
set report [open $build/reports/5_route_drc.rpt]
set text [read $report]
close $report
set names {}
foreach {- sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
  foreach source $sources {
    set net "NULL"
    if {[regexp {^net:(.+)$} $source - name]} {
      set net [$block findNet $name]
    } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source - inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    } elseif {[regexp {^bterm:(.+)$} $source - name]} {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set names [$net getName] 1
    }
  }
}
set violations [regexp -all -line {^\s*violation type:} $text]
puts "$violations violations on [dict size $names] nets: [dict keys $names]"
if {$violations > 0 && [dict size $names] == 0} {
  utl::error FLW 60 "no net found in the $violations violations of 5_route_drc.rpt"
}

# Route the named nets again from their guides
foreach name [dict keys $names] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[dict size $names]} {
  detailed_route -output_drc $build/reports/5_repair_drc.rpt -droute_end_iter 7 -verbose 1
}

save_stage 5_3_repair.odb
