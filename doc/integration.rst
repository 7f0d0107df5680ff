Bunting-PCR integration
=======================

``pcr_chip`` is the pad ring around the hardened partition ``pcr_core``. Its
die is 3442 x 1513.8 um with 64 pads, 44 for signals and 20 for supplies, at
80 um pitch. The block is 2720 x 793.8 um and stands unrotated with its lower
left corner at (361, 360) um, 40 um inside the pads, which leaves room for the
core ring. A 70 um bond pad sits on each pad, and the GDS adds the seal ring
and fill. These notes are for the board designer and for anyone who places
``pcr_core`` in a pad ring again. Layout figures are those of the chip of
``route-4``, whose sign-off run is ``signoff-chip-2``.

Pad map
-------

The pads follow the board's pinout. South and north pads are numbered from
west to east, west and east pads from south to north, and coordinates are
from the die's lower left corner. The south edge carries both event ports and
the slot-metric port, the north edge the SPI, test, status, clock and reset
pins, and the short edges supplies only.

===== === =============== ========================== ====================
edge  no. pad             cell                       bond pad centre (um)
===== === =============== ========================== ====================
south 1   ``ev0_data[0]`` ``sg13g2_IOPadIn``         360, 105
      2   ``ev0_data[1]`` ``sg13g2_IOPadIn``         440, 105
      3   ``ev0_data[2]`` ``sg13g2_IOPadIn``         520, 105
      4   ``ev0_data[3]`` ``sg13g2_IOPadIn``         600, 105
      5   ``ev0_clk``     ``sg13g2_IOPadIn``         680, 105
      6   ``ev0_valid``   ``sg13g2_IOPadIn``         760, 105
      7   ``ev0_data[4]`` ``sg13g2_IOPadIn``         840, 105
      8   ``ev0_data[5]`` ``sg13g2_IOPadIn``         920, 105
      9   ``ev0_data[6]`` ``sg13g2_IOPadIn``         1000, 105
      10  ``ev0_data[7]`` ``sg13g2_IOPadIn``         1080, 105
      11  ``IOVDD``       ``sg13g2_IOPadIOVdd``      1160, 105
      12  ``IOVSS``       ``sg13g2_IOPadIOVss``      1241, 105
      13  ``ev1_data[0]`` ``sg13g2_IOPadIn``         1321, 105
      14  ``ev1_data[1]`` ``sg13g2_IOPadIn``         1401, 105
      15  ``ev1_data[2]`` ``sg13g2_IOPadIn``         1481, 105
      16  ``ev1_data[3]`` ``sg13g2_IOPadIn``         1561, 105
      17  ``ev1_clk``     ``sg13g2_IOPadIn``         1641, 105
      18  ``ev1_valid``   ``sg13g2_IOPadIn``         1721, 105
      19  ``ev1_data[4]`` ``sg13g2_IOPadIn``         1801, 105
      20  ``ev1_data[5]`` ``sg13g2_IOPadIn``         1881, 105
      21  ``ev1_data[6]`` ``sg13g2_IOPadIn``         1961, 105
      22  ``ev1_data[7]`` ``sg13g2_IOPadIn``         2041, 105
      23  ``IOVDD``       ``sg13g2_IOPadIOVdd``      2121, 105
      24  ``sm_refclk``   ``sg13g2_IOPadIn``         2202, 105
      25  ``sm_data[0]``  ``sg13g2_IOPadOut16mA``    2282, 105
      26  ``sm_data[1]``  ``sg13g2_IOPadOut16mA``    2362, 105
      27  ``sm_data[2]``  ``sg13g2_IOPadOut16mA``    2442, 105
      28  ``sm_data[3]``  ``sg13g2_IOPadOut16mA``    2522, 105
      29  ``sm_clk``      ``sg13g2_IOPadOut16mA``    2602, 105
      30  ``sm_valid``    ``sg13g2_IOPadOut16mA``    2682, 105
      31  ``sm_data[4]``  ``sg13g2_IOPadOut16mA``    2762, 105
      32  ``sm_data[5]``  ``sg13g2_IOPadOut16mA``    2842, 105
      33  ``sm_data[6]``  ``sg13g2_IOPadOut16mA``    2922, 105
      34  ``sm_data[7]``  ``sg13g2_IOPadOut16mA``    3002, 105
      35  ``IOVSS``       ``sg13g2_IOPadIOVss``      3082, 105
north 1   ``VDD``         ``sg13g2_IOPadVdd``        1000, 1408
      2   ``VSS``         ``sg13g2_IOPadVss``        1080, 1408
      3   ``spi_cs_n``    ``sg13g2_IOPadIn``         1160, 1408
      4   ``spi_sclk``    ``sg13g2_IOPadIn``         1240, 1408
      5   ``spi_mosi``    ``sg13g2_IOPadIn``         1320, 1408
      6   ``spi_miso``    ``sg13g2_IOPadTriOut16mA`` 1400, 1408
      7   ``IOVDD``       ``sg13g2_IOPadIOVdd``      1480, 1408
      8   ``test_mode``   ``sg13g2_IOPadIn``         1561, 1408
      9   ``VSS``         ``sg13g2_IOPadVss``        1641, 1408
      10  ``clk_core``    ``sg13g2_IOPadIn``         1721, 1408
      11  ``VDD``         ``sg13g2_IOPadVdd``        1801, 1408
      12  ``scan_en``     ``sg13g2_IOPadIn``         1881, 1408
      13  ``IOVSS``       ``sg13g2_IOPadIOVss``      1961, 1408
      14  ``bist_mode``   ``sg13g2_IOPadIn``         2041, 1408
      15  ``bist_pass``   ``sg13g2_IOPadOut16mA``    2121, 1408
      16  ``bist_fail``   ``sg13g2_IOPadOut16mA``    2201, 1408
      17  ``lock_slot``   ``sg13g2_IOPadOut16mA``    2281, 1408
      18  ``lock_sym``    ``sg13g2_IOPadOut16mA``    2361, 1408
      19  ``rst_n``       ``sg13g2_IOPadIn``         2441, 1408
west  1   ``VSS``         ``sg13g2_IOPadVss``        105, 595
      2   ``VDD``         ``sg13g2_IOPadVdd``        105, 675
      3   ``IOVDD``       ``sg13g2_IOPadIOVdd``      105, 756
      4   ``IOVSS``       ``sg13g2_IOPadIOVss``      105, 837
      5   ``VDD``         ``sg13g2_IOPadVdd``        105, 917
east  1   ``VSS``         ``sg13g2_IOPadVss``        3337, 596
      2   ``VDD``         ``sg13g2_IOPadVdd``        3337, 676
      3   ``IOVSS``       ``sg13g2_IOPadIOVss``      3337, 756
      4   ``IOVDD``       ``sg13g2_IOPadIOVdd``      3337, 836
      5   ``VSS``         ``sg13g2_IOPadVss``        3337, 917
===== === =============== ========================== ====================

The kit's rules need a 1 um I/O filler after every ``IOVDD`` pad in a row and
between a ``VDD`` pad and a following ``IOVDD`` pad, so the pads after such a
joint lie 1 or 2 um off the 80 um grid. The two joints of the south row make
the die 3442 um wide instead of 3440 um (*Bunting-PCR specification*, section
Floorplan).

``make check-padmap`` runs ``scripts/check_padmap.tcl`` on the placed chip.
The script names each pad by the chip port on its pad pin, or by its supply,
sorts the pads of each edge in the order above, and compares every edge with
the board's pinout (``tests/cases/board_pinout.txt``, one line an edge). Any
difference in count or name fails the check. Without a placed chip the script
takes the pads from the RTL in the order of ``flow/chip_padmap.tcl``. The same
target then runs the pinout with ``sm_clk`` and ``sm_valid`` swapped, which
must fail with ``PADMAP FAIL``, as it did on ``route-4``.

.. code-block:: text

   FAIL south pad 29: chip has 'sm_clk', board has 'sm_valid'
   FAIL south pad 30: chip has 'sm_valid', board has 'sm_clk'
   PADMAP FAIL: 2 differences from tests/cases/board_pinout_swapped.txt

Supplies
--------

============ ======================== ======================== ==================================================
net          pads                     voltage                  feeds
============ ======================== ======================== ==================================================
``VDD``      north 1 and 11, west 2   1.2 V (1.08 to 1.32 V    core ring, the strip rows and ``pcr_core``
             and 5, east 2            over the corners)
``VSS``      north 2 and 9, west 1,   0 V                      as ``VDD``
             east 1 and 5
``IOVDD``    south 11 and 23, north   3.3 V (3.0 to 3.6 V      the pads' drivers and receivers
             7, west 3, east 4        over the corners)
``IOVSS``    south 12 and 35, north   0 V                      as ``IOVDD``
             13, west 4, east 3
============ ======================== ======================== ==================================================

The voltages are those of the kit's pad libraries that sign-off reads at each
corner. ``pcr_core`` has only ``VDD`` and ``VSS``. The core ring is two rings
on TopMetal1 and TopMetal2, 8 um wide with 3 um between them and 4 um from
the core area, joined to the pads' core rails. TopMetal2 straps 10 um wide at
75.6 um pitch cross the whole core and join the block's TopMetal1 straps.
The IR figures below assume every supply pad bonded, since sign-off feeds
each supply at all five of its bond pads.

Clocks
------

============= =========== ======================= ================== ===================== ===================
clock         pad         ``func``                ``bist``           ``shift``,            note
                                                                     ``capture``
============= =========== ======================= ================== ===================== ===================
``clk_core``  north 10    100 MHz                 100 MHz            25 MHz test clock     at least twice
                                                                                           each event clock
``ev0_clk``   south 5     50 MHz from TDC 0       not needed         held at 0             same frequency as
                                                                                           ``ev1_clk``, any
                                                                                           phase
``ev1_clk``   south 17    50 MHz from TDC 1       not needed         held at 0
``sm_refclk`` south 24    50 MHz from the decoder not needed         held at 0
                          board
``spi_sclk``  north 4     up to 10 MHz, in frames up to 10 MHz       held at 0
``sm_clk``    south 29    ``sm_refclk``           held at 0          pulses in shift       output
                          forwarded
============= =========== ======================= ================== ===================== ===================

All source clocks are asynchronous to each other. The ``sm_refclk`` input pad
rises faster than it falls, so the forwarded ``sm_clk`` has a low phase
shorter by 1.12 ns at the slow corner and 0.87 ns at the fast corner
(``pad-timing-1``).

Resets and reset order
----------------------

``rst_n`` (north 19) is shared with the detector board, whose TDCs start
their tag counters at its release. Inside, it is synchronized into each domain
with asynchronous assertion and a release after two edges of the domain's
clock. The register file and the core leave reset two ``clk_core`` edges
after the pin, each event port two edges of its own clock after it, and the
slot-metric domain four slot-metric edges after its clock select has settled.
Each domain's first accepted transfer is fixed (*Bunting-PCR specification*,
section Resets). The board keeps this order:

1. Power both supplies and start ``clk_core`` while ``rst_n`` is low. The
   strap synchronizer and the domain hold flops have no reset and follow
   their inputs only while ``clk_core`` runs.
2. Set the straps: ``test_mode`` and ``scan_en`` low, ``bist_mode`` low for
   functional operation or high for BIST (*Bunting-PCR memory BIST*).
3. Start the forwarded clocks and ``sm_refclk``, then release ``rst_n``.
   Each event port accepts its first word at the third rising edge of its
   clock after the release.
4. Start the first SPI frame after ``rst_n`` has risen. A frame that is in
   progress at the release is lost.
5. Load both calibration tables and the registers over SPI. The tables hold
   no valid data after power-up, after BIST or after scan test.

The block's SDC bounds ``rst_n`` to every synchronizer at one core cycle. At
the slow corner it reaches both stages of the two reset synchronizers of
port 1's FIFO up to 1.29 ns beyond that bound (``signoff-core-3``), through
the gates that combine the port's and the core's reset sources. The record of
that run does not discuss it.

Interface timing at the pins
----------------------------

Each interface is timed at the chip's pins by the chip's SDC of the mode,
with 1.0 ns board edges, 10 pF on every output, the 5% derate and 0.3 ns
(setup) and 0.05 ns (hold) of clock uncertainty.

================== ====================================== ====================================================== ================================
interface          pins                                   timing at the pins                                     source
================== ====================================== ====================================================== ================================
event ports        ``evN_valid``, ``evN_data[7:0]``       change 1.0 to 4.5 ns after each edge of ``evN_clk``    ``func``, ``bist``: EVENT PORTS
scan entries       ``ev0_data[7:4]``                      within two core cycles of ``clk_core``, no hold        ``func``, ``bist``: SCAN ENTRIES
slot-metric port   ``sm_valid``, ``sm_data[7:0]``         change 1.0 to 6.0 ns after each edge of ``sm_clk``     ``func``: SLOT-METRIC PORT
SPI inputs         ``spi_mosi``, ``spi_cs_n``             change 0 to 35 ns after the falling edge of            ``func``, ``bist``: SPI
                                                          ``spi_sclk``
SPI output         ``spi_miso``                           valid 35 ns before the rising edge of ``spi_sclk``,    ``func``, ``bist``: SPI
                                                          held to it; the enable from ``spi_cs_n`` has two
                                                          cycles
straps, reset      ``rst_n``, ``bist_mode``               within 10 ns of the pin, no hold                       ``func``, ``bist``: ASYNCHRONOUS
                                                                                                                 INPUTS
status outputs     ``lock_slot``, ``lock_sym``,           levels, within 20 ns                                   ``func``, ``bist``: STATUS
                   ``bist_pass``, ``bist_fail``                                                                  OUTPUTS
slot-metric port   ``sm_clk``, ``sm_valid``,              held at 0, within 20 ns                                ``bist``: STATUS OUTPUTS
in BIST            ``sm_data[7:0]``
tester inputs      event and SPI data inputs              change 0 to 10 ns after the rising edge of             ``shift``, ``capture``: TESTER
                                                          ``clk_core`` at 40 ns                                  INPUTS
tester outputs     every output                           strobed 10 ns before the next rising edge              ``shift``, ``capture``: TESTER
                                                                                                                 OUTPUTS
================== ====================================== ====================================================== ================================

The source names the modes and the section of ``constraints/pcr_chip/MODE.sdc``.
The measured margins at the pins come from flat timing of both levels on
``route-4`` and from the chip's sign-off.

================== ============ ============ ============ ============ ==========================
interface          setup, slow  hold, slow   setup, fast  hold, fast   run
================== ============ ============ ============ ============ ==========================
``ev0`` port       1.380        0.686        3.268        0.358        ``route-4``, flat
``ev1`` port       0.494        0.651        2.901        0.359        ``route-4``, flat
slot-metric port   -0.368       -2.073       2.714        -2.122       ``route-4``, flat
slot-metric port   -0.290       -1.566       passes       -1.904       ``signoff-chip-2``
scan inputs        7.807        0.668        9.002        0.117        ``route-4``, flat
scan outputs       -1.935       7.525        4.318        3.007        ``route-4``, flat
================== ============ ============ ============ ============ ==========================

All figures are worst slacks in ns. The SPI, strap and status paths pass in
every mode of ``signoff-chip-2``. The scan-output row and the strobe that the
tester needs are explained in *Bunting-PCR scan test*, section Shift and
capture.

Forwarded-clock window
----------------------

The specification fixes the slot-metric window at the pins. Each byte
changes 1.0 to 6.0 ns after the ``sm_clk`` edge that launches it, so a
receiver takes it at the next edge with 4.0 ns of setup and 1.0 ns of hold.
``sm_clk`` leaves the block through a mux of the same cell as the data selects
(``u_metric_tx/u_ddr_out/u_clock_mux``) and the same output pad type as the
data, so both see matched delays. What sets the lag of the data behind the
clock is the lag line of ``flow/sm_lag.tcl``. Four ``sg13g2_dlygate4sd3_1``
cells delay the clock of the launch registers and of the data selects behind
the clock that drives the forwarded clock's mux.

Because the ``sm_refclk`` pad shortens the low phase, one lag for both edges
must lie in 1.66 to 4.43 ns at the slow corner and 1.54 to 4.94 ns at the fast
corner (*Bunting-PCR specification*, section Port budgets of pcr_core). At the
block's pins this is the budget of -1.663 to 5.566 ns in the block's ``func``
SDC, measured through the placed pad ring (``pad-timing-1``). Four delay
cells give 2.3 to 4.4 ns at slow but only about 1.0 ns at fast, because a
delay line varies 2.3 times between corners against a window that allows
about 2.4. The window is therefore missed at both ends.

========================= ============= ============= ============= ====================
level                     setup, slow   hold, slow    hold, fast    run
========================= ============= ============= ============= ====================
``pcr_core`` at its pins  -0.048        0.751         -0.678        ``signoff-core-3``
``pcr_chip`` at its pins  -0.290        -1.566        -1.904        ``signoff-chip-2``
both levels flat          -0.368        -2.073        -2.122        ``route-4``
========================= ============= ============= ============= ====================

With the 0.05 ns of hold uncertainty, the flat run's next byte starts to
change 1.0 to 1.1 ns before the edge at which the receiver takes the present
one, at both corners. By these figures a receiver built to the
specification's window misses hold at every corner. How the flat run and the
block's own run trace ``sm_clk`` differs, and *Bunting-PCR verification*,
section Flat timing and electromigration, compares them. A lag from a clocked
source, or a change of the window, is the fix that remains.

Placing pcr_core again
----------------------

The block's abstract is ``pcr_core.lef`` from its final views:

- outline 2720 x 793.8 um in ``route-4``, class BLOCK, no rotation in
  ``pcr_chip``,
- 45 signal pins on Metal2, 0.3 x 1.0 um, on the south and north edges, each
  within 3.6 um in x of its pad's bond pad centre (``spi_miso`` and
  ``spi_miso_oe`` stand side by side under the ``spi_miso`` pad),
- ``VDD`` and ``VSS`` pins on the TopMetal1 straps of the block's grid, 36
  of each net, 4.0 um wide at 75.6 um pitch and running south to north, two
  shorter and narrower ``VDD`` pieces near the north edge, and the ends of the
  Metal1 rails,
- an obstruction over the whole block on Metal1 to TopMetal1, which reaches
  0.63 um past the south and north edges because of the via stacks under the
  edge straps.

Inside the block, signals route on Metal2 to Metal5, and nothing but the grid
stands above Metal5. Metal5 stripes over the SRAMs join their Metal4 supply
pins to the TopMetal1 straps. The chip reads a copy of the abstract whose
obstruction is clipped back to the outline on Metal2 to Metal4
(``flow/chip_core_lef.py``), so that its router can reach the edge pins.

Whoever places the block again keeps these rules of the present chip:

- Nothing of the chip routes over the block below TopMetal2. The chip joins
  the block's grid only with TopMetal2 straps across its TopMetal1 straps.
- Standard-cell rows keep 2 um from the block's obstruction. Two rows south
  and two north of the block hold its pin cells.
- The abstract carries no antenna areas, so a diode (``sg13g2_antennanp``)
  sits in the strip row by each of the 29 block inputs, and one by each of the
  16 pad inputs that the block drives.
- ``test_mode`` loads the block with 0.68 pF, so it passes an
  ``sg13g2_buf_8`` in the strip row. ``spi_cs_n`` passes an
  ``sg13g2_dlygate4sd3_1``, without which its falling-edge capture misses hold
  by 0.47 ns at the slow corner.
- The block's outputs have no buffer of their own (13 ports, below) and its
  SDC assumes 50 fF on each, so the wires to the pads stay short.
- The chip's fill cannot bring Metal2 to 25% over the block in every 800 um
  window, because the block's routing leaves too little legal room. The block
  carries no fill of its own.

The IR budget is 3% of each rail. The block's share is 2.0%, and its own
sign-off reads 0.089% with ideal sources on its TopMetal1 pins
(``signoff-core-3``). The chip's share is 1.0%, and the chip's sign-off reads
0.62% of ``VDD``, feeding each supply at its five bond pads and drawing the
block as a 30.5 mW macro (``signoff-chip-2``). That figure is the block's
power of ``signoff-core-1``, and ``signoff-core-3`` reads 31.5 mW. Both grids
pass DC electromigration (``route-4``), the chip's worst at 0.082 of the
limit on TopMetal2. The block's TopMetal1 straps carry up to 6.44 mA in the
chip's run, and the chip's check leaves them out as the block's own pins.

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff/``, one
folder a level, and writes ``manifest.txt`` with the commit, the run named by
``HANDOFF_RUN`` and the sha256 of every file. ``make signoff`` runs it once
both levels' views are written, and the run is named on its command line
(``make signoff HANDOFF_RUN=route-5``). A view written again after the
hand-off shows in the manifest as a differing checksum.

================================ ================================================== ==============================
file                             what it is                                         kind
================================ ================================================== ==============================
``pcr_core/pcr_core.gds``        the block's layout with the kit's cells and        full layout, no fill
                                 SRAMs
``pcr_core/pcr_core.lef``        abstract, obstruction over the whole block         abstract
``pcr_core/pcr_core_slow.lib``,  timing models written from the ``func`` SDC and    abstract of ``func`` only
``_typ.lib``, ``_fast.lib``      the block's SPEF of the same corner, one corner a
                                 session
``pcr_core/pcr_core.v``          final netlist with scan, clock tree, repair        full
                                 buffers and diodes, without fillers
``pcr_core/pcr_core.spef``       parasitics of the ECO route                        the kit's single extraction
                                                                                    corner, nominal
``pcr_core/pcr_core_slow.spef``, the same with the capacitance unit scaled to       estimate of the corners:
``_typ.spef``, ``_fast.spef``    1.12, 1.0 and 0.88 pF (``flow/spef_corners.tcl``)  capacitance scaled, resistance
                                                                                    nominal
``pcr_core/*.sdc``               the block's budgets in four modes, with            for the block alone
                                 ``mission.sdc`` and ``test.sdc`` they read
``pcr_chip/pcr_chip.gds``        the chip with pads, bond pads, the block, seal     full layout
                                 ring and fill
``pcr_chip/pcr_chip.v``          pad ring netlist, ``u_core`` as an instance of     full above the block
                                 ``pcr_core``
``pcr_chip/pcr_chip.spef``       parasitics of the chip's own nets                  single extraction corner,
                                                                                    none inside ``u_core``
``pcr_chip/pcr_chip.lef``        abstract, bond pads as pins, obstruction over the  abstract
                                 whole chip
``pcr_chip/pcr_chip_slow.lib``,  timing models written from the chip's ``func``     abstract of ``func`` only
``_typ.lib``, ``_fast.lib``      SDC, its SPEF and the block's view of the same
                                 corner
``pcr_chip/*.sdc``               the chip's pins in four modes                      timing at the pins
``manifest.txt``                 commit, run and checksums
================================ ================================================== ==============================

What a user of these views should know:

- The block's Liberty views are extracted models of ``func`` alone, with no
  arcs of ``bist``, ``shift`` or ``capture``. In ``func`` the chip reads
  through them up to 0.51 ns more slack at its pins than the flat run
  (``route-4``), most at the slot-metric hold. Flat timing (``make
  flat-timing``) is the measure at the pins.
- The fast view uses the kit's SRAM library at 1.32 V and -55 C beside the
  cells at -40 C.
- The kit's extraction rules hold one corner, so each level has one SPEF for
  every timing corner. Flat timing joins the block's SPEF under ``u_core``
  with the chip's at the top.
- The block's SDC files source the sign-off command's Tcl procedures
  (``/opt/signoff/sdc.tcl``), and ``func.sdc`` builds the forwarded clock's
  generated clocks only when ``clock_tree_built`` is set. They need the
  sign-off command's installation and are the block's budgets, not timing at
  the chip's pins.
- The chip's Liberty views are built on the block's, so they carry the same
  simplifications. Their ``sm_clk`` pin rises only on the rising edge of
  ``sm_refclk`` and falls only on its falling edge, as in the block's view.

Power figures are estimates from the ``workload`` run's activity: 31.5 mW for
the block (``signoff-core-3``) and 37.5 mW for the chip with its pads
(``signoff-chip-2``).

Known limitations
-----------------

Both levels pass sign-off (``signoff-core-11``, ``signoff-chip-7``). The
limitations below stand; the flat-timing one is in ``signoff/pending``.

=============================================== ====================================================== ==================
limitation                                      figure                                                 run
=============================================== ====================================================== ==================
slot-metric window, tightest margins            setup +0.015 ns at the chip's pins (``sm_data[2]``,    ``signoff-chip-7``,
                                                slow), hold +0.075 ns (``sm_valid``, fast); the        ``signoff-core-11``
                                                block's own: +0.077 ns and +0.060 ns
flat timing                                     slot-metric setup -0.073 ns (slow) and hold -0.058 ns  ``route-8``
                                                (fast) flat, 330 comparisons worse flat than a level
                                                alone, one bist endpoint -0.853 ns (slow)
fill coupling                                   not in the block's SPEF, so timing after fill is       not in
                                                not checked                                            ``signoff/pending``
macros written during scan shift                every macro's enable and write pins come from scan     design, not in
                                                flops                                                  ``signoff/pending``
=============================================== ====================================================== ==================

Every setup, hold and clock check of the block passes in ``signoff-core-11``:
clock-pin slew is at most 124.8 ps at typical, and the port skews are
``ev0_clk`` 0.582 ns and ``ev1_clk`` 0.339 ns of 0.6, ``clk_core`` in shift
0.925 ns of 1.2.

The tables must be loaded again after BIST and after scan test.
