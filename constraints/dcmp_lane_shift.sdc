# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the table SRAM has a typical view only, so it takes twice the margin of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# mode
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set port_load 3.0
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl
set boundary [at_mean_arrival clk]

# every port takes a fifth of the shift period outside the lane
set shift_inputs [all_inputs -no_clocks]
set shift_outputs [all_outputs]
set_input_delay {*}$boundary -max 2000 $shift_inputs
set_input_delay {*}$boundary -min 0 $shift_inputs
# the read data come straight from a window SRAM's output in this mode too (see the func SDC)
set_input_delay {*}$boundary -min 100 [get_ports win_rsp_data*]
set_input_delay {*}$boundary -min 30 [get_ports {win_rsp_valid win_rsp_err}]
set_output_delay {*}$boundary -max 2000 $shift_outputs
set_output_delay {*}$boundary -min 0 $shift_outputs
