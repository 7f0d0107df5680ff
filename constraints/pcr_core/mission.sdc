source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name ev0_clk -period 20.0 [get_ports ev0_clk]
create_clock -name ev1_clk -period 20.0 [get_ports ev1_clk]
create_clock -name sm_refclk -period 20.0 [get_ports sm_refclk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# ELECTRICAL
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Every input comes through a pad, which sees the board's 1.0 ns edges.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 1.0 -input_transition_fall 1.0 [all_inputs]
set_load 0.05 [all_outputs]                      ;# output pad c2p and the chip's wire

# EVENT PORTS
# The chip's budget is 1.0 to 4.5 ns after each evN_clk edge at the pins. Behind the pads it becomes a
# window after each clock edge at this block's pins, as this SDC times the pins (sg13g2_buf_4 driver,
# 1.0 ns edge). The clock pads drive the block's clock pins (ev0_clk 0.22 pF, ev1_clk 0.09 pF) and fall
# about 1.2 ns later than they rise, so a byte's setup counts from the other clock edge's pad delay and
# its hold from the launching edge's. Values {clock_edge data_edge max min} in ns, the worst over both
# buses, with the 5% derate and before uncertainty, written by scripts/port_budgets/derive.py from flat
# timing of the routed chip and block of route-10: for each port and edge, the budget that makes the
# block alone read the flat slack.
set event_budget [dict create \
  slow    {rise rise 3.412 0.988 rise fall 4.665 2.091 fall rise 4.549 -0.271 fall fall 5.803 0.830} \
  typical {rise rise 3.553 0.994 rise fall 4.628 1.952 fall rise 4.524 -0.082 fall fall 5.600 0.875} \
  fast    {rise rise 3.663 0.994 rise fall 4.599 1.838 fall rise 4.514 0.054 fall fall 5.450 0.896}]

# Sign-off names the corner in SIGNOFF_ROLE and takes that corner's windows. The flow closes the block
# against one window for both edges, corners and buses, -0.185 to 5.686 ns, derived from the pad ring
# with 5 fF loads on the block's pins (flow/chip_pad_timing.tcl, route-4): the event inputs keep over
# 1.3 ns of setup and 0.3 ns of hold flat (route-10), so the flow's window moves no cell.
if {[info exists ::SIGNOFF_ROLE] && [dict exists $event_budget $::SIGNOFF_ROLE]} {
  foreach port {0 1} {
    set inputs [get_ports [list ev${port}_valid ev${port}_data*]]
    foreach {clock_edge data_edge max min} [dict get $event_budget $::SIGNOFF_ROLE] {
      set edge [expr {$clock_edge eq "fall" ? "-clock_fall" : ""}]
      set_input_delay -clock ev${port}_clk {*}$edge -$data_edge -max $max -add_delay $inputs
      set_input_delay -clock ev${port}_clk {*}$edge -$data_edge -min $min -add_delay $inputs
    }
  }
} else {
  set event_max 5.686
  set event_min -0.185
  foreach port {0 1} {
    set inputs [get_ports [list ev${port}_valid ev${port}_data*]]
    set_input_delay -clock ev${port}_clk -max $event_max $inputs
    set_input_delay -clock ev${port}_clk -min $event_min $inputs
    set_input_delay -clock ev${port}_clk -clock_fall -max $event_max -add_delay $inputs
    set_input_delay -clock ev${port}_clk -clock_fall -min $event_min -add_delay $inputs
  }
}

# SPI
# Mode 0: the master changes spi_mosi and spi_cs_n after the falling edge of spi_sclk and
# samples spi_miso on the rising edge, as the chip's constraints time them at the pins.
set outside [at_mean_arrival spi_sclk]
set_input_delay {*}$outside -clock_fall -max 35.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$outside -max 35.0 [get_ports {spi_miso spi_miso_oe}]
set_output_delay {*}$outside -min 0.0 [get_ports {spi_miso spi_miso_oe}]

# spi_miso_oe is spi_cs_n inverted, and with 35 ns on both sides of the half cycle from the
# falling edge to the first rising edge it would need -20 ns. spi_miso is 0 in bits 31 to 16,
# because its shift register is held in reset while spi_cs_n is high and shifts in zeros until it
# loads the read data after the 16th rising edge (the testbench's SPI master checks it in every
# frame), so the master samples no data before the 17th rising edge and the enable gets one more cycle.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso_oe]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso_oe]

# ASYNCHRONOUS PORTS
# rst_n and bist_mode are sampled through synchronizers and status outputs are read by the
# board at leisure, so each gets one core cycle as a bound and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n bist_mode}]
set_false_path -hold -from [get_ports {rst_n bist_mode}]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {lock_slot lock_sym bist_pass bist_fail}]
set_false_path -hold -to [get_ports {lock_slot lock_sym bist_pass bist_fail}]

# CLOCK CROSSINGS
# Gray pointers, toggles and the words they qualify cross between unrelated clocks. Each is
# bounded to one core cycle, so no bit of a pointer overtakes another; hold is meaningless there.
foreach clock {ev0_clk ev1_clk spi_sclk} {
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks clk_core]
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $clock]
}

# SCAN ENTRIES
# ev0_data reaches clk_core directly only at the chain heads' scan inputs, which scan_en keeps idle
# here. Their test-mode hold delay (2.6 ns of delay cells at slow) does not fit one core cycle after
# the port budget, so they are bounded at two.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {ev0_data*}] -to [get_clocks clk_core]
