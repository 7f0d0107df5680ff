Sign-off core 3: route 4 from the clean checkout
================================================

``signoff run signoff/pcr_core.toml --out build/signoff/pcr_core -j 4``,
called by ``make signoff`` in the clean clone of ``route-4``, configuration
and constraints at commit a034a0b. Every check ran in all four modes at the
three corners.

.. code-block:: text

   SIGNOFF FAIL pcr_core (not signed off): 24 passed; failed: clocks, record;
     open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, goals, faults
   figures: synth_cells=39539 logic_cells=29973 cell_area_um2=957502 utilisation_pct=67.7
     wire_length_um=3019870 power_mw=31.51 ir_drop_pct=0.089 drc_violations=0
     setup_slack_ns=-1.3847 hold_slack_ns=-0.6778 clock_slew_ps=137.95 port_skew_ns=1.012

Passed: lock, design, bench, coverage (99.54% of lines, 98.54% of branches),
mutants (28 of 30, 16 of 20 in control logic), gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing (0 router
violations), power, ir, drc (the kit's deck, 0 markers), lvs, corners,
parasitics, sdc, constrained and exceptions. Clocks passed every item and
failed only on its stale row in ``signoff/pending``, which is removed.

=========== ================================== =========== ===========
check       item                               core-2      core-3
=========== ================================== =========== ===========
slack       setup, core logic, slow            -0.902      -1.385
slack       hold, core logic, slow             -0.749      -0.119
slack       slot-metric output setup, slow     -0.109      -0.048
slack       slot-metric output hold, fast      -0.658      -0.678
clocks      clock-pin slew at typical (ps)     162.6       138.0
clocks      port skew, shift (ns, limit 1.2)   1.458       passes
electrical  pins over slew, slow               55          74
electrical  pins over capacitance, slow        8           18
electrical  ports without a buffer             15          13
antenna     nets over the rule                 0           2
drc         markers                            1           0
=========== ================================== =========== ===========

Slack
-----

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.3847 ns, u_port0/u_fifo/rd_binary[4]$_DFFE_PN0P_/Q to u_cal0/men_q$_SDFF_PN0_/D; 52 of 16091 endpoints miss, by 24.32 ns in all
   fail hold/func/slow_1p08V_125C: -0.11911 ns, u_port0/u_fifo/g_entry[1].data_q[27]$_DFF_P_/Q to u_port0/u_fifo/g_entry[6].data_q[20]$_DFF_P_/SCD; 5 of 15813 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.04791 ns, u_metric_tx/low_q[6]$_DFF_PN0_/Q to sm_data[6]; 2 of 15 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -0.67776 ns, sm_refclk to sm_valid; 9 of 11 endpoints miss

The setup path runs through five ``sg13g2_buf_1`` fanout buffers driving 74
to 265 fF, routes that the ECO route made much longer than the detailed route
before it (``route-4``). The slot-metric window is the lag line's: setup is
met within 0.05 ns at slow, hold misses by 0.68 ns at fast.

Electrical
----------

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 74 pins over; worst _51355_/A 4.214 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 18 pins over; worst fanout27646/X 356.6 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 7 pins over; ... u_cal1/u_table/u_macro/A_DOUT[5] 78.6 fF (at most 64)
   fail fanout/shift/slow_1p08V_125C: 1 pins over; worst _31180_/Y 14 (at most 8)
   fail port_buffers: 13 ports meet logic with no buffer or pad between: bist_pass, sm_clk, sm_data[0], sm_data[1], sm_data[2] and 8 more

The slew and capacitance misses are the same long nets as the setup miss.
``_31180_`` has 14 loads only in the test modes, where its net is not
constant; repair runs in func. The ports without a buffer are the
slot-metric outputs behind the scan-out and DDR muxes and the outputs that
also feed a chain head.

Antenna and record
------------------

.. code-block:: text

   fail nets: 2 nets break an antenna rule: net28619 on Metal3 at fanout28406/A (ratio 207.00, at most 200.00), net27885 on Metal4 at wire29391/A (ratio 203.24, at most 200.00)
   error run: runs/signoff.csv has no row for pcr_core: run once with --record, and commit it

The ECO route's second antenna round took 15 nets to 2. The record was
written by a second run with ``--record`` on the same database.
