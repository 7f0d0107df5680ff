Sign-off clean 2: one make signoff of 22972ba in a clean clone
==============================================================

``make signoff HANDOFF_RUN=clean-2`` in a fresh clone of commit 22972ba with
its own empty build folder, on this machine. The commit carries the tree
stage's name ordering (d7fd594) and one more change to the tree stage made
for this run: in ``flow/clock_wires.tcl`` a delay cell's repeater chain now
starts beside it, as a clock gate's does. In ``signoff-clean-1`` the delay
ahead of port 0's capture branch drove 280 um of wire to its first repeater
(175 fF, a 1.11 ns edge), which cost hold from ``ev0_data`` and ``ev0_clk``'s
port skew. The run started at 12:04 and reached the views at 14:30, the
chip's GDS at 14:38, the core's verdict at 15:22 and the chip's at 15:59.

Stages
------

================================= ============ ============ ============
flow's own figure, slow setup     ``route-8``  clean 1      clean 2
================================= ============ ============ ============
after the tree                    -0.082       -0.082       -0.082
global route                      -0.153       -0.047       -0.036
detailed route                    -1.054       -3.399       -1.431
last ECO round                    -0.788       -1.601       -0.765
driver round                      -0.782       -0.752       -0.768
electrical round                  -0.675       -0.630       -0.683
touch-up                          -0.621       -0.644       -0.623
window stage                      -0.538       --           -0.694
================================= ============ ============ ============

In ``route-9`` the window stage's worst path was the ``sm_valid`` output,
which the flow reads with both corners loaded. In this run it was a register
path inside ``u_symbol_lock``.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL pcr_core (not signed off): 26 passed; failed: slack, electrical
   fail setup/func/slow_1p08V_125C: -0.53674 ns (at least 0),
     u_symbol_lock/search_index_q[4]$_DFFE_PN0P_/Q to
     u_symbol_lock/best_count_q[4]$_DFFE_PN0P_/D; 21 of 16083 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst
     u_port0/u_fifo/g_entry[12].u_gate/u_cell/GATE 2.576 ns (at most 2.507)

The failing path runs through cells with slow edges after routing: the
search register (``sg13g2_sdfrbpq_2``) drives 292 fF with a 0.77 ns edge,
three ``sg13g2_buf_2`` fanout buffers behind it drive 240 to 290 fF with 0.76
to 0.84 ns edges, and a ``sg13g2_nor3_2`` drives 100 fF with a 1.01 ns edge.
The ECO rounds had repaired it to zero slack on estimated wires, and each
later stage routes the whole block again inside its guides. The slew miss is
a ``sg13g2_o21ai_1`` driving a clock gate's enable. Every other check of the
core passed, among them hold (+0.032 ns at fast), clock-pin slew (144.7 ps at
typical), DRC, LVS and IR (0.097%).

The tree-stage change did what it was for. ``ev0_clk``'s port skew is
0.268 ns (0.578 in ``signoff-core-12``, 0.771 in ``signoff-clean-1``), and
the event inputs' hold in shift and capture at slow is +0.306 ns flat.

The chip then failed on ``levels`` alone:

.. code-block:: text

   SIGNOFF FAIL pcr_chip (not signed off): 28 passed; failed: levels

At the chip's pins the slot-metric setup is +0.038 ns at slow
(``sm_data[6]``) and hold +0.193 ns at fast (``sm_data[1]``), kit DRC 0
markers, LVS 25 of 25, 38.44 mW, IR 0.640%. The whole run took 3 h 55 min
of wall clock (to 15:59).

Our own scripts
---------------

The flow, floorplan and scan checks, the pad map, scan shift through all
eight chains and BIST (10,251 cycles) on the final netlist, the four-state
reset check and electromigration of both grids passed. Flat timing failed:
the slot-metric setup at slow is -0.052 ns flat at ``sm_data[6]`` (the core
alone reads +0.065 ns, the chip with the core's view +0.037 ns), hold at
fast is +0.045 ns, and 333 port comparisons fail.

Setup stage and route-10
------------------------

A new last stage, ``eco/setup`` (``flow/eco_setup.tcl``, commit 3c3cd21),
works on the window stage's slow extraction. Every cell on a path still
failing setup whose output edge is over 0.35 ns takes the next size of its
function, or a ``sg13g2_buf_8`` at its output where none exists and the edge
is over 0.6 ns, and every driver of a pin over its slew or capacitance limit
does the same. On this run's window database it resized 19 cells and
buffered 12 nets (``eco/setup/setup.txt``), and after routing the flow's
slow setup has no failing register path: only the slot-metric outputs, read
with both corners loaded, stay at -0.563 ns (-0.565 before).

``route-10`` is this run's build folder, copied, with the setup stage run at
commit 3c3cd21 (its resizing session once at 4 and once at 8 threads, with
the same decisions, and its route at 8), then ``make final``,
``make chip-final``, ``make signoff-core`` (``signoff-core-13``),
``make signoff-chip`` (``signoff-chip-9``), ``make flat-timing`` and our
other scripts.

.. code-block:: text

   SIGNOFF PASS pcr_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pcr_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check is not applicable in a copy outside this checkout's usual
folder, as in every clean clone; it passes in the checkout itself.
========================================= ====================== ======================
figure                                    ``signoff-clean-2``    ``route-10``
========================================= ====================== ======================
``pcr_core`` setup at slow                -0.537 ns, 21 ends      met in every mode
slot-metric output setup, slow            +0.117 ns              +0.118 ns
register hold at fast                     +0.032 ns              +0.036 ns
pins over their slew limit                2                      0
clock-pin slew at typical                 144.7 ps               147.5 ps
``ev0_clk`` port skew at slow             0.268 ns               0.286 ns
cell area                                 983,073 um2            983,463 um2
``pcr_chip``                              FAIL (levels)          PASS
flat slot-metric setup at slow            -0.052 ns              -0.052 ns
flat comparisons failing                  333                    332
========================================= ====================== ======================

At the chip's pins ``route-10`` gives slot-metric setup +0.039 ns at slow
(``sm_data[6]``) and hold +0.194 ns at fast, kit DRC 0 markers, LVS 25 of
25, 38.44 mW and IR 0.640%. Our own scripts on it: the flow, floorplan and
scan checks, the pad map, scan shift through all eight chains and BIST
(10,251 cycles) on the final netlist, the four-state reset check and
electromigration of both grids pass. Flat timing fails: slot-metric setup
-0.052 ns at slow at ``sm_data[6]``, hold +0.047 ns at fast, no other
negative slack, and 332 comparisons (78 of the core's functional budgets,
162 of its test-mode budgets, 92 of the chip with the core's views).
``route-10`` is not a release: no ``--release`` run or hand-off was made
from it.

What is open
------------

- A clean ``make signoff`` of a commit with the setup stage has not been
  run. The tree stage is now repeatable, so such a run should reproduce this
  one up to the window stage and then ``route-10``, but that is expected,
  not shown.
- The slot-metric setup at slow fails flat timing on this layout by
  0.052 ns, while both levels alone pass it (the core by +0.118 ns). The
  window stage's margins did not hold on a second layout, and the levels'
  budgets and views read the port as ``runs/flat-probe-1.rst`` describes.

.. image:: route-10-chip.png

.. image:: route-10-layout.png
