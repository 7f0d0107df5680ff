Sign-off chip 2: the chip on route 4
====================================

``signoff run signoff/pcr_chip.toml --out build/signoff/pcr_chip -j 4``
(``make signoff-chip``) in the clean clone of ``route-4``, at commit f7d18be,
after the core's own sign-off (``signoff-core-3``) so that the chip's LVS
takes ``pcr_core`` as clean. The chip's GDS was written again at f7d18be for
the fill fix of ``chip-1``.

.. code-block:: text

   SIGNOFF FAIL pcr_chip (not signed off): 25 passed; failed: gatesim, drc, slack,
     electrical, levels, record; not applicable: frozen, rebuilt, faults
   figures: power_mw=37.47 ir_drop_pct=0.620 setup_slack_ns=-0.2895 hold_slack_ns=-1.9035
     all_levels_cells=29974 mutants_percent=100 control_mutants_percent=90

Passed, among the 25: crossings (12 of 12) and constrained (33 of 33), which
failed in ``chip-1``, lvs (24 of 24 and the block, from its own run), antenna,
grid, power (37.5 mW with the pads), ir (0.62% of VDD against the chip's
1.0%), clocks, bench, coverage and mutants (30 of 30, 18 of 20).

=========== ======================================================== ====================================
check       the tool's line                                          cause
=========== ======================================================== ====================================
slack       output_setup/func/slow -0.2895 ns, u_core/sm_data[5];    the slot-metric window at the pins,
            output_hold/func/fast -1.9035 ns, u_core/sm_valid        as in the core (``signoff-core-3``)
electrical  u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)          the board's 10 pF and the bond pad
                                                                     lie past the tri-state pad's tables
drc         M2Fil.h: 1 of 'Min. Metal2 and Metal2:filler coverage    Metal2 and fill at 22.9% of the
            ratio for any 800.0 x 800.0 um2 chip area: 25.00' at     window centred there, over the
            (1200.00, 800.00)                                        block (below)
gatesim     fails from seed1, seed3 in all 12 runs, synth and final  ``pcr_core`` simulated as its RTL in
                                                                     two states (``chip-1``)
levels      pcr_core: build/signoff/pcr_core/report.json says FAIL   the core is not signed off
record      runs/signoff.csv has no row for pcr_chip                 no recording run of the chip
=========== ======================================================== ====================================

The scan inputs' hold in ``shift`` and ``capture``, -1.68 ns in ``chip-1``,
now passes, and the chip's view of the slot-metric port follows the flat run
within 0.3 to 0.5 ns (verification notes, flat timing on route 4).

DRC of the fill. The kit's deck found 159,604 Metal2 and 42,330 Metal3 fill
width markers and 1,639 fill space markers in ``chip-1``; here none. Its one
marker is Metal2 density. Run alone on the same GDS, the kit's density deck
gives the window and its figure:

.. code-block:: text

   M2Fil.h  window_bbox_um : (800.000,400.000) - (1600.000,1200.000)
            layer_area_um2 : 146402.999   ratio_percent : 22.875   limit_percent : 25.000 (min)

The window lies over the block, whose routing leaves little legal room for
fill, and the narrow pieces that had carried its density broke the fill width
rule. Small squares at the 0.42 um minimum space raised it to 23.4% in a trial
GDS, not enough, and that change was not kept. Fill inside the block's own
layout, before it is hardened, is the fix that remains.
