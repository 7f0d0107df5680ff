source scripts/flat_timing.tcl

set report_file $::env(EVIDENCE_FILE)
set tolerance 0.001
set scene [sta::cmd_scene]
set evidence {}
set failures {}

proc note {line} { lappend ::evidence $line }

proc femto {farads} { format %.4f [expr {$farads * 1e15}] }

# SPEF SOURCES
# The file and net name that each side of a session net was read from. A net through the core's pins
# was read from the boundary nets written for the session.
proc spef_source {net side} {
  set name [get_full_name $net]
  set boundary [expr {$side eq "early" ? "boundary_early" : "boundary"}]
  set boundary_file [file join $::out ${boundary}_${::mode}_$::corner.spef]
  if {$::step eq "flat" && [string match u_core/* $name]} {
    set local [string range $name 7 end]
    set pin [sta::find_pin u_core/$local]
    if {$pin ni {"" NULL} && [$pin is_hierarchical]} { return [list $boundary_file [get_full_name [$pin net]]] }
    return [list [expr {$side eq "early" ? $::env(EARLY_CORE_SPEF) : $::env(CORE_SPEF)}] $local]
  }
  if {$::step eq "core"} {
    return [list [expr {$side eq "early" ? $::env(EARLY_CORE_SPEF) : $::env(CORE_SPEF)}] $name]
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[string match u_core/* [get_full_name $pin]]} { return [list $boundary_file $name] }
  }
  return [list [expr {$side eq "early" ? $::env(EARLY_CHIP_SPEF) : $::env(CHIP_SPEF)}] $name]
}

# Totals of spef_net_cap.py for NAMES in FILE, by name.
proc spef_totals {file names} {
  if {[catch {exec python3 scripts/spef_net_cap.py $file {*}$names} output]} {
    fail "spef_net_cap.py on $file: $output"
  }
  set totals {}
  foreach line [split $output \n] {
    if {![regexp {^net (\S+) total (\S+) ground (\S+) coupling (\S+) coupling_elsewhere_only (\S+) listed_elsewhere (\d+) elsewhere_only (\d+)$} \
      $line -> name total ground coupling elsewhere listed only]} {
      fail "spef_net_cap.py on $file: unparsed line '$line'"
    }
    dict set totals $name [list $total $ground $coupling $elsewhere $listed $only]
  }
  foreach name $names {
    if {![dict exists $totals $name]} { fail "spef_net_cap.py on $file gave no total for $name" }
  }
  return $totals
}

# Compares each side of NET in the session with the total of the file that side was read from.
proc check_net {role net} {
  set name [get_full_name $net]
  note "$role net $name"
  foreach {side min_max} {early min late max} {
    lassign [spef_source $net $side] file spef_name
    lassign [dict get [spef_totals $file [list $spef_name]] $spef_name] total ground coupling elsewhere listed only
    set session [expr {[$net wire_capacitance $::scene $min_max] * 1e12}]
    set difference [expr {$total > 0 ? ($session - $total) / $total : ($session == 0 ? 0 : 1)}]
    note [format "  %-5s session %9.4f fF, %s %s %9.4f fF (ground %.4f, coupling %.4f, of which %.4f listed only under other nets), %d coupling caps also listed under other nets, difference %+.4f%%" \
      $side [expr {$session * 1e3}] [file tail $file] $spef_name [expr {$total * 1e3}] [expr {$ground * 1e3}] [expr {$coupling * 1e3}] \
      [expr {$elsewhere * 1e3}] $listed [expr {$difference * 100}]]
    if {abs($difference) > $::tolerance} {
      lappend ::failures [format "%s net %s %s: session %.4f fF %s the %.4f fF of %s" $role $name $side [expr {$session * 1e3}] \
        [expr {$session < $total ? "below" : "above"}] [expr {$total * 1e3}] [file tail $file]]
    }
  }
}

# Driver pins of a path with their net's early and late wire capacitance.
proc stage_caps {label path} {
  foreach pin [lreverse [$path pins]] {
    if {![$pin is_driver] || [$pin is_hierarchical]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    note [format "  %-14s %-60s %10s %10s  %s" $label [get_full_name $pin] [femto [$net wire_capacitance $::scene min]] \
      [femto [$net wire_capacitance $::scene max]] [get_full_name $net]]
  }
}

# ONE NET
if {[info exists ::env(CHECK_NET)]} {
  set net [sta::find_net $::env(CHECK_NET)]
  if {$net in {"" NULL}} { fail "no net $::env(CHECK_NET)" }
  check_net clock $net
} else {

  # WORST PATH OF ONE SIDE
  set side $::env(EVIDENCE_SIDE)
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  # Only checks at flip-flops have a capture clock in the layout to show. A latch that borrows time ends
  # its path at zero slack, and the slot-metric outputs are timed to the port.
  set path_ends [find_timing_paths -path_delay $side -group_path_count 50 -endpoint_path_count 1]
  set path_ends [lmap path_end $path_ends {expr {[$path_end is_check] && ![$path_end is_latch_check] ? $path_end : [continue]}}]
  if {[llength $path_ends] == 0} { fail "no $check path in $mode $corner" }
  set worst [lindex [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends] 0]
  set data_path [$worst path]
  set clock_path [$worst target_clk_path]
  if {$clock_path eq "NULL" || $clock_path eq ""} { fail "the worst $check path in $mode $corner has no capture clock" }
  set data_pins [$data_path pins]
  set clock_pins [$clock_path pins]
  note "worst $check path, $mode $corner, slack [format %.4f [expr {[$worst slack] * 1e9}]] ns"

  sta::redirect_string_begin
  report_checks -path_delay $side -to [lindex $data_pins 0] -format full_clock_expanded \
    -fields {cap slew} -digits 4
  set path_report [sta::redirect_string_end]
  if {![regexp {slack} $path_report]} { fail "no report of the worst $check path" }
  note $path_report

  note "wire capacitance of each stage, early and late parasitics (fF)"
  note [format "  %-14s %-60s %10s %10s  %s" stage driver early late net]
  stage_caps "launch, data" $data_path
  stage_caps "capture clock" $clock_path

  check_net "capture clock" [[lindex $clock_pins 0] net]
  check_net data [[lindex $data_pins 0] net]
}

foreach failure $failures { note "FLAT EVIDENCE FAIL $failure" }
note [expr {[llength $failures] ? "FLAT EVIDENCE FAIL [llength $failures] nets differ from their SPEF" : "FLAT EVIDENCE PASS"}]
set stream [open $report_file w]
puts $stream [join $evidence \n]
close $stream
puts [join $evidence \n]
exit [expr {[llength $failures] > 0}]
