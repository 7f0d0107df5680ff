set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set corners {
  slow sg13g2_io_slow_1p08V_3p0V_125C sg13g2_stdcell_slow_1p08V_125C
  typical sg13g2_io_typ_1p2V_3p3V_25C sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_io_fast_1p32V_3p6V_m40C sg13g2_stdcell_fast_1p32V_m40C
}

# PAD CONDITIONS
# Board slew 1.0 ns at the input pads and 10 pF on the outputs. The core side of an input
# pad sees 10 to 50 fF (core input buffer and the chip's wire), and an output pad's c2p
# is driven with 0.1 to 0.4 ns of slew.
set board_slew 1.0
set board_load 10.0
set core_loads {0.01 0.05}
set core_slews {0.1 0.4}
set output_pad sg13g2_IOPadOut16mA

# CHIP-LEVEL WINDOWS
set event_min 1.0
set event_max 4.5
set metric_setup 4.0
set metric_hold 1.0

set netlist /tmp/pad_budgets_[pid].v
set handle [open $netlist w]
puts $handle "module pad_budgets (input pin_in, input core_out, output pin_out);"
puts $handle "  wire p2c;"
puts $handle "  sg13g2_IOPadIn u_in (.pad(pin_in), .p2c(p2c));"
puts $handle "  $output_pad u_out (.c2p(core_out), .pad(pin_out));"
puts $handle "endmodule"
close $handle

proc arc_delays {corner from to} {
  sta::redirect_string_begin
  report_dcalc -corner $corner -from [get_pins $from] -to [get_pins $to] -max -digits 4
  set text [sta::redirect_string_end]
  return [lmap {match delay} [regexp -all -inline {Delay = ([0-9.]+)} $text] {set delay}]
}

define_corners {*}[lmap {role io_lib cell_lib} $corners {set role}]
foreach {role io_lib cell_lib} $corners {
  read_liberty -corner $role $cell_dir/$cell_lib.lib
  read_liberty -corner $role $io_dir/$io_lib.lib
}
read_verilog $netlist
link_design pad_budgets
set_input_transition $board_slew [get_ports pin_in]
set_load $board_load [get_ports pin_out]

set lines {}
foreach {role io_lib cell_lib} $corners {

  # PAD DELAYS
  foreach name {in_rise in_fall out_rise out_fall} {
    set low($name) 1e9
    set high($name) -1e9
  }
  foreach load $core_loads slew $core_slews {
    set_load $load [get_nets p2c]
    set_input_transition $slew [get_ports core_out]
    foreach {pad from to} {in u_in/pad u_in/p2c out u_out/c2p u_out/pad} {
      foreach edge {rise fall} delay [arc_delays $role $from $to] {
        set low(${pad}_$edge) [expr {min($low(${pad}_$edge), $delay)}]
        set high(${pad}_$edge) [expr {max($high(${pad}_$edge), $delay)}]
      }
    }
  }
  lappend lines "$role pad delays (ns): IOPadIn rise [format %.3f $low(in_rise)]..[format %.3f $high(in_rise)]\
fall [format %.3f $low(in_fall)]..[format %.3f $high(in_fall)];\
$output_pad rise [format %.3f $low(out_rise)]..[format %.3f $high(out_rise)]\
fall [format %.3f $low(out_fall)]..[format %.3f $high(out_fall)]"

  # EVENT INPUTS
  # For each clock edge and data edge:
  # max = 4.5 + latest data pad delay - earliest clock pad delay of that clock edge
  # min = 1.0 + earliest data pad delay - latest clock pad delay of that clock edge
  foreach clock_edge {rise fall} {
    foreach data_edge {rise fall} {
      set max [expr {$event_max + $high(in_$data_edge) - $low(in_$clock_edge)}]
      set min [expr {$event_min + $low(in_$data_edge) - $high(in_$clock_edge)}]
      lappend lines [format "%-8s event   clock %-4s data %-4s  input  -max %6.3f  -min %6.3f" $role $clock_edge $data_edge $max $min]
    }
  }

  # SLOT-METRIC OUTPUTS
  # For each capturing clock edge and data edge, where the byte was launched half a period before on the
  # other edge, which the sm_refclk input pad moves by its own rise and fall:
  # max = 4.0 - earliest clock pad delay of that edge + latest data pad delay
  #       + latest input pad delay of the launching edge - earliest input pad delay of the capturing edge
  # min = -1.0 - latest clock pad delay of that edge + earliest data pad delay
  foreach clock_edge {rise fall} launch_edge {fall rise} {
    foreach data_edge {rise fall} {
      set max [expr {$metric_setup - $low(out_$clock_edge) + $high(out_$data_edge) \
        + $high(in_$launch_edge) - $low(in_$clock_edge)}]
      set min [expr {-$metric_hold - $high(out_$clock_edge) + $low(out_$data_edge)}]
      lappend lines [format "%-8s metric  clock %-4s data %-4s  output -max %6.3f  -min %6.3f" $role $clock_edge $data_edge $max $min]
    }
  }
}
file delete $netlist

# WIDEST WINDOWS
foreach kind {event metric} {
  set widest_min 1e9
  set widest_max -1e9
  foreach line $lines {
    if {[regexp "$kind .* -max +(\\S+) +-min +(\\S+)" $line -> max min]} {
      set widest_min [expr {min($widest_min, $min)}]
      set widest_max [expr {max($widest_max, $max)}]
    }
  }
  lappend lines [format "widest   %-7s over edges and corners  -max %6.3f  -min %6.3f" $kind $widest_max $widest_min]
}

foreach line $lines {
  puts $line
}
if {[info exists ::env(NOTES_FILE)]} {
  set handle [open $::env(NOTES_FILE) w]
  puts $handle [join $lines \n]
  close $handle
}
