Sign-off core 8: route 8, electrical round
==========================================

``make signoff-core`` (``signoff run -j 4 signoff/pcr_core.toml --record``)
on the views of ``route-8``'s electrical round (before its touch-up), with
the pending rows of ``signoff-core-7``.

.. code-block:: text

   SIGNOFF FAIL pcr_core (not signed off): 26 passed; failed: slack, clocks; open: electrical;
     not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=39474 die_area_um2=2.1489e+06 cell_area_um2=9.8415e+05
     wire_length_um=3.2822e+06 power_mw=32.114 period_ns=10 setup_slack_ns=0
     hold_slack_ns=0.038063

- ``slack`` and ``clocks`` fail on their pending rows alone: nothing fails
  under them any more, and the rows are removed.

  - Every setup and hold check passes in every mode and corner. The
    slot-metric bytes meet their window: setup at slow +0.023 ns at
    ``sm_data[7]`` (``signoff-core-7``: -0.069 ns at ``sm_data[6]``, 5 of 15),
    hold at fast +0.057 ns at ``sm_valid``. Register hold at fast is
    +0.038 ns (``u_port1``'s FIFO entry 18 to entry 9's scan input), at slow
    +0.111 ns.
  - Clock-pin slew at typical is 124.6 ps at most (150 allowed;
    ``signoff-core-7``: 156.6 ps at 3 pins). Port skews: ``ev0_clk``
    0.583 ns of 0.6 at slow, ``ev1_clk`` 0.340 ns, ``clk_core`` in shift
    0.927 ns of 1.2.

- ``electrical`` is open on two pins at slow, both under the row
  ``pcr_core:electrical``: ``sm_data[7]`` at 0.2013 ns of slew against the
  SDC's 0.2, and ``_58354_/X`` (a ``sg13g2_a21o_1``) at 306.9 fF against
  300, in every mode. The 9 slew pins and the capacitance miss of
  ``signoff-core-7`` are gone. Sign-off counts antenna diodes as capacitance
  and not as fanout, so the fanout of 9 that the flow's own report showed
  behind an antenna diode is not a miss (8 of 8).
- Everything else passes: DRC 0 markers, LVS 11 of 11, antenna, routing,
  grid, IR drop 0.095%, power 32.11 mW, the bench (100 Mevents/s, BIST
  10,251 cycles), coverage 99.54% of lines and 98.54% of branches, mutants
  96.7% and 85.0% (control), gate-level simulation 24 of 24, crossings 26 of
  26, placement (69.3% utilization).

The touch-up stage of ``route-8`` was written for the two electrical pins;
``signoff-core-9`` judged its database.
