# Clock arrival at every sink, by kind

# Writes one line per register or macro clock pin: kind, pin, arrival at the slow corner.
# With SPEF set, the arrivals are those of the extracted layout; without it, those of the
# global-route estimate that the clock tree stage balances against.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow common.tcl]
load_database
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] } {
  puts "sink_arrivals: reading $::env(SPEF)"
  read_spef -corner slow $::env(SPEF)
} else {
  puts "sink_arrivals: routing globally for the estimate"
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]

proc arrival { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Count the clock gates between a sink and its port, and name the port
proc trace_up { net } {
  set gates 0
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      set port ""
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
      return [list $gates $port]
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { [[$inst getMaster] findMTerm GCLK] != "NULL" } {
      incr gates
    } else {
      set clock_pin [$inst findITerm A]
    }
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      return [list $gates ""]
    }
    set net [$clock_pin getNet]
  }
}

set out [open $::env(OUT) w]
set count 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [$master getType] != "BLOCK" && !([$master isSequential] && [$master findMTerm GCLK] == "NULL"
                                              && ($pin == "CLK" || $pin == "GATE_N" || $pin == "GATE")) } {
      continue
    }
    lassign [trace_up $net] gates port
    if { $port == "fab_clk" } {
      set kind fab_clk
    } elseif { [$master getType] == "BLOCK" } {
      set kind sram
    } else {
      set kind [lindex {ungated one_gate two_gates} [expr { min(2, $gates) }]]
    }
    set name "[$inst getName]/$pin"
    puts $out [format "%s %s %.4f" $kind $name [arrival $iterm]]
    incr count
  }
}
close $out
puts "sink_arrivals: wrote $count sinks to $::env(OUT)"
