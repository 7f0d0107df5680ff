Sign-off clean 1: one make signoff of b7eb234 in a clean clone
==============================================================

``make signoff HANDOFF_RUN=release-1.2`` in a fresh clone of commit b7eb234
(the flow and records of ``route-8``) with its own empty build folder, on
this machine, beside the ``route-9`` runs. It started at 06:07 on Dec 24, ended at 10:11, and
reached the views at 08:42 and the chip's GDS at 08:51, then ran the core's
sign-off, our own scripts and the hand-off. It was meant to repeat
``route-8`` from the committed files in one command. It did not.

Where it parted
---------------

Synthesis, floorplan, placement and the clock-tree stage's reports came out
as in ``route-8``, byte for byte (``place/paths.txt``, ``cts/*_after.txt``,
``cts/cts.log``). The tree stage's database did not. DEFs written from both
``cts_tree.odb`` files differ only in the names and places of the clock-wire
repeaters of ``flow/clock_wires.tcl``, because one net
(``clkbuf_capture_1_clock``) came 131st in the block's net order instead of
38th and its repeaters took other numbers. From there every stage differs:

================================= ============ ============
flow's own figure, slow setup     ``route-8``  clean run
================================= ============ ============
after the tree                    -0.082       -0.082
global route                      -0.153       -0.047
detailed route                    -1.054       -3.399
last ECO round                    -0.788       -1.601
driver round                      -0.782       -0.752
electrical round                  -0.675       -0.630
touch-up                          -0.621       -0.644
================================= ============ ============

The touch-up sized up no driver and buffered five nets, where ``route-8``'s
sized up eight and buffered two. Two more runs of the tree stage from the
same placed database in this session gave the clean run's order, so the
order is stable within a session but was not between the session of
``route-8`` and this one. The net has id 41255 in the clean run and 40173 in
``route-8``, so it was created into a different free slot. Reading
``flow/cts.tcl`` gave the cause, tested below: its tree pruning and
the search before it sort ODB object handles with ``lsort -unique``, and a
handle's string carries the object's memory address, so nets are destroyed
in address order and the nets created after them take other ids.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL pcr_core (not signed off): 26 passed; failed: slack, clocks
   fail hold/shift/slow_1p08V_125C: -0.021512 ns (at least 0), ev0_data[0] to
     u_port0/u_capture/high_byte_q[0]$_DFF_P_/D; 1 of 16076 endpoints miss
   fail port_skew/func/slow_1p08V_125C/ev0_clk: 0.77144 ns (at most 0.6),
     u_port0/u_capture/high_byte_q[7]$_DFF_P_/CLK at 2.87, mean 2.098

Both misses come from one net: ``clkdly_capture_0``, the delay cell ahead of
port 0's capture tree, drives 175 fF with a 1.11 ns edge (1.45 ns at slow),
where in ``route-8`` it drove 140 fF with a 0.73 ns edge. The capture
registers are then clocked late, which costs hold from the input in shift
and capture and widens ``ev0_clk``'s port skew.

The chip's sign-off then failed as well:

.. code-block:: text

   SIGNOFF FAIL pcr_chip (not signed off): 27 passed; failed: slack, levels
   fail output_setup/func/slow_1p08V_125C: -0.040599 ns (at least 0),
     u_core/sm_data[6] to sm_data[6]; 2 of 14 endpoints miss
   fail pcr_core: build/signoff/pcr_core/report.json says FAIL

Our own scripts of that commit passed the flow, floorplan and scan checks,
the pad map, scan shift through all eight chains and BIST (10,251 cycles) on
the final netlist, the four-state reset check and electromigration of both
grids. Its flat timing (the script of b7eb234, without the ``SCD`` exclusion
of ``route-9``) read setup -0.132 ns in ``func`` at slow and hold -0.067 ns
in ``shift`` at slow, and 360 comparisons failed. The whole run took 4 h
00 min of wall clock and at most 5.5 GB.

Fix
---

Running the tree stage twice from the same placed database, with 3,000 and
9,000 bytes of padding in the environment, gave clock-wire repeaters in two
more orders and DEFs of ``cts_tree.odb`` that differ in 632 lines. With
``flow/cts.tcl`` taking the nets and registers in name order, the same two
runs gave identical DEFs (0 lines differ), and that change is committed
with this record. The stages after the tree were not run with it, so the
committed flow now builds a database that differs from ``route-9`` from the
tree on and has not been signed off. One ``make signoff`` from a clean
checkout must follow. The delay cell ahead of each capture tree, which the
clean run left with a 1.11 ns edge, needs a driver that routing cannot
leave that slow.
