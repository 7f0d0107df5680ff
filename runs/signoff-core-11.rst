Sign-off core 11: route 8, SIGNOFF PASS
=======================================

``make signoff-core`` (``signoff run -j 4 signoff/pcr_core.toml --record``)
on the views of ``route-8`` after its second touch-up, with no pending row
for ``pcr_core``.

.. code-block:: text

   SIGNOFF PASS pcr_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_event_rate_mevents_s=100 bench_bist_cycles=10251 synth_cells=39474
     die_area_um2=2.1489e+06 core_area_um2=2.1486e+06 cell_area_um2=9.8429e+05
     wire_length_um=3.2816e+06 power_mw=32.114 period_ns=10 setup_slack_ns=0
     hold_slack_ns=0.036726 timed_endpoints=80439 exceptions=32

A first run on the same views (``signoff-core-10``) was stopped after its
``electrical`` and ``slack`` checks had read no miss and failed only on the
pending row ``pcr_core:electrical``, which covered nothing; the row was
removed and this run started on the same files.

=============================================== ==================================================
check                                           figure
=============================================== ==================================================
setup, every mode and corner                    met; slot-metric outputs +0.077 ns at slow
                                                (``sm_data[7]``)
hold, every mode and corner                     +0.037 ns at fast (``u_port1`` FIFO entry 27 to
                                                entry 8's scan input), +0.107 ns at slow;
                                                slot-metric outputs +0.060 ns at fast
clock-pin slew at typical                       124.8 ps at most (150)
port skew                                       ``ev0_clk`` 0.582 ns, ``ev1_clk`` 0.339 ns (of
                                                0.6); ``clk_core`` in shift 0.925 ns (of 1.2)
slew, capacitance, fanout at slow               met: worst slew 0.171 ns at ``sm_data[2]`` (0.2),
                                                capacitance 287 fF (300), fanout 8 (8)
kit DRC, LVS                                    0 markers, 11 of 11
power, IR drop                                  32.11 mW, 0.095%
cell area, utilization                          984,288 um2, 69.3%
coverage, mutants                               99.54% of lines, 98.54% of branches; 96.7% and
                                                85.0% (control)
bench, gate-level simulation                    100 Mevents/s, BIST 10,251 cycles; 24 of 24
=============================================== ==================================================

The row that ``--record`` wrote to ``runs/signoff.csv`` is committed with this
record.
