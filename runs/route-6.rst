Route 6: event ports at their pins
==================================

``make final`` with an empty ``build/``, on the 209-row outline and the RTL of
``rtl-reset``, back-end stages at 8 threads. Two runs went side by side in
separate checkouts: ``route-6a`` at commit 8992c9e and ``route-6`` at commit
7086e4f, whose placement differs from ``route-6a``'s as described below.
``route-6`` ran in a second checkout of the repository whose commit held the
same RTL, constraints, flow and sign-off files as 7086e4f on main, which adds
documents only. The trials of the floorplan came first, each judged at
global routing.

What changed against ``route-5``
--------------------------------

- Each event input has a kept ``sg13g2_buf_4`` at its capture registers, which
  stand at the input's pin, so that hold repair's delay cells stand behind it
  and none drives the pin's wire. Each scan input (``ev0_data``) has a second
  kept buffer at its pin for its chain's first flop alone.
- The capture registers hang on a branch of their own behind each port's
  clock mux, one delay cell and a buffer, apart from the port FIFO's gated
  tree. The clock muxes stand at their clock pins, and each clock gate at the
  centre of its registers.
- ``clk_core`` drives two kept buffers at its pin, one for the tree and one for
  the four clock muxes' test inputs.
- The slot-metric lag line's cells and nets, the forwarded clock's source net
  and the slot-metric port buffers are kept from repair. In test mode
  ``sm_valid``'s selects take the tree's clock through a mux on
  ``test_mode`` instead of the lag line. The slot-metric reset synchronizers
  join the slot-metric fence.
- The macros' read-data registers are packed into the first rows outside
  each macro's halo, in the order of its pins, and stay FIRM (in
  ``route-6a`` they were moved to their pins and legalized with the rest).
- Antenna repair opens the kept nets for its diodes. Global routing runs
  once more in full after the repair at global route.
- Setup and hold repair leave the slot-metric outputs alone in every stage
  (``route-6a``: hold only). They are judged one corner at a time.

Floorplan trials
----------------

Each trial ran placement, the tree and global routing of the block. The
tables of ``route-5`` stand on the 11.3 um edge channel.

================================================ ===========================================
trial                                            global routing
================================================ ===========================================
both tables on a 16-row channel (60.5 um),       89 edges overflowed after 50 iterations,
centred over their pads                          x 1350 to 1500, y 350 to 650 um: 241 um
                                                 between ``u_cal1``'s top and the re-binner
                                                 row, against 290 um in ``route-5``
``u_cal1`` on the channel, moved 60 um west      0 edges on the tree alone (17 iterations);
                                                 157 edges after the repair at global route,
                                                 x 1350 to 1450, y 50 to 150 um and
                                                 x 1500 to 1600, y 150 to 250 um
the FIFO row following ``u_cal1`` with passages  PDN-0179: the remaining channel had
of 27 um                                         Metal1 only
``u_cal0`` alone on the channel                  135 edges after 50 iterations, at the
                                                 channel's east end (x 450 to 550, y 0 to
                                                 100 um) and in the same corridor
both tables on the edge channel (``route-6a``)   0 edges after 15 iterations, before and
                                                 after the repair
================================================ ===========================================

An incremental global route after the repair ran on one thread for over
20 minutes in one trial and was stopped; the whole block routes again in
about a minute at 8 threads.

Stages of ``route-6``
---------------------

Placement to the last ECO round took 88 minutes (placement 12:37 to 12:40,
the tree to 12:44, global routing to 12:53, detailed routing to 13:03, the
three ECO rounds to 14:07), and the block's layout and three timing views
another 34 minutes.

============================== ========= ========= ========= ========= =========
figure (flow's own timing)     tree      global    detailed  round 2   last ECO
============================== ========= ========= ========= ========= =========
setup, slow (ns)               -0.082    0.000     -0.848    -0.850    -0.851
hold, slow (ns)                +0.029    -0.720    -1.589    -0.007    +0.113
hold, fast (ns)                +0.016    -0.459    -0.878    -0.022    +0.019
overflow                       --        0         --        --        --
router violations              --        --        0         0         0
============================== ========= ========= ========= ========= =========

From the tree on, the flow leaves the slot-metric outputs out of repair, and
its tree and global-route figures leave them out. The reports after routing
keep their setup, and every setup miss there is at ``sm_data`` and
``sm_valid`` (-0.851 ns, both corners in one session), which sign-off, one
corner at a time, reads as -0.190 ns. The driver round buffered 39 nets. The
block's GDS, filled from its own routing, reads 35.8% to 42.0% on Metal1 to
Metal5, with 800 um windows from 30.8% to 45.2%.

``route-6a`` reached the same stages with 0 overflow and 0 router
violations. Its sign-off run (not recorded) failed on setup at the event
ports (-0.432 ns, ``ev0_data[5]``), where shift's hold repair had put two of
nine delay cells on the net that the capture registers shared with chain 5's
first flop: every mode's hold at those registers kept 0.9 ns or more at
fast, and the chain's first flop 0.071 ns. ``route-6`` gives each scan input
its own buffer, and its event ports meet setup. ``route-6a`` also failed
recovery in func and bist (-0.275 ns, ``rst_n`` to a FIFO reset
synchronizer), which ``route-6`` meets.
