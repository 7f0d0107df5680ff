# PAD MAP
# Pad instances of pcr_chip by edge, in the board's pin order: south and north from west to east, west and east from south to north.
set pad_south {
    u_pad_ev0_data0 u_pad_ev0_data1 u_pad_ev0_data2 u_pad_ev0_data3 u_pad_ev0_clk u_pad_ev0_valid
    u_pad_ev0_data4 u_pad_ev0_data5 u_pad_ev0_data6 u_pad_ev0_data7 u_pad_iovdd_s0 u_pad_iovss_s0
    u_pad_ev1_data0 u_pad_ev1_data1 u_pad_ev1_data2 u_pad_ev1_data3 u_pad_ev1_clk u_pad_ev1_valid
    u_pad_ev1_data4 u_pad_ev1_data5 u_pad_ev1_data6 u_pad_ev1_data7 u_pad_iovdd_s1 u_pad_sm_refclk
    u_pad_sm_data0 u_pad_sm_data1 u_pad_sm_data2 u_pad_sm_data3 u_pad_sm_clk u_pad_sm_valid
    u_pad_sm_data4 u_pad_sm_data5 u_pad_sm_data6 u_pad_sm_data7 u_pad_iovss_s1
}
set pad_north {
    u_pad_vdd_n0 u_pad_vss_n0 u_pad_spi_cs_n u_pad_spi_sclk u_pad_spi_mosi u_pad_spi_miso
    u_pad_iovdd_n0 u_pad_test_mode u_pad_vss_n1 u_pad_clk_core u_pad_vdd_n1 u_pad_scan_en
    u_pad_iovss_n0 u_pad_bist_mode u_pad_bist_pass u_pad_bist_fail u_pad_lock_slot u_pad_lock_sym
    u_pad_rst_n
}
set pad_west {u_pad_vss_w0 u_pad_vdd_w0 u_pad_iovdd_w0 u_pad_iovss_w0 u_pad_vdd_w1}
set pad_east {u_pad_vss_e0 u_pad_vdd_e0 u_pad_iovss_e0 u_pad_iovdd_e0 u_pad_vss_e1}

# RING GEOMETRY
set pad_pitch 80.0
set pad_height 180.0
set corner_size 180.0
set pad_offset 140.0
set core_margin 360.0

# SUPPLY PAD SPACING
# The kit's IOVdd pad breaks Cnt.b against any pad that abuts its side away from the cell origin, and a Vdd
# pad followed by an IOVdd pad breaks TV2.b across their edge. A filler of this width goes into each such joint.
set joint_filler sg13g2_Filler200
set joint_width 1.0

proc joint_after {pad next} {
    if {[string match u_pad_iovdd_* $pad]} {
        return 1
    }
    return [expr {[string match u_pad_vdd_* $pad] && [string match u_pad_iovdd_* $next]}]
}

proc row_length {pads} {
    set length [expr {$::pad_pitch * [llength $pads]}]
    foreach pad [lrange $pads 0 end-1] next [lrange $pads 1 end] {
        if {[joint_after $pad $next]} {
            set length [expr {$length + $::joint_width}]
        }
    }
    return $length
}

# The south row fills its edge between the corners, so it sets the die's width.
set die_width [expr {[row_length $pad_south] + 2 * ($corner_size + $pad_offset)}]
