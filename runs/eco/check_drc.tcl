# Whole-block DRC check of a routed database

# Writes OpenROAD's own check of IN_ODB into DRC_REPORT, for the ECO proof to compare before and
# after its change.
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db $::env(IN_ODB)
drt::check_drc -output_file $::env(DRC_REPORT)
puts "check_drc: wrote $::env(DRC_REPORT)"
