# Unit hierarchy for the size table

# Keep each unit's hierarchy
# read_slang names each instance's module NAME$PATH, so a unit is matched by
# its name with any suffix. The wrappers of rtl/lib are left to flatten into
# the unit that uses them.
set modules [tee -q -s result.string select -list-mod *]
foreach unit $::env(UNIT_SIZE_UNITS) {
  set found [lsearch -all -inline -glob $modules "$unit\$*"]
  if {$unit in $modules} {
    lappend found $unit
  }
  if {[llength $found] == 0} continue
  puts "unit_size: keeping $unit, [llength $found] instances"
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
