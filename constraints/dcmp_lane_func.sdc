# clock
create_clock -name clk -period 1066.667 [get_ports clk]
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
# scan_en is held low in functional mode, so the scan muxes pass functional data only
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set port_load 3.0
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl
set boundary [at_mean_arrival clk]

# port budgets in ps, outside share and what is left inside the lane after 32 ps of uncertainty
#   ports                      direction  outside  inside  outside path
#   stg_ tbl_ mb_ out_         in         780      254.7   top register and spine wire
#   stg_ mb_ dict_req_ out_    out        700      334.7   spine wire and top register
#   dict_rsp_ scan_in          in         800      234.7   one top register or port for all four lanes
#   win_rd_                    out        850      184.7   bay address mux to the window SRAM pins
#   win_rsp_                   in         880      154.7   window SRAM output and SEC-DED corrector
#   rst                        in         500      534.7   top reset register, with the fan-out tree inside
set registered_in [get_ports -filter "direction == input" {stg_* tbl_* mb_* out_*}]
set registered_out [get_ports -filter "direction == output" {stg_* mb_* dict_* out_*}]

# registered buses
# the spine to the farthest lane takes up to 756 ps into the lane at SS on the routed top, while a
# registered input needs only its port register and wire inside, so inputs get 80 ps more outside
set_input_delay {*}$boundary -max 780 $registered_in
set_input_delay {*}$boundary -min 0 $registered_in
set_output_delay {*}$boundary -max 700 $registered_out
set_output_delay {*}$boundary -min 0 $registered_out

# the dictionary response leaves one top register for all four lanes, so the farthest lane's
# wire takes 100 ps more of the period
set_input_delay {*}$boundary -max 800 [get_ports dict_rsp_*]
set_input_delay {*}$boundary -min 0 [get_ports dict_rsp_*]

# window port
set_output_delay {*}$boundary -max 850 [get_ports win_rd_*]
set_output_delay {*}$boundary -min 0 [get_ports win_rd_*]
# the SEC-DED corrector and the bay's clock, up to 40 ps after the lane's, leave the pair 866 ps
# outside on the routed top
set_input_delay {*}$boundary -max 880 [get_ports win_rsp_*]
# the read data come straight from a window SRAM's output, whose clock-to-output is 218 ps in its
# only view, so 100 ps is a floor with margin. A floor of 0 made hold repair put buffers on these
# inputs that then took their setup slack. The valid and error bits leave the bay's read register,
# whose clock-to-output at FF is 35.1 ps at the least on the routed top, so their floor is 30 ps.
# Flat timing at FF checks the real paths
set_input_delay {*}$boundary -min 100 [get_ports win_rsp_data*]
set_input_delay {*}$boundary -min 30 [get_ports {win_rsp_valid win_rsp_err}]

# reset
set_input_delay {*}$boundary -max 500 [get_ports rst]
set_input_delay {*}$boundary -min 0 [get_ports rst]

# scan
# scan_in is timed like the registered buses, because a false path from it would leave the first
# register of every chain as an unconstrained endpoint. It comes from a top port that already
# takes 300 ps outside the die, so it has the dictionary response's share
set_input_delay {*}$boundary -max 800 [get_ports scan_in*]
set_input_delay {*}$boundary -min 0 [get_ports scan_in*]
set_output_delay {*}$boundary -max 700 [get_ports scan_out*]
set_output_delay {*}$boundary -min 0 [get_ports scan_out*]
# the chain ends carry no data in functional mode while scan_en is low
set_false_path -to [get_ports scan_out*]
