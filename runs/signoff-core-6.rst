Sign-off core 6: route 6
========================

``signoff run -j 8 signoff/pcr_core.toml --record --out build/signoff/pcr_core``
on the ``route-6`` database, at commit 7086e4f, with the pending rows of
``signoff-core-5``. It took 27 minutes, the kit's DRC the longest part.

.. code-block:: text

   SIGNOFF OPEN pcr_core (not signed off): 26 passed; open: slack, clocks, electrical;
     not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=39474 cell_area_um2=9.9593e+05 wire_length_um=3.373e+06
     power_mw=32.225 setup_slack_ns=-0.19031 hold_slack_ns=-0.004097
     timed_endpoints=80439 exceptions=32 excepted_endpoints=2260

Passed: lock, design, size, structure, equiv, crossings (26 of 26),
placement, grid, bench (19 items), coverage, mutants, parasitics, corners,
power (32.23 mW), lvs (11 of 11), antenna, routing, ir, constrained,
exceptions, sdc, macros, rtl, gatesim (24 items), drc (3 of 3) and goals.
Mutants left the same four survivors as ``signoff-core-5`` (two in
``u_rebinner``, two in ``u_symbol_lock``'s guard count); they stand as listed
misses in *Bunting-PCR verification*. ``record`` wrote the figures to
``runs/signoff.csv``.

=============================== ==================== ====================
figure                          ``signoff-core-5``   ``signoff-core-6``
=============================== ==================== ====================
setup, core logic (slow)        -0.379 ns, 13 ends   -0.089 ns, 5 ends
                                (event ports)        (``u_symbol_lock``)
recovery (slow)                 -0.537 ns in bist    met
slot-metric output setup (slow) met                  -0.190 ns, 4 of 15
slot-metric output hold (fast)  -0.036 ns            met
hold, registers                 +0.004 ns (slow)     -0.004 ns (slow), one
                                                     port-1 FIFO scan link
slew over the limit (slow)      25 pins, 2.90 ns     25 pins, 2.97 ns
capacitance over the limit      10 pins, 394.1 fF    6 pins, 371.6 fF
``ev1_clk`` port skew (slow)    0.957 ns (0.6)       0.613 ns, 1 of 19
``clk_core`` port skew, shift   1.929 ns (1.2)       1.204 ns, 9 of 4073
clock-pin slew (typical)        288 ps, 3 pins       356 ps, 8 pins (150)
=============================== ==================== ====================

What stays open, with its cause as far as it was read:

- Setup in ``u_symbol_lock``: ``search_index_q[1]`` to ``best_count_q[2]``,
  -0.089 ns, five endpoints. The flow's own two-corner report read this
  path as met; its repair did not reach it.
- Slot-metric output setup: ``sm_refclk`` to ``sm_data[6]`` at slow,
  -0.190 ns, and 0.207 ns of slew at ``sm_data[6]`` at typical against 0.2.
  The lag line's delay at the slow corner sets the data's late edge.
- Hold: one port-1 FIFO scan link, -0.004 ns at slow in every mode.
- Electrical: port-1 FIFO entries' clock-gate enables reach 2.97 ns of slew
  at slow (limit 2.507), and six gated clocks carry up to 371.6 fF against
  300 fF, where a clock gate drives its first repeater across the port's
  registers (``clock_wires.tcl``). The ECO's driver round buffers signal nets
  only.
- Clocks: ``u_port1/u_capture/low_byte_q[6]`` arrives 0.613 ns after the
  ``ev1_clk`` port registers' mean, and 8 port-1 capture registers see up to
  356 ps of clock slew at typical behind their branch's leaf buffer. In shift
  and capture ``u_spi_regs/u_slave/bit_count_q[3]`` arrives 1.204 ns before
  the ``clk_core`` port registers' mean (limit 1.2 ns).
