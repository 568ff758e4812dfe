# clocks
create_clock -name clk -period 10000 [get_ports clk]
# both clocks shift at 100 MHz with their rising edges aligned, so crossings are timed as synchronous paths
create_clock -name lite_clk -period 10000 [get_ports lite_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the staging and window SRAMs have typical views only, so they take twice the margin of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]

# mode
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set port_load 3.0
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set lite_edge [at_mean_arrival lite_clk]

# every port takes a fifth of the shift period outside the block. chain 3 and the register block
# shift on lite_clk, everything else on clk
set core_in [get_ports -filter "direction == input" {s_axis_* m_axis_* dict_* scan_en}]
set core_out [get_ports -filter "direction == output" {s_axis_* m_axis_* dict_*}]
set lite_in [get_ports -filter "direction == input" s_axil_*]
set lite_out [get_ports -filter "direction == output" s_axil_*]
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain == 3} {
    lappend lite_in {*}[get_ports "scan_in\[$chain\]"]
    lappend lite_out {*}[get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_out {*}[get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core_edge -max 2000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 2000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
set_input_delay {*}$lite_edge -max 2000 $lite_in
set_input_delay {*}$lite_edge -min 0 $lite_in
set_output_delay {*}$lite_edge -max 2000 $lite_out
set_output_delay {*}$lite_edge -min 0 $lite_out

# resets
# rst_n is asynchronous and reaches only its synchronizer, so a delay limit bounds its wire
# and no hold check applies
set_max_delay -ignore_clock_latency 1066.667 -from [get_ports rst_n]
# no hold check on the asynchronous rst_n, as above
set_false_path -hold -from [get_ports rst_n]
# lite_rst_n is asynchronous and reaches only its synchronizer, so a delay limit bounds its
# wire and no hold check applies
set_max_delay -ignore_clock_latency 2133.333 -from [get_ports lite_rst_n]
# no hold check on the asynchronous lite_rst_n, as above
set_false_path -hold -from [get_ports lite_rst_n]
