# Clock tree balancing on the extracted layout, for the ECO
#
# The clock tree stage balances on the global-route estimate. On run release_1_3c the extracted
# fab_clk tree came out 0.42 ns after the core_clk tree at ss, where the stage had aimed at the
# core_clk mean: the fab_clk tree is some 3.9 ns of delay chains, and the stage counts chains
# 10% faster than its estimate, while the extraction read them only about 2.5% faster. The
# extraction also moved the core_clk taps by different amounts (-0.09 to -0.27 ns), which spread
# the core_clk sinks from 0.43 ns on the estimate to 0.65 ns. These procedures measure the trees
# on the ECO's extraction and mend them there:
# - the fab_clk tree loses delay cells from its shared chain until its mean lies at the
#   core_clk mean;
# - a core_clk branch whose sinks all arrive after the window loses one delay cell above it,
#   where that keeps every sink below the cell inside the window;
# - a branch whose sinks all arrive before the window gets clkbuf_2 delay cells at its input.
# Arrivals are those of the ECO session: slow corner, flow constraints with the 5% late derate.

# Window around the core_clk mean, and the fab_clk tree's tolerance, in ns
# Early branches are cheap to delay, late ones can only lose a delay cell that serves them alone,
# so the window is wider on the late side.
set ::balance_early 0.18
set ::balance_late 0.25
set ::balance_fab 0.08
# Delay of one clkbuf_2 delay cell with one load, the median on run release_1_3c (0.161 to 0.366 ns)
set ::balance_unit 0.207
set ::balance_count 0

proc balance_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance_arrival { iterm } {
  set pin [sta::find_pin [balance_pin_name $iterm]]
  if { $pin == "" } {
    fail "balance: no timing pin for [balance_pin_name $iterm]"
  }
  return [get_property $pin arrival_max_rise]
}

# Output net of a cell that passes the clock on, or NULL for a sink or another load
proc balance_output { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master findMTerm GCLK] != "NULL" } {
    return [expr { $pin == "CLK" ? [[$inst findITerm GCLK] getNet] : "NULL" }]
  }
  if { $pin == "A" && [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [$master getName]] } {
    foreach other [$inst getITerms] {
      if { [$other getIoType] == "OUTPUT" } {
        return [$other getNet]
      }
    }
  }
  return "NULL"
}

# Read one clock's network from its port
# Fills ::bt_parent, ::bt_children, ::bt_input (node to its input iterm), ::bt_min and ::bt_max
# (earliest and latest sink below a node) and returns the sink arrivals. A node is a cell's
# name or a sink's pin name; the port's name is the root.
proc balance_read_tree { port } {
  set block [ord::get_db_block]
  set order {}
  set arrivals {}
  set queue [list [list [[$block findBTerm $port] getNet] $port]]
  dict set ::bt_children $port {}
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set output [balance_output $iterm]
      if { $output != "NULL" } {
        set node [$inst getName]
        lappend queue [list $output $node]
      } elseif { [[$inst getMaster] getType] == "BLOCK" || [[$inst getMaster] isSequential] } {
        set node [balance_pin_name $iterm]
        set value [balance_arrival $iterm]
        lappend arrivals $value
        dict set ::bt_min $node $value
        dict set ::bt_max $node $value
      } else {
        continue
      }
      dict set ::bt_parent $node $parent
      dict set ::bt_input $node $iterm
      dict lappend ::bt_children $parent $node
      if { ![dict exists $::bt_children $node] } {
        dict set ::bt_children $node {}
      }
      lappend order $node
    }
  }

  # Earliest and latest sink below each cell, children first
  foreach node [lreverse $order] {
    set parent [dict get $::bt_parent $node]
    if { ![dict exists $::bt_min $node] } {
      continue
    }
    if { ![dict exists $::bt_min $parent] } {
      dict set ::bt_min $parent [dict get $::bt_min $node]
      dict set ::bt_max $parent [dict get $::bt_max $node]
    } else {
      dict set ::bt_min $parent [expr { min([dict get $::bt_min $parent], [dict get $::bt_min $node]) }]
      dict set ::bt_max $parent [expr { max([dict get $::bt_max $parent], [dict get $::bt_max $node]) }]
    }
  }
  if { [llength $arrivals] == 0 } {
    fail "balance: $port reaches no register or macro clock pin"
  }
  return $arrivals
}

# Highest nodes below a root whose sinks all arrive after a bound (late) or before it (early)
proc balance_highest { root side bound } {
  set found {}
  foreach node [dict get $::bt_children $root] {
    if { ![dict exists $::bt_min $node] } {
      continue
    }
    if { ($side == "late" && [dict get $::bt_min $node] > $bound)
         || ($side == "early" && [dict get $::bt_max $node] < $bound) } {
      lappend found $node
    } else {
      lappend found {*}[balance_highest $node $side $bound]
    }
  }
  return $found
}

# Delay of a delay cell from its input to its earliest load
proc balance_stage_delay { node } {
  set first ""
  foreach child [dict get $::bt_children $node] {
    set value [balance_arrival [dict get $::bt_input $child]]
    if { $first == "" || $value < $first } {
      set first $value
    }
  }
  return [expr { $first - [balance_arrival [dict get $::bt_input $node]] }]
}

proc balance_drive { inst } {
  if { [regexp {_([0-9]+)$} [[$inst getMaster] getName] -> drive] } {
    return $drive
  }
  return 0
}

# A delay cell that the stage may take out: one the tree stage or this step inserted, whose driver
# is at least as strong, so that the driver's edge stays that of the cell it replaces
proc balance_removable { node } {
  if { ![string match clock_delay_* $node] && ![string match eco_clock_delay_* $node] } {
    return 0
  }
  set block [ord::get_db_block]
  set inst [$block findInst $node]
  set parent [dict get $::bt_parent $node]
  set parent_inst [$block findInst $parent]
  if { $parent_inst == "NULL" } {
    return 1
  }
  return [expr { [balance_drive $parent_inst] >= [balance_drive $inst] }]
}

# Take a buffer out of the tree: its loads move to its input net
proc balance_remove { node } {
  set block [ord::get_db_block]
  set inst [$block findInst $node]
  set input [[$inst findITerm A] getNet]
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      set output [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
    odb::dbNet_destroy $output
  }
}

# Put a chain of clkbuf_2 delay cells in front of one node's input pin
proc balance_insert { node cells } {
  set iterm [dict get $::bt_input $node]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  set names [list [balance_pin_name $iterm]]
  for { set index 0 } { $index < $cells } { incr index } {
    set name eco_clock_delay_$::balance_count
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $names -location $location \
      -buffer_name $name -net_name eco_clock_delay_net_$::balance_count
    incr ::balance_count
    set names [list $name/A]
  }
}

# Best subset of cells whose delays sum nearest to a need without passing it by more than a slack
proc balance_subset { items need slack } {
  set best {}
  set best_error $need
  set count [llength $items]
  if { $count > 16 } {
    set items [lrange $items 0 15]
    set count 16
  }
  for { set mask 1 } { $mask < (1 << $count) } { incr mask } {
    set sum 0.0
    set chosen {}
    for { set bit 0 } { $bit < $count } { incr bit } {
      if { $mask & (1 << $bit) } {
        set sum [expr { $sum + [lindex $items $bit 1] }]
        lappend chosen [lindex $items $bit 0]
      }
    }
    if { $sum <= $need + $slack && abs($need - $sum) < $best_error } {
      set best $chosen
      set best_error [expr { abs($need - $sum) }]
    }
  }
  return $best
}

proc balance_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Measure both trees and plan the changes
# Returns a dict: remove (cell names), insert ({node cells} pairs), and the figures for the log.
proc balance_plan {} {
  set ::bt_parent [dict create]
  set ::bt_children [dict create]
  set ::bt_input [dict create]
  set ::bt_min [dict create]
  set ::bt_max [dict create]
  set core [balance_read_tree core_clk]
  set fab [balance_read_tree fab_clk]
  set mean [balance_mean $core]
  set fab_mean [balance_mean $fab]
  set low [expr { $mean - $::balance_early }]
  set high [expr { $mean + $::balance_late }]
  set remove {}
  set insert {}
  set left {}

  # The fab_clk tree: delay cells of its shared chain, from the port down to the first branch
  set offset [expr { $fab_mean - $mean }]
  if { $offset > $::balance_fab } {
    set items {}
    set node fab_clk
    while { [llength [dict get $::bt_children $node]] == 1 } {
      set node [lindex [dict get $::bt_children $node] 0]
      if { [balance_removable $node] } {
        lappend items [list $node [balance_stage_delay $node]]
      }
    }
    set chosen [balance_subset $items $offset 0.03]
    if { [llength $chosen] == 0 } {
      lappend left fab_clk
    }
    lappend remove {*}$chosen
  } elseif { $offset < -$::balance_fab } {
    set first [lindex [dict get $::bt_children fab_clk] 0]
    lappend insert [list $first [expr { max(1, round(-$offset / $::balance_unit)) }]]
  }

  # Late core_clk branches: the lowest delay cell above them whose removal keeps its sinks inside
  # A cell above one already taken, or below it, is not taken as well, since its sinks would lose
  # both delays.
  set taken [dict create]
  set above_taken [dict create]
  foreach node [balance_highest core_clk late $high] {
    set fixed 0
    for { set cell $node } { $cell != "core_clk" } { set cell [dict get $::bt_parent $cell] } {
      if { [dict exists $taken $cell] } {
        set fixed 1
      }
    }
    for { set cell $node } { !$fixed && $cell != "core_clk" } { set cell [dict get $::bt_parent $cell] } {
      if { [dict exists $above_taken $cell] || ![balance_removable $cell] } {
        continue
      }
      set delay [balance_stage_delay $cell]
      if { [dict get $::bt_max $cell] - $delay <= $high && [dict get $::bt_min $cell] - $delay >= $low } {
        dict set taken $cell 1
        lappend remove $cell
        for { set up [dict get $::bt_parent $cell] } { $up != "core_clk" } { set up [dict get $::bt_parent $up] } {
          dict set above_taken $up 1
        }
        set fixed 1
        break
      }
    }
    if { !$fixed } {
      lappend left $node
    }
  }

  # Early core_clk branches: clkbuf_2 cells at their input, aimed at the mean inside the window
  foreach node [balance_highest core_clk early $low] {
    set early [dict get $::bt_min $node]
    set late [dict get $::bt_max $node]
    set least [expr { $low - $early }]
    set most [expr { $high - $late }]
    if { $most < $least } {
      lappend left $node
      continue
    }
    set delay [expr { min($most, max($least, $mean - ($early + $late) / 2.0)) }]
    set cells [expr { max(1, round($delay / $::balance_unit)) }]
    if { $cells * $::balance_unit > $most } {
      set cells [expr { max(1, int($most / $::balance_unit)) }]
    }
    lappend insert [list $node [expr { min(4, $cells) }]]
  }

  set core_min [tcl::mathfunc::min {*}$core]
  set core_max [tcl::mathfunc::max {*}$core]
  return [dict create remove $remove insert $insert left $left mean $mean fab_mean $fab_mean \
            low $low high $high core_min $core_min core_max $core_max]
}

proc balance_report { label plan } {
  puts [format "eco: %s, core_clk sinks %.3f to %.3f ns (mean %.3f), fab_clk mean %.3f ns, window %.3f to %.3f ns; %d delay cells to remove, %d branches to delay, %d branches left" \
          $label [dict get $plan core_min] [dict get $plan core_max] [dict get $plan mean] [dict get $plan fab_mean] \
          [dict get $plan low] [dict get $plan high] [llength [dict get $plan remove]] [llength [dict get $plan insert]] \
          [llength [dict get $plan left]]]
  foreach node [dict get $plan left] {
    if { $node == "fab_clk" } {
      puts "eco:   left: no set of the fab_clk chain's delay cells comes near the offset"
    } else {
      puts [format "eco:   left: %s, sinks at %.3f to %.3f ns" $node [dict get $::bt_min $node] [dict get $::bt_max $node]]
    }
  }
}

# Number of changes that a plan makes
proc balance_changes { plan } {
  return [expr { [llength [dict get $plan remove]] + [llength [dict get $plan insert]] }]
}

# Carry out a plan in two steps: the insertions go through the resizer and come before any
# resizing, the removals edit the database and come last.
proc balance_insert_all { plan } {
  set cells 0
  foreach item [dict get $plan insert] {
    lassign $item node count
    puts [format "eco: clock branch at %s (sinks at %.3f to %.3f ns) delayed by %d clkbuf_2" $node \
            [dict get $::bt_min $node] [dict get $::bt_max $node] $count]
    balance_insert $node $count
    incr cells $count
  }
  puts "eco: clock balance inserted $cells delay cells on [llength [dict get $plan insert]] branches"
}

proc balance_remove_all { plan } {
  set block [ord::get_db_block]
  set nodes {}
  foreach node [dict get $plan remove] {
    if { [$block findInst $node] == "NULL" } {
      puts "eco: clock delay cell $node is gone, not removed"
      continue
    }
    puts [format "eco: clock delay cell %s removed, %.3f ns above sinks at %.3f to %.3f ns" $node \
            [balance_stage_delay $node] [dict get $::bt_min $node] [dict get $::bt_max $node]]
    lappend nodes $node
  }
  foreach node $nodes {
    balance_remove $node
  }
  puts "eco: clock balance removed [llength $nodes] delay cells"
}
