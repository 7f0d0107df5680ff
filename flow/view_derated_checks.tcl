# DERATED CHECKS
# write_timing_model takes the SDC's derates out while it writes, so each setup and hold value of the view
# holds the core's clock latency and data delay at nominal, and the chip cannot derate a check. Each value is
# written again from the same paths with the derates in place: setup from the late data and early clock,
# hold from the early data and late clock, as the flat run times them.
proc model_margins {ports} {
  set margins {}
  foreach port [get_ports $ports] {
    foreach side {max min} {
      foreach data_edge {rise fall} {
        set ends [find_timing_paths -${data_edge}_from $port -path_delay $side -group_path_count 5000 -endpoint_path_count 4]
        foreach end $ends {
          if {![$end is_check]} continue
          set clock [$end target_clk]
          if {$clock eq "NULL" || $clock eq ""} continue
          set path [$end path]
          set data [expr {[$path arrival] - [[$path start_path] arrival]}]
          set latency [$end target_clk_delay]
          set check [$end margin]
          set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
          set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          set type [expr {$side eq "max" ? "setup" : "hold"}]_$clock_edge
          set source [get_full_name [lindex [get_property $clock sources] 0]]
          set key [list [get_full_name $port] $source $type $data_edge]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} { dict set margins $key $margin }
        }
      }
    }
  }
  return $margins
}

# pins with checks in the view
set lib $out/pcr_core_$view.lib
set handle [open $lib]
set lines [split [read $handle] \n]
close $handle
set checked {}
set pin ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {timing_type : (setup|hold)_} $line] && $pin ni $checked} { lappend checked $pin }
}

set derated [model_margins $checked]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [model_margins $checked]

# rewrite the scalar constraints
set pin ""; set related ""; set type ""; set edge ""
set patched 0; set missing 0; set report {}
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set related ""; set type "" }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\S+);} $line -> type
  if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} { lappend result $line; continue }
  if {$edge ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
    set key [list $pin $related $type $edge]
    if {[dict exists $derated $key] && [dict exists $nominal $key]} {
      set new [expr {[dict get $derated $key] * 1e9}]
      set old [expr {[dict get $nominal $key] * 1e9}]
      lappend report [format "%-14s %-9s %-13s %-4s view %8.5f nominal %8.5f derated %8.5f" {*}$key $value $old $new]
      set line "$head[format %.5f $new]$tail"
      incr patched
    } else {
      lappend report [format "%-14s %-9s %-13s %-4s view %8.5f not found, kept" {*}$key $value]
      incr missing
    }
    set edge ""
  }
  lappend result $line
}
set handle [open $lib w]
puts -nonewline $handle [join $result \n]
close $handle
set handle [open $out/derated_checks.txt w]
puts $handle [join $report \n]
close $handle
puts "derated checks: $patched rewritten, $missing kept"
