Sign-off chip 6: route 8
========================

``make chip-final`` around the block of ``route-8``'s electrical round, then
``make signoff-chip`` (``signoff run -j 4 signoff/pcr_chip.toml --record``),
with the pending rows of ``signoff-chip-5``. The block's GDS was the one that
``signoff-core-8`` had judged: the flow now writes GDS without timestamps,
and nothing wrote the block's views between the two runs.

.. code-block:: text

   SIGNOFF FAIL pcr_chip (not signed off): 27 passed; failed: drc; open: slack, levels;
     not applicable: frozen, rebuilt, faults, record
   figures: die_area_um2=5.1975e+06 power_mw=38.431 setup_slack_ns=-0.073273
     hold_slack_ns=0.073398 timed_endpoints=108 exceptions=39

- ``drc`` fails on its pending row alone: the kit's DRC finds no marker, and
  the row ``pcr_chip:drc`` (512 ``metal1_pin_Offgrid`` markers in
  ``signoff-chip-5``) covers nothing now. Sign-off notes ``black boxes, not
  checked inside: pcr_core (passed in build/signoff/pcr_core/report.json)``.
  This reads the cause of ``signoff-chip-5``'s markers: there the block's GDS
  had been written again after its sign-off, so sign-off did not take the
  block as checked and read the inside of the block, where the kit's SRAM
  layout has pin shapes off the 5 nm grid. With the judged GDS the block is a
  black box and no marker stands. The row is removed.
- ``lvs`` passes 25 of 25, the block taken as clean from ``signoff-core-8``.
- ``slack`` is open on the slot-metric bytes' setup at the chip's pins:
  -0.073 ns at ``sm_data[7]`` at slow, 2 of 14 endpoints, 0.131 ns in all
  (``signoff-chip-5``: -0.184 ns, 8 of 14). The core meets its own budget by
  0.023 ns at the same pin (``signoff-core-8``), so the chip reads the pins
  0.096 ns later than the core's budget allows. Hold at the chip's pins at
  fast is +0.073 ns (``sm_valid``).
- ``levels`` stays open: ``pcr_core``'s own run did not pass.
- ``electrical`` (37 of 37), ``clocks`` (4 of 4), ``grid``, ``ir`` (0.640%),
  ``power`` (38.43 mW), ``routing``, ``antenna``, ``crossings``, ``bench``,
  ``coverage``, ``gatesim`` and ``mutants`` pass.

The rows that this run's ``--record`` wrote to ``runs/signoff.csv`` were
undone in the working copy before they were committed, with those of
``signoff-core-8``; the chip's rows there are still ``signoff-chip-5``'s
until the chip's next recording run.
