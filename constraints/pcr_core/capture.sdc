# MODE
# Test mode puts every domain on clk_core and the eight chains on the bus pins.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held low for the capture cycle.
set_case_analysis 0 [get_ports scan_en]

source [file dirname [info script]]/test.sdc
