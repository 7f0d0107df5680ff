read_db $::env(ODB)
set block [ord::get_db_block]

# RELEASE
set gate [$block findInst spare_c11r2b_nor2_1]
set flop [$block findInst spare_c11r2b_dfrbp_0]
set load [[$block findInst _60873_] findITerm B]
foreach inst [list $gate $flop [$load getInst]] { $inst setDoNotTouch 0 }
foreach net {spare_c11r2b_lo_1 spare_c11r2b_lo_2} { [$block findNet $net] setDoNotTouch 0 }
foreach iterm [list [$gate findITerm A] [$gate findITerm B] [$flop findITerm D] [$flop findITerm CLK] $load] {
  $iterm disconnect
}

# GATE AND FLOP
[$gate findITerm A] connect [$block findNet _11118_]
[$gate findITerm B] connect [$block findNet _08678_]
set data [odb::dbNet_create $block eco_case_d]
[$gate findITerm Y] connect $data
[$flop findITerm D] connect $data
[$flop findITerm CLK] connect [$block findNet clknet_leaf_167_clk_core_regs]
set state [odb::dbNet_create $block eco_case_q]
[$flop findITerm Q] connect $state
$load connect $state
if {![$flop rename {u_rebinner\/eco_case_q$_DFF_PN0_}]} { error "cannot rename [$flop getName]" }

write_db $::env(OUT)
