read_db $::env(EM_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set out [open $::env(EM_GEOMETRY) w]

proc microns {box} {
  global units
  return [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# SUPPLY SHAPES
# A wire is one line a shape, and a via one line with its cut layer, the bounding box of its cuts and
# their number, besides a wire for each of its metal layers.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] [microns $box]"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL" || $via eq ""} { set via [$box getBlockVia] }
      lassign [$box getViaXY] x y
      # the via's own metal carries the current between the cuts of a stack
      set cuts {}
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} { lappend cuts $part; continue }
        puts $out [format "wire %s %s %.4f %.4f %.4f %.4f" $name [$layer getName] [expr {($x + [$part xMin]) / $units}] \
          [expr {($y + [$part yMin]) / $units}] [expr {($x + [$part xMax]) / $units}] [expr {($y + [$part yMax]) / $units}]]
      }
      if {[llength $cuts] == 0} { error "via without cuts on $name at [microns $box]" }
      set cut_layer [[[lindex $cuts 0] getTechLayer] getName]
      set xs {}
      set ys {}
      foreach cut $cuts { lappend xs [$cut xMin] [$cut xMax]; lappend ys [$cut yMin] [$cut yMax] }
      set bound [format "%.4f %.4f %.4f %.4f" [expr {($x + [tcl::mathfunc::min {*}$xs]) / $units}] \
        [expr {($y + [tcl::mathfunc::min {*}$ys]) / $units}] [expr {($x + [tcl::mathfunc::max {*}$xs]) / $units}] \
        [expr {($y + [tcl::mathfunc::max {*}$ys]) / $units}]]
      puts $out "via $name $cut_layer $bound [llength $cuts]"
    }
  }
}
# PINS
# The solver also runs currents through the instances' own supply pins. Their bounding boxes are enough
# to tell them from the grid.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { dict set layers [$layer getName] 1 }
      }
    }
    set bound [$iterm getBBox]
    foreach layer [dict keys $layers] { puts $out "pin $name $layer [microns $bound]" }
  }
}
close $out
