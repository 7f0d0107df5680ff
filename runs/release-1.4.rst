Release 1.4
===========

Release 1.4 is made from one ``make signoff`` of commit 9ad0eff in a clean
clone with an empty build folder (``signoff-clean-6``). It is the first
release whose database carries the same metal fill as its GDS, and whose
timing is checked with that fill. Both levels pass sign-off in that run and
their release bars in the same clone. Our own scripts all pass on it,
including flat timing of both levels with the fill's upper and lower bounds.
Timing with fill stands in ``signoff/pending`` as a ``tool:`` row, since the
sign-off command's extraction leaves fill out (run record ``fill-1``).

================================================= ======= ==============
step                                              commit  time (Dec 25)
================================================= ======= ==============
``make signoff HANDOFF_RUN=clean-6`` started      9ad0eff 05:27
block's views written                             9ad0eff 08:22
chip's GDS and views written                      9ad0eff 08:30
hand-off views and manifest written               9ad0eff 08:30
core sign-off, ``--record``                       9ad0eff 08:30 to 09:11
core release run (``--release``)                  9ad0eff 09:11 to 09:22
own scripts                                       9ad0eff 09:11 to 09:36
chip sign-off, ``--record``                       9ad0eff 09:36 to 09:43
chip release run (``--release``)                  9ad0eff 09:36 to 09:50
================================================= ======= ==============

Stage by stage, from the output files' times in the clean clone's build
folder (minutes are rounded):

================================================ ============ ========
stage                                            finished     minutes
================================================ ============ ========
synthesis, floorplan and grid                    05:28        1
placement with scan                              05:30        2
clock trees and the lag line                     05:33        3
global route                                     05:38        5
detailed route                                   05:50        12
first ECO round                                  06:12        22
second ECO round                                 06:33        21
driver round                                     06:55        22
electrical round                                 07:16        21
touch-up                                         07:34        18
window stage with the lag trim                   07:53        19
setup stage                                      08:12        19
block GDS, fill twice with the keep-out, views   08:22        10
chip floorplan to GDS with seal ring, fill       08:30        8
hand-off                                         08:30        0
block sign-off                                   09:11        41
own scripts                                      09:36        25
chip sign-off                                    09:43        7
================================================ ============ ========

Times are UTC, read from the logs and file times to about a minute. The
whole run took 4 h 15 min. Both release runs ran in the clean clone with output
folders of their own (``build/signoff/release_core``,
``build/signoff/release_chip``), the core's beside the run's own scripts,
the chip's beside the chip's own sign-off. Verdicts:

.. code-block:: text

   pcr_core  SIGNOFF PASS: 28 passed                          (signoff-core-15)
   pcr_core  --release: SIGNOFF PASS: 29 passed; not applicable: lock,
             frozen, rebuilt, levels, faults                  (release run)
   pcr_chip  SIGNOFF PASS: 29 passed                          (signoff-chip-11)
   pcr_chip  --release: SIGNOFF PASS: 30 passed; not applicable: lock,
             frozen, rebuilt, faults                          (release run)

The lock check is not applicable in a clone outside this checkout's usual
folder. It passes in the checkout itself (``signoff lock``: LOCK PASS).

Our own scripts in the run all pass:

- the floorplan, flow and scan checks;
- the pad map (64 pads);
- the scan shift simulation through all eight chains on the final netlist;
- BIST on the final netlist in 10,251 cycles;
- the four-state reset check;
- flat timing of both levels with the fill's upper bound (``make
  flat-timing``) and without fill (``make flat-timing-nofill``): no negative
  slack and no comparison failing in either;
- the fill match of both levels: 340,827 rectangles in the block's database
  and 490,231 in the chip's equal their GDS fill;
- DC electromigration on both grids.

Main figures (``signoff-core-15``, ``signoff-chip-11``, ``signoff-clean-6``):

- 29,968 logic cells and 983,369 um2 of cells in a 2720 x 790.0 um block;
  die 3442 x 1510.0 um.
- 32.16 mW for the block and 38.44 mW for the chip over the workload run.
  IR drop 0.097% in the block and 0.640% in the chip.
- Setup met in every mode and corner.
- Slot-metric setup at slow: +0.110 ns at the block's pins, +0.093 ns at the
  chip's, and flat +0.039 ns with fill (+0.043 ns without).
- Slot-metric hold at fast: +0.044 ns at the block's pins, +0.118 ns at the
  chip's, and flat +0.021 ns with fill (+0.017 ns without).
- Register hold at fast: +0.032 ns in the block's sign-off; flat in
  ``shift`` +0.001 ns with fill (+0.006 ns without).
- Clock-pin slew 144.8 ps; 100 Mevents/s.

What the fill changed
---------------------

Against release 1.3 (``signoff-clean-5``), the databases up to the setup
stage are the same byte for byte. What changed is the fill, which now keeps
clear of 279 critical nets, and the timing that reads it:

- The block's own sign-off reads the same wires without fill, so every figure
  of ``signoff-core-15`` equals ``signoff-core-14``'s.
- The chip reads the block's views, which are now written from the
  extraction with fill.
- Flat timing now runs on the fill's upper bound.

Checks whose margin moved by more than 5 ps, in ns:

=================================================== =========== ===========
check                                               release 1.3 release 1.4
=================================================== =========== ===========
chip, input hold at slow (``ev1_data[0]``)          +0.348      +0.311
chip, input hold at typical (``ev1_data[0]``)       +0.252      +0.276
chip, input hold at fast (``spi_cs_n``)             +0.077      +0.103
chip, slot-metric hold at slow (``sm_data[0]``)     +1.693      +1.709
chip, slot-metric hold at fast (``sm_data[0]``)     +0.113      +0.118
chip, input setup at fast (``ev0_valid``)           +3.311      +3.327
chip, input hold in shift at fast (``ev0_data[6]``) +0.195      +0.230
chip, input hold in shift at slow (``ev0_data[6]``) +1.018      +1.132
flat, register setup at slow, ``func``              +0.145      +0.076
flat, register hold at typical, every mode          +0.031      +0.023
flat, register hold at fast, ``func``               +0.017      +0.012
flat, register hold at fast, ``shift``              +0.006      +0.001
flat, ``ev0`` hold at slow, ``func``                +0.835      +0.792
flat, ``ev1`` hold at slow, ``func``                +0.354      +0.310
flat, ``ev0`` hold at slow, ``shift``               +0.304      +0.248
flat, ``ev1`` hold at slow, ``shift``               +0.134      +0.105
flat, slot-metric hold at fast                      +0.017      +0.021
=================================================== =========== ===========

The chip's figures are its sign-off items. The flat figures are the summary
of ``make flat-timing``, except register setup, which is the worst flop data
pin from the flat session's ``report_checks`` (run record ``fill-1``). The
slot-metric setup moved by less than 5 ps at both (chip -3.6 ps, flat
-4 ps). The chip's test-mode setup figures, which move by up to 0.26 ns on
margins of 6 ns and more, are left out. The full summaries of both flat runs
are in ``release-1.4-flat.txt``.

Hand-off
--------

``make signoff`` wrote the hand-off views (``make handoff``) into
``build/handoff`` of the clean clone before either level's sign-off ran, so
before any ``--record`` touched the tree. The manifest names ``commit
9ad0eff8cf20360eb1f326f5db17343baafeace9`` with no uncommitted change, and
``run clean-6``. Each level's folder holds:

- the GDS and LEF;
- Liberty at slow, typical and fast, written from the extraction with fill;
- the netlist;
- SPEF with the fill tied to ground (nominal and the three corner copies)
  and without fill (``_nofill``);
- the SDC of every mode.

What is thin
------------

- Register hold in ``shift`` at fast, flat: +0.001 ns at the fill's upper
  bound, +0.006 ns without fill. This is a scan shift between two event FIFO
  entries with 0.258 ns of skew between their gated clock branches.
- The slot-metric window, flat: +0.039 ns of setup at slow with fill and
  +0.017 ns of hold at fast without it.
- Neither bound takes fill on the clocks with none on the data, which can be
  worse for hold. That case is not checked (``fill-1``).
