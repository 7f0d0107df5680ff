# Writes the database's fill shapes (DEF FILLS), one a line: layer name and x1 y1 x2 y2 in database units.
# Run as: ODB=IN.odb OUT=FILLS.txt openroad -no_init -exit scripts/fill_dump.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getDefUnits] != 1000} { error "fill_dump: the database's unit is not 1 nm" }
set lines {}
foreach fill [$block getFills] {
  set box [$fill getRect]
  lappend lines "[[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set handle [open $::env(OUT) w]
puts -nonewline $handle [join [lsort $lines] \n]
close $handle
puts "fill_dump: [llength $lines] fill shapes in $::env(ODB)"
