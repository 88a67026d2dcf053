# Tile constraints, mode shift

set period 40.0

# Core clock, from the tester
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift through the chains with every clock gate open
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Drive clk only outside the view writer, which would count the driver into every arc
if {![info exists ::tkl_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

# Port budgets
# In shift every port has 10 ns outside the tile, as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 10.0

# West samples and control
set west_inputs [get_ports {rst_n tile_index[*] smp_data[*] smp_strobe smp_start}]
set_input_delay {*}$outside -max $budget $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# Configuration bus
set cfg_inputs [get_ports {cfg_write cfg_read cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $budget $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max $budget [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*]}]

# East results
set east_outputs [get_ports {tile_trk_data[*] tile_trk_valid[*] tile_done}]
set_output_delay {*}$outside -max $budget $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
