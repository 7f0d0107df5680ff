source flow/chip_padmap.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(CHIP_BUILD)/floorplan
file mkdir $out

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $::env(CHIP_BUILD)/core/pcr_core.lef

read_verilog $::env(CHIP_BUILD)/synth/pcr_chip.v
link_design pcr_chip

# OUTLINE
# The die is as tall as the core block plus the pad ring, core ring and seal ring on both sides.
set core_master [[ord::get_db] findMaster pcr_core]
set block_width [ord::dbu_to_microns [$core_master getWidth]]
set block_height [ord::dbu_to_microns [$core_master getHeight]]
set die_height [expr {$block_height + 2 * $core_margin}]
set block_x [expr {($die_width - $block_width) / 2.0}]
set core_area "$block_x $core_margin [expr {$block_x + $block_width}] [expr {$core_margin + $block_height}]"
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area $core_area -site CoreSite
puts "die $die_width x $die_height um, core block $block_width x $block_height um"

# PAD ROWS
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# PADS
# Each edge keeps its pads together at the pad pitch, with a filler only in the joints that the kit's rules need.
# The south row fills its edge, and the others are centred on theirs. A row starts on a whole micron, the pitch
# of the pad sites.
proc place_row {row pads edge_length} {
    set offset [expr {floor(($edge_length - [row_length $pads]) / 2.0)}]
    foreach pad $pads next [concat [lrange $pads 1 end] {{}}] {
        place_pad -row $row -location $offset $pad
        set offset [expr {$offset + $::pad_pitch}]
        if {$next ne "" && [joint_after $pad $next]} {
            place_pad -master $::joint_filler -row $row -location $offset "io_joint_[string range $pad 6 end]"
            set offset [expr {$offset + $::joint_width}]
        }
    }
}

place_row IO_SOUTH $pad_south $die_width
place_row IO_NORTH $pad_north $die_width
place_row IO_WEST $pad_west $die_height
place_row IO_EAST $pad_east $die_height

place_corners sg13g2_Corner

# SUPPLIES
# Pad supply pins join their nets before abutment, so the ring takes the chip's supply names.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# FILL
# Fillers close the ring rails in the gaps beside the centred rows.
place_io_fill -row IO_NORTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_EAST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_SOUTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_WEST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
connect_by_abutment

# BOND PADS
place_bondpad -bond bondpad_70x70 u_pad_* -offset "5.0 -70.0"
remove_io_rows

# CORE BLOCK
# The rows snap to the site grid, so the block is placed by its own outline rather than by the rows.
set core_inst [[ord::get_db_block] findInst u_core]
$core_inst setOrient R0
$core_inst setLocation [ord::microns_to_dbu $block_x] [ord::microns_to_dbu $core_margin]
$core_inst setPlacementStatus FIRM
global_connect

write_db $out/pcr_chip.odb
write_def $out/pcr_chip.def

# SUPPLY FEED POINTS
# Each supply enters at the centres of its bond pads, written for the [power] table of the sign-off configuration.
set feeds [open $out/power_sources.toml w]
foreach net_name {VDD VSS IOVDD IOVSS} {
    set points {}
    foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend points [format {["TopMetal2", %.1f, %.1f]} $x $y]
        }
    }
    puts $feeds "sources.$net_name = \[[join [lsort $points] {, }]\]"
}
close $feeds
