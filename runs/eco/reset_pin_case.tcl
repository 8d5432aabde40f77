# Reset pin access case

# Takes the wire off one reset net of a routed database and routes it again in a fresh session,
# which in run release_1_2 stopped with DRT-1231 on a reset pin of another net.
# With CASE_RISK=1 it also takes the wires off the nets that the ECO stage reroutes for their set
# or reset pins across a boundary of the router's first-iteration workers (access_risk_nets in
# flow/eco.tcl, read from that file), and the route should then end.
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
if { [info exists ::env(CASE_RISK)] && $::env(CASE_RISK) } {
  set in [open [file join [file dirname [info script]] .. .. flow eco.tcl]]
  set source [read $in]
  close $in
  if { ![regexp {\nproc access_risk_nets \{\} \{\n.*?\n\}\n} $source body] } {
    puts "reset_pin_case: FAIL no access_risk_nets in flow/eco.tcl"
    exit 1
  }
  eval $body
  set risky [access_risk_nets]
  dict for {name other} $risky {
    if { [$other getWire] != "NULL" } {
      odb::dbWire_destroy [$other getWire]
    }
  }
  puts "reset_pin_case: [dict size $risky] nets with a set or reset pin across a worker boundary taken off as well"
}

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
