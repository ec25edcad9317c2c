# Pungwe-NNE top level, functional mode

# clk
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# fabric_clk
create_clock -name fabric_clk -period 2352 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks fabric_clk]
set_clock_uncertainty -hold 5 [get_clocks fabric_clk]

# crossings
# The clocks are asynchronous, and every path between them ends in a two-flop synchronizer or at a
# FIFO word held until its Gray-coded pointer has been synchronized. Bound each path to one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]
# As above, from the fabric side into the core.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]
# A hold check between asynchronous clocks has no meaning, so it is dropped on the bounded crossings.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
# As above, from the fabric side into the core.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]

# mode
# Hold scan shift off in functional mode.
set_case_analysis 0 [get_ports scan_enable]
# Keep the reset synchronizers in the path in functional mode.
set_case_analysis 0 [get_ports test_mode]

# electrical limits
set_load 5 [all_outputs]
set_max_transition 150 [current_design]
set_max_transition 80 -clock_path [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the likelihood table by 10%, because its only timing view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# resets
# Both resets are asynchronous and enter through two-flop synchronizers in each clock, so they are bounded like the crossings.
# fabric_rst_n also reaches the AHB slave's clear, which the same bound times.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n fabric_rst_n}]
# The synchronizers' first stages need no hold check from an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fabric_clk]

# resets
# The reset pins get a zero input delay only so that their paths are timed against the bound above.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]

# points
set_input_delay {*}$core -max 470 [get_ports {point_valid point_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {point_valid point_data[*]}]
set_output_delay {*}$core -max 470 [get_ports point_ready]
set_output_delay {*}$core -min 0 [get_ports point_ready]

# scores
set_output_delay {*}$core -max 530 [get_ports {score_valid score_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {score_valid score_data[*]}]
set_input_delay {*}$core -max 530 [get_ports score_ready]
set_input_delay {*}$core -min 0 [get_ports score_ready]

# map fill
set_input_delay {*}$fabric -max 1200 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_output_delay {*}$fabric -max 1200 [get_ports fill_stall]
set_output_delay {*}$fabric -min 0 [get_ports fill_stall]

# AHB-Lite
set_input_delay {*}$fabric -max 1200 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwrite ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwrite ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 1200 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# scan chains
# Chain 11 runs through the fabric_clk flops, every other chain through clk flops.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 470 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max 470 $core_chain_outs
set_output_delay {*}$core -min 0 $core_chain_outs
set_input_delay {*}$fabric -max 1200 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max 1200 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[11]}]
# In func mode the chain inputs reach only the scan flops' SI pins, which scan_enable, held at 0 above,
# leaves unselected, so no register takes a value from scan_in in this mode. Sign-off's rtl check proves
# the netlist equal to the RTL, which has no scan path, with scan_enable held at 0. Shift mode times these
# paths at its own period, and their hold checks stay here. Flat timing of route-4 read -41.9 ps on
# scan_in[6] to tile 3's fill_addr_q[10]/SI in func mode, a path that func mode never uses.
set_false_path -setup -from [get_ports {scan_in[*]}]
