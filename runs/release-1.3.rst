Release 1.3
===========

Release 1.3 is made from one ``make signoff`` of commit 791b291 in a clean
clone with an empty build folder (``signoff-clean-5``). Both levels pass
sign-off in that run and their release bars in the same clone, our own
scripts all pass on it, flat timing of both levels included, and
``signoff/pending`` is empty.

================================================= ======= ==============
step                                              commit  time (Dec 24)
================================================= ======= ==============
``make signoff HANDOFF_RUN=clean-5``, start       791b291 18:09
block's views written                             791b291 21:31
chip's GDS written                                791b291 21:41
core release run (``--release``)                  791b291 21:42 to 22:24
core sign-off, ``--record`` (``signoff-core-14``) 791b291 21:42 to 22:34
``make --keep-going signoff-own``, ``handoff``    791b291 21:42 to 22:49
chip release run (``--release``)                  791b291 22:34 to 22:50
chip sign-off, ``--record`` (``signoff-chip-10``) 791b291 22:49 to 23:00
================================================= ======= ==============

Stage by stage, from the output files' times in the clean clone's build
folder (minutes are rounded, so a stage under a minute reads 0):

============================================ ============ ========
stage                                        finished     minutes
============================================ ============ ========
synthesis                                    18:09        0
floorplan and grid                           18:10        1
placement with scan                          18:12        2
clock trees and the lag line                 18:16        4
global route                                 18:21        5
detailed route                               18:34        13
first ECO round                              18:58        24
second ECO round                             19:23        25
driver round                                 19:49        26
electrical round                             20:14        25
touch-up                                     20:37        23
window stage with the lag trim               21:00        23
setup stage                                  21:24        24
block GDS with fill, three timing views      21:31        7
chip floorplan to GDS with seal ring, fill   21:41        10
block sign-off, own scripts, hand-off        22:49        68
chip sign-off                                23:00        11
============================================ ============ ========

Times are UTC, read from the logs and file times to about a minute. Both
release runs ran in the clean clone with output folders of their own
(``build/signoff/release_core``, ``build/signoff/release_chip``), the core's
beside the run's own sign-off, the chip's once the block's verdict was
written. Verdicts:

.. code-block:: text

   pcr_core  SIGNOFF PASS: 28 passed                          (signoff-core-14)
   pcr_core  --release: SIGNOFF PASS: 29 passed; not applicable: lock,
             frozen, rebuilt, levels, faults                  (release run)
   pcr_chip  SIGNOFF PASS: 29 passed                          (signoff-chip-10)
   pcr_chip  --release: SIGNOFF PASS: 30 passed; not applicable: lock,
             frozen, rebuilt, faults                          (release run)

The lock check is not applicable in a clone outside this checkout's usual
folder; it passes in the checkout itself.

Our own scripts in the run: the floorplan, flow and scan checks pass, the
pad map passes (64 pads), the scan shift simulation passes through all
eight chains on the final netlist, BIST on the final netlist passes in
10,251 cycles, the four-state reset check passes, flat timing of both levels
passes (no negative slack, no comparison failing), and DC electromigration
passes on both grids.

Main figures (``signoff-core-14``, ``signoff-chip-10``, ``signoff-clean-5``):
29,969 logic cells, 983,369 um2 of cells in a 2720 x 790.0 um block, die
3442 x 1510.0 um; 32.16 mW for the block and 38.44 mW for the chip over the
workload run; IR drop 0.097% in the block and 0.640% in the chip; setup met
in every mode and corner; slot-metric setup +0.110 ns at the block's pins,
+0.097 ns at the chip's and +0.043 ns flat at slow, hold +0.044, +0.113 and
+0.017 ns at fast; register hold +0.032 ns at fast; clock-pin slew 144.8 ps;
100 Mevents/s.

The hand-off views were written by the run (``make handoff`` inside ``make
signoff``) into ``build/handoff`` of the clean clone: GDS, LEF, Liberty at
slow, typical and fast, netlist, SPEF at each extraction corner and the SDC
of every mode for each level. The manifest names commit 791b291 "with
uncommitted changes": the only change in the clone was ``runs/signoff.csv``,
which the block's ``--record`` sign-off had written before the hand-off.

The slot-metric window is the thinnest margin of the release: +0.043 ns of
setup at slow and +0.017 ns of hold at fast in our flat timing
(``runs/signoff-clean-5.rst``, section What is thin).
