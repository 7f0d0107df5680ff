Route 3: buffered clock wires, test-mode sm_clk and the ECO route
=================================================================

``make final`` (4 threads) at commit f67d8b5, from the same placement as
before. Two causes found in the first full sign-off were fixed for this run.

Clock wires. The H-tree of a thin, sparse domain put level buffers up to
1.1 mm from their sinks (``sm_clk_g_regs``, the lockup latches' inverted
clocks), so 102 clock pins read more than 150 ps of slew at typical in the
placed estimate, the worst 0.53 ns at ``scan_lockup_7_1``. The new step
``flow/clock_wires.tcl`` gives each group of far sinks a chain of
``sg13g2_buf_8``, one every 300 um. The slot-metric root stays as built,
because the lag line balances the forwarded clock's two edges on it (buffering
it cost 0.2 ns of setup at ``sm_data``).

Test-mode ``sm_clk``. ``constraints/pcr_core/test.sdc`` strobed ``sm_clk`` like
any output, so clk_core's edge was timed as data and failed hold by 0.57 to
0.88 ns in capture. The plan leaves ``sm_clk`` to scan in test mode, so it is
now a forwarded clock at its port, as in func.

.. code-block:: text

   # cts/clock_wires.txt
   repeaters 965
   # placed estimate, clock pins at typical (build/exp slew query)
   clock pins 7845, over 150 ps: 0

================================ =========== ===========
figure                           93be232     route-3
================================ =========== ===========
clock pins over 150 ps (placed)  102         0
setup after tree (ns)            -0.881      -0.899
clk_core setup after tree (ns)   -0.54       -0.39
capture hold after repair (ns)   -0.881      0.092
setup, detailed route (ns)       -0.788      -0.876
setup after ECO route (ns)       -0.909      -0.936
hold after ECO route, slow (ns)  0.068       -0.616
hold after ECO route, fast (ns)  -0.046      -0.393
antenna nets after ECO route     19          0
router violations                0           0
================================ =========== ===========

The first column is the back end as it stood at commit 93be232, run to the
final views before this one and repeated here up to global routing with the
same figures. The setup figure is the slot-metric output window in every column (see
``signoff-core-2``). The second antenna round of the ECO route, which starts
from the routed wires, took the nets over the rule from 9 to 0.

The hold miss after the ECO route is new. The clock gates of the event FIFO
(``sg13g2_slgcp_1``) drove up to 315 um of wire to their subtrees' roots,
1.5 ns of delay that the ECO's rerouting moved by 0.6 ns:

.. code-block:: text

     1    0.250    1.583    1.520    2.985 ^ u_port1/u_fifo/g_entry[5].u_gate/u_cell/GCLK (sg13g2_slgcp_1)
   ...
                                    -0.616   slack (VIOLATED)

The tree builder leaves those outputs as signal nets, so the clock wire step
did not see them. It now takes a gate's output, starts the chain beside the
gate and covers sinks from 80 um (commit 133ebc4, placed estimate: longest
gate output 102 um). That fix is in ``route-4``, not here.

Picture: none (see ``route-4``). Sign-off of this database: ``signoff-core-2``.
