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
tee -quiet -variable log [list check_setup -unconstrained_endpoints -verbose]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> count]} {
  fail "$count unconstrained endpoints: [lrange [split [string trim $log] \n] 1 10]"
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
