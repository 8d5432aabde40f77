# Pin access in a fresh session, with the routed wires held or taken off

# Runs the router's pin access on a filled database as the ECO stage sees it (fillers out), with
# every signal wire kept (WIRES=on) or destroyed first (WIRES=off), and counts the pins left
# without a preferred access point. Equal counts mean that the held wires do not take away
# access points. Run it from the repository's root:
#   IN_ODB=build/flagstaff_hf/6_3_fill.odb WIRES=on openroad -no_init -no_splash -threads 4 -exit runs/eco/pin_access_held.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]
if { $::env(WIRES) == "off" } {
  foreach net [$block getNets] {
    if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "pin_access_held: wires taken off"
}
remove_fillers
pin_access
set none 0
set macro_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" || [$iterm getNet] == "NULL" } {
      continue
    }
    if { [llength [$iterm getPrefAccessPoints]] == 0 } {
      if { [[$inst getMaster] isBlock] } {
        incr macro_pins
      } else {
        incr none
        puts "pin_access_held: no preferred access point on [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "pin_access_held: wires $::env(WIRES), $none cell pins and $macro_pins macro pins without a preferred access point"
