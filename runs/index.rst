Runs
====

One row per run of the ``pcr_core`` flow that decided something. Timing is
setup at the slow corner (1.08 V, 125 C) with 5% OCV and 300 ps of
uncertainty. Until clock tree synthesis the clocks are ideal and parasitics
are estimated from placement. Hold is not judged before the tree, overflow
not before global routing, and DRC not before detailed routing.

=========================== ============== ========= ========== ======= ========= ===== ================ ======================
run                         stage reached  WNS (ns)  TNS (ns)   hold    overflow  DRC   area (um2)       record
=========================== ============== ========= ========== ======= ========= ===== ================ ======================
``place-1``                 placement      -6.136    -2,819     --      --        --    1,120,637 (1)    ``place-1.rst``
``place-2``                 placement      -0.010    -0.012     --      --        --    1,293,748 (2)    ``place-2.rst``
``pad-timing-1``            pad ring       --        --         --      --        --    --               ``pad-timing-1.rst``
``route-probe-1``           global route   -0.787    -1.582     --      0         --    1,299,026 (3)    ``route-probe-1.rst``
``place-3``                 global route   0.000     0.000      --      0         --    1,298,788 (3)    ``place-3.rst``
``route-1``                 GDS            -1.070    -10.92     -0.878  0         0 (4) --               ``route-1.rst``
``route-2``                 GDS            -0.615    -7.47      -0.757  0         0 (4) --               ``route-2.rst``
``signoff-core-1``          sign-off       -0.880    -16.78     -3.952  --        --    913,520 (5)      ``signoff-core-1.rst``
=========================== ============== ========= ========== ======= ========= ===== ================ ======================

(1) cells without buffers and macros, from synthesis. (2) every placed
instance with macros, after scan, repair and ties (59.9% of the core).
(3) counted as (2), 60.2% of the core. Timing is the placed figure.
(4) the router's own count; the kit's DRC deck was not run. Timing is
extracted, hold at the slow corner (-0.478 ns at fast).
(5) cell area without macros, from sign-off. Hold includes the slot-metric
output hold; register hold is -0.835 ns.
