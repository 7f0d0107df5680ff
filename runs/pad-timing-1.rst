Pad timing 1: event and slot-metric ports through the pad ring
==============================================================

The pad ring of ``pcr_chip`` was placed around an abstract of the
``pcr_core`` floorplan (``make -f flow/chip.mk chip-pad-timing``), and the
event and slot-metric ports were timed through the pads at the slow and fast
corners with placement-estimated wires, 1.0 ns board slew, 10 pF loads and
the 5% derate. The core's side was its SDC budget, not its layout.

Pad delays (ns, before the derate):

=========== ============ ============ ================ ================
corner      IOPadIn rise IOPadIn fall IOPadOut16mA     IOPadOut16mA
                                      rise             fall
=========== ============ ============ ================ ================
slow        0.116        1.232        4.237            4.048
fast        0.047        0.918        1.809            1.484
=========== ============ ============ ================ ================

Event inputs (DR12). A falling data bit reaches the core up to 1.12 ns later
than a rising one. Against the core budgets of the time the slacks were
+0.04 to -0.063 ns, all from the 5% derate that those budgets left out. The
core's SDC now times both edges to the union window -0.185 to 5.686 ns.

Slot-metric outputs (DR11). The ``sm_refclk`` input pad shortens the core's
low phase by 1.12 ns (slow) and 0.87 ns (fast). Against the core budget of the
time, which assumed a 50% duty cycle, a byte launched on the falling edge
missed setup by 1.57 ns (slow) and 1.04 ns (fast) and hold by up to 0.55 ns.

.. code-block:: text

   | slow | fall | rise | 1.351 .. 4.434 | 0.799 .. 5.816 | -1.382 | -0.552 |
   | slow | fall | fall | 1.530 .. 4.633 | 1.032 .. 6.201 | -1.568 | -0.498 |

One lag for both edges must lie in 1.66 to 4.43 ns at slow and 1.54 to
4.94 ns at fast, which a delay scaling 2.2 times between the corners meets
with about 0.5 ns at each end. The core's output budget is now the window
-1.663 to 5.566 ns that this run derived, and the DDR output stage
(``ddr_out``) has its own select buffer so the lag can be set per launching
edge.

Not run: routed wires, the core's own clock insertion and clock-to-output
spread, the ``bist``, ``shift`` and ``capture`` modes, and flat timing of both
levels.
