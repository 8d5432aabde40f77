# Unit placement measures

# Read the placed database
# The measure runs on two threads to leave the machine to the flow.
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count 2
if { ![info exists ::env(IN_ODB)] } {
  set ::env(IN_ODB) $::env(FLOW_BUILD)/4_3_dplace.odb
}
load_database
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set core [$block getCoreArea]

# Units by instance name
# The database keeps the escapes of the flattened names, so they are removed before matching.
set units {u_segmenter u_region_store u_seeder u_scheduler gen_engine\[0\].u_engine
  gen_engine\[1\].u_engine u_hit_queue u_ahb_port u_config_regs other}
proc unit_of { name } {
  set name [string map {\\ ""} $name]
  foreach unit [lrange $::units 0 end-1] {
    set length [string length $unit]
    if { [string equal -length $length $unit $name] \
           && [string index $name $length] in {/ .} } {
      return $unit
    }
  }
  return other
}

# Band between the macro rows and thirds of the die
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set band_south [$core yMin]
set band_north [$core yMax]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { [$box yMax] < $middle } {
    set band_south [expr { max($band_south, [$box yMax]) }]
  } else {
    set band_north [expr { min($band_north, [$box yMin]) }]
  }
}
set third [expr { ([$die xMax] - [$die xMin]) / 3.0 }]
set west_edge [expr { [$die xMin] + $third }]
set east_edge [expr { [$die xMin] + 2 * $third }]
puts [format "measure: band %.1f to %.1f um, thirds at %.1f and %.1f um" [expr { $band_south / $dbu }] \
        [expr { $band_north / $dbu }] [expr { $west_edge / $dbu }] [expr { $east_edge / $dbu }]]

# Zones of open core, for the density of each
# The open ends of the rows start past the 10 um keep-out of the last macro.
set north_open_west [$core xMin]
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box yMin] >= $band_north } {
    set north_open_west [expr { max($north_open_west, [$box xMax] + 10 * $dbu) }]
  }
}
set south_open_west [$core xMin]
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box yMax] <= $band_south } {
    set south_open_west [expr { max($south_open_west, [$box xMax] + 10 * $dbu) }]
  }
}
set zones [list \
  [list "band, west third" [$core xMin] $band_south $west_edge $band_north] \
  [list "band, centre third" $west_edge $band_south $east_edge $band_north] \
  [list "band, east third" $east_edge $band_south [$core xMax] $band_north] \
  [list "north row, open east end" $north_open_west $band_north [$core xMax] [$core yMax]] \
  [list "south row, open east end" $south_open_west [$core yMin] [$core xMax] $band_south]]
proc zone_of { x y } {
  foreach zone $::zones {
    lassign $zone name x1 y1 x2 y2
    if { $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 } {
      return $name
    }
  }
  return "channels and gaps"
}

# Classify the cells
puts "measure: classifying cells"
foreach unit $units {
  set count($unit) 0
  set area($unit) 0.0
  set xs($unit) {}
  set ys($unit) {}
  foreach place {west centre east band} {
    set share($unit,$place) 0
  }
}
foreach zone [concat $zones [list [list "channels and gaps"]]] {
  set zone_area([lindex $zone 0]) 0.0
}
set cell_unit [dict create]
set transparent [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [string match "*tapvpwrvgnd*" [$master getName]] } {
    continue
  }
  set name [$inst getName]
  set unit [unit_of $name]
  dict set cell_unit $name $unit
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set cell_area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  incr count($unit)
  set area($unit) [expr { $area($unit) + $cell_area }]
  lappend xs($unit) $x
  lappend ys($unit) $y
  if { $x < $west_edge } {
    incr share($unit,west)
  } elseif { $x < $east_edge } {
    incr share($unit,centre)
  } else {
    incr share($unit,east)
  }
  if { $y >= $band_south && $y < $band_north } {
    incr share($unit,band)
  }
  set zone [zone_of $x $y]
  set zone_area($zone) [expr { $zone_area($zone) + $cell_area }]
  if { ![info exists zone_units($zone,$unit)] } {
    set zone_units($zone,$unit) 0.0
  }
  set zone_units($zone,$unit) [expr { $zone_units($zone,$unit) + $cell_area }]

  # Repair buffers outside the units are looked through when nets are joined
  if { $unit == "other" && [regexp {^sky130_fd_sc_hd__(clk)?buf_} [$master getName]] } {
    dict set transparent $name 1
  }
}
puts "measure: [dict size $cell_unit] cells, [dict size $transparent] buffers looked through"

# Report cells by unit
puts ""
puts [format "%-24s %7s %10s %-29s %-19s %-29s %5s %5s %5s %5s" unit cells "area um2" \
        "bounding box (um)" "centroid (um)" "central 90% box (um)" west centre east band]
proc micron { value } {
  return [format "%.0f" [expr { $value / $::dbu }]]
}
foreach unit $units {
  set n $count($unit)
  if { $n == 0 } {
    continue
  }
  set sorted_x [lsort -integer $xs($unit)]
  set sorted_y [lsort -integer $ys($unit)]
  set mean_x [expr { [tcl::mathop::+ {*}$xs($unit)] / double($n) }]
  set mean_y [expr { [tcl::mathop::+ {*}$ys($unit)] / double($n) }]
  set low [expr { $n / 20 }]
  set high [expr { $n - 1 - $n / 20 }]
  puts [format "%-24s %7d %10.0f %-29s %-19s %-29s %5.1f %5.1f %5.1f %5.1f" $unit $n $area($unit) \
          "([micron [lindex $sorted_x 0]] [micron [lindex $sorted_y 0]]) ([micron [lindex $sorted_x end]] [micron [lindex $sorted_y end]])" \
          "([micron $mean_x] [micron $mean_y])" \
          "([micron [lindex $sorted_x $low]] [micron [lindex $sorted_y $low]]) ([micron [lindex $sorted_x $high]] [micron [lindex $sorted_y $high]])" \
          [expr { 100.0 * $share($unit,west) / $n }] [expr { 100.0 * $share($unit,centre) / $n }] \
          [expr { 100.0 * $share($unit,east) / $n }] [expr { 100.0 * $share($unit,band) / $n }]]
}

# Report cell density by zone
puts ""
puts [format "%-26s %10s %10s %7s  %s" zone "area um2" "cells um2" density "largest units"]
foreach zone [concat $zones [list [list "channels and gaps"]]] {
  set name [lindex $zone 0]
  set mix {}
  foreach unit $units {
    if { [info exists zone_units($name,$unit)] } {
      lappend mix [list $unit $zone_units($name,$unit)]
    }
  }
  set mix [lrange [lsort -real -decreasing -index 1 $mix] 0 2]
  set text {}
  foreach item $mix {
    lappend text [format "%s %.0f%%" [lindex $item 0] [expr { 100.0 * [lindex $item 1] / max(1.0, $zone_area($name)) }]]
  }
  if { [llength $zone] == 5 } {
    lassign $zone name x1 y1 x2 y2
    set size [expr { ($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu }]
    puts [format "%-26s %10.0f %10.0f %6.1f%%  %s" $name $size $zone_area($name) \
            [expr { 100.0 * $zone_area($name) / $size }] [join $text ", "]]
  } else {
    puts [format "%-26s %10s %10.0f %7s  %s" $name "" $zone_area($name) "" [join $text ", "]]
  }
}

# Join nets through the repair buffers
puts ""
puts "measure: joining nets"
array set parent {}
proc root_of { net } {
  while { $::parent($net) != $net } {
    set ::parent($net) $::parent($::parent($net))
    set net $::parent($net)
  }
  return $net
}
foreach net [$block getNets] {
  set parent([$net getName]) [$net getName]
}
foreach name [dict keys $transparent] {
  set nets {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      lappend nets [root_of [$net getName]]
    }
  }
  if { [llength $nets] == 2 && [lindex $nets 0] != [lindex $nets 1] } {
    set parent([lindex $nets 0]) [lindex $nets 1]
  }
}

# Collect the pins of each joined net
# Scan inputs are left out because the chains are stitched by location after placement.
set edge_tolerance [expr { 5 * $dbu }]
set clock_nets [dict create]
set tie_nets [dict create]
set macro_nets [dict create]
set pins [dict create]
set visited 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set group [root_of [$net getName]]
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set inst [$iterm getInst]
    set name [$inst getName]
    if { [dict exists $transparent $name] || [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getSigType] == "CLOCK" } {
      dict set clock_nets $group 1
    }
    if { [string match "*__conb_*" [[$inst getMaster] getName]] } {
      dict set tie_nets $group 1
    }
    if { [$mterm getName] in {SCD SCE} } {
      continue
    }
    if { [[$inst getMaster] getType] == "BLOCK" } {
      set box [$iterm getBBox]
      set unit [unit_of $name]
      dict set macro_nets $name $group [regsub {\[.*} [$mterm getName] ""]
    } else {
      set box [$inst getBBox]
      set unit [dict get $cell_unit $name]
    }
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    dict lappend pins $group [list $unit [expr { [$mterm getIoType] == "OUTPUT" }] $x $y \
                                "$name/[$mterm getName]"]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $x - [$die xMin] < $edge_tolerance } {
      set unit "west pins"
    } elseif { [$die xMax] - $x < $edge_tolerance } {
      set unit "east pins"
    } elseif { [$die yMax] - $y < $edge_tolerance } {
      set unit "north pins"
    } else {
      set unit "south pins"
    }
    dict lappend pins $group [list $unit [expr { [$bterm getIoType] == "INPUT" }] $x $y [$bterm getName]]
  }
  incr visited
  if { $visited % 20000 == 0 } {
    puts "measure: $visited nets read"
  }
}
puts "measure: [dict size $pins] joined nets, [dict size $clock_nets] clock and [dict size $tie_nets] tie nets left out"

# Split each net into a star from its driver, one box per unit
proc hpwl { points } {
  set x_min Inf
  set x_max -Inf
  set y_min Inf
  set y_max -Inf
  foreach point $points {
    lassign $point x y
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  return [expr { ($x_max - $x_min + $y_max - $y_min) / $::dbu }]
}
set fanout_limit 200
set wide {}
foreach group [dict keys $pins] {
  if { [dict exists $clock_nets $group] || [dict exists $tie_nets $group] } {
    continue
  }
  set members [dict get $pins $group]
  set driver ""
  foreach member $members {
    if { [lindex $member 1] } {
      set driver $member
      break
    }
  }
  if { $driver == "" || [llength $members] < 2 } {
    continue
  }
  if { [llength $members] > $fanout_limit } {
    lappend wide [list [lindex $driver 4] [llength $members] [hpwl [lmap member $members { lrange $member 2 3 }]]]
    continue
  }
  lassign $driver source_unit - source_x source_y
  set loads [dict create]
  foreach member $members {
    if { $member != $driver } {
      lassign $member unit - x y
      dict lappend loads $unit [list $x $y]
    }
  }
  dict for {unit points} $loads {
    set length [hpwl [concat [list [list $source_x $source_y]] $points]]
    set key [list $source_unit $unit]
    if { ![info exists pair_length($key)] } {
      set pair_length($key) 0.0
      set pair_nets($key) 0
    }
    set pair_length($key) [expr { $pair_length($key) + $length }]
    incr pair_nets($key)
  }
}

# Report wire length inside each unit
puts ""
puts [format "%-24s %7s %12s %9s" unit nets "HPWL um" "mean um"]
set total 0.0
foreach unit $units {
  set key [list $unit $unit]
  if { [info exists pair_length($key)] } {
    puts [format "%-24s %7d %12.0f %9.1f" $unit $pair_nets($key) $pair_length($key) \
            [expr { $pair_length($key) / $pair_nets($key) }]]
    set total [expr { $total + $pair_length($key) }]
  }
}
puts [format "%-24s %7s %12.0f" "inside units" "" $total]

# Report wire length between units
set between {}
set total 0.0
foreach key [array names pair_length] {
  if { [lindex $key 0] != [lindex $key 1] } {
    lappend between [list $key $pair_nets($key) $pair_length($key)]
    set total [expr { $total + $pair_length($key) }]
  }
}
puts ""
puts [format "%-50s %7s %12s %9s" "driver to loads" nets "HPWL um" "mean um"]
foreach item [lrange [lsort -real -decreasing -index 2 $between] 0 14] {
  lassign $item key nets length
  puts [format "%-50s %7d %12.0f %9.1f" "[lindex $key 0] to [lindex $key 1]" $nets $length \
          [expr { $length / $nets }]]
}
puts [format "%-50s %7s %12.0f" "between units, all pairs" "" $total]

# Report the nets at each macro
puts ""
puts [format "%-50s %5s %9s %9s %9s %9s %9s" macro nets "mean um" "max um" "dout0 um" "din0 um" "addr0 um"]
foreach name [lsort [dict keys $macro_nets]] {
  set lengths {}
  array unset bus_lengths
  dict for {group bus} [dict get $macro_nets $name] {
    set members [dict get $pins $group]
    if { ![dict exists $clock_nets $group] && ![dict exists $tie_nets $group] && [llength $members] > 1 } {
      set length [hpwl [lmap member $members { lrange $member 2 3 }]]
      lappend lengths $length
      lappend bus_lengths($bus) $length
    }
  }
  if { [llength $lengths] == 0 } {
    continue
  }
  set means {}
  foreach bus {dout0 din0 addr0} {
    if { [info exists bus_lengths($bus)] } {
      lappend means [format "%.1f" [expr { [tcl::mathop::+ {*}$bus_lengths($bus)] / [llength $bus_lengths($bus)] }]]
    } else {
      lappend means none
    }
  }
  puts [format "%-50s %5d %9.1f %9.1f %9s %9s %9s" [string map {\\ ""} $name] [llength $lengths] \
          [expr { [tcl::mathop::+ {*}$lengths] / [llength $lengths] }] [lindex [lsort -real $lengths] end] {*}$means]
}

# Report read and port slack at the slow corner
# The SRAM views are typical only, so these slacks are estimates.
puts ""
proc worst_slack { args } {
  set paths [find_timing_paths {*}$args -path_delay max -corner slow]
  if { [llength $paths] == 0 } {
    return "unconstrained"
  }
  return [format "%.3f ns" [get_property [lindex $paths 0] slack]]
}
foreach inst $macros {
  set name [$inst getName]
  puts [format "measure: slack through %s/dout0 %s" [string map {\\ ""} $name] \
          [worst_slack -through [get_pins $name/dout0*]]]
}
puts "measure: slack from smp_* [worst_slack -from [get_ports smp_*]]"
puts "measure: slack to hit_* [worst_slack -to [get_ports hit_*]]"

# Report the wide nets left out
puts ""
foreach item [lsort -integer -decreasing -index 1 $wide] {
  lassign $item source size length
  puts [format "measure: left out the net from %s, %d pins, HPWL %.0f um" $source $size $length]
}
puts "measure: done"
