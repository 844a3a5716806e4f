set shift_period 40.0

# clocks
create_clock -name clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]

# axi_clk keeps its chip-level offset of 0 to 0.6 ns after clk in shift too; a divider left
# running gives it 80 ns, which this timing covers
create_clock -name axi_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports axi_clk]
set_clock_latency -source -early 0.0 [get_clocks axi_clk]
set_clock_latency -source -late 0.6 [get_clocks axi_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# shift mode holds the scan enable active, which selects every chain and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ports
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_resetn}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set clk_inputs [get_ports -filter "direction == input" {west_* east_* rst_n scan_en scan_in[*]}]
set clk_outputs [get_ports -filter "direction == output" {west_* east_* scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# every port at half the shift period
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$shift_period / 2}] $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max [expr {$shift_period / 2}] $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max [expr {$shift_period / 2}] $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max [expr {$shift_period / 2}] $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
