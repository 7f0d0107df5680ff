Fill 1: metal fill in the database, what extraction does with it, and timing with fill
======================================================================================

Release 1.3 carried metal fill on Metal1 to Metal5 in its GDS only: the
routed database that sign-off and our own timing read had none, so no timing
figure of that release counted the fill. This record holds the runs of Dec 25
that put one fill into both, measured what the extraction does with it, and
timed both levels with it. They were made on the build folder of
``signoff-clean-5`` (commit 791b291, whose stages up to the setup stage are
unchanged here), with the fill stage, the chip's last stages, the views and
flat timing run again.

One fill in the GDS and the database
------------------------------------

``flow/core_fill.py`` (block) and ``flow/chip_gds.py`` (chip) still make the
fill in KLayout, on the routed GDS. Each now also writes the fill as a list of
rectangles, and ``flow/fill_db.tcl`` puts the same rectangles into the routed
database as its fill shapes (DEF ``FILLS``). That database is
``pcr_core.odb`` and ``pcr_chip.odb``, the ones that sign-off reads.

- A mended piece of the block's fill used to be cut with the polygon of its
  rule fault, which left slanted edges. The cut is now the fault's bounding
  box, so every piece is upright and level and splits into rectangles. The
  densities did not move by 0.1 point.
- ``make fill-match`` (``scripts/fill_dump.tcl`` and ``scripts/fill_match.py``)
  compares each level's database fill with its GDS fill, layer by layer, as
  merged areas. For the chip it leaves out the block's cell, whose fill is the
  block's own comparison. It fails on any area in one and not the other, or on
  no fill at all.

  - Block: 351,806 rectangles on 5 layers equal the GDS's fill (full fill,
    below).
  - Chip: 490,231 rectangles on 5 layers equal the GDS's fill.
  - ``make fill-match-bad`` takes one rectangle out of the block's database
    (``tests/cases/fill_missing_piece.tcl``) and fails as it must:
    ``FILL MATCH FAIL missing_piece: Metal1 differs: 0.214 um2 only in the GDS
    and 0.000 um2 only in the database``.
- Device fill (Activ, GatPoly) of the chip has no layer in the database and
  stays in the GDS only.

What the extraction does with fill
----------------------------------

The sign-off command extracts each level from its database with OpenRCX and
the kit's rules file, one process corner (its parasitics log). The case
``tests/cases/fill_extraction`` (``make fill-case``) builds one 100 um Metal2
wire, 0.2 um wide, with 1 x 4 um fill pieces 0.42 um from it on both sides
on Metal2 and under it on Metal1, and extracts it the same way with the fill
held in each form that the database can hold:

=================================================== ============= ============
fill held as                                         wire, fF      fill's net
                                                                   extracted
=================================================== ============= ============
no fill                                              8.17          --
the database's fill shapes (DEF ``FILLS``)           8.17          --
special wires of a floating net                      8.17          no
special wires of the ground net                      15.32         --
=================================================== ============= ============

On the whole block, ``signoff run signoff/pcr_core.toml --only parasitics``
of the database with its 351,806 fill rectangles gave a slow SPEF equal, line
for line apart from its date, to the one of ``signoff-core-14`` (the same
database without fill).

So the sign-off command's extraction leaves fill out: it times both levels
without it. That stands in ``signoff/pending`` (``fill-timing``, a ``tool:``
row), and our own check stands in.

The stand-in check
------------------

Fill is floating. A floating conductor can only raise each net's
capacitance, and by no more than the same conductor tied to ground would:
tying it to a fixed potential is one more constraint on the field, and the
capacitance is the least field energy under the constraints. So
``flow/fill_db.tcl`` extracts each level a second time with every fill
rectangle as a shape of the ground net (in that session only; nothing of it is
written back), which gives each net's capacitance with fill as an upper bound.
The routed extraction without fill is the lower bound.

- ``make flat-timing`` now times both levels flat in every mode and corner on
  the upper bound (``pcr_core_fill.spef``, ``pcr_chip_fill.spef``), and the
  block's views are written from it.
- ``make flat-timing-nofill`` times them on the lower bound.
- Both fail on any negative slack.

Setup only grows worse with capacitance, so the upper bound covers it. Hold is
not monotonic in capacitance: a capture clock slowed by fill and data not
slowed is worse than either bound, and neither run shows that combination.

The full fill
-------------

The block's full fill, as release 1.3 drew it, raised the total capacitance
from 561.97 pF to 604.91 pF (+7.6%) at the upper bound. The largest rise was
58.88 fF on ``lock_sym`` (292.36 fF without fill). The chip's own fill took
its 47 top-level nets from 0.16 pF to 0.24 pF, at most +2.05 fF
(``sm_data_out[5]``).

Flat timing on the upper bound failed (``make flat-timing``, FLAT FAIL):

- Setup at slow in func and bist: -0.269 ns, 21 endpoints in
  ``u_symbol_lock`` (``guard_count_q``, ``best_count_q``, ``best_hyp_q``,
  ``snapshot_q``). The worst path runs from ``place_offset_q[2]`` through an
  ``sg13g2_xnor2_1`` driving 113 fF (1.465 ns edge) and an
  ``sg13g2_nand2_1`` driving 198 fF (1.947 ns edge, 2.227 ns of delay).
  These are weak gates on long wires. Without fill the same paths meet
  setup.
- The slot-metric window: setup at slow -0.007 ns at ``sm_data[6]``, against
  +0.043 ns without fill.
- Register hold in shift at fast fell from +0.006 to +0.000 ns.

The cause is fill beside a few hundred wires whose paths have no margin for
it. Fill is therefore kept clear of those wires.

Fill kept clear of the critical nets
------------------------------------

The fill stage now makes the fill twice. The full fill's upper-bound
extraction names the nets that fill keeps clear of (``flow/fill_keepout.tcl``):

- every net on a path with less than 0.1 ns of setup slack at slow in func,
  on that extraction: 234 path ends, 162 nets;
- every net in the fan-in of the slot-metric port (``sm_data``, ``sm_valid``,
  ``sm_clk``), the lag line and ``sm_refclk``'s tree included: 117 more
  nets, since the window is a few tens of picoseconds wide.

``flow/fill_keepout_shapes.py`` writes the 2,411 wire rectangles of those 279
nets. ``flow/core_fill.py`` keeps fill 2 um from them on their own layer and
1 um beyond their edges on the layers above and below. Taking fill out only
lowers capacitance, so no setup slack can fall by it.

Density with the keep-out (``make final``, ``fill_density.txt``):

======= =============== =============== ==================================
layer   full fill       with keep-out   800 um windows with keep-out
======= =============== =============== ==================================
Metal1  39.8%           39.6%           39.2% to 40.1%
Metal2  42.2%           41.5%           38.6% to 44.1%
Metal3  37.4%           36.7%           33.3% to 40.5%
Metal4  38.7%           37.2%           34.7% to 38.9%
Metal5  35.9%           35.3%           30.3% to 37.7%
======= =============== =============== ==================================

The kit's global rule for each metal is 35% to 60%. Metal5, at 35.3%, is the
closest to it.

The upper bound with the keep-out raised the total capacitance to 601.95 pF
(+7.1%). The largest rise was 53.74 fF on ``clkwire_316_net``.

Flat timing with the keep-out
-----------------------------

``make flat-timing`` (upper bound) and ``make flat-timing-nofill`` (lower
bound) both pass on the build with the keep-out: no negative slack in any
mode or corner, and no comparison failing. ``make fill-match`` passes at both
levels: 340,827 rectangles in the block and 490,231 in the chip. Figures
that moved by more than 5 ps between the bounds, flat (ns):

=============================================== ========== =========== ==========
check, flat                                     no fill    full fill   keep-out
                                                (lower     (upper      (upper
                                                bound)     bound)      bound)
=============================================== ========== =========== ==========
register setup at slow, ``func``                +0.145     -0.269      +0.076
slot-metric setup at slow (``sm_data[6]``)      +0.043     -0.007      +0.039
slot-metric hold at fast                        +0.017     +0.033      +0.021
register hold at fast, ``func``                 +0.017     +0.011      +0.012
register hold at fast, ``shift``                +0.006     +0.000      +0.001
register hold at typical, every mode            +0.031     +0.021      +0.023
``ev1`` hold at slow, ``func``                  +0.354     +0.307      +0.310
``ev0`` hold at slow, ``func``                  +0.835     +0.789      +0.792
=============================================== ========== =========== ==========

The register setup figures are the worst ``clk_core`` path to a flop's data
pin (``u_symbol_lock/guard_count_q[237]`` in each case), read from
``report_checks`` in the flat session; the summary's setup WNS reads 0.000
because the worst endpoint is a lockup latch that borrows time. The other
figures are the flat summary's.

The hold figures move the other way from setup: fill slows the capture clock
of a path more than its short data path. The worst hold in ``shift`` at fast
is a scan shift from one event FIFO entry's flop to the next
(``u_port1/u_fifo/g_entry[27].data_q[19]`` to ``g_entry[8].data_q[19]``),
with no cell between them and 0.258 ns of clock skew between their gated
branches.

On that path the upper bound moves the launch clock by +0.011 ns, the
capture clock by +0.017 ns and the data by +0.001 ns against the lower bound
(``report_checks`` in the flat sessions).

Neither bound takes fill on the clocks with none on the data, which can be
worse for hold than either. A SPEF that took the block's 1,790 clock nets from
the extraction with fill and its other nets from the one without was tried on
this build. It is not kept, because it is not that case: coupling
capacitances listed under a data net came from the extraction without fill.
Its clock nets therefore stayed below their capacitance with fill (114.8 fF
against 116.4 fF on ``clkbuf_core_test``'s output), and its hold at fast came within
1 ps of the lower bound's figures. That combination remains unchecked.

Sign-off of the build
---------------------

``signoff run`` of both levels on this build, without ``--record``, into
``build/signoff/pcr_core`` and ``build/signoff/pcr_chip``:

.. code-block:: text

   pcr_core  SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pcr_chip  SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults

The block's figures equal ``signoff-core-14``'s, since its extraction reads
the same wires and leaves the fill out. Its DRC passes on the GDS with the
keep-out fill, and its routing check passes on the database that holds the
fill. The chip's figures move because it reads the block's views, which are
now written from the extraction with fill. The chip's checks that moved by
more than 5 ps in ``func`` (ns, ``signoff-chip-10`` against this run):

========================================== ========== ========== =====================
item                                       before     after      path
========================================== ========== ========== =====================
slot-metric setup, slow                    +0.097     +0.093     ``sm_data[6]``
input hold, slow                           +0.348     +0.311     ``ev1_data[0]``
slot-metric hold, slow                     +1.693     +1.709     ``sm_data[0]``
input hold, typical                        +0.252     +0.276     ``ev1_data[0]``
input setup, fast                          +3.311     +3.327     ``ev0_valid``
input hold, fast                           +0.077     +0.103     ``spi_cs_n``
slot-metric hold, fast                     +0.113     +0.118     ``sm_data[0]``
========================================== ========== ========== =====================

The slot-metric setup at slow moved by 3.6 ps, under the 5 ps of the table.
It is listed because it is the window.

Pictures
--------

Metal3 (red) and Metal4 (green) with their fill (hatched) over the lag line
and the select gates of the slot-metric port, 2150 to 2290 um by 190 to
300 um of the block. The first picture is the full fill and the second is
the fill with the keep-out. Both were made with
``klayout -zz -r flow/gds_picture.py -rd box=2150,190,2290,300
-rd layers=30/0,30/22,50/0,50/22``. The first reads ``fill_full/pcr_core.gds``
and the second ``pcr_core.gds`` of ``build/pcr_core/final``.

.. image:: fill-1-full.png

.. image:: fill-1-keepout.png
