# Antenna repair over kept nets. The event inputs' port nets and the slot-metric lag line are kept
# (dont-touch) so that timing repair leaves them alone, but ODB refuses any new pin on a kept net,
# and repair_antennas then stops on the first one (ODB-0373). A diode adds only its pin to a net
# and changes no cell on it, so the kept nets are opened for the repair and kept again after it.
proc repair_antennas_kept {} {
  set kept_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept_nets $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas sg13g2_antennanp -iterations 5
  foreach net $kept_nets { $net setDoNotTouch 1 }
  puts "antennas: [llength $kept_nets] kept nets open to the repair"
}
