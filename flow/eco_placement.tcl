# Cells and their masters before a repair.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes only new and resized cells, so that the wires of the others still fit. A FIRM cell (a
# read-data register) that was resized is legalized too and stays FIRM after: the placer leaves FIRM
# cells where they stand, and a register upsized in place had overlapped its neighbour.
proc place_changed_cells {masters} {
  set locked {}
  set firm {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set same [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]}]
    if {$status eq "PLACED" && $same} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {$status eq "FIRM" && !$same} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
}
