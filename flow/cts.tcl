# Clock tree

source [file join [file dirname [info script]] common.tcl]
load_database

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc fail { message } {
  puts "cts: FAIL $message"
  exit 1
}

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

proc is_clock_gate { inst } {
  return [expr { [[$inst getMaster] findMTerm GCLK] != "NULL" }]
}

proc is_macro { inst } {
  return [expr { [[$inst getMaster] getType] == "BLOCK" }]
}

proc is_buffer { inst } {
  return [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Output net of a cell that passes the clock on, or NULL for a sink
proc clock_output { inst } {
  if { [is_clock_gate $inst] } {
    return [[$inst findITerm GCLK] getNet]
  }
  if { [is_buffer $inst] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        return [$iterm getNet]
      }
    }
  }
  return "NULL"
}

# Every net of a clock network, parents before children
proc network_nets { root } {
  set nets [list $root]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [net_loads [lindex $nets $index]] {
      set output [clock_output [$iterm getInst]]
      if { $output != "NULL" } {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Register and macro clock pins of a network
proc network_sinks { nets } {
  set sinks {}
  foreach net $nets {
    foreach iterm [net_loads $net] {
      if { [clock_output [$iterm getInst]] == "NULL" } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Find the clock ports
# core_clk gets the trunk and the symmetric tree. fab_clk serves only the AHB slave
# beside its pin, so it gets a local tree.
set trunk_clock core_clk
set local_clock fab_clk
foreach clock [list $trunk_clock $local_clock] {
  set source [get_property [get_clocks $clock] sources]
  set bterm [$block findBTerm [get_full_name $source]]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    fail "clock $clock has no port with a net"
  }
  set root_net($clock) [$bterm getNet]
  set root_port($clock) $bterm
}

# Refuse a database that has a tree already
foreach clock [array names root_net] {
  foreach net [network_nets $root_net($clock)] {
    set driver [net_driver $net]
    if { $driver != "NULL" && [is_buffer [$driver getInst]] } {
      fail "[$net getName] is driven by a buffer, so the database already has a tree"
    }
  }
  set count($clock) [llength [network_sinks [network_nets $root_net($clock)]]]
  puts "cts: $clock reaches $count($clock) register and macro clock pins"
}

# Take the SRAM clock pins off the nets before the tree is built
# Each gets a buffer of its own on the finished tree.
set macro_pins {}
foreach clock [array names root_net] {
  foreach net [network_nets $root_net($clock)] {
    foreach iterm [net_loads $net] {
      if { [is_macro [$iterm getInst]] } {
        lappend macro_pins [list [$iterm getInst] [[$iterm getMTerm] getName] $clock]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# Drive each SRAM clock pin from a buffer beside it
# The buffers join the top sinks, so that the tap trees reach them and the balancing below
# treats each macro pin as a sink. In run routed_1 the buffers hung on the nearest leaf net,
# up to 1 mm away.
set macro_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set macro_buffer_inputs {}
set index 0
foreach item $macro_pins {
  lassign $item macro pin clock
  set iterm [$macro findITerm $pin]
  lassign [pin_center $iterm] pin_x pin_y

  # Put the buffer just outside the macro edge nearest the pin
  set box [$macro getBBox]
  set gap [expr { 5 * $dbu }]
  set edges [list \
    [list [expr { $pin_x - [$box xMin] }] [expr { [$box xMin] - $gap - [$macro_buffer getWidth] }] $pin_y] \
    [list [expr { [$box xMax] - $pin_x }] [expr { [$box xMax] + $gap }] $pin_y] \
    [list [expr { $pin_y - [$box yMin] }] $pin_x [expr { [$box yMin] - $gap - [$macro_buffer getHeight] }]] \
    [list [expr { [$box yMax] - $pin_y }] $pin_x [expr { [$box yMax] + $gap }]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
  set buffer [odb::dbInst_create $block $macro_buffer sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  if { $clock == $trunk_clock } {
    lappend macro_buffer_inputs [$buffer findITerm A]
  } else {
    [$buffer findITerm A] connect $root_net($clock)
  }
  incr index
}
puts "cts: [llength $macro_pins] SRAM clock buffers placed beside their pins"

# Input capacitance at ss in fF of the clock pins that the tree drives
set input_load {
  sky130_fd_sc_hd__sdlclkp_4 3.99 sky130_fd_sc_hd__sdlclkp_2 3.44
  sky130_fd_sc_hd__clkbuf_4 2.12 sky130_fd_sc_hd__clkbuf_8 3.94 sky130_fd_sc_hd__clkbuf_16 7.45
}
proc pin_load { iterm } {
  set master [[[$iterm getInst] getMaster] getName]
  if { [dict exists $::input_load $master] } {
    return [dict get $::input_load $master]
  }
  return 1.75
}

# Cut a list of {x y item load} into groups whose estimated load stays under a limit in fF
# The load is the pins and a Steiner wire of the group's half perimeter scaled by the pin count,
# on the clock layers at about 0.19 fF/um. Each cut splits the longer side at the point that
# leaves the two halves a whole number of groups each, so the groups come out nearly equal in
# load.
proc estimated_load { items } {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set half_perimeter [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu) }]
  set pins [tcl::mathop::+ {*}[lmap item $items { lindex $item 3 }]]
  return [expr { $pins + 0.19 * $half_perimeter * (1 + sqrt($count)) / 2 }]
}

proc compact_groups { items max_load } {
  set count [llength $items]
  set load [estimated_load $items]
  if { $count <= 1 || $load <= $max_load } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set parts [expr { max(2, int(ceil($load / $max_load))) }]
  set cut [expr { max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts))) }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $items]
  return [concat [compact_groups [lrange $sorted 0 [expr { $cut - 1 }]] $max_load] \
            [compact_groups [lrange $sorted $cut end] $max_load]]
}

# Location, load and middle of a group of load pins
proc group_items { pins } {
  set items {}
  foreach iterm $pins {
    lappend items [list {*}[pin_center $iterm] $iterm [pin_load $iterm]]
  }
  return $items
}

proc group_middle { group } {
  set xs [lmap item $group { lindex $item 0 }]
  set ys [lmap item $group { lindex $item 1 }]
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
            [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}

proc place_at { inst x y } {
  set master [$inst getMaster]
  $inst setLocation [expr { round($x - [$master getWidth] / 2.0) }] [expr { round($y - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
}

# Give each clock gate one copy per leaf cluster of its registers
# A gate that drove hundreds of registers rooted a leaf tree of its own, 2.65 ns deep at ss in
# run release_1_1, and the rest of the clock was padded to match. Each copy now stands in the
# middle of about ten registers, takes the gate's clock, enable and test enable, and drives its
# registers on one short net. An sdlclkp_4 keeps its output edge within 0.23 ns at ss up to about
# 42 fF, which ten flops and their wire reach. The groups are cut at an estimated 35 fF, since at
# 40 fF the slowest copy reached 0.236 ns on the global-route estimate.
# A copy with half that load is an sdlclkp_2, whose delay then comes within 0.02 ns of a loaded
# sdlclkp_4 and which the ECO can still upsize.
set copy_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set small_copy_master [$db findMaster sky130_fd_sc_hd__sdlclkp_2]
set copy_max_load 35.0
set small_copy_load 20.0
set gates 0
set copies 0
set copy_sizes [dict create]
foreach inst [$block getInsts] {
  if { ![is_clock_gate $inst] } {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if { $output == "NULL" || [llength [net_loads $output]] == 0 } {
    continue
  }
  incr gates
  set groups [compact_groups [group_items [net_loads $output]] $copy_max_load]
  set index 0
  foreach group $groups {
    dict incr copy_sizes [llength $group]
    set master [expr { [estimated_load $group] <= $small_copy_load ? $small_copy_master : $copy_master }]
    if { $index == 0 } {
      $inst swapMaster $master
      place_at $inst {*}[group_middle $group]
      incr index
      continue
    }
    set copy [odb::dbInst_create $block $master "[$inst getName]_copy_$index"]
    place_at $copy {*}[group_middle $group]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
    incr index
  }
}
set sizes {}
foreach size [lsort -integer [dict keys $copy_sizes]] {
  lappend sizes "$size:[dict get $copy_sizes $size]"
}
puts "cts: $gates clock gates, $copies copies added, registers per copy (count:copies) [join $sizes { }]"

# Give the ungated registers of each clock a clock buffer per leaf cluster
# They then pass one stage below the tap tree like the gated registers, and need no delay chain
# of a gate's length. A clkbuf_4 with ten flops comes within about 0.07 ns of a gate copy at ss.
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set leaf_count 0
foreach clock [list $trunk_clock $local_clock] {
  set registers {}
  foreach iterm [net_loads $root_net($clock)] {
    set inst [$iterm getInst]
    if { ![is_clock_gate $inst] && ![is_buffer $inst] && ![is_macro $inst] } {
      lappend registers $iterm
    }
  }
  foreach group [compact_groups [group_items $registers] $copy_max_load] {
    set buffer [odb::dbInst_create $block $leaf_master clock_leaf_buffer_$leaf_count]
    place_at $buffer {*}[group_middle $group]
    set net [odb::dbNet_create $block clock_leaf_net_$leaf_count]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net($clock)
    incr leaf_count
  }
  puts "cts: $clock has [llength $registers] ungated registers behind $leaf_count leaf buffers so far"
}

# Place a tree inverter at a point, driven by a net, and return its output net
# Inverters are used because at the slow corner a clkinv_16 stage over 400 um takes about
# 0.2 ns against 0.37 ns for a clkbuf_16 stage.
set tree_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
proc add_inverter { name x y input } {
  global block tree_master
  set inst [odb::dbInst_create $block $tree_master $name]
  set x [expr { round($x - [$tree_master getWidth] / 2.0) }]
  set y [expr { round($y - [$tree_master getHeight] / 2.0) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Sinks at the top of core_clk, before the trunk takes the port net
set top_sinks [concat [net_loads $root_net($trunk_clock)] $macro_buffer_inputs]
foreach iterm $top_sinks {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
}

# Longest wire that one tree inverter drives
# A clkinv_16 has 38 fF of input, so at ss most of a stage's delay is the inverter itself. In run
# release_1_1 stages of 400 um took 0.24 ns each and the top of the tree 2.7 to 2.9 ns, and
# stages of 700 um take the trunk and every H-tree level in one stage.
set stage_length [expr { 700 * $dbu }]

# Size the H-tree from the spread of its own sinks
# The taps feed the clock gates and the ungated registers, and the gated registers lie around
# them. Leaf regions of about 700 by 500 um give 16 taps, each of which keeps sinks, so the
# H-tree's branches stay equally loaded. Regions of 350 by 250 um gave 64 taps, of which 12 served
# nothing and were removed, and spread the taps over 0.26 ns.
set center_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set center_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set xs {}
set ys {}
foreach iterm $top_sinks {
  lassign [inst_center [$iterm getInst]] x y
  lappend xs $x
  lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set last [expr { [llength $xs] - 1 }]
set low [expr { $last / 100 }]
set high [expr { $last - $last / 100 }]
set half_width [expr { max($center_x - [lindex $xs $low], [lindex $xs $high] - $center_x) }]
set half_height [expr { max($center_y - [lindex $ys $low], [lindex $ys $high] - $center_y) }]
set columns [expr { 2 ** max(0, round(log(2.0 * $half_width / ($dbu * 700.0)) / log(2))) }]
set rows [expr { 2 ** max(0, round(log(2.0 * $half_height / ($dbu * 500.0)) / log(2))) }]
puts [format "cts: top sinks span %.0f by %.0f um around the center, %d by %d taps" \
        [microns [expr { 2 * $half_width }]] [microns [expr { 2 * $half_height }]] $columns $rows]

# Plan the H-tree levels
# Each level splits the longer side in two. Every branch of a level has the same length and
# the same number of inverters, so each tap sees the same delay.
set plan {}
set inverters 0
set plan_x $half_width
set plan_y $half_height
set plan_columns $columns
set plan_rows $rows
while { $plan_columns * $plan_rows > 1 } {
  if { $plan_columns >= $plan_rows } {
    set plan_x [expr { $plan_x / 2 }]
    set plan_columns [expr { $plan_columns / 2 }]
    set step [list $plan_x 0]
  } else {
    set plan_y [expr { $plan_y / 2 }]
    set plan_rows [expr { $plan_rows / 2 }]
    set step [list 0 $plan_y]
  }
  set stages [expr { max(1, int(ceil(double([lindex $step 0] + [lindex $step 1]) / $stage_length))) }]
  lappend plan [list {*}$step $stages]
  incr inverters $stages
}

# Build the trunk from the west pin to the die center
# It has no load on the way, so the west and east ends of the band see the same delay. A stage
# is added where needed to make the inverter count from the pin to every tap even.
set port_box [$root_port($trunk_clock) getBBox]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
set trunk_start [expr { [$core xMin] + round(5 * $dbu) }]
set trunk_stages [expr { int(ceil(double($center_x - $trunk_start) / $stage_length)) }]
if { ($inverters + $trunk_stages + 1) % 2 != 0 } {
  incr trunk_stages
}
set net [add_inverter ${trunk_clock}_trunk_0 $trunk_start $port_y $root_net($trunk_clock)]
for { set stage 1 } { $stage <= $trunk_stages } { incr stage } {
  set x [expr { $trunk_start + ($center_x - $trunk_start) * $stage / double($trunk_stages) }]
  set y [expr { $stage == $trunk_stages ? $center_y : $port_y }]
  set net [add_inverter ${trunk_clock}_trunk_$stage $x $y $net]
}
puts [format "cts: trunk of %d inverters over %.0f um to (%.1f, %.1f)" [expr { $trunk_stages + 1 }] \
        [microns [expr { $center_x - $trunk_start }]] [microns $center_x] [microns $center_y]]

# Build the H-tree
set nodes [list [list $center_x $center_y $net]]
set level 0
foreach step $plan {
  lassign $step step_x step_y stages
  incr level
  set children {}
  set index 0
  foreach node $nodes {
    lassign $node x y net
    foreach side {-1 1} {
      set branch $net
      for { set stage 1 } { $stage <= $stages } { incr stage } {
        set child_x [expr { $x + $side * $step_x * $stage / double($stages) }]
        set child_y [expr { $y + $side * $step_y * $stage / double($stages) }]
        set branch [add_inverter ${trunk_clock}_tree_${level}_${index}_$stage $child_x $child_y $branch]
      }
      lappend children [list $child_x $child_y $branch]
      incr index
    }
  }
  puts [format "cts: tree level %d, %d branches of %.0f um in %d stages" $level [llength $children] \
          [microns [expr { $step_x + $step_y }]] $stages]
  set nodes $children
}

# Spread the top sinks over the taps with equal loads
# Each tap's own tree then has the same depth. Sinks are taken in order of how much farther their
# second-nearest tap lies, and each goes to the nearest tap that has room, within a reach beyond
# its nearest.
set reach [expr { 400 * $dbu }]
set total_load 0.0
set keyed {}
foreach iterm $top_sinks {
  set load [pin_load $iterm]
  set total_load [expr { $total_load + $load }]
  lassign [inst_center [$iterm getInst]] x y
  set distances {}
  set index 0
  foreach node $nodes {
    lappend distances [list $index [expr { abs($x - [lindex $node 0]) + abs($y - [lindex $node 1]) }]]
    incr index
  }
  set distances [lsort -real -index 1 $distances]
  set regret [expr { [lindex $distances 1 1] - [lindex $distances 0 1] }]
  lappend keyed [list $regret $load $iterm $distances]
}
set capacity [expr { 1.1 * $total_load / [llength $nodes] }]
set tap_loads [lrepeat [llength $nodes] 0.0]
set tap_counts [lrepeat [llength $nodes] 0]
set spilled 0
foreach item [lsort -real -decreasing -index 0 $keyed] {
  lassign $item regret load iterm distances
  set nearest [lindex $distances 0]
  set best [lindex $nearest 0]
  foreach candidate $distances {
    lassign $candidate index distance
    if { $distance > [lindex $nearest 1] + $reach } {
      break
    }
    if { [lindex $tap_loads $index] + $load <= $capacity } {
      set best $index
      break
    }
  }
  if { $best != [lindex $nearest 0] } {
    incr spilled
  }
  $iterm connect [lindex $nodes $best 2]
  lset tap_loads $best [expr { [lindex $tap_loads $best] + $load }]
  lset tap_counts $best [expr { [lindex $tap_counts $best] + 1 }]
}
puts [format "cts: %d top sinks of %.0f fF over %d taps of at most %.0f fF, %d moved past their nearest tap" \
        [llength $top_sinks] $total_load [llength $nodes] $capacity $spilled]

# Remove taps that serve nothing, with the inverters that lead only to them
set tap_nets {}
set index 0
foreach node $nodes {
  set net [lindex $node 2]
  if { [lindex $tap_counts $index] > 0 } {
    lappend tap_nets $net
    incr index
    continue
  }
  set removed {}
  while { [llength [net_loads $net]] == 0 } {
    set inst [[net_driver $net] getInst]
    set input [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  puts "cts: no sink near tap $index, removed [join $removed {, }]"
  incr index
}
puts "cts: [llength $tap_nets] taps, [join $tap_counts { }] top sinks each, [join [lmap load $tap_loads { format %.0f $load }] { }] fF"

# Build two levels of clock buffers below each tap and below the fab_clk port
# Every register then sees the same stages: trunk, H-tree, a region buffer, a cluster buffer, one
# gate copy or leaf buffer, and its leaf net. The cluster buffers take groups of gate copies of
# about 100 fF, the region buffers groups of cluster buffers of about 150 fF, both clkbuf_16, so
# the edges stay near 0.2 ns at ss. In the first trials of the gate copies the tool's own tree
# under each tap had two to four levels and spread the taps' sinks over 0.7 to 1.7 ns.
set level_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set level_count 0
proc build_level { net pins max_load prefix } {
  global block level_master level_count
  foreach iterm $pins {
    $iterm disconnect
  }
  set inputs {}
  foreach group [compact_groups [group_items $pins] $max_load] {
    set buffer [odb::dbInst_create $block $level_master ${prefix}_$level_count]
    place_at $buffer {*}[group_middle $group]
    set output [odb::dbNet_create $block ${prefix}_net_$level_count]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    foreach item $group {
      [lindex $item 2] connect $output
    }
    [$buffer findITerm A] connect $net
    lappend inputs [$buffer findITerm A]
    incr level_count
  }
  return $inputs
}
set cluster_buffers 0
set region_buffers 0
foreach net [concat $tap_nets [list $root_net($local_clock)]] {
  set clusters [build_level $net [net_loads $net] 100.0 clock_cluster_buffer]
  set regions [build_level $net $clusters 150.0 clock_region_buffer]
  incr cluster_buffers [llength $clusters]
  incr region_buffers [llength $regions]
}
puts "cts: $region_buffers region buffers and $cluster_buffers cluster buffers below the taps and the fab_clk port"

# Report the leaf nets whose registers spread widest
set wide 0
foreach clock [list $trunk_clock $local_clock] {
  foreach net [network_nets $root_net($clock)] {
    set xs {}
    set ys {}
    foreach iterm [net_loads $net] {
      lassign [pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set driver [net_driver $net]
    if { [llength $xs] < 2 || $driver == "NULL" || [regexp {_(trunk|tree)_} [[$driver getInst] getName]] } {
      continue
    }
    set span [microns [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
    if { $span > 150 } {
      incr wide
      puts [format "cts: leaf net %s spans %.0f um over %d loads, driven by %s" [$net getName] $span \
              [llength $xs] [[[$driver getInst] getMaster] getName]]
    }
  }
}
puts "cts: $wide clock nets span more than 150 um"

# Time the tree as built, with its wires routed globally
# Balanced on the placement estimate, the sinks of the first routed layout spread over 0.8 ns
# at the slow corner against 0.3 ns here, so the balancing measures the global route of the
# legalized tree. Every pass routes the whole design again, because a buffer inserted inside
# an incremental route crashes the legalizer (SIGFPE in pointOffMacro).
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival { iterm } {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Arrival of the source's rising edge at a pin that may be inverted
proc edge_arrival { iterm } {
  set pin [sta_pin $iterm]
  return [expr { min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
}

# Arrival at a sink, with the delay chains on its path counted at their extracted speed
# On run routed_2 the extracted sinks came early by about a tenth of the delay chains in front
# of them (ungated sinks, behind 4.5 ns of chains, by 0.47 ns, and sinks behind two gates,
# with almost none, by 0.09 ns), since the estimate puts a routing cell's length of wire
# between chain cells that abut.
set chain_speedup 0.10
proc sink_arrival { iterm } {
  set value [arrival $iterm]
  set chain 0.0
  set pin $iterm
  while { 1 } {
    set driver [net_driver [$pin getNet]]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    if { [string match clock_delay_* [$inst getName]] } {
      set chain [expr { $chain + [arrival $pin] - [arrival $input] }]
    }
    set pin $input
  }
  return [expr { $value - $::chain_speedup * $chain }]
}

# Arrivals along a sink's path: the trunk's end, the tap, the gate's input and output
proc path_points { iterm } {
  set points [dict create sink [arrival $iterm] trunk 0.0 tap 0.0 gate_in 0.0 gate_out 0.0 gates 0]
  set pin $iterm
  while { 1 } {
    set driver [net_driver [$pin getNet]]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [is_clock_gate $inst] } {
      dict incr points gates
      if { [dict get $points gate_out] == 0.0 } {
        dict set points gate_out [arrival $driver]
        dict set points gate_in [arrival [$inst findITerm CLK]]
      }
      set pin [$inst findITerm CLK]
      continue
    }
    if { [regexp {_tree_\d+_\d+_\d+$} $name] && [dict get $points tap] == 0.0 } {
      dict set points tap [edge_arrival $driver]
    }
    if { [regexp {_tree_1_\d+_1$} $name] } {
      dict set points trunk [edge_arrival [$inst findITerm A]]
    }
    set pin [$inst findITerm A]
    if { $pin == "NULL" || [$pin getNet] == "NULL" } {
      break
    }
  }
  return $points
}

# Record the earliest and latest sink of each kind, split into trunk, H-tree, gate and leaf
proc record_arrivals { label } {
  global root_net trunk_clock local_clock
  set kinds [dict create]
  foreach clock [list $trunk_clock $local_clock] {
    foreach iterm [network_sinks [network_nets $root_net($clock)]] {
      set points [path_points $iterm]
      if { $clock == $local_clock } {
        set kind fab_clk
      } elseif { [is_macro [$iterm getInst]] } {
        set kind sram
      } else {
        set kind [lindex {ungated one_gate two_gates} [expr { min(2, [dict get $points gates]) }]]
      }
      dict lappend kinds $kind [list [dict get $points sink] $points [$iterm getInst]]
    }
  }
  puts "cts: $label, arrivals at the slow corner (ns): kind, sinks, earliest and latest with trunk, H-tree, gate and leaf"
  dict for {kind items} $kinds {
    set sorted [lsort -real -index 0 $items]
    set line [format "cts:   %-9s %6d" $kind [llength $items]]
    foreach item [list [lindex $sorted 0] [lindex $sorted end]] {
      lassign $item sink points inst
      set trunk [dict get $points trunk]
      set tap [dict get $points tap]
      set gate [expr { [dict get $points gate_out] - [dict get $points gate_in] }]
      set h_tree [expr { $tap > 0 ? $tap - $trunk : 0.0 }]
      append line [format "  %.3f = %.3f + %.3f + %.3f + %.3f" $sink $trunk $h_tree $gate \
                     [expr { $sink - $trunk - $h_tree - $gate }]]
    }
    puts $line
  }
}

# Latest arrival at the sinks below a load pin, at the slow corner
proc latest_below { iterm } {
  global latest
  set output [clock_output [$iterm getInst]]
  if { $output == "NULL" } {
    set value [sink_arrival $iterm]
  } else {
    set value 0.0
    foreach load [net_loads $output] {
      set value [expr { max($value, [latest_below $load]) }]
    }
  }
  dict set latest $iterm $value
  return $value
}

# Earliest, latest and mean arrival at the sinks of one clock, at the slow corner
proc arrival_spread { clock } {
  global root_net
  set arrivals {}
  foreach iterm [network_sinks [network_nets $root_net($clock)]] {
    lappend arrivals [sink_arrival $iterm]
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

# Delay cells, largest first, with their delay at the slow corner in a chain
# The delays are the means measured on a balanced trial tree. A chain that ends late can't be
# undone, so the passes below insert 80% of each gap and measure again.
set delay_cells {
  {sky130_fd_sc_hd__clkdlybuf4s50_2 0.85}
  {sky130_fd_sc_hd__clkdlybuf4s25_2 0.52}
  {sky130_fd_sc_hd__clkbuf_2 0.25}
}
set delay_count 0

# Clock buffer that drives a group of pins, with its delay at the slow corner
proc chain_driver { count } {
  if { $count <= 2 } {
    return {sky130_fd_sc_hd__clkbuf_2 0.30}
  }
  return {sky130_fd_sc_hd__clkbuf_4 0.34}
}

# Insert a delay in front of some load pins of one net
# A clock buffer sized for the pins drives them, so their slew stays that of the tree, and
# delay cells in front of it make up the rest.
proc insert_delay { net pins delay } {
  global delay_cells delay_count dbu
  set xs {}
  set ys {}
  set names {}
  foreach iterm $pins {
    lassign [pin_center $iterm] pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]
  set location [list [expr { $x / $dbu }] [expr { $y / $dbu }]]
  lassign [chain_driver [llength $pins]] chain driver_delay
  set rest [expr { $delay - $driver_delay }]
  foreach item $delay_cells {
    lassign $item cell cell_delay
    while { $rest >= $cell_delay - 0.05 } {
      lappend chain $cell
      set rest [expr { $rest - $cell_delay }]
    }
  }
  set first [lindex $pins 0]
  foreach cell $chain {
    set net_option {}
    if { [llength $names] > 1 } {
      set net_option [list -net [$net getName]]
    }
    insert_buffer -buffer_cell $cell {*}$net_option -load_pins $names -location $location \
      -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
    incr delay_count
    set inserted [[net_driver [$first getNet]] getInst]
    set first [$inserted findITerm A]
    set names [list "[$inserted getName]/A"]
    set net [$first getNet]
  }
}

# Split pins into compact groups of at most eight, so that one chain's delay is predictable
proc clusters { pins } {
  global dbu
  set limit [expr { 60 * $dbu }]
  set keyed {}
  foreach iterm $pins {
    lappend keyed [list {*}[pin_center $iterm] $iterm]
  }
  set groups {}
  set group {}
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item x y iterm
    if { [llength $group] > 0 } {
      set xs [concat [lmap member $group { lindex $member 0 }] $x]
      set ys [concat [lmap member $group { lindex $member 1 }] $y]
      set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      if { $span > $limit || [llength $group] >= 8 } {
        lappend groups [lmap member $group { lindex $member 2 }]
        set group {}
      }
    }
    lappend group $item
  }
  lappend groups [lmap member $group { lindex $member 2 }]
  return $groups
}

# Delay the early branches, from the root down
# A branch is delayed by most of the gap between its latest sink and the target, so a chain sits
# as high in the tree as it can. The branches below it wait for the next pass, which measures
# what the chain really gave.
proc balance_net { net } {
  global latest target tolerance chains
  set groups [dict create]
  foreach iterm [net_loads $net] {
    set need [expr { $target - [dict get $latest $iterm] }]
    if { $need > $tolerance } {
      dict lappend groups [expr { int($need / 0.05) }] $iterm
    } else {
      set output [clock_output [$iterm getInst]]
      if { $output != "NULL" } {
        balance_net $output
      }
    }
  }
  dict for {step pins} $groups {
    set need [expr { $step * 0.05 }]
    foreach cluster [clusters $pins] {

      # Split a group whose gap is shorter than its driver's delay
      set parts [list $cluster]
      if { $need < [lindex [chain_driver [llength $cluster]] 1] - 0.03 } {
        set parts {}
        foreach iterm $cluster {
          lappend parts [list $iterm]
        }
      }
      foreach part $parts {
        set driver_delay [lindex [chain_driver [llength $part]] 1]
        if { $need < $driver_delay - 0.03 } {
          foreach iterm $part {
            set output [clock_output [$iterm getInst]]
            if { $output != "NULL" } {
              balance_net $output
            }
          }
          continue
        }
        insert_delay $net $part [expr { max($driver_delay, 0.05 * int(0.8 * $need / 0.05)) }]
        incr chains
      }
    }
  }
}

# Balance every core_clk sink to the latest, and the fab_clk sinks to the core_clk mean
# Delays go below the taps only, so the trunk and the H-tree stay symmetric. Each pass inserts
# 80% of a gap, since a chain that ends late cannot be undone. fab_clk is padded too, because
# in shift mode both ports carry the tester clock and the port budgets count from the mean
# arrival over both trees. Its target is the mean rather than the latest, since the two clocks
# are asynchronous in the functional mode and only the shift mode relates them. Passes that aimed
# at the latest arrival after the first eight added 628 chains in a trial and left the spread as
# it was (0.34 to 0.36 ns), so the target stays.
record_arrivals "before balancing"
set tolerance 0.1
lassign [arrival_spread $trunk_clock] earliest core_target mean
puts [format "cts: before balancing, %s sinks arrive from %.3f to %.3f ns at the slow corner" $trunk_clock $earliest $core_target]
set roots [concat $tap_nets [list $root_net($local_clock)]]
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set latest [dict create]
  set chains 0
  foreach net $roots {
    foreach iterm [net_loads $net] {
      latest_below $iterm
    }
  }
  set fab_target [lindex [arrival_spread $trunk_clock] 2]
  foreach net $roots {
    set target [expr { $net == $root_net($local_clock) ? $fab_target : $core_target }]
    balance_net $net
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  lassign [arrival_spread $trunk_clock] earliest latest_arrival mean
  lassign [arrival_spread $local_clock] fab_earliest fab_latest fab_mean
  puts [format "cts: balancing pass %d to %.3f ns, %d delay chains, %s from %.3f to %.3f ns (mean %.3f), %s from %.3f to %.3f ns" \
          $pass $core_target $chains $trunk_clock $earliest $latest_arrival $mean $local_clock $fab_earliest $fab_latest]
  if { $chains == 0 } {
    break
  }
}

# List the earliest and latest sinks with the stage that drives them
# The residual spread sits below the chains' 0.3 ns step, and these lines show where.
set sinks {}
foreach iterm [network_sinks [network_nets $root_net($trunk_clock)]] {
  lappend sinks [list [sink_arrival $iterm] $iterm]
}
set sinks [lsort -real -index 0 $sinks]
foreach item [concat [lrange $sinks 0 4] [lrange $sinks end-4 end]] {
  lassign $item value iterm
  set stage [[net_driver [$iterm getNet]] getInst]
  set input [$stage findITerm A]
  if { $input == "NULL" } {
    set input [$stage findITerm CLK]
  }
  set feed "none"
  if { $input != "NULL" && [$input getNet] != "NULL" && [net_driver [$input getNet]] != "NULL" } {
    set feed_inst [[net_driver [$input getNet]] getInst]
    set feed "[$feed_inst getName] ([[$feed_inst getMaster] getName])"
  }
  puts [format "cts:   %.3f ns at %s/%s, behind %s (%s, %d loads), fed by %s" $value [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$stage getName] [[$stage getMaster] getName] \
          [llength [net_loads [$iterm getNet]]] $feed]
}

record_arrivals "after balancing"

# Report the clock-pin slew at the slow corner
# The limit is 150 ps at the typical corner, which the slow corner reads at about 1.7 times.
set slews {}
foreach clock [list $trunk_clock $local_clock] {
  foreach iterm [network_sinks [network_nets $root_net($clock)]] {
    lappend slews [list [get_property [sta_pin $iterm] slew_max] [$iterm getNet]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach item $slews {
  if { [lindex $item 0] > 0.25 } {
    incr over
  }
}
puts [format "cts: clock-pin slew at the slow corner up to %.3f ns on %s, %d pins over 0.25 ns" \
        [lindex $slews 0 0] [[lindex $slews 0 1] getName] $over]

# Read the constraints again with the tree built
# The port delays then count from a register near the mean arrival of each clock.
set ::clock_tree_built 1
# Repair on the global-route estimate that the balancing measured, since the placement estimate
# reads the tree differently and repaired hold against arrivals the layout never has.
read_constraints
estimate_parasitics -global_routing
refresh_shift_offset
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# Repair setup, then hold with a margin, at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1

# Legalize the tree and the repair buffers
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
optimize_mirroring
if { [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}

global_connect
check_macros
check_supplies
report_stage 5_cts
save_stage 5_cts
