Release 1.2
===========

Release 1.2 is made from ``route-9``. Both levels pass sign-off and its
release bars: ``signoff run --release`` gives SIGNOFF PASS for ``pcr_core``
(30 passed) and for ``pcr_chip`` (31 passed). The design is still not signed
off. Our own flat-timing check fails on 312 comparisons between the flat run
and each level alone, though it finds no negative slack in any mode or
corner, and that miss stands in ``signoff/pending``. Nor did one ``make
signoff`` from a clean checkout give this result: the clean run of b7eb234
(the flow of ``route-8``) failed ``pcr_core`` on two checks
(``signoff-clean-1``).

The stages were run one by one, with commits between them:

================================================= ======= ==============
step                                              commit  time
================================================= ======= ==============
``make final`` up to the touch-up (``route-8``)   f7ac115 Dec 23, 23:01
                                                          to 03:40
window stage, two versions judged and replaced    --      06:26 to 07:35
window stage, kept version, and views             bd34d2b 07:41 to 08:07
``make chip-final``                               bd34d2b 08:08 to 08:19
core sign-off, ``--record`` (``signoff-core-12``) bd34d2b 08:09 to 08:46
``make --keep-going signoff-own``                 bd34d2b 08:20 to 08:41
chip sign-off, ``--record`` (``signoff-chip-8``)  bd34d2b 08:46 to 09:04
``make handoff HANDOFF_RUN=route-9``              09b68d6 09:14
core release run (``--release``)                  09b68d6 09:13 to 09:40
chip release run (``--release``)                  09b68d6 09:13 to 09:29
================================================= ======= ==============

Times are UTC on Dec 24 unless named, read from the logs to about a minute.
The window stage was committed as bd34d2b once its kept version had run. The commits after bd34d2b change the
flat script's comparison to whole picoseconds, the em-bad factor, records
and documents. Verdicts:

.. code-block:: text

   pcr_core  SIGNOFF PASS: 29 passed                          (signoff-core-12)
   pcr_core  --release: SIGNOFF PASS: 30 passed; not applicable: frozen,
             rebuilt, levels, faults                          (release run)
   pcr_chip  SIGNOFF PASS: 30 passed                          (signoff-chip-8)
   pcr_chip  --release: SIGNOFF PASS: 31 passed; not applicable: frozen,
             rebuilt, faults                                  (release run)

Our own scripts on ``route-9``: the floorplan, flow and scan checks pass, the
scan shift simulation passes through all eight chains on the final netlist,
BIST on the final netlist passes in 10,251 cycles, the four-state reset check
passes, the pad map passes (its swapped pinout fails), DC electromigration
passes on both grids, and flat timing fails on its comparisons alone. The
bad inputs of flat timing and electromigration fail as they must.

Main figures (``signoff-core-12``, ``signoff-chip-8``, ``route-9``): 29,968
logic cells, 984,340 um2 of cells in a 2720 x 790.0 um block, die 3442 x
1510.0 um; 32.11 mW for the block and 38.43 mW for the chip over the
workload run; IR drop 0.095% in the block and 0.640% in the chip; setup met
in every mode and corner; slot-metric setup +0.147 ns at the block's pins,
+0.099 ns at the chip's and +0.007 ns flat, hold +0.153, +0.182 and
+0.037 ns at fast; register hold +0.039 ns at fast; clock-pin slew 124.5 ps;
100 Mevents/s.

The hand-off views (``make handoff HANDOFF_RUN=route-9``, manifest in
``build/handoff``) name commit 09b68d6 with no uncommitted change: GDS, LEF,
Liberty at slow, typical and fast, netlist, SPEF at each extraction corner
and the SDC of every mode for each level.
