source /opt/signoff/sdc.tcl

# CLOCKS
# In test mode every domain clock is replaced by clk_core, the 25 MHz test clock.
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# ELECTRICAL
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Every input comes through a pad, which sees the board's 1.0 ns edges.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 1.0 -input_transition_fall 1.0 [all_inputs]
set_load 0.05 [all_outputs]                      ;# output pad c2p and the chip's wire

# SLOT-METRIC CLOCK
# In test mode sm_clk carries clk_core through the forwarded-clock mux, and no tester strobes it, so
# it is a clock at its port as in func, not a strobed output.
set forward_mux u_metric_tx/u_ddr_out/u_clock_mux
create_generated_clock -name sm_clk_forward -combinational -source [get_pins $forward_mux/S] \
  -master_clock clk_core [get_pins $forward_mux/X]
create_generated_clock -name sm_clk -source [get_pins $forward_mux/X] -master_clock sm_clk_forward \
  -divide_by 1 [get_ports sm_clk]

# PORTS
# Scan data, scan enable and every other pin the tester drives or strobes get 25% of the period. The
# tester's edges stand at the chip's clk_core pin, so they count from the port, not from the mean
# arrival at the registers, and the chain heads' 2.6 ns of latency must be met as hold here.
set outside {-clock clk_core}
set strobed [get_ports -filter "name != sm_clk" [all_outputs]]
set_input_delay {*}$outside -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10.0 $strobed
set_output_delay {*}$outside -min 0.0 $strobed

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
