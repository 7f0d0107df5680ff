# A layout with two spares taken into the logic and left off the list of used spares: the gate of
# spare_c11r2b drives its flop, whose output drives a logic cell's input. The nets are found by
# structure, so that the case holds on any layout of the block.
read_db $::env(ODB)
set block [ord::get_db_block]

# The first logic cell by name whose master matches PATTERN, off the spare clusters and not kept.
proc logic_cell {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [$inst isDoNotTouch]} continue
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $name }
  }
  if {[llength $found] == 0} { error "spare_used_unlisted: no logic cell of $pattern" }
  return [$block findInst [lindex [lsort $found] 0]]
}
proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "spare_used_unlisted: [$inst getName]/$pin is not connected" }
  return $net
}

# RELEASE
set gate [$block findInst spare_c11r2b_nor2_1]
set flop [$block findInst spare_c11r2b_dfrbp_0]
if {$gate eq "NULL" || $flop eq "NULL"} { error "spare_used_unlisted: spare_c11r2b has no nor2_1 or dfrbp_0" }
set source [logic_cell $block sg13g2_nand2_1]
set register [logic_cell $block sg13g2_sdfrbpq_1]
set load_cell [logic_cell $block sg13g2_nor2_1]
set load [$load_cell findITerm B]
set inputs [list [net_of $source A] [net_of $source B]]
set clock [net_of $register CLK]
foreach inst [list $gate $flop $load_cell] { $inst setDoNotTouch 0 }
foreach iterm [list [$gate findITerm A] [$gate findITerm B] [$flop findITerm D] [$flop findITerm CLK] $load] {
  if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  $iterm disconnect
}

# GATE AND FLOP
[$gate findITerm A] connect [lindex $inputs 0]
[$gate findITerm B] connect [lindex $inputs 1]
set data [odb::dbNet_create $block eco_case_d]
[$gate findITerm Y] connect $data
[$flop findITerm D] connect $data
[$flop findITerm CLK] connect $clock
set state [odb::dbNet_create $block eco_case_q]
[$flop findITerm Q] connect $state
$load connect $state
if {![$flop rename {u_rebinner\/eco_case_q$_DFF_PN0_}]} { error "cannot rename [$flop getName]" }

write_db $::env(OUT)
