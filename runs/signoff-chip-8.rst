Sign-off chip 8: route 9, SIGNOFF PASS
======================================

``make chip-final`` around the block of ``route-9``, then ``make
signoff-chip`` (``signoff run -j 4 signoff/pcr_chip.toml --record``) after
``signoff-core-12`` had passed. The block's pins did not move, so the chip
kept its routing and only its GDS and timing views were written again.

.. code-block:: text

   SIGNOFF PASS pcr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: die_area_um2=5.1975e+06 cell_area_um2=284.86 wire_length_um=1851.6
     power_mw=38.432 period_ns=10 setup_slack_ns=0.099117 hold_slack_ns=0.16038

=================================== ============================ ============================
check                               ``signoff-chip-7``           ``signoff-chip-8``
=================================== ============================ ============================
slot-metric setup at slow           +0.015 ns (``sm_data[2]``)   +0.099 ns (``sm_data[5]``)
slot-metric hold at fast            +0.075 ns (``sm_valid``)     +0.182 ns (``sm_data[1]``)
``levels``                          ``signoff-core-11`` PASS     ``signoff-core-12`` PASS
kit DRC (block a black box), LVS    0 markers, 25 of 25          0 markers, 25 of 25
power, IR drop of ``VDD``           38.43 mW, 0.640%             38.43 mW, 0.640%
=================================== ============================ ============================

The chip reads the block through its timing views, which give the
slot-metric port 0.09 ns more setup and 0.15 ns more hold than the flat run
of both levels (``route-9``). The row that ``--record`` wrote to
``runs/signoff.csv`` is committed with this record.
