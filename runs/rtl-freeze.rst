RTL freeze
==========

The RTL of both levels is frozen at commit f6800f3, the last commit that
touched ``rtl/``. The full runs of this pass (``route-3``, ``route-4``,
``signoff-core-2``, ``signoff-core-3``, ``chip-1``, ``signoff-chip-2``) called
for no RTL change that could land before the freeze, so it is declared on
that commit. From here an RTL change needs a reason from a report, a review
or a failing test, and takes the block through the whole flow again.

Measured at synthesis of the frozen RTL (``build/pcr_core/synth/cells.txt``,
the same in ``route-4``):

========================== ==============
figure                     value
========================== ==============
logic cells (no buffers)   29,976
logic cell area            609,652 um2
registers                  7,722
macros                     8
macro area                 504,471 um2
cells and macros           1,114,123 um2
========================== ==============

Outline. At 52% starting utilization and the core width of 2720 um (the
die's 3440 um, 3442 um with the two 1 um pad fillers, less 360 um of pad ring
and core ring a side), the height is 1,114,123 / (0.52 x 2720) = 787.7 um, or
790.0 um in 209 rows. The block keeps the 793.8 um (210 rows) set from the
first synthesis, 51.6% utilization, so its floorplan and placement stand. The
die is 3442 x 1513.8 um (``chip-1``); with 209 rows it would be
3442 x 1510.0 um.

One RTL change is already known to be needed. At the chip, where sign-off
simulates ``pcr_core`` from its RTL in two states, the registers behind a
clock gate keep random start values when a reset synchronizer starts
released (``chip-1``, gatesim). Opening each clock gate while its domain's
reset is asserted mends it and changes the netlist. It is the reason for the
first change after the freeze.
