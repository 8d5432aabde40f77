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

# Move each clock gate to the middle of its registers
# The gate then drives a compact leaf tree, and the wire from the tap tree to the gate is the
# longer one, which the tap tree buffers. Legalization follows once the tree is built.
set gates_moved 0
foreach inst [$block getInsts] {
  if { ![is_clock_gate $inst] } {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if { $output == "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [net_loads $output] {
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2 }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] - [[$inst getMaster] getHeight] / 2 }]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  incr gates_moved
}
puts "cts: $gates_moved clock gates moved to the middle of their registers"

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
set stage_length [expr { 400 * $dbu }]

# Size the H-tree from the spread of its own sinks
# The taps feed the clock gates and the ungated registers, and the gated registers lie around
# them. Leaf regions of about 700 by 500 um keep each tap's own tree to two or three levels.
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

# Move each top sink to its nearest tap
set tap_loads [lrepeat [llength $nodes] 0]
foreach iterm $top_sinks {
  lassign [inst_center [$iterm getInst]] x y
  set best 0
  set best_distance -1
  set index 0
  foreach node $nodes {
    set distance [expr { abs($x - [lindex $node 0]) + abs($y - [lindex $node 1]) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  $iterm connect [lindex $nodes $best 2]
  lset tap_loads $best [expr { [lindex $tap_loads $best] + 1 }]
}

# Remove taps that serve nothing, with the inverters that lead only to them
set tap_nets {}
set index 0
foreach node $nodes {
  set net [lindex $node 2]
  if { [lindex $tap_loads $index] > 0 } {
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
puts "cts: [llength $tap_nets] taps, [join $tap_loads { }] top sinks each"

# Build the leaf trees under the taps, the clock gates and the fab_clk port
# Every net is listed, because the tree builder leaves a gated net alone unless it is named.
set leaf_roots $tap_nets
foreach net $tap_nets {
  set leaf_roots [concat $leaf_roots [lrange [network_nets $net] 1 end]]
}
set leaf_roots [concat $leaf_roots [network_nets $root_net($local_clock)]]
set names {}
foreach net $leaf_roots {
  if { ![string match sram_clock_* [$net getName]] } {
    lappend names [$net getName]
  }
}
puts "cts: building leaf trees on [llength $names] nets"
clock_tree_synthesis -clk_nets [join $names " "] -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 -apply_ndr none \
  -dont_use_dummy_load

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
# are asynchronous in the functional mode and only the shift mode relates them.
record_arrivals "before balancing"
set tolerance 0.1
lassign [arrival_spread $trunk_clock] earliest core_target mean
puts [format "cts: before balancing, %s sinks arrive from %.3f to %.3f ns at the slow corner" $trunk_clock $earliest $core_target]
set roots [concat $tap_nets [list $root_net($local_clock)]]
set pass 0
foreach passes {8 3} {
  for { set step 1 } { $step <= $passes } { incr step } {
    incr pass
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

  # Aim the last passes at the latest sink, which chains may have moved past the first target
  set core_target $latest_arrival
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
