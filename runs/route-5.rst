Route 5: closure pass on the new outline
========================================

``make -j3 signoff`` in a fresh clone with an empty ``build/``, on the 209-row
outline (790.0 um) and the RTL of ``rtl-reset``. Back-end stages run at 8
threads. The run went through to the core's GDS and views at commit 131d76a
(synthesis, placement and the tree at c54e077; the last ECO round and the
chip's views came in 131d76a and d10167f, which no earlier stage reads, so a
clean checkout of 131d76a repeats every stage). At the chip the make was
stopped, and ``make chip-final``, the core's sign-off and its release run
were started by hand side by side, so that the slow runs overlap. The
sign-off reports are ``signoff-core-4`` and ``signoff-chip-3``.

What changed against ``route-4``
--------------------------------

- Each ECO session routes its own changes incrementally and legalizes only
  new and resized cells, and the ECO route removes every wire and routes
  again inside the kept guides. ``route-4`` had routed the whole block again
  from a new global route and lost the repair.
- Two ECO rounds repair func and then hold in bist, shift and capture, with
  ``repair_design`` in every mode, and a third round first puts a
  ``sg13g2_buf_8`` beside the driver of every net still over the slew or
  capacitance limit.
- ``sg13g2_buf_1`` is not used by repair. Every output has a buffer of its
  own. The macros' read-data registers stand at their pins (floorplan check:
  within 40 um). No scan chain ends on a falling-edge flop.
- The slot-metric lag of ``window-1``, and the block's GDS filled from its own
  routing.

Stages
------

============================== ========= ========= ========= =========
figure (flow's own timing)     tree      global    detailed  last ECO
============================== ========= ========= ========= =========
setup, slow (ns)               -0.457    -0.513    -4.632    -0.458
setup TNS, slow (ns)           -4.36     -3.98     -66.94    -3.57
hold, slow (ns)                +0.028    -0.752    -1.713    +0.041
hold, fast (ns)                -0.005    -0.400    -0.841    +0.022
overflow                       --        0         --        --
router violations              --        --        0         0
============================== ========= ========= ========= =========

The flow times func with both corners in one session, so its slot-metric
figure (``sm_valid``, -0.46 ns throughout) is not sign-off's. The ECO rounds
read, after routing:

.. code-block:: text

   # eco/round1/timing.txt          setup_wns_slow_ns -1.111   hold_wns_fast_ns -0.220
   # eco/timing.txt (round 2)       setup_wns_slow_ns -0.981   hold_wns_fast_ns  0.028
   # eco/drivers/drivers.log        eco_drivers: 18 nets buffered at their drivers
   # eco/drivers/timing.txt         setup_wns_slow_ns -0.458   hold_wns_fast_ns  0.022

Cause of the detailed route's -4.6 ns
-------------------------------------

The worst path after detailed routing ran from ``u_port0/u_capture`` into
``u_port0/u_stamp`` through two nets whose drivers stand east of ``u_cal0``
and whose loads stand west of it, 360 um apart in the same row. The macro
blocks Metal1 to Metal4, so both nets were routed around its top, with
guides up to 460 um above the pins, and carried 0.28 and 0.29 pF with 4.2 ns
of slew. The gated clock nets of some port-1 FIFO entries crossed
``u_cal1`` the same way (0.35 pF). The ECO's ``repair_timing`` only resized
cells there: the resizer does not buffer a net that carries extracted
parasitics. The third ECO round buffers such nets at their drivers, which
took the worst slew from 2.1 ns over the limit to 0.1 ns over.

The cause itself, logic of one port split across its table macro by the
placer, is not mended in this run.

Sign-off and the three analyses
-------------------------------

``signoff-core-5`` reads setup -0.379 ns at the event ports, hold +0.004 ns
on registers and -0.036 ns at the slot-metric outputs (fast), against
-1.385 ns, -0.119 ns and -0.678 ns in ``signoff-core-3``. The slot-metric
window is now the same path in all three analyses, the hold of a byte
launched on the falling edge at fast:

======================== ================= ==================
analysis                 hold, fast (ns)   setup, slow (ns)
======================== ================= ==================
core alone (sign-off)    -0.036            met
chip with the core view  +0.020            +0.369
flat (both netlists)     -0.159            +0.347
======================== ================= ==================

Flat timing (``make flat-timing``) fails on 299 port comparisons that read
worse flat than a level alone, by up to 0.34 ns at the event ports, and on
the slot-metric outputs in shift and capture (-3.458 ns through the output
pads). Our other scripts pass on this database: floorplan, flow and scan
checks, scan shift through eight chains and BIST (10,251 cycles, the bad
case failing) on the final netlist, the four-state reset check, the pad map
and DC electromigration of both grids.

Not done in this run: a placement that keeps each event port's logic on one
side of its table macro, which the remaining setup and port-skew misses call
for.
