Flat probe 1: why a level alone reads more slack than flat timing
=================================================================

Our flat timing of ``route-9`` finds no negative slack, but it fails on 312
port comparisons in which a level alone reads more slack than the flat run.
This probe read both analyses of the same ports side by side, on the
``route-9`` databases and SPEFs, in scratch sessions of
``scripts/flat_timing.tcl`` and ``sta`` outside the build. Nothing in the
flow or the constraints was changed, and no prototype below is committed.
The figures are from those sessions and name the port, mode and corner.

Chip with the core's views (84 comparisons)
-------------------------------------------

In ``func`` at slow and typical the chip with the core's views read 0.25 to
0.41 ns more slack than flat on both setup and hold of every event input, and
about 0.25 ns more hold on the slot-metric outputs. Both checks being
optimistic ruled out a latency shift. The causes, each measured by writing
the slow view again without it and rerunning the chip step:

============================================== ================ ================ ================
slack difference, chip with view minus flat    ev0_data[6]      ev0_data[7]      sm_data[0]
(ps, slow)                                     hold             setup            hold
============================================== ================ ================ ================
``route-9``                                    +380             +310             +279
derates left out of the view's checks          +298             +341             0
ports at 0 ns slew when the view is written    +110             -63              +10
one output table per edge, from the late path  --               --               +133
pad CRPR credit in the chip, none flat         0                0                +136
lumped pin load on the clock pad in the chip   -28              +32              0
============================================== ================ ================ ================

- ``write_timing_model`` writes each setup and hold value from the core's
  clock latency and data delay at nominal: the view written with the
  derates at 1.0 is byte for byte the same. Recomputed with the SDC's 0.95
  and 1.05, ``ev0_data[6]``'s falling hold goes from -1.336 to -1.038 ns and
  ``ev0_data[7]``'s rising setup from 2.139 to 2.481 ns. The chip derates
  the view's delay arcs but cannot derate a check value.
- The view is written without a driving cell (to keep its delay out of every
  arc), so each port starts at 0 ns slew where the pad gives 0.41 to 0.44 ns
  on ``ev0_clk`` at slow, and the clock mux is 0.14 ns early in the view.
- The view's ``ev0_data[1]`` setup came from an ``SCD`` pin of a FIFO entry
  whose scan enable is held at 0 in ``func``, 0.34 ns above the capture
  register's. Flat timing leaves such checks out; the view writer does not.

A prototype (derated check values written back into the view, pad slews at
the pins from the last routed chip, idle ``SCD`` checks left out, an early
copy of each slot-metric arc, and the comparison taken without CRPR on both
sides) brought every ``func`` port of the chip within 0.035 ns of flat at all
three corners, 0 failures against 84. Only slow was rerun flat; typical and
fast used ``route-9``'s flat results.

Core port budgets (228 comparisons)
-----------------------------------

The functional budgets came from the pad ring with a 5 fF boundary cell.
Flat, the ``ev0_clk`` pad drives the core's 0.220 pF clock pin plus its wire
and falls in 1.533 ns at slow with a 0.599 ns edge, where the budget took
1.298 ns. The core alone drives the pin from a ``sg13g2_buf_4`` at 1.0 ns
slew, so its clock mux is 0.142 ns faster than behind the pad. Together
``ev0_data[1]``'s hold budget should have been -0.286 ns against the
-0.185 ns used, which is the 0.100 ns failure. The budget script also takes
the launching edge's clock pad delay for the max window, where setup is
captured on the other edge; the single window of -0.185 to 5.686 ns hid it.
The slot-metric budgets share the first cause on ``sm_refclk`` (80 fF, a
1.401 ns fall) and took the output pads' input slew from the select mux's
table at 0.1 ns, not from the port buffers and 0.085 to 0.144 pF of chip wire.

In ``shift`` and ``capture`` the test SDC puts the tester's 10 ns at the
core's pins. Flat adds the ``clk_core`` pad (1.348 ns late at slow) and the
``sm_valid`` pad into 10 pF (4.263 ns), so the core's 6.120 ns of setup
is 0.536 ns flat.

Budgets measured port by port from the flat run (per mode, corner, clock
edge and data edge) gave 0 core failures against 228 in a prototype SDC,
with no negative slack in any mode and corner on the ``route-9`` core. The
same method measures the budgets from the layout they then judge, so the
derivation must come from the pad ring with the block's pin loads (its
Liberty view) and the right edges, and the block must be closed again
against it. The signoff file's declared windows for the event inputs and the
test-mode outputs change with it.

What was not done
-----------------

No view, budget or comparison change is in the flow. Neither prototype was
run through the block's layout, sign-off or the chip's sign-off. The
test-mode budgets of the SPI, scan and reset pins were not derived. The
prototypes read ``route-9``; the clean run ``signoff-clean-2`` has a
different layout. The items stay in ``signoff/pending`` under
``flat-timing``.
