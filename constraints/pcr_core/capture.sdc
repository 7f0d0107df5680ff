# MODE
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file dirname [info script]]/test.sdc
