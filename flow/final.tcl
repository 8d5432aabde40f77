# Final database and hand-off views

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routed.tcl]

set results [file dirname $::env(OUT_ODB)]
set base [file rootname $::env(OUT_ODB)]
set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules(slow) $rcx_dir/rules.openrcx.sky130A.max.calibre
set rcx_rules(typical) $rcx_dir/rules.openrcx.sky130A.nom.calibre
set rcx_rules(fast) $rcx_dir/rules.openrcx.sky130A.min.calibre

proc fail { message } {
  puts "final: FAIL $message"
  exit 1
}

# Timing model of one corner, in a session of its own
# With several corners loaded, a model takes the slow corner's clock-to-output at the fast one
# too, which would hide hold misses at the chip level. The SDC leaves out set_driving_cell,
# which would otherwise be counted into every arc from a port. It leaves out set_load too:
# the output nets' parasitics are reduced with the load in place, and the model's load
# tables would then add it a second time to every clock-to-output arc.
if { [info exists ::env(MODEL_CORNER)] } {
  set corner $::env(MODEL_CORNER)
  set name [dict get $corner_names $corner]
  read_liberty $approved_dir/sky130_fd_sc_hd__$name.lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_db $::env(OUT_ODB)
  read_spef $base.$name.spef
  set model_sdc $results/6_final_model.sdc
  set in [open $flow_root/constraints/func.sdc]
  set out [open $model_sdc w]
  foreach line [split [read $in] "\n"] {
    if { ![regexp {^(set_driving_cell|set_load)\M} [string trim $line]] } {
      puts $out $line
    }
  }
  close $in
  close $out
  read_sdc $model_sdc
  write_timing_model -library_name ${design_name}_$name -cell_name $design_name $base.$name.lib
  puts "final: wrote $base.$name.lib"
  exit 0
}

read_libraries
puts "final: reading $::env(IN_ODB)"
read_db $::env(IN_ODB)

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $::env(OUT_ODB)
write_def $base.def
write_verilog $base.v
write_abstract_lef -bloat_occupied_layers $base.lef

# Drop the met5 obstruction from the abstract
# The bloat covers every layer that holds a shape, met5 too, where the chip's straps must cross
# the block. The block's only met5 is the strap segments over the SRAMs, which stay as pins.
set in [open $base.lef]
set lines [split [read $in] "\n"]
close $in
set kept {}
set obstruction 0
set dropping 0
foreach line $lines {
  set text [string trim $line]
  if { $text == "OBS" } {
    set obstruction 1
  } elseif { $obstruction && $text == "END" } {
    set obstruction 0
    set dropping 0
  } elseif { $obstruction && [regexp {^LAYER (\S+) ;} $text -> layer] } {
    set dropping [expr { $layer == "met5" }]
  }
  if { !$dropping } {
    lappend kept $line
  }
}
set out [open $base.lef w]
puts -nonewline $out [join $kept "\n"]
close $out

# Copy the SDC of each mode for the routed block
# A fresh session would leave the clocks ideal, so each copy first declares the tree built, as the
# sign-off timing does, and its port budgets then count from the mean clock arrival.
foreach mode {func shift} {
  set in [open $flow_root/constraints/$mode.sdc]
  set body [read $in]
  close $in
  set out [open $base.$mode.sdc w]
  puts $out "# Copy of constraints/$mode.sdc for the routed block, written by flow/final.tcl"
  puts $out "set ::clock_tree_built 1"
  puts -nonewline $out $body
  close $out
}
puts "final: wrote $::env(OUT_ODB), $base.def, $base.v, $base.lef and the SDC copies"

# Extract each corner with the kit's rules
define_process_corner -ext_model_index 0 X
dict for {corner name} $corner_names {
  extract_parasitics -ext_model_file $rcx_rules($corner)
  file delete $base.$name.spef
  write_spef $base.$name.spef
  if { ![file exists $base.$name.spef] } {
    fail "no parasitics extracted at $name"
  }
  puts "final: wrote $base.$name.spef"
}

# Time the extracted layout at the slow and fast corners
read_spef -corner slow $base.ss_100C_1v60.spef
read_spef -corner fast $base.ff_n40C_1v95.spef
read_constraints
report_routed 6_final " parasitics extracted"

# Write a timing model of each corner
dict for {corner name} $corner_names {
  set ::env(MODEL_CORNER) $corner
  if { [catch { exec openroad -no_init -no_splash -threads 8 -exit [info script] >@ stdout 2>@ stderr } message] } {
    fail "timing model of $name: $message"
  }
  unset ::env(MODEL_CORNER)
}

# Stream the GDS with KLayout from the DEF
# The technology file names its LEFs relative to the DEF's folder, or the stream loses its vias.
set template [open $platform_dir/sky130hd.lyt]
set lyt [read $template]
close $template
set lef_entries ""
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  set relative [exec realpath --relative-to=$results $lef]
  append lef_entries "<lef-files>$relative</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $lyt $lef_entries lyt
set out [open $results/6_final.lyt w]
puts -nonewline $out $lyt
close $out
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set layouts [list $kit/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach macro $sram_macros {
  lappend layouts $kit/sky130_sram_macros/gds/$macro.gds
}
if { [catch { exec klayout -zz -rd design_name=$design_name -rd in_def=$base.def \
                -rd in_files=[join $layouts " "] -rd seal_file= -rd out_file=$base.gds \
                -rd tech_file=$results/6_final.lyt -rd layer_map= \
                -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr } message] } {
  fail "GDS stream: $message"
}
puts "final: wrote $base.gds"
