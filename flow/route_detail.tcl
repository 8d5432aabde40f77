# Detailed route

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routed.tcl]

# Time the routed database, in a session of its own
# After the antenna rounds, the estimate in the routing session read up to 0.5 ns worse in setup
# and hold than the same database read afresh.
if { [info exists ::env(ROUTE_REPORT)] } {
  set ::env(IN_ODB) $::env(OUT_ODB)
  load_database
  estimate_parasitics -global_routing
  refresh_shift_offset
  report_routed 6_2_droute " drc $::env(ROUTE_VIOLATIONS) antennas $::env(ROUTE_ANTENNAS)"
  exit 0
}

load_database

proc fail { message } {
  puts "route: FAIL $message"
  exit 1
}

if { ![grt::have_routes] } {
  fail "$::env(IN_ODB) has no global route"
}

# Route on met1 to met4 with the threads of common.tcl
# Each round of antenna repair reruns the router, so at most two follow the first route.
set_routing_layers -signal met1-met4 -clock met3-met4
set drc_report $::env(REPORTS_DIR)/6_2_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args
for { set round 1 } { $round <= 2 && [check_antennas] > 0 } { incr round } {
  puts "route: antenna repair round $round"
  repair_antennas $diode_cell -ratio_margin 30
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_2_antennas.rpt]

# Count what the router left
set violations 0
if { [file exists $drc_report] } {
  set in [open $drc_report]
  foreach line [split [read $in] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr violations
    }
  }
  close $in
}
if { ![design_is_routed] } {
  fail "some nets are not routed"
}

global_connect
check_supplies
save_stage 6_2_droute

set ::env(ROUTE_REPORT) 1
set ::env(ROUTE_VIOLATIONS) $violations
set ::env(ROUTE_ANTENNAS) $antennas
if { [catch { exec openroad -no_init -no_splash -threads 8 -exit [info script] >@ stdout 2>@ stderr } message] } {
  fail "timing report of the routed database: $message"
}
if { $violations > 0 } {
  fail "the router left $violations violations, listed in $drc_report"
}
