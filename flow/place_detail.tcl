# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put each SRAM's pin registers beside its pins again, after the placer's moves
puts "place: [llength [place_pin_registers]] SRAM pin registers moved beside their pins"

# Give every load of a tie net a tie cell of its own beside it
# Synthesis shares one tie cell among loads up to 1 mm apart, and on run routed_1 such nets
# broke the 0.75 ns slew limit at 66 pins, SRAM port-1 address pins most of all.
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
foreach port {LO HI} {
  repair_tie_fanout -separation 5 $tie_library/$tie_cell/$port
}

# Buffer every data port, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
estimate_parasitics -placement

# Buffer for slew, capacitance and fanout
repair_design

# Setup repair, every corner at once
repair_timing -setup -repair_tns 100

# Legalize
set_placement_padding -masters $padded_cells -left 1 -right 1
move_out_of_blockages
detailed_placement

# Legalize again with the channels closed to all but the ties
# The legalizer ignores soft blockages and leaves repair buffers in the channels. Hard
# copies of them stand for a second pass, with the ties fixed where the first pass put
# them, because the SRAMs' port-1 ties belong in the gaps.
set hard_copies {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend hard_copies [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ties {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $tie_cell } {
    $inst setPlacementStatus FIRM
    lappend ties $inst
  }
}
detailed_placement
foreach inst $ties {
  $inst setPlacementStatus PLACED
}
foreach blockage $hard_copies {
  odb::dbBlockage_destroy $blockage
}
optimize_mirroring
if { [catch { check_placement -verbose } message] } {
  puts "place: FAIL check_placement: $message"
  exit 1
}

# New buffers join the supplies
global_connect
check_macros
check_supplies
report_stage 4_3_dplace
save_stage 4_3_dplace

# Global route trial for congestion, not saved
# Signals use met1 to met4. The lower layers are derated further to leave room
# for pin access, as on earlier flat sky130 blocks with SRAMs.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/4_2_congestion.rpt
set route_log [utl::teeStringEnd]
puts $route_log
set overflow ""
foreach line [split $route_log "\n"] {
  if { [regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total] } {
    set overflow $total
  }
}
if { $overflow == "" } {
  puts "place: FAIL no overflow figure in the global route report"
  exit 1
}
puts "flow: 4_3_dplace global_route_overflow $overflow"
set out [open $::env(REPORTS_DIR)/summary.txt a]
puts $out "4_3_dplace global_route_overflow $overflow"
close $out

