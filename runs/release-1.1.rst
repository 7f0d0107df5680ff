Release 1.1
===========

Release 1.1 is made from ``route-8``. Both levels pass sign-off and its
release bars: ``signoff run --release`` gives SIGNOFF PASS for ``pcr_core``
and for ``pcr_chip``. Our own flat-timing check still fails (below), and that
miss stands in ``signoff/pending``. Release 1.0 (``release-1.0.rst``, from
``route-5``) was not signed off.

The build folder was empty at the start, on a new machine, and every result
below was built from committed files. The stages were run one by one with
commits between them, not as one ``make signoff``:

================================================= ======= ==============
step                                              commit  time
================================================= ======= ==============
``make final`` to the driver round                a5b8b98 23:01 to 00:48
electrical and slot-metric round, views           f86a8d2 00:49 to 01:25
first touch-up, views (judged, then replaced)     cd45f57 by 02:43
second touch-up                                   f7ac115 03:09 to 03:30
views (``make final``)                            f7ac115 03:30 to 03:40
``make chip-final``                               f7ac115 03:42 to 03:53
``make signoff-own``, ``make handoff``            f7ac115 03:53 to 04:25
core sign-off, ``--record`` (``signoff-core-11``) f7ac115 04:02 to 04:45
chip sign-off, ``--record`` (``signoff-chip-7``)  f7ac115 04:46 to 05:03
core release run (``--release``)                  dc12e53 05:05 to 05:30
chip release run (``--release``)                  dc12e53 05:05 to 05:22
================================================= ======= ==============

The commits after f7ac115 change records, documents and
``signoff/pending`` only. A first core sign-off on the same views
(``signoff-core-10``) was stopped once its electrical and slack checks read
no miss, to take out the pending row that then covered nothing.

Verdicts:

.. code-block:: text

   pcr_core  SIGNOFF PASS: 29 passed                          (signoff-core-11)
   pcr_core  --release: SIGNOFF PASS: 30 passed; not applicable: frozen,
             rebuilt, levels, faults                          (release run)
   pcr_chip  SIGNOFF PASS: 30 passed                          (signoff-chip-7)
   pcr_chip  --release: SIGNOFF PASS: 31 passed; not applicable: frozen,
             rebuilt, faults                                  (release run)

Our own scripts on ``route-8``: the floorplan, flow and scan checks pass, the
scan shift simulation passes through all eight chains on the final netlist,
BIST on the final netlist passes in 10,251 cycles, the four-state reset check
passes, the pad map passes (its swapped pinout fails), DC electromigration
passes on both grids, and flat timing fails: slot-metric setup -0.073 ns at
slow and ``sm_valid``'s hold -0.058 ns at fast flat, where each level alone
meets them; 330 comparisons worse flat than a level alone; bist -0.853 ns at
a lockup latch's path that carries data only in shift.

Main figures (``signoff-core-11``, ``signoff-chip-7``): 29,968 logic cells,
984,288 um2 of cells in a 2720 x 790.0 um block (69.3%), die 3442 x
1510.0 um; 32.11 mW for the block and 38.43 mW for the chip over the workload
run; IR drop 0.095% in the block and 0.640% in the chip; setup met in every
mode and corner, slot-metric setup +0.077 ns at the block's pins and
+0.015 ns at the chip's, hold +0.037 ns at fast; clock-pin slew 124.8 ps;
coverage 99.54% of lines and 98.54% of branches; mutants 96.7% and 85.0%
(control); 100 Mevents/s.

The hand-off views (``make handoff HANDOFF_RUN=route-8``, manifest in
``build/handoff``) were written from this database at f7ac115 before its
records were committed, so the manifest reads "with uncommitted changes":
GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF at each extraction
corner and the SDC of every mode for each level.
