set clk_period 8.695
set axi_period 17.39

# clocks
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]

# axi_clk is clk divided by two at chip level, so it rises with every second clk edge and reaches
# its pin 0 to 0.6 ns after clk; paths between the clocks are timed as synchronous paths
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]
set_clock_latency -source -early 0.0 [get_clocks axi_clk]
set_clock_latency -source -late 0.6 [get_clocks axi_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# functional mode holds the scan enable, and with it the clock gates' test enable, inactive
set_case_analysis 0 [get_ports scan_en]

# ports
set chain_inputs [get_ports -filter "direction == input" {west_* east_*}]
set chain_outputs [get_ports -filter "direction == output" {west_* east_*}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set clk_inputs [get_ports {rst_n scan_en scan_in[*]}]
set clk_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 $chain_outputs
set_load 0.020 [concat $axi_outputs $clk_outputs]

source /opt/signoff/sdc.tcl

# chains against the abutted neighbour
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.3 $chain_inputs
set_output_delay {*}$outside -max 3.3 $chain_outputs

# the negative minimum puts 0.3 ns of hold margin on each side of an abutted edge, so that
# neighbouring instances tolerate 0.4 ns of skew between their clk pins
set_input_delay {*}$outside -min -0.3 $chain_inputs
set_output_delay {*}$outside -min -0.3 $chain_outputs

# reset and scan
set_input_delay {*}$outside -max [expr {$clk_period / 2}] $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max [expr {$clk_period / 2}] $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# axi4-lite
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 8.7 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 8.7 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
set_input_delay {*}$axi_outside -max [expr {$axi_period / 2}] [get_ports axi_resetn]
set_input_delay {*}$axi_outside -min 0.0 [get_ports axi_resetn]
