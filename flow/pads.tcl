# Pad order of the chip's south and north edges, west to east. Pad pitch is 80 um in the chip.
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

# Block coordinates start at the core's west edge, 360 um into the chip, so south pad i is
# centred at x = 80 i. The north edge's 19 pads spread over the same span, pad j at
# x = j * width / 18, which puts clk_core in the middle. spi_miso_oe drives the enable of
# spi_miso's pad and sits 20 um east of spi_miso.
proc pad_pin_x {side index width} {
  global north_pads
  if {$side eq "south"} {
    return [expr {80.0 * $index}]
  }
  return [expr {$index * $width / ([llength $north_pads] - 1)}]
}
set companion_pins {spi_miso_oe {spi_miso 20.0}}
