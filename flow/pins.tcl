# Pin placement

set pin_length 2.0
set west_pitch 2.72
set east_pitch 2.72
set north_pitch 2.76

proc ports { args } {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $args {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Place a list of pins along an edge, from the track nearest first, in steps of step
# The first position is rounded to a track once and every later pin steps whole tracks from it,
# so that a first position halfway between two tracks cannot put one pin a track off its
# neighbours. Every pitch above is a whole number of tracks.
proc place_pin_list { names edge first step } {
  global die_width die_height pin_length
  switch $edge {
    west - east { lassign {0.34 0.68} offset pitch }
    north { lassign {0.23 0.46} offset pitch }
  }
  set track [expr { round(($first - $offset) / $pitch) }]
  set tracks_per_step [expr { round($step / $pitch) }]
  if { abs($tracks_per_step * $pitch - $step) > 1e-6 } {
    puts "floorplan: FAIL pin step $step is not a whole number of $pitch um tracks"
    exit 1
  }
  foreach name $names {
    set position [expr { $offset + $track * $pitch }]
    switch $edge {
      west {
        place_pin -pin_name $name -layer met3 -pin_size [list $pin_length 0.3] \
          -location [list [expr { $pin_length / 2 }] $position]
      }
      east {
        place_pin -pin_name $name -layer met3 -pin_size [list $pin_length 0.3] \
          -location [list [expr { $die_width - $pin_length / 2 }] $position]
      }
      north {
        place_pin -pin_name $name -layer met2 -pin_size [list 0.14 $pin_length] \
          -location [list $position [expr { $die_height - $pin_length / 2 }]]
      }
    }
    incr track $tracks_per_step
  }
}

# Place the west pins around core_clk at the band center
# The clock keeps two pitches to its neighbours.
place_pin_list core_clk west $band_center 0
place_pin_list [concat core_rst_n scan_en scan_mode [ports scan_in*]] west \
  [expr { $band_center + 2 * $west_pitch }] $west_pitch
place_pin_list [concat smp_valid [ports smp_channel*] [ports smp_data*]] west \
  [expr { $band_center - 2 * $west_pitch }] [expr { -$west_pitch }]

# Place the east pins, hit bus centered on the band
set hit_upper [lreverse [lrange [ports hit_data*] 32 63]]
set hit_lower [lreverse [lrange [ports hit_data*] 0 31]]
set east_pins [concat $hit_upper hit_valid hit_ready $hit_lower [lreverse [ports scan_out*]]]
place_pin_list $east_pins east [expr { $band_center + ([llength $hit_upper] + 0.5) * $east_pitch }] [expr { -$east_pitch }]

# Place the north pins over the gap of the north row, fab_clk at its center
set gap_west [microns [[[lindex $north 1] getBBox] xMax]]
set gap_east $core_x1
if { [llength $north] > 2 } {
  set gap_east [expr { [microns [[[lindex $north 2] getBBox] xMin]] - $channel }]
}
set gap_center [expr { ($gap_west + $gap_east) / 2 }]
set ahb_read [concat [lreverse [ports ahb_hrdata*]] ahb_hresp ahb_hreadyout]
set ahb_write [concat fab_rst_n ahb_hsel ahb_hready [ports ahb_htrans*] ahb_hwrite \
                 [ports ahb_hsize*] [ports ahb_haddr*] [ports ahb_hwdata*]]
place_pin_list [concat $ahb_read fab_clk $ahb_write] north \
  [expr { $gap_center - [llength $ahb_read] * $north_pitch }] $north_pitch

# Refuse a port left unplaced
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  puts "floorplan: FAIL ports without a place: $unplaced"
  exit 1
}
puts "floorplan: [llength [$block getBTerms]] pins placed"
