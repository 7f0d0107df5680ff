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
# Each cell is taken from the cluster nearest to the register file's command and read-address
# registers, which the new logic reads, and the next cluster when that one has no cell of the kind left.
set anchor_x 0
set anchor_y 0
set anchors {u_spi_regs/commit_q$_DFF_PN0_ u_spi_regs/read_pending_q$_DFF_PN0_ u_spi_regs/read_data_q[10]$_DFF_PN0_}
foreach name $anchors {
  lassign [centre [register $name]] x y
  set anchor_x [expr {$anchor_x + $x / [llength $anchors]}]
  set anchor_y [expr {$anchor_y + $y / [llength $anchors]}]
}
set anchor [list $anchor_x $anchor_y]

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+r\d+[a-z]?)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
    lappend spares [list [distance [centre $inst] $anchor] [$inst getName] $kind $cluster]
  }
}
set spares [lsort -real -index 0 [lsort -index 1 $spares]]
set used {}

proc take {kind} {
  foreach spare $::spares {
    lassign $spare length name spare_kind cluster
    if {$spare_kind ne $kind || [dict exists $::used $name]} continue
    dict set ::used $name $cluster
    set inst [[ord::get_db_block] findInst $name]
    $inst setDoNotTouch 0
    return $inst
  }
  error "patch: no spare $kind left"
}

# CONNECTIONS
# Spares and their tie nets are kept (dont-touch) against the flow's repairs; the patch opens each one
# that it changes and keeps it again at the end. A spare input leaves its tie net for the patch's net. Where the base has several copies of a term
# (a register output and its buffers), the input takes the copy with a pin nearest to it.
set changed [dict create]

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

proc nearest {nets inst} {
  set here [centre $inst]
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set length [distance [centre [$iterm getInst]] $here]
      if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $net] }
    }
  }
  return [lindex $best 1]
}

proc term {name inst} {
  return [nearest [dict get $::terms $name] $inst]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "patch: net $name exists" }
  return $net
}

# The new registers hang on the register file's own clock leaf and reset, the nearest of those that
# clock its command and read-address registers.
set clock_nets {}
set reset_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_spi_regs\\/(commit_q|commit_command_q|read_addr_q|read_pending_q)} [$inst getName]]} {
    lappend clock_nets [[$inst findITerm CLK] getNet]
    lappend reset_nets [[$inst findITerm RESET_B] getNet]
  }
}

# LOCK_SYM DELAYED
set lock_sym_q [take dfrbp]
set lock_sym_q_net [new_net {u_spi_regs\/lock_sym_q}]
attach $lock_sym_q D [$block findNet lock_sym]
attach $lock_sym_q CLK [nearest [lsort -unique $clock_nets] $lock_sym_q]
attach $lock_sym_q RESET_B [nearest [lsort -unique $reset_nets] $lock_sym_q]
attach $lock_sym_q Q $lock_sym_q_net

# FALL OF LOCK_SYM
# The mux's A1 stays on its tie, so it passes lock_sym_q only while lock_sym is low.
set fall [take mux2]
set fall_net [new_net lock_lost_fall]
attach $fall S [$block findNet lock_sym]
attach $fall A0 $lock_sym_q_net
attach $fall X $fall_net

# WRITE TO STATUS
set high_65 [take nor2]
set high_65_net [new_net lock_lost_high_65]
attach $high_65 A [term command_6 $high_65]
attach $high_65 B [term command_5 $high_65]
attach $high_65 Y $high_65_net

set high_43 [take nor2]
set high_43_net [new_net lock_lost_high_43]
attach $high_43 A [term command_4 $high_43]
attach $high_43 B [term command_3 $high_43]
attach $high_43 Y $high_43_net

set high [take nand2]
set high_net [new_net lock_lost_high]
attach $high A $high_65_net
attach $high B $high_43_net
attach $high Y $high_net

set upper_zero [take nor2]
set upper_zero_net [new_net lock_lost_upper_zero]
attach $upper_zero A $high_net
attach $upper_zero B [term command_2 $upper_zero]
attach $upper_zero Y $upper_zero_net

set commit_low [take nor2]
set commit_low_net [new_net lock_lost_commit_low]
attach $commit_low A [term commit_write_n $commit_low]
attach $commit_low B [term command_low_n $commit_low]
attach $commit_low Y $commit_low_net

set clear [take nand2]
set clear_net [new_net lock_lost_clear_n]
attach $clear A $upper_zero_net
attach $clear B $commit_low_net
attach $clear Y $clear_net

# STICKY BIT
set lock_lost_q [take dfrbp]
set lock_lost_q_net [new_net {u_spi_regs\/lock_lost_q}]
set next [take ao21]
set next_net [new_net lock_lost_next]
attach $next A1 $lock_lost_q_net
attach $next A2 $clear_net
attach $next B1 $fall_net
attach $next X $next_net
attach $lock_lost_q D $next_net
attach $lock_lost_q CLK [nearest [lsort -unique $clock_nets] $lock_lost_q]
attach $lock_lost_q RESET_B [nearest [lsort -unique $reset_nets] $lock_lost_q]
attach $lock_lost_q Q $lock_lost_q_net

# READ DATA BIT 10
# The STATUS read adds lock_lost_q to bit 10 of the answer register's D while a register read is
# pending; a table read leaves it as it was.
set read_data [register {u_spi_regs/read_data_q[10]$_DFF_PN0_}]
set read_old [[$read_data findITerm D] getNet]
set select [take mux2]
set select_net [new_net lock_lost_select]
attach $select S [term read_pending $select]
attach $select A1 [term read_status $select]
attach $select X $select_net

set read [take ao21]
set read_net [new_net lock_lost_read]
attach $read A1 $select_net
attach $read A2 $lock_lost_q_net
attach $read B1 $read_old
attach $read X $read_net
attach $read_data D $read_net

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
