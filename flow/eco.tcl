# ECO on the routed database

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routed.tcl]

# Time the rerouted database, in a session of its own
# After detailed routing, the estimate in the routing session reads far worse than the same
# database read afresh.
if { [info exists ::env(ECO_REPORT)] } {
  set ::env(IN_ODB) $::env(OUT_ODB)
  load_database
  estimate_parasitics -global_routing
  refresh_shift_offset
  report_routed 6_4_eco
  exit 0
}

load_database

proc fail { message } {
  puts "eco: FAIL $message"
  exit 1
}

set block [ord::get_db_block]

# Extract the routed database at the slow and fast corners, in a session of its own
# Extraction drops the router's patches from the database, so the ECO session must not run it.
set spef_dir $::env(FLOW_BUILD)/eco_parasitics
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
if { [info exists ::env(ECO_EXTRACT)] } {
  define_process_corner -ext_model_index 0 X
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef_dir/$corner.spef
    puts "eco: wrote $spef_dir/$corner.spef"
  }
  exit 0
}
file delete -force $spef_dir
file mkdir $spef_dir
set ::env(ECO_EXTRACT) 1
if { [catch { exec openroad -no_init -no_splash -threads 8 -exit [info script] >@ stdout 2>@ stderr } message] } {
  fail "extraction of $::env(IN_ODB): $message"
}
unset ::env(ECO_EXTRACT)
foreach corner {slow fast} {
  if { ![file exists $spef_dir/$corner.spef] } {
    fail "no parasitics extracted at the $corner corner"
  }
  read_spef -corner $corner $spef_dir/$corner.spef
}
refresh_shift_offset
# Find what is left to fix
proc violations {} {
  return [list \
    [worst_slack -corner slow -max] \
    [expr { min([worst_slack -corner slow -min], [worst_slack -corner fast -min]) }] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
lassign [violations] setup hold slews capacitances
set antennas [check_antennas]
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations, %d antenna nets" \
        $setup $hold $slews $capacitances $antennas]

# Keep the routed database as it is when nothing is left to fix
if { $setup >= 0 && $hold >= 0 && $slews == 0 && $capacitances == 0 && $antennas == 0 } {
  puts "eco: nothing to fix, the routed database passes unchanged"
  save_stage 6_4_eco
  set ::env(ECO_REPORT) 1
  if { [catch { exec openroad -no_init -no_splash -threads 8 -exit [info script] >@ stdout 2>@ stderr } message] } {
    fail "timing report of the ECO database: $message"
  }
  exit 0
}

# Record the placement, so that only what the repair touches is rerouted
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair with the fillers out and the global route open for changes
remove_fillers
global_route -start_incremental

repair_design
# leaves constant nets alone. The old nets lose their wires, since their loads moved.
set tie_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $tie_cell } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [$iterm getIoType] == "OUTPUT" } {
        lappend tie_nets [[$iterm getNet] getName]
      }
    }
  }
}
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
foreach port {LO HI} {
  repair_tie_fanout -separation 5 $tie_library/$tie_cell/$port
}
foreach name $tie_nets {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Buffer every data port, so that no port meets logic directly
# The buffers stand at the pins, and the repair below sizes them for the port budgets.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
# Repair with the margins of the global-route stage on slew and capacitance, since a pin within
# a few picoseconds of its limit after one round can end over it after the reroute
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
# The full reroute below moves hold by about 0.01 ns, so the margin covers it. With 0.02 ns,
# the slow corner went from +0.005 to -0.007 ns in run routed_1.
repair_timing -hold -hold_margin 0.05

# Delay the hold endpoints that the repair left
# repair_timing can leave a few endpoints in every round, and a delay cell on the D pin mends them.
set hold_buffers 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || [$iterm getIoType] != "INPUT" } {
    continue
  }
  set location [[$iterm getInst] getLocation]
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list $pin] \
    -location [list [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]] \
    -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
  incr hold_buffers
}
puts "eco: $hold_buffers delay cells on hold endpoints"

# Legalize the new and resized cells only
# Tie cells stay free, so that they can keep their padding beside a resized neighbour.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == $master
       && $master != $tie_cell && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}

# Take the wires off every net whose pins changed or moved
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed_nets] nets to reroute"

# Route, taking the wires off any net whose pin lost its access point
# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch, when a new
# neighbour blocks its access. The net is then routed again from its guide.
proc route_changes { drc_report } {
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    set log $::env(REPORTS_DIR)/6_4_droute_$attempt.log
    utl::teeFileBegin $log
    set status [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
    utl::teeFileEnd
    if { $status == 0 } {
      return
    }
    set in [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $in]]
    close $in
    if { [llength $pins] == 0 } {
      fail "detailed route: $message"
    }
    foreach {match pin} $pins {
      set slash [string last "/" $pin]
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr { $slash - 1 }]]]
      set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: [$net getName] rerouted, since $pin lost its access point"
    }
  }
  fail "detailed route still stops after three attempts"
}

# Route the changes, then fill and connect the supplies
# Access points are found again for every pin first, since the router otherwise keeps those of
# the first route and stops on pins of rebuilt nets (DRT-1231). The router then routes the whole
# design again, which took about an hour on 8 threads.
set_routing_layers -signal met1-met4 -clock met3-met4
pin_access
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_4_congestion.rpt
route_changes $::env(REPORTS_DIR)/6_4_route_drc.rpt

# Repair antennas until none is left, at most three rounds
# In run routed_1 one round left two nets over the ratio.
for { set round 1 } { $round <= 3 && [check_antennas] > 0 } { incr round } {
  puts "eco: antenna repair round $round"
  repair_antennas $diode_cell -ratio_margin 30
  route_changes $::env(REPORTS_DIR)/6_4_route_drc.rpt
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_4_antennas.rpt]
puts "eco: $antennas nets break the antenna rule after the repair"
filler_placement $fill_cells
global_connect
check_supplies
if { ![design_is_routed] } {
  fail "some nets are not routed after the ECO"
}

save_stage 6_4_eco
set ::env(ECO_REPORT) 1
if { [catch { exec openroad -no_init -no_splash -threads 8 -exit [info script] >@ stdout 2>@ stderr } message] } {
  fail "timing report of the ECO database: $message"
}
