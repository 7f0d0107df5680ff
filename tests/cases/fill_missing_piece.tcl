# Takes the first fill rectangle out of a database, for make fill-match-bad.
read_db $::env(ODB)
set fill [lindex [[ord::get_db_block] getFills] 0]
if {$fill eq ""} { error "fill_missing_piece: $::env(ODB) holds no fill" }
set box [$fill getRect]
puts "removed [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
odb::dbFill_destroy $fill
write_db $::env(OUT)
