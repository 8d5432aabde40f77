# Global route

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routed.tcl]
load_database

proc fail { message } {
  puts "route: FAIL $message"
  exit 1
}

# Route and return the total overflow from the router's final report
# The router prints that report only with -verbose.
proc route { log args } {
  utl::teeFileBegin $log
  global_route -verbose {*}$args
  utl::teeFileEnd
  set overflow ""
  set in [open $log]
  foreach line [split [read $in] "\n"] {
    if { [regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total] } {
      set overflow $total
    }
  }
  close $in
  if { $overflow == "" } {
    fail "no overflow figure in $log"
  }
  return $overflow
}

# Signals on met1 to met4, the clock on met3 and met4
# The lower layers are derated further to leave room for pin access.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Route every net
set overflow [route $::env(REPORTS_DIR)/6_1_groute.log -allow_congestion \
                -congestion_report_file $::env(REPORTS_DIR)/6_1_congestion.rpt]
puts "route: overflow $overflow after the first route"

# Repair antennas with a 30% margin on the ratio
# The SRAM inputs carry a gate area in the flow's copy of their LEF, so nets into them count too.
# The diode counts as diffusion only, as in its layout, so each one raises the limit by little.
repair_antennas $diode_cell -iterations 5 -ratio_margin 30

# Repair with the routed parasitics
# Only the legalization runs inside the incremental route, since the resizer's estimate refuses
# to run there (EST-0104).
estimate_parasitics -global_routing
refresh_shift_offset
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# The margins cover the step from this estimate to the extracted layout. On the first routed
# layout, 456 pins ended within 50 ps over the slew limit, most of them SRAM address pins.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.08

# Legalize the repair and reroute what moved
global_route -start_incremental
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
if { [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}
set overflow [route $::env(REPORTS_DIR)/6_1_groute_repair.log -end_incremental -allow_congestion \
                -congestion_report_file $::env(REPORTS_DIR)/6_1_congestion_repair.rpt]
puts "route: overflow $overflow after repair"

global_connect
check_macros
check_supplies
estimate_parasitics -global_routing
refresh_shift_offset
report_routed 6_1_groute " overflow $overflow"
if { ![check_setup -verbose] } {
  fail "check_setup reports unconstrained or unclocked objects"
}

# Check the antennas of the rerouted nets
check_antennas -report_file $::env(REPORTS_DIR)/6_1_antennas.rpt
save_stage 6_1_groute

# Detailed routing needs a clean global route
if { $overflow > 0 } {
  fail "global route leaves an overflow of $overflow"
}
