set out $::env(CHIP_BUILD)/route
file mkdir $out
read_db $::env(CHIP_BUILD)/pdn/pcr_chip.odb
set block [ord::get_db_block]

# ANTENNA DIODES
# The block's abstract and the pads' LEF carry no antenna areas, so the router cannot see the gates behind them.
# A diode goes into the strip row next to each block input, and into the row nearer the pads for each pad
# input that the block drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block findInst u_core]
set core_box [$core getBBox]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set south_rows {}
set north_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < $core_middle} {
        lappend south_rows [list [[$row getBBox] yMin] $row]
    } else {
        lappend north_rows [list [[$row getBBox] yMin] $row]
    }
}
set south_rows [lsort -real -index 0 -decreasing $south_rows]
set north_rows [lsort -real -index 0 -increasing $north_rows]

proc place_diode {net x y near_block} {
    global block diode
    set name "ANTENNA_[string map {[ _ ] _ / _} [$net getName]]_[llength [$net getITerms]]"
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    place_cell $inst $x $y $near_block
}

proc place_cell {inst x y near_block} {
    global core_middle south_rows north_rows
    if {$y < $core_middle} {
        set rows $south_rows
    } else {
        set rows $north_rows
    }
    set row [lindex $rows [expr {$near_block ? 0 : [llength $rows] - 1}] 1]
    set site_width [[$row getSite] getWidth]
    set row_x [lindex [$row getOrigin] 0]
    set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
}

# PAD-SIDE CELLS
# Each goes between the pad and the block pin, in the strip row next to the pin, and the block pin's diode then
# sits on its output net.
proc insert_cell {pin master_name} {
    global block core
    set iterm [$core findITerm $pin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set name "chip_[string map {[ _ ] _} $pin]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $iterm connect $output
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    place_cell $inst $x [$box yMin] 1
}

# test_mode loads the block with 0.68 pF, which takes the pad's output to 1.72 ns at the slow corner (limit 1.2).
insert_cell test_mode sg13g2_buf_8
# spi_cs_n and spi_sclk reach the block through alike pads, so the falling-edge capture of spi_cs_n misses hold by
# 0.47 ns at the slow corner; a delay cell adds about 0.5 ns to a path with 12 ns of setup slack.
insert_cell spi_cs_n sg13g2_dlygate4sd3_1

set block_inputs 0
set pad_inputs 0
foreach iterm [$core getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        place_diode $net $x [$box yMin] 1
        incr block_inputs
        continue
    }
    foreach load [$net getITerms] {
        if {[$load getInst] ne $core && [$load isInputSignal]} {
            set load_box [$load getBBox]
            place_diode $net [expr {([$load_box xMin] + [$load_box xMax]) / 2}] [$load_box yMin] 0
            incr pad_inputs
        }
    }
}
puts "antenna diodes: $block_inputs at block inputs, $pad_inputs at pad inputs"

# SPARE CLUSTERS
# Three in each strip, for a fix between the pads and the block, placed with the diodes and routed with
# every other net.
source [file dirname [info script]]/spares.tcl
set dbu [$block getDbUnitsPerMicron]
set core_area [$block getCoreArea]
set strip_left [expr {double([$core_area xMin]) / $dbu}]
set strip_length [expr {double([$core_area xMax] - [$core_area xMin]) / $dbu}]
set spare_free [spare_gaps $block]
set report [open $out/spares.txt w]
foreach {strip rows} [list 0 $south_rows 1 $north_rows] {
    set y [expr {double([[[lindex $rows 0 1] getBBox] yMin]) / $dbu}]
    for {set column 0} {$column < 3} {incr column} {
        set name "spare_c${column}r$strip"
        set x [expr {$strip_left + ($column + 0.5) * $strip_length / 3}]
        puts $report [format "%-14s %8.2f %8.2f %3d cells" $name $x $y [spare_cluster $block spare_free $name $x $y]]
    }
}
close $report

global_connect
detailed_placement
check_placement -verbose

# ROUTING
set_routing_layers -signal Metal2-Metal5
global_route -verbose -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

write_db $out/pcr_chip.odb
