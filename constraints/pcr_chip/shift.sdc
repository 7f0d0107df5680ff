# CLOCKS
# The tester drives clk_core at 25 MHz, and the clock muxes put every domain on it.
create_clock -name clk_core -period 40.0 [get_ports clk_core]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE STRAPS
# Scan test: test_mode high selects clk_core in every clock mux and the scan paths on the event and slot-metric buses.
set_case_analysis 1 [get_ports test_mode]
# Shift: scan_en stays high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]
# Shift: the tester holds rst_n high, so no flop is reset while the chains move.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the deselected domain clocks low, and no clock mux passes them in test mode.
set_case_analysis 0 [get_ports {ev0_clk ev1_clk sm_refclk spi_sclk}]

# BOARD
set_input_transition 1.0 [all_inputs]
# Loads at the pins, bond pads aside (Bunting-PCR specification, board loads): the slot-metric receiver's
# 10 pF, one SPI master close by, 6 pF, which keeps the three-state pad within its tables, and the status
# pins' trace to the board's controller, 10 pF. The tester's load board carries the same loads.
set_load 10.0 [get_ports {sm_clk sm_valid sm_data[*]}]
set_load 6.0 [get_ports spi_miso]
set_load 10.0 [get_ports {lock_slot lock_sym bist_pass bist_fail}]

# TESTER INPUTS
# The tester drives and strobes every pin within a quarter of the test cycle.
set tester_inputs [get_ports {ev0_valid ev0_data[*] ev1_valid ev1_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs

# TESTER OUTPUTS
set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]

# ASYNCHRONOUS INPUTS
# bist_mode is a strap, sampled once at the release of rst_n and held until the next reset.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports bist_mode]
# Static strap: it never changes near the sampling edge.
set_false_path -hold -from [get_ports bist_mode]
