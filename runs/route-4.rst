Route 4: make signoff from a clean checkout
===========================================

``make -j3 signoff`` in a fresh clone of the repository with an empty
``build/``, 4 threads a stage. Synthesis, floorplan, placement and the tree
ran at commit 133ebc4. Constraint and script commits that followed while the
run went on were pulled into the clone before the stage that reads them:
the test-mode port budgets (b947041) and the slot-metric offset (a8adb18)
before the ECO, the timing views and corner fillers (eac0d8b, 4868c57) before
the final views, and the scan-entry bound (a034a0b) before sign-off. A clean
checkout of a034a0b would repeat the tree's capture hold repair with the new
test-mode budgets, so its database would differ in a few hold buffers.

The run adds the clock gates' outputs to the clock wire step (``route-3``),
and the ECO's capture-mode hold repair now holds the scan inputs against the
clk_core pin:

.. code-block:: text

   # cts/clock_wires.txt
   repeaters 1019
   # eco/capture_before.txt, eco/capture_after.txt
   mode capture before hold repair   hold_wns_slow_ns -2.552   hold_wns_fast_ns -1.168
   mode capture after hold repair    hold_wns_slow_ns 0.104    hold_wns_fast_ns 0.030
   # eco/route.log
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 2 net violations.

============================== =========== ===========
figure                         route-3     route-4
============================== =========== ===========
setup after tree (ns)          -0.899      -0.900
setup, global route (ns)       -0.908      -0.967
overflow                       0           0
setup, detailed route (ns)     -0.876      -0.816
clk_core setup, detailed (ns)  -0.15       -0.05
hold, detailed route (ns)      -0.368      -0.258
setup after ECO repair (ns)    -0.871      -0.810
setup after ECO route (ns)     -0.936      -2.886
hold after ECO route (ns)      -0.616      -0.093
antenna nets after ECO route   0           2
router violations              0           0
============================== =========== ===========

Hold after the ECO route is back under 0.1 ns: the gates' chains held their
subtrees' latency. The setup figure after the ECO route is the scan inputs'
func bound: the capture hold repair put 2.6 ns of delay cells on the paths
from ``ev0_data`` to the chain heads, which are idle in func and missed the
one-cycle crossing bound. They are bounded at two cycles since a034a0b, which
sign-off reads (``signoff-core-3``).

The ECO route loses what the ECO repaired. It removes every signal wire and
routes again, and the new routes of a few long nets come out much longer:
sign-off reads -1.385 ns of setup where the ECO's estimate read -0.05 ns on
``clk_core``, through ``sg13g2_buf_1`` fanout buffers driving up to 265 fF.
Repair after the last route, or an ECO route that keeps the untouched wires,
is the next step.

The chip's sign-off in this run started beside the core's, so its LVS could
not yet take the block as clean; it was stopped, the chip's GDS was written
again with the fill fix of f7d18be (``make chip-final``), and ``make
signoff-chip`` ran after the core's sign-off (``signoff-chip-2``). The
Makefile now orders the two so.

Picture: ``route-4-layout.png``. During the run, a stray ``make route-picture``
in the clone restarted the tree stage for 16 s before it was stopped; it
rewrote ``cts/cts.log`` and ``cts/clock_wires.txt`` and none of the databases.
