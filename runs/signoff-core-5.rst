Sign-off core 4 and 5: route 5
==============================

``signoff run signoff/pcr_core.toml --record --out build/signoff/pcr_core -j 4``
on the ``route-5`` database in the clean clone, twice. The first run
(``signoff-core-4``, at commit 131d76a) failed the kit's DRC on 3,203 NW.b
and 672 pSD.b markers, one-site gaps between cells: the ECO route's last
antenna round had removed every filler and placed none again. The block's
final stage now fills the free sites (cd38d86), and the second run
(``signoff-core-5``) read the same database with its fillers. Every other
check gave the same result in both runs.

.. code-block:: text

   SIGNOFF FAIL pcr_core (not signed off): 25 passed; failed: antenna, clocks;
     open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: logic_cells=29968 cell_area_um2=1000823 utilisation_pct=70.1 wire_length_um=3415583
     power_mw=32.46 ir_drop_pct=0.043 drc_violations=0 router_violations=0
     setup_slack_ns=-0.5372 hold_slack_ns=-0.0359

Passed: lock, design, bench (12 runs, 100 Mevents/s, 10,251 BIST cycles),
coverage (99.54% of lines, 98.54% of branches), mutants (29 of 30, 17 of 20
in control logic), gatesim (24 runs), size, equiv, rtl, structure,
crossings (26 of 26), placement, macros, grid, routing (0 violations, 0
opens, 0 shorts), power (32.46 mW), ir (0.043%), drc (862 rules, 0 markers),
lvs (11 of 11), corners, parasitics, constrained, exceptions, sdc and goals.
``antenna`` fails only on its pending row: no net breaks the rule, so the row
is removed. ``record`` wrote the figures to ``runs/signoff.csv``.

=============================== ==================== ====================
figure                          ``signoff-core-3``   ``signoff-core-5``
=============================== ==================== ====================
setup, core logic (slow)        -1.385 ns, 52 ends   -0.379 ns, 13 ends
recovery (slow)                 -1.292 ns, 4 ends    -0.537 ns in bist, 6 ends
hold, registers                 -0.119 ns (slow)     +0.004 ns (slow)
slot-metric output hold (fast)  -0.678 ns            -0.036 ns, 5 of 11
slew over the limit (slow)      74 pins, 4.21 ns     25 pins, 2.90 ns
capacitance over the limit      18 pins, 356.6 fF    10 pins, 394.1 fF
table macro read data           78.6 fF (64)         within the limit
fanout over 8 (shift, capture)  1 net, 14            none
ports without a buffer          13                   none
antenna                         2 nets               0 nets
clocks                          pass                 port skew and slew fail
=============================== ==================== ====================

What stays open, with its cause:

- Setup at the event ports: ``ev0_data[4]`` to
  ``u_port0/u_capture/high_byte_q[4]`` misses by 0.379 ns, with 12 more
  port-0 and port-1 capture registers. Hold repair put delay cells on these
  inputs (up to ten on ``ev1_data[7]`` in the second ECO round), because the
  capture registers' clocks arrive late: ``ev1_clk`` runs 0.35 pF of wire
  from its pin to its clock mux, and the port logic stands on both sides of
  its table macro.
- Port skew: ``ev1_clk``'s capture registers spread 0.957 ns at slow against
  0.6 ns, and in shift ``clk_core``'s port registers 1.929 ns against 1.2 ns.
  Three port-0 capture registers see 288 ps of clock slew at typical against
  150 ps.
- Recovery in bist: ``u_clock_reset/u_sm_reset`` to the slot-metric launch
  registers' resets, -0.537 ns at slow.
- The slot-metric window holds within 36 ps at fast, on five of its eleven
  outputs (``window-1`` left 35 ps of margin on ``route-4``).
- Electrical: 25 pins over the slew limit and 10 over capacitance, on nets
  routed around a table macro, the worst a port-1 FIFO entry's gated clock.
  The ECO's driver round buffers signal nets only.
