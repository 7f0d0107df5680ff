Sign-off chip 3: route 5
========================

``signoff run signoff/pcr_chip.toml --record --out build/signoff/pcr_chip -j 4``
on the ``route-5`` chip in the clean clone at d210e1f, after the core's own
run ``signoff-core-5``. A first run on this database was stopped once its
LVS found the block in the chip's GDS differing from the block's own GDS: the
chip's GDS stage had not been run again after the block's fillers, since its
stamp followed the chip database but not the merged GDS. The stamp now
follows both, and the chip's GDS was written again.

.. code-block:: text

   SIGNOFF FAIL pcr_chip (not signed off): 26 passed; failed: drc, record;
     open: slack, electrical, levels; not applicable: frozen, rebuilt, faults
   figures: die_area_um2=5197489 power_mw=38.52 setup_slack_ns=-0.1067
     hold_slack_ns=0.0197 drc_violations=0

=================================== ==================== ====================
figure                              ``signoff-chip-2``   ``signoff-chip-3``
=================================== ==================== ====================
slot-metric setup at the pins       -0.290 ns (slow)     +0.369 ns (slow)
slot-metric hold at the pins        -1.904 ns (fast)     +0.020 ns (fast)
event-port setup at the pins        met                  -0.107 ns (slow), ev0_data[4]
``spi_miso`` pad load               10.25 pF (10)        6.25 pF
``clk_core`` pad output             within its limits    515.5 fF (511.9), 1.301 ns (1.2)
Metal2 density, worst 800 um window 22.9% (25)           met (no marker)
gatesim                             fails from two seeds 24 of 24 pass
LVS with the block                  24 of 24             25 of 25
=================================== ==================== ====================

The slot-metric window at the pins is met, with 20 ps of hold at fast. The
event-port miss is the core's setup at ``ev0_data[4]`` (``signoff-core-5``)
seen through its view. ``u_pad_clk_core`` now drives the core's ``clk_core``
pin over a longer wire than in ``route-4``, 3.6 fF over its limit.
``levels`` fails while the core's own run does. ``drc`` and ``record`` fail
only on the pending rows of ``signoff-chip-2``, which cover nothing now and
are removed: the kit's DRC (863 rules with density) finds no marker, and the
figures went to ``runs/signoff.csv``. IR drop is 0.640% against 1.0%, power
38.52 mW, mutants 30 of 30 and 18 of 20, gatesim 24 of 24.
