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
``route-3``                 GDS            -0.936    -8.04      -0.616  0         0 (4) --               ``route-3.rst``
``signoff-core-2``          sign-off       -0.902    -5.41      -0.749  --        1 (6) 956,400 (5)      ``signoff-core-2.rst``
``route-4``                 GDS            -2.886    -20.08     -0.093  0         0 (4) --               ``route-4.rst``
``signoff-core-3``          sign-off       -1.385    -24.32     -0.678  --        0 (6) 957,502 (5)      ``signoff-core-3.rst``
``route-5``                 GDS            -0.458    -3.569     0.022   0         0 (4) --               ``route-5.rst``
``signoff-core-4``          sign-off       -0.537    --         -0.036  --        3875  1,000,823 (5)    ``signoff-core-5.rst``
``signoff-core-5``          sign-off       -0.537    --         -0.036  --        0 (6) 1,000,823 (5)    ``signoff-core-5.rst``
``route-6a``                GDS            -0.800    -6.42      0.017   0         0 (4) --               ``route-6.rst``
``route-6``                 GDS            -0.851    -5.99      0.019   0         0 (4) --               ``route-6.rst``
``signoff-core-6``          sign-off       -0.190    --         -0.004  --        0 (6) 995,928 (5)      ``signoff-core-6.rst``
``route-7``                 GDS            -0.782    -6.22      0.027   0         0 (4) --               ``route-7.rst``
``signoff-core-7``          sign-off       -0.069    --         0.046   --        0 (6) 983,483 (5)      ``signoff-core-7.rst``
``route-8``                 GDS            -0.621    -4.90      0.010   0         0 (4) --               ``route-8.rst``
``signoff-core-8``          sign-off       0.000     --         0.038   --        0 (6) 984,151 (5)      ``signoff-core-8.rst``
``signoff-core-9``          sign-off       0.000     --         0.037   --        0 (6) 984,174 (5)      ``signoff-core-9.rst``
``signoff-core-11``         sign-off PASS  0.000     --         0.037   --        0 (6) 984,288 (5)      ``signoff-core-11.rst``
``route-9``                 GDS            -0.538    -4.378     0.012   0         0 (4) --               ``route-9.rst``
``signoff-core-12``         sign-off PASS  0.000     --         0.039   --        0 (6) 984,340 (5)      ``signoff-core-12.rst``
``signoff-clean-2``         sign-off       -0.537    --         0.032   --        0 (6) 983,073 (5)      ``signoff-clean-2.rst``
``route-10``                GDS            -0.563    -4.367     0.009   0         0 (4) --               ``signoff-clean-2.rst``
``signoff-core-13``         sign-off PASS  0.000     --         0.036   --        0 (6) 983,463 (5)      ``signoff-clean-2.rst``
``route-11``                GDS            -0.467    -3.646     0.006   0         0 (4) --               ``route-11.rst``
``signoff-clean-5``         sign-off PASS  0.000     --         0.032   --        0 (6) 983,369 (5)      ``signoff-clean-5.rst``
``fill-1``                  GDS with fill  0.000     --         0.032   --        0 (6) 983,369 (5)      ``fill-1.rst``
``signoff-clean-6``         sign-off PASS  0.000     --         0.032   --        0 (6) 983,369 (5)      ``signoff-clean-6.rst``
``spares-1``                sign-off PASS  0.000     --         0.053   --        0 (6) 1,001,569 (5)    ``spares-1.rst``
``spares-2``                GDS            -0.452    -3.572     0.035   0         0 (4) --               ``spares-1.rst``
``spares-3``                sign-off       0.000     --         0.047   --        0 (6) 1,003,316 (5)    ``spares-1.rst``
``signoff-clean-7``         sign-off PASS  0.000     --         0.047   --        0 (6) 1,003,316 (5)    ``signoff-clean-7.rst``
``signoff-clean-8``         sign-off PASS  0.000     --         0.047   --        0 (6) 1,003,316 (5)    ``release-1.5.rst``
``patch-1``                 sign-off       0.000     --         0.047   --        0 (6) 1,003,316 (5)    ``release-1.6.rst``
``patch-2``                 sign-off PASS  0.000     --         0.047   --        0 (6) 1,003,316 (5)    ``release-1.6.rst``
``signoff-clean-9``         sign-off PASS  0.000     --         0.047   --        0 (6) 1,003,316 (5)    ``release-1.6.rst``
``clean-12``                ECO touch-up   -0.743    -5.950     0.027   0         0 (4) --               ``release-1.7.rst``
``signoff-clean-13``        sign-off       -0.558    -3.952     0.032   0         0 (4) --               ``release-1.7.rst``
``launch-1``                sign-off       -0.452    -3.802     0.032   0         0 (4) --               ``release-1.7.rst``
=========================== ============== ========= ========== ======= ========= ===== ================ ======================

(1) cells without buffers and macros, from synthesis. (2) every placed
instance with macros, after scan, repair and ties (59.9% of the core).
(3) counted as (2), 60.2% of the core. Timing is the placed figure.
(4) the router's own count; the kit's DRC deck was not run. Timing is
extracted, hold at the slow corner (-0.478 ns at fast).
(5) cell area without macros, from sign-off. Hold includes the slot-metric
output hold; register hold is -0.835 ns.
(6) the kit's DRC deck, run by sign-off. In ``route-4`` the setup figure is
the idle scan inputs' func bound, which sign-off reads with the two-cycle
bound of a034a0b; its own worst path is -1.385 ns. In ``signoff-core-4`` the
kit's DRC found 3,875 markers (NW.b and pSD.b, one-site gaps without
filler), which the filler fix of cd38d86 removed for ``signoff-core-5``. The
sign-off WNS of both is the bist recovery miss, and their setup on paths is
-0.379 ns. In ``route-6a`` and ``route-6`` the flow's setup figure after
routing is the slot-metric outputs' two-corner figure, and their register
paths met in the flow; hold is at the fast corner. The sign-off WNS of
``signoff-core-6`` is the slot-metric output setup, and its setup on
register paths is -0.089 ns. In ``route-7`` the flow's figures after routing read the corner copies of
its extraction, and every setup miss there is at the slot-metric outputs;
``signoff-core-7``'s WNS is the slot-metric output setup, and its register
paths meet setup and hold. ``route-8``'s flow figures are those after its
second touch-up; from ``signoff-core-8`` on, every setup and hold check of the core
meets (the slot-metric outputs by +0.023 ns of setup at slow). ``route-9``'s are those after its
window stage, hold at fast. ``route-10``'s are those after its setup stage,
whose only setup misses are the slot-metric outputs read with both corners
loaded, hold at fast. ``route-11`` (``signoff-clean-2``'s stages, the window stage with the lag
trim and the setup stage) reads the same way; its sign-off checks were run
one by one (``route-11.rst``). ``signoff-clean-5`` is one ``make signoff``
of 791b291 in a clean clone, whose block sign-off is ``signoff-core-14``;
its stages gave ``route-11``'s databases byte for byte. ``fill-1`` is
``signoff-clean-5``'s build with the fill in its database and the fill's
keep-out, signed off at both levels without ``--record``. ``signoff-clean-6``
is one ``make signoff`` of 9ad0eff in a clean clone (release 1.4), whose
block sign-off is ``signoff-core-15``. Its stages gave ``signoff-clean-5``'s
databases up to the setup stage and ``fill-1``'s fill byte for byte. The
sign-off command times these three without fill; their flat figures with
fill are in ``fill-1.rst``. ``spares-1`` and ``spares-2`` are
``signoff-clean-6``'s build from the window stage on, with the spare cells,
the last hold repair and, in ``spares-2``, the setup stage's sizing of long
edges; ``spares-1``'s block was signed off without ``--record`` and both
missed flat setup with fill by 0.03 ns. ``spares-2``'s figures are the
setup stage's, both corners loaded, hold at fast. ``spares-3`` is the same
with the flow of be87938; both levels were signed off without ``--record``
and pass every design check, failing only ``record`` on the cell area that
the spares added. ``signoff-clean-7`` is one ``make signoff`` of be87938 in a
clean clone, whose databases equal ``spares-3``'s; its make was stopped with
the session before its own scripts had ended (``signoff-clean-7.rst``).
``signoff-clean-8`` is one ``make signoff`` of 788007b in a clean clone
(release 1.5), whose block sign-off is ``signoff-core-17``; its databases
and GDS equal ``signoff-clean-7``'s byte for byte. ``patch-1`` and
``patch-2`` are the metal-only patch of release 1.6 on ``signoff-clean-8``'s
files, signed off in the working checkout: ``patch-1`` failed only the
electrical check (fanout and slew), and ``patch-2`` passed. ``signoff-clean-9``
is one ``make signoff`` in a clean clone whose base was rebuilt there
(release 1.6).

The chip level and the other records:

=========================== ============================================== ======================
run                         what it decided                                record
=========================== ============================================== ======================
``chip-1``                  pad ring around the routed block, first chip   ``chip-1.rst``
                            sign-off (``chip_main1``)
``signoff-chip-2``          chip sign-off on ``route-4``                   ``signoff-chip-2.rst``
``rtl-freeze``              RTL freeze, areas and outline                  ``rtl-freeze.rst``
``rtl-reset``               clock gates open in reset, the first RTL       ``rtl-reset.rst``
                            change after the freeze, and ``LOCK_LOST``,
                            the second
``rtl-window``              the re-binner's window bounded, resets into    ``rtl-window.rst``
                            other clocks in step, table access refused in
                            reset: RTL changes for release 1.7
``window-1``                the slot-metric window in all three analyses   ``window-1.rst``
``signoff-chip-3``          chip sign-off on ``route-5``                   ``signoff-chip-3.rst``
``release-1.0``             release 1.0 from ``route-5``, not signed off   ``release-1.0.rst``
``signoff-chip-4``          chip sign-off on ``route-6``                   ``signoff-chip-4.rst``
``signoff-chip-5``          chip sign-off on ``route-7``                   ``signoff-chip-5.rst``
``signoff-chip-6``          chip sign-off on ``route-8``'s electrical      ``signoff-chip-6.rst``
                            round
``signoff-chip-7``          chip sign-off on ``route-8``, SIGNOFF PASS     ``signoff-chip-7.rst``
``release-1.1``             release 1.1 from ``route-8``, both levels      ``release-1.1.rst``
                            SIGNOFF PASS with ``--release``
``signoff-chip-8``          chip sign-off on ``route-9``, SIGNOFF PASS     ``signoff-chip-8.rst``
``release-1.2``             release 1.2 from ``route-9``, both levels      ``release-1.2.rst``
                            SIGNOFF PASS with ``--release``, not signed
                            off (flat timing)
``signoff-clean-1``         one ``make signoff`` of b7eb234 in a clean     ``signoff-clean-1.rst``
                            clone, parted from ``route-8`` at the tree,
                            ``pcr_core`` SIGNOFF FAIL
``flat-probe-1``            why each level alone reads more slack than     ``flat-probe-1.rst``
                            flat timing
``signoff-clean-2``         one ``make signoff`` of 22972ba in a clean     ``signoff-clean-2.rst``
                            clone, ``pcr_core`` SIGNOFF FAIL (setup),
                            ``pcr_chip`` FAIL (levels)
``signoff-chip-9``          chip sign-off on ``route-10``, SIGNOFF PASS    ``signoff-clean-2.rst``
``fill-1``                  fill in the database, what extraction does     ``fill-1.rst``
                            with it, the keep-out, timing with fill
``signoff-chip-11``         chip sign-off with the block's views written   ``signoff-clean-6.rst``
                            with fill, SIGNOFF PASS
``release-1.4``             release from ``signoff-clean-6``, both levels  ``release-1.4.rst``
                            SIGNOFF PASS with ``--release``
``signoff-chip-12``         chip sign-off of ``signoff-clean-7``, run by   ``signoff-clean-7.rst``
                            hand in its clone, SIGNOFF PASS
``signoff-chip-13``         chip sign-off of ``signoff-clean-8``, SIGNOFF  ``release-1.5.rst``
                            PASS
``release-1.5``             release from ``signoff-clean-8``, both levels  ``release-1.5.rst``
                            SIGNOFF PASS with ``--release``
``signoff-chip-14``         chip sign-off of ``signoff-clean-9``, SIGNOFF  ``release-1.6.rst``
                            PASS
``release-1.6``             metal-only release from ``signoff-clean-9``,   ``release-1.6.rst``
                            both levels SIGNOFF PASS with ``--release``
``release-1.7``             new layout of the mended RTL,                  ``release-1.7.rst``
                            ``signoff-clean-13``, flat timing misses
                            ``sm_data[6]``, not signed off
``launch-1``                release 1.7 with the launch stage, from        ``release-1.7.rst``
                            ``signoff-clean-13``'s setup stage; flat
                            timing and own scripts pass; the block's
                            sign-off misses one ``bist`` path by 0.056 ns
``modes-1``                 release 1.7 with the test-mode setup stage,    ``release-1.7.rst``
                            from ``launch-1``'s launch stage; flat timing
                            and own scripts pass, both levels SIGNOFF PASS
                            with ``--record`` and ``--release``
``ring-probe-1``            the chip's grid alone, with release 1.7's      ``diodes-1.rst``
                            rings and with rings 5 um apart on TopMetal2:
                            2 TM2.bR spaces and none
``diodes-1``                block flow of c0a72e9 with a diode at every    ``diodes-1.rst``
                            SRAM and block input; reached ECO round 2,
                            0 DRC violations, not finished
``antenna-probe-1``         the SRAM antenna stage on ``diodes-1``'s       ``diodes-1.rst``
                            first ECO round: 1 pin buffered, the strict
                            antenna check passes
``antenna-probe-2``         the same on ``diodes-1``'s second ECO round:   ``diodes-1.rst``
                            1 pin buffered, the strict antenna check
                            passes, timing unchanged
=========================== ============================================== ======================
