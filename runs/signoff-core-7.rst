Sign-off core 7: route 7
========================

``make signoff-core`` (``signoff run -j 4 signoff/pcr_core.toml --record --out
build/signoff/pcr_core``) on the ``route-7`` database, with the flow of commit
1337530 and the pending rows of ``signoff-core-6``, which still covered each
item that failed. It took 47 minutes, beside the chip's build and our own
scripts.

.. code-block:: text

   SIGNOFF OPEN pcr_core (not signed off): 26 passed; open: slack, clocks, electrical;
     not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=39474 die_area_um2=2.1489e+06 cell_area_um2=9.8348e+05
     wire_length_um=3.2834e+06 power_mw=32.122 setup_slack_ns=-0.069491
     hold_slack_ns=0.046329 timed_endpoints=80439 exceptions=32 excepted_endpoints=2260

Passed: lock, design, size, structure, equiv, crossings (26 of 26),
placement, grid, parasitics, corners, routing, power (32.12 mW), bench
(19 items), antenna, lvs (11 of 11), ir (0.095%), coverage (99.5% of lines,
98.5% of branches), macros, drc (3 of 3, 0 markers), gatesim (24 items), rtl,
mutants, constrained, sdc, exceptions and goals. Mutants left the same
survivors as ``signoff-core-6``; they stand as listed misses in
*Bunting-PCR verification*. ``record`` wrote the figures to
``runs/signoff.csv``.

=============================== ==================== ====================
figure                          ``signoff-core-6``   ``signoff-core-7``
=============================== ==================== ====================
setup, registers (slow)         -0.089 ns, 5 ends    met
                                (``u_symbol_lock``)
hold, registers                 -0.004 ns (slow)     +0.046 ns (fast)
recovery (slow)                 met                  met (+1.442 ns in bist)
slot-metric output setup (slow) -0.190 ns, 4 of 15   -0.069 ns, 5 of 15
slot-metric output hold (fast)  met                  +0.101 ns
slew over the limit (slow)      25 pins, 2.97 ns     9 pins, 2.76 ns
slew at the slot-metric pins    0.207 ns (typical)   within 0.2 at every
                                                     corner
capacitance over the limit      6 pins, 371.6 fF     1 pin, 303.2 fF
port buffers                    ``spi_cs_n`` without met
``ev1_clk`` port skew (slow)    0.613 ns (0.6)       0.321 ns
``ev0_clk`` port skew (slow)    0.378 ns             0.555 ns
``clk_core`` port skew, shift   1.204 ns (1.2)       0.910 ns
clock-pin slew (typical)        356 ps, 8 pins       156.6 ps, 3 pins (150)
power                           32.23 mW             32.12 mW
=============================== ==================== ====================

What stays open, with its cause as far as it was read:

- Slot-metric output setup: ``sm_refclk`` to ``sm_data[6]`` at slow,
  -0.069 ns, the bytes launched on ``sm_refclk``'s falling edge. At fast the
  same bytes keep 0.10 ns of hold; the bytes of the rising edge keep 0.6 ns
  or more of setup. The falling edge's window leaves about 0.1 ns beyond what
  the lag line and the bytes' gates spend between the corners.
- Clock-pin slew: three registers of port-0 FIFO entry 7 at 156.6 ps against
  150 at typical, behind a ``sg13g2_buf_16`` leaf whose five loads span
  400 um across ``u_cal0`` (the tree builder's cluster).
- Electrical: 9 pins over the slew limit at slow on two nets (``_48091_``'s at
  2.758 ns, ``_58318_``'s at 2.63 ns) and ``cal_bist_wen`` at 303.2 fF, nets
  that the last ECO round's repair and route changed after its driver round.
  One more driver round with a route and no repair was tried on this
  database and withdrawn (``route-7``).
