# MODE
# Scan is off and bist_mode was sampled low at reset, so the slot-metric clock is sm_refclk.
# The sampled value is a register output, hence the case on the clock mux select itself.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_clock_reset/u_sm_clk_mux/u_cell/S]

source [file dirname [info script]]/mission.sdc

# SLOT-METRIC CLOCK
# sm_clk leaves through a mux whose select is the slot-metric clock and whose data input is the
# enable register. Traced from sm_refclk alone, the clock's latency ran through that register's
# clock-to-output, 2 ns late, so once the tree exists the mux output carries a combinational clock
# of the select only. Two generated clocks on one path stop the tree builder, hence the order.
set forward_mux u_metric_tx/u_ddr_out/u_clock_mux
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name sm_clk_forward -combinational -source [get_pins $forward_mux/S] \
    -master_clock sm_refclk [get_pins $forward_mux/X]
  create_generated_clock -name sm_clk -source [get_pins $forward_mux/X] -master_clock sm_clk_forward \
    -divide_by 1 [get_ports sm_clk]
} else {
  create_generated_clock -name sm_clk -source [get_ports sm_refclk] -divide_by 1 [get_ports sm_clk]
}

# SLOT-METRIC CROSSINGS
# Record FIFO pointers and the BIST hold request; bounded like the other crossings.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks sm_refclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks sm_refclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sm_refclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks sm_refclk] -to [get_clocks clk_core]

# SLOT-METRIC PORT
# The chip's window is 4.0 ns setup and 1.0 ns hold against each sm_clk edge at the pins. Data and
# sm_clk leave through one output pad type, whose rise and fall differ by about 0.3 ns:
#   max =  4.0 - earliest clock pad delay of the capturing edge + latest data pad delay
#   min = -1.0 - latest clock pad delay of the capturing edge + earliest data pad delay
# sg13g2_IOPadOut16mA at 10 pF with 0.1 to 0.4 ns at c2p (scripts/pad_budgets.tcl):
#   slow    rise 4.281..4.465  fall 4.048..4.080
#   typical rise 2.618..2.806  fall 2.265..2.305
#   fast    rise 1.855..2.018  fall 1.501..1.527
# Values are {clock_edge data_edge max min} in ns.
set metric_budget [dict create \
  slow    {rise rise 4.184 -1.184 rise fall 3.799 -1.417 fall rise 4.417 -0.799 fall fall 4.032 -1.032} \
  typical {rise rise 4.188 -1.188 rise fall 3.686 -1.541 fall rise 4.541 -0.686 fall fall 4.040 -1.040} \
  fast    {rise rise 4.163 -1.163 rise fall 3.673 -1.516 fall rise 4.516 -0.673 fall fall 4.026 -1.026}]

# The output pads alone give -1.541 to 4.541 ns over edges and corners. The block's sign-off
# budget is wider, -1.663 to 5.566 ns, as measured through the placed pad ring with the 5%
# derate (flow/chip_pad_timing.tcl), and both edges are timed to it.
set metric_min -1.663
set metric_max 5.566
set outputs [get_ports {sm_valid sm_data*}]
set_output_delay -clock sm_clk -max $metric_max $outputs
set_output_delay -clock sm_clk -min $metric_min $outputs
set_output_delay -clock sm_clk -clock_fall -max $metric_max -add_delay $outputs
set_output_delay -clock sm_clk -clock_fall -min $metric_min -add_delay $outputs

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
