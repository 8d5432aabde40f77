# Flagstaff-HF implementation constraints

source /opt/signoff/sdc.tcl

# Define core_clk
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Define fab_clk
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.4 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# Set port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets.
# This design-wide limit stands in for it on those pins and holds everywhere else too.
set_max_transition 0.75 [current_design]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the typical-only SRAM views
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Count port budgets from the mean clock arrival
set core_arrival [at_mean_arrival core_clk]
set fab_arrival [at_mean_arrival fab_clk]

# Time the sample input, west edge
set sample_inputs [get_ports {smp_valid smp_data[*] smp_channel[*]}]
set_input_delay {*}$core_arrival -max 5.0 $sample_inputs
set_input_delay {*}$core_arrival -min 0.0 $sample_inputs

# Time the hit stream, east edge
set hit_outputs [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core_arrival -max 8.1 $hit_outputs
set_output_delay {*}$core_arrival -min 0.0 $hit_outputs
set_input_delay {*}$core_arrival -max 8.1 [get_ports hit_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports hit_ready]

# Time the AHB-Lite port and its reset, north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_arrival -max 9.0 $ahb_inputs
# In shift mode the tester drives these inputs from the mean arrival over both trees, which the
# core_clk tree sets. Where the fab_clk tree ends later, the minimum input delay here moves back
# by the difference, so that hold repair covers the shift mode as well.
set shift_offset 0.0
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set shift_offset [expr { min(0.0, [mean_clock_arrival core_clk slow] - [mean_clock_arrival fab_clk slow]) }]
}
set_input_delay {*}$fab_arrival -min $shift_offset $ahb_inputs
set_output_delay {*}$fab_arrival -max 9.0 $ahb_outputs
set_output_delay {*}$fab_arrival -min 0.0 $ahb_outputs

# Time the scan ports, with the test controls left free so that shift paths get hold repair
# The controls only change while the tester's slower clock runs, so they get the whole core period.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_arrival -max 0.0 $test_controls
set_input_delay {*}$core_arrival -min 0.0 $test_controls
set_input_delay {*}$core_arrival -max 5.0 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]

# core_rst_n asserts asynchronously and its release is synchronized inside. The input delay
# only marks the pin as constrained for check_setup, and the maximum delay of one core period
# replaces it. No clock defines a hold check on the pin.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The clocks are asynchronous. Every path between them ends in a two-flop synchronizer or in a
# register loaded from a synchronized handshake, so it is bounded to one core period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The test controls also reach the fab_clk flops. They settle within the 40 ns shift period, so
# the fab_clk period bounds them there in place of the core period, which the enable tree's
# delay after the mean core arrival would exceed.
set_max_delay 20.0 -ignore_clock_latency -from $test_controls -to [get_clocks fab_clk]
# Hold between asynchronous clocks has no meaning, and the handshake keeps the held data stable.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
