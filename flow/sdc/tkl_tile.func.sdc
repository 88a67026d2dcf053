# Tile constraints, mode func

set period 7.5

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan off in mission mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Drive clk only outside the view writer, which would count the driver into every arc
if {![info exists ::tkl_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

# Port budgets
# Every tile port meets a top register in the feeder strip, the SRAM channel or
# the logic column. Inputs arrive at 40% of the period and outputs are
# required by 60%, which leaves the top 40% of the period for its own wire and
# clock-to-output on either side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set arrival [expr {0.4 * $period}]
set required [expr {0.4 * $period}]

# West samples and control
set west_inputs [get_ports {rst_n tile_index[*] smp_data[*] smp_strobe smp_start}]
set_input_delay {*}$outside -max $arrival $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# Configuration bus
set cfg_inputs [get_ports {cfg_write cfg_read cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $arrival $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max $required [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*]}]

# East results
set east_outputs [get_ports {tile_trk_data[*] tile_trk_valid[*] tile_done}]
set_output_delay {*}$outside -max $required $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Scan chains
set_input_delay {*}$outside -max $arrival [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $required [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
