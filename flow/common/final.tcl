# Fill and final views

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/5_route.odb

# Write the routed DEF without fill for the layout picture
write_def $build/5_route.def

# Fill every gap in the rows
# Decap cells are left out, since placed after routing they can break
# spacing to the wires.
set fillers {}
foreach vt $::env(BENXI_VT) {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies 1

# Write the database and DEF before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v
puts "saved $build/6_final.odb"

# Extract with the platform's one rule set, which serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
puts "saved $build/6_final.spef"

