Route 11: the falling bytes' lag trim, and budgets and views that follow flat timing
====================================================================================

Flat timing of ``route-10`` left two items in ``signoff/pending``: the
slot-metric setup at slow, 0.052 ns short at ``sm_data[6]``, and 332 port
comparisons in which a level alone read more slack than the flat run. This
record holds the runs that answered both, in the order they were made on
Dec 24. Two commits came of them: 9221beb (the lag trim in the window stage)
and 791b291 (budgets, views, and the flat script's verdict).

The falling bytes' window
-------------------------

``scripts/flat_timing.tcl``'s flat session of ``route-10``, one corner a
session, gave the slack of each slot-metric pin by the edge that launches
the byte and the edge that captures it. Only the bytes launched on
``sm_refclk``'s falling edge were short, and both of their checks leave on
the select's fall from the lag line's early tap:

======================================= =============== ===============
``route-10``, flat                      setup at slow   hold at fast
======================================= =============== ===============
bytes launched on the falling edge      -0.052          +0.047
bytes launched on the rising edge       +0.657          +0.243
======================================= =============== ===============

The slow data path reads 1.392 ns through the ``sm_refclk`` pad, four
``sg13g2_dlygate4sd3_1`` stages of 0.635 to 0.660 ns each (0.25 ns at fast),
the select and the byte's gates, and 4.530 ns through the output pad into
10 pF; ``sm_clk``'s pad reads 4.060 ns. The two output pads differ by the 5%
derates on a 4.3 ns delay far more than by their edges. Since the line's
cells are 2.6 times slower at slow than at fast, delay taken out of the line
gains setup at slow about 2.7 times faster than it loses hold at fast.

Cells were swapped in the same flat session (``replace_cell`` on the
routed wires, each corner alone) and the falling bytes read:

=========================================================== ======= =======
swap                                                        setup,  hold,
                                                            slow    fast
=========================================================== ======= =======
none                                                        -0.052  +0.047
early tap buffer ``sg13g2_buf_4`` to ``buf_8``              -0.046  +0.049
early tap buffer to ``buf_16``                              -0.094  +0.068
byte gates ``sg13g2_or4_1`` to ``or4_2``                    -0.047  +0.075
line stage 3 a ``dlygate4sd2_1``                            +0.257  -0.068
and byte gates ``or4_2``                                    +0.261  -0.040
and early tap buffer ``buf_2``                              +0.183  -0.017
and the selects ``and2_1``                                  +0.125  -0.033
and early tap buffer ``buf_1``                              +0.047  +0.024
and early tap buffer ``buf_1`` and the selects ``and2_1``   -0.075  +0.025
=========================================================== ======= =======

The kept swap (stage 3 a ``dlygate4sd2_1``, the early tap's buffer a
``buf_1`` with a 0.35 ns edge at slow, the byte gates ``or4_2``) left the
rising bytes +0.686 ns of setup at slow and +0.211 ns of hold at fast, and
the 18 registers that the line clocks kept over 10 ns of setup and gained
hold (+0.171 to +0.216 ns at fast). It went into the window stage
(``flow/eco_window.tcl``, 9221beb), ahead of the setup stage, so that the
setup stage still repairs the register paths on the last wires.

The graft: ``trim1``
~~~~~~~~~~~~~~~~~~~~

A copy of ``route-10``'s build folder in a clone of 9221beb: ``make final``
ran the window stage (8 byte gates, ``sm_valid``'s gate, 2 line cells
trimmed) and its route, the setup stage (14 cells resized, 8 nets buffered)
and its route, and the views. The stages before the window stage are
``signoff-clean-2``'s. The flow's own figure after the setup stage is
-0.467 ns of setup at slow, all of it on the slot-metric outputs that the
flow reads with both corners loaded (-0.563 ns in ``route-10``); no register
path misses.

Budgets and views that follow flat timing
-----------------------------------------

The causes of the 332 comparisons were found in ``flat-probe-1``. Commit
791b291 puts the fixes into the flow:

- Port budgets for sign-off (``SIGNOFF_ROLE``) for each corner, clock edge
  and data edge, the slot-metric pins one by one, and the event inputs and
  slot-metric outputs in shift and capture through the pads, written by
  ``scripts/port_budgets/derive.py`` from ``make port-budgets`` sessions of
  ``route-10``: for each class the budget that makes the block alone read
  the flat slack. Derived from ``route-9``'s flat run the same way they
  differ by at most 0.03 ns. Derived again on ``route-10`` with the new
  tables as the base, the tables come out the same to the picosecond.
- The flow keeps its own windows (the SDC's branch without
  ``SIGNOFF_ROLE`` is the commands of d9a68fb), so its stages see the same
  constraint values as before.
- ``signoff/pcr_core.toml`` declares the latest ``-min`` and the earliest
  ``-max`` of the tables: event inputs 2.091 to 3.412 ns, slot-metric
  outputs -0.911 to 3.270 ns. ``signoff run --only sdc`` passed 42 of 42
  on ``route-10``.
- The views (``flow/final.tcl``): each input at its pad's edge from a
  routed chip (``make pad-slews``, ``constraints/pcr_core/pad_slews_*.txt``
  from ``route-10``), the idle scan-data checks left out, setup and hold
  values written again with the derates (144 rewritten; 24 kept as written,
  all on ``rst_n``, ``bist_mode`` and the scan heads on ``clk_core``, which
  the chip compares in no functional mode), and an early copy of each
  slot-metric arc under ``when : "!sm_refclk"``.
- The chip with the views is timed without CRPR in the flat script, as flat
  timing gives the bytes launched from the clock network none.
- ``scripts/flat_timing.tcl`` now fails on a negative flat slack. Before, its
  verdict counted comparisons and reads only, so ``route-10``'s -0.052 ns
  was reported in the records but did not by itself fail the check. On
  ``route-10`` with the new budgets and views it fails on that alone:
  ``FLAT FAIL func slow flat setup: worst slack -0.052 ns`` (the bad input
  of the new rule).

Results
-------

``route-10`` with 791b291's budgets and views (views written again, the chip
stages again, layouts unchanged): 0 of 332 comparisons fail; the flat miss
stays. ``signoff run --only slack`` of ``pcr_core`` then fails on
``output_setup/func/slow``, -0.00027 ns at ``sm_data[6]``, where the old
budget read +0.118 ns; ``pcr_chip`` with the new views passes slack, macros,
corners and electrical (setup +0.017 ns).

``trim1`` with 791b291's budgets and views: ``make flat-timing`` gives
FLAT PASS.

============================ ======= ======= ======= ======= ======= =======
func, worst port slack (ns)  flat    core    chip    flat    core    chip
                             setup   setup   setup   hold    hold    hold
============================ ======= ======= ======= ======= ======= =======
slow, ``ev0``                1.647   1.597   1.661   0.835   0.834   0.825
slow, ``ev1``                1.540   1.520   1.537   0.354   0.342   0.346
slow, ``sm``                 0.043   0.043   0.075   1.562   1.566   1.557
typical, ``sm``              1.888   1.888   1.930   0.619   0.619   0.617
fast, ``ev1``                3.374   3.371   3.369   0.332   0.322   0.328
fast, ``sm``                 2.927   2.928   2.965   0.017   0.017   0.017
============================ ======= ======= ======= ======= ======= =======

No flat slack is negative in any mode or corner; the least hold is
+0.006 ns in shift at fast. ``signoff run --only
slack,clocks,electrical,corners,sdc,constrained`` of ``pcr_core`` passed all
six (slot-metric setup +0.110 ns at slow, hold +0.044 ns at fast, register
hold +0.032 ns at fast); of ``pcr_chip`` with the new views, slack,
electrical, macros and corners passed (slot-metric setup +0.097 ns at slow
and hold +0.113 ns at fast at the chip's pins).

The slot-metric window is thin: +0.043 ns of setup at slow and +0.017 ns
of hold at fast flat. Sign-off's own reads of the same checks give more
(+0.110 and +0.044 ns in the block, +0.097 and +0.113 ns at the chip's
pins) than our flat script, and the block alone in our script was made to
read the flat slack, not sign-off's.

What was not done here
----------------------

``trim1`` is a graft on ``signoff-clean-2``'s stages, not one run. DRC, LVS,
antenna, power and the bench were not run on it. A clean ``make signoff``
of 791b291 (``signoff-clean-5``) was started at 18:09 for that. Two clean
runs started before it were stopped once they were superseded, both before
detailed routing: ``clean-3`` of d9a68fb (without the trim; stopped when the
STA swaps above were read) and ``clean-4`` of 9221beb (without the budgets
and views; stopped when 791b291 was committed).
