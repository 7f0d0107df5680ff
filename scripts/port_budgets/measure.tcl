# Slack of each event and slot-metric port by launching edge, data edge and capturing edge, after one
# scripts/flat_timing.tcl session (STEP flat or core, MODE, CORNER and the files as make flat-timing
# gives them). Writes OUT/meas_STEP_MODE_CORNER.tsv for scripts/port_budgets/derive.py.
source scripts/flat_timing.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set prefix [expr {$step eq "flat" ? "u_core/" : ""}]
set core_ports {}
foreach p [get_ports $port_patterns] { lappend core_ports [get_full_name $p] }

proc edge_name {e} { return [expr {$e eq "^" || $e eq "rise" ? "rise" : "fall"}] }

# worst slack by {launch_edge data_edge capture_edge side} over all paths at one port
proc port_classes {port dir} {
  set found {}
  foreach side {max min} {
    set opt [expr {$dir eq "input" ? "-from" : "-to"}]
    set pes [find_timing_paths $opt [get_ports $port] -path_delay $side -group_path_count 2000 -endpoint_path_count 64]
    foreach pe $pes {
      set start [[$pe path] start_path]
      if {![regexp {^\S+ \S+ ([v^])(?:min|max) (\S+) ([v^]) } [$start tag] -> data_at_start clock launch]} continue
      set launch [edge_name $launch]
      if {$dir eq "input"} { set data [edge_name $data_at_start] } else { set data [edge_name [$pe end_transition]] }
      if {[$pe target_clk] eq "NULL"} {
        set capture none; set capture_clock none
      } else {
        set capture [edge_name [[$pe target_clk_edge] transition]]
        set capture_clock [get_name [$pe target_clk]]
      }
      set key [list $clock $launch $data $capture_clock $capture $side]
      set slack [expr {[$pe slack] * 1e9}]
      if {![dict exists $found $key] || $slack < [dict get $found $key]} { dict set found $key $slack }
    }
  }
  return $found
}

set tsv [open [file join $out meas_${step}_${mode}_$corner.tsv] w]
foreach port $core_ports {
  set dir [get_property [get_ports $port] direction]
  dict for {key slack} [port_classes $port $dir] {
    puts $tsv [join [concat $mode $corner $step $port $key [format %.3f $slack]] \t]
  }
}
close $tsv

# whole-design worst slacks
foreach side {max min} {
  set worst 1e9
  set where ""
  foreach pe [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$pe slack] * 1e9}]
    if {$slack < $worst} { set worst $slack; set where [get_full_name [$pe pin]] }
  }
  puts "WORST $side [format %.3f $worst] $where"
}
