# Top constraints, mode shift

set period 40.0
set budget 10.0
set crossing_bound 7.5

# Clocks, both from the tester
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift through the chains with every clock gate open and resets from the ports
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [get_ports {adc_data[*] adc_strobe adc_start trk_ready raw_ready l1a}]
set_load 0.020 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[*]}]

# Port budgets: every port has 10 ns outside, on its own domain's clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Core ports, the scan controls among them
set core_inputs [get_ports {adc_data[*] adc_strobe adc_start trk_ready raw_ready l1a scan_en scan_mode}]
set core_outputs [get_ports {trk_data[*] trk_valid raw_data[*] raw_valid}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# APB ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $budget $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $budget $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan chains 0 to 6 on clk, chain 7 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max $budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max $budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk and pclk
# The chains never mix clocks and the two tester clocks keep no phase, so the
# crossings are bounded as in mission mode and have no hold check.

# Bound the APB side's paths into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Bound the core's paths into the APB side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold into the core, which an asynchronous clock pair cannot meet
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold into the APB side for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# In shift the resets reach every register straight from the ports, and the
# tester holds them still while the chains shift.

# Bound both resets to one core period from the port
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Drop removal, since the tester releases the resets long before shifting
set_false_path -hold -from [get_ports {rst_n presetn}]
