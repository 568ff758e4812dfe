# clocks
create_clock -name clk -period 1066.667 [get_ports clk]
# lite_clk is clk divided by two outside the block with its rising edges aligned, so both
# clocks stay in one group and every crossing is timed as a synchronous path
create_clock -name lite_clk -period 2133.333 [get_ports lite_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# the chip may leave up to 100 ps of skew between the two clocks at the ports, either way, so the
# paths between the domains carry it on top of the common margin
set_clock_uncertainty -setup 132 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -setup 132 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 108 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 108 -from [get_clocks lite_clk] -to [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the staging and window SRAMs have typical views only, so they take twice the margin of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]

# mode
# scan_en is held low in functional mode, so the scan muxes pass functional data only
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set port_load 3.0
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set lite_edge [at_mean_arrival lite_clk]

# axi4-stream
set stream_in [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set stream_out [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay {*}$core_edge -max 535 $stream_in
set_input_delay {*}$core_edge -min 0 $stream_in
set_output_delay {*}$core_edge -max 535 $stream_out
set_output_delay {*}$core_edge -min 0 $stream_out

# dictionary port
set dict_in [get_ports -filter "direction == input" dict_*]
set dict_out [get_ports -filter "direction == output" dict_*]
set_input_delay {*}$core_edge -max 430 $dict_in
set_input_delay {*}$core_edge -min 0 $dict_in
set_output_delay {*}$core_edge -max 430 $dict_out
set_output_delay {*}$core_edge -min 0 $dict_out

# axi4-lite
set lite_in [get_ports -filter "direction == input" s_axil_*]
set lite_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$lite_edge -max 960 $lite_in
set_input_delay {*}$lite_edge -min 0 $lite_in
set_output_delay {*}$lite_edge -max 960 $lite_out
set_output_delay {*}$lite_edge -min 0 $lite_out

# resets
# rst_n is asynchronous and reaches only its synchronizer, so a delay limit of one clk period
# bounds its wire and no hold check applies
set_max_delay -ignore_clock_latency 1066.667 -from [get_ports rst_n]
# no hold check on the asynchronous rst_n, as above
set_false_path -hold -from [get_ports rst_n]
# lite_rst_n is asynchronous and reaches only its synchronizer, so a delay limit of one lite_clk
# period bounds its wire and no hold check applies
set_max_delay -ignore_clock_latency 2133.333 -from [get_ports lite_rst_n]
# no hold check on the asynchronous lite_rst_n, as above
set_false_path -hold -from [get_ports lite_rst_n]

# scan
# scan_in carries no data while scan_en is low, but a false path from it would leave the first
# register of every chain an unconstrained endpoint, so it gets a nominal 300 ps budget that the
# chain heads inside the lanes meet (chain 3 runs on lite_clk)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain != 3} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core_edge -max 300 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 535 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$lite_edge -max 300 [get_ports {scan_in[3]}]
set_input_delay {*}$lite_edge -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$lite_edge -max 960 [get_ports {scan_out[3]}]
set_output_delay {*}$lite_edge -min 0 [get_ports {scan_out[3]}]
# the chain ends carry no data in functional mode while scan_en is low
set_false_path -to [get_ports scan_out*]
