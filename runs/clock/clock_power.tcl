# Clock network power

# Reads the final layout at tt with its extracted parasitics and the functional constraints,
# applies the switching activity that the sign-off command's power check recorded from the
# workload run, and prints the power groups with the clock network's share.
# Run it from the repository's root:
#   IN_ODB=build/flagstaff_hf/6_final.odb ACTIVITY=build/signoff/flagstaff_hf/activity/activity.tcl \
#     openroad -no_init -no_splash -exit runs/clock/clock_power.tcl
set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
foreach name {IN_ODB ACTIVITY} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "clock_power: FAIL set $name to an existing file"
    exit 1
  }
}
set build [file dirname $::env(IN_ODB)]
set spef [file rootname $::env(IN_ODB)].tt_025C_1v80.spef
if { ![file exists $spef] } {
  puts "clock_power: FAIL $spef is missing"
  exit 1
}

# Read the typical corner
read_liberty $build/approved/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [glob $build/macros/*.lib] {
  read_liberty $lib
}
read_db $::env(IN_ODB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
set_propagated_clock [all_clocks]

# Apply the workload's activity
# The recorded file keeps its figures in an array of the sign-off command's namespace.
puts "clock_power: reading $::env(ACTIVITY)"
namespace eval ::so {}
source $::env(ACTIVITY)

# Report the groups
report_power
