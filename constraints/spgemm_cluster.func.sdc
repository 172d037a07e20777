create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan controls and the scan inputs low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# AXI4 master on the south edge
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 500 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# descriptors and completions on the east edge
set job_inputs [get_ports {desc_valid desc_data[*] cpl_ready}]
set job_outputs [get_ports {desc_ready cpl_valid cpl_data[*]}]
set_input_delay {*}$core -max 610 $job_inputs
set_input_delay {*}$core -min 0 $job_inputs
set_output_delay {*}$core -max 610 $job_outputs
set_output_delay {*}$core -min 0 $job_outputs

# APB and the interrupt on the west edge
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports on the west edge, idle in this mode
set_input_delay {*}$core -max 4000 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The chain outputs carry no data in this mode, and are observed only while
# scan enable is high.
set_false_path -to [get_ports {scan_out[*]}]

# resets are asserted asynchronously, so each only needs to reach its synchronizer within a core period
# The input delays count from a register's clock pin, so the bound keeps the
# clock latency on both sides: the top's registers are clocked over 1 ns after
# the clock pin once the tree is built, and that latency must not count twice.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 1111 -from [get_ports rst_n] -to [get_cells {u_core_reset.stage* u_axi_port_reset.stage* u_job_port_reset.stage*}]
set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_core_reset.stage* u_axi_port_reset.stage* u_job_port_reset.stage*}]
set_max_delay 1111 -from [get_ports presetn] -to [get_cells u_apb_reset.stage*]
set_false_path -hold -from [get_ports presetn] -to [get_cells u_apb_reset.stage*]

# the configuration request and the event acknowledges enter the core through two-flop synchronizers,
# so each is bounded by one core period and has no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells {u_dispatcher.u_cfg_req_sync.stage1* u_desc_port.u_*.u_sync_ack.stage1*}]
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_dispatcher.u_cfg_req_sync.stage1* u_desc_port.u_*.u_sync_ack.stage1*}]

# The configuration fields change only where the request rises, and presetn leaves them as they
# are, so they are static whenever the core copies them after the synchronized request.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells {u_dispatcher.a_ptr_base* u_dispatcher.a_ent_base* u_dispatcher.b_ptr_base* u_dispatcher.b_ent_base* u_dispatcher.b_rows* u_dispatcher.ncols* u_dispatcher.slice_limit* u_wb_collector.entry_next* u_wb_collector.record_next*}]
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_dispatcher.a_ptr_base* u_dispatcher.a_ent_base* u_dispatcher.b_ptr_base* u_dispatcher.b_ent_base* u_dispatcher.b_rows* u_dispatcher.ncols* u_dispatcher.slice_limit* u_wb_collector.entry_next* u_wb_collector.record_next*}]

# the acknowledge, the pull and the event requests enter the APB side through two-flop synchronizers
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_apb_regs.u_sync_*.stage1*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_apb_regs.u_sync_*.stage1*]
