Sign-off chip 4: route 6
========================

``make signoff-chip THREADS=8`` (``signoff run -j 8 signoff/pcr_chip.toml
--record``) on ``make chip-final`` around the ``route-6`` block, at commit
7086e4f, twice. The first run read the pending rows of ``signoff-chip-3``
and failed ``electrical`` only on its row for the ``clk_core`` input pad,
under which nothing failed any more: the pad now drives the core pin's two
kept buffers, and every electrical item passed. The row was removed, the
other rows were written for ``route-6`` (commit of this record), and the
second run read them.

.. code-block:: text

   first run:
   SIGNOFF FAIL pcr_chip (not signed off): 27 passed; failed: electrical; open: slack, levels;
     not applicable: frozen, rebuilt, faults, record
   figures: die_area_um2=5.1975e+06 core_area_um2=2.2313e+06 power_mw=38.429
     setup_slack_ns=-0.21751 hold_slack_ns=0.13347 timed_endpoints=108 exceptions=39

The second run:

.. code-block:: text

   SIGNOFF OPEN pcr_chip (not signed off): 28 passed; open: slack, levels;
     not applicable: frozen, rebuilt, faults, record

with the same figures. ``record`` wrote them to ``runs/signoff.csv``.

Passed in the first run: lock, size, structure, equiv, placement, antenna,
crossings (12 of 12), rtl, grid, parasitics, corners, clocks, constrained,
sdc, exceptions, routing, design, macros, power (38.43 mW), lvs (25 of 25,
the block taken as clean from ``signoff-core-6``), bench, coverage, ir
(0.640%), gatesim, mutants, drc (0 markers) and goals.

What stays open:

- Slack: ``u_core/sm_data[6]`` to the ``sm_data[6]`` pin misses setup by
  0.218 ns at slow (4 of 14 endpoints), the core's own slot-metric miss seen
  through its view. Hold at the slot-metric pins is met (+0.133 ns).
- Levels: ``pcr_core``'s own run says OPEN.

On ``route-5`` (``signoff-chip-3``) the chip also missed setup at
``ev0_data[4]`` (-0.107 ns) and the ``clk_core`` pad's load (515.5 fF against
511.9 fF); both are met here.
