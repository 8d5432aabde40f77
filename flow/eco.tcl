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

# Split the loads of a clock net into compact groups, each behind a buffer of its own
# A leaf net whose registers spread wide gives their clock pins a slow edge. Every group gets a
# buffer sized for its loads, the one nearest the driver too, so that the net's sinks keep the
# same arrival among themselves. Returns the number of buffers inserted.
proc split_clock_net { net max_span prefix { min_groups 2 } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr { $max_span * $dbu }]
  set keyed {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set box [$iterm getBBox]
    lappend keyed [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
  }
  if { [llength $keyed] < 2 } {
    return 0
  }

  # Group by columns of the span's width, then by rows within each column
  set groups {}
  foreach column [group_by_coordinate [lsort -integer -index 0 $keyed] 0 $limit] {
    foreach group [group_by_coordinate [lsort -integer -index 1 $column] 1 $limit] {
      lappend groups $group
    }
  }
  if { [llength $groups] < $min_groups } {
    return 0
  }
  set inserted 0
  foreach group $groups {
    set xs [lmap item $group { lindex $item 0 }]
    set ys [lmap item $group { lindex $item 1 }]
    set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu }]
    set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu }]
    set pins {}
    foreach item $group {
      set iterm [lindex $item 2]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    # In run release_1_1 a clkbuf_4 behind six loads over 80 um gave their pins 0.264 ns at ss
    # (154 ps at tt), so the smallest split buffer is a clkbuf_8.
    set buffer_cell [expr { [llength $pins] <= 14 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_16" }]
    set name ${prefix}_$::split_count
    set net_option [expr { [llength $pins] > 1 ? [list -net [$net getName]] : {} }]
    insert_buffer -buffer_cell $buffer_cell {*}$net_option -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    incr ::split_count
    incr inserted
  }
  return $inserted
}
set ::split_count 0

# The split buffer that drives a net, or NULL when another cell drives it
proc split_buffer_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [string match "eco_clock_split_*" [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Cut a sorted list of {x y item} into runs no longer than a limit along one coordinate
proc group_by_coordinate { items index limit } {
  set groups {}
  set group {}
  set start 0
  foreach item $items {
    set value [lindex $item $index]
    if { [llength $group] > 0 && $value - $start > $limit } {
      lappend groups $group
      set group {}
    }
    if { [llength $group] == 0 } {
      set start $value
    }
    lappend group $item
  }
  if { [llength $group] > 0 } {
    lappend groups $group
  }
  return $groups
}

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

# Time a database on its extracted wires, with the global route open for changes
# Every net first gets the placement estimate and then its extracted parasitics, so that a net
# that the repair builds or changes is timed on the estimate. Without the estimate such a net had
# no wire at all (EST-0027), and in run release_1_0 the repair put a buf_1 on a 250 um SRAM
# address net that then gave 1.33 ns of slew. The fillers are out and the global route opened
# before the estimate, since a change to the database after it stops the repair (EST-0104).
proc read_extracted { odb } {
  global spef_dir
  file delete -force $spef_dir
  file mkdir $spef_dir
  set in_odb $::env(IN_ODB)
  set ::env(IN_ODB) $odb
  set ::env(ECO_EXTRACT) 1
  set status [catch { exec openroad -no_init -no_splash -threads 8 -exit [info script] >@ stdout 2>@ stderr } message]
  unset ::env(ECO_EXTRACT)
  set ::env(IN_ODB) $in_odb
  if { $status } {
    fail "extraction of $odb: $message"
  }
  foreach corner {slow fast} {
    if { ![file exists $spef_dir/$corner.spef] } {
      fail "no parasitics extracted at the $corner corner"
    }
  }
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  refresh_shift_offset
}

# Register clock pins whose edge is slower than the typical-corner limit allows
# The limit is 150 ps at the typical corner, and the slow corner reads a clock edge about 1.58
# times slower (run routed_2), so 0.23 ns here keeps a margin.
proc slow_clock_nets {} {
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if { [get_property $pin slew_max] > 0.23 } {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Find what is left to fix
proc violations {} {
  return [list \
    [worst_slack -corner slow -max] \
    [expr { min([worst_slack -corner slow -min], [worst_slack -corner fast -min]) }] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# Route, taking the wires off any net whose pin lost its access point
# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch, when a new
# neighbour blocks its access. The net is then routed again from its guide.
proc route_changes { drc_report } {
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    set log $::env(REPORTS_DIR)/6_4_droute_${::eco_round}_$attempt.log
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


# One round of repair on the extracted database, then legalization and routing of what changed
proc repair_round { round clock_nets } {
  global block tie_cell padded_cells diode_cell
  # Record the placement, so that only what the repair touches is rerouted
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Give the registers of each slow clock net buffers of their own in compact groups
  # A net that an earlier round split already has a compact group, so its buffer is made
  # stronger in place of a second level.
  set clock_buffers 0
  set resized 0
  dict for {name net} $clock_nets {
    set driver [split_buffer_of $net]
    if { $driver != "NULL" } {
      if { [[$driver getMaster] getName] != "sky130_fd_sc_hd__clkbuf_16" } {
        replace_cell [$driver getName] sky130_fd_sc_hd__clkbuf_16
        incr resized
      }
      continue
    }
    incr clock_buffers [split_clock_net $net 80 eco_clock_split 1]
  }
  puts "eco: [dict size $clock_nets] clock nets with slow register pins, $clock_buffers split buffers inserted and $resized resized"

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
      -buffer_name eco_hold_$::hold_count -net_name eco_hold_net_$::hold_count
    incr hold_buffers
    incr ::hold_count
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

  # Route the changes
  # Access points are found again for every pin first, since the router otherwise keeps those of
  # the first route and stops on pins of rebuilt nets (DRT-1231). The router then routes the whole
  # design again, which took about an hour on 8 threads.
  set_routing_layers -signal met1-met4 -clock met3-met4
  pin_access
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_4_congestion.rpt
  route_changes $::env(REPORTS_DIR)/6_4_route_drc.rpt

  # Repair antennas until none is left, at most three passes
  # In run routed_1 one round left two nets over the ratio.
  for { set pass 1 } { $pass <= 3 && [check_antennas] > 0 } { incr pass } {
    puts "eco: antenna repair pass $pass"
    repair_antennas $diode_cell -ratio_margin 30
    route_changes $::env(REPORTS_DIR)/6_4_route_drc.rpt
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_4_antennas.rpt]
  puts "eco: $antennas nets break the antenna rule after the repair"
}

# Repair in rounds until the extracted database passes, at most two rounds
# Each round extracts the database, repairs it, legalizes the new and resized cells and routes
# the nets that changed. The round after the last repair only measures.
set max_rounds 2
set ::hold_count 0
set round 0
set round_odb $::env(IN_ODB)
remove_fillers
foreach stale [glob -nocomplain $::env(FLOW_BUILD)/6_4_eco_round*.odb] {
  file delete $stale
}
while { 1 } {
  read_extracted $round_odb
  lassign [violations] setup hold slews capacitances
  set antennas [check_antennas]
  set clock_nets [slow_clock_nets]
  puts [format "eco: after round %d, setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations, %d antenna nets, %d clock nets with slow register pins" \
          $round $setup $hold $slews $capacitances $antennas [dict size $clock_nets]]
  if { $setup >= 0 && $hold >= 0 && $slews == 0 && $capacitances == 0 && $antennas == 0 && [dict size $clock_nets] == 0 } {
    global_route -end_incremental
    break
  }
  if { $round == $max_rounds } {
    puts "eco: violations remain after $max_rounds rounds"
    report_check_types -max_slew -max_capacitance -violators
    global_route -end_incremental
    break
  }
  incr round
  set ::eco_round $round
  repair_round $round $clock_nets
  set round_odb $::env(FLOW_BUILD)/6_4_eco_round$round.odb
  puts "eco: writing $round_odb"
  write_db $round_odb
}

# Keep the routed database as it is when nothing was to fix
if { $round == 0 } {
  puts "eco: nothing to fix, the routed database passes unchanged"
  file copy -force $::env(IN_ODB) $::env(OUT_ODB)
} else {
  filler_placement $fill_cells
  global_connect
  check_supplies
  if { ![design_is_routed] } {
    fail "some nets are not routed after the ECO"
  }
  save_stage 6_4_eco
}
set ::env(ECO_REPORT) 1
if { [catch { exec openroad -no_init -no_splash -threads 8 -exit [info script] >@ stdout 2>@ stderr } message] } {
  fail "timing report of the ECO database: $message"
}
