Sign-off chip 7: route 8, SIGNOFF PASS
======================================

``make chip-final`` around the block of ``route-8`` after its second
touch-up, then ``make signoff-chip`` (``signoff run -j 4
signoff/pcr_chip.toml --record``) after ``signoff-core-11`` had passed, with
no pending row for ``pcr_chip``. The rows ``pcr_chip:slack`` and
``pcr_chip:levels`` were taken out before the run: our flat-timing script's
chip column (the chip with the core's view, the same parasitics) read
+0.013 ns at the slot-metric outputs on these views, where on the views of
``signoff-chip-6`` it had read -0.075 ns against sign-off's -0.073 ns.

.. code-block:: text

   SIGNOFF PASS pcr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: die_area_um2=5.1975e+06 cell_area_um2=284.86 wire_length_um=1851.6
     power_mw=38.43 period_ns=10 setup_slack_ns=0.014644 hold_slack_ns=0.075405
     timed_endpoints=108 exceptions=39

- ``slack``: 48 of 48. The slot-metric window at the chip's pins meets:
  setup +0.015 ns at ``sm_data[2]`` at slow (``signoff-chip-6``: -0.073 ns at
  ``sm_data[7]``, whose port buffer and ``sm_data[6]``'s the second touch-up
  made ``sg13g2_buf_16``), hold +0.075 ns at ``sm_valid`` at fast.
- ``levels``: ``build/signoff/pcr_core/report.json says PASS``
  (``signoff-core-11``).
- ``drc``: 0 markers; the block is a black box, passed in its own run.
  ``lvs``: 25 of 25.
- ``electrical`` 37 of 37, ``clocks`` 4 of 4, ``grid``, ``ir`` (0.640%),
  ``power`` (38.43 mW), ``routing``, ``antenna``, ``crossings``, ``bench``,
  ``coverage``, ``gatesim``, ``mutants`` and ``goals`` pass.

The row that ``--record`` wrote to ``runs/signoff.csv`` is committed with this
record.
