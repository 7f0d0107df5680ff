source flow/chip_padmap.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(CHIP_BUILD)/floorplan
file mkdir $out

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $::env(CORE_LEF)

read_verilog $::env(CHIP_BUILD)/synth/pcr_chip.v
link_design pcr_chip

# OUTLINE
# The die is as tall as the core block plus the pad ring, core ring and seal ring on both sides.
set core_master [[ord::get_db] findMaster pcr_core]
set block_width [ord::dbu_to_microns [$core_master getWidth]]
set block_height [ord::dbu_to_microns [$core_master getHeight]]
set die_height [expr {$block_height + 2 * $core_margin}]
set block_x [expr {($die_width - $block_width) / 2.0}]
set block_top [expr {$core_margin + $block_height}]

# The rows reach past the block by a strip of two rows north and south, which holds the antenna diodes and
# buffers of the pins, and by 13 um east and west, where the rails meet the core ring. Rows keep 2 um
# from the block's obstruction, which stands 0.63 um proud of its outline.
set site_width 0.48
set row_height 3.78
set strip_rows 2
set south_top [expr {floor(($core_margin - 2.0) / $row_height) * $row_height}]
set north_bottom [expr {ceil(($block_top + 2.0) / $row_height) * $row_height}]
set core_area [list \
    [expr {floor(($block_x - 13.0) / $site_width) * $site_width}] \
    [expr {$south_top - $strip_rows * $row_height}] \
    [expr {ceil(($block_x + $block_width + 13.0) / $site_width) * $site_width}] \
    [expr {$north_bottom + $strip_rows * $row_height}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area $core_area -site CoreSite
puts "die $die_width x $die_height um, core block $block_width x $block_height um"

# Rows under the block go. The strip rows move east onto the block's own site grid, so that one set of tracks
# meets the block's pins and the strip cells alike.
set grid_shift [ord::microns_to_dbu [expr {fmod($block_x, $site_width)}]]
foreach row [[ord::get_db_block] getRows] {
    set y [ord::dbu_to_microns [[$row getBBox] yMin]]
    set origin [$row getOrigin]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set sites [expr {[$row getSiteCount] - 1}]
    odb::dbRow_destroy $row
    if {$y < $south_top - 0.001 || $y >= $north_bottom - 0.001} {
        odb::dbRow_create [ord::get_db_block] $name $site [expr {[lindex $origin 0] + $grid_shift}] [lindex $origin 1] \
            $orient HORIZONTAL $sites [$site getWidth]
    }
}

# The core area follows the moved rows, since the rails extend to the core ring only from its edge.
set x_min 1e12
set x_max 0
foreach row [[ord::get_db_block] getRows] {
    set x_min [expr {min($x_min, [[$row getBBox] xMin])}]
    set x_max [expr {max($x_max, [[$row getBBox] xMax])}]
}
set core_box [[ord::get_db_block] getCoreArea]
[ord::get_db_block] setCoreArea [odb::Rect x $x_min [$core_box yMin] $x_max [$core_box yMax]]
set core_box [[ord::get_db_block] getCoreArea]
puts "rows [llength [[ord::get_db_block] getRows]], core area [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]"

# TRACKS
set track_offset [ord::dbu_to_microns $grid_shift]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $track_offset -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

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

# The bond pad's pin runs from Metal2 to TopMetal2. Signal ports take its Metal5 shape, since no signal may
# stand above Metal5, and the supplies keep TopMetal2, where they are fed.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $metal5 {*}$corners
        $bpin setPlacementStatus FIRM
    }
}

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
