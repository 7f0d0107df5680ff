# EXTRACTION CORNERS
# Sign-off times the slow corner on maximum wire capacitance and the fast corner on minimum, each
# 12% from the nominal extraction (the C_UNIT of its SPEF files, 1.12 and 0.88 PF), with the same
# resistance. The flow extracts once, at nominal, and scales the capacitance unit of a copy for each
# corner, so that the repair sessions see the wires as sign-off does. Read at nominal, the flow met
# five u_symbol_lock paths that sign-off missed by 0.089 ns at slow (signoff-core-6).
set spef_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Writes FILE's copy for CORNER into the stage folder and returns its name.
proc corner_spef {corner file} {
  set scale [dict get $::spef_capacitance_scale $corner]
  set copy $::out/[file rootname [file tail $file]]_$corner.spef
  set input [open $file]
  set output [open $copy w]
  set found 0
  while {[gets $input line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
      set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
      set found 1
    }
    puts $output $line
    if {$found} break
  }
  if {!$found} { error "corner_spef: $file has no *C_UNIT line in its header" }
  fcopy $input $output
  close $input
  close $output
  return $copy
}

# Reads FILE for each loaded corner, scaled as above.
proc read_corner_spefs {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $corner $file]
  }
}
