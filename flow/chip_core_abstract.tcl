source flow/chip_padmap.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(CHIP_BUILD)/core
file mkdir $out

# FROM THE CORE FLOOR PLAN
set floorplans [lsort [glob -nocomplain build/pcr_core/floorplan/*.odb]]
if {[llength $floorplans]} {
    read_db [lindex $floorplans end]
    write_abstract_lef $out/pcr_core.lef
    puts "pcr_core abstract from [lindex $floorplans end]"
    exit
}

# STAND-IN FROM THE PORT LIST
# Until the core has a floor plan, its outline is the planned core area and each pin faces its pad.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_verilog $::env(CHIP_BUILD)/synth/pcr_core_ports.v
link_design pcr_core

set core_width [expr {$die_width - 2 * $core_margin}]
set core_height $::env(CORE_HEIGHT)
initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site CoreSite

proc port_of {pad} {
    set name [string range $pad 6 end]
    if {[regexp {^(.*_data)([0-7])$} $name -> bus bit]} {
        return "$bus\[$bit\]"
    }
    return $name
}

proc place_facing {pads first_center y} {
    set center $first_center
    foreach pad $pads {
        set port [port_of $pad]
        if {[llength [get_ports -quiet $port]]} {
            set x [expr {min(max($center, 5.0), $::core_width - 5.0)}]
            place_pin -pin_name $port -layer Metal2 -location "$x $y" -pin_size {0.5 1.0}
            if {$port eq "spi_miso"} {
                place_pin -pin_name spi_miso_oe -layer Metal2 -location "[expr {$x + 10.0}] $y" -pin_size {0.5 1.0}
            }
        }
        set center [expr {$center + $::pad_pitch}]
    }
}

# South pad i is centred at 80 i from the core's west edge, and the north row is centred on the die.
place_facing $pad_south 0.0 0.0
set north_first [expr {$core_width / 2.0 - $pad_pitch * ([llength $pad_north] - 1) / 2.0}]
place_facing $pad_north $north_first $core_height

write_abstract_lef $out/pcr_core.lef
puts "pcr_core stand-in abstract, [format %.1f $core_width] x [format %.1f $core_height] um"
