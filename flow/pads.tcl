# PAD ORDER
# Ports of the chip's south and north pads, west to east, supplies by their net.
set south_pads {
  ev0_data[0] ev0_data[1] ev0_data[2] ev0_data[3] ev0_clk ev0_valid ev0_data[4] ev0_data[5] ev0_data[6] ev0_data[7]
  IOVDD IOVSS
  ev1_data[0] ev1_data[1] ev1_data[2] ev1_data[3] ev1_clk ev1_valid ev1_data[4] ev1_data[5] ev1_data[6] ev1_data[7]
  IOVDD sm_refclk sm_data[0] sm_data[1] sm_data[2] sm_data[3] sm_clk sm_valid sm_data[4] sm_data[5] sm_data[6]
  sm_data[7] IOVSS
}
set north_pads {
  VDD VSS spi_cs_n spi_sclk spi_mosi spi_miso IOVDD test_mode VSS clk_core VDD scan_en IOVSS bist_mode bist_pass
  bist_fail lock_slot lock_sym rst_n
}

# PAD POSITIONS
# The chip's own pad map gives the ring: pad order, pitch, the fillers in the supply joints and
# the centred north row. The block sits in the middle of the die, so a pad's centre in block
# coordinates is its centre in the chip less the block's offset.
source [file join [file dirname [info script]] chip_padmap.tcl]
foreach side {south north} {
  set ports [set ${side}_pads]
  set instances [set pad_$side]
  if {[llength $ports] != [llength $instances]} {
    error "$side edge: [llength $ports] pads here, [llength $instances] in the chip's pad map"
  }
  foreach port $ports instance $instances {
    set expected u_pad_[string map {\[ {} \] {}} $port]
    if {$instance ne $expected && ![string match u_pad_[string tolower $port]_* $instance]} {
      error "$side edge: $port here, $instance in the chip's pad map"
    }
  }
}

proc pad_pin_x {side index width} {
  global pad_pitch joint_width die_width
  set pads [set ::pad_$side]
  set x [expr {floor(($die_width - [row_length $pads]) / 2.0)}]
  for {set previous 0} {$previous < $index} {incr previous} {
    set x [expr {$x + $pad_pitch}]
    if {[joint_after [lindex $pads $previous] [lindex $pads $previous+1]]} {
      set x [expr {$x + $joint_width}]
    }
  }
  return [expr {$x + $pad_pitch / 2 - ($die_width - $width) / 2}]
}

# spi_miso_oe drives the enable of spi_miso's pad, whose pin lies 3 um east of the data pin.
set companion_pins {spi_miso_oe {spi_miso 3.0}}
