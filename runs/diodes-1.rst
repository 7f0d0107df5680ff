Diodes 1: the kit's antenna rule at the SRAM inputs and TM2.bR at the core rings
===============================================================================

Release 1.7's layout (``modes-1``) breaks two of the kit's rules that the
sign-off command does not show:

- Ant.b in ``pcr_core``: the cumulative metal area over gate area of a gate,
  counted on each layer only from the metal joined to it so far, with the
  gates and wires inside the SRAMs, above 200 on two nets:
  ``u_rebinner/u_bin2/u_macro/A_ADDR[7]`` (230 on Metal4) and
  ``u_rebinner/u_bin2/u_macro/B_ADDR[5]`` (227 on Metal4). These figures were
  measured on ``modes-1``'s GDS with the strict copy of the kit's antenna deck
  that ``make antenna-strict`` now makes; ``modes-1``'s build folder is not
  on this machine, so the check has not run on it here.
- TM2.bR in ``pcr_chip`` (``pcr_chip:drc:rule/TM2.bR``): two spaces of 3.0 um
  between the core rings' TopMetal2 sides, each over 2777.6 um, centred at
  (1720.84, 334.26) and (1720.84, 1173.96). ``ring-probe-1`` below shows
  them with our own check.

This record holds the runs of Dec 28 that changed the flow for both, on
commit c0a72e9 and its successor, and what they showed. No layout of these
commits has reached sign-off: the block's flow (``diodes-1``) was still in
its ECO stages when this record was written.

``ring-probe-1``: the chip's core rings
---------------------------------------

The chip's floor plan and power grid, made by ``flow/chip_floorplan.tcl``
and ``flow/chip_pdn.tcl`` with a stand-in for the block's abstract (written
by ``write_abstract_lef`` from ``diodes-1``'s grid stage, ``pdn.odb``), and
streamed to GDS by the flow's ``def2stream`` step without the block's GDS.
The rings depend only on the core area, which the block's outline sets and
which is that of ``modes-1``.

============================== ============================ =============================
check                          rings of 007b8bc (3 um)      rings of c0a72e9 (5 um)
============================== ============================ =============================
``scripts/check_tm2_wide.py``  2 spaces of 3.00 um over     none
                               2777.6 um, at (1720.84,
                               334.26) and (1720.84,
                               1173.96)
kit's deck, table topmetal2    0 markers                    0 markers
============================== ============================ =============================

The kit's deck checks TM2.bR as the separation between all TopMetal2 and its
parts wider than 5 um. On a layout of five pairs of lines
(``tests/cases/tm2_wide_lines.py``) it flags a 4 um line 3 um from an 8 um
line, and not two 8 um lines 3 um apart, since each wide line's edge lies on
both of its inputs. Our check flags both, and neither of the pairs within
the rule (``make tm2-wide-space-bad``).

``diodes-1``: the block's flow of c0a72e9
-----------------------------------------

``make final`` of c0a72e9 in an empty build folder, from 18:57. Its stages
up to the clock tree repeat ``signoff-clean-13``'s figures (clock tree: setup
-0.011 ns at slow, hold +0.016 ns at fast).

The global-route stage placed the diodes after its repair
(``groute/pin_diodes.txt``): 1,268 at the SRAM inputs, 29 at the block's
inputs and 41 at the gates that those drive, 18 kept nets opened for them.
Each took the site nearest its pin that holds no macro, blockage or fixed
cell, and the legalizer moved the cells that they covered: 0.6 um on
average, 73.3 um at most, 1% more wire length on placement estimates.
Tries on the clock tree's database before this: the legalizer alone moved
the diodes 48 um from their spots on average and left 167 of all 1,338 80 um
or more from their pins; the free gaps nearest each pin left 474 of the
1,268 SRAM diodes that far; the nearest sites with the logic moved, 293, all
at two FIFO macros whose pins face the metric transmitter's fence region. A
diode in that region now joins the region's group, which the fence admits,
and none is that far.

================= ============ ========================================
diodes            distance     count
================= ============ ========================================
SRAM inputs       under 20 um  1,094
SRAM inputs       20 to 40 um  174
gates of inputs   under 10 um  41
block inputs      under 20 um  17
block inputs      91 to 200 um 12, whose pins lie under a macro's edge
                               or a kept-free gap, where no row is near
================= ============ ========================================

Stage figures, setup at slow and hold at fast in ``func.sdc`` (ns; the
setup figure from the first ECO round on is the slot-metric outputs, which
sign-off judges against the chip's budgets):

=================== ========== ========== ==================================
stage               setup      hold       ``signoff-clean-13``
=================== ========== ========== ==================================
clock tree          -0.011     +0.016     -0.011 / +0.016
global route        -0.171     -0.083     -0.187 / -0.014
detailed route      -1.540     -0.200     -2.877 / -0.098
ECO round 1         -0.924     +0.017     -0.956 / -0.054
ECO round 2         -0.957     +0.026     -0.983 / +0.021
=================== ========== ========== ==================================

Global routing: 0 overflow. Detailed routing and both ECO rounds' routes: 0
violations, 0 antenna nets in ``check_antennas``. Each ECO round took about
55 minutes, most of it in its three detailed routes, so the stages after
the second round did not end within this session.

The SRAM inputs on the first ECO round
--------------------------------------

``make antenna-strict``'s deck on a GDS of the first ECO round's database
(streamed as the final stage streams, without fill; 14 minutes at four
threads) flagged two gates inside ``u_cal0``'s table macro, at (342.560,
304.183) and (342.560, 302.370), each at 219.5 on Metal3. They are the gates
of ``A_BIST_ADDR[7]`` (net ``net28209``): its pin goes up to Metal3 and runs
154 um east before the driver's Metal5, and the route joined its diode,
15 um away, through Metal4. ``check_antennas -verbose`` gives the net 157.77
at Metal3, against 200 with no diffusion joined; the macro's LEF gives the
pin's own ratio as 61.40, and 157.77 + 61.40 = 219.17.

``repair_antennas sg13g2_antennanp -ratio_margin 45 -jumper_only`` on that
database found no violation.

So the flow gained a last ECO stage (``flow/eco_antenna.tcl``): each SRAM
input pin's worst cumulative ratio on a metal layer where no diffusion has
joined its net, plus its own ratio from the LEF, must stay under 190, and a
pin over it gets a buffer of its own in the free gap nearest it; only the
changed nets are routed again (``flow/launch_route.tcl``). Run on the first
ECO round's database (``antenna-probe-1``):

- 1,268 SRAM input pins checked, one at 190 or more: ``A_BIST_ADDR[7]`` of
  ``u_cal0``, 219.17 on Metal3.
- ``antenna_buffer_0`` (``sg13g2_buf_2``) 72.6 um from the pin, in the
  nearest free gap; the net from it to the pin carries at most 72 +
  61 of ratio on any layer even with no driver joined.
- 2 nets routed again, 0 violations, 0 antenna nets in ``check_antennas``.
- Timing in ``func.sdc``: setup -0.924 ns at slow and hold +0.018 ns at fast,
  against -0.924 and +0.017 before the stage, the rest of the report
  unchanged.
- ``make antenna-strict``'s deck on its GDS: ``ANTENNA PASS``, no gate at
  200 on any layer.
- The test modes' setup check that the stage's recipe runs after its route
  (``flow/eco_mode_setup.tcl`` with ``CHECK=1``) gives ``shift`` and
  ``capture`` +2.293 ns and ``bist`` -0.055 ns, and the same ``bist`` figure,
  -0.055 ns, on the first round's database without the stage. That miss is
  the first round's, which the later stages are there to close (the
  test-mode setup stage closed -0.056 ns in ``modes-1``).

The second ECO round's database gives the same picture
(``antenna-probe-2``): the strict check flags the same two gates at 218.8
on Metal3, and the stage the same pin alone at 157.04 + 61.40 = 218.44. After
the stage (the buffer again 72.6 um from the pin, 2 nets routed, 0
violations) the strict check passes (also through the make target itself,
``make antenna-strict-core ANTENNA_GDS_core=`` that GDS, 17 minutes beside
the flow and CI), and the stage's timing report in ``func.sdc`` equals the
round's: setup -0.957 ns at slow, hold +0.026 ns at fast.

Report lines
------------

The strict check on the first and second rounds' databases, and after the
stage on each (``scripts/check_antenna_strict.py``; ``antenna-probe`` is
``antenna-probe-1`` and ``round2-antenna`` is ``antenna-probe-2``):

.. code-block:: text

   antenna round1: gate at (342.560, 304.183) in pcr_core: ratio 219.5 on Metal3, against 200
   antenna round1: gate at (342.560, 302.370) in pcr_core: ratio 219.5 on Metal3, against 200
   ANTENNA FAIL round1: 2 gates over the limit, 0 other antenna markers
   antenna round2: gate at (342.560, 304.183) in pcr_core: ratio 218.8 on Metal3, against 200
   antenna round2: gate at (342.560, 302.370) in pcr_core: ratio 218.8 on Metal3, against 200
   ANTENNA FAIL round2: 2 gates over the limit, 0 other antenna markers
   ANTENNA PASS antenna-probe: no gate reaches the ratio of 200 on any layer, counting each diode and driver from the layer that joins it
   ANTENNA PASS round2-antenna: no gate reaches the ratio of 200 on any layer, counting each diode and driver from the layer that joins it

The stage's report on the first round's database (``antenna.txt``):

.. code-block:: text

   pin                                          net            routed      own    total layer
   u_cal0\/u_table\/u_macro/A_BIST_ADDR[7]      net28209       157.77    61.40   219.17 Metal3
   antenna_buffer_0 at (394.08, 370.44) for u_cal0\/u_table\/u_macro/A_BIST_ADDR[7], 72.6 um from the pin

``scripts/check_tm2_wide.py`` on ``ring-probe-1``, the rings of 007b8bc and of c0a72e9:

.. code-block:: text

   tm2-wide-space pcr_chip: 163 TopMetal2 polygons, 156 parts wider than 5.0 um, 2 spaces under 5.0 um over a run of more than 50.0 um
   tm2-wide-space pcr_chip: space 3.00 um over a run of 2777.6 um, centred at (1720.84, 334.26)
   tm2-wide-space pcr_chip: space 3.00 um over a run of 2777.6 um, centred at (1720.84, 1173.96)
   TM2BR FAIL pcr_chip: 2 spaces under 5.0 um beside a line wider than 5.0 um over more than 50.0 um
   tm2-wide-space pcr_chip: 163 TopMetal2 polygons, 156 parts wider than 5.0 um, 0 spaces under 5.0 um over a run of more than 50.0 um
   TM2BR PASS pcr_chip: no space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um

Pictures
--------

``antenna-probe-2-layout.png``: the block after ``diodes-1``'s second ECO
round and the antenna stage (GDS without fill, made for the strict check).
``antenna-probe-2-buffer.png``: ``u_cal0``'s pin edge (bottom, the macro)
and the 10 um halo, with the rows above it holding the pins' diodes, at
(330, 340) to (410, 380) um, on Activ, GatPoly and Metal1 to Metal4.

What is open
------------

- No layout of this flow has been finished, checked by
  ``make antenna-strict`` and ``make tm2-wide-space`` whole, or signed off.
  Release 1.7 (``modes-1``) keeps both faults until one is.
- The ECO stages after the second round, and the new stage on their
  database, have not run.
- Twelve block-input diodes stand 91 to 200 um from their pins, where no row
  lies near. Each gate that those inputs drive has its own diode beside it,
  and the chip has a diode by each block input outside the block.
