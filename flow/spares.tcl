# SPARE CLUSTER
# Each cluster carries the cells for a small metal-only fix, all named spare_<cluster>_. Every input is
# tied inactive, a reset high and the rest low, from tie cells of at most eight loads each, and every
# output is left open.
set spare_mix {
  inv    sg13g2_inv_2     2
  nand2  sg13g2_nand2_1   2
  nor2   sg13g2_nor2_1    2
  mux2   sg13g2_mux2_1    1
  ao21   sg13g2_a21o_1    1
  xor2   sg13g2_xor2_1    1
  buf2   sg13g2_buf_2     1
  buf8   sg13g2_buf_8     1
  dfrbp  sg13g2_dfrbp_1   1
  sdfrbp sg13g2_sdfrbp_1  1
}
set spare_tie_loads 8

proc spare_tie {block cluster level count} {
  set master [[ord::get_db] findMaster [dict get {lo sg13g2_tielo hi sg13g2_tiehi} $level]]
  set inst [odb::dbInst_create $block $master ${cluster}_tie${level}_$count]
  set net [odb::dbNet_create $block ${cluster}_${level}_$count]
  [$inst findITerm [dict get {lo L_LO hi L_HI} $level]] connect $net
  return [list $inst $net]
}

proc spare_cluster {block gaps_name cluster x y} {
  upvar $gaps_name gaps
  set db [ord::get_db]
  set cells {}
  set nets {}
  set loads [dict create lo {} hi {}]
  foreach {kind master_name count} $::spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$index]
      if {$inst eq "NULL"} { error "spares: ${cluster}_${kind}_$index exists already" }
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set level [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "hi" : "lo"}]
        dict lappend loads $level $iterm
      }
    }
  }

  foreach level {lo hi} {
    set count 0
    foreach iterm [dict get $loads $level] {
      if {$count % $::spare_tie_loads == 0} {
        lassign [spare_tie $block $cluster $level [expr {$count / $::spare_tie_loads}]] tie net
        lappend cells $tie
        lappend nets $net
      }
      $iterm connect $net
      incr count
    }
  }

  foreach net $nets { $net setDoNotTouch 1 }

  foreach inst $cells {
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setDoNotTouch 1
  }
  spare_place $block gaps $cells $x $y
  return [llength $cells]
}

# SPARE PLAN
# A grid of COLUMNS by ROWS over the outline, with each point that falls on a macro or its halo moved to the
# nearest side of that macro within the point's own grid cell, and the points EXTRA (name x y, in um). Each cluster is named by its grid position, spare_c<column>r<row>,
# and an extra one by the grid cell it falls in with a letter.
proc spare_on_macro {macros halo x y} {
  foreach macro $macros {
    lassign $macro left bottom right top
    if {$x >= $left - $halo && $x <= $right + $halo && $y >= $bottom - $halo && $y <= $top + $halo} { return 1 }
  }
  return 0
}

proc spare_points {block columns rows halo extra} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  set pitch_x [expr {$width / $columns}]
  set pitch_y [expr {$height / $rows}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }

  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set name [format "spare_c%02dr%d" $column $row]
      set x [expr {($column + 0.5) * $pitch_x}]
      set y [expr {($row + 0.5) * $pitch_y}]
      foreach macro $macros {
        lassign $macro left bottom right top
        if {![spare_on_macro [list $macro] $halo $x $y]} continue
        set best ""
        foreach {cx cy} [list [expr {$left - $halo - 15}] $y [expr {$right + $halo + 15}] $y \
                             $x [expr {$bottom - $halo - 15}] $x [expr {$top + $halo + 15}]] {
          if {$cx < $column * $pitch_x || $cx > ($column + 1) * $pitch_x} continue
          if {$cy < $row * $pitch_y || $cy > ($row + 1) * $pitch_y} continue
          if {[spare_on_macro $macros $halo $cx $cy]} continue
          set distance [expr {hypot($cx - $x, $cy - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
        }
        if {$best eq ""} { error "spares: $name lies on a macro with no side in its grid cell" }
        lassign $best distance x y
        break
      }
      lappend points [list $name $x $y]
    }
  }
  foreach {name x y} $extra { lappend points [list $name $x $y] }
  return $points
}

# SPARE SITES
# Where logic is packed, the free sites lie in short gaps, and the legalizer, with every other cell held,
# spread a cluster over 200 um. So each cluster's cells, widest first, go straight into the free gap
# nearest to the cluster's point that holds them, and the legalizer only checks them.
proc spare_gaps {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows "[$box yMin] [$box xMin]" [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set gaps [dict create]
  dict for {key row} $rows {
    set y [lindex $key 0]
    lassign $row left right site orient
    set used {}
    if {[dict exists $taken $y]} {
      foreach interval [dict get $taken $y] {
        if {[lindex $interval 1] > $left && [lindex $interval 0] < $right} { lappend used $interval }
      }
    }
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$y0 <= $y && $y1 > $y && $x1 > $left && $x0 < $right} { lappend used [list $x0 $x1] }
    }
    set free {}
    set start $left
    foreach interval [lsort -integer -index 0 $used] {
      lassign $interval x0 x1
      if {$x0 > $start} { lappend free [list $start $x0] }
      set start [expr {max($start, $x1)}]
    }
    if {$right > $start} { lappend free [list $start $right] }
    dict set gaps $key [list $left $site $orient $free]
  }
  return $gaps
}

proc spare_place {block gaps_name cells x y} {
  upvar $gaps_name gaps
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set reach [expr {200 * $dbu}]
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    dict for {key row} $gaps {
      set row_y [lindex $key 0]
      if {abs($row_y - $y) > $reach} continue
      lassign $row origin site orient free
      set index 0
      foreach gap $free {
        lassign $gap g0 g1
        set first [expr {$origin + int(ceil(double($g0 - $origin) / $site)) * $site}]
        set last [expr {$origin + int(floor(double($g1 - $width - $origin) / $site)) * $site}]
        if {$last >= $first && abs(($first + $last) / 2 - $x) <= $reach + ($g1 - $g0)} {
          set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
          set at [expr {min(max($want, $first), $last)}]
          set distance [expr {hypot($at + $width / 2.0 - $x, $row_y + $height / 2.0 - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $key $index $at] }
        }
        incr index
      }
    }
    if {$best eq ""} { error "spares: no free gap for [$inst getName]" }
    lassign $best distance key index at
    set row_y [lindex $key 0]
    lassign [dict get $gaps $key] origin site orient free
    lassign [lindex $free $index] g0 g1
    set pieces {}
    if {$at > $g0} { lappend pieces [list $g0 $at] }
    if {$g1 > $at + $width} { lappend pieces [list [expr {$at + $width}] $g1] }
    set free [lreplace $free $index $index {*}$pieces]
    dict set gaps $key [list $origin $site $orient $free]
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus PLACED
  }
}
