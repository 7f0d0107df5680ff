# EARLY ARCS OF THE SLOT-METRIC PORT
# write_timing_model writes one table for each edge of an output, from its latest path, and the chip takes it
# for hold as well. Each byte's early path through the data mux's select is shorter, so the pin gets a second
# group of each edge shifted by the early path's lead at nominal; the chip then takes the earlier group for hold.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc output_spread {ports} {
  set spread {}
  foreach port [get_ports $ports] {
    foreach side {min max} {
      foreach end [find_timing_paths -to $port -unconstrained -path_delay $side -group_path_count 50 -endpoint_path_count 8] {
        set path [$end path]
        set start [[$path start_path] arrival]
        set launch [expr {$start > 5e-9 ? "falling" : "rising"}]
        set delay [expr {[$path arrival] - $start}]
        set rf [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        set key [list [get_full_name $port] $launch $rf $side]
        if {![dict exists $spread $key]} {
          dict set spread $key $delay
        } elseif {$side eq "min" ? $delay < [dict get $spread $key] : $delay > [dict get $spread $key]} {
          dict set spread $key $delay
        }
      }
    }
  }
  return $spread
}
set sm_ports {sm_valid sm_data[0] sm_data[1] sm_data[2] sm_data[3] sm_data[4] sm_data[5] sm_data[6] sm_data[7]}
# falling-edge arcs with the falling tap (B disabled, as left by the view writer), rising with the rising tap
set spread [output_spread $sm_ports]
unset_disable_timing -from B -to X $selects
set_disable_timing -from A -to X $selects
set rising [output_spread $sm_ports]
dict for {key value} $rising { if {[lindex $key 1] eq "rising"} { dict set spread $key $value } }
set report [open $out/sm_spread.txt w]
dict for {key value} $spread { puts $report "$key [format %.4f [expr {$value * 1e9}]]" }
close $report

set lib $out/pcr_core_$view.lib
set handle [open $lib]
set text [read $handle]
close $handle
foreach pin $sm_ports {
  foreach edge {rising falling} {
    lassign [edge_group $text $pin $edge] start end
    set group [string range $text $start $end]
    set early $group
    foreach rf {rise fall} {
      if {![dict exists $spread [list $pin $edge $rf min]] || ![dict exists $spread [list $pin $edge $rf max]]} continue
      set lead [expr {([dict get $spread [list $pin $edge $rf max]] - [dict get $spread [list $pin $edge $rf min]]) * 1e9}]
      puts [format "sm early arc %-11s %-7s %s lead %.4f" $pin $edge $rf $lead]
      # shift the cell_rise or cell_fall values of this group
      set pattern [string map [list RF $rf] {cell_RF\(template_\d+\) \{[^\}]*values\("([^"]+)"\)}]
      if {[regexp -indices $pattern $early -> range]} {
        set values [split [string range $early {*}$range] ,]
        set shifted [join [lmap value $values {format %.5f [expr {[string trim $value] - $lead}]}] ,]
        set early [string replace $early {*}$range $shifted]
      }
    }
    # A copy without a condition is merged into the first group by the reader, so the copy gets one that
    # always holds somewhere in the period.
    set early [string map [list "timing() \{\n" "timing() \{\n        when : \"!sm_refclk\";\n"] $early]
    set text [string replace $text $end $end "\}\n      $early"]
  }
}
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
