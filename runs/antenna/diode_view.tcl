# Antenna check of a routed database on other cell views

source [file join [file dirname [info script]] .. .. flow common.tcl]
if { [info exists ::env(CELL_LEF)] } {
  set cell_lef $::env(CELL_LEF)
}

# Write the database as DEF in a session of its own
# Its masters keep the LEF that it was built with, so its wires go into a fresh database.
set def $::env(REPORTS_DIR)/antenna_view.def
set script $::env(REPORTS_DIR)/antenna_write_def.tcl
set out [open $script w]
puts $out "read_db $::env(IN_ODB)"
puts $out "write_def $def"
close $out
exec openroad -no_init -no_splash -threads 8 -exit $script >@ stdout 2>@ stderr

# Read the wires on the chosen cell view and the SRAM copies
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def
puts "antenna: cells from $cell_lef"

# Report the listed nets in full, then check every net
foreach name [split $::env(NETS)] {
  check_antennas -net $name -verbose
}
set count [check_antennas -report_file $::env(REPORTS_DIR)/antenna_view.rpt]
puts "antenna: $count nets over the limit, listed in $::env(REPORTS_DIR)/antenna_view.rpt"
