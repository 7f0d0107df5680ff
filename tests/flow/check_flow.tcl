source [file dirname [info script]]/../../flow/common.tcl

read_db $::env(ODB)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# CONSTRAINTS
# Every name in the SDC must match, so the warnings of read_sdc count as errors.
set ::clock_tree_built 1
if {[catch {tee -quiet -variable log [list read_sdc $::env(SDC)]} message]} {
  fail "read_sdc: $message"
  set log ""
}
foreach line [split $log \n] {
  if {[regexp {WARNING STA|not found} $line]} {
    fail "sdc: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# Clocks are propagated as at sign-off. A port that is a clock's own source, such as a forwarded
# clock, belongs to the clock network and is no endpoint there. check_setup also lists endpoints
# reached only from an unclocked input under set_max_delay; those have a slack and are bounded.
set_propagated_clock [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -quiet -variable log [list check_setup -unconstrained_endpoints -verbose]
set unconstrained {}
foreach line [lrange [split [string trim $log] \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || $name in $clock_ports} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint eq "" || abs([get_property $endpoint slack_max]) > 1e20} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# MACROS
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name origin ($x $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating > 10} {
  fail "$floating supply pins in all are not connected"
}

if {[llength $failures]} {
  puts "check_flow: [llength $failures] failures in $::env(ODB)"
  exit 1
}
puts "check_flow: clean ($::env(ODB), $::env(SDC))"
