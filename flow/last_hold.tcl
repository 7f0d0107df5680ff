# HOLD MARGIN
# The last ECO stage repairs hold as the electrical round does, in func by flow/eco_hold.tcl and in each
# test mode by flow/mode_hold.tcl, to HOLD_MARGIN in place of their 0.03 ns. Both scripts stay as they
# are, since the earlier stages take their content into their stamps.
rename repair_timing flow_repair_timing
proc repair_timing {args} {
  set index [lsearch -exact $args -hold_margin]
  if {$index < 0} { error "last_hold: repair_timing without -hold_margin" }
  lset args [expr {$index + 1}] $::env(HOLD_MARGIN)
  flow_repair_timing {*}$args
}
if {$::env(MODE) eq "func"} {
  source [file dirname [info script]]/eco_hold.tcl
} else {
  source [file dirname [info script]]/mode_hold.tcl
}
