Route probe 1: the FIFO row moves to the south edge
===================================================

Global routing of the placed block overflowed, so we judged floorplans at
global routing before going on. The probe reads a placed database and routes
signals on Metal2 to Metal5 with the flow's layer adjustments (0.65 on
Metal2, 0.5 on Metal3, 0.15 above) at four threads, and writes a congestion
report.

Cause
-----

The FIFO row stood below the re-binner row, across the 160 um channel, with
its bottom at y = 344 um. ``u_cal1`` reaches y = 347.8 um, so the two fenced
in the area east of ``u_cal1`` and south of the FIFO row (about 1260 x 344
um), which the placer had filled with logic. Its only outlet was the 21 um
slot between ``u_cal1`` and the FIFO row's west end, and elsewhere the logic
reaches the rest of the block only over the macros, where the SRAMs block
Metal1 to Metal4 and their Metal5 straps leave no capacity. With 30 um
routing gaps in both rows the FIFO row moved 60 um west and its corner
overlapped ``u_cal1`` (39.5 x 3.8 um), which closed the slot. The congestion
report of that trial held 3,060 congested gcells, 2,926 of them with
capacity 0:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:net25400 net:_07581_
           comment: capacity:0 usage:2 overflow:2
           bbox = (1432.8000, 144.0000) - (1440.0000, 151.2000) on Layer -

Of its 5,129 overflowed edges, 1,304 lie over ``u_cal1``, 3,396 over the FIFO
row and 429 outside the macros.

Fix
---

The FIFO row stands on the south edge east of ``u_cal1``, flipped with pins
north, lifted by the tables' 11.34 um edge channel so that the slot-metric
pads' nets run under it. The re-binner row stays on the north edge with its
30 um gaps. The region between the rows is then open to the west, and
``metric_tx`` is fenced above the FIFO row over its pads.

The FIFO row does not fit with 30 um gaps. East of ``u_cal1`` (x = 1438.24
um) the edge has 1281.4 um up to the last site, and the row's three macros
take 1259.85 um, so 21.6 um are left. They are split into three passages: 7.52
um beside ``u_cal1`` and 6.77 um between each pair of macros, all kept free
of cells. A 40 um corridor beside ``u_cal1`` would need 78 um more than the
edge has, even with the row's gaps at 30 um.

The placer charges 50,662 um2 of fixed area to the ``metric_tx`` fence
wherever it stands, and with a fence of four rows (12,096 um2) global
placement stopped with GPL-0305. The fence is therefore 20 rows tall (800 x
75.6 um, 60,480 um2). Its 82 cells were placed between y = 158.8 and 189.0
um.

The floorplan check now floods the free area around macros grown by 20 um and
fails when the cells fall into more than one region. It reports 6,280 closed
off cells on the previous floorplan and 6,524 on the gap trial, and one
region on the new one.

Results
-------

Overflowed edges per layer. The first column is the flow's global route
stage after the clock tree. The probe itself gives no figure there: on that
floorplan's placed database it stopped in its fifth extra iteration.

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (107, 32) usage=65535 limit=3400

=============== ================ =============== =================
layer           FIFO row in the  gaps in both    FIFO row on the
                middle           rows (probe)    south edge (probe)
=============== ================ =============== =================
Metal2          2,391            1,346           0
Metal3          1,544            901             0
Metal4          3,761            2,333           0
Metal5          733              549             0
total           8,429            5,129           0
=============== ================ =============== =================

.. code-block:: text

   Metal2          138768         77964           56.18%             0 /  0 /  0
   Metal3          256489        135446           52.81%             0 /  0 /  0
   Metal4          338210         46568           13.77%             0 /  0 /  0
   Metal5          439222         58210           13.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3169569 um
   [INFO GRT-0303] Global routing runtime = 00:00:10

Wire length fell from 3,558,434 um to 3,169,569 um and the router's time from
4 min 18 s to 10 s.

================ ================== ==================
placed figure    gaps in both rows  FIFO row on the
                                    south edge
================ ================== ==================
WNS (ns)         0.000              -0.787
TNS (ns)         0.000              -1.582
WNS sm_clk (ns)  1.424              1.430
utilization      60.2%              60.2%
================ ================== ==================

The two failing endpoints (``u_symbol_lock/best_count_q[0]`` and
``lock_hyp_count_q[0]``) lie behind a chain of 38 single buffers that
``repair_timing`` strung on one net (``rebuffer29293`` to ``rebuffer29336``,
4.3 ns). With that chain removed in a scratch session and nothing else
repaired, WNS was -0.081 ns and TNS -0.330 ns. The placement script is
unchanged, so the chain is still built.

Not checked: detailed routing, the clock tree, hold, and the picture script,
whose channel is still taken as the space between the two macro rows.
