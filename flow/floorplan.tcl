# Floorplan stage
source [file join [file dirname [info script]] common.tcl]
load_netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cells, and what scan replacement will add
# Each flop is counted at the area of its approved scan twin, which has drive 2 or more.
proc scan_twin_area { master_name } {
  global db dbu
  if { ![regexp {^(.*__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix base drive] } {
    return {}
  }
  foreach twin_drive [list [expr { max($drive, 2) }] 4] {
    set twin [$db findMaster ${prefix}s${base}_$twin_drive]
    if { $twin != "NULL" } {
      return [expr { double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu) }]
    }
  }
  return {}
}

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
set flops_without_twin 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { ![regexp {__e?df[a-z]+_[0-9]+$} [$master getName]] } {
    continue
  }
  incr flops
  set twin_area [scan_twin_area [$master getName]]
  if { $twin_area == {} } {
    incr flops_without_twin
  } else {
    set scan_growth [expr { $scan_growth + $twin_area - $area }]
  }
}
puts [format "floorplan: cells %.0f um2, %d flops adding %.0f um2 at scan replacement, macros %.0f um2" \
        $cell_area $flops $scan_growth $macro_area]
if { $flops_without_twin > 0 } {
  puts "floorplan: $flops_without_twin flops have no approved scan twin and are counted as they are"
}

# Size the core for the starting utilization
# Taps stand 13.8 um apart in every other row, so they take 0.46 / 27.6 of the row area.
# Rows under the macros and their keep-outs carry no taps.
set utilization 0.45
set halo 10.0
set site_width 0.46
set row_height 2.72
set tap_distance 14
set tap_pitch [expr { floor($tap_distance / $site_width) * $site_width }]
set tap_master [$db findMaster $tap_cell]
set tap_width [expr { double([$tap_master getWidth]) / $dbu }]
set tap_fraction [expr { $tap_width / (2.0 * $tap_pitch) }]
set macro_rowless 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set width [expr { double([$master getWidth]) / $dbu }]
    set height [expr { double([$master getHeight]) / $dbu }]
    set macro_rowless [expr { $macro_rowless + ($width + 2 * $halo) * ($height + 2 * $halo) }]
  }
}
set placed_area [expr { $cell_area + $scan_growth }]
set core_area [expr { ($placed_area + $macro_area - $tap_fraction * $macro_rowless) / ($utilization - $tap_fraction) }]

# Hold the outline fixed at RTL freeze
# The 3:2 die was derived from the frozen netlist's area at the starting utilization. Derived again
# from the one-gate-level RTL, it grew to 2,838.30 x 1,892.20 um in run release_1_0 and missed the
# outline goals, so the figures now stand here and the utilization follows the netlist.
# With a margin m on every side, (1.5 H - 2m)(H - 2m) = core area gave H = (5m + sqrt(m^2 + 6 area)) / 3.
set margin 10.0
set die_height 1891.40
set die_width 2837.10
set derived_height [expr { ceil((5 * $margin + sqrt($margin * $margin + 6 * $core_area)) / 3 / 0.2) * 0.2 }]
puts [format "floorplan: frozen die height %.2f um, %.2f um for 45%% at this netlist" $die_height $derived_height]
set core_x0 [expr { ceil($margin / $site_width) * $site_width }]
set core_y0 [expr { ceil($margin / $row_height) * $row_height }]
set core_x1 [expr { $core_x0 + floor(($die_width - $margin - $core_x0) / $site_width) * $site_width }]
set core_y1 [expr { $core_y0 + floor(($die_height - $margin - $core_y0) / $row_height) * $row_height }]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um for %.0f um2 of cells and taps" \
        $die_width $die_height [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }] \
        [expr { $placed_area + $tap_fraction * ($core_area - $macro_rowless) }]]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# Keep signals on met1 to met4, since met5 belongs to the chip's straps
set_routing_layers -signal met1-met4 -clock met3-met4

# Place the macros, pins and keep-outs
set flow_dir [file dirname [info script]]
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Insert taps, cutting the rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Refuse rows too short for a tap
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] < 14 * $dbu } {
    puts "floorplan: row [$row getName] is [expr { [$box dx] / double($dbu) }] um long"
    incr short_rows
  }
}
if { $short_rows > 0 } {
  puts "floorplan: FAIL $short_rows rows are under 14 um and get no tap"
  exit 1
}

# Build the power grid
source $flow_dir/pdn.tcl

# Check the macros and the supplies, and save
check_macros
check_supplies
puts [format "floorplan: utilization %.2f%% before scan replacement" [core_utilization]]
save_stage 2_floorplan
