# NETS KEPT CLEAR OF FILL
# Metal fill next to a wire raises its capacitance; tied to ground (the bound that flow/fill_db.tcl
# extracts), the block's full fill took u_symbol_lock's paths at slow from met to -0.269 ns through weak
# gates on long wires, and the slot-metric window's setup at slow to -0.007 ns (run fill-1). Fill near
# those nets is left out instead (flow/core_fill.py with a keep-out): this session names them, from the
# extraction with the block's full fill.
#   - Every net on a path whose setup slack at slow, with that extraction, is under KEEP_SLACK in func.
#   - Every net in the fan-in of the slot-metric port (sm_data, sm_valid, sm_clk): its window is a few
#     tens of picoseconds wide and is judged flat, so fill is kept away from the whole port, the lag
#     line and sm_refclk's tree included.
# Removing fill only lowers capacitance, so no setup slack falls; hold is judged without fill as well.
#
# Inputs: INPUT_DB (the routed database), SPEF_FILE (the extraction with the full fill), SDC_FILE,
# KEEP_SLACK (ns), STAGE_DIR. Writes STAGE_DIR/keepout_nets.txt, one net a line.
source [file dirname [info script]]/spef_corners.tcl
set out $::env(STAGE_DIR)
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_slow_1p08V_125C.lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef [corner_spef slow $::env(SPEF_FILE)]

set nets {}
# A port in a fan-in or path has no pin net here; its net is named below where it matters.
proc keep_pin_net {pin} {
  if {[$pin is_top_level_port]} return
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL"} { dict set ::nets [get_full_name $net] 1 }
}

# PATHS UNDER THE SLACK
set threshold $::env(KEEP_SLACK)
set ends 0
foreach path_end [find_timing_paths -path_delay max -slack_max $threshold -group_path_count 100000 -endpoint_path_count 10] {
  incr ends
  foreach point [get_property $path_end points] { keep_pin_net [get_property $point pin] }
}
set path_nets [dict size $nets]
puts "fill_keepout: $ends paths under $threshold ns at slow, [dict size $nets] nets"

# SLOT-METRIC PORT
set port_pins [get_fanin -flat -trace_arcs all -to [get_ports {sm_data* sm_valid sm_clk}]]
foreach pin $port_pins { keep_pin_net $pin }
foreach port [get_ports {sm_data* sm_valid sm_clk sm_refclk}] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net ne ""} { dict set nets [get_full_name $net] 1 }
}
puts "fill_keepout: slot-metric fan-in [llength $port_pins] pins, [expr {[dict size $nets] - $path_nets}] more nets"

# Supply nets are never named: their fill share is no timing.
set handle [open $out/keepout_nets.txt w]
set kept 0
foreach net [lsort [dict keys $nets]] {
  if {$net in {VDD VSS}} continue
  puts $handle $net
  incr kept
}
close $handle
if {$kept == 0} { error "fill_keepout: no net named" }
puts "fill_keepout: $kept nets kept clear of fill"
