source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/spef_corners.tcl

read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS OF THE BASE
# scripts/patch_nets.py lists, for each term that the patch reads, every net of the base that carries it.
set terms [dict create]
set handle [open $::env(NETS_FILE)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] < 2} continue
  set nets {}
  foreach name [lrange $line 1 end] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "patch: no net $name for [lindex $line 0]" }
    lappend nets $net
  }
  dict set terms [lindex $line 0] $nets
}
close $handle

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc register {name} {
  set inst [[ord::get_db_block] findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "patch: no register $name" }
  return $inst
}

# SPARES
# Each cell is taken from the cluster nearest to the pins that it is wired to, and the next cluster when
# that one has no cell of the kind left.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+r\d+[a-z]?)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
    lappend spares [list [$inst getName] $kind $cluster $inst]
  }
}
set spares [lsort -index 0 $spares]
set used {}

proc take {kind near} {
  set best ""
  foreach spare $::spares {
    lassign $spare name spare_kind cluster inst
    if {$spare_kind ne $kind || [dict exists $::used $name]} continue
    set length [distance [centre $inst] $near]
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $name $cluster $inst] }
  }
  if {$best eq ""} { error "patch: no spare $kind left" }
  lassign $best length name cluster inst
  dict set ::used $name $cluster
  $inst setDoNotTouch 0
  return $inst
}

proc place_of {inst} {
  return [centre $inst]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  error "patch: [$net getName] has no driver"
}

# CONNECTIONS
# Spares and their tie nets are kept (dont-touch) against the flow's repairs; the patch opens each one
# that it changes and keeps it again at the end. A spare input leaves its tie net for the patch's net.
# No net may drive more than the Liberty's fanout limit of 8 (the flow repaired to it, so many of the
# base's nets are full): a term is read from a copy with room, and a full net is tapped through a spare
# buffer that takes over its load nearest to the patch.
set max_fanout 8
set changed [dict create]

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set ::changed [$old getName] $old
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::changed [$net getName] $net
}

proc nearest {nets here {loads 1}} {
  set best ""
  foreach net $nets {
    if {[fanout $net] + $loads > $::max_fanout} continue
    foreach iterm [$net getITerms] {
      set length [distance [centre [$iterm getInst]] $here]
      if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $net] }
    }
  }
  if {$best eq ""} { error "patch: none of [lmap net $nets {$net getName}] has room for $loads more loads" }
  return [lindex $best 1]
}

proc term {name here {loads 1}} {
  return [nearest [dict get $::terms $name] $here $loads]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "patch: net $name exists" }
  return $net
}

# Clock and reset: the leaves of the register file's clock, and the nets of its reset tree, that have
# room. A reset net counts when buffers alone lead back from it to the reset of commit_q.
proc reset_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return [$net getName] }
    set net [[$driver findITerm A] getNet]
  }
}

set root [reset_root [[[register {u_spi_regs/commit_q$_DFF_PN0_}] findITerm RESET_B] getNet]]
set clock_nets {}
set reset_nets {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_clk_core_regs$} [$net getName]]} { lappend clock_nets $net }
}
foreach inst [$block getInsts] {
  if {[string match {u_spi_regs\\/*} [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    set net [[$inst findITerm RESET_B] getNet]
    if {[reset_root $net] eq $root} { lappend reset_nets $net }
  }
}
set reset_nets [lsort -unique $reset_nets]

# LOCK_SYM TAP
# The lock_sym port net is full. A spare buffer takes its load in the STATUS read, the one nearest to
# the register file, and drives the patch as well.
set lock_sym [$block findNet lock_sym]
set status_load ""
foreach iterm [$lock_sym getITerms] {
  if {![$iterm isInputSignal]} continue
  set length [distance [centre [$iterm getInst]] [place_of [register {u_spi_regs/read_pending_q$_DFF_PN0_}]]]
  if {$status_load eq "" || $length < [lindex $status_load 0]} { set status_load [list $length $iterm] }
}
set status_load [lindex $status_load 1]
set tap [take buf2 [centre [$status_load getInst]]]
set tap_net [new_net lock_sym_tap]
attach $tap A $lock_sym
attach $tap X $tap_net
attach [$status_load getInst] [[$status_load getMTerm] getName] $tap_net

# READ DATA BIT 10
# The STATUS read adds lock_lost_q to bit 10 of the answer register's D while a register read is
# pending; a table read leaves it as it was. The select's mux goes next to the read select's driver,
# a small gate with a long net.
set select [take mux2 [driver_place [lindex [dict get $terms read_status] 0]]]
set select_net [new_net lock_lost_select]
attach $select S [term read_pending [place_of $select]]
attach $select A1 [term read_status [place_of $select]]
attach $select X $select_net

# LOCK_SYM DELAYED
set lock_sym_q [take dfrbp [place_of $tap]]
set lock_sym_q_net [new_net {u_spi_regs\/lock_sym_q}]
attach $lock_sym_q D $tap_net
attach $lock_sym_q CLK [nearest $clock_nets [place_of $lock_sym_q]]
attach $lock_sym_q RESET_B [nearest $reset_nets [place_of $lock_sym_q]]
attach $lock_sym_q Q $lock_sym_q_net

# FALL OF LOCK_SYM
# The mux's A1 stays on its tie, so it passes lock_sym_q only while lock_sym is low.
set fall [take mux2 [place_of $lock_sym_q]]
set fall_net [new_net lock_lost_fall]
attach $fall S $tap_net
attach $fall A0 $lock_sym_q_net
attach $fall X $fall_net

# WRITE TO STATUS
set middle [take nand2 [driver_place [lindex [dict get $terms write_upper] 0]]]
set middle_net [new_net lock_lost_write_high_n]
attach $middle A [term write_upper [place_of $middle]]
attach $middle B [term command_middle [place_of $middle]]
attach $middle Y $middle_net

set strobe [take nor2 [place_of $middle]]
set strobe_net [new_net lock_lost_write_status]
attach $strobe A $middle_net
attach $strobe B [term command_low_n [place_of $strobe]]
attach $strobe Y $strobe_net

set clear [take inv [place_of $strobe]]
set clear_net [new_net lock_lost_clear_n]
attach $clear A $strobe_net
attach $clear Y $clear_net

# STICKY BIT
set next [take ao21 [place_of $fall]]
set lock_lost_q [take dfrbp [place_of $next]]
set lock_lost_q_net [new_net {u_spi_regs\/lock_lost_q}]
set next_net [new_net lock_lost_next]
attach $next A1 $lock_lost_q_net
attach $next A2 $clear_net
attach $next B1 $fall_net
attach $next X $next_net
attach $lock_lost_q D $next_net
attach $lock_lost_q CLK [nearest $clock_nets [place_of $lock_lost_q]]
attach $lock_lost_q RESET_B [nearest $reset_nets [place_of $lock_lost_q]]
attach $lock_lost_q Q $lock_lost_q_net

set read_data [register {u_spi_regs/read_data_q[10]$_DFF_PN0_}]
set read_old [[$read_data findITerm D] getNet]
set read [take ao21 [place_of $read_data]]
set read_net [new_net lock_lost_read]
attach $read A1 $select_net
attach $read A2 $lock_lost_q_net
attach $read B1 $read_old
attach $read X $read_net
attach $read_data D $read_net

# FANOUT
foreach name [dict keys $changed] {
  set net [dict get $changed $name]
  if {[fanout $net] > $max_fanout && ![string match spare_* $name]} {
    error "patch: $name drives [fanout $net] loads"
  }
}

# NAMES
# The flip-flops take the names that synthesis of the new RTL gives its registers.
set renamed [dict create]
foreach {inst name} [list $lock_sym_q {u_spi_regs\/lock_sym_q$_DFF_PN0_} $lock_lost_q {u_spi_regs\/lock_lost_q$_DFFE_PN0P_}] {
  dict set renamed [$inst getName] $name
  if {![$inst rename $name]} { error "patch: cannot rename [$inst getName] to $name" }
}

# KEPT AGAIN
foreach name [dict keys $used] {
  set inst [$block findInst [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]]
  $inst setDoNotTouch 1
}
foreach name [dict keys $changed] {
  if {[string match spare_* $name]} { [dict get $changed $name] setDoNotTouch 1 }
}

# USED SPARES
set handle [open $out/spares_used.txt w]
puts $handle "# spare instance cell cluster"
foreach name [lsort [dict keys $used]] {
  set instance [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
  set inst [$block findInst $instance]
  puts $handle "$name [string map {\\ {}} $instance] [[$inst getMaster] getName] spare_[dict get $used $name]"
}
close $handle
set handle [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $handle $name }
close $handle
puts "patch: [dict size $used] spares used, [dict size $changed] nets changed"
write_db $out/patch_connected.odb
