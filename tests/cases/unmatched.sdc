# The functional constraints plus one bound on a port that the block does not have.
source constraints/pcr_core/func.sdc

set_max_delay 10.0 -to [get_ports lock_frame]
