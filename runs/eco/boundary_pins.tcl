# Pins that cross a boundary of the detailed router's first-iteration workers

# The first iteration cuts the die into squares of seven GCells from the grid's origin. A pin
# whose shape crosses such a boundary while its preferred access point lies on the other side
# leaves one worker with part of the pin and, where the pin has no other access point there,
# none of its access points: DRT-1231 once the net's wire is held. Lists every such pin.
# Run it from the repository's root:
#   IN_ODB=build/flagstaff_hf/6_3_fill.odb OUT=boundary_pins.txt openroad -no_init -no_splash -exit runs/eco/boundary_pins.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set xs [[$block getGCellGrid] getGridX]
set ys [[$block getGCellGrid] getGridY]
set x0 [lindex $xs 0]
set y0 [lindex $ys 0]
set size_x [expr { 7 * ([lindex $xs 1] - $x0) }]
set size_y [expr { 7 * ([lindex $ys 1] - $y0) }]
puts "boundary_pins: workers of $size_x x $size_y DBU from ($x0, $y0)"
set count 0
set kinds [dict create]
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isCore] } {
    continue
  }
  lassign [$inst getLocation] ix iy
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    set points [$iterm getPrefAccessPoints]
    if { [llength $points] != 1 } {
      continue
    }
    # The access point is stored from the instance's origin; rows are R0 or MX, so x needs no
    # mirroring, and y is only used to find the worker row of a pin that crosses one.
    lassign [[lindex $points 0] getPoint] px py
    set ax [expr { $ix + $px }]
    set ay [expr { $iy + $py }]
    set wx [expr { ($ax - $x0) / $size_x }]
    set wy [expr { ($ay - $y0) / $size_y }]
    set box [$iterm getBBox]
    if { ([$box xMin] - $x0) / $size_x != $wx || ([$box xMax] - $x0) / $size_x != $wx
         || ([$box yMin] - $y0) / $size_y != $wy || ([$box yMax] - $y0) / $size_y != $wy } {
      incr count
      set kind "[$master getName] [[$iterm getMTerm] getName]"
      dict incr kinds $kind
      puts $out "[$inst getName]/[[$iterm getMTerm] getName] [$master getName] [$inst getOrient] net [$net getName] access point $ax $ay pin box [$box xMin] [$box yMin] [$box xMax] [$box yMax] next_x_boundary_from_origin [expr { $wx * $size_x + $size_x + $x0 - $ix }]"
    }
  }
}
close $out
puts "boundary_pins: $count pins cross a boundary away from their preferred access point, listed in $::env(OUT)"
foreach {kind n} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  if { [string match "* RESET_B" $kind] || [string match "* SET_B" $kind] } {
    puts "boundary_pins: $n $kind"
  }
}
