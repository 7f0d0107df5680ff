Release 1.5
===========

Release 1.5 is made from one ``make signoff`` of commit 788007b in a clean
clone with an empty build folder (``signoff-clean-8``). It is the first
release with spare cells for metal-only changes in both levels, with the
last ECO stage's hold repair in every mode and its sizing of long edges, and
with flat timing that puts the fill on one side of each check (run record
``spares-1``). Against ``signoff-clean-7`` (be87938) the commit changes one
thing in the flow: the chip's timing views read the chip's SPEF scaled to
their own corner. Both levels pass sign-off in that run and their release
bars in the same clone. Our own scripts all pass on it. Timing with fill
stands in ``signoff/pending`` as a ``tool:`` row, since the sign-off
command's extraction leaves fill out; it was tried again on this
release's block (below).

================================================= ======= ==============
step                                              commit  time (Dec 25)
================================================= ======= ==============
``make signoff HANDOFF_RUN=clean-8`` started      788007b 18:12
block's views written                             788007b 21:13
chip's GDS and views written                      788007b 21:21
hand-off views and manifest written               788007b 21:21
core sign-off, ``--record``                       788007b 21:21 to 21:59
core release run (``--release``)                  788007b 21:59 to 22:37
chip release run (``--release``)                  788007b 21:59 to 22:12
own scripts                                       788007b 21:59 to 22:20
chip sign-off, ``--record``                       788007b 22:20 to 22:33
================================================= ======= ==============

Stage by stage, from the output files' times in the clean clone's build
folder (minutes are rounded):

================================================ ============ ========
stage                                            finished     minutes
================================================ ============ ========
synthesis, floorplan and grid                    18:13        1
placement with scan                              18:15        2
clock trees and the lag line                     18:17        2
global route                                     18:22        5
detailed route                                   18:32        10
first ECO round                                  18:54        22
second ECO round                                 19:15        21
driver round                                     19:39        24
electrical round                                 20:00        21
touch-up                                         20:17        17
window stage with the lag trim                   20:37        20
setup stage with hold repair and spares          21:02        25
block GDS, fill twice with the keep-out, views   21:13        11
chip floorplan to GDS with seal ring, fill       21:21        8
hand-off                                         21:21        0
block sign-off                                   21:59        38
own scripts                                      22:20        21
chip sign-off                                    22:33        13
================================================ ============ ========

Times are UTC, read from the logs and file times to about a minute. The
whole make took 4 h 21 min. The two release runs were started by hand in the
clean clone once the block's sign-off had passed, with output folders of
their own (``build/signoff/release_core``, ``build/signoff/release_chip``),
beside the make's own scripts and its chip sign-off. Beside the make, only the
retry of the fill-timing row, a probe of flat timing and CI ran on the
machine, all between 18:10 and 18:28 (below).

Repeatability
-------------

All 73 databases, GDS, netlist, LEF and Liberty files of both build
folders were compared with ``signoff-clean-7``'s (be87938) byte by byte.
Every stage database from the detailed route on, the block's final
database, GDS, netlist, abstract and timing views, and the chip's database
and GDS are the same. Two databases before the detailed route differ in a
few bytes of flags (the tree stage's ``cts_func.odb`` in 8, the global
route's in 698), and the detailed route made from them is the same byte for
byte. The two intermediate GDS streams (the block's routed GDS before fill
and the chip's merged GDS before its seal ring and fill) differ in their
structures' date fields. The chip's SPEF differs only in its date line. ``signoff-clean-7`` itself gave ``spares-3``'s files
byte for byte. The chip's slow and fast timing views differ, as 788007b
meant them to (below); its typical view is the same. The block's sign-off
report equals ``signoff-clean-7``'s item for item, apart from the folder
names in three notes. The three flat summaries equal ``spares-3``'s
(``spares-3-flat.txt``) line for line.

Where the spares went in
------------------------

The clusters are placed in the last ECO stage (``eco/setup``), after its
setup sizing and hold repair and before its route (``flow/eco_spares.tcl``),
and the chip's with its antenna diodes before its only route
(``flow/chip_route.tcl``). Placed earlier, the tree and every ECO round
after it would have had to keep clear of them, and each round moves and
resizes cells around its repairs. Placed in the final stage, their tie nets
would have needed a route of their own after the last one. In the last ECO
stage, the route already takes every signal wire up again inside the kept
guides, so the tie nets route with everything else, and no stage after it
moves, resizes or rewires a cell (``spares-1.rst``).

Verdicts
--------

.. code-block:: text

   pcr_core  SIGNOFF PASS: 28 passed; not applicable: lock, frozen,
             rebuilt, levels, faults, record          (signoff-core-17)
   pcr_core  --release: SIGNOFF PASS: 29 passed; not applicable: lock,
             frozen, rebuilt, levels, faults          (release run)
   pcr_chip  SIGNOFF PASS: 29 passed; not applicable: lock, frozen,
             rebuilt, faults, record                  (signoff-chip-13)
   pcr_chip  --release: SIGNOFF PASS: 30 passed; not applicable: lock,
             frozen, rebuilt, faults                  (release run)

The make ended with exit status 0. The lock check is not applicable in a
clone outside this checkout's usual folder; in the checkout itself
``signoff lock`` gives ``LOCK PASS``. Both sign-off runs with ``--record`` wrote
``runs/signoff.csv`` in the clone equal to the committed file, whose rows
came from ``signoff-clean-7``: the figures of the two runs are the same.
The block's report equals ``signoff-clean-7``'s (``signoff-core-16``) item
for item, and the chip's equals ``signoff-chip-12``'s, apart from folder
names in their notes. The chip's sign-off reads the block's views, which
are unchanged, and not the chip's own, so the chip's new views change no
item of either level's sign-off.

Our own scripts in the run all pass:

- the floorplan, flow and scan checks;
- the pad map (64 pads), and its swapped pinout fails as it must;
- the scan shift simulation through all eight chains on the final netlist;
- BIST on the final netlist in 10,251 cycles;
- the four-state reset check (``XRESET PASS``);
- flat timing of both levels with the fill's upper bound, with fill on the
  late side of each check alone, with its evidence on one hold and one setup
  path (``FLAT EVIDENCE PASS`` twice), and without fill: no negative slack
  and no comparison failing in any of the three;
- the fill match of both levels: 340,519 rectangles in the block's database
  and 490,341 in the chip's equal their GDS fill;
- DC electromigration on both grids (``EM PASS``);
- the spare cells (``check_spares: PASS`` at both levels: 62 clusters with
  806 spares and 310 ties in the block, 6 with 78 and 30 in the chip;
  farthest logic cell 176.2 um from a cluster's centre, the port buffer of
  ``bist_pass``, with 3 over 150 um, all port buffers; widest cluster
  157.4 um), and both bad layouts fail as they must (``spare_c05r1``
  missing, ``spare_c02r2_nand2_0/B`` floating).

Main figures (``signoff-core-17``, ``signoff-chip-13``, ``signoff-clean-8``):

- 29,968 logic cells; 46,505 instances and 1,116 spares and ties; cells
  1,003,316 um2 in a 2720 x 790.0 um block (70.18% with the SRAMs); die
  3442 x 1510.0 um.
- 32.18 mW for the block and 38.44 mW for the chip over the workload run.
  IR drop 0.093% in the block and 0.640% in the chip.
- Setup met in every mode and corner.
- Slot-metric setup at slow: +0.105 ns at the block's pins, +0.094 ns at the
  chip's; flat +0.040 ns with fill, +0.045 ns without and +0.021 ns with
  fill on one side.
- Slot-metric hold at fast: +0.047 ns at the block's pins, +0.121 ns at the
  chip's; flat +0.024 ns with fill, +0.020 ns without and +0.012 ns with
  fill on one side.
- Register hold at fast: +0.053 ns in the block's sign-off; flat in
  ``shift`` +0.013 ns with fill, +0.032 ns without and +0.008 ns with fill on
  one side.
- Register setup at slow in ``func``, flat: +0.101 ns with fill, +0.126 ns
  without and +0.081 ns with fill on one side. These are the worst flop data
  pin of a flat session's ``report_checks`` on ``spares-3``, whose flat
  inputs are the same files; the summary's setup WNS is 0.000 at a scan
  lockup latch that borrows time.
- Clock-pin slew 130.3 ps; port skew ``ev0_clk`` 0.287 ns and ``ev1_clk``
  0.401 ns; 100 Mevents/s; metal density of the block 35.5% (Metal5) to
  41.3% (Metal2).

Block figures with and without spares (release 1.4 against release 1.5):

===================================== =================== ===================
figure                                ``signoff-clean-6`` ``signoff-clean-8``
===================================== =================== ===================
instances, fill and diodes aside      46,385              46,505, and 1,116
                                                          spares and ties
standard-cell area without fill       983,369 um2         1,003,316 um2
spares and their ties                 --                  17,324 um2
utilization with the SRAMs            69.24%              70.18%
===================================== =================== ===================

What moved against release 1.4
------------------------------

The spares, the last ECO stage's hold repair in every mode and its sizing of
long edges changed the layout from the window stage on. 240 figures moved
by more than 5 ps between release 1.4 and release 1.5: 57 items of the
block's sign-off, 12 of the chip's and 171 figures of the flat summaries.
``release-1.5-moves.txt`` lists every one, written by
``scripts/margin_moves.py`` from both clean clones' sign-off reports and from
``release-1.4-flat.txt`` and ``release-1.5-flat.txt``. The main ones, in ns:

=================================================== =========== ===========
check                                               release 1.4 release 1.5
=================================================== =========== ===========
block, register hold at fast, every mode            +0.032      +0.053
block, register hold at slow, every mode            +0.087      +0.103
block, slot-metric setup at slow                    +0.110      +0.105
block, recovery at slow in ``bist``                 +1.344      +1.320
block, removal at fast in ``shift``, ``capture``    +0.319      +0.332
block, ``ev0_clk`` port skew at slow                0.278       0.287
block, clock-pin slew at typical (ps)               144.8       130.3
chip, input hold at slow (``ev1_data[0]``)          +0.311      +0.324
chip, input setup at slow (``ev1_data[6]``)         +1.533      +1.521
chip, slot-metric hold at slow (``sm_data[0]``)     +1.709      +1.718
flat with fill, register hold at fast, ``shift``    +0.001      +0.013
flat with fill, register hold at fast, ``func``     +0.012      +0.024
flat with fill, register hold at slow, ``func``     +0.048      +0.079
flat with fill, register hold at typical            +0.023      +0.050
flat without fill, register hold at fast, ``shift`` +0.006      +0.032
flat with fill, register setup at slow, ``func``    +0.076      +0.101
flat with fill, ``ev1`` setup at slow               +1.536      +1.525
=================================================== =========== ===========

Flat register setup is the worst flop data pin from a flat session's
``report_checks`` (``fill-1`` for release 1.4, ``spares-3`` for release
1.5, on the same files). The slot-metric port's flat margins moved by less
than 5 ps with the fill's upper bound and without fill (setup at slow
+0.039 to +0.040 ns with fill, hold at fast +0.021 to +0.024 ns). With fill
on one side, new in release 1.5, they are +0.021 ns of setup at slow and
+0.012 ns of hold at fast; release 1.4's layout had failed that analysis by
0.004 ns of hold in ``shift`` (``spares-1``). The chip's test-mode setup
figures, which move by up to 0.24 ns on margins of 15 ns and more, are in
the list and left out here.

The fill-timing row tried again
-------------------------------

With sign-off 1.6d, ``signoff run --only parasitics`` on
``signoff-clean-7``'s block database with its 340,519 fill rectangles
(``pcr_core.odb``) and on the same block before its fill was added
(``pcr_core_routed.odb``) gave SPEF files equal line for line at all three
corners, apart from their date (runs of 18:10 to 18:17 on Dec 25, each
``PASS parasitics 3 of 3``). The command still leaves the fill out, and the
row stays open with our flat timing standing in.

The chip's views at their own corner
------------------------------------

``flow/chip_views.tcl`` read the chip's nominal SPEF for every view, where
the block's views and sign-off read the capacitance scaled to the corner
(1.12 at slow, 0.88 at fast, ``flow/spef_corners.tcl``). A view read with
another corner's parasitics can hide a hold miss at the next level up, and
this was such an error, on a small scale. From 788007b the chip's
views read the copy scaled to their own corner. Written again from
``signoff-clean-7``'s chip, 492 values of the fast view moved, by up to
1.0 ps, and 495 of the slow view, by up to 2.5 ps.

Flat timing still reads the chip's nominal SPEF at every corner. Run once
on ``signoff-clean-7``'s layout with the chip's SPEF scaled to fast and to
slow (``make flat-levels FLAT_CORNERS=fast`` and ``slow`` with
``FLAT_CHIP_SPEF`` naming the copy), every figure of the summary stayed
within 2 ps of the nominal run: the slot-metric port's test-mode setup at
slow went from +0.532 to +0.530 ns and its hold from +6.550 to +6.552 ns,
and no ``func`` figure moved. Both runs passed (``FLAT PASS``).

Hand-off
--------

``make signoff`` wrote the hand-off views (``make handoff``) into
``build/handoff`` of the clean clone at 21:21, before either level's
sign-off ran, so before any ``--record`` touched the tree. The manifest
names ``commit 788007bdd56668ec118cd1a64768bf82981fc862`` with no
uncommitted change, and ``run clean-8``, with the checksums of 32 files.
Each level's folder holds:

- the GDS and LEF;
- Liberty at slow, typical and fast, the block's written from its
  extraction with fill at each corner, the chip's from its own extraction
  with fill scaled to each corner;
- the netlist;
- SPEF with the fill tied to ground and without fill (``_nofill``), and for
  the block the three corner copies of each;
- the SDC of every mode.

The block's netlist holds the 1,116 spare and tie instances, each named
``spare_`` with its cluster's grid position. The integration notes (section
Spare cells) give their plan and the procedure for a metal-only change.

What is thin
------------

- Register hold in ``shift`` at fast, flat: +0.008 ns with fill on the
  capture side alone, +0.013 ns with fill on both sides, +0.032 ns without.
- The slot-metric window, flat with fill on one side: +0.021 ns of setup at
  slow and +0.012 ns of hold at fast. The lag line's trim was chosen on
  ``route-10``, and a layout change near the line can move it by tens of
  picoseconds.
- Flat timing reads the chip's own SPEF at nominal in every corner (probe
  above: within 2 ps).
- Spare clusters spread where the logic is packed (12 of 62 over 50 um, the
  widest 157 um), and three port buffers above the re-binner SRAMs are
  176 um from a cluster's centre.
- The sign-off command times both levels without their fill
  (``fill-timing`` in ``signoff/pending``).
