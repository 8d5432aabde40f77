# Flow settings common to the stages

# Locations
set flow_root [file normalize [file join [file dirname [info script]] ..]]
if { ![info exists ::env(FLOW_BUILD)] } {
  set ::env(FLOW_BUILD) $flow_root/build/flagstaff_hf
}
if { ![info exists ::env(NETLIST)] } {
  set ::env(NETLIST) $::env(FLOW_BUILD)/orfs/results/sky130hd/flagstaff_hf/base/1_2_yosys.v
}
if { ![info exists ::env(SDC)] } {
  set ::env(SDC) $flow_root/constraints/flow.sdc
}
if { ![info exists ::env(REPORTS_DIR)] } {
  set ::env(REPORTS_DIR) $::env(FLOW_BUILD)/reports
}
file mkdir $::env(REPORTS_DIR)
set design_name flagstaff_hf

# Threads, pinned so that runs repeat
set_thread_count 8

# Views: platform technology, run-time copies of the approved cells and the SRAMs
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set approved_dir $::env(FLOW_BUILD)/approved
set macro_dir $::env(FLOW_BUILD)/macros
set cell_lef $macro_dir/sky130_fd_sc_hd_flow.lef
set sram_macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_lefs {}
set macro_libs {}
foreach macro $sram_macros {
  lappend macro_lefs $macro_dir/$macro.lef
  lappend macro_libs $macro_dir/${macro}_TT_1p8V_25C.lib
}

# Corners
set corner_libs(slow) [concat $approved_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $macro_libs]
set corner_libs(fast) [concat $approved_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $macro_libs]

# Cells for repair, tree, ties, taps and fill
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_*
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dlrbn_*
  sky130_fd_sc_hd__dlrbp_* sky130_fd_sc_hd__dlxbn_* sky130_fd_sc_hd__dlxbp_*
  sky130_fd_sc_hd__sedf*
}
set tie_cell sky130_fd_sc_hd__conb_1

# Cells that keep a site free on each side
# conb_1 and clkbuf_1 beside some cells (o21ai_0, and3_1, and2_0) break npc.2 in the GDS.
set padded_cells [list $tie_cell sky130_fd_sc_hd__clkbuf_1]
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set diode_cell sky130_fd_sc_hd__diode_2

# Read the views for a netlist
proc read_views {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_libraries
}

proc read_libraries {} {
  global corner_libs
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Constraints, derates and wire models
# Warnings from read_sdc are captured, because a constraint that matches nothing only warns.
proc read_constraints {} {
  global platform_dir dont_use_cells
  puts "flow: reading $::env(SDC)"
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  puts -nonewline $messages
  set unmatched {}
  foreach line [split $messages "\n"] {
    if { [regexp {STA-(0349|0350|0351|0352|0353|0366|0367|0471|0472)|not found|no valid objects} $line] } {
      lappend unmatched $line
    }
  }
  if { [llength $unmatched] > 0 } {
    puts "flow: FAIL constraints that match nothing:"
    puts [join $unmatched "\n"]
    exit 1
  }

  # OCV, and more on the typical-only SRAM views
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set srams [get_lib_cells */sky130_sram_*]
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams

  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Put each SRAM's pin registers beside their pins, and return them
# The read-data capture flops and the address, data and control flops stand just outside the
# macro edge nearest their pin, and legalization takes them to the closest free site, which is
# the channel's mouth where the edge faces a channel. In run routed_2 a far capture flop put
# 28.7 fF on a dout pin rated for 27.6 fF, and a far data flop gave a din pin 0.77 ns of slew.
proc place_pin_registers {} {
  set block [ord::get_db_block]
  set gap [expr { 4 * [$block getDbUnitsPerMicron] }]
  set registers {}
  foreach macro [$block getInsts] {
    if { [[$macro getMaster] getType] != "BLOCK" } {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || ![regexp {^(dout0|din0|addr0|wmask0|csb0|web0)} $pin] } {
        continue
      }
      set found {}
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if { $inst != $macro && [[$inst getMaster] isSequential] } {
          lappend found $inst
        }
      }
      if { [llength $found] != 1 } {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      set register [lindex $found 0]
      set width [[$register getMaster] getWidth]
      set height [[$register getMaster] getHeight]
      set sides [list \
        [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $gap - $width }] [expr { $y - $height / 2 }]] \
        [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $gap }] [expr { $y - $height / 2 }]] \
        [list [expr { $y - [$box yMin] }] [expr { $x - $width / 2 }] [expr { [$box yMin] - $gap - $height }]] \
        [list [expr { [$box yMax] - $y }] [expr { $x - $width / 2 }] [expr { [$box yMax] + $gap }]]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] -> target_x target_y
      $register setLocation $target_x $target_y
      if { [lsearch -exact $registers $register] < 0 } {
        lappend registers $register
      }
    }
  }
  return $registers
}

# Measure the shift-mode offset of the AHB inputs again on the current parasitics
# The constraints take it once when read, which in a stage comes before the parasitics.
proc refresh_shift_offset {} {
  if { ![info exists ::clock_tree_built] || !$::clock_tree_built } {
    return
  }
  set ::shift_offset [expr { min(0.0, [mean_clock_arrival core_clk slow] - [mean_clock_arrival fab_clk slow]) }]
  set_input_delay {*}$::fab_arrival -min $::shift_offset $::ahb_inputs
  puts [format "flow: AHB inputs' minimum delay %.3f ns for the shift mode" $::shift_offset]
}

proc load_netlist {} {
  global design_name
  read_views
  puts "flow: reading $::env(NETLIST)"
  read_verilog $::env(NETLIST)
  link_design $design_name
  read_constraints
}

proc load_database {} {
  read_libraries
  puts "flow: reading $::env(IN_ODB)"
  read_db $::env(IN_ODB)
  read_constraints
}

# Macros inside the core, on the grid, placed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set errors 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if { ![$inst isPlaced] } {
      puts "flow: macro $name is not placed"
      incr errors
      continue
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
           || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "flow: macro $name lies outside the core"
      incr errors
    }
    lassign [$inst getOrigin] x y
    if { $x % $grid != 0 || $y % $grid != 0 } {
      puts "flow: macro $name is off the manufacturing grid"
      incr errors
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
             && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        puts "flow: macro $name overlaps [$other getName]"
        incr errors
      }
    }
    lappend macros $inst
  }
  if { $errors > 0 } {
    puts "flow: FAIL $errors illegal macro placements"
    exit 1
  }
  puts "flow: [llength $macros] macros placed legally"
}

# Every supply pin on a net, and every supply net joined
# Before legalization the cells sit off the rails, so the grid check waits for it.
proc check_supplies { { grid 1 } } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      lappend nets [$net getName]
    }
  }
  if { [llength $nets] == 0 } {
    puts "flow: FAIL no supply net"
    exit 1
  }
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        if { $open_pins < 10 } {
          puts "flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
        incr open_pins
      }
    }
  }
  if { $open_pins > 0 } {
    puts "flow: FAIL $open_pins supply pins on no net"
    exit 1
  }
  if { !$grid } {
    puts "flow: every supply pin is on a net, grid left for the legalized placement"
    return
  }
  foreach net $nets {
    if { [catch { check_power_grid -net $net } result] || $result == 0 } {
      puts "flow: FAIL supply $net is not connected: $result"
      exit 1
    }
    puts "flow: supply $net connected"
  }
}

# Utilization of the rows, taps and macros included
proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] }]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [$master getType] == "CORE_SPACER" } {
      continue
    }
    set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
  }
  return [expr { 100.0 * $used / $core_area }]
}

# Move cells out of the placement blockages
# Soft blockages only steer the placer, so cells at their edges can spill in. Each
# such cell moves sideways to the nearer edge of its blockage. Ties stay, because the
# SRAMs' port-1 ties may sit in the gaps.
proc move_out_of_blockages {} {
  global tie_cell
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$inst isFixed] || [$master getType] != "CORE" || [$master getName] == $tie_cell } {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if { [$cell xMax] <= $x1 || [$cell xMin] >= $x2 || [$cell yMax] <= $y1 || [$cell yMin] >= $y2 } {
        continue
      }
      lassign [$inst getLocation] x y
      if { [$cell xMin] + [$cell xMax] < $x1 + $x2 } {
        set x [expr { $x1 - [$cell getDX] }]
      } else {
        set x $x2
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  puts "flow: $moved cells moved out of placement blockages"
}

proc cells_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "CORE" } {
      return [$inst isPlaced]
    }
  }
  return 0
}

# Setup, hold and checks at both corners
proc report_stage { stage } {
  set file $::env(REPORTS_DIR)/$stage.rpt
  puts "flow: reporting $stage into $file"
  if { [cells_placed] } {
    estimate_parasitics -placement
  }
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $file
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $file
  report_checks -path_delay min -corner slow -group_path_count 5 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  set setup_tns [total_negative_slack -corner slow -max]
  set setup_slow [worst_slack -corner slow -max]
  set hold_fast [worst_slack -corner fast -min]
  set hold_slow [worst_slack -corner slow -min]
  set utilization [core_utilization]
  set summary [format "%s setup_wns_slow %.3f setup_tns %.2f hold_wns_slow %.3f hold_wns_fast %.3f utilization %.2f instances %d" \
                 $stage $setup_slow $setup_tns $hold_slow $hold_fast $utilization \
                 [llength [[ord::get_db_block] getInsts]]]
  puts "flow: $summary"
  set out [open $::env(REPORTS_DIR)/summary.txt a]
  puts $out $summary
  close $out

  # Nothing unconstrained, no loop, every register clocked
  if { ![check_setup -verbose] } {
    puts "flow: FAIL check_setup reports unconstrained or unclocked objects"
    exit 1
  }
  puts "flow: timing checks clean"
}

proc save_stage { stage } {
  puts "flow: writing $::env(OUT_ODB)"
  write_db $::env(OUT_ODB)
}
