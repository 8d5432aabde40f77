# Global placement

source [file join [file dirname [info script]] common.tcl]
load_database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macros of the floorplan
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}

# Soft blockages over the macro channels, unless the floorplan has made them
# Logic left in a channel chokes the routes into the macro pins at its mouth.
set channel_limit [expr { 150 * $dbu }]
if { [llength [$block getBlockages]] > 0 } {
  puts "place: floorplan has [llength [$block getBlockages]] blockages, none added"
} else {
  set channels 0
  foreach inst $macros {
    set box [$inst getBBox]
    set west [$core xMin]
    set east [$core xMax]
    set south [$core yMin]
    set north [$core yMax]
    foreach other $macros {
      if { $other == $inst } {
        continue
      }
      set other_box [$other getBBox]
      set overlap_y [expr { [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] }]
      set overlap_x [expr { [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] }]
      if { $overlap_y && [$other_box xMax] <= [$box xMin] && [$other_box xMax] > $west } {
        set west [$other_box xMax]
      }
      if { $overlap_y && [$other_box xMin] >= [$box xMax] && [$other_box xMin] < $east } {
        set east [$other_box xMin]
      }
      if { $overlap_x && [$other_box yMax] <= [$box yMin] && [$other_box yMax] > $south } {
        set south [$other_box yMax]
      }
      if { $overlap_x && [$other_box yMin] >= [$box yMax] && [$other_box yMin] < $north } {
        set north [$other_box yMin]
      }
    }
    set gaps {}
    if { [$box xMin] - $west > 0 && [$box xMin] - $west <= $channel_limit } {
      lappend gaps [list $west [$box yMin] [$box xMin] [$box yMax]]
    }
    if { $east - [$box xMax] > 0 && $east - [$box xMax] <= $channel_limit } {
      lappend gaps [list [$box xMax] [$box yMin] $east [$box yMax]]
    }
    if { [$box yMin] - $south > 0 && [$box yMin] - $south <= $channel_limit } {
      lappend gaps [list [$box xMin] $south [$box xMax] [$box yMin]]
    }
    if { $north - [$box yMax] > 0 && $north - [$box yMax] <= $channel_limit } {
      lappend gaps [list [$box xMin] [$box yMax] [$box xMax] $north]
    }
    foreach gap $gaps {
      lassign $gap x1 y1 x2 y2
      set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
      $blockage setSoft
      incr channels
    }
  }
  puts "place: $channels soft blockages over macro channels"
}

# Engine regions in front of each workspace
# The placer's own fence regions diverged here (GPL-0305), so the engines are guided by
# seeding instead: the initial placement is moved into each region before the Nesterov
# passes, which then spread the cells from there. Each region is as deep as the engine's cell
# area needs at the placement density, up to 900 um of the band. At a fixed 420 um, which
# holds less than half that area, 8% and 32% of the engines' cells stayed in their regions.
set density 0.55
set depth_limit [expr { 900 * $dbu }]
set region_gap [expr { 3 * $dbu }]
set engine_insts [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^gen_engine\\\[([0-9]+)\\\]\.u_engine[/.]} [$inst getName] -> engine] } {
    dict lappend engine_insts $engine $inst
  }
}
if { [dict size $engine_insts] == 0 } {
  puts "place: FAIL no instance under gen_engine\[e\].u_engine"
  exit 1
}
set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set engines {}
foreach engine [lsort -integer [dict keys $engine_insts]] {
  set workspace ""
  set members {}
  foreach inst [dict get $engine_insts $engine] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      set workspace $inst
    } elseif { ![$inst isFixed] } {
      lappend members $inst
    }
  }
  if { $workspace == "" } {
    puts "place: FAIL engine $engine has no workspace macro"
    exit 1
  }
  set box [$workspace getBBox]
  set area 0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set region_depth [expr { min($depth_limit, round($area / ($density * [$box getDX]))) }]
  if { [$box yMax] <= $core_middle } {
    set y1 [expr { [$box yMax] + $region_gap }]
    set y2 [expr { min($y1 + $region_depth, [$core yMax]) }]
  } else {
    set y2 [expr { [$box yMin] - $region_gap }]
    set y1 [expr { max($y2 - $region_depth, [$core yMin]) }]
  }
  lappend engines [list $engine $members [list [$box xMin] $y1 [$box xMax] $y2]]
  puts [format "place: engine %d, %d cells, region (%.0f %.0f) (%.0f %.0f)" $engine [llength $members] \
          [expr { [$box xMin] / double($dbu) }] [expr { $y1 / double($dbu) }] \
          [expr { [$box xMax] / double($dbu) }] [expr { $y2 / double($dbu) }]]
}

# Share of each engine's cells inside its region
proc report_engines { engines label } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach item $engines {
    lassign $item engine members region
    lassign $region x1 y1 x2 y2
    set inside 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
        incr inside
      }
    }
    puts [format "place: %s engine %d, %.1f%% of cells in its region" $label $engine \
            [expr { 100.0 * $inside / max(1, [llength $members]) }]]
  }
}

# Initial placement
set_placement_padding -masters $padded_cells -left 1 -right 1
global_placement -skip_nesterov_place
report_engines $engines initial

# Seed each engine into its region, keeping its cells' relative order
foreach item $engines {
  lassign $item engine members region
  lassign $region x1 y1 x2 y2
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set count [llength $xs]
  set x_low [lindex $xs [expr { $count / 20 }]]
  set x_high [lindex $xs [expr { $count * 19 / 20 }]]
  set y_low [lindex $ys [expr { $count / 20 }]]
  set y_high [lindex $ys [expr { $count * 19 / 20 }]]
  set x_scale [expr { 0.8 * ($x2 - $x1) / double(max(1, $x_high - $x_low)) }]
  set y_scale [expr { 0.8 * ($y2 - $y1) / double(max(1, $y_high - $y_low)) }]
  set x_scale [expr { min(1.0, $x_scale) }]
  set y_scale [expr { min(1.0, $y_scale) }]
  set x_middle [expr { ($x_low + $x_high) / 2.0 }]
  set y_middle [expr { ($y_low + $y_high) / 2.0 }]
  set x_target [expr { ($x1 + $x2) / 2.0 }]
  set y_target [expr { ($y1 + $y2) / 2.0 }]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x [expr { $x_target + ($x - $x_middle) * $x_scale }]
    set y [expr { $y_target + ($y - $y_middle) * $y_scale }]
    set x [expr { int(min(max($x, $x1), $x2)) }]
    set y [expr { int(min(max($y, $y1), $y2)) }]
    $inst setLocation $x $y
  }
}
report_engines $engines seeded

# Hold each SRAM's pin registers beside its pins while the rest is placed
# Placed freely, the capture registers of the west banks sat beside those of the middle banks,
# and their read data crossed 650 um through four to six repeaters on the half-period path.
set pin_registers [place_pin_registers]
foreach inst $pin_registers {
  $inst setPlacementStatus FIRM
}
puts "place: [llength $pin_registers] SRAM pin registers held beside their pins"

# Place
global_placement -skip_initial_place -timing_driven -density $density
report_engines $engines placed
foreach inst $pin_registers {
  $inst setPlacementStatus PLACED
}

# Clear the channels
move_out_of_blockages

# Supplies of the buffers that timing-driven placement kept
global_connect

check_macros
check_supplies 0
report_stage 4_1_gplace
save_stage 4_1_gplace
