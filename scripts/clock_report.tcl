# Clock tree check

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set design_name flagstaff_hf
set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set modes {func shift}

# Limits of the clocking plan
# The insertion budget is the top of the tree measured in run release_1_1 (2.7 to 2.9 ns from
# the pin to the taps at ss) with one tap tree, one gate and one leaf net, as the clocking
# document derives it.
set skew_limit 0.200
set insertion_limit 4.0
set port_limit 0.300
set tree_offset_limit 0.200

# The core reset is asynchronous and bounded by a maximum delay, so it has no port registers.
set asynchronous_ports {core_rst_n}

set failures 0
proc result { ok text } {
  if { $ok } {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc finish {} {
  if { $::failures > 0 } {
    puts "clock_report: $::failures items failed"
    exit 1
  }
  puts "clock_report: all items passed"
  exit 0
}

if { ![info exists ::env(IN_ODB)] || ![file exists $::env(IN_ODB)] } {
  result 0 "database to check: set IN_ODB to a routed database"
  finish
}
set base [file rootname $::env(IN_ODB)]
if { ![info exists ::env(FLOW_BUILD)] } {
  set ::env(FLOW_BUILD) $flow_root/build/flagstaff_hf
}
set approved_dir $::env(FLOW_BUILD)/approved
set macro_dir $::env(FLOW_BUILD)/macros

# Run one session for each mode and corner, since an SDC can be read only once in a session
if { ![info exists ::env(CLOCK_MODE)] } {
  foreach mode $modes {
    dict for {corner name} $corner_names {
      puts "clock_report: $mode at $name"
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_CORNER) $name
      set status [catch { exec openroad -no_init -no_splash -threads 2 -exit [info script] 2>@ stderr } output]
      foreach line [split $output "\n"] {
        if { [regexp {^(PASS|FAIL|INFO) } $line] } {
          puts $line
          if { [string match "FAIL *" $line] } {
            incr failures
          }
        }
      }
      if { $status != 0 && ![regexp -line {^FAIL } $output] } {
        result 0 "$mode at $name: the session stopped: [lindex [split $output "\n"] end]"
      }
    }
  }
  unset ::env(CLOCK_MODE)
  finish
}

set mode $::env(CLOCK_MODE)
set name $::env(CLOCK_CORNER)
set where "$mode $name"

# Read one corner of the final layout
set spef $base.$name.spef
set sdc $flow_root/constraints/$mode.sdc
foreach file [list $spef $sdc $approved_dir/sky130_fd_sc_hd__$name.lib] {
  if { ![file exists $file] } {
    result 0 "$where: $file is missing"
    finish
  }
}
read_liberty $approved_dir/sky130_fd_sc_hd__$name.lib
foreach lib [glob -nocomplain $macro_dir/*.lib] {
  read_liberty $lib
}
read_db $::env(IN_ODB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

# Latency of the active edge at a register clock pin, midway between early and late
# An SRAM launches its read data on the falling edge but takes its inputs on the rising one,
# so its pin is measured at the rising edge, like the flops that feed it.
proc pin_latency { pin { edge "" } } {
  set vertex [lindex [$pin vertices] 0]
  if { $edge == "" } {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      set timing_edge [$edges next]
      if { [$timing_edge role] in {"Reg Clk to Q" "Latch En to Q"} } {
        set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  if { $edge == "" } {
    set edge rise
  }
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark] } {
        continue
      }
      set transition [expr { $mark == "^" ? "rise" : "fall" }]
      lappend times [expr { [$path arrival] - [[sta::find_clock $clock] time $transition] }]
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9 }]
}

# Register and macro clock pins of each clock
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [$iterm getIoType] != "INPUT" } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $pin
    }
  }
}

# Skew and insertion delay of each clock
set means [dict create]
dict for {clock pins} $sinks {
  set latencies {}
  set register_latencies {}
  foreach pin $pins {
    set macro [expr { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] == "BLOCK" }]
    set latency [pin_latency $pin [expr { $macro ? "rise" : "" }]]
    if { $latency == "" } {
      continue
    }
    lappend latencies $latency
    dict set latency_of $pin $latency
    if { [llength $latencies] == 1 || $latency < $earliest } {
      set earliest $latency
      set earliest_pin [get_full_name $pin]
    }
    if { [llength $latencies] == 1 || $latency > $latest } {
      set latest $latency
      set latest_pin [get_full_name $pin]
    }
    if { !$macro } {
      lappend register_latencies $latency
    }
  }
  if { [llength $latencies] == 0 } {
    result 0 "$where $clock: no register has a propagated clock, so there is no tree to measure"
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies] }]
  dict set means $clock $mean
  set skew [expr { $latest - $earliest }]
  result [expr { $skew < $skew_limit }] [format "skew %s %s: %.3f ns over %d clock pins, from %.3f ns at %s to %.3f ns at %s (limit %.3f)" \
                                           $where $clock $skew [llength $latencies] $earliest $earliest_pin \
                                           $latest $latest_pin $skew_limit]
  if { $name == "ss_100C_1v60" } {
    result [expr { $latest <= $insertion_limit }] [format "insertion %s %s: %.3f ns, mean %.3f ns (budget %.1f)" \
                                                     $where $clock $latest $mean $insertion_limit]
  } else {
    puts [format "INFO insertion %s %s: %.3f ns, mean %.3f ns" $where $clock $latest $mean]
  }
}

# Clock port that a pin's clock comes from, traced back through the tree cells
proc source_port { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  for { set depth 0 } { $depth < 64 && $iterm != "NULL" } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other getIoType] == "OUTPUT" } {
        set driver $other
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm "NULL"
    foreach name {A CLK} {
      if { [$inst findITerm $name] != "NULL" } {
        set iterm [$inst findITerm $name]
        break
      }
    }
  }
  return ""
}

# In shift mode both ports carry the tester clock, so the two trees must arrive together
if { $mode == "shift" } {
  set port_latencies [dict create]
  dict for {clock pins} $sinks {
    foreach pin $pins {
      if { ![dict exists $latency_of $pin] } {
        continue
      }
      dict lappend port_latencies [source_port $pin] [dict get $latency_of $pin]
    }
  }
  if { ![dict exists $port_latencies core_clk] || ![dict exists $port_latencies fab_clk] } {
    result 0 "$where: the sinks of the core_clk and fab_clk trees could not both be traced to their ports"
  } else {
    set core_mean [expr { [tcl::mathop::+ {*}[dict get $port_latencies core_clk]] / [llength [dict get $port_latencies core_clk]] }]
    set fab_mean [expr { [tcl::mathop::+ {*}[dict get $port_latencies fab_clk]] / [llength [dict get $port_latencies fab_clk]] }]
    set offset [expr { abs($fab_mean - $core_mean) }]
    if { $name == "ss_100C_1v60" } {
      result [expr { $offset <= $tree_offset_limit }] [format "tree offset %s: fab_clk tree mean %.3f ns against core_clk tree mean %.3f ns, %.3f ns apart (limit %.3f)" \
                                                         $where $fab_mean $core_mean $offset $tree_offset_limit]
    } else {
      puts [format "INFO tree offset %s: fab_clk tree mean %.3f ns against core_clk tree mean %.3f ns, %.3f ns apart" \
              $where $fab_mean $core_mean $offset]
    }
  }
}

# Worst slew at the register and macro clock pins
set worst_sink_slew 0.0
set worst_sink ""
set sink_count 0
dict for {clock pins} $sinks {
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    incr sink_count
    if { $slew > $worst_sink_slew } {
      set worst_sink_slew $slew
      set worst_sink [get_full_name $pin]
    }
  }
}
puts [format "INFO clock-pin slew %s: worst %.3f ns of %d register and macro clock pins at %s" \
        $where $worst_sink_slew $sink_count $worst_sink]

# Slew at every pin of the clock tree, where the SDC limits the clock path
set in [open $sdc]
set text [read $in]
close $in
set clock_path_limit ""
foreach line [split $text "\n"] {
  if { [regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $line -> value]
       || [regexp {^\s*set_max_transition\s+-clock_path\s+.*?([0-9.]+)} $line -> value] } {
    set clock_path_limit $value
  }
}
set worst_slew 0.0
set worst_pin ""
set tree_pins 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr { [get_property $pin slew_max] }]
    incr tree_pins
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if { $clock_path_limit == "" } {
  puts [format "INFO clock slew %s: the SDC sets no clock-path max transition, worst %.3f ns of %d tree pins at %s" \
          $where $worst_slew $tree_pins $worst_pin]
} else {
  result [expr { $worst_slew <= $clock_path_limit }] [format "clock slew %s: worst %.3f ns of %d tree pins at %s (limit %.3f)" \
                                                        $where $worst_slew $tree_pins $worst_pin $clock_path_limit]
}

# Registers on port paths against the mean arrival of their clock
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_pins [dict create]
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if { $port_name in $clock_ports || $port_name in $asynchronous_ports } {
    continue
  }
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    dict set port_pins [get_full_name $pin] $pin
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -flat -startpoints_only] {
    dict set port_pins [get_full_name $pin] $pin
  }
}
proc instance_name { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || $iterm == "" } {
    return ""
  }
  return [[$iterm getInst] getName]
}
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [instance_name $pin] $pin
}
dict for {clock mean} $means {
  set count 0
  set worst 0.0
  set worst_name ""
  dict for {pin_name pin} $port_pins {
    set instance [instance_name $pin]
    if { ![dict exists $registers $instance] } {
      continue
    }
    set clock_pin [dict get $registers $instance]
    if { ![dict exists $latency_of $clock_pin]
         || [lsearch [lmap item [get_property $clock_pin clocks] { get_name $item }] $clock] < 0 } {
      continue
    }
    incr count
    set offset [expr { abs([dict get $latency_of $clock_pin] - $mean) }]
    if { $offset > $worst } {
      set worst $offset
      set worst_name $instance
    }
  }
  if { $count == 0 } {
    continue
  }
  result [expr { $worst <= $port_limit }] [format "port registers %s %s: %d within %.3f ns of the mean %.3f ns, worst %s (limit %.3f)" \
                                             $where $clock $count $worst $mean $worst_name $port_limit]
}
finish
