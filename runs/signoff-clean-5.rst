Sign-off clean 5: one make signoff of 791b291 in a clean clone
===============================================================

``make signoff HANDOFF_RUN=clean-5`` in a fresh clone of commit 791b291 with
its own empty build folder, on this machine, started at 18:09 on Dec 24.
The commit carries the falling bytes' lag trim in the window stage (9221beb)
and the sign-off budgets, views and flat-timing verdict of 791b291
(``route-11``). The block's detailed route was written at 18:34, its last
ECO stage at 21:24, its views at 21:31 and the chip's GDS at 21:41; the
block's verdict came at 22:34 and the chip's at 23:00: 4 h 51 min of wall clock, with both levels' release runs
beside it in the same clone (below).

Repeatability
-------------

The flow's constraint values are those of the runs before it, so the stages
up to the touch-up had the same inputs as ``signoff-clean-2``'s. Their
databases came out the same byte for byte (the tree, detailed route, every
ECO round, the driver, electrical and touch-up stages). The window stage,
the setup stage (14 cells resized, 8 nets buffered), the block's GDS and its
three timing views came out the same byte for byte as those of the graft
``trim1`` in ``route-11``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pcr_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pcr_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check is not applicable in a clone outside this checkout's usual
folder; it passes in the checkout itself.

``pcr_core`` (``signoff-core-14``): setup met in every mode and corner;
slot-metric output setup +0.110 ns at slow (``sm_data[6]``) and hold
+0.044 ns at fast (``sm_data[0]``), register hold +0.032 ns at fast;
clock-pin slew 144.8 ps at typical; port skews ``ev0_clk`` 0.278 ns and
``ev1_clk`` 0.399 ns of 0.6, ``clk_core`` in shift 0.937 ns of 1.2; no pin
over its slew, capacitance or fanout limit (the table macros' read data at
48.1 fF of 64); kit DRC 0 markers, LVS 11 of 11 items (107,692 instances,
46,640 nets); 983,369 um2 of cells; 32.16 mW over the workload run; IR drop
0.097% (VDD) and 0.050% (VSS).

``pcr_chip`` (``signoff-chip-10``), with the block's new views: slot-metric
setup +0.097 ns at slow (``sm_data[6]``) and hold +0.113 ns at fast
(``sm_data[0]``) at the chip's pins; worst hold at the chip's inputs
+0.077 ns at fast (``spi_cs_n``); levels reads the block's PASS; kit DRC 0
markers with the density rules, LVS 25 of 25; 38.44 mW; IR drop 0.640%
(VDD) and 0.195% (VSS).

Before and after, by class of miss
----------------------------------

The classes of the closure work, from the first full pass (``route-4``,
``signoff-core-3``, ``signoff-chip-2``) to this run.

=================================== ======================================== ========================================
class                               first full pass                          ``signoff-clean-5``
=================================== ======================================== ========================================
1 reset of gated registers          chip gatesim failed from random starts   gatesim passes (24 of 24 in the block);
                                                                             four-state reset check passes
2 slot-metric DDR window            hold -0.678 ns (block, fast), -1.904 ns  setup +0.110 / +0.097 / +0.043 ns at
                                    (chip's pins), -2.073 ns flat (slow)     slow, hold +0.044 / +0.113 / +0.017 ns
                                                                             at fast (block / chip / flat)
3 setup after the ECO route         -1.385 ns, 52 endpoints                  met in every mode and corner
4 electrical                        table read data 78.6 fF of 64; 74 slew   0 pins over; read data 48.1 fF
                                    and 18 capacitance misses
5 hold                              FIFO scan inputs -0.119 ns (slow),       +0.032 ns at fast (register hold)
                                    -0.059 ns (fast)
6 antenna                           2 nets at 207 and 203 of 200             0 nets
7 chip Metal2 density               22.9% of 25% in one window               chip DRC with density: 0 markers
8 chip levels and record            levels open; no chip row                 levels passes; both levels' rows in
                                                                             ``runs/signoff.csv``
9 flat timing                       -2.073 ns flat; -1.935 ns in shift and   FLAT PASS, no negative slack, 0
                                    capture through the output pads          comparisons failing
=================================== ======================================== ========================================

Our own scripts
---------------

``make --keep-going signoff-own`` inside the run: the flow, floorplan and
scan checks pass; the pad map passes (64 pads); scan shift on the final
netlist passes through all eight chains; BIST on the final netlist passes in
10,251 cycles; the four-state reset check passes for ``bist_mode`` 0 and 1;
flat timing passes (``FLAT PASS``); electromigration passes on both grids (``EM PASS pcr_core``, ``EM PASS pcr_chip``).

Flat timing, worst slack (ns) of each port group in ``func``, flat, the
block alone and the chip with the block's views:

======= ===== ====== ====== ====== ====== ====== ======
corner  ports setup  setup  setup  hold   hold   hold
              flat   core   chip   flat   core   chip
======= ===== ====== ====== ====== ====== ====== ======
slow    ev0   1.647  1.597  1.661  0.835  0.834  0.825
slow    ev1   1.540  1.520  1.537  0.354  0.342  0.346
slow    sm    0.043  0.043  0.075  1.562  1.566  1.557
typical sm    1.888  1.888  1.930  0.619  0.619  0.617
fast    ev0   3.302  3.298  3.310  0.531  0.524  0.525
fast    ev1   3.374  3.371  3.369  0.332  0.322  0.328
fast    sm    2.927  2.928  2.965  0.017  0.017  0.017
======= ===== ====== ====== ====== ====== ====== ======

No flat slack is negative in any mode or corner; the least is +0.006 ns of
hold in ``shift`` at fast. No comparison fails (332 failed on ``route-10``).
In ``shift`` at slow the slot-metric outputs keep +0.549 ns of setup flat,
and the block alone reads the same.

Release runs
------------

In the same clone, each level's ``signoff run --release`` with an output
folder of its own: ``pcr_core`` from 21:42 to 22:24, alongside the run's
own sign-off (``SIGNOFF PASS pcr_core: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults``), and ``pcr_chip`` from 22:34, once the
block's verdict was written (``SIGNOFF PASS pcr_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults``, 22:50). The hand-off views were written
by the run itself (``make handoff`` inside ``make signoff``, manifest naming
791b291 and ``clean-5``).

What is thin
------------

The slot-metric window holds by +0.043 ns of setup at slow and +0.017 ns
of hold at fast in our flat timing, found by cell swaps on this layout
(``route-11``). A layout change near the lag line or the port buffers can
move it by that much: ``route-9`` and ``route-10`` differed by 0.06 ns on
the same flow. Register hold in ``shift`` at fast is +0.006 ns flat.
