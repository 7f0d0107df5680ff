Sign-off clean 7: one make signoff of be87938 in a clean clone
==============================================================

``make signoff HANDOFF_RUN=clean-7`` in a fresh clone of commit be87938 with
its own empty build folder, on this machine, started at 13:30 on Dec 25. The
commit carries the spare cells, the last ECO stage's hold repair and its
sizing of long edges, and flat timing with fill on one side (run record
``spares-1``, builds ``spares-1`` to ``spares-3``). Two earlier clean runs,
of b97d013 at 11:16 and of 8f3efd0 at 12:11, were stopped when the builds
beside them (``spares-1``, ``spares-2``) missed flat setup with fill.

Repeatability
-------------

Every stage of the block up to the window stage gave the same database byte
for byte as ``signoff-clean-6``: the tree, global and detailed route, both
ECO rounds and the driver, electrical, touch-up and window stages. The setup
stage's sizing, hold repair, spare placement and route, the fill, the
block's GDS, database, netlist and timing views and the chip's GDS gave the
same files byte for byte as ``spares-3``, which was built stage by stage from
``signoff-clean-6``'s window stage on with the same flow.

Stage by stage, from the output files' times (minutes rounded):

================================================ ============ ========
stage                                            finished     minutes
================================================ ============ ========
synthesis to placement with scan                 13:33        3
clock trees and the lag line                     13:36        3
global route                                     13:41        5
detailed route                                   13:53        12
first and second ECO rounds                      14:38        45
driver round                                     15:02        24
electrical round                                 15:26        24
touch-up                                         15:47        21
window stage with the lag trim                   16:09        22
setup stage with hold repair and spares          16:36        27
block GDS, fill twice with the keep-out, views   16:48        12
chip floorplan to GDS with seal ring, fill       16:56        8
hand-off                                         16:56        0
================================================ ============ ========

The stages ran up to 20 minutes slower than in ``signoff-clean-6``, beside
the builds of ``spares-2`` and ``spares-3``.

The hand-off's manifest names ``commit
be879385a9c9e23333205eaf14afa2c33aafe1f0`` with no uncommitted change, and
``run clean-7``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pcr_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The block's sign-off with ``--record`` ran from 16:56 to 17:33
(``signoff-core-16``). Every item equals that of ``spares-3``'s sign-off,
and the recorded figures replace release 1.4's in ``runs/signoff.csv``: cell
area 1,003,316 um2, hold +0.047 ns (the slot-metric outputs at fast),
32.18 mW. The run's own scripts began after it.

When the block's verdict was out, three runs were started by hand in the same
clone, outside the make: the chip's sign-off with ``--record`` into
``build/signoff/pcr_chip_byhand``, since the make would reach it only after
its own scripts, and the release runs of both levels. The make's own chip
sign-off had not begun when this record was written.

The chip's sign-off by hand ran from 17:33 to 17:46 (``signoff-chip-12``):

.. code-block:: text

   SIGNOFF PASS pcr_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Its items equal those of ``spares-3``'s chip run apart from ``levels``,
which now reads the block's PASS, and ``record``. Its figures replace
release 1.4's chip row in ``runs/signoff.csv``. The chip's release run
(``--release``, 17:46 to 17:59) gave ``SIGNOFF PASS pcr_chip: 30 passed; not
applicable: lock, frozen, rebuilt, faults``. The block's release run was
still running when this record was written, and so were the make's own scripts
after its flat timing with the fill's upper bound, which passed (``FLAT
PASS``). So release 1.5 is not recorded: the make itself had not ended.
