# Flagstaff-HF scan shift mode

source /opt/signoff/sdc.tcl

# Define the tester clock on both clock ports
create_clock -name shift_clk -period 40.0 [get_ports {core_clk fab_clk}]
set_clock_uncertainty -setup 0.4 [get_clocks shift_clk]
set_clock_uncertainty -hold 0.05 [get_clocks shift_clk]

# Hold scan_en high, so that every scan flop and clock gate takes its test input
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, so that the core_rst_n pin drives the core reset past its synchronizer
set_case_analysis 1 [get_ports scan_mode]

# Set port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Limit slew, SRAM pins included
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
set shift_arrival [at_mean_arrival shift_clk]

# Time the scan chain ports
set_input_delay {*}$shift_arrival -max 10.0 [get_ports scan_in*]
set_input_delay {*}$shift_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift_arrival -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift_arrival -min 0.0 [get_ports scan_out*]

# Time the functional ports, which the tester holds, with the scan port budget
set functional_inputs [get_ports {smp_valid smp_data[*] smp_channel[*] hit_ready fab_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {hit_valid hit_data[*] ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$shift_arrival -max 10.0 $functional_inputs
set_input_delay {*}$shift_arrival -min 0.0 $functional_inputs
set_output_delay {*}$shift_arrival -max 10.0 $functional_outputs
set_output_delay {*}$shift_arrival -min 0.0 $functional_outputs

# core_rst_n is asynchronous and, with scan_mode set, reaches every core register directly.
# The input delay only marks the pin as constrained for check_setup, and the maximum delay of
# the functional mode replaces it. No clock defines a hold check on the pin.
set_input_delay 0.0 -clock shift_clk [get_ports core_rst_n]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Find the flops of each clock tree, leaving out lockup latches
# Only register clock pins start a path, so the trees' antenna diodes are left out of the lists.
set fab_clock_pins [get_pins -of_objects [get_cells -of_objects [get_fanout -from [get_ports fab_clk] -flat -endpoints_only]] -filter "is_register_clock == 1"]
set core_flops [get_cells -of_objects [get_fanout -from [get_ports core_clk] -flat -endpoints_only] -filter "ref_name !~ sky130_fd_sc_hd__dl*"]

# While shifting, every scan flop takes its scan input, so a path from the fab_clk tree into the
# D pin of a core flop carries nothing. The two trees are not balanced against each other, so the
# hold of these paths is not checked. The chain's own step between the trees stays timed.
# scripts/check_floorplan.tcl proves the premise on the stitched database: every scan flop's SCE
# pin sees scan_en through buffers alone.
set_false_path -hold -from $fab_clock_pins -to [get_pins -of_objects $core_flops -filter "name == D"]

# The same holds the other way, from the core_clk tree into the D pin of a fab_clk flop, where
# the AHB read data enter the bus side.
set core_clock_pins [get_pins -of_objects [get_cells -of_objects [get_fanout -from [get_ports core_clk] -flat -endpoints_only]] -filter "is_register_clock == 1"]
set fab_flops [get_cells -of_objects $fab_clock_pins -filter "ref_name !~ sky130_fd_sc_hd__dl*"]
set_false_path -hold -from $core_clock_pins -to [get_pins -of_objects $fab_flops -filter "name == D"]
