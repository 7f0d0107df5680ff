Route 8: the electrical and slot-metric round, and a touch-up
=============================================================

``make final`` at 8 threads from an empty build folder on a new machine,
at commit a5b8b98 (the flow of ``route-7``) up to the driver round, then with
the last ECO stages of commits f86a8d2 (electrical and slot-metric round)
and cd45f57 (touch-up). The stages up to the driver round came out as in
``route-7``, figure for figure, so the first part of this run is also a
repeat of ``route-7`` from the committed files.

Stages
------

Placement ended at 23:03, the tree at 23:05, global routing at 23:16 and
detailed routing at 23:27; the three ECO rounds of ``route-7`` ran to
00:48, the electrical round to 01:18 and the views to 01:25. The first
touch-up and its views were done by 02:43, the second touch-up ran from
03:09 to 03:30 and its views were written at 03:40.

============================== ========= ========= ========= ========= ========= ========= =========
figure (flow's own timing)     tree      global    detailed  round 1   round 2   drivers   electrical
============================== ========= ========= ========= ========= ========= ========= =========
setup, slow (ns)               -0.082    -0.153    -1.054    -0.783    -0.788    -0.782    -0.675
hold, slow (ns)                -0.017    -0.244    -0.314    +0.037    +0.035    +0.071    +0.062
hold, fast (ns)                +0.016    -0.208    -0.221    +0.023    +0.021    +0.027    +0.008
overflow                       --        0         --        --        --        --        --
router violations              --        --        0         0         0         0         0
============================== ========= ========= ========= ========= ========= ========= =========

From the detailed route on, the figures read the corner copies of the
extraction, both corners in one session; every setup miss there is at the
slot-metric outputs, whose window that session takes as the strictest of the
three corners'. The figures to the driver round equal ``route-7``'s.

The electrical and slot-metric round (``eco/electrical``)
---------------------------------------------------------

Each cause below was read on this run's detailed route or driver round, one
corner a session, before the stage was written; the stage was tried first on
the detailed route (an experiment outside the flow, at 4 threads).

- Clock-pin slew. At typical on the driver round's extraction, registers of
  the port FIFOs' gated entries read up to 160 ps at the far end of tree nets
  that run 300 um or more from a ``sg13g2_buf_16`` (the buffer's own edge is
  30 to 40 ps; the wire adds the rest), and one clock gate's pin 501.5 ps.
  ``flow/eco_clocks.tcl`` gives each net with a clock pin over 130 ps a copy
  of its driver (a ``sg13g2_buf_8``) at each group of far loads within
  100 um, on the driver's input net: 11 copies on 6 nets. A ``sg13g2_buf_16``
  copy had been legalized 100 to 170 um away, since the gaps between placed
  cells there are narrower than its 27 sites.
- Slot-metric window. The bytes launched on ``sm_refclk``'s falling edge
  leave when their select falls, on the lag line's early tap. That tap's
  ``sg13g2_dlygate4sd3_1`` drove 50 fF of wire: 0.873 ns at slow against
  0.637 ns unloaded, with a 0.28 ns edge into the select gates, but only
  0.320 ns at fast. Each byte then passes a ``sg13g2_nor2b_1`` test-mode gate
  whose 0.35 ns edge at slow slows the scan-out mux behind it. Such delays
  grow about four times from fast to slow, against 2.3 to 2.7 times for the
  line's own stages, so they narrow the window. ``flow/eco_metric.tcl``
  gives the tap a ``sg13g2_buf_4`` and the eight test-mode gates the next
  size. Per byte, one corner a session, on the flow's extraction:

  ======================= =============== ===============
  falling-edge bytes       setup at slow   hold at fast
  ======================= =============== ===============
  driver round             -0.139 ns       +0.077 ns
  electrical round         -0.031 ns       +0.035 ns
  ======================= =============== ===============

  The rising-edge bytes keep 0.55 ns of setup and 0.13 ns of hold.
- Electrical. The driver round's setup repair and route had left nets over
  their limits (``_48091_``'s net, 364 um from an ``sg13g2_a221oi_1``, at
  2.75 ns of slew). This round buffers the 3 nets over their limits at their
  drivers, then repairs slew, capacitance and hold in func without setup
  repair (``flow/eco_hold.tcl``, 17 hold buffers) and hold in bist, shift and
  capture (none needed), and routes the block again (0 violations, 0
  antenna nets).
- The func session leaves the slot-metric outputs out of repair, as
  ``flow/eco.tcl`` does: in the experiment, ``flow/mode_hold.tcl`` run in
  func read their hold at -0.95 ns with both corners loaded and put 179 hold
  buffers on their paths.

After this round the flow's own electrical report held three pins at the
edge of their limits: ``sm_data[7]`` at 0.20 ns of slew, a ``sg13g2_a21o_1``
at 0.31 pF, and a fanout of 9 behind an antenna diode. ``signoff-core-8``
judged this database (``runs/signoff-core-8.rst``).

The touch-up (``eco/touchup``)
------------------------------

``flow/eco_touchup.tcl`` reads the pins over the slew or capacitance limit at
slow on the electrical round's extraction and gives the cell that drives each
the next size of the same function: ``port_buffer_sm_data_723823``
``sg13g2_buf_8`` to ``sg13g2_buf_16`` and ``_58354_`` ``sg13g2_a21o_1`` to
``sg13g2_a21o_2`` (capacitance limit 0.3 to 0.6 pF). No cell is added; the
block is routed again.

After the first touch-up the flow read -0.634 ns of setup at slow (the
slot-metric outputs in the two-corner session) and hold +0.052 ns at slow
and +0.010 ns at fast, with 0 router violations. ``signoff-core-9`` judged
it: the two pins were met, and a capture register's output came out at
301.5 fF against 300, moved over by the route.

The second touch-up reads the pins on the slow corner's extraction with 5%
more capacitance, so that it also takes those within about 5% of their
limits, and buffers a net whose driver has no larger size (an
``sg13g2_o21ai_1``, an ``sg13g2_nor2_2``): 8 drivers one size up (two
slot-metric port buffers, two ``sg13g2_sdfrbpq_1`` registers among them) and
2 nets buffered.

After the second touch-up the flow read -0.621 ns of setup at slow (the
slot-metric outputs in the two-corner session), hold +0.057 ns at slow and
+0.010 ns at fast, 0 router violations and 0 antenna nets, and its own
electrical report held no pin over a slew or capacitance limit (two drivers
read a fanout of 9 and 10 against 8 with their antenna diodes, which
sign-off counts as capacitance).
``signoff-core-11`` judged these views: SIGNOFF PASS for ``pcr_core``
(``runs/signoff-core-11.rst``).

Our own scripts
---------------

``make signoff-own`` on the views of the second touch-up: the flow,
floorplan and scan checks, the pad map (64 pads match the board pinout; the
swapped pinout fails with 2 differences, as it should), scan shift on the
final netlist (8 chains, 949 to 950 flops), BIST on the final netlist
(10,251 cycles), the four-state reset check and DC electromigration of both
grids pass. Flat timing fails:

.. code-block:: text

   mode     corner setup_wns setup_tns  hold_wns  hold_tns
   func     slow     -0.073    -0.283     0.057     0.000
   bist     slow     -0.853    -0.853     0.057     0.000
   func     fast      0.000     0.000    -0.058    -0.151
   (other modes and corners met; 330 comparisons worse flat than a level
   alone)

The slot-metric bytes read -0.073 ns of setup at slow flat, against +0.023 ns
for the core alone and +0.013 ns for the chip with the core's view on the
same parasitics, and sm_valid's hold at fast -0.058 ns flat against +0.038 ns
for the core alone. The bist miss is the lockup-latch path of ``route-7``
(-0.853 ns). ``make handoff HANDOFF_RUN=route-8`` wrote both levels' views.
