Route 9: the slot-metric window at the chip's pins
==================================================

``route-8`` passed sign-off at both levels, but our own flat timing of both
levels together missed the slot-metric window: -0.073 ns of setup at slow
and -0.058 ns of hold at fast. This run adds one last ECO stage,
``eco/window`` (``flow/eco_window.tcl``), on the ``route-8`` database after
its touch-up, and routes the block again. Every earlier stage was taken from
``route-8`` unchanged (their inputs and stamps are the same). ``make final``
at 8 threads, then ``make chip-final``, ``make signoff-core``,
``make --keep-going signoff-own`` and ``make signoff-chip``.

Cause
-----

Reading each launching edge and data edge apart in ``func`` sessions of
``scripts/flat_timing.tcl`` (``route-8``, flat) shows both misses on bytes
launched on the falling edge of ``sm_refclk``, which leave on the early tap
of the lag line:

================================ ============ ============ ============ ============
worst of the nine pins (ns)      rise, rise   rise, fall   fall, rise   fall, fall
================================ ============ ============ ============ ============
setup at slow                    0.648        0.816        -0.073       0.190
hold at fast                     0.433        0.138        0.236        -0.058
================================ ============ ============ ============ ============

Columns name the launching edge of ``sm_refclk`` and the data edge at the
pin. A rising byte is late at slow and a falling byte is early at fast, yet
both leave on the same select edge, so no tap moves one without the other.
The lag line varies about 2.3 times between corners, and the falling-edge
bytes' window at the pins, setup at slow plus 2.3 times hold at fast, was
negative on all eight data pins (-0.023 to -0.071 ns), so no choice of tap
could close it.
What can widen it is a path whose rise is faster than its fall. Each byte
passed its test-mode gate, a ``sg13g2_nor2b_2`` that rises through two
series PMOS (0.188 ns with a 0.228 ns edge at slow, against a 0.140 ns fall)
and slows the scan-out mux behind it by another 0.07 ns on the rise.

Trials on the ``route-8`` netlist, in flat sessions with the gate swapped by
OpenSTA's netlist commands and no wire on the new pins (worst of the eight
data pins, ns):

============================================ ================ ================ ===============
test-mode gate                               fall, rise setup fall, fall setup fall, fall hold
                                             at slow          at slow          at fast
============================================ ================ ================ ===============
``sg13g2_nor2b_2`` (``route-8``)             -0.073           0.190            -0.031
``sg13g2_and2_2``, other input tied high     0.052            0.299            -0.039
none (mux to mux)                            0.181            0.406            -0.081
``sg13g2_or2_2`` on ``test_mode``            0.052            0.197            -0.007
``sg13g2_or3_1`` on ``test_mode``            0.055            0.175            0.000
``sg13g2_or4_1`` on ``test_mode``            0.048            0.084            0.035
============================================ ================ ================ ===============

An OR gate rises through parallel NMOS and falls through series PMOS, and
the four-input one has the widest spread. On ``test_mode`` its output is 1
in test mode where the old gate's was 0, but the scan-out mux behind it
passes the chain whenever ``test_mode`` is high, so each pin has the same
function (the equivalence check of ``signoff-core-12`` passes).
``sm_valid`` has no such gate, and its window at slow and fast was
+0.213 and -0.058 ns.

The stage and its three runs
----------------------------

``flow/eco_window.tcl`` replaces each byte's gate by a ``sg13g2_or4_1`` on
the same ``test_mode`` net, at the old gate's place, and gives ``sm_valid``
a ``sg13g2_or4_1`` with its other inputs tied low. It legalizes only the
new cells, routes them incrementally, and ``flow/eco_route.tcl`` routes the
block again as in the earlier ECO stages.

=============================== ============= ============ ==============================
``sm_valid`` gate               setup at slow hold at fast cause
=============================== ============= ============ ==============================
on the select, at the trim cell -0.249        0.105        drove the 39 fF wire to the mux
on the select, at the mux       -0.168        0.076        moved 87 um out of the
                                                           ``metric_tx`` region
behind the mux, in its group    0.031         0.081        kept
=============================== ============= ============ ==============================

The ``sm_valid`` mux belongs to the placement group ``metric_tx``, whose
region is inclusive, and a new cell outside the group was legalized outside
the region. The kept version joins the group. The byte gates stand where
the old gates stood, and the largest move in the kept run was 12.8 um.

Results
-------

Flow's own figures after the stage's route (both corners in one session, the
slot-metric outputs at the strictest of the three windows): setup -0.538 ns
at slow (``route-8`` -0.621 ns), hold +0.041 ns at slow and +0.012 ns at
fast, 0 router violations, 0 antenna nets.

Flat timing, ``func`` (ns, worst of the pins):

================================ ============ ============ ============ ============
                                 ``route-8``               ``route-9``
-------------------------------- ------------------------- -------------------------
check                            data         ``sm_valid`` data         ``sm_valid``
================================ ============ ============ ============ ============
fall, rise setup at slow         -0.073       0.213        0.007        0.031
fall, fall setup at slow         0.190        0.442        0.049        0.049
fall, fall hold at fast          -0.031       -0.058       0.037        0.081
rise, fall hold at fast          0.168        0.138        0.237        0.270
================================ ============ ============ ============ ============

``make flat-timing`` on ``route-9`` finds no negative slack in any mode
or corner:

.. code-block:: text

   mode     corner setup_wns setup_tns  hold_wns  hold_tns
   func     slow      0.000     0.000     0.041     0.000
   bist     slow      0.000     0.000     0.041     0.000
   func     fast      0.000     0.000     0.029     0.000
   shift    fast      0.000     0.000     0.012     0.000
   FLAT FAIL 312 port comparisons or reads

The run first printed 315 comparisons. Three were differences of exactly
the tolerance that came out just above it as floating-point numbers (0.657
- 0.507 against 0.150), so the script now compares in whole picoseconds, and
its comparison step, run again on the same sessions, prints 312.

The ``bist`` miss of ``route-8`` (-0.853 ns, a lockup latch to the next
chain flop's ``SCD``) is gone because the script now leaves out the ``SCD``
checks of scan flops whose ``SCE`` the mode holds at 0 (7,594 pins in
``func``, ``bist`` and ``capture``, none in ``shift``), commit b68cda9. The
check still fails, on comparisons alone: in 312 port comparisons a level
alone reads more slack than the flat run beyond the script's tolerance
(50 ps for the core, 150 ps either way for the chip with the core's view).
They fall in three groups, each with its cause:

- The core's port budgets (66 comparisons). In ``func`` and ``bist`` at
  slow the core alone reads 0.05 to 0.10 ns more at the event ports and
  0.07 to 0.17 ns more at the slot-metric port, and 0.09 ns more at the
  slot-metric hold at fast. ``flow/chip_pad_timing.tcl`` derived the budgets
  with a boundary cell whose inputs load each pad with 5 fF, where the
  block's slow view gives 4 to 220 fF on the event and slot-metric inputs
  (``ev0_clk`` 220 fF, ``sm_refclk`` 74.5 fF). A heavier load slows the
  input pads, most on the falling edge at slow. The boundary cell also
  launches the slot-metric bytes from its own clock pin, where the timer
  credits the shared input pad's derate (0.096 ns at fast), which the flat
  run, timing the bytes as data from the clock source, does not.
- The core's test-mode budgets (162 comparisons). In ``shift`` and
  ``capture`` the core alone reads 0.09 to 0.15 ns more at the event data
  inputs, 0.93 to 1.25 ns more at ``ev0_valid`` and ``ev1_valid`` and 2.0 to
  5.6 ns more at the slot-metric outputs.
  Those budgets count from the block's pins and were never derived through
  the pads.
- The chip with the core's views (84 comparisons). In ``func`` the chip
  reads 0.25 to 0.41 ns more slack at slow than the flat run at the event
  ports and 0.24 to 0.29 ns more slot-metric hold, and 0.16 to 0.23 ns more
  at typical. On ``ev0_data[2]`` (``route-8``) the view's hold check at
  ``u_core/ev0_clk`` takes the pin's 0.41 ns edge into a table, where the
  flat run clocks the capture register through the port's clock mux and a
  delay cell that drives 140 fF with a 0.73 ns edge.

The fix of the first two groups is a new derivation of the block's budgets
from the pad ring with the block's real pin loads, for every mode, after
which the block is closed again against them. The third needs views that
follow the flat run within the tolerance. Neither was started in this run.

Sign-off and our own scripts
----------------------------

``signoff-core-12`` gives SIGNOFF PASS for ``pcr_core`` (29 passed):
slot-metric setup +0.147 ns at slow (``sm_valid``) and hold +0.153 ns at fast
(``sm_data[1]``), register hold +0.039 ns at fast, clock-pin slew 124.5 ps,
``ev0_clk`` skew 0.578 ns of 0.6, ``clk_core`` in shift 0.920 ns of 1.2, no
electrical miss, DRC 0, LVS 11 of 11, 32.11 mW, IR 0.095%.
``signoff-chip-8`` gives SIGNOFF PASS for ``pcr_chip`` (30 passed), its
``levels`` check reading ``signoff-core-12``'s PASS: slot-metric setup
+0.099 ns at slow (``sm_data[5]``) and hold +0.182 ns at fast
(``sm_data[1]``) at the chip's pins, DRC 0 markers with the block a black box,
LVS 25 of 25, 38.43 mW, IR 0.640%.

``make --keep-going signoff-own``: the flow, floorplan and scan checks pass,
the pad map passes (its swapped pinout fails with 2 differences), scan shift
on the final netlist passes through all eight chains (949 to 950 flops),
BIST on the final netlist passes in 10,251 cycles, the four-state reset check
passes for both straps, DC electromigration passes on both grids, and flat
timing fails on the comparisons above.

What was not run
----------------

This is not one ``make signoff`` from a clean checkout. The stages up to the
touch-up are ``route-8``'s, which a clean ``make signoff`` of b7eb234
rebuilt in the same session (``release-1.2``), and the window stage was run
three times on them. The chip's DRC and the hand-off were run once, on the
kept version.
