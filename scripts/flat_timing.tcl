set step $::env(STEP)
set out $::env(OUT)
set modes {func bist shift capture}
set corners {slow typical fast}
set port_patterns {ev0_valid ev0_data[*] ev1_valid ev1_data[*] sm_valid sm_data[*]}

# TOLERANCES
# Flat against the chip with the core's Liberty view: both take the same cells, netlist and SPEF, so they
# may differ only where the view simplifies the core. Its arcs are tables in the slew at the core's pin
# and its clock latency is one number per edge, while the flat run sees each register's own latency and
# takes out the tree's common part. Half of the 0.3 ns setup uncertainty is allowed for both.
set view_tolerance 0.150

# Flat against the core alone: the event ports' budget is one window over both clock edges, both data
# edges and all corners, so alone it is pessimistic by design, by up to 2.3 ns at one edge, while the
# slot-metric port's is given for each edge and corner and should come within the tolerance. Only the
# other direction is an error, a core that passes alone with more slack than the flat run gives it.
# The 50 ps margin is a tenth of the 0.55 ns that an event edge loses when the core is timed to the
# chip's pin window without its pads, so a budget error of that kind shows ten times over.
set core_tolerance 0.050

# The views are written from the core's functional SDC alone, so the chip with them is compared in func.
set view_modes {func}

# LIBERTY
# One corner a session. The kit has SRAM views at -55 C only for the fast corner. The core's timing views
# are named by flow/final.tcl's short corner names.
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C sg13g2_io_fast_1p32V_3p6V_m40C}
}
set view_names {slow slow typical typ fast fast}

proc fail {message} {
  puts "FLAT FAIL $message"
  exit 1
}

proc read_corner {corner} {
  lassign [dict get $::corner_libs $corner] cells macros pads
  read_liberty $::stdcell_dir/$cells.lib
  foreach macro {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $::sram_dir/${macro}_$macros.lib
  }
  read_liberty $::io_dir/$pads.lib
}

# Every warning of the SPEF reader is a net, pin or node left out, and is kept for the comparison.
# SIDE early or late puts the file in the parasitics of that side alone.
set unread {}
proc read_parasitics {file path {side ""}} {
  if {![file readable $file]} { fail "cannot read $file" }
  set options {}
  if {$path ne ""} { lappend options -path $path }
  switch $side {
    early { lappend options -name early -min }
    late { lappend options -name late -max }
  }
  sta::redirect_string_begin
  read_spef {*}$options $file
  set report [sta::redirect_string_end]
  puts -nonewline $report
  foreach line [split $report \n] {
    if {[string match Warning* $line]} { lappend ::unread $line }
  }
}

# BOUNDARY NETS
# A net that crosses the core's pins belongs to both SPEF files, and read_spef -path annotates only the
# part inside. Each such net is written again as one top-level net: the core's part with its nodes under
# u_core, joined at the core's pin to the chip's part, or to the chip's pins straight away while there is
# no chip SPEF. Coupling to other nets becomes capacitance to ground, as read_spef does by default.
proc spef_nets {file keep} {
  set names {}
  set nets {}
  set scale ""
  set stream [open $file r]
  set section ""
  while {[gets $stream line] >= 0} {
    if {$scale eq "" && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set factor [dict get {PF 1.0 FF 1e-3} [string toupper $unit]]
      set scale [expr {$value * $factor}]
      continue
    }
    if {$section eq "map"} {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} { dict set names $key $name; continue }
      set section ""
    }
    if {[string match {\*NAME_MAP*} $line]} { set section map; continue }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} { set section net; set lines {}; set wanted 0 }
    if {$section ne "net"} continue
    lappend lines $line
    if {[string match "\\*$keep *" $line]} { set wanted 1 }
    if {[string match {\*END*} $line]} {
      if {$wanted} { dict set nets $net $lines }
      set section ""
    }
  }
  close $stream
  if {$scale eq ""} { fail "$file has no *C_UNIT line" }
  return [list $names $nets $scale]
}

# Capacitances of spef_parts in pF, from a file whose capacitance unit is SCALE pF (the flow's corner
# copies scale it, flow/spef_corners.tcl).
proc scaled_caps {caps scale} {
  lmap entry $caps { list [lindex $entry 0] [expr {[lindex $entry 1] * $scale}] }
}

proc spef_name {names node} {
  if {[regexp {^(\*\d+)(.*)$} $node -> key rest] && [dict exists $names $key]} { return "[dict get $names $key]$rest" }
  return $node
}

# Returns {conn caps res} with node names resolved and renamed by the command prefix rename.
proc spef_parts {names net lines rename} {
  set conn {}
  set caps {}
  set res {}
  set pins {}
  set section ""
  set own [spef_name $names $net]
  foreach line $lines {
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} continue
    switch $section {
      CONN {
        if {[lindex $fields 0] in {*P *I}} {
          set pin [spef_name $names [lindex $fields 1]]
          lappend pins $pin
          lappend conn [list [lindex $fields 0] [{*}$rename $pin] [lindex $fields 2]]
        }
      }
      CAP {
        set node [spef_name $names [lindex $fields 1]]
        if {[llength $fields] == 4 && [string first "$own:" $node] != 0 && $node ni $pins} {
          set node [spef_name $names [lindex $fields 2]]
        }
        lappend caps [list [{*}$rename $node] [lindex $fields end]]
      }
      RES {
        lappend res [list [{*}$rename [spef_name $names [lindex $fields 1]]] \
          [{*}$rename [spef_name $names [lindex $fields 2]]] [lindex $fields 3]]
      }
    }
  }
  return [list $conn $caps $res]
}

# Node names of the core's part: internal nodes move to the top net, pins move under u_core, and the
# port becomes the joint.
proc core_node {own port top node} {
  if {$node eq $port} { return "$top:900000" }
  if {[string first "$own:" $node] == 0} { return "$top:[expr {100000 + [string range $node [string length "$own:"] end]}]" }
  return "u_core/$node"
}

proc chip_node {core_pins top node} {
  if {$node in $core_pins} { return "$top:900000" }
  return $node
}

proc write_boundary_spef {core_spef chip_spef file} {
  lassign [spef_nets $core_spef P] core_names core_nets core_scale
  set chip_names {}
  set chip_nets {}
  if {$chip_spef ne ""} { lassign [spef_nets $chip_spef I] chip_names chip_nets chip_scale }

  # chip nets by name
  set chip_by_name {}
  dict for {net lines} $chip_nets { dict set chip_by_name [spef_name $chip_names $net] $net }

  set stream [open $file w]
  puts $stream "*SPEF \"ieee 1481-1999\"\n*DESIGN \"pcr_chip\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing.tcl\""
  puts $stream "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $stream "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set count 0
  dict for {net lines} $core_nets {
    set own [spef_name $core_names $net]
    set port ""
    foreach line $lines { if {[regexp {^\*P\s+(\S+)} $line -> port]} break }
    set port [spef_name $core_names $port]
    set pin [sta::find_pin u_core/$port]
    if {$pin in {"" NULL}} { fail "the core SPEF names port $port, which u_core lacks" }
    set top [get_full_name [$pin net]]
    lassign [spef_parts $core_names $net $lines [list core_node $own $port $top]] conn caps res
    set caps [scaled_caps $caps $core_scale]
    set conn [lsearch -all -inline -not -index 0 $conn *P]

    if {[dict exists $chip_by_name $top]} {
      set chip_net [dict get $chip_by_name $top]
      set core_pins [list "u_core:$port" "u_core/$port"]
      lassign [spef_parts $chip_names $chip_net [dict get $chip_nets $chip_net] [list chip_node $core_pins $top]] \
        chip_conn chip_caps chip_res
      foreach entry $chip_conn {
        if {[lindex $entry 1] ne "$top:900000"} { lappend conn $entry }
      }
      lappend caps {*}[scaled_caps $chip_caps $chip_scale]
      lappend res {*}$chip_res
    } elseif {$chip_spef ne ""} {
      fail "the chip SPEF has no net $top at the core's pin $port"
    } else {
      # no chip wire yet: every chip pin on the net sits at the joint
      set joint 0
      foreach other [get_pins -of_objects [get_nets $top]] {
        if {[$other is_hierarchical]} continue
        set name [get_full_name $other]
        regsub {/([^/]+)$} $name {:\1} node
        lappend conn [list *I $node [expr {[get_property $other direction] eq "output" ? "O" : "I"}]]
        lappend res [list "$top:900000" $node 0.001]
      }
      foreach port_object [get_ports -quiet -of_objects [get_nets $top]] {
        lappend conn [list *P [get_full_name $port_object] [expr {[get_property $port_object direction] eq "output" ? "O" : "I"}]]
        lappend res [list "$top:900000" [get_full_name $port_object] 0.001]
      }
    }

    set total 0.0
    foreach cap $caps { set total [expr {$total + [lindex $cap 1]}] }
    puts $stream "*D_NET $top $total\n*CONN"
    foreach entry $conn { puts $stream [join $entry] }
    puts $stream "*CAP"
    set index 0
    foreach cap $caps { puts $stream "[incr index] [join $cap]" }
    puts $stream "*RES"
    set index 0
    foreach resistor $res { puts $stream "[incr index] [join $resistor]" }
    puts $stream "*END\n"
    incr count
  }
  close $stream
  return $count
}

# Drivers without parasitics, inside the core and elsewhere.
proc unannotated {{name ""}} {
  sta::redirect_string_begin
  if {$name eq ""} {
    report_parasitic_annotation -report_unannotated
  } else {
    report_parasitic_annotation -name $name -report_unannotated
  }
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} { fail "no parasitic annotation report" }
  set inside 0
  set outside 0
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} { set section [expr {$partial eq "" ? "none" : "partial"}]; continue }
    if {$section ne "none" || [string trim $line] eq ""} continue
    set name [string trim $line]
    # An output left open, as a spare cell's is, has no wire to extract.
    set pin [sta::find_pin $name]
    if {$pin ni {"" NULL} && [$pin net] in {"" NULL}} continue
    if {[string match u_core/* $name]} { incr inside; continue }

    # A chip pin and its pad's own terminal are one point, with no wire to extract.
    if {[llength [get_ports -quiet $name]] > 0} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} continue
    incr outside
  }
  return [list $inside $outside]
}

# CORE STATEMENTS IN THE FLAT RUN
# The chip's SDC sees the core as one cell, so it names none of the core's clock crossings nor the strap
# register that selects the slot-metric clock, and flat timing would take both as synchronous paths. The
# core's own SDC of the mode is therefore read again for its case values on inner pins and its exceptions
# between clocks. Statements at the core's ports are left to the chip's SDC, which times the pins.
proc replay_core_sdc {file} {
  set ::replayed {}
  set ::skipped 0
  set kept {set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing}
  set renamed [concat $kept {get_pins get_ports all_inputs all_outputs get_cells source create_clock create_generated_clock set_input_delay
    set_output_delay set_load set_driving_cell set_timing_derate set_clock_uncertainty set_max_fanout set_propagated_clock}]
  foreach command $renamed { rename ::$command ::flat_$command }
  foreach command $renamed {
    proc ::$command {args} [list replay_statement $command $kept]
  }
  set status [catch {uplevel #0 [list source $file]} error]
  foreach command $renamed {
    rename ::$command {}
    rename ::flat_$command ::$command
  }
  if {$status} { fail "replay of $file: $error" }
}

proc replay_statement {command kept} {
  upvar args args
  switch $command {
    get_pins - get_cells {
      # every name of a list argument moves under u_core, and options stay as they are
      set names [lmap word $args {lmap name $word {expr {[string match -* $name] ? $name : "u_core/$name"}}}]
      return [uplevel 1 [linsert $names 0 flat_$command]]
    }
    get_ports - all_inputs - all_outputs { return [list PORT $args] }
    source {
      # The signoff helpers only place port budgets, which the chip's SDC replaces.
      if {[string match /opt/signoff/* [lindex $args 0]]} {
        proc ::at_mean_arrival {clock} { return [list -clock $clock] }
        return
      }
      return [uplevel 1 [linsert $args 0 flat_source]]
    }
  }
  if {$command ni $kept || [lsearch -exact [join $args] PORT] >= 0} {
    incr ::skipped
    return
  }
  lappend ::replayed [concat $command $args]
  return [uplevel 1 [linsert $args 0 flat_$command]]
}

proc port_slack {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  # one path for each group, so the worst is taken over the groups
  set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return none }
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

# COMPARISON
proc read_result {file} {
  if {![file readable $file]} { fail "no result $file: its session did not finish" }
  set stream [open $file r]
  set result {}
  foreach line [split [read $stream] \n] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      "" {}
      unannotated { dict set result unannotated [lrange $fields 1 end] }
      unread { dict set result unread [list [lindex $fields 1] [join [lrange $fields 2 end]]] }
      wns - tns { dict set result [lindex $fields 0] [lindex $fields 1] [lindex $fields 2] }
      port { dict set result port [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
      flop - latch {
        if {[llength $fields] != 4 || ![regexp {^(-?[0-9]+\.[0-9]+|none)$} [lindex $fields 2]]} { fail "$file: unparsed line '$line'" }
        dict set result [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 3]
      }
      default { fail "$file: unparsed line '$line'" }
    }
  }
  close $stream
  foreach key {unannotated unread wns tns port {flop setup} {latch borrow} {latch leaving}} {
    if {![dict exists $result {*}$key]} { fail "$file: no $key" }
  }
  return $result
}

# Returns the difference as an error string, or "" when it is within the rule.
proc port_difference {flat other rule tolerance} {
  if {$flat eq "none" && $other eq "none"} { return "" }
  if {$flat eq "none" || $other eq "none"} { return "timed at one level only" }
  # Slacks are read to the picosecond, so the difference is compared in whole picoseconds: as a
  # float, 0.657 - 0.507 came out above a tolerance of 0.150.
  set difference [expr {round(($other - $flat) * 1000) / 1000.0}]
  if {$rule eq "two-sided" && abs($difference) > $tolerance} { return [format %+.3f $difference] }
  if {$rule eq "optimistic" && $difference > $tolerance} { return [format %+.3f $difference] }
  return ""
}

if {$step eq "compare"} {
  set run_modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : $modes}]
  set run_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corners}]
  set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : {flat core chip}}]
  if {"flat" ni $levels || "core" ni $levels} { fail "the comparison needs the flat and core levels, not '$levels'" }
  set failures {}
  set lines {}
  set port_lines {}
  set register_lines {}
  if {$::env(CHIP_SPEF) eq ""} {
    lappend lines "ESTIMATE: the chip netlist $::env(CHIP_NETLIST) has no SPEF, so the chip's own wires carry no parasitics"
  }
  if {[info exists ::env(EARLY_CORE_SPEF)]} {
    lappend lines "ONE-SIDED: early side from $::env(EARLY_CORE_SPEF) and $::env(EARLY_CHIP_SPEF), late side from $::env(CORE_SPEF) and $::env(CHIP_SPEF), the core's read from its copy for each corner"
  }
  lappend lines [format "%-8s %-5s %9s %9s %9s %9s" mode corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $run_corners {
    foreach mode $run_modes {
      foreach level $levels { set $level [read_result [file join $out ${level}_${mode}_$corner.txt]] }
      lappend lines [format "%-8s %-5s %9.3f %9.3f %9.3f %9.3f" $mode $corner [dict get $flat wns max] \
        [dict get $flat tns max] [dict get $flat wns min] [dict get $flat tns min]]
      # A flat path that misses is a miss, whatever the levels read alone.
      foreach {side check} {max setup min hold} {
        if {[dict get $flat wns $side] < 0} {
          lappend failures "$mode $corner flat $check: worst slack [format %.3f [dict get $flat wns $side]] ns"
        }
      }

      # registers at each level
      foreach level $levels {
        set flop [lindex [dict get [set $level] flop setup] 0]
        lassign [dict get [set $level] latch borrow] borrow latch
        set leaving [lindex [dict get [set $level] latch leaving] 0]
        lappend register_lines [format "%-8s %-5s %-5s %8s %8s %8s  %s" $mode $corner $level $flop $borrow $leaving $latch]
        if {$level ne "chip" && $flop eq "none"} { lappend failures "$mode $corner $level: no flop timed for setup" }
      }

      foreach level $levels {
        lassign [dict get [set $level] unread] count first
        if {$count > 0} { lappend failures "$mode $corner $level: $count warnings reading SPEF, first: $first" }
      }

      # Both runs read the same core netlist and SPEF, so the flat run must annotate the core as the core's own run does.
      lassign [dict get $flat unannotated] inside outside
      set alone [tcl::mathop::+ {*}[dict get $core unannotated]]
      if {$inside != $alone} {
        lappend failures "$mode $corner: $inside drivers in u_core without parasitics, against $alone in the core's own run"
      }
      if {$::env(CHIP_SPEF) ne "" && $outside > 0} {
        lappend failures "$mode $corner: $outside chip drivers without parasitics"
      }

      # worst slack of each port group at each level
      foreach group {ev0 ev1 sm} {
        set row [format "%-8s %-5s %-4s" $mode $corner $group]
        foreach side {max min} {
          foreach level $levels {
            set worst none
            dict for {port sides} [dict get [set $level] port] {
              if {![string match ${group}_* $port]} continue
              set slack [dict get $sides $side]
              if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} { set worst $slack }
            }
            append row [format " %8s" $worst]
          }
        }
        lappend port_lines $row
      }

      set comparisons [list core optimistic $core_tolerance]
      if {"chip" in $levels && $mode in $view_modes} { lappend comparisons chip two-sided $view_tolerance }
      foreach {level rule tolerance} $comparisons {
        set ports [dict get [set $level] port]
        dict for {port sides} [dict get $flat port] {
          dict for {side slack} $sides {
            if {![dict exists $ports $port $side]} { lappend failures "$mode $corner $level: no $port"; continue }
            set other [dict get $ports $port $side]
            set error [port_difference $slack $other $rule $tolerance]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            if {$error ne ""} {
              lappend failures "$mode $corner $level $port $check: flat $slack, $level alone $other ($error)"
            }
          }
        }
      }
    }
  }
  lappend lines "" "setup at registers (ns): worst flop slack, largest time borrowed at a lockup latch, worst slack of the paths leaving the latches"
  lappend lines [format "%-8s %-5s %-5s %8s %8s %8s  %s" mode corner level flop borrow leaving latch]
  lappend lines {*}$register_lines
  if {"chip" in $levels} {
    lappend lines "" "worst port slack (ns), setup then hold, flat, core alone and chip with the core's view"
  } else {
    lappend lines "" "worst port slack (ns), setup then hold, flat and core alone"
  }
  lappend lines [format "%-8s %-5s %-4s" mode corner port][join [lmap level [concat $levels $levels] {format " %8s" $level}] ""]
  lappend lines {*}$port_lines
  set file [open [file join $out summary.txt] w]
  foreach line [concat $lines [lmap failure $failures {string cat "FLAT FAIL " $failure}]] {
    puts $line
    puts $file $line
  }
  set verdict [expr {[llength $failures] ? "FLAT FAIL [llength $failures] flat misses, port comparisons or reads" : "FLAT PASS"}]
  puts $verdict
  puts $file $verdict
  close $file
  exit [expr {[llength $failures] > 0}]
}

# ONE-SIDED PARASITICS
# read_spef -min and -max without a name keep only the last file of their side, so the core read with
# -path would be dropped by the chip's file. Each side is therefore read into named parasitics, which
# gather all files of the side, and a scene takes the early ones for the early side of every check and
# the late ones for the late side.
proc one_sided_scene {} {
  define_scene one_sided -liberty [lmap library [get_libs *] {get_name $library}] -spef_min early -spef_max late
  set_operating_conditions -analysis_type on_chip_variation
}

# ONE SESSION
set mode $::env(MODE)
set core_sdc_dir [expr {[info exists ::env(CORE_SDC_DIR)] ? $::env(CORE_SDC_DIR) : "constraints/pcr_core"}]
set corner $::env(CORNER)
if {$corner ni $corners || $mode ni $modes} { fail "unknown corner $corner or mode $mode" }
set result [file join $out ${step}_${mode}_$corner.txt]
# The core's SPEF of one corner, where its extraction gives one for each.
if {[info exists ::env(CORE_SPEF_$corner)]} { set ::env(CORE_SPEF) $::env(CORE_SPEF_$corner) }
if {[info exists ::env(EARLY_CORE_SPEF_$corner)]} { set ::env(EARLY_CORE_SPEF) $::env(EARLY_CORE_SPEF_$corner) }
# With EARLY_CORE_SPEF and EARLY_CHIP_SPEF, the files of CORE_SPEF and CHIP_SPEF are the late side.
set one_sided [info exists ::env(EARLY_CORE_SPEF)]
set late [expr {$one_sided ? "late" : ""}]
file mkdir $out
file delete -force $result

# The layouts are routed, so the SDCs take their clock-tree branch.
set ::clock_tree_built 1

if {[catch {
  read_corner $corner

  if {$step eq "core"} {
    read_verilog $::env(CORE_NETLIST)
    link_design pcr_core
    read_parasitics $::env(CORE_SPEF) "" $late
    if {$one_sided} {
      read_parasitics $::env(EARLY_CORE_SPEF) "" early
      one_sided_scene
    }
    # The slot-metric port's budget is the corner's, as in sign-off.
    set ::SIGNOFF_ROLE $corner
    read_sdc $core_sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
  } elseif {$step eq "chip"} {
    if {$one_sided} { fail "the core's views hold one extraction, so the chip with them has no early side" }
    read_liberty $::env(CORE_VIEW_DIR)/pcr_core_[dict get $view_names $corner].lib
    read_verilog $::env(CHIP_NETLIST)
    link_design pcr_chip
    if {$::env(CHIP_SPEF) ne ""} { read_parasitics $::env(CHIP_SPEF) "" }
    read_sdc constraints/pcr_chip/$mode.sdc
    # The flat run launches the slot-metric bytes from the clock network itself, for which the tool takes
    # no reconvergence credit; the view launches them from a clock pin behind the sm_refclk pad and took
    # the pad's 0.136 ns at slow (run flat-probe-1). The chip with the view is therefore timed without it.
    set ::sta_crpr_enabled 0
  } elseif {$step eq "flat"} {
    read_verilog $::env(CORE_NETLIST)
    read_verilog $::env(CHIP_NETLIST)
    link_design pcr_chip
    read_parasitics $::env(CORE_SPEF) u_core $late
    if {$::env(CHIP_SPEF) ne ""} { read_parasitics $::env(CHIP_SPEF) "" $late }
    set boundary [file join $out boundary_${mode}_$corner.spef]
    puts "boundary nets: [write_boundary_spef $::env(CORE_SPEF) $::env(CHIP_SPEF) $boundary]"
    read_parasitics $boundary "" $late
    if {$one_sided} {
      read_parasitics $::env(EARLY_CORE_SPEF) u_core early
      if {$::env(EARLY_CHIP_SPEF) ne ""} { read_parasitics $::env(EARLY_CHIP_SPEF) "" early }
      set boundary [file join $out boundary_early_${mode}_$corner.spef]
      puts "early boundary nets: [write_boundary_spef $::env(EARLY_CORE_SPEF) $::env(EARLY_CHIP_SPEF) $boundary]"
      read_parasitics $boundary "" early
      one_sided_scene
    }
    read_sdc constraints/pcr_chip/$mode.sdc
    replay_core_sdc constraints/pcr_core/$mode.sdc
    puts "core statements replayed: [llength $::replayed], left to the chip: $::skipped"
    foreach statement $::replayed {
      puts "  [lmap word $statement {expr {[regexp {^_[0-9a-f]+_p_(Pin|Clock)$} $word] ? [get_name $word] : $word}}]"
    }
  } else {
    fail "unknown step $step"
  }
} error]} {
  fail "$step $mode $corner: $error"
}

# SCAN DATA WITH THE ENABLE HELD LOW
# A scan flop's next state is SCE ? SCD : D, but the library checks setup and hold on SCD without a condition.
# Where the mode's case analysis holds SCE at 0, SCD carries nothing into the flop, so its checks are left out.
# In bist that is each lockup latch's path to the next chain flop, which the clk_core pad's slow fall shortens.
set idle_scan {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"] {
  set name [get_full_name $cell]
  if {[sta::pin_sim_logic_value [get_pins $name/SCE]] eq "0"} { lappend idle_scan [get_pins $name/SCD] }
}
puts "scan data pins with SCE held at 0: [llength $idle_scan]"
if {[llength $idle_scan]} { set_false_path -to $idle_scan }

set lines {}
if {$one_sided} {
  set counts [unannotated early]
  if {$counts ne [unannotated late]} { fail "$step $mode $corner: drivers without parasitics, early $counts, late [unannotated late]" }
  lappend lines "unannotated $counts"
} else {
  lappend lines "unannotated [unannotated]"
}
lappend lines "unread [llength $unread] [lindex $unread 0]"
foreach side {max min} {
  lappend lines "wns $side [format %.3f [worst_slack -$side]]"
  lappend lines "tns $side [format %.3f [total_negative_slack -$side]]"
}

# FLOPS AND LOCKUP LATCHES
# A lockup latch that borrows time ends its path at zero slack, which then stands as the setup WNS. The
# worst setup slack at edge-triggered registers (flops and SRAM macros) is therefore given apart, with the
# latches' largest borrow and the worst slack of the paths through their outputs.
set flop_setup none
set flop_pin none
foreach path [find_timing_paths -to [all_registers -edge_triggered -data_pins] -path_delay max \
    -group_path_count 1 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$flop_setup eq "none" || $slack < $flop_setup} {
    set flop_setup $slack
    set flop_pin [get_full_name [get_property $path endpoint]]
  }
}
if {$flop_setup ne "none"} { set flop_setup [format %.3f $flop_setup] }
lappend lines "flop setup $flop_setup $flop_pin"

set borrow none
set borrow_latch none
set latch_pins [all_registers -level_sensitive -data_pins]
if {[llength $latch_pins]} {
  # The tool gives the borrow only in its path report, so it is read from there.
  sta::redirect_string_begin
  report_checks -to $latch_pins -path_delay max -group_path_count [llength $latch_pins] -endpoint_path_count 1 \
    -format full -digits 3
  set report [sta::redirect_string_end]
  set borrow 0.000
  set ends 0
  set borrows 0
  foreach line [split $report \n] {
    if {[regexp {^Endpoint: (\S+)} $line -> latch]} { incr ends }
    if {[regexp {^actual time borrow\s+(-?[0-9.]+)\s*$} $line -> time]} {
      incr borrows
      if {$time > $borrow} {
        set borrow $time
        set borrow_latch $latch
      }
    }
  }
  if {$ends == 0 || $ends != $borrows} { fail "$step $mode $corner: $ends latch paths, $borrows time borrows in their report" }
}
lappend lines "latch borrow $borrow $borrow_latch"

set leaving none
set leaving_pin none
set latch_outputs [get_pins -quiet -of_objects [all_registers -level_sensitive] -filter "direction == output"]
if {[llength $latch_outputs]} {
  foreach path [find_timing_paths -through $latch_outputs -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$leaving eq "none" || $slack < $leaving} {
      set leaving $slack
      set leaving_pin [get_full_name [get_property $path endpoint]]
    }
  }
}
if {$leaving ne "none"} { set leaving [format %.3f $leaving] }
lappend lines "latch leaving $leaving $leaving_pin"

foreach port [get_ports $port_patterns] {
  foreach side {max min} {
    lappend lines "port [get_full_name $port] $side [port_slack $port $side]"
  }
}
set file [open $result w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Paths at chosen ports, for reading a miss (REPORT_PORTS="sm_valid sm_data[0]"); they go to the log only.
if {[info exists ::env(REPORT_PORTS)]} {
  foreach port [get_ports $::env(REPORT_PORTS)] {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    report_checks $direction $port -path_delay min_max -format full_clock_expanded -fields {slew cap} -digits 3
  }
}
# The worst setup path of the session, for reading a miss inside (REPORT_WORST=1); to the log only.
if {[info exists ::env(REPORT_WORST)]} {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
}
