# Usage: openroad -no_init -exit scripts/check_padmap.tcl, with PINOUT naming the board's pinout file and
# CHIP_DB the placed chip (the RTL instances and flow/chip_padmap.tcl stand in while it does not exist).
set pinout_file $::env(PINOUT)
set db_file $::env(CHIP_DB)
set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

# BOARD PINOUT
set expected [dict create]
foreach line [split [read [open $pinout_file]] "\n"] {
    if {[llength $line]} {
        dict set expected [lindex $line 0] [lrange $line 1 end]
    }
}

# CHIP PADS
# Each pad is named by the chip port on its pad pin, or by its supply, and ordered along its edge.
set found [dict create south {} north {} west {} east {}]
if {[file exists $db_file]} {
    read_db $db_file
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pads {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_IOPad* $master]} {
            continue
        }
        if {[dict exists $supplies $master]} {
            set name [dict get $supplies $master]
        } else {
            set net [[$inst findITerm pad] getNet]
            set name [[lindex [$net getBTerms] 0] getName]
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distances [list \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
            west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        set position [expr {$edge in {south north} ? $x : $y}]
        lappend pads [list $edge $position $name]
    }
    foreach pad [lsort -real -index 1 $pads] {
        dict lappend found [lindex $pad 0] [lindex $pad 2]
    }
    puts "pads read from $db_file"
} else {
    source flow/chip_padmap.tcl
    set rtl [read [open rtl/pcr_chip.sv]]
    foreach {edge pads} [list south $pad_south north $pad_north west $pad_west east $pad_east] {
        foreach pad $pads {
            if {[regexp "(sg13g2_IOPad\\w+)\\s+$pad\\s+\\((\[^;\]*)\\);" $rtl -> master pins]} {
                if {[dict exists $supplies $master]} {
                    dict lappend found $edge [dict get $supplies $master]
                } elseif {[regexp {\.pad\(([^)]*)\)} $pins -> port]} {
                    dict lappend found $edge $port
                } else {
                    dict lappend found $edge "$pad:no-pad-pin"
                }
            } else {
                dict lappend found $edge "$pad:missing"
            }
        }
    }
    puts "pads read from rtl/pcr_chip.sv in the order of flow/chip_padmap.tcl ($db_file not found)"
}

# COMPARE
set errors 0
foreach edge {south north west east} {
    set want [dict get $expected $edge]
    set have [dict get $found $edge]
    if {[llength $want] != [llength $have]} {
        puts "FAIL $edge: [llength $have] pads, the board has [llength $want]"
        incr errors
    }
    foreach board $want chip $have index [lsearch -all $want *] {
        if {$board ne $chip} {
            puts "FAIL $edge pad [expr {$index + 1}]: chip has '$chip', board has '$board'"
            incr errors
        }
    }
}
set total [expr {[llength [join [dict values $found]]]}]
if {$errors} {
    puts "PADMAP FAIL: $errors differences from $pinout_file"
    exit 1
}
puts "PADMAP PASS: $total pads match $pinout_file"
