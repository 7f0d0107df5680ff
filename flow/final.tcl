set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_names {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set out $::env(STAGE_DIR)
set view $::env(VIEW)
set_thread_count $::env(THREADS)
source [file dirname [info script]]/spef_corners.tcl

# TIMING VIEWS
# One corner a session: with several loaded, every view takes the slow corner's clock-to-output.
set corners {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {$view ne "layout"} {
  lassign [dict get $corners $view] cells macros
  read_liberty $stdcell_dir/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macro_names {
    read_liberty $sram_dir/lib/${macro}_$macros.lib
  }
  read_db $::env(INPUT_DB)

  # write_timing_model counts an input's driving cell into every arc from that input, so the
  # views are written from the SDC without its set_driving_cell.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell

  # With the forwarded clock's generated clocks in place, the model gave the sm_clk pin an arc from
  # itself, which the chip reads as a register clock pin without a clock. Without them the pin's arcs
  # start at sm_refclk, and the chip's SDC creates sm_clk on its own pin.
  delete_generated_clock [get_clocks sm_clk]
  delete_generated_clock [get_clocks sm_clk_forward]

  # SLOT-METRIC PORT
  # The bytes leave on the DDR muxes' selects. A launch register changes only while its mux input is
  # deselected, which the block's own sign-off checks, so the view leaves the registers out: with them each
  # byte's arc was a register's clock-to-output, its longest path, which the chip also took for hold.
  foreach mux [get_cells {u_metric_tx/u_ddr_out/u_data_mux* u_metric_tx/u_ddr_out/u_valid_mux}] {
    set_disable_timing -from A0 -to X $mux
    set_disable_timing -from A1 -to X $mux
  }
  set_propagated_clock [all_clocks]
  # The view reads the extraction of its own corner (flow/spef_corners.tcl).
  read_spef [corner_spef $view $::env(SPEF_FILE)]

  # PAD SLEWS
  # Without the driving cell every port starts at 0 ns, so each check and latency was looked up off the
  # pads' edges: the ev0_clk pad reaches the pin at 0.41 to 0.44 ns at slow and the clock mux was 0.14 ns
  # early (run flat-probe-1, route-9). Each input takes its pad's edge at the pin, {max_rise max_fall
  # min_rise min_fall} in ns, from a routed chip (constraints/pcr_core/pad_slews_<view>.txt, written by
  # scripts/pad_slews.tcl). A port named there but missing here stops the view.
  set handle [open [file dirname $::env(SDC_FILE)]/pad_slews_$view.txt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name max_rise max_fall min_rise min_fall
    if {$name in {VDD VSS}} continue
    set port [get_ports -quiet $name]
    if {$port eq "" || $min_fall eq ""} { error "final: pad slew line '$line' names no input of the block" }
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
  }
  close $handle

  # IDLE SCAN DATA
  # As in scripts/flat_timing.tcl, with SCE held at 0 an SCD check carries nothing: ev0_data[1] took a FIFO
  # flop's SCD as its setup, 0.34 ns above its capture register's. The chain heads on clk_core stay, since
  # the chip times its scan entries in shift and capture through them.
  set idle_scan {}
  set core_clock [get_clocks clk_core]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] {
    set name [get_full_name $cell]
    if {[sta::pin_sim_logic_value [get_pins $name/SCE]] ne "0"} continue
    if {$core_clock in [get_property [get_pins $name/CLK] clocks]} continue
    lappend idle_scan [get_pins $name/SCD]
  }
  if {[llength $idle_scan]} { set_false_path -to $idle_scan }

  # Each select's AND gate rises with its rising tap (B) and falls with its falling tap (A), which the SDC
  # states as false paths. write_timing_model ignores them and gives both edges the later tap, so the view is
  # written through each tap alone, and each byte's falling-edge arcs come from the falling tap's model.
  set selects [get_cells sm_lag_select_*]
  set_disable_timing -from A -to X $selects
  write_timing_model -library_name pcr_core_$cells -cell_name pcr_core $out/pcr_core_$view.lib
  unset_disable_timing -from A -to X $selects
  set_disable_timing -from B -to X $selects
  write_timing_model -library_name pcr_core_$cells -cell_name pcr_core $out/pcr_core_${view}_falling.lib

  proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
  }
  # Start and end of the timing group of one edge in a pin's group.
  proc edge_group {text pin edge} {
    set at [string first "timing_type : ${edge}_edge;" $text [string first "pin(\"$pin\")" $text]]
    return [list [string last "timing() \{" $text $at] [expr {[string first "\n      \}" $text $at] + 7}]]
  }
  set text [read_text $out/pcr_core_$view.lib]
  set falling [read_text $out/pcr_core_${view}_falling.lib]
  foreach pin {sm_valid sm_data[0] sm_data[1] sm_data[2] sm_data[3] sm_data[4] sm_data[5] sm_data[6] sm_data[7]} {
    lassign [edge_group $falling $pin falling] start end
    set group [string range $falling $start $end]
    lassign [edge_group $text $pin falling] start end
    set text [string replace $text $start $end $group]
  }

  # The forwarded clock is the select itself, so its pin keeps the rising edge's rise and the falling
  # edge's fall. write_timing_model fills the other two tables of such a pin from the wrong edge (-10.1
  # and 1.4 ns at fast), and the chip would trace them as sm_clk's latency.
  foreach {edge dropped} {rising {cell_fall fall_transition} falling {cell_rise rise_transition}} {
    lassign [edge_group $text sm_clk $edge] start end
    set group [string range $text $start $end]
    foreach table $dropped {
      regsub "\n *$table\\(\[^)\]*\\) \\{\[^\}\]*\\}" $group "" group
    }
    set text [string replace $text $start $end $group]
  }
  set handle [open $out/pcr_core_$view.lib w]
  puts -nonewline $handle $text
  close $handle
  file delete $out/pcr_core_${view}_falling.lib

  source [file dirname [info script]]/view_derated_checks.tcl
  source [file dirname [info script]]/view_early_arcs.tcl
  exit
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# FILLERS
# The ECO route's last antenna round placed no filler after removing them (route-5: 0 of 57,822),
# which left 3,203 one-site NWell gaps (NW.b). Fillers carry no signal, so every free site is filled
# again here on the routed block.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# CORNER FILLERS
# A one-site filler in a corner of the core shares its pSD with no neighbour, which broke pSD.k
# (0.25 um2) at the top right corner, so fillers there are taken out.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_fill_1"} continue
  set box [$inst getBBox]
  set side [expr {[$box xMin] <= [$core xMin] || [$box xMax] >= [$core xMax]}]
  set end [expr {[$box yMin] <= [$core yMin] || [$box yMax] >= [$core yMax]}]
  if {$side && $end} {
    puts "removed corner filler [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

# SUPPLY PINS
# The chip joins the block's grid from TopMetal2, so VDD and VSS must be pins on TopMetal1.
foreach name {VDD VSS} {
  set shapes 0
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} { incr shapes }
      }
    }
  }
  if {$shapes == 0} { error "$name has no pin on TopMetal1" }
  puts "$name pins on TopMetal1: $shapes"
}

# NETLIST AND ABSTRACT
# The database without fill; flow/fill_db.tcl adds the metal fill and writes pcr_core.odb.
write_db $out/pcr_core_routed.odb
write_def $out/pcr_core.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/pcr_core.v
write_abstract_lef -bloat_occupied_layers $out/pcr_core.lef

# GDS
# The technology file names its LEFs relative to the DEF's folder, so it is written there.
# Without them the streamed GDS loses its vias, with warnings only.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds [list $stdcell_dir/gds/sg13g2_stdcell.gds]
foreach macro $macro_names {
  lappend lefs $sram_dir/lef/$macro.lef
  lappend gds $sram_dir/gds/$macro.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/sg13g2.lyt \
  --output $out/pcr_core.lyt --lef-files {*}$lefs --reference-dir $out --map-files $platform_dir/sg13g2.map \
  >@ stdout 2>@ stderr

# The SRAM views hold empty bit-cell placeholders, which may stay empty.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=pcr_core -rd in_def=$out/pcr_core.def -rd in_files=[join $gds] -rd seal_file= \
  -rd out_file=$out/pcr_core.gds -rd tech_file=$out/pcr_core.lyt -rd layer_map=$platform_dir/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
