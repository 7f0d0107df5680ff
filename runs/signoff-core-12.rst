Sign-off core 12: route 9, SIGNOFF PASS
=======================================

``make signoff-core`` (``signoff run -j 4 signoff/pcr_core.toml --record``)
on the views of ``route-9``, the ``route-8`` block after its window stage.

.. code-block:: text

   SIGNOFF PASS pcr_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_event_rate_mevents_s=100 bench_bist_cycles=10251 synth_cells=39474
     die_area_um2=2.1489e+06 core_area_um2=2.1486e+06 cell_area_um2=9.8434e+05
     wire_length_um=3.2814e+06 power_mw=32.107 period_ns=10 setup_slack_ns=0
     hold_slack_ns=0.038571 timed_endpoints=80439 exceptions=32

=============================================== ========================== ==========================
check                                           ``signoff-core-11``        ``signoff-core-12``
=============================================== ========================== ==========================
slot-metric output setup at slow                +0.077 ns (``sm_data[7]``) +0.147 ns (``sm_valid``)
slot-metric output hold at fast                 +0.060 ns                  +0.153 ns (``sm_data[1]``)
register hold at fast                           +0.037 ns                  +0.039 ns
clock-pin slew at typical (150 ps)              124.8 ps                   124.5 ps
``ev0_clk`` port skew at slow (0.6 ns)          0.582 ns                   0.578 ns
``clk_core`` port skew in shift (1.2 ns)        0.925 ns                   0.920 ns
slew, capacitance, fanout                       met                        met
equivalence with the synthesized netlist        passes                     passes (16 of 16 outputs,
                                                                           7,721 registers)
kit DRC, LVS                                    0 markers, 11 of 11        0 markers, 11 of 11
power, IR drop                                  32.11 mW, 0.095%           32.11 mW, 0.095%
cell area                                       984,288 um2                984,340 um2
coverage, mutants                               99.54%, 98.54%; 96.7%,     the same
                                                85.0% (control)
=============================================== ========================== ==========================

The window stage changes nine cells of the slot-metric port, so only the
port's figures move. The block's own budgets give the bytes more room than
the flat run does (``route-9``), and the row that ``--record`` wrote to
``runs/signoff.csv`` is committed with this record.
