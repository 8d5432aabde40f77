# Filler cells

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routed.tcl]
load_database

# Fill the rows with plain fill cells
# Decap cells are left out, because their met1 and li1 shapes can break spacing to wires that
# are already routed.
filler_placement $fill_cells
global_connect
if { [catch { check_placement -verbose } message] } {
  puts "fill: FAIL check_placement: $message"
  exit 1
}
check_supplies

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isFiller] } {
    incr fillers
  }
}
puts "fill: $fillers fill cells"

estimate_parasitics -global_routing
refresh_shift_offset
report_routed 6_3_fill " fill $fillers"
save_stage 6_3_fill
