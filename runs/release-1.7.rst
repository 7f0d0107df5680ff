Release 1.7: a new layout of the mended RTL
===========================================

Release 1.7 lays out the RTL of ``rtl-window`` (the re-binner's bounded
window, resets into other clocks in step, table access refused in reset)
through the whole flow, both levels. Release 1.6's metal-only procedure is
no longer in the build.

Runs
----

``clean-12`` (trial). One ``make signoff`` of daaa879 in a clean clone with
an empty build folder, at the first version of the re-binner change.

- Clock-tree repair stopped on ``[ERROR DPL-0033] detailed placement checks
  failed`` with ``tbl0_rdata[7]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps
  tbl0_rdata[6]$_DFF_P_``. Repair had upsized three FIRM read-data registers
  in place. Fix (1ccce69): such registers are legalized with the rest and set
  FIRM again, as the ECO stages already did.
- The touch-up stopped on ``u_rebinner\/u_bin0\/u_macro is a
  RM_IHPSG13_2P_256x16_c2_bm_bist, which has no size in its name``. The
  macro's ``A_DOUT[3]`` read 0.07 pF against its 0.06 pF limit. Fix
  (25e1dc3): a macro output pin over its limit gets a buffer at the pin, as
  a cell without a larger size already did. On this trial's database: 3
  drivers resized, 2 nets buffered, the macro's buffer 37 um from its pin.
- The re-binner's first version counted one record too few at an overrun
  that met a drain (``rtl-window``), so the trial was stopped there.

``signoff-clean-13``. One ``make signoff HANDOFF_RUN=clean-13`` in a clean
clone of f8965f8 with an empty build folder, started at 13:52. At 15:59,
before the touch-up stage, the clone was pulled to 25e1dc3, whose only flow
change is the touch-up's macro buffer, and the run went on from its stamps.
The hand-off manifest names 25e1dc3 with no uncommitted change and run
clean-13. The views were written at 18:06 and sign-off of the block started
then.

Block flow of ``signoff-clean-13``
----------------------------------

Setup at slow and hold at fast in each stage's own analysis (ns). The
setup figure from the electrical round on is the slot-metric outputs
against ``func.sdc``, which the window stage trims and sign-off judges with
the chip's budgets.

=================== ========== ==========
stage               setup      hold
=================== ========== ==========
placement           0.000      --
clock tree          -0.011     0.016
global route        -0.187     -0.014
detailed route      -2.877     -0.098
ECO round 1         -0.956     -0.054
ECO round 2         -0.983     0.021
drivers             -0.970     0.021
electrical          -0.784     -0.002
touch-up            -0.786     -0.008
window              -0.575     -0.001
setup and spares    -0.558     0.032
=================== ========== ==========

- Synthesis: 30,338 logic cells, 7,796 registers, 52.2% starting
  utilization in the specification's 2720 x 790.0 um block.
- Global route: 0 overflow, 4,071,110 um. Every detailed route: 0
  violations.
- Touch-up: 3 drivers resized, 6 nets buffered, one of them ``u_bin0``'s
  ``A_DOUT[1]``. Window stage: 8 byte gates replaced, ``sm_valid`` gated, 2
  line cells trimmed. Spares: 62 clusters, 1,116 cells.
- Scan: 8 chains of 958 flops, 7 lockup latches.

Own scripts
-----------

.. code-block:: text

   PADMAP PASS: 64 pads match tests/cases/board_pinout.txt
   check_scan: 7664 scan flops, chains 958 to 958 flops, 7 lockups
   PASS scan_shift 8 chains
   PASS bist_gate 10251 cycles
   XRESET PASS good
   FLAT FAIL func slow flat setup: worst slack -0.077 ns        (fill's upper bound)
   FLAT FAIL func slow flat setup: worst slack -0.089 ns        (fill on the late side alone)
   FLAT FAIL func slow flat setup: worst slack -0.065 ns        (no fill)
   FILL MATCH PASS core: 346941 database rectangles on 5 layers equal the GDS's fill
   FILL MATCH PASS chip: 490341 database rectangles on 5 layers equal the GDS's fill

The flat summaries are in ``runs/release-1.7-flat.txt``. Flat timing misses on one bit only, ``sm_data[6]``'s setup at the chip's
pins at slow. It misses without fill as well, so the cause lies in this
layout's launch path of that bit, not in the fill. Every other figure
passes:

==================================== ============ ============ ============
flat figure (ns)                     no fill      fill bound   one-sided
==================================== ============ ============ ============
``sm_data[6]`` setup at slow         -0.065       -0.077       -0.089
next slot-metric setup at slow       +0.042       +0.030       +0.018
slot-metric hold at fast             +0.028       +0.030       +0.023
flip-flop setup at slow, ``func``    +0.188       +0.114       +0.085
hold at fast, ``shift``              +0.032       +0.029       +0.016
==================================== ============ ============ ============

A timing session on the block's final database with its fill extraction at
slow (``func.sdc``, a probe outside the flow) shows where bit 6 loses
0.105 ns against bit 7 on the same launch through the lag line:

.. code-block:: text

                                  cap (pF)  delay   cap (pF)  delay
                                  bit 6             bit 7
   u_ddr_out/u_data_mux (mux2_2)  0.025     0.336   0.018     0.317
   sm_byte_gate (or4_2)           0.018     0.474   0.007     0.427
   scan_out_mux (mux2_2)          0.017     0.303   0.015     0.286
   port_drive (buf_8)             0.089     0.195   0.077     0.184
   port_buffer (buf_8)            0.195     0.229   0.157     0.202
   wire to the pin                          0.054             0.069
   slack at slow                  -0.570            -0.465

The byte gate's and the port buffer's output wires of bit 6 are the longer
ones. In the same probe, ``sg13g2_buf_16`` in place of bit 6's port drive
and port buffer, on the same wires, gains 0.044 ns (-0.570 to -0.526 ns).
That is short of the 0.089 ns that the one-sided flat analysis needs, so the
ECO must also take the byte gate (``sg13g2_or4_2``, the largest OR4 of the
kit) nearer its load or buffer its output wire.

The item stands in ``signoff/pending`` (``flat-timing``). The next step is a
scripted ECO on the routed block that speeds ``sm_data[6]``'s launch, its
port buffer or the byte gate ahead of it, then the views, the chip and
sign-off again. It was made in run ``launch-1`` (below).

``fill-timing`` was tried again on this block: ``signoff run --only
parasitics`` of the database with its 346,941 fill rectangles and of the
routed database without them gave the same SPEF, line for line. The row
stays.

Sign-off
--------

Sign-off of ``pcr_core`` with ``--record`` started at 18:06 in the clone.
It was stopped at 19:00, before its gatesim on the final netlist had ended,
so that CI of the latest commit had the machine. It gave no verdict. Its
timing check had written its reports by then. They
read 0.000 ns of setup at the lockup latches, as every release did, the
slot-metric outputs at slow +0.003 ns (``sm_data[6]``) and +0.110 ns
(``sm_data[7]``), and hold at fast +0.054 ns.

An early run of the chip's sign-off without ``--record``
(``build/signoff/chip_early``), started beside it, gives:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 23 s
         fail output_setup/func/slow_1p08V_125C: -0.016986 ns (at least 0), u_core/sm_data[6] to sm_data[6];
         1 of 14 endpoints miss, by 0.01699 ns in all
   ERROR lvs          25 of 26 items passed, 187 s
         error inside/pcr_core: nothing shows that this macro is clean

The LVS error is that of any chip run before the block's sign-off has
ended. Every other check that had ended passed: size, structure, equiv,
rtl, crossings (12 of 12), antenna, placement, parasitics, grid, clocks,
constrained, corners, sdc, electrical, exceptions, macros, design and
routing. The slot-metric miss is the same bit as the flat miss, by less,
since the chip's sign-off times the block by its Liberty views. It stands in
``signoff/pending`` with the flat item. Release 1.7 is not signed off.

Launch stage: run ``launch-1``
------------------------------

A last ECO stage, ``flow/eco_launch.tcl`` with ``flow/launch_route.tcl``
(0312d86, 745ac63), mends ``sm_data[6]``'s launch. The byte's test-mode gate
(``sm_byte_gate_6``), scan-out mux and port drive join the ``metric_tx``
placement group and move straight down into its region, from the DDR mux
onwards towards the port buffer; the legalizer settles them in the region's
top row at y = 230.58 um, 3.8 to 49.1 um below where they stood. No other cell
moves. Only the six nets of those cells lose their wires, and only they are
routed again, inside the new guides of the incremental global route.

Probes on ``signoff-clean-13``'s setup stage, timed with ``func.sdc`` on
each probe's extraction (ns; setup at slow, hold at fast):

=============================================== ========= ========= ==================== ====================
bit 6's cells, route                            setup     hold      other bytes, setup   other bytes, hold
=============================================== ========= ========= ==================== ====================
as in ``signoff-clean-13``                      -0.558    -0.802    -0.390 to -0.453     -0.824 to -0.870
beside the DDR mux, block routed again          -0.386    -0.883    -0.407 to -0.477     -0.846 to -0.895
gate and scan mux there, block routed again     -0.443    -0.863    -0.406 to -0.472     -0.847 to -0.895
region's top row, block routed again            -0.417    -0.870    -0.400 to -0.470     -0.845 to -0.894
region's top row, changed nets alone            -0.408    -0.847    -0.391 to -0.452     -0.825 to -0.871
=============================================== ========= ========= ==================== ====================

The block-level hold figures are relative only: with both corners loaded,
the generated ``sm_clk``'s latency is taken at slow for both. The top-row
placement puts bit 6 inside the other bytes' spread at both corners, where
the place beside the mux would make it the fastest byte and take its hold
next to the worst. Routing the whole block again, as the earlier stages do,
gave the same three moves new neighbours on unchanged nets: a BIST address
net ran beside ``sm_refclk``'s input wire (60.5 to 74.3 fF, all of it
coupling) and another beside the lag line's trim cell, and every other byte
lost 0.013 to 0.044 ns of setup. The first ``launch-1`` build used that
whole route and was stopped at its chip GDS; ``flow/launch_route.tcl``
routes only the nets that lost their wires, and the other bytes stay within
0.002 ns of ``signoff-clean-13``. On placement estimates ``sg13g2_buf_16``
for the port drive and port buffer was 0.013 ns slower than ``buf_8`` with
the cells beside the mux, so the buffers stay.

``flow/launch_route.tcl`` repeats the extraction and timing report of
``flow/eco_route.tcl`` (and of ``flow/patch_route.tcl``) line for line. A
shared file would change ``flow/eco_route.tcl``, which every ECO stage's
stamp lists, and rebuild the block from its first ECO round, so the copy
stays for this release.

``launch-1`` is ``make signoff HANDOFF_RUN=launch-1`` in
``signoff-clean-13``'s clone, pulled to 745ac63 at 23:03. Stages before the
launch stage were up to date by their stamps. The hand-off manifest names
745ac63 with no uncommitted change and run launch-1.

- Launch stage: 3 cells moved; 6 nets routed (0 violations), one antenna
  violation on ``test_mode`` repaired with 3 diodes and routed again (0
  violations, 0 antenna nets). The stage's own report in ``func.sdc``:
  setup at slow -0.452 ns (``sm_data[7]``, judged by sign-off against the
  chip's budgets), hold at fast +0.032 ns, as before the stage.
- Block GDS, fill and views: 347,114 fill rectangles on Metal1 to Metal5.
- Chip: routed, fill, seal ring and views as before.

Flat timing of ``launch-1`` (``runs/release-1.7-launch-flat.txt``),
``make flat-timing`` and ``make flat-timing-nofill`` in a second clone of
745ac63 whose build folder links to the launch-1 layouts:

.. code-block:: text

   FLAT PASS                      (fill's upper bound)
   FLAT PASS                      (fill on the late side alone)
   FLAT EVIDENCE PASS
   FLAT EVIDENCE PASS
   FLAT PASS                      (no fill)

==================================== ============ ============ ============
flat figure (ns)                     no fill      fill bound   one-sided
==================================== ============ ============ ============
``sm_data[6]`` setup at slow         +0.077       +0.065       +0.053
slot-metric setup at slow            +0.043       +0.031       +0.019
slot-metric hold at fast             +0.028       +0.030       +0.022
``sm_data[6]`` hold at fast          +0.061       +0.063       +0.056
flip-flop setup at slow, ``func``    +0.188       +0.114       +0.085
hold at fast, ``shift``              +0.032       +0.029       +0.016
==================================== ============ ============ ============

``sm_data[6]`` gained 0.142 ns of setup at slow with fill on one side
(-0.089 to +0.053 ns). The slot-metric setup now binds at ``sm_data[7]``
(+0.019 ns one-sided, +0.018 ns in ``signoff-clean-13``), and hold at
``sm_data[0]`` (+0.022 ns; +0.023 ns before).

``fill-timing`` tried again on this block: ``signoff run --only
parasitics`` of ``pcr_core.odb`` with its 347,114 fill rectangles and of
``pcr_core_routed.odb`` without them gave SPEF files equal line for line
but their date at all three corners. The row stays.

Own scripts of ``launch-1``, in the clone:

.. code-block:: text

   PADMAP PASS: 64 pads match tests/cases/board_pinout.txt
   check_scan: PASS
   PASS scan_shift 8 chains
   PASS bist_gate 10251 cycles
   XRESET PASS good
   FILL MATCH PASS core: 347114 database rectangles on 5 layers equal the GDS's fill
   FILL MATCH PASS chip: 490341 database rectangles on 5 layers equal the GDS's fill
   EM PASS pcr_core
   EM PASS pcr_chip
   check_spares: PASS pcr_core
   check_spares: PASS pcr_chip

In ``make signoff`` itself ``make spares`` failed after both levels had
passed: its bad case ``tests/cases/spare_used_unlisted.tcl`` named nets of
release 1.6's netlist and stopped on ``ODB-0440`` (``_08678_`` is no net of
this one). With the case finding its nets by structure (95c873a), ``make
spares`` in the clone passes both levels and fails all three bad cases for
their reasons. ``check_spares`` on the block: 62 clusters, 806 unused
spares, 310 tie cells, widest cluster 162.6 um, three port buffers over
150 um from a cluster's centre (farthest 177.4 um, within their 180 um).

Sign-off of ``launch-1``
------------------------

``make signoff`` started the block's sign-off with ``--record``
(``build/signoff/pcr_core``) at 23:43, beside our own scripts. Its
``--release`` run (``build/signoff/pcr_core_release``) was started by hand
at 00:47, and a run of the block's kit DRC and LVS alone
(``build/signoff/core_decks``, ``--only drc,lvs``) at 01:21, so that the
chip's LVS can find the block clean before the block's whole run has ended.
The block's runs spend most of their time compiling the bench for the
final netlist and for the mutants (about 30 minutes a compile) and in the
kit's DRC. Checks that had ended by 02:30:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed, 2160 s          (--release run)
   PASS  lvs          11 of 11 items passed, 793 s         (core_decks)

The block's ``--record`` run ended at 03:12:

.. code-block:: text

   FAIL  slack        83 of 84 items passed, 10764 s
         fail setup/bist/slow_1p08V_125C: -0.055745 ns (at least 0), bist_sampled$_DFFE_PN_/Q
         to u_metric_tx/clk_enable_q$_DFF_N_/D; 1 of 16232 endpoints miss, by 0.05575 ns in all
   PASS  gatesim      24 of 24 items passed
   PASS  bench        19 of 19 items passed
   PASS  mutants      2 of 2 items passed            (8 survivors, doc/verification.rst)
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF FAIL pcr_core (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

   setup_slack_ns=-0.055745 hold_slack_ns=0.054197 power_mw=31.645 cell_area_um2=9.8453e+05

In ``bist`` the slot-metric clock is ``clk_core``, so the path from the
rising-edge ``bist_sampled`` to the falling-edge ``clk_enable_q`` has half a
period. ``bist_sampled`` drives 178 fF (1.12 ns edge), and two
``sg13g2_buf_2`` fanout buffers drive 188 and 331 fF (0.60 and 1.05 ns).
The flow's setup repair after routing works in ``func`` alone, so nothing
sized this path. It was there before the launch stage: the block level of
our flat script reads it at -0.229 ns in ``signoff-clean-13`` and -0.232 ns
in ``launch-1``, where the chip passes it flat. ``signoff-clean-13``'s own
block sign-off was stopped before its slack verdict. The miss stands in
``signoff/pending``; the next step is setup sizing in ``bist`` in the last
ECO stage. The bench, its runs on the final netlist (gatesim 24 of 24,
which hold the new parts of ``lockloss``, ``spi_table`` and ``resets``),
crossings and every other check pass.

``make signoff``'s own chip run was stopped, since the chip's ``--record``
run (``build/signoff/pcr_chip_rec``) had started at 02:59, once
``core_decks`` had passed the block's DRC and LVS. Its checks that had
ended by 03:17 pass, among them slack (48 of 48, the slot-metric setup at
the pins included), electrical, routing, crossings (12 of 12) and power.
Its verdict and the ``--release`` runs had not come when this was written.

Test-mode setup stage: run ``modes-1``
--------------------------------------

The flow's setup repair after routing (``flow/eco_setup.tcl``) times
``func`` alone, so the half-cycle ``bist`` path that failed ``launch-1``'s
block sign-off was never sized. A new last ECO stage
(``flow/eco_mode_setup.tcl``, ``build/pcr_core/eco/modes``) times
``bist``, ``shift`` and ``capture`` at slow on the routed block's
extraction, one session each with the slow corner alone, as sign-off does.
Each driver on a path within 0.1 ns of a miss whose output edge is over
0.35 ns takes the next size of its function. Registers keep their size,
since a resized one would take its clock net's wires with it, and latch
checks are left out, since a lockup that borrows reads 0 slack. The nets of
the resized cells lose their wires, and ``flow/launch_route.tcl`` routes
them alone. The stage then times the routed block in each mode again
(``CHECK=1``) and fails on a miss. That check fails on ``launch-1``'s block
(``mode bist misses setup by 0.141 ns after routing``).

.. code-block:: text

   mode bist, slow corner: worst setup slack before -0.141 ns
   round 1: _58361_      sg13g2_nor2_1 -> sg13g2_nor2_2 (edge 1.005 ns, endpoint u_metric_tx/clk_enable_q$_DFF_N_/D)
   round 1: fanout31202  sg13g2_buf_2 -> sg13g2_buf_4 (edge 1.075 ns, endpoint u_metric_tx/clk_enable_q$_DFF_N_/D)
   round 1: fanout28229  sg13g2_buf_2 -> sg13g2_buf_4 (edge 0.613 ns, endpoint u_metric_tx/clk_enable_q$_DFF_N_/D)
   round 1: 3 cells resized, worst setup slack 0.188 ns on the old wires
   eco_mode_setup: mode shift, 0 cells resized, 0 nets to route again
   eco_mode_setup: mode capture, 0 cells resized, 0 nets to route again
   launch_route: 5 nets to route: _00646_ net28228 bist_sampled net24046 net31201
   eco_mode_setup: mode bist routed, worst setup slack 0.188 ns
   eco_mode_setup: mode shift routed, worst setup slack 2.134 ns
   eco_mode_setup: mode capture routed, worst setup slack 2.134 ns

The legalizer moved one buffer by 6.2 um. The route ended with 0
violations and no antenna violation, so no diode was added. In ``func``
the stage's report is that of the launch stage within 0.001 ns (setup at
slow -0.453 ns at ``sm_data[7]``, judged against the chip's budgets, hold
at fast +0.032 ns), and its slew, capacitance and fanout report is the
same. Probed at fast in all four modes with ``func``'s hold false paths at
the slot-metric pins, the paths through the three cells keep at least
0.55 ns of hold, and the worst hold of ``shift`` and ``capture`` moved from
+0.029 to +0.028 ns.

``modes-1`` is ``make signoff HANDOFF_RUN=modes-1`` in
``signoff-clean-13``'s clone, pulled to f56856d at 07:21, from the new
stage on. It was pulled to 59126d5 (``signoff/pending`` alone) before its
hand-off, whose manifest names 59126d5 with no uncommitted change and run
modes-1. The block's abstract did not change, so the chip's route was up to
date by its stamps, and only the chip's final stage (GDS, fill, extraction
and views) ran again with the new block.

Flat timing of ``modes-1`` (``runs/release-1.7-modes-flat.txt``) passes
all three analyses. Against ``launch-1`` (ns, fill on one side):

==================================== ============ ============
flat figure, one-sided (ns)          launch-1     modes-1
==================================== ============ ============
``sm_data[6]`` setup at slow         +0.053       +0.052
slot-metric setup at slow            +0.019       +0.018
slot-metric hold at fast             +0.022       +0.022
flip-flop setup at slow, ``func``    +0.085       +0.085
flip-flop setup at slow, ``bist``,   -0.249       +0.085
block level
hold at fast, ``shift``              +0.016       +0.016
==================================== ============ ============

Without fill the slot-metric setup is +0.042 ns and with the fill's upper
bound +0.030 ns. ``fill-timing`` tried again on this block: ``signoff run
--only parasitics`` of ``pcr_core.odb`` with its 346,822 fill rectangles and
of ``pcr_core_routed.odb`` without them gave SPEF files equal line for line
but their date at all three corners. The row stays.

Sign-off of ``modes-1``
-----------------------

``make signoff`` started the block's sign-off with ``--record``
(``build/signoff/pcr_core``) at 07:55, beside our own scripts, and a run of
the block's kit DRC and LVS alone (``build/signoff/core_decks``) at 07:49.
That run passed at 08:18 (DRC 1731 s, LVS 746 s), and the chip's sign-off
with ``--record`` (``build/signoff/pcr_chip_rec``) was started by hand at 08:48,
so that its LVS finds the block clean. The block's ``--release`` run
(``build/signoff/pcr_core_release``) started at 08:49. ``make signoff``'s
own chip run, which would have repeated the chip's, was stopped when the
block's run ended.

The block's ``--record`` run ended at 11:01:

.. code-block:: text

   PASS  crossings    27 of 27 items passed, 2805 s
   PASS  equiv        6 of 6 items passed, 4196 s
   PASS  lvs          11 of 11 items passed, 4482 s
   PASS  bench        19 of 19 items passed, 9045 s
   PASS  slack        84 of 84 items passed, 9412 s
   PASS  gatesim      24 of 24 items passed, 10091 s
   PASS  mutants      2 of 2 items passed, 10692 s
   PASS  drc          3 of 3 items passed, 11159 s
   SIGNOFF PASS pcr_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   power_mw=31.644 setup_slack_ns=0 hold_slack_ns=0.054198 cell_area_um2=9.8454e+05

The ``bist`` path that failed ``launch-1`` passes, and slack passes all 84
items. The mutant draw is ``launch-1``'s, with the same eight survivors;
each of the four with no bench test fails a unit test (verification
notes).

The bench of this sign-off is that of 59126d5. The ``restart`` and ``idle``
parts of ``lockloss`` came after it (e8b2058). ``signoff run --only
gatesim`` of e8b2058 on ``modes-1``'s final netlist, in a second clone whose
build folder links to ``modes-1``'s, passed 24 of 24 in 3812 s. ``make
ci`` on a clean clone of e8b2058 (empty ``HOME``, 100 min 38 s beside the
sign-off runs) passed, with ``pcr_chip``'s design, bench (19 of 19),
coverage and mutant checks on the RTL. Its draw left the four survivors
that it left before the new parts: two in the re-binner's overrun logic
(``rebinner.sv:140`` and ``:192``), ``u_read_sync.stage2_q`` never reset
and ``u_cal0.table_busy`` stuck at 0.

The block's ``--release`` run ended at 11:48 with ``SIGNOFF PASS pcr_core:
29 passed`` (antenna 1 of 1, slack 84 of 84, mutants with the same
survivors, the same figures).

The chip's ``--record`` run ended at 11:35 with ``SIGNOFF FAIL pcr_chip:
28 passed; failed: levels``. Every check of its own passed (slack 48 of 48,
LVS 25 of 25 with the block clean, DRC 3 of 3 in 9991 s, bench 19 of 19,
gatesim 24 of 24, mutants, electrical, power 38.43 mW, IR), but ``levels``
took the block's DRC and LVS run as the block's run:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
         fail pcr_core: build/signoff/core_decks/report.json says PARTIAL

It chose the run that stood under ``build/signoff`` for the block's GDS
when the chip's run started, before the block's whole run had passed. The
partial runs (``core_decks`` and the electromigration runs' ``--only ir``
folders) were moved out of ``build/signoff``, and the chip's ``--record``
(``build/signoff/pcr_chip_rec2``) and ``--release``
(``build/signoff/pcr_chip_release``) runs started again at 11:48, with the
block's ``--record`` and ``--release`` runs both passed.

Both chip runs passed. The ``--record`` run ended at 13:15 and the
``--release`` run at 13:19:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  lvs          25 of 25 items passed
   PASS  drc          3 of 3 items passed, 4935 s
   PASS  gatesim      24 of 24 items passed, 4979 s
   PASS  mutants      2 of 2 items passed, 5247 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pcr_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS pcr_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults    (--release)

   power_mw=38.43 setup_slack_ns=0.087946 hold_slack_ns=0.12929

The chip's draw left the four survivors of its CI draw (two in the
re-binner's overrun logic, ``u_read_sync.stage2_q`` never reset and
``u_cal0.table_busy`` stuck at 0). ``runs/signoff.csv`` is the clone's after
the block's and the chip's ``--record`` runs; the chip's rows equal those of
its first run.

Figures of ``modes-1``
----------------------

The lines below are those that the README's table of targets cites. They
come from ``make signoff HANDOFF_RUN=modes-1``'s log in the clone and from
the report of each level's passed ``--record`` run
(``build/signoff/pcr_core`` and ``build/signoff/pcr_chip_rec2``).

Own scripts, in the order ``make signoff`` ran them:

.. code-block:: text

   commit 59126d57754401dfe9c25c026391fd54f22ce5d4
   run modes-1
   PADMAP PASS: 64 pads match tests/cases/board_pinout.txt
   PADMAP FAIL: 2 differences from tests/cases/board_pinout_swapped.txt      (bad case, must fail)
   check_scan: 7664 scan flops, chains 958 to 958 flops, 7 lockups           (final database)
   check_scan: PASS
   PASS scan_shift 8 chains                                                  (final netlist)
   PASS bist_gate 10251 cycles                                               (final netlist)
   XRESET PASS bist_mode=0: no control output unknown for 5000 ns after rst_n rose
   XRESET PASS bist_mode=1: no control output unknown for 5000 ns after rst_n rose
   XRESET PASS good
   FLAT PASS                                                                 (fill's upper bound)
   FLAT PASS                                                                 (fill on the late side alone)
   FLAT EVIDENCE PASS
   FLAT EVIDENCE PASS
   FLAT FAIL build/checks/flat_flop_bad/flat_func_slow.txt: no flop setup    (bad case, must fail)
   FLAT PASS                                                                 (no fill)
   FILL MATCH PASS core: 346822 database rectangles on 5 layers equal the GDS's fill
   FILL MATCH PASS chip: 490341 database rectangles on 5 layers equal the GDS's fill
   EM PASS pcr_core                       (worst Metal1 at 0.2053 of its limit, vias 0.0230)
   EM PASS pcr_chip                       (worst TopMetal2 at 0.0843 of its limit)
   coverage: 45503 logic cells, farthest 177.4 um (port_buffer_bist_pass24025), 3 over 150 um
     (port buffers may reach 180), widest cluster 162.6 um
   farthest from an unused nor2: 163.4 um ... farthest from an unused sdfrbp: 183.1 um
   clusters 62, spare cells 806 unused and 0 used, tie cells 310, logic cells 45503
   check_spares: PASS pcr_core
   clusters 6, spare cells 78 unused and 0 used, tie cells 30, logic cells 200
   check_spares: PASS pcr_chip
   SPARES FAIL spare_c05r1: cluster missing                                  (bad cases, must fail)
   SPARES FAIL spare_c02r2_nand2_0/B: input floating
   SPARES FAIL spare_c11r2b_nor2_1: used but not listed (A from _31052_/Y, B from _31054_/Y, Y drives eco_case_d)
   check_flow: clean (build/pcr_core/place/placed.odb, constraints/pcr_core/func.sdc)   (and bist, shift, capture)
   starting utilization 52.3%, placed 61.5%, height 790.02 um, 1 open regions
   check_floorplan: clean (build/pcr_core/place/placed.odb)
   check_scan: 7664 scan flops, chains 958 to 958 flops, 7 lockups           (placed database)

The block's fill density, from its fill step in the same run:

.. code-block:: text

   density Metal1 39.7%, windows 39.3% to 40.2%
   density Metal2 42.0%, windows 39.6% to 43.8%
   density Metal3 37.0%, windows 33.9% to 40.4%
   density Metal4 37.9%, windows 36.2% to 39.2%
   density Metal5 35.3%, windows 30.5% to 37.7%

The block's routing: its global route (built by ``signoff-clean-13``'s
stage in the same build folder) and the test-mode setup stage's route:

.. code-block:: text

   Total          1162206        419264           36.07%             0 /  0 /  0     (global route, overflow)
   [INFO DRT-0199]   Number of violations = 0.                                     (test-mode setup stage)
   [INFO ANT-0002] Found 0 net violations.

Sign-off of ``pcr_core`` (``--record``), items and figures cited:

.. code-block:: text

   size        cells: 30336 cells (at most 93000), buffers and ties aside; 62000 planned
               figures: logic_cells 30336, registers 7796
   bench       figures: bench_event_rate_mevents_s 100.0, bench_bist_cycles 10251
   goals       die_area_um2: 2.1489e+06 (at most 2.1495e+06)
               figures: die 2720.0 x 790.02 um, 2148854.4 um2, utilisation_pct 69.3
   slack       setup/func/slow_1p08V_125C: 0 ns (at least 0), u_port0/u_capture/low_byte_q[7]$_DFF_N_/Q to scan_lockup_0_0/D
               output_setup/func/slow_1p08V_125C: 0.11046 ns (at least 0), sm_refclk to sm_data[7]
               hold/func/slow_1p08V_125C: 0.15257 ns (at least 0)
               hold/func/typ_1p20V_25C: 0.097031 ns (at least 0)
               hold/func/fast_1p32V_m40C: 0.054198 ns (at least 0), u_port0/u_fifo/g_entry[16].data_q[6]$_DFF_P_/Q
                 to u_port0/u_fifo/g_entry[17].data_q[6]$_DFF_P_/SCD
               output_hold/func/fast_1p32V_m40C: 0.055574 ns (at least 0), sm_refclk to sm_valid
               84 of 84 items passed (every mode: func, bist, shift, capture; every corner)
   clocks      slew/func/typ_1p20V_25C: 125.52 ps (at most 150); 0 of 7803 pins over
               port_skew/func/slow_1p08V_125C/ev0_clk: 0.36656 ns (at most 0.6)
               port_skew/func/slow_1p08V_125C/ev1_clk: 0.33017 ns (at most 0.6)
               port_skew/shift/slow_1p08V_125C/clk_core: 0.78724 ns (at most 1.2)
   electrical  slew/func/slow_1p08V_125C: 0 pins over; worst sm_data[6] 0.1925 ns (at most 0.2)
               capacitance/func/slow_1p08V_125C: 0 pins over; worst _45946_/Y 298.4 fF (at most 300)
               fanout/func/slow_1p08V_125C: 0 pins over; worst fanout31202/X 8 (at most 8)
               37 of 37 items passed
   routing     opens: 0 of 45581 signal nets open; rules: 0 violations; shorts: 0 shorts
   antenna     nets: 0 nets break an antenna rule
   ir          drop/VDD: 0.077167 % (at most 2), 0.926 mV
               drop/VSS: 0.07225 % (at most 2), 0.867 mV
   drc         deck: ran 862 KLayout rules; 0 markers (drc_violations 0)
   lvs         top/pcr_core: compared 105880 instances, 46998 nets and 47 ports; 11 of 11 items passed
   power       total: 31.64 mW on the run test=workload, mode func, corner typ_1p20V_25C

Sign-off of ``pcr_chip`` (``--record``, ``build/signoff/pcr_chip_rec2``):

.. code-block:: text

   goals       bench_event_rate_mevents_s: 100 (at least 100)
               bench_bist_cycles: 10251 (at most 12000)
               die_area_um2: 5.1975e+06 (at most 5.198e+06); die 3442.0 x 1510.02 um
   slack       output_setup/func/slow_1p08V_125C: 0.087946 ns (at least 0), u_core/sm_data[7] to sm_data[7]
               hold/func/slow_1p08V_125C: 0.46164 ns; hold/func/typ_1p20V_25C: 0.33043 ns
               hold/func/fast_1p32V_m40C: 0.32338 ns (at least 0), ev1_data[5] to u_core/ev1_data[5]
               output_hold/func/fast_1p32V_m40C: 0.12929 ns (at least 0), u_core/sm_valid to sm_valid
               48 of 48 items passed
   electrical  37 of 37 items passed (0 pins over in every mode and corner)
   routing     opens: 0 of 121 signal nets open; rules: 0 violations
   ir          drop/VDD: 0.63967 % (at most 1), 7.68 mV
               drop/VSS: 0.19533 % (at most 1), 2.34 mV
   drc         deck: ran 863 KLayout rules, density; 0 markers
               note: black boxes, not checked inside: pcr_core (passed in build/signoff/pcr_core/report.json)
               note: not counted: 807 markers inside black boxes, where a bond pad meets its I/O cell
   lvs         top/pcr_chip: compared 354 instances, 215 nets and 48 ports; 25 of 25 items passed
   power       total: 38.43 mW on the run test=workload, mode func, corner typ_1p20V_25C

``fill-timing`` was tried once more on ``modes-1``'s block:
``signoff run --only parasitics`` (still 1.6d) of ``pcr_core.odb`` with its 346,822 fill rectangles and of
``pcr_core_routed.odb`` without them, each in its own folder, gave SPEF files
of 2,058,443 lines that are equal but for their date at all three corners.
The row stays.
