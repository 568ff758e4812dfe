# lane port budgets, for repair only
# the flat clock leaves most lane ports more room than their outside share in the plan's budget
# table, so repair would stop short of the budgets where a lane stands far from its top registers.
# Each group's paths through the lane pins are held to the period less the most by which any of
# the group's pins had more flat setup slack than budget margin in run checks-3, plus 20 ps. Sign-off
# and the project's checks time the functional constraints without this file
set budget_period 1066.667

proc lane_pins {direction patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet -filter "direction == $direction" u_lane*/$pattern]
  }
  return $pins
}

set_max_delay [expr {$budget_period - 175}] -through [lane_pins input {stg_* tbl_* mb_* out_*}]
set_max_delay [expr {$budget_period - 175}] -through [lane_pins output {stg_* mb_* dict_req_* out_*}]
set_max_delay [expr {$budget_period - 130}] -through [lane_pins input {dict_rsp_* scan_in*}]
set_max_delay [expr {$budget_period - 70}] -through [lane_pins output {win_rd_*}]
set_max_delay [expr {$budget_period - 95}] -through [lane_pins input {win_rsp_*}]
set_max_delay [expr {$budget_period - 120}] -through [lane_pins input {rst}]
