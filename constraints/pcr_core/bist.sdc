# MODE
# bist_mode was sampled high at reset, so clk_core also clocks the slot-metric logic.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_clock_reset/u_sm_clk_mux/u_cell/S]

source [file dirname [info script]]/mission.sdc

# SLOT-METRIC PORT
# The port is held low for the whole run, so its outputs only get a bound.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {sm_clk sm_valid sm_data*}]
set_false_path -hold -to [get_ports {sm_clk sm_valid sm_data*}]

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
