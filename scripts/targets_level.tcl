# Area targets of one level

set level $::env(TARGET_LEVEL)
set database $::env(TARGET_DB)
set output $::env(TARGET_OUT)
set estimate [expr {[info exists ::env(TARGET_ESTIMATE)] && $::env(TARGET_ESTIMATE) ni {"" no}}]
puts "measuring $level in $database"
if {![file readable $database]} {
  puts "FAIL cannot read $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc figure {target scope value unit} {
  global lines level estimate
  lappend lines [format "figure %s level %s scope %s corner none value %.2f unit %s estimate %s" \
    $target $level $scope $value $unit [expr {$estimate ? "yes" : "no"}]]
}

# Sort instances by class
# Standard cells are class CORE, as the flow counts them. Taps and fill are
# CORE subclasses and stay out of every share below.
set core_area 0.0
set core_count 0
set slvt_count 0
set hold_area 0.0
set hold_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {$type ne "CORE"} {
    continue
  }
  set name [$master getName]
  set core_area [expr {$core_area + [area $master]}]
  incr core_count
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt_count
  }

  # Count hold buffers
  # repair_timing -hold names every buffer it adds holdN, and the partition's
  # delay cells ahead of the tool's repair are capture_delay_N and
  # hold_delay_N with a number appended. No other step uses those prefixes,
  # so the name alone picks them out.
  if {[regexp {^(hold[0-9]+|capture_delay_[0-9]+|hold_delay_[0-9]+)$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $name]} {
      puts "FAIL [$inst getName] is a $name, not a buffer or delay cell"
      exit 1
    }
    set hold_area [expr {$hold_area + [area $master]}]
    incr hold_count
  }
}
if {$core_count == 0} {
  puts "FAIL no standard cells in $database"
  exit 1
}
puts [format "%d standard cells, %.2f um2; %d SLVT; %d hold buffers, %.2f um2; macros %.2f um2" \
  $core_count $core_area $slvt_count $hold_count $hold_area $macro_area]

figure slvt_share cells [expr {100.0 * $slvt_count / $core_count}] pct
figure hold_buffer_share cell_area [expr {100.0 * $hold_area / $core_area}] pct

# Measure utilization
# The floorplan stage records its cell area, which at the top also holds the
# SRAMs and the partition footprints.
set core [$block getCoreArea]
set core_size [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set basis [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$basis eq "NULL"} {
  puts "FAIL $database does not record the floorplan's cell area"
  exit 1
}
figure utilization floorplan [expr {100.0 * [$basis getValue] / $core_size}] pct
figure utilization database [expr {100.0 * ($core_area + $macro_area) / $core_size}] pct

set file [open $output w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
