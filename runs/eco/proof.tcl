# Incremental route proof

set proof_dir $::env(REPORTS_DIR)/eco_proof
file mkdir $proof_dir
set proof_start [clock seconds]
set block [ord::get_db_block]
remove_fillers

proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $::diode_cell } {
      incr count
    }
  }
  return $count
}

# Write the nets as the first route left them
write_def $proof_dir/before.def
puts "proof: wrote $proof_dir/before.def"

# Resize the first buf_2 in the block
global_route -start_incremental
set snapshot [placement_snapshot]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sky130_fd_sc_hd__buf_2" } {
    set resized [$inst getName]
    break
  }
}
replace_cell $resized sky130_fd_sc_hd__buf_4
puts "proof: $resized resized from buf_2 to buf_4"

# Buffer two loads of the first plain signal net with four pins or more
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && ![$net isSpecial] && [llength [$net getBTerms]] == 0
       && [llength [$net getITerms]] >= 4 && [net_driver $net] != "NULL" } {
    set buffered $net
    break
  }
}
set loads {}
foreach iterm [$buffered getITerms] {
  if { [$iterm getIoType] == "INPUT" && [llength $loads] < 2 } {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
lassign [[net_driver $buffered] getLocation] x y
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [$buffered getName] -load_pins $loads \
  -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] -buffer_name proof_buffer -net_name proof_net
puts "proof: buffer inserted on [$buffered getName] for $loads"

# Mend the first net behind an sdlclkp_2 as a slow clock net
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sky130_fd_sc_hd__sdlclkp_2" } {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
mend_clock_nets [dict create [$gated getName] $gated]

# Legalize and route as a repair round does
legalize_changes $snapshot
route_changes [changed_nets $snapshot] proof

# Repair antennas as a repair round does
set diodes_before [diode_count]
repair_changed_antennas proof
set diodes [expr { [diode_count] - $diodes_before }]
puts "proof: $diodes diodes inserted"
set route_time [expr { [clock seconds] - $proof_start }]

# Write the nets after the change and compare every net's wiring
write_def $proof_dir/after.def
write_net_list $::rerouted_nets $proof_dir/rerouted_nets.txt
write_net_list $::moved_nets $proof_dir/moved_nets.txt
puts "proof: [dict size $::rerouted_nets] changed nets rerouted and [dict size $::moved_nets] other nets moved by the router"
set compare [file join [file dirname [info script]] compare_nets.py]
if { [catch { exec python3 $compare $proof_dir/before.def $proof_dir/after.def \
                --changed $proof_dir/rerouted_nets.txt --moved $proof_dir/moved_nets.txt \
                --report $proof_dir/differing_nets.txt >@ stdout 2>@ stderr }] } {
  fail "the wiring of nets that the stage did not list differs"
}

# Check the whole routed block, against the same check of the filled database
# OpenROAD's check_drc reads 81 li1 spacing violations inside cells on the filled database of run
# release_1_1, whose GDS passed the sign-off decks, so only violations that the change added fail.
proc drc_violations { report } {
  set violations {}
  set in [open $report]
  set text [read $in]
  close $in
  foreach {match type box layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: [^\n]*\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    lappend violations [list $type $box $layer]
  }
  return $violations
}
set antennas [check_antennas -report_file $proof_dir/antennas.rpt]
drt::check_drc -output_file $proof_dir/check_drc.rpt
set check [file join [file dirname [info script]] check_drc.tcl]
if { [catch { exec env DRC_REPORT=$proof_dir/check_drc_before.rpt openroad -no_init -no_splash -threads 8 -exit $check >@ stdout 2>@ stderr } message] } {
  fail "check_drc of $::env(IN_ODB): $message"
}
set before [drc_violations $proof_dir/check_drc_before.rpt]
set after [drc_violations $proof_dir/check_drc.rpt]
set added 0
foreach violation $after {
  if { [lsearch -exact $before $violation] < 0 } {
    puts "proof: new violation $violation"
    incr added
  }
}
set routed [design_is_routed]
set moved [dict size $::moved_nets]
puts [format "proof: %d diodes, %d other nets moved by the router, %d antenna nets, check_drc %d violations before and %d after, %d new, design routed %d, change routed in %.1f minutes" \
        $diodes $moved $antennas [llength $before] [llength $after] $added $routed [expr { $route_time / 60.0 }]]
if { $diodes == 0 || $antennas > 0 || $added > 0 || !$routed } {
  fail "proof"
}
puts "proof: PASS"
