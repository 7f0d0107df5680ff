Sign-off core 2: the full check list on route 3
===============================================

``signoff run signoff/pcr_core.toml --out build/signoff/core_main1 -j 4`` on
the final views of ``route-3`` (commit f67d8b5 for the layout; bench, mutants
and coverage at 8f17e57). Every check ran, in all four modes and at the three
corners.

.. code-block:: text

   SIGNOFF FAIL pcr_core (not signed off): 23 passed; failed: antenna, drc, record;
     open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults
   figures: synth_cells=39539 cell_area_um2=9.564e+05 wire_length_um=3.0017e+06 power_mw=31.489
     setup_slack_ns=-0.90174 hold_slack_ns=-0.74866

Passed: lock, design, size, structure, equiv, placement, crossings (26 of 26),
routing, grid, lvs (11 of 11), power (31.5 mW), ir (0.063%), parasitics,
corners, bench, constrained, sdc, exceptions, coverage, macros, gatesim (24 of
24) and mutants (28 of 30, 16 of 20 in control logic). Compared with
``signoff-core-1``, antenna, mutants and the ev1 port skew now pass.

Slack
-----

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.90174 ns, u_port1/u_fifo/rd_binary[1]$_DFFE_PN0P_/Q to u_cal1/addr_q[6]$_DFF_P_/D; 39 of 16091 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.74863 ns, u_port1/u_fifo/g_entry[20].data_q[5]$_DFF_P_/Q to u_port1/u_fifo/g_entry[5].data_q[5]$_DFF_P_/SCD; 50 of 15813 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.10946 ns, u_metric_tx/low_q[6]$_DFF_PN0_/Q to sm_data[6]; 5 of 15 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -0.65753 ns, sm_refclk to sm_valid; 9 of 11 endpoints miss

- Setup: a ``sg13g2_nand4_1`` drives 264 fF (480 um and a detour) after the
  ECO route, 3.7 ns of delay. The net was short enough before the ECO route
  rebuilt every wire.
- Hold: the FIFO clock gates' long outputs (``route-3``), fixed in the tree
  for ``route-4``.
- Slot-metric window: the lag line meets setup within 0.11 ns and misses hold
  at the fast corner by 0.66 ns. Four delay cells vary 2.3 times between
  corners against a window that allows about 2.4.

Clocks
------

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 162.62 ps (at most 150), u_port1/u_fifo/g_entry[4].data_q[24]$_DFF_P_/CLK; 1 of 7729 pins over
   fail port_skew/shift/slow_1p08V_125C/clk_core: 1.4576 ns (at most 1.2), u_metric_tx/low_q[0]$_DFF_PN0_/CLK at 4.101, mean 2.644; 18 of 4090 port registers over

One clock pin is left over the slew limit, against 686 ps at the lockup
latches in ``signoff-core-1``. The 18 registers over the port skew limit in
shift and capture are the slot-metric launch registers on the lag line, which
is clocked late on purpose.

Electrical
----------

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 55 pins over; worst _45334_/A1 4.671 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst hold29524/X 334.3 fF (at most 300), u_cal1/u_table/u_macro/A_DOUT[11] 94.48 fF (at most 64)
   fail fanout/shift/slow_1p08V_125C: 1 pins over; worst _31180_/Y 14 (at most 8)
   fail port_buffers: 15 ports meet logic with no buffer or pad between: bist_pass, ev0_data[6], sm_clk, sm_data[0], sm_data[1] and 10 more

The slew misses sit on the same long net as the setup miss. The table
macro's read data pins drive more than their 64 fF, ``_31180_`` has 14 loads
in the test modes only (its net is constant in func, where repair runs), and
15 ports have no buffer of their own.

DRC, antenna and record
-----------------------

.. code-block:: text

   fail rule/pSD.k: 1 of 'Min. pSD area (um2) = 0.25' at (2719.44, 793.80) in pcr_core
   fail pending/*: nothing fails under the pending row pcr_core:antenna: remove the row
   error run: runs/signoff.csv has no row for pcr_core: run once with --record, and commit it

The pSD marker is a one-site filler in the top right corner of the core,
with no neighbour to share its implant. The final views now leave such
fillers out (commit 4868c57). The antenna row was removed from
``signoff/pending``. The record was not written in this run.
