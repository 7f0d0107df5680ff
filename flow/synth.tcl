yosys -import

set design pcr_core
set out $::env(STAGE_DIR)
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_libs [list \
  $sram_dir/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib]

# LIBRARIES
read_liberty -lib $stdcell_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# Pads are never logic, and the platform keeps its clock gates and the dual-drive flop for hand use.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# READ
read_slang --keep-hierarchy -j $::env(THREADS) --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# COARSE
yosys proc
flatten -separator /
synth -top $design -run coarse:fine
opt -purge

# FINE
synth -top $design -run fine:check
chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLOPS AND LATCHES
techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set period_ps 10000
set constraints $out/abc.constr
set constraints_file [open $constraints w]
puts $constraints_file "set_driving_cell sg13g2_buf_4"
puts $constraints_file "set_load 6.0"
close $constraints_file
abc -script [file dirname [info script]]/abc_delay.script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $constraints -D $period_ps

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# REPORTS
set all_libs [concat [list $stdcell_lib] $macro_libs]
tee -q -o $out/stat.txt stat {*}[concat {*}[lmap lib $all_libs {list -liberty $lib}]]
tee -q -o $out/stat.json stat -json {*}[concat {*}[lmap lib $all_libs {list -liberty $lib}]]

# Cell counts leave out the ABC buffers, because floorplan removes them and placement buffers afresh.
set cell_area [dict create]
foreach lib $all_libs {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline -indices {cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
    regexp -start [lindex $match 1] {\n\s*area\s*:\s*([0-9.eE+-]+)} $text -> area
    dict set cell_area [string range $text {*}$name] $area
  }
}
set handle [open $out/stat.json]
set json [read $handle]
close $handle
regexp {"num_cells_by_type":\s*\{([^\}]*)\}} $json -> by_type
set totals [dict create cells 0 cell_area 0.0 buffers 0 buffer_area 0.0 flops 0 macros 0 macro_area 0.0]
foreach {match name count} [regexp -all -inline {"(\w+)":\s*(\d+)} $by_type] {
  set area [expr {$count * [dict get $cell_area $name]}]
  if {[string match RM_* $name]} {
    dict incr totals macros $count
    dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    dict incr totals buffers $count
    dict set totals buffer_area [expr {[dict get $totals buffer_area] + $area}]
    continue
  }
  dict incr totals cells $count
  dict set totals cell_area [expr {[dict get $totals cell_area] + $area}]
  if {[regexp {^sg13g2_(s?df|dl)} $name]} {
    dict incr totals flops $count
  }
}
set handle [open $out/cells.txt w]
puts $handle [format "%-30s %12s" "logic_cells" [dict get $totals cells]]
puts $handle [format "%-30s %12.1f" "logic_area_um2" [dict get $totals cell_area]]
puts $handle [format "%-30s %12s" "registers" [dict get $totals flops]]
puts $handle [format "%-30s %12s" "abc_buffers" [dict get $totals buffers]]
puts $handle [format "%-30s %12.1f" "abc_buffer_area_um2" [dict get $totals buffer_area]]
puts $handle [format "%-30s %12s" "macros" [dict get $totals macros]]
puts $handle [format "%-30s %12.1f" "macro_area_um2" [dict get $totals macro_area]]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/pcr_core.v
