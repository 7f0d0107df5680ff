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

# EVENT AND SLOT-METRIC PORTS BEHIND THE PADS
# Sign-off (SIGNOFF_ROLE) moves the tester's 10.0 ns at the chip's pins to this block's pins through the
# clk_core pad, which falls about 1.2 ns later than it rises at slow, the event input pads, and the
# slot-metric output pads into the tester's 10 pF. Values {data_edge max min} in ns against the rising
# clk_core edge at this block's pin, the worst over the buses, with the 5% derate, written by
# scripts/port_budgets/derive.py from flat timing of the routed chip and block of route-10. No -min is
# above the 0.0 ns that the tester's window at the pins gives (the outputs keep that -min), which asks
# more hold than the pads leave. The flow repairs test-mode hold against the tester at the pins above.
set test_input_budget [dict create \
  slow    {rise 10.038 -0.017 fall 11.290 1.085} \
  typical {rise 10.016 -0.016 fall 11.092 0.943} \
  fast    {rise 10.009 -0.010 fall 10.946 0.834}]
set test_output_budget [dict create \
  slow    {rise 15.824 4.141 fall 15.585 3.928} \
  typical {rise 13.848 2.513 fall 13.492 2.194} \
  fast    {rise 12.888 1.763 fall 12.538 1.447}]
if {[info exists ::SIGNOFF_ROLE] && [dict exists $test_input_budget $::SIGNOFF_ROLE]} {
  set event_inputs [get_ports {ev0_valid ev0_data* ev1_valid ev1_data*}]
  set metric_outputs [get_ports {sm_valid sm_data*}]
  foreach {data_edge max min} [dict get $test_input_budget $::SIGNOFF_ROLE] {
    set_input_delay {*}$outside -$data_edge -max $max $event_inputs
    set_input_delay {*}$outside -$data_edge -min [expr {min($min, 0.0)}] $event_inputs
  }
  foreach {data_edge max min} [dict get $test_output_budget $::SIGNOFF_ROLE] {
    set_output_delay {*}$outside -$data_edge -max $max $metric_outputs
  }
}

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
