# Block timing of the hand-off views at one corner

set results $::env(VIEWS_RESULTS)
set work $::env(VIEWS_WORK)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set design flagstaff_hf

# Read the corner's cells, the SRAM views, the netlist and its parasitics
puts "views: $mode at $corner, reading the netlist and parasitics"
read_liberty $results/approved/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $results/macros/*.lib]] {
  read_liberty $lib
}
read_verilog $results/6_final.v
link_design $design
read_spef $results/6_final.$corner.spef

# Read the mode's hand-off SDC as it stands, with nothing set before it
# The markers let the caller pick out what the SDC alone prints. The model mode reads the
# functional SDC without its port drivers, as the timing models are written, but keeps the
# output load, so that the outputs compare with the models at the SDC's load.
if { $mode == "model" } {
  set in [open $results/6_final.func.sdc]
  set sdc $work/model.$corner.sdc
  set out [open $sdc w]
  foreach line [split [read $in] "\n"] {
    if { ![string match "set_driving_cell*" [string trim $line]] } {
      puts $out $line
    }
  }
  close $in
  close $out
} else {
  set sdc $results/6_final.$mode.sdc
}
puts "views: sdc begin $sdc"
read_sdc $sdc
puts "views: sdc end"
foreach clock [all_clocks] {
  puts "views: clock [get_name $clock] propagated [get_property $clock is_propagated]"
}

# Write the worst paths from each input and to each output as JSON lines
# A port under case analysis or a clock source has no path and writes none.
proc port_paths { state out } {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set count 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name in $clock_sources } {
      continue
    }
    foreach side {max min} {
      sta::redirect_string_begin
      report_checks -from $port -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format json
      set text [sta::redirect_string_end]
      puts $out "$state\tin\t$name\t$side\t[string map {"\n" " "} $text]"
    }
    incr count
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach side {max min} {
      sta::redirect_string_begin
      report_checks -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format json
      set text [sta::redirect_string_end]
      puts $out "$state\tout\t$name\t$side\t[string map {"\n" " "} $text]"
    }
    incr count
  }
  puts "views: $state paths of $count ports written"
}

# Report the insertion delay of each clock, register and macro pins alike
proc report_insertion { state } {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clock $clock
    set text [sta::redirect_string_end]
    if { ![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> earliest latest] } {
      puts "views: FAIL no latency reported for $name"
      continue
    }
    puts [format "views: insertion %s %s earliest %.3f mean %.3f latest %.3f ns" \
            $state $name $earliest [mean_clock_arrival $name] $latest]
  }
}

# Time the ports as signed off, then without derates
if { $mode == "func" } {
  set out [open $work/ports.$corner.tsv w]
  puts "views: timing the ports with the SDC's derates"
  port_paths signoff $out
  report_insertion signoff
  puts "views: timing the ports without derates"
  unset_timing_derate
  port_paths underated $out
  report_insertion underated
  close $out
}

# Time the ports with a sharp clock edge at each pin, with derates and then without, as the
# timing model is written
if { $mode == "model" } {
  set out [open $work/ports.$corner.model.tsv w]
  puts "views: timing the ports without drivers"
  port_paths derated $out
  report_insertion derated
  puts "views: timing the ports without drivers or derates"
  unset_timing_derate
  port_paths model $out
  report_insertion model
  close $out
}

if { $mode == "shift" } {
  report_insertion signoff
}
puts "views: $mode at $corner done"
