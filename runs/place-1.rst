Placement 1: the trial netlist without timing repair
====================================================

The first placement of the full RTL (``HYPOTHESES`` = 40, 30,791 logic cells
without buffers, 7,699 registers, eight macros) ran synthesis, the floorplan
at 2720 x 793.8 um (51.9% of cells and macros), the grid and global and
detailed placement, with no timing repair. The slow corner read:

.. code-block:: text

   corner slow_1p08V_125C, parasitics estimated from placement, SDC constraints/pcr_core/func.sdc
   wns_ns -6.136
   tns_ns -2819.244

Every failing path was on ``clk_core``. The worst ran from the gain register
``ki`` through the slot loop's frequency update (shift, subtract, clamp) into
the Booth select of the multiplier's first stage, 15.5 ns:

.. code-block:: text

   Startpoint: ki[0]$_DFFE_PN0P_
   Endpoint: u_slot_loop/u_mult/row_q[13]$_DFF_PN0_
        8    0.096    0.611    0.692    2.242 ^ fanout4172/X (sg13g2_buf_1)
        6    0.211    1.978    1.596   11.957 v _51327_/Y (sg13g2_nand2_1)
                                       15.479   data arrival time
                                       -6.136   slack (VIOLATED)

Two causes showed in the path. The specification had the product of event
``n`` use the frequency word of event ``n-3``, which with events back to back
left no cycle for the update between the phase of ``n-3`` and the product of
``n``. And with no repair, fanout trees of ``sg13g2_buf_1`` and unsized gates
(a ``nand2_1`` driving 0.21 pF at a 2 ns slew) doubled many stage delays.

Fixes that followed:

- The specification now takes the product over three stages with the phase in
  cycle ``k+5`` (the loop allows 7) and the frequency word of event ``n-5``,
  so the update has a cycle of its own. The model, the vectors, the RTL and its
  unit tests followed.
- The placement stage now runs ``repair_design`` and ``repair_timing -setup``
  with ideal clocks between detailed placements, with the scan flops swapped
  in and the chains stitched (``place-2``).
