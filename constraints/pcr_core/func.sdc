# MODE
# Scan is off and bist_mode was sampled low at reset, so the slot-metric clock is sm_refclk.
# The sampled value is a register output, hence the case on the clock mux select itself.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_clock_reset/u_sm_clk_mux/u_cell/S]

source [file dirname [info script]]/mission.sdc

# SLOT-METRIC CLOCK
# sm_clk leaves through a mux whose select is the slot-metric clock and whose data input is the
# enable register. Once the tree exists the mux output carries a combinational clock of the select,
# so the latency is the select's. Two generated clocks on one path stop the tree builder, hence the order.
set forward_mux u_metric_tx/u_ddr_out/u_clock_mux
# The enable register holds 1 through this mode (bist_sampled and test_mode are 0), hence the case on
# the mux pin. Without it every trace of sm_clk from sm_refclk, in the block's timing view and in flat
# timing, took the register's clock-to-output, 1.2 ns at fast, as the clock's latency.
set_case_analysis 1 [get_pins $forward_mux/A1]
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
# The chip's window is 4.0 ns of setup and 1.0 ns of hold against each sm_clk edge at the pins. Behind the
# pads it becomes a lag of each byte behind its sm_clk edge at this block's pins that depends on the edge
# that launches the byte: the sm_refclk input pad falls about 1.1 ns later than it rises, so the low phase
# is that much shorter here, and the output pads rise and fall apart by 0.25 to 0.45 ns. Lag in ns, from
# flow/chip_pad_timing.tcl on the routed chip with the 5% derate and before uncertainty:
#                 launched on the rising edge   launched on the falling edge
#                 data rise     data fall       data rise     data fall
#   slow          1.444..6.374  1.684..6.651    1.167..4.386  1.407..4.663
#   typical       1.271..6.322  1.604..6.697    0.895..4.705  1.229..5.080
#   fast          1.189..6.314  1.513..6.675    0.829..4.897  1.152..5.257
# As output delays {clock_edge data_edge max min}: -min of an edge holds the byte that edge launches and
# -max sets up the byte launched half a period before on the other edge. Sign-off names the corner in
# SIGNOFF_ROLE; a session without it takes the strictest of the three.
set metric_budget [dict create \
  slow    {rise rise 5.614 -1.444 rise fall 5.337 -1.684 fall rise 3.626 -1.167 fall fall 3.349 -1.407} \
  typical {rise rise 5.295 -1.271 rise fall 4.920 -1.604 fall rise 3.678 -0.895 fall fall 3.303 -1.229} \
  fast    {rise rise 5.103 -1.189 rise fall 4.743 -1.513 fall rise 3.686 -0.829 fall fall 3.325 -1.152}]
if {[info exists ::SIGNOFF_ROLE] && [dict exists $metric_budget $::SIGNOFF_ROLE]} {
  set metric_windows [dict get $metric_budget $::SIGNOFF_ROLE]
} else {
  set metric_windows {}
  foreach {clock_edge data_edge max min} [dict get $metric_budget slow] {
    dict for {corner windows} $metric_budget {
      foreach {other_clock other_data other_max other_min} $windows {
        if {$other_clock ne $clock_edge || $other_data ne $data_edge} continue
        set max [expr {max($max, $other_max)}]
        set min [expr {min($min, $other_min)}]
      }
    }
    lappend metric_windows $clock_edge $data_edge $max $min
  }
}
set outputs [get_ports {sm_valid sm_data*}]
# The budget holds for pins driven like a sg13g2_mux2_2 into the chip's 40 fF, 0.16 ns at slow. An output
# pad's delay grows by about half of any slower edge, which the budget would not see.
set_max_transition 0.2 [get_ports {sm_clk sm_valid sm_data*}]
foreach {clock_edge data_edge max min} $metric_windows {
  set edge [expr {$clock_edge eq "fall" ? "-clock_fall" : ""}]
  set_output_delay -clock sm_clk {*}$edge -$data_edge -max $max -add_delay $outputs
  set_output_delay -clock sm_clk {*}$edge -$data_edge -min $min -add_delay $outputs
}

# Both inputs of each select's AND gate carry sm_refclk, the falling tap two delay cells ahead of the rising
# one (flow/sm_lag.tcl), so the gate's output rises only with B and falls only with A. The other two
# transitions are blocked by the gate's other input. The lag line is built with the clock tree, so before
# it these gates do not exist.
if {[llength [get_cells -quiet sm_lag_select_*]]} {
  set_false_path -rise_through [get_pins sm_lag_select_*/A]
  set_false_path -fall_through [get_pins sm_lag_select_*/B]
}

# A launch register loads on one edge and is shown from its select's next edge on, so the byte captured at
# the next sm_clk edge is never its new value. Setup to that edge is false for it. Its hold on the launching
# edge stays, since a rising-edge register changes just before its select moves (flow/sm_lag.tcl).
set_false_path -setup -from [get_cells {u_metric_tx/low_q* u_metric_tx/low_valid_q*}] -fall_to [get_clocks sm_clk]
set_false_path -setup -from [get_cells {u_metric_tx/high_q* u_metric_tx/high_valid_q*}] -rise_to [get_clocks sm_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
