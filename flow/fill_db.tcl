# METAL FILL IN THE DATABASE
# Puts a level's metal fill, the rectangles that flow/core_fill.py (block) or flow/chip_gds.py (chip) wrote
# into the GDS, into the routed database as its fill shapes (DEF FILLS), so that the GDS and the database
# that timing and sign-off read hold one fill (scripts/fill_match.py holds the two to each other). Then
# extracts the level with the fill.
#
# Inputs: DESIGN (pcr_core or pcr_chip), INPUT_DB (the routed database without fill), FILL_SHAPES (the
# shapes file), SPEF_FILE (the routed level's extraction without fill), STAGE_DIR, THREADS.
# Writes DESIGN.odb, DESIGN_fill.spef, each corner's copy of both extractions, and fill_caps.txt.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
source [file dirname [info script]]/spef_corners.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[llength [$block getFills]]} { error "fill_db: the routed database already holds fill" }

# FILL SHAPES
set layers {}
set counts {}
set handle [open $::env(FILL_SHAPES)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 5 || ![string is integer -strict [lindex $line 4]]} {
    error "fill_db: cannot read the fill line '$line'"
  }
  lassign $line name x1 y1 x2 y2
  if {![dict exists $layers $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} { error "fill_db: no layer $name in the technology" }
    dict set layers $name $layer
  }
  odb::dbFill_create $block 0 0 [dict get $layers $name] $x1 $y1 $x2 $y2
  dict incr counts $name
}
close $handle
if {[dict size $counts] == 0} { error "fill_db: $::env(FILL_SHAPES) holds no fill" }
dict for {name count} $counts { puts "fill_db: $name $count rectangles" }
set design $::env(DESIGN)
write_db $out/$design.odb

# EXTRACTION WITH FILL
# The sign-off command's extraction (OpenRCX with the kit's rules) leaves the database's fill shapes out, and
# a floating net's shapes too; it counts fill only on a supply net (tests/cases/fill_extraction). The fill
# is floating, and a floating conductor can only raise each net's capacitance, by no more than the same
# conductor tied to ground would (Thomson's theorem: tying it to a fixed potential adds one more constraint
# on the field). So in this session only, every fill rectangle becomes a shape of the ground net, and the
# extraction gives each net's capacitance with fill as an upper bound; the routed extraction without fill
# is the lower bound. Neither this session's database nor its ground shapes are written.
set ground [$block findNet VSS]
if {$ground eq "NULL" || $ground eq ""} { error "fill_db: $design has no VSS net" }
set swire [odb::dbSWire_create $ground ROUTED]
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbSBox_create $swire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  odb::dbFill_destroy $fill
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${design}_fill.spef

# Each corner's copy of both extractions, as the views and flat timing read them.
foreach corner {slow typ fast} {
  corner_spef $corner $out/${design}_fill.spef
  corner_spef $corner $::env(SPEF_FILE)
}

# FILL'S SHARE
# Each net's total capacitance with and without fill, from the two nominal extractions.
proc net_caps {file} {
  set caps {}
  set handle [open $file]
  set names {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index $name
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> net cap]} {
      if {[dict exists $names $net]} { set net [dict get $names $net] }
      dict set caps $net $cap
    }
  }
  close $handle
  if {[dict size $caps] == 0} { error "fill_db: no *D_NET in $file" }
  return $caps
}
set without [net_caps $::env(SPEF_FILE)]
set with [net_caps $out/${design}_fill.spef]
set sum_without 0.0
set sum_with 0.0
set largest {0.0 none 0.0}
set missing 0
dict for {net cap} $without {
  if {![dict exists $with $net]} { incr missing; continue }
  set filled [dict get $with $net]
  set sum_without [expr {$sum_without + $cap}]
  set sum_with [expr {$sum_with + $filled}]
  if {$filled - $cap > [lindex $largest 0]} { set largest [list [expr {$filled - $cap}] $net $cap] }
}
if {$missing} { error "fill_db: $missing nets of the routed extraction are missing with fill" }
set report [open $out/fill_caps.txt w]
puts $report "$design"
puts $report [format "nets %d, total capacitance %.2f pF without fill, %.2f pF with fill (+%.1f%%)" \
  [dict size $without] $sum_without $sum_with [expr {100.0 * ($sum_with - $sum_without) / $sum_without}]]
lassign $largest delta net cap
puts $report [format "largest rise %.2f fF on %s (%.2f fF without fill)" [expr {$delta * 1000}] $net [expr {$cap * 1000}]]
close $report
foreach line [split [string trim [read [set handle [open $out/fill_caps.txt]]]] \n] { puts "fill_db: $line" }
close $handle
