Release 1.0
===========

Release 1.0 is made from ``route-5``, the best routed database. It is not
signed off: both levels fail at the release bars, on the items of
``signoff/pending``, which three attempts each did not close.

Steps, all in one clean clone with ``build/`` empty at the start:

========================================== ========== ===============
step                                       commit     time (min)
========================================== ========== ===============
``make -j3 signoff`` to the block's views  131d76a    about 150 (1)
block's final stage again (fillers)        cd38d86    4
``make chip-final``                        cd38d86    7
core sign-off, ``--record``                cd38d86    31
core release run (``--release``)           131d76a    30 (2)
flat timing and own scripts                b4ebcf1    10
chip's GDS again (merged-GDS stamp)        d210e1f    7
chip sign-off, ``--record``                d210e1f    12
chip release run (``--release``)           d210e1f    12
hand-off views                             d210e1f    1
========================================== ========== ===============

(1) Including a restart of the tree stage after a crash of the timer
(cd7f994) and of the flow check's SDC (c54e077); the stages before the tree
ran once. (2) On the database before its fillers, so its DRC carries the
3,203 NW.b markers that the core's second sign-off run no longer shows.

Verdicts:

.. code-block:: text

   pcr_core  SIGNOFF FAIL (not signed off): 25 passed; failed: antenna, clocks;
             open: slack, electrical                            (signoff-core-5)
   pcr_core  --release: SIGNOFF FAIL; failed: antenna, drc, slack, clocks,
             electrical, record                                 (release run on route-5)
   pcr_chip  SIGNOFF FAIL (not signed off): 26 passed; failed: drc, record;
             open: slack, electrical, levels                    (signoff-chip-3)
   pcr_chip  --release: SIGNOFF FAIL; failed: drc, slack, electrical, levels,
             record                                             (release run on route-5)

The core's ``antenna`` and the chip's ``drc`` and ``record`` fail only on
pending rows that cover nothing now, and those rows are removed: the core has
no net over the antenna rule, and the chip's DRC finds no marker. ``record`` holds both levels' figures in
``runs/signoff.csv``, written by the recording runs.

Our own scripts on ``route-5``: floorplan, flow and scan checks pass, the
scan shift simulation passes through all eight chains on the final netlist,
BIST on the final netlist passes in 10,251 cycles and its bad case fails,
the four-state reset check passes, the pad map passes (its swapped pinout
fails), DC electromigration passes on both grids, and flat timing fails
(``route-5``).

Main figures (``signoff-core-5``, ``signoff-chip-3``): 29,968 logic cells,
1,000,823 um2 of cells in a 2720 x 790.0 um block (die 3442 x 1510.0 um),
32.46 mW over the workload run, IR drop 0.043% in the core, coverage 99.54%
of lines and 98.54% of branches, mutants 29 of 30 and 17 of 20, setup
-0.379 ns and hold -0.036 ns in the core, and 100 Mevents/s.

The hand-off views (``make handoff HANDOFF_RUN=route-5``, manifest in
``build/handoff``) were written from this database at d210e1f, after the
chip's GDS: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and the
SDC of every mode for each level. The manifest reads "with uncommitted
changes" because the core's recording run had just rewritten
``runs/signoff.csv`` in the clone. The kit's extraction rules hold one corner,
so each level has one SPEF.
