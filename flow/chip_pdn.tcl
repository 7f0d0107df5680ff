set out $::env(CHIP_BUILD)/pdn
file mkdir $out
read_db $::env(CHIP_BUILD)/floorplan/pcr_chip.odb

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Two rings in the 40 um between the pads and the block, joined to the pads' core rails. The strip rows' rails
# end on the rings east and west, and TopMetal2 straps cross the whole core for the block's TopMetal1 pins.
# The rings' TopMetal2 sides run north and south. The kit's rule TM2.bR asks 5.0 um beside a TopMetal2 line
# wider than 5.0 um over a run of more than 50 um, so the two rings keep 5.0 um apart there and 3.0 um on
# TopMetal1 (east and west), whose rules have no such figure. The outer TopMetal2 ring then stands 2.76 um
# from the pad row, whose own TopMetal2 ends 47.5 um inside the pads' core edge.
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_ring -grid chip -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings {3.0 5.0} -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid chip -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# BLOCK
define_pdn_grid -name block -macro -instances u_core
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pcr_chip.odb
