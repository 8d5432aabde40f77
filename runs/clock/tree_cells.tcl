# Clock tree cells by kind

# Counts the cells of both clock networks, traced from the clock ports through buffers,
# inverters and clock gates, by kind with their area, and the hold buffers of the repair.
# Run it from the repository's root:
#   IN_ODB=build/flagstaff_hf/6_final.odb openroad -no_init -no_splash -exit runs/clock/tree_cells.tcl
if { ![info exists ::env(IN_ODB)] || ![file exists $::env(IN_ODB)] } {
  puts "tree_cells: FAIL set IN_ODB to an existing database"
  exit 1
}
read_db $::env(IN_ODB)
set block [ord::get_db_block]

proc passes_clock { inst } {
  set master [$inst getMaster]
  if { [$master findMTerm GCLK] != "NULL" } {
    return [[$inst findITerm GCLK] getNet]
  }
  if { [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [$master getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] == "OUTPUT" && [$iterm getNet] != "NULL" } {
        return [$iterm getNet]
      }
    }
  }
  return "NULL"
}

# Name the kind of a tree cell
proc kind { inst } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -regexp -- $name {
    {_trunk_} { return "trunk and H-tree" }
    {_tree_\d+_\d+_\d+$} { return "trunk and H-tree" }
    {^clock_delay_} { return "delay chain" }
    {^eco_clock_split_} { return "ECO split buffer" }
    {^sram_clock_buffer_} { return "SRAM clock buffer" }
    {^clock_leaf_buffer_} { return "leaf buffer, ungated registers" }
    {^clock_(cluster|region)_buffer_} { return "tap tree" }
  }
  if { [string match *sdlclkp* $master] } {
    return [expr { [string match *_copy_* $name] ? "clock gate copy" : "clock gate" }]
  }
  return "tap tree"
}

# Walk the clock networks from their ports
set counts [dict create]
set areas [dict create]
set seen [dict create]
foreach port {core_clk fab_clk} {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    puts "tree_cells: FAIL no net on port $port"
    exit 1
  }
  set nets [list [$bterm getNet]]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      set output [passes_clock $inst]
      if { $output == "NULL" } {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      set area [expr { double([$master getWidth]) * [$master getHeight] / 1e6 }]
      set kind [kind $inst]
      dict incr counts $kind
      dict set areas $kind [expr { ([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area }]
      lappend nets $output
    }
  }
}

# Count the hold buffers that the repair steps inserted
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if { [regexp {^(hold|eco_hold_)\d+} [$inst getName]] } {
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr { $hold_area + double([$master getWidth]) * [$master getHeight] / 1e6 }]
  }
}

# Print the table
set total_count 0
set total_area 0.0
foreach kind [lsort [dict keys $counts]] {
  puts [format "tree_cells: %-32s %6d cells %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  incr total_count [dict get $counts $kind]
  set total_area [expr { $total_area + [dict get $areas $kind] }]
}
puts [format "tree_cells: %-32s %6d cells %10.1f um2" "clock tree, all" $total_count $total_area]
puts [format "tree_cells: %-32s %6d cells %10.1f um2" "hold buffers" $hold_count $hold_area]
