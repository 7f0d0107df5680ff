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
# is that much shorter here, and the output pads rise and fall apart by 0.25 to 0.45 ns. As output delays
# {clock_edge data_edge max min} in ns: -min of an edge holds the byte that edge launches and -max sets up
# the byte launched half a period before on the other edge.
#
# Sign-off names the corner in SIGNOFF_ROLE and takes that corner's windows pin by pin, since each pin has
# its own pad and chip wire and the window at the chip's pins is a few tens of picoseconds wide at slow.
# They were written by scripts/port_budgets/derive.py from flat timing of the routed chip and block of
# route-10, with the 5% derate and before uncertainty: for each pin and edge, the budget that makes the
# block alone read the flat slack. It holds the sm_refclk pad into the block's 80 fF clock pin and the
# output pads' edges from the port buffers and 85 to 145 fF of chip wire, which the first budgets took
# from a 5 fF load and a mux's 0.1 ns edge (run flat-probe-1).
set metric_pin_budget {
  {sm_valid} slow    {rise rise 5.692 -1.436 rise fall 5.453 -1.649 fall rise 3.530 -1.328 fall fall 3.291 -1.540}
  {sm_valid} typical {rise rise 5.338 -1.267 rise fall 4.982 -1.588 fall rise 3.626 -1.019 fall fall 3.270 -1.339}
  {sm_valid} fast    {rise rise 5.128 -1.189 rise fall 4.777 -1.505 fall rise 3.659 -0.932 fall fall 3.308 -1.248}
  {sm_data[0]} slow    {rise rise 5.703 -1.427 rise fall 5.453 -1.648 fall rise 3.544 -1.318 fall fall 3.294 -1.540}
  {sm_data[0]} typical {rise rise 5.347 -1.260 rise fall 4.985 -1.585 fall rise 3.635 -1.012 fall fall 3.274 -1.337}
  {sm_data[0]} fast    {rise rise 5.134 -1.184 rise fall 4.781 -1.503 fall rise 3.666 -0.926 fall fall 3.312 -1.246}
  {sm_data[1]} slow    {rise rise 5.724 -1.410 rise fall 5.454 -1.649 fall rise 3.564 -1.301 fall fall 3.295 -1.540}
  {sm_data[1]} typical {rise rise 5.361 -1.248 rise fall 4.990 -1.581 fall rise 3.650 -0.999 fall fall 3.278 -1.334}
  {sm_data[1]} fast    {rise rise 5.144 -1.176 rise fall 4.784 -1.500 fall rise 3.676 -0.918 fall fall 3.316 -1.243}
  {sm_data[2]} slow    {rise rise 5.723 -1.410 rise fall 5.454 -1.649 fall rise 3.564 -1.302 fall fall 3.295 -1.541}
  {sm_data[2]} typical {rise rise 5.363 -1.247 rise fall 4.990 -1.581 fall rise 3.651 -0.999 fall fall 3.279 -1.333}
  {sm_data[2]} fast    {rise rise 5.146 -1.174 rise fall 4.785 -1.499 fall rise 3.678 -0.917 fall fall 3.317 -1.242}
  {sm_data[3]} slow    {rise rise 5.707 -1.423 rise fall 5.453 -1.649 fall rise 3.548 -1.314 fall fall 3.293 -1.540}
  {sm_data[3]} typical {rise rise 5.351 -1.258 rise fall 4.986 -1.584 fall rise 3.640 -1.010 fall fall 3.276 -1.336}
  {sm_data[3]} fast    {rise rise 5.138 -1.181 rise fall 4.783 -1.502 fall rise 3.670 -0.923 fall fall 3.314 -1.244}
  {sm_data[4]} slow    {rise rise 5.707 -1.423 rise fall 5.454 -1.648 fall rise 3.548 -1.314 fall fall 3.294 -1.540}
  {sm_data[4]} typical {rise rise 5.348 -1.258 rise fall 4.985 -1.584 fall rise 3.637 -1.010 fall fall 3.274 -1.336}
  {sm_data[4]} fast    {rise rise 5.135 -1.182 rise fall 4.781 -1.502 fall rise 3.667 -0.925 fall fall 3.313 -1.245}
  {sm_data[5]} slow    {rise rise 5.724 -1.409 rise fall 5.455 -1.649 fall rise 3.564 -1.301 fall fall 3.295 -1.540}
  {sm_data[5]} typical {rise rise 5.363 -1.246 rise fall 4.990 -1.581 fall rise 3.651 -0.998 fall fall 3.279 -1.333}
  {sm_data[5]} fast    {rise rise 5.146 -1.174 rise fall 4.786 -1.499 fall rise 3.678 -0.916 fall fall 3.316 -1.242}
  {sm_data[6]} slow    {rise rise 5.732 -1.402 rise fall 5.456 -1.648 fall rise 3.572 -1.293 fall fall 3.297 -1.539}
  {sm_data[6]} typical {rise rise 5.370 -1.241 rise fall 4.992 -1.579 fall rise 3.658 -0.993 fall fall 3.281 -1.331}
  {sm_data[6]} fast    {rise rise 5.153 -1.169 rise fall 4.788 -1.498 fall rise 3.684 -0.911 fall fall 3.319 -1.241}
  {sm_data[7]} slow    {rise rise 5.706 -1.424 rise fall 5.454 -1.648 fall rise 3.546 -1.315 fall fall 3.294 -1.539}
  {sm_data[7]} typical {rise rise 5.356 -1.252 rise fall 4.989 -1.583 fall rise 3.645 -1.005 fall fall 3.278 -1.334}
  {sm_data[7]} fast    {rise rise 5.147 -1.175 rise fall 4.786 -1.499 fall rise 3.678 -0.918 fall fall 3.317 -1.242}
}
set outputs [get_ports {sm_valid sm_data*}]
set_max_transition 0.2 [get_ports {sm_clk sm_valid sm_data*}]
if {[info exists ::SIGNOFF_ROLE] && $::SIGNOFF_ROLE in {slow typical fast}} {
  foreach {pin role windows} $metric_pin_budget {
    if {$role ne $::SIGNOFF_ROLE} continue
    foreach {clock_edge data_edge max min} $windows {
      set edge [expr {$clock_edge eq "fall" ? "-clock_fall" : ""}]
      set_output_delay -clock sm_clk {*}$edge -$data_edge -max $max -add_delay [get_ports $pin]
      set_output_delay -clock sm_clk {*}$edge -$data_edge -min $min -add_delay [get_ports $pin]
    }
  }
} else {
  # The flow closes the block against the strictest of the three corners of the first budgets, from
  # flow/chip_pad_timing.tcl on the routed chip of route-4 with 5 fF on the block's pins. The window
  # itself is set by the lag line and the window stage (flow/sm_lag.tcl, flow/eco_window.tcl), which
  # are judged flat, not by repair.
  set metric_flow_budget [dict create \
    slow    {rise rise 5.614 -1.444 rise fall 5.337 -1.684 fall rise 3.626 -1.167 fall fall 3.349 -1.407} \
    typical {rise rise 5.295 -1.271 rise fall 4.920 -1.604 fall rise 3.678 -0.895 fall fall 3.303 -1.229} \
    fast    {rise rise 5.103 -1.189 rise fall 4.743 -1.513 fall rise 3.686 -0.829 fall fall 3.325 -1.152}]
  set metric_windows {}
  foreach {clock_edge data_edge max min} [dict get $metric_flow_budget slow] {
    dict for {corner windows} $metric_flow_budget {
      foreach {other_clock other_data other_max other_min} $windows {
        if {$other_clock ne $clock_edge || $other_data ne $data_edge} continue
        set max [expr {max($max, $other_max)}]
        set min [expr {min($min, $other_min)}]
      }
    }
    lappend metric_windows $clock_edge $data_edge $max $min
  }
  foreach {clock_edge data_edge max min} $metric_windows {
    set edge [expr {$clock_edge eq "fall" ? "-clock_fall" : ""}]
    set_output_delay -clock sm_clk {*}$edge -$data_edge -max $max -add_delay $outputs
    set_output_delay -clock sm_clk {*}$edge -$data_edge -min $min -add_delay $outputs
  }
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
