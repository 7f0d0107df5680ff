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
# The chip's budget is 1.0 to 4.5 ns after each evN_clk edge at the pins. At this block's ports
# it moves by the input pads' delays, whose rise and fall differ by about 1.1 ns:
#   max = 4.5 + latest data pad delay - earliest clock pad delay of that clock edge
#   min = 1.0 + earliest data pad delay - latest clock pad delay of that clock edge
# sg13g2_IOPadIn with 1.0 ns at the pad and 10 to 50 fF behind it (scripts/pad_budgets.tcl):
#   slow    rise 0.112..0.163  fall 1.227..1.298
#   typical rise 0.072..0.103  fall 1.048..1.093
#   fast    rise 0.045..0.066  fall 0.916..0.945
# Values are {clock_edge data_edge max min} in ns.
set event_budget [dict create \
  slow    {rise rise 4.550 0.950 rise fall 5.686 2.064 fall rise 3.436 -0.185 fall fall 4.571 0.929} \
  typical {rise rise 4.531 0.969 rise fall 5.521 1.945 fall rise 3.556 -0.021 fall fall 4.546 0.954} \
  fast    {rise rise 4.521 0.979 rise fall 5.400 1.850 fall rise 3.650 0.100 fall fall 4.530 0.971}]

# Both clock edges get the widest of these windows over edges and corners (-0.185 to 5.686 ns),
# because the block's sign-off budget for these ports is one window for every edge.
set event_min 1e9
set event_max -1e9
dict for {corner windows} $event_budget {
  foreach {clock_edge data_edge max min} $windows {
    set event_min [expr {min($event_min, $min)}]
    set event_max [expr {max($event_max, $max)}]
  }
}
foreach port {0 1} {
  set inputs [get_ports [list ev${port}_valid ev${port}_data*]]
  set_input_delay -clock ev${port}_clk -max $event_max $inputs
  set_input_delay -clock ev${port}_clk -min $event_min $inputs
  set_input_delay -clock ev${port}_clk -clock_fall -max $event_max -add_delay $inputs
  set_input_delay -clock ev${port}_clk -clock_fall -min $event_min -add_delay $inputs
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
