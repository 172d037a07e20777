create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets
set cycle [expr {1111 - 35}]
set clock_to_output 70
set register_setup 30
set fast_clock_to_output 25
set wire [expr {$cycle - $clock_to_output - $register_setup}]
set top_wire [expr {round(0.6 * $wire)}]
set input_budget [expr {$clock_to_output + $top_wire}]
set output_budget [expr {$top_wire + $register_setup}]
set reset_wire [expr {round(0.25 * $wire)}]
set reset_budget [expr {$clock_to_output + $reset_wire}]

set inputs [get_ports {scan_in[*] task_valid task_data[*] creq_slot cret_* wb_ready}]
set outputs [get_ports {scan_out[*] task_ready creq_valid creq_op[*] creq_line[*] creq_code[*] wb_valid wb_header wb_data[*]}]

source /opt/signoff/sdc.tcl
set inside [at_mean_arrival clk]

# task, lookup, answer and write-back ports
set_input_delay {*}$inside -max $input_budget $inputs
set_input_delay {*}$inside -min $fast_clock_to_output $inputs
set_output_delay {*}$inside -max $output_budget $outputs
set_output_delay {*}$inside -min 0 $outputs

# synchronized reset, which fans out to every register here
set_input_delay {*}$inside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$inside -min $fast_clock_to_output [get_ports rst_n]

# scan controls
set_input_delay {*}$inside -max $input_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$inside -min $fast_clock_to_output [get_ports {scan_en test_mode}]
