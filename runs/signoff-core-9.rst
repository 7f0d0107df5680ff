Sign-off core 9: route 8, first touch-up
========================================

``make signoff-core`` (``signoff run -j 4 signoff/pcr_core.toml --record``)
on the views of ``route-8`` after its first touch-up (commit cd45f57: the
drivers of ``sm_data[7]`` and ``_58354_`` one size up, then a route), with
the pending rows of ``signoff-core-7`` still in place.

.. code-block:: text

   SIGNOFF FAIL pcr_core (not signed off): 26 passed; failed: slack, clocks; open: electrical;
     not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=39474 die_area_um2=2.1489e+06 cell_area_um2=9.8417e+05
     wire_length_um=3.2826e+06 power_mw=32.111 period_ns=10 setup_slack_ns=0
     hold_slack_ns=0.036778 timed_endpoints=80439 exceptions=32

- ``slack`` and ``clocks`` fail on their stale pending rows alone, as in
  ``signoff-core-8``; the rows are removed. Slot-metric setup at slow is
  +0.062 ns (``sm_data[6]``; ``sm_data[7]``'s larger port buffer moved it
  from +0.023 ns), slot-metric hold at fast +0.061 ns (``sm_valid``),
  register hold at fast +0.037 ns. Clock-pin slew at typical 127.1 ps at
  most; port skews ``ev0_clk`` 0.583 ns, ``ev1_clk`` 0.333 ns (of 0.6),
  ``clk_core`` in shift 0.918 ns (of 1.2).
- ``electrical`` is open on one pin: ``u_port0/u_capture/high_byte_q[7]/Q``
  at 301.5 fF against 300 at slow, in every mode. Its net runs 530 um from
  the capture register at the event port to ``word_o[15]``; the touch-up's
  route, which moves every wire a little, took it over. The two pins of
  ``signoff-core-8`` are met (``sm_data[7]``'s slew, ``_58354_`` at its new
  0.6 pF limit). The worst slew at slow is 2.498 ns against 2.507, at a
  FIFO entry's clock-gate enable.
- Everything else passes as in ``signoff-core-8``: DRC 0 markers, LVS 11 of
  11, power 32.11 mW, IR drop 0.094%, the bench, coverage, mutants and
  gate-level simulation.

The touch-up was then made to read the pins on an extraction with 5% more
capacitance, so that it also takes the pins within about 5% of their
limits, and to buffer a net whose driver has no larger size; it ran again
(``route-8``, second touch-up).
