# Reset pin access case

# Takes the wire off one reset net of a routed database and routes it again in a fresh session,
# which in run release_1_2 stopped with DRT-1231 on a reset pin of another net.
# Run it from the repository's root:
#   IN_ODB=build/flagstaff_hf/6_4_eco.odb CASE_NET=net13730 openroad -no_init -no_splash -exit runs/eco/reset_pin_case.tcl
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db $::env(IN_ODB)
set block [ord::get_db_block]
remove_fillers

# Take the wire off the net
set net [$block findNet $::env(CASE_NET)]
if { $net == "NULL" || [$net getWire] == "NULL" } {
  puts "reset_pin_case: FAIL $::env(CASE_NET) is not a routed net"
  exit 1
}
puts "reset_pin_case: $::env(CASE_NET) has [llength [$net getITerms]] pins"
global_route -start_incremental
odb::dbWire_destroy [$net getWire]

# Route it again
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -end_incremental
set options {}
if { [info exists ::env(CASE_OPTIONS)] } {
  set options $::env(CASE_OPTIONS)
}
if { [catch { detailed_route -verbose 1 -droute_end_iter 5 {*}$options } message] } {
  puts "reset_pin_case: the route stopped: $message"
  exit 1
}
puts "reset_pin_case: routed"
