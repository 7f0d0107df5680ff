# CLOCKS
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name ev0_clk -period 20.0 [get_ports ev0_clk]
create_clock -name ev1_clk -period 20.0 [get_ports ev1_clk]
create_clock -name sm_refclk -period 20.0 [get_ports sm_refclk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE STRAPS
# Memory test: the board holds test_mode low, so every clock mux passes its own domain clock.
set_case_analysis 0 [get_ports test_mode]
# Memory test: scan_en is held low outside scan test.
set_case_analysis 0 [get_ports scan_en]

# BOARD
set_input_transition 1.0 [all_inputs]
# Loads at the pins, bond pads aside (Bunting-PCR specification, board loads): the slot-metric receiver's
# 10 pF, one SPI master close by, 6 pF, which keeps the three-state pad within its tables, and the status
# pins' trace to the board's controller, 10 pF.
set_load 10.0 [get_ports {sm_clk sm_valid sm_data[*]}]
set_load 6.0 [get_ports spi_miso]
set_load 10.0 [get_ports {lock_slot lock_sym bist_pass bist_fail}]

# EVENT PORTS
# Each TDC launches a byte 1.0 to 4.5 ns after every edge of its forwarded clock.
foreach port {ev0 ev1} {
    set inputs [get_ports "${port}_valid ${port}_data[*]"]
    set_input_delay -clock ${port}_clk -max 4.5 $inputs
    set_input_delay -clock ${port}_clk -min 1.0 $inputs
    set_input_delay -clock ${port}_clk -clock_fall -max 4.5 -add_delay $inputs
    set_input_delay -clock ${port}_clk -clock_fall -min 1.0 -add_delay $inputs
}

# SCAN ENTRIES
# The timing view of pcr_core gives ev0_data[4] to ev0_data[7] setup and hold arcs to clk_core, which are the
# entries of the scan chains. With scan_en held low they carry no data in this mode, so they are bounded like
# a crossing and not held, at two core cycles as inside pcr_core, whose test-mode hold delay they carry.
set scan_entries [get_ports {ev0_data[4] ev0_data[5] ev0_data[6] ev0_data[7]}]
set_max_delay -ignore_clock_latency 20.0 -from $scan_entries -to [get_clocks clk_core]
# Scan entries, idle with scan_en low: no capture edge to hold against in this mode.
set_false_path -hold -from $scan_entries -to [get_clocks clk_core]

# SPI
# Mode 0: the master drives on the falling edge of spi_sclk and samples on the rising edge.
set_input_delay -clock spi_sclk -clock_fall -max 35.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 35.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# spi_cs_n reaches the spi_miso pad's enable through one inverter in the core, and with 35 ns on
# both sides of the half cycle from the falling edge to the first rising edge it would need -20 ns.
# spi_miso is 0 in bits 31 to 16 (the testbench checks it in every frame), so the master samples no
# data before the 17th rising edge and the enable gets one more cycle.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# ASYNCHRONOUS INPUTS
# rst_n is synchronized into each domain inside pcr_core. The bound keeps its wire to the synchronizers within a core cycle.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n]
# Asynchronous reset: hold is met by the synchronizers' second stage.
set_false_path -hold -from [get_ports rst_n]
# bist_mode is a strap, sampled once at the release of rst_n and held until the next reset.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports bist_mode]
# Static strap: it never changes near the sampling edge.
set_false_path -hold -from [get_ports bist_mode]

# STATUS OUTPUTS
# lock_slot, lock_sym, bist_pass and bist_fail change at most once per lock window or BIST run, and the board reads them as levels.
set_max_delay -ignore_clock_latency 20.0 -to [get_ports {lock_slot lock_sym bist_pass bist_fail}]
# Levels read by the board: no receiver edge to hold against.
set_false_path -hold -to [get_ports {lock_slot lock_sym bist_pass bist_fail}]
# During BIST the slot-metric port is idle with sm_clk, sm_valid and sm_data held low, so the board reads levels there too.
set_max_delay -ignore_clock_latency 20.0 -to [get_ports {sm_clk sm_valid sm_data[*]}]
# Held low for the whole BIST run: no receiver edge to hold against.
set_false_path -hold -to [get_ports {sm_clk sm_valid sm_data[*]}]
