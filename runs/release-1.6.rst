Release 1.6
===========

Release 1.6 is the metal-only revision of release 1.5. ``STATUS`` bit 10
(``LOCK_LOST``) keeps a loss of symbol lock until a write to ``STATUS``
(second part of ``rtl-reset.rst``). Its two flip-flops and eight gates are
wired from ten spare cells of release 1.5's block. No cell was added,
removed, moved or resized at either level, and only Metal1 to Metal5, Via1
to Via4 and their fill differ from release 1.5.

The release is made in one clean clone with an empty build folder
(``signoff-clean-9``). ``make base`` of commit f371568 first rebuilt release
1.5 there from commit 788007b's own files. The clone was then brought to
commit 2f1177b with ``git pull``, and ``make signoff HANDOFF_RUN=clean-9``
ran the base target again (nothing to rebuild, the checksums checked), the
patch, both levels' views, the mask lists, the hand-off, both sign-offs with
``--record`` and our own scripts. The commits after 2f1177b change records
and documents only.

================================================= ======= ===================
step                                              commit  time (Dec 25 to 26)
================================================= ======= ===================
``make base`` started, empty build folder         f371568 23:14
base rebuilt, both levels' views written          f371568 02:35
``make signoff HANDOFF_RUN=clean-9`` started      2f1177b 02:37
base checked again (``BASE PASS``)                2f1177b 02:37
new RTL synthesized                               2f1177b 02:38
patch stage (connections, guides, route, timing)  2f1177b 02:38 to 02:48
block's views, fill with the keep-out             2f1177b 02:48 to 02:59
chip's GDS, fill and views                        2f1177b 02:59 to 03:07
mask lists of both levels                         2f1177b 03:07 to 03:14
hand-off views and manifest written               2f1177b 03:14
core sign-off (``--record``) beside own scripts   2f1177b 03:14 to 03:54
core release run (``--release``)                  2f1177b 03:14 to 03:38
chip sign-off (``--record``)                      2f1177b 03:54 to 04:10
chip release run (``--release``)                  2f1177b 03:44 to 04:01
================================================= ======= ===================

The base took 3 h 21 min, about 12 minutes more than in ``signoff-clean-8``,
since the trials below ran beside it. The make of 2f1177b took 1 h 33 min (02:37 to 04:10) and ended with exit status 0.
The two release runs were started by hand in the clone with output folders
of their own. The chip's release run started once a line ``SIGNOFF ...
pcr_core`` appeared in the make's log, which was the electromigration
target's ``--only ir`` run and not the block's recorded sign-off. Its LVS
took the block from the block's release run (``pcr_core (passed in
build/signoff/release_core/report.json)``), which had passed at 03:38.

Base
----

``make base`` extracts commit 788007b into ``build/base/src`` with ``git
archive`` and runs that commit's own ``make final chip-final`` there, so no
file of the current tree enters it. ``base-check`` compares eleven files
with the checksums of ``signoff-clean-8`` (``release-1.5-base.sha256``): the
routed block, the block's final database, GDS, LEF and netlist, and the
chip's routed and final databases, GDS and netlist. All eleven are equal.
The first check also held the routed block's SPEF, which differs in its
``*DATE`` line alone:

.. code-block:: text

   pcr_core/eco/setup/eco.spef: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   BASE FAIL: the rebuilt base differs from release 1.5
   < *DATE "02:15:57 Saturday December 26, 2026"
   > *DATE "21:01:48 Friday December 25, 2026"

The check now compares the SPEF without that line (2f1177b), and passes.
Beyond the checked files, 64 of the 67 databases, GDS, LEF and Liberty
files of the base equal ``signoff-clean-8``'s byte for byte. As in earlier
clean runs, the tree stage's ``cts_func.odb`` differs in a few bytes of
flags, and the two intermediate GDS streams in their date fields.

Trials
------

Two trials on ``signoff-clean-8``'s files came first, in the working
checkout's build folder.

- ``patch-1`` took twelve spares from the two clusters nearest the register
  file and routed 35 nets. The block passed every sign-off check but
  ``electrical``: six nets over the fanout limit of 8 (the ``lock_sym`` port
  net at 10, two clock leaves, two reset nets and a command bit at 9), and
  five pins over the slew limit at slow (2.756 ns against 2.507 ns) on the
  read select of ``STATUS``, a ``nor4_1`` output that the patch had loaded
  with 190 um more wire. The flow had repaired every net to the fanout limit,
  so most nets of the base are full. Its own scripts passed: scan shift, flat
  timing, fill match and BIST on the gate netlist.
- ``patch-2`` reads each term from a copy with room, hangs the flops on
  clock leaves and reset nets with room, taps the full ``lock_sym`` net with
  a spare buffer that takes over one of its loads, builds the write strobe
  from three decode terms that the base already has, and takes each cell
  from the cluster nearest its pins. The patch stage now runs its own
  electrical report and fails on any miss; on ``patch-1``'s layout the same
  report lists the five slew and six fanout misses. ``patch-2`` passed
  sign-off (31 checks, ``[frozen]`` included), and no sign-off figure moved
  by more than 5 ps from release 1.5's. The clean run's patched database is
  the same as ``patch-2``'s byte for byte.

A third trial of the patch stage was lost because its script was edited
while OpenROAD ran it: OpenROAD reads a script as it goes, and stopped at
``invalid command name "-corner"`` in the middle of a line.

The patch
---------

``scripts/patch_nets.py`` simulated the base's final netlist over every
value of the 17 register outputs that the change reads and found each term
on these nets:

================= ============================================== =============
term              function                                       nets
================= ============================================== =============
write_upper       commit_q, command bit 7 low, bits 6 to 4 low   ``_27217_``
command_middle    command bits 3 and 2 low                       ``_27219_``
command_low_n     command bits 1 and 0 not both high             ``_21014_``
read_status       read address 0x03                              ``_20492_``,
                                                                 ``net25148``
read_pending      ``read_pending_q``                             ``_06989_``,
                                                                 ``net27078``
================= ============================================== =============

The spares used (``build/pcr_core/patch/spares_used.txt``), each with its
place and the farthest pin that it drives:

======================== =============================== ============ ========================== ========
spare                    now                             cluster      farthest load              distance
======================== =============================== ============ ========================== ========
``spare_c03r2b_buf2_0``  tap of ``lock_sym``             spare_c03r2b ``spare_c03r2_mux2_0/S``   166.0 um
``spare_c03r2b_dfrbp_0`` ``u_spi_regs.lock_sym_q``       spare_c03r2b ``spare_c03r2_mux2_0/A0``  145.5 um
``spare_c03r2_mux2_0``   fall of ``lock_sym``            spare_c03r2  ``spare_c03r2_ao21_0/B1``  12.2 um
``spare_c04r2_nand2_1``  write strobe, upper bits        spare_c04r2  ``spare_c04r2_nor2_1/A``   1.9 um
``spare_c04r2_nor2_1``   write strobe to ``STATUS``      spare_c04r2  ``spare_c04r2_inv_1/A``    3.8 um
``spare_c04r2_inv_1``    clear, active low               spare_c04r2  ``spare_c03r2_ao21_0/A2``  215.1 um
``spare_c03r2_ao21_0``   next state of the sticky bit    spare_c03r2  ``lock_lost_q/D``          6.2 um
``spare_c03r2_dfrbp_0``  ``u_spi_regs.lock_lost_q``      spare_c03r2  ``spare_c03r2b_ao21_0/A2`` 185.8 um
``spare_c03r2b_mux2_0``  STATUS read while a read waits  spare_c03r2b ``spare_c03r2b_ao21_0/A1`` 12.5 um
``spare_c03r2b_ao21_0``  bit 10 into ``read_data_q[10]`` spare_c03r2b ``read_data_q[10]/D``      153.6 um
======================== =============================== ============ ========================== ========

The flops hang on ``clknet_leaf_46_clk_core_regs`` and
``clknet_leaf_56_clk_core_regs``, the nearest leaves of the register file's
clock with room (seven loads each before), and on two nets of its reset
tree. The 29 changed nets, new and old, hold 4,857 um of routed wire; the
longest are the ``lock_sym`` port net (1,787 um, routed again whole), the
read select (274 um) and ``read_pending_q`` (270 um). The frozen check counts
31 rerouted nets: the detailed router moved two nearby nets as well
to clear its first pass's 79 violations. Antennas: 0 nets before and after,
with no diode added. The keep-out list for the fill came out the same 197
nets as release 1.5's, and the block's fill has 340,471 rectangles (340,519
before).

The new paths, worst slack in ``func`` from the patch stage's own timing
(extracted, the kit's slow and fast corners):

==================================================== ========= =========
path                                                 setup     hold
                                                     (slow)    (fast)
==================================================== ========= =========
``lock_sym`` flop to ``lock_sym_q``                  +6.513 ns +0.723 ns
``lock_sym`` flop to ``lock_lost_q``                 +5.972 ns --
``lock_lost_q`` to ``lock_lost_q``                   --        +0.200 ns
``lock_lost_q`` to ``read_data_q[10]``               --        +0.327 ns
any register to ``read_data_q[10]``                  +2.239 ns +0.183 ns
register file reset to the new flops (recovery,      +3.985 ns +1.569 ns
removal)
==================================================== ========= =========

Sign-off times them again in every mode and corner (below).

Verdicts
--------

.. code-block:: text

   pcr_core  SIGNOFF PASS: 29 passed; not applicable: lock, rebuilt,
             levels, faults, record                   (signoff-core-18)
   pcr_core  --release: SIGNOFF PASS: 30 passed; not applicable: lock,
             rebuilt, levels, faults                  (release run)
   pcr_chip  SIGNOFF PASS: 30 passed; not applicable: lock, rebuilt,
             faults, record                           (signoff-chip-14)
   pcr_chip  --release: SIGNOFF PASS: 31 passed; not applicable: lock,
             rebuilt, faults                          (release run)

Against release 1.5, ``frozen`` is now judged at both levels and passes:

.. code-block:: text

   pcr_core  PASS frozen: placement, base_layers, pins, outline: 0 changes;
             layer/TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes;
             frozen.except allows 2 changes (the renamed flops)
             cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=31
   pcr_chip  PASS frozen: netlist, placement, base_layers, pins, outline and
             the four top layers: 0 changes
             cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1

``equiv`` proves the patched netlist equal to the new RTL's synthesis
register by register, with the two spare flops under the synthesized names,
and ``rtl`` and ``gatesim`` (the bench's 24 runs on the gate netlists) pass
on it. The chip's final database equals release 1.5's byte for byte, since
it holds the block as an abstract, and the command refuses a start that is
the final layout itself (``frozen.start is the final layout itself``, in a
trial). The chip's start is therefore release 1.5's routed chip before its
metal fill; the one rerouted net it counts is the fill. The lock check is not
applicable in a clone outside this checkout's usual folder; in the checkout
``signoff lock`` gives ``LOCK PASS``. The ``--record`` runs wrote
``runs/signoff.csv`` in the clone, which is committed: the block's power,
synthesis cells, timed endpoints and wire length, and the chip's hold slack
(0.100673 to 0.100705 ns), changed.

The hand-off manifest, written before either ``--record`` run, names
``commit 2f1177bf5da536476aa71963447f9a507c5cf733`` with no uncommitted
change and ``run clean-9``, and each level's folder holds its
``mask_list.txt``.

Mask list
---------

``make mask-list`` compared each level's GDS with release 1.5's, layer by
layer (``scripts/mask_list.py``; ``mask_list.txt`` of each level in the
hand-off). Only Metal1 to Metal5 and Via1 to Via4 changed, fill included.
Every layer below Metal1, Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2
show no difference, and no cell that holds such a layer was added, removed
or moved. The block's changed layers (um2; the chip's XOR areas are the
same):

========= ======== ================ ================ ========
layer     datatype release 1.5      release 1.6      XOR
========= ======== ================ ================ ========
Metal1    drawing  679,261.566      679,261.596      0.030
Metal2    drawing  355,904.498      355,965.541      121.406
Metal2    filler   531,931.024      531,798.580      213.395
Via1      drawing  24,837.703       24,838.064       0.951
Via2      drawing  18,796.259       18,797.451       5.400
Metal3    drawing  473,112.223      473,253.840      416.214
Metal3    filler   313,716.041      313,817.112      352.078
Via3      drawing  10,976.819       10,977.396       1.372
Metal4    drawing  351,263.033      351,308.571      117.778
Metal4    filler   460,139.377      460,103.082      231.343
Via4      drawing  9,346.146        9,346.326        1.119
Metal5    drawing  360,214.735      360,253.681      86.606
Metal5    filler   403,522.076      403,561.756      50.114
========= ======== ================ ================ ========

``make mask-list-bad`` moved one ``sg13g2_buf_2`` of the base by one site
(0.48 um) and failed as it must, on that cell's placement and on Activ
(1.561 um2), GatPoly, Cont and pSD. Release 1.4 against release 1.5 failed
on 42 lines.

Own scripts
-----------

All of ``make signoff``'s own scripts passed in the clone:

.. code-block:: text

   BASE PASS: 11 files and the routed block's SPEF equal to release 1.5's
   MASKS PASS pcr_core: changed Metal1.drawing, Metal2.drawing, Metal2.filler, ... Metal5.filler
   MASKS PASS pcr_chip: changed Metal1.drawing, Metal2.drawing, Metal2.filler, ... Metal5.filler
   PADMAP PASS: 64 pads match tests/cases/board_pinout.txt
   check_scan: 7594 scan flops, chains 949 to 950 flops, 8 lockups
   PASS scan_shift 8 chains
   PASS bist_gate 10251 cycles
   XRESET PASS good
   FLAT PASS                   (with fill, and with fill on one side)
   FLAT EVIDENCE PASS          (both paths)
   FLAT PASS                   (without fill)
   FILL MATCH PASS core: 340471 database rectangles on 5 layers equal the GDS's fill
   FILL MATCH PASS chip: 490341 database rectangles on 5 layers equal the GDS's fill
   EM PASS pcr_core
   EM PASS pcr_chip
   check_spares: PASS pcr_core
   check_spares: PASS pcr_chip
   check_flow: clean (build/pcr_core/place/placed.odb, ...)   (the new RTL through placement)

The bad cases failed as they must: the swapped pinout, a flat result
without its flip-flop setup line, the three spare layouts (a missing
cluster, a floating input, a used spare off the list) and the moved cell of
the mask list. ``make spares`` lists the patch's ten spares with their
inputs and loads, and for each kind of spare the logic cell farthest from
an unused one: from 159.7 um (``nor2``) to 194.9 um (``sdfrbp``, at
``hold29592``). Flat timing's summary now gives the worst flip-flop setup:
+0.101 ns at slow in ``func`` with fill, +0.081 ns with fill on one side and
+0.126 ns without, with 3.168 ns borrowed at ``scan_lockup_7_1``. These
equal the ``report_checks`` probe of ``spares-3`` that the README quoted
before.

What moved
----------

``scripts/margin_moves.py`` compared the block's recorded sign-off report
with ``signoff-clean-8``'s, and the three flat summaries
(``release-1.6-flat.txt``) with release 1.5's: no figure moved by more than
5 ps. In the block's report 13 slack items and 20 clock items changed at
all, each by less than 5 ps, the clock tree
gained its two pins, and the wire capacitance rose from 635.7 to 636.2 pF at
slow. Of the flat figures, only the chip's view of ``ev0`` in ``shift`` and
``capture`` moved, by 1 ps. Power rose from 32.18 to 32.19 mW. Sign-off's
count of logic cells is 29,600, from the new RTL's synthesis; release 1.5's
synthesis had 29,968, and the layout holds those cells and the ten spares.

What is open
------------

- The release was made in two steps in its clone (``make base``, then
  ``make signoff`` after ``git pull``), not in one ``make signoff`` from an
  empty build folder. The second found the base built and checked it.
- The patch's two flops are out of scan, and the scan coverage lost is not
  measured, since the project has no fault simulation.
- The spares come from three clusters, and nets between them reach 215 um.
  The new paths keep at least 0.18 ns of hold and 2.2 ns of setup, so no
  hold buffer was needed.
- fill-timing (``tool:``) stays in ``signoff/pending``; it was not tried
  again on this release.
- No full route of the new RTL was made; CI takes it through placement.
