# Fill and extraction: one signal wire with metal fill beside it on its own layer and under it.
#
# A 100 um Metal2 wire, 0.2 um wide, runs between two pins. The fill is 1 um by 4 um pieces on a 5 um
# pitch, 0.42 um from the wire on both sides on Metal2 (the fill's spacing to signal metal) and centred
# under it on Metal1. The same pieces are written into the database in each way that it can hold them,
# one database a variant, and each is extracted as the sign-off command extracts a block: OpenRCX with the
# kit's rules file, one process corner. The wire's total capacitance from each SPEF goes to the table.
#
# Run as: FILL_CASE_OUT=DIR openroad -no_init -exit tests/cases/fill_extraction/case.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set out $::env(FILL_CASE_OUT)
file mkdir $out
read_lef $platform_dir/lef/sg13g2_tech.lef

set db [ord::get_db]
set tech [$db getTech]
set m1 [$tech findLayer Metal1]
set m2 [$tech findLayer Metal2]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip fill_case]

proc um {value} { return [expr {int(round($value * 1000))}] }

# THE SIGNAL
# Metal2 is upright in this kit, so the wire runs along y, at x = 60 um from y = 10 to 110 um.
$block setDieArea [odb::Rect x 0 0 [um 120] [um 120]]
set sig [odb::dbNet_create $block sig]
foreach {name y} {a 10 b 110} {
  set bterm [odb::dbBTerm_create $sig $name]
  $bterm setIoType [expr {$name eq "a" ? "INPUT" : "OUTPUT"}]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $m2 [um 59.9] [um [expr {$y - 0.1}]] [um 60.1] [um [expr {$y + 0.1}]]
  $pin setPlacementStatus PLACED
}
set wire [odb::dbWire_create $sig]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m2 ROUTED
$encoder addPoint [um 60] [um 10]
$encoder addPoint [um 60] [um 110]
$encoder end

# THE PIECES
# {layer x1 y1 x2 y2} in um: Metal2 pieces on both sides 0.42 um from the wire's edges (60.1 + 0.42),
# Metal1 pieces centred under it.
set pieces {}
for {set y 12.0} {$y + 4.0 <= 108.0} {set y [expr {$y + 5.0}]} {
  lappend pieces [list $m2 60.52 $y 61.52 [expr {$y + 4.0}]]
  lappend pieces [list $m2 58.48 $y 59.48 [expr {$y + 4.0}]]
  lappend pieces [list $m1 59.50 $y 60.50 [expr {$y + 4.0}]]
}

proc extract {name} {
  global out rules
  set handle [open $out/$name.tcl w]
  puts $handle "read_db $out/$name.odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $rules"
  puts $handle "write_spef $out/$name.spef"
  close $handle
  write_db $out/$name.odb
  exec openroad -no_init -no_splash -threads 1 -exit $out/$name.tcl > $out/$name.log 2>@1
}

# 1. No fill.
extract none

# 2. Fill as the database's fill shapes (DEF FILLS), as density_fill writes it.
set made {}
foreach piece $pieces {
  lassign $piece layer x1 y1 x2 y2
  lappend made [odb::dbFill_create $block 0 0 $layer [um $x1] [um $y1] [um $x2] [um $y2]]
}
extract dbfill
foreach fill [$block getFills] { odb::dbFill_destroy $fill }

# 3 and 4. Fill as special wires of a net of its own, floating (sigType SIGNAL), then of the ground net.
proc special_pieces {net} {
  global pieces
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach piece $pieces {
    lassign $piece layer x1 y1 x2 y2
    odb::dbSBox_create $swire $layer [um $x1] [um $y1] [um $x2] [um $y2] FILLWIRE
  }
  return $swire
}
set floating [odb::dbNet_create $block FILL]
set swire [special_pieces $floating]
extract special_floating
odb::dbSWire_destroy $swire
odb::dbNet_destroy $floating

set ground [odb::dbNet_create $block VSS]
$ground setSigType GROUND
set swire [special_pieces $ground]
extract special_ground
odb::dbSWire_destroy $swire
odb::dbNet_destroy $ground

# TABLE
# For each variant: the wire's total capacitance (its *D_NET, in pF, the SPEF's unit), its coupling
# capacitances (*CAP lines that name two nodes), and whether the fill's net has a *D_NET of its own. A
# SPEF without the wire's net stops the case.
proc spef_section {text net} {
  set start [string first "*D_NET $net " $text]
  if {$start < 0} { return "" }
  return [string range $text $start [string first "*END" $text $start]]
}
set table [open $out/table.txt w]
puts $table "variant sig_total_pF sig_coupling_caps fill_net_extracted"
foreach name {none dbfill special_floating special_ground} {
  set text [read [set handle [open $out/$name.spef]]]
  close $handle
  set names {}
  foreach {line index net} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] { dict set names $net "*$index" }
  if {![dict exists $names sig]} { error "fill case: $name.spef does not name sig" }
  set section [spef_section $text [dict get $names sig]]
  if {![regexp {^\*D_NET \S+ (\S+)} $section -> total]} { error "fill case: no *D_NET for sig in $name.spef" }
  set caps [string range $section [string first "*CAP" $section] [string first "*RES" $section]]
  set coupling [llength [regexp -all -inline -line {^\d+ \S+ \S+ \S+$} $caps]]
  set fill_net none
  foreach candidate {FILL VSS} {
    if {[dict exists $names $candidate]} {
      set fill_net [expr {[spef_section $text [dict get $names $candidate]] ne "" ? "yes" : "no"}]
    }
  }
  puts $table "$name $total $coupling $fill_net"
}
close $table
puts [read [set handle [open $out/table.txt]]]
