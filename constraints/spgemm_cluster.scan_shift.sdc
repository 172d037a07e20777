create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# core ports
set core_inputs [get_ports {rst_n desc_valid desc_data[*] cpl_ready scan_en test_mode scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]
set core_outputs [get_ports {desc_ready cpl_valid cpl_data[*] scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]
set_input_delay {*}$core -max 4000 [concat $core_inputs [get_ports -filter "direction == input" m_axi_*]]
set_input_delay {*}$core -min 0 [concat $core_inputs [get_ports -filter "direction == input" m_axi_*]]
set_output_delay {*}$core -max 4000 [concat $core_outputs [get_ports -filter "direction == output" m_axi_*]]
set_output_delay {*}$core -min 0 [concat $core_outputs [get_ports -filter "direction == output" m_axi_*]]

# APB ports and the APB chain
set apb_inputs [get_ports {presetn paddr[*] psel penable pwrite pwdata[*] scan_in[11]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_out[11]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
