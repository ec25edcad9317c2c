# Search tile, functional mode

# clk
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# mode
# Hold scan shift off in functional mode.
set_case_analysis 0 [get_ports scan_enable]
# Hold the reset register in the path in functional mode.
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

# Derate the SRAMs by 10%, because their only timing view is typical.
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port budgets
# Every port is registered inside, and the path between pin and register gets 0.2 of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_delay 941
# An input driven by a register of the top holds for 25 ps after the mean clock arrival, since
# those registers' clock-to-output at the fast corner is at least 29 ps. The reset pin is driven by
# the top's reset synchronizer, whose second stage releases it at its clock-to-output; its assertion
# is asynchronous and bounded by the top's reset constraints, which check no hold.
set input_hold_delay 25
# The top wires the scan inputs straight from its own pins, whose minimum input delay
# is 0 at the mean clock arrival, so these inputs are held for no time at all.
set pin_hold_delay 0

# reset and scan
set_input_delay {*}$outside -max $port_delay [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -min $input_hold_delay [get_ports rst_n]
set_input_delay {*}$outside -min $pin_hold_delay [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# query link
set_input_delay {*}$outside -max $port_delay [get_ports {query_valid query_data[*]}]
set_input_delay {*}$outside -min $input_hold_delay [get_ports {query_valid query_data[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports query_credit]
set_output_delay {*}$outside -min 0 [get_ports query_credit]

# result link
set_output_delay {*}$outside -max $port_delay [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid result_data[*]}]
set_input_delay {*}$outside -max $port_delay [get_ports result_credit]
set_input_delay {*}$outside -min $input_hold_delay [get_ports result_credit]

# fill link
set_input_delay {*}$outside -max $port_delay [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$outside -min $input_hold_delay [get_ports {fill_valid fill_addr[*] fill_data[*]}]
