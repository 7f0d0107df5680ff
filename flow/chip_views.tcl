set pdk_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(CHIP_BUILD)/final
set view $::env(VIEW)

# ABSTRACT
if {$view eq "layout"} {
  read_db $out/pcr_chip.odb
  write_abstract_lef -bloat_occupied_layers $out/pcr_chip.lef
  exit
}

# TIMING VIEWS
# One corner a session: with several corners loaded, the model takes the delays of the libraries read last,
# whichever view is named.
set corners {
  slow {slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
  typ {typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C}
  fast {fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C}
}
lassign [dict get $corners $view] cells pads
read_liberty $pdk_refs/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $pdk_refs/sg13g2_io/lib/$pads.lib
read_liberty $::env(CHIP_BUILD)/views/bondpad_70x70.lib
read_liberty $::env(CORE_VIEWS)/pcr_core_$view.lib
read_db $out/pcr_chip.odb
read_sdc constraints/pcr_chip/func.sdc
# The extraction with the chip's fill (flow/fill_db.tcl), its capacitance scaled to the view's corner as the
# block's views and sign-off read it (flow/spef_corners.tcl). Read at nominal, the fast view took 12% more
# wire capacitance than sign-off's fast corner, which lengthens its output arcs and hides hold at the board.
source [file dirname [info script]]/spef_corners.tcl
read_spef [corner_spef $view $out/pcr_chip_fill.spef]

# With sm_clk as a generated clock on its own pin, the model gave that pin arcs from itself. Without it
# the pin's arcs start at sm_refclk, as in pcr_core's view.
delete_generated_clock [get_clocks sm_clk]

set model $out/pcr_chip_${view}_model.lib
write_timing_model -library_name pcr_chip_$cells -cell_name pcr_chip $model

# FORWARDED CLOCK
# The sm_clk pin rises on sm_refclk's rising edge and falls on its falling edge, one table each in pcr_core's
# view. write_timing_model fills the other two tables from the wrong edge (-9.8 ns at the falling edge, slow),
# which a board's timing would take as sm_clk's latency, so they are dropped. The view is written only
# when both edges are found.
set handle [open $model]
set text [read $handle]
close $handle
set pin [string first {pin("sm_clk")} $text]
foreach {edge dropped} {rising {cell_fall fall_transition} falling {cell_rise rise_transition}} {
  set pin_end [string first "\n    \}" $text $pin]
  set at [string first "timing_type : ${edge}_edge;" $text $pin]
  if {$pin < 0 || $at < 0 || $at > $pin_end} { error "sm_clk has no ${edge}_edge arc in $model" }
  set start [string last "timing() \{" $text $at]
  set end [expr {[string first "\n      \}" $text $at] + 7}]
  set group [string range $text $start $end]
  foreach table $dropped {
    regsub "\n *$table\\(\[^)\]*\\) \\{\[^\}\]*\\}" $group "" group
  }
  set text [string replace $text $start $end $group]
}
set handle [open $out/pcr_chip_$view.lib w]
puts -nonewline $handle $text
close $handle
file delete $model
