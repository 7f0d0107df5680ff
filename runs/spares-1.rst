Spares 1 to 3: spare cells, hold with fill on one side, and the setup stage
============================================================================

Release 1.4 carried no spare cells, and its flat timing took the metal fill on
both sides of every check or on neither. These runs put spare clusters into
both levels, timed flat with the fill on one side of each check, and fixed
what that found. They were built stage by stage on the build folder of
``signoff-clean-6`` (9ad0eff), whose stages up to the window stage are
unchanged here. The setup stage, the fill, the views, the chip's route and
final stages, our own checks and sign-off without ``--record`` ran again.

- ``spares-1``: commit b97d013.
- ``spares-2``: commit 8f3efd0, which changes the setup stage's sizing and
  the flat script's count of drivers without parasitics.

- ``spares-3``: commit fbcb5a1, whose flow equals be87938's. The setup stage
  sizes every long edge on a near pin.

Where the spares go in
----------------------

The clusters are placed in the last ECO stage (``eco/setup``), after its
setup sizing and hold repair and before its route (``flow/eco_spares.tcl``).

- Placed earlier, the tree and every ECO round after it would have had to
  keep clear of them, and each ECO round moves and resizes cells around its
  repairs.
- Placed in the final stage, their tie nets would have needed a route of
  their own after the last one.
- In the last ECO stage, its route already takes every signal wire up again
  inside the kept guides, so the tie nets route with everything else, and
  no stage after it moves, resizes or rewires a cell.

Each cluster's cells, widest first, go into the free gap nearest to the
cluster's point, with every other cell where it was. A first version put the
cells at the point and let the legalizer place them with all other cells
held. It spread clusters by up to 265 um in the packed regions (around the
first calibration SRAM and the FIFO SRAMs). With the gaps taken directly,
the median cluster spans 24 um from its centre, and 12 of the 62 span more
than 50 um, the widest ``spare_c01r1`` 157 um, ``spare_c06r1b`` 145 um and
``spare_c07r0`` 118 um.

.. image:: spares-1-layout.png
   :width: 100%

``spares-1``'s block (``make spare-picture``): spare cells red, their tie
cells orange, other logic grey, SRAMs blue.

Block figures, final database (``spares-1``; ``spares-2`` adds 27 cells of
the setup stage):

===================================== =================== ==================
figure                                ``signoff-clean-6`` ``spares-1``
===================================== =================== ==================
instances, fill and diodes aside      46,385              46,439, and 1,116
                                                          spares and ties
spare cells, tie cells                --                  806, 310
standard-cell area without fill       983,369 um2         1,001,569 um2
spares and their ties                 --                  17,324 um2
utilization with the SRAMs            69.24%              70.09%
synthesis logic cells                 29,968              29,968
===================================== =================== ==================

The spares are 2.7% of the 29,969 logic cells of the specification's count.
``make spares`` on ``spares-1``: ``check_spares: PASS pcr_core``, farthest
logic cell 176.2 um from a cluster's centre. Those over 150 um are the three
port buffers (``bist_pass``, ``bist_fail``, ``lock_slot``) in the top row
above the re-binner SRAMs, where no cell of a cluster can stand. Every other
logic cell is within 150 um. The chip's six clusters pass too.

Hold with fill on one side
--------------------------

``make flat-timing-onesided`` on ``signoff-clean-6``'s build failed as it
must: hold at fast in ``shift`` -0.004 ns, from
``u_port1/u_fifo/g_entry[27].data_q[19]`` to the SCD pin of
``g_entry[8].data_q[19]``, a scan link between two FIFO entries whose clock
branches differ by 0.268 ns (0.085 ns of it credited back). Both bounds pass
on the same path (+0.001 ns with fill, +0.006 ns without).

The electrical round repairs hold to 0.03 ns, and three routes after it took
that down. So the last ECO stage repairs hold again in every mode to 0.04 ns
on the window stage's extraction (``flow/last_hold.tcl``): 45 buffers in
``func``, 1 in ``bist``, 8 in ``shift``, none in ``capture``. A first version
ran ``func`` through ``flow/mode_hold.tcl``, which reads the slot-metric
outputs' hold with both corners loaded (-0.897 ns), where every other
``func`` session of the flow leaves them out. It was stopped before its
route, and ``func`` now goes through ``flow/eco_hold.tcl``.

Flat worst slack of ``spares-1`` (ns):

===================== ============ ============ ============
check                 without fill with fill    one-sided
===================== ============ ============ ============
setup, slow           0.000        -0.030       -0.065
hold, fast, ``func``  0.016        0.020        0.007
hold, fast, ``shift`` 0.034        0.020        0.013
hold, slow            0.051        0.024        0.016
===================== ============ ============ ============

Setup WNS 0.000 is a scan lockup latch that borrows time; the register paths
are read from the worst path report.

Setup after the last route
--------------------------

``spares-1`` missed setup at slow with the fill's upper bound:

.. code-block:: text

   Startpoint: u_core/u_symbol_lock/place_offset_q[2]$_DFF_PN0_
   Endpoint: u_core/u_symbol_lock/guard_count_q[237]$_DFF_PN0_
      0.085    0.857    0.774    5.359 ^ u_core/_40381_/Y (sg13g2_nor3_2)
      0.108    1.401    1.183    6.918 ^ u_core/_41126_/Y (sg13g2_xnor2_1)
      0.179    1.799    2.064    8.982 v u_core/_42587_/Y (sg13g2_nand2_1)
                                -0.030   slack (VIOLATED)

On ``signoff-clean-6`` the same path had +0.076 ns. The nor3_2's net grew
from 44 to 52 fF in the last route, and its edge from 0.775 to 0.857 ns. In
the setup stage's own analysis, before that route, the path had 0.51 ns, so
no margin on failing paths would have taken it. Three weak gates with edges
of 0.78 to 1.77 ns move with every route. The setup stage now treats any
edge over 0.75 ns on a path under 0.6 ns of setup as on a failing path
(``flow/eco_setup.tcl``): on the same window stage it resizes 25 cells and
buffers 30 nets, against 14 and 8, and these three gates are among them. That
is ``spares-2``.

``spares-2`` passed flat timing without fill and missed again with it, on
another ``u_symbol_lock`` path: -0.032 ns with the fill's upper bound and
-0.033 ns one-sided, at slow in ``func`` and ``bist``.

.. code-block:: text

   Startpoint: u_core/u_symbol_lock/search_index_q[1]$_DFFE_PN0P_
   Endpoint: u_core/u_symbol_lock/best_count_q[4]$_DFFE_PN0P_
      0.255    1.655    1.378    8.526 ^ u_core/_58960_/Y (sg13g2_a21oi_2)
                                -0.032   slack (VIOLATED)

In the setup stage's own analysis this path already failed (-0.145 ns), but
it was the second path to its endpoint, and the stage takes only the worst
path to each endpoint, whose gate (``_58924_``) it buffered. So the stage now
goes over every output pin instead of the failing paths' pins alone: an edge
over 0.6 ns on a pin with less than 0.8 ns of setup slack takes the next
size or a buffer. On ``signoff-clean-6``'s window stage that resizes 56 cells
and buffers 74 nets (14 and 8 in release 1.4), ``_58960_`` and the three
gates of ``spares-1`` among them. A bound of 0.75 ns and 0.6 ns gave 37 and
44; the wider one was taken because each route moves these nets by up to
0.5 ns.

Other results of ``spares-2``: the block's route has no violation and no
antenna net, ``make fill-match`` passes on both levels (339,413 rectangles
in the block, 490,341 in the chip), ``make em`` and ``make spares`` pass.

The flat script also counted the 90 open outputs of the chip's spares as
drivers without parasitics, in every mode and corner. An output on no net is
now passed over.

Spares-3: the layout at be87938
-------------------------------

The setup stage resized 56 cells and buffered 74 nets, repaired hold with the
same 45, 1, 8 and 0 buffers as before, and placed the same 62 clusters. Its
route has no violation and no antenna net. The fill's keep-out took 197 nets
(80 on paths under 0.1 ns at slow with the full fill, against 162 in release
1.4, and the slot-metric fan-in's 117), and Metal5 is filled to 35.5%.

All three flat analyses pass in every mode and corner (``make flat-timing``,
``make flat-timing-nofill``). Worst slack (ns):

=============================================== ============ ============ ============
check                                           without fill with fill    one-sided
=============================================== ============ ============ ============
register setup at slow, ``func``                +0.126       +0.101       +0.081
slot-metric setup at slow (``func``)            +0.045       +0.040       +0.021
slot-metric hold at fast (``func``)             +0.020       +0.024       +0.012
register hold at fast, ``shift``                +0.032       +0.013       +0.008
hold at slow, worst mode                        +0.061       +0.053       +0.045
=============================================== ============ ============ ============

Register setup is the worst flop data pin of the flat session (``tbl1_rdata[12]``
to ``u_cal1/g_buffer[2].time_q[31]``); the summary's setup WNS is 0.000 at a
scan lockup latch that borrows time. The evidence of the one-sided run
passes: ``FLAT EVIDENCE PASS`` on the hold path at fast in ``shift`` and the
setup path at slow in ``func``.

``make spares``: ``check_spares: PASS`` at both levels, 62 and 6 clusters,
farthest logic cell 176.2 um (the three port buffers above the re-binner
SRAMs), widest cluster 157.4 um, and both bad cases fail as they must.
``make fill-match``: 340,519 rectangles in the block and 490,341 in the chip
equal their GDS fill.

Block figures with and without spares:

===================================== =================== ==================
figure                                ``signoff-clean-6`` ``spares-3``
===================================== =================== ==================
instances, fill and diodes aside      46,385              46,505, and 1,116
                                                          spares and ties
standard-cell area without fill       983,369 um2         1,003,316 um2
spares and their ties                 --                  17,324 um2
utilization with the SRAMs            69.24%              70.17%
===================================== =================== ==================

Sign-off of spares-1
--------------------

``signoff run signoff/pcr_core.toml`` on ``spares-1``, without ``--record``:
SIGNOFF PASS pcr_core, 29 checks passed, LVS and DRC with the spares
included. Against ``signoff-core-15`` the block's hold at fast rose from
+0.032 to +0.053 ns in every mode. Removal in ``shift`` and ``capture`` gained
0.05 to 0.14 ns and recovery lost up to 0.029 ns (1.315 ns left), and no
other setup or hold check moved by more than 20 ps. The chip was not signed off on ``spares-1`` or ``spares-2``.

The fill-timing row tried again
-------------------------------

With sign-off 1.6d, ``signoff run --only parasitics`` on ``signoff-clean-6``'s
block database with its 340,827 fill rectangles and on the same database
without them (``pcr_core_routed.odb``) gave SPEF files equal line for line at
all three corners, apart from their date. The row stays open.
