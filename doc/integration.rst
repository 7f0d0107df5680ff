Bunting-PCR integration
=======================

``pcr_chip`` is the pad ring around the hardened partition ``pcr_core``. Its
die is 3442 x 1510.0 um with 64 pads, 44 for signals and 20 for supplies, at
80 um pitch. The block is 2720 x 790.0 um (209 rows) and stands unrotated
with its lower left corner at (361, 360) um, 40 um inside the pads, which
leaves room for the core ring. A 70 um bond pad sits on each pad, and the GDS
adds the seal ring and fill. These notes are for the board designer and for
anyone who places ``pcr_core`` in a pad ring again. Release 1.7 is a new
layout of the RTL with the re-binner's window, reset and table-access
mends, from one ``make signoff`` of 25e1dc3 in a clean clone
(``signoff-clean-13``), and its sign-off figures are in its run record
(``runs/release-1.7.rst``). The pad map, outline, floorplan and procedures
below hold for it. The detailed layout, margin and power figures below were
not measured again on it and are those of release 1.5, one ``make signoff``
of 788007b (``signoff-clean-8``, ``signoff-core-17``, ``signoff-chip-13``),
whose metal-only revision release 1.6 (``signoff-clean-9``) moved none of
them by more than 5 ps.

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
north 1   ``VDD``         ``sg13g2_IOPadVdd``        1000, 1405
      2   ``VSS``         ``sg13g2_IOPadVss``        1080, 1405
      3   ``spi_cs_n``    ``sg13g2_IOPadIn``         1160, 1405
      4   ``spi_sclk``    ``sg13g2_IOPadIn``         1240, 1405
      5   ``spi_mosi``    ``sg13g2_IOPadIn``         1320, 1405
      6   ``spi_miso``    ``sg13g2_IOPadTriOut16mA`` 1400, 1405
      7   ``IOVDD``       ``sg13g2_IOPadIOVdd``      1480, 1405
      8   ``test_mode``   ``sg13g2_IOPadIn``         1561, 1405
      9   ``VSS``         ``sg13g2_IOPadVss``        1641, 1405
      10  ``clk_core``    ``sg13g2_IOPadIn``         1721, 1405
      11  ``VDD``         ``sg13g2_IOPadVdd``        1801, 1405
      12  ``scan_en``     ``sg13g2_IOPadIn``         1881, 1405
      13  ``IOVSS``       ``sg13g2_IOPadIOVss``      1961, 1405
      14  ``bist_mode``   ``sg13g2_IOPadIn``         2041, 1405
      15  ``bist_pass``   ``sg13g2_IOPadOut16mA``    2121, 1405
      16  ``bist_fail``   ``sg13g2_IOPadOut16mA``    2201, 1405
      17  ``lock_slot``   ``sg13g2_IOPadOut16mA``    2281, 1405
      18  ``lock_sym``    ``sg13g2_IOPadOut16mA``    2361, 1405
      19  ``rst_n``       ``sg13g2_IOPadIn``         2441, 1405
west  1   ``VSS``         ``sg13g2_IOPadVss``        105, 594
      2   ``VDD``         ``sg13g2_IOPadVdd``        105, 674
      3   ``IOVDD``       ``sg13g2_IOPadIOVdd``      105, 755
      4   ``IOVSS``       ``sg13g2_IOPadIOVss``      105, 836
      5   ``VDD``         ``sg13g2_IOPadVdd``        105, 916
east  1   ``VSS``         ``sg13g2_IOPadVss``        3337, 594
      2   ``VDD``         ``sg13g2_IOPadVdd``        3337, 674
      3   ``IOVSS``       ``sg13g2_IOPadIOVss``      3337, 754
      4   ``IOVDD``       ``sg13g2_IOPadIOVdd``      3337, 834
      5   ``VSS``         ``sg13g2_IOPadVss``        3337, 915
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
must fail with ``PADMAP FAIL``, as it did on ``route-9``.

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
8 um wide and 4 um from the core area, joined to the pads' core rails. Their
east and west sides are on TopMetal1, 3 um apart; their north and south sides
are on TopMetal2, 5 um apart, as the kit's rule TM2.bR asks beside a line
wider than 5 um over a run of more than 50 um. TopMetal2 straps 10 um wide at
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

The block's SDC bounds ``rst_n`` to every synchronizer at one core cycle.
Every synchronizer meets that bound in ``signoff-core-11``, with at least
3.54 ns to spare at the slow corner (``u_clock_reset/u_sm_reset_first``).

Interface timing at the pins
----------------------------

Each interface is timed at the chip's pins by the chip's SDC of the mode,
with 1.0 ns board edges, 10 pF on the slot-metric and status outputs, 6 pF on
``spi_miso``, the 5% derate and 0.3 ns (setup) and 0.05 ns (hold) of clock
uncertainty.

================== ====================================== ====================================================== ================================
interface          pins                                   timing at the pins                                     source
================== ====================================== ====================================================== ================================
event ports        ``evN_valid``, ``evN_data[7:0]``       change 1.0 to 4.5 ns after each edge of ``evN_clk``    ``func``, ``bist``: EVENT PORTS
scan entries       ``ev0_data[7:4]``                      within two core cycles of ``clk_core``, no hold        ``func``, ``bist``: SCAN ENTRIES
slot-metric port   ``sm_valid``, ``sm_data[7:0]``         change 1.0 to 6.0 ns after each edge of ``sm_clk``     ``func``: SLOT-METRIC PORT
SPI inputs         ``spi_mosi``, ``spi_cs_n``             change 0 to 35 ns after the falling edge of            ``func``, ``bist``: SPI
                                                          ``spi_sclk``
SPI output         ``spi_miso``                           valid 35 ns before the rising edge of ``spi_sclk``,    ``func``, ``bist``: SPI
                                                          held to it, and the enable from ``spi_cs_n`` has
                                                          two cycles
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
The measured margins at the pins come from flat timing of both levels in
``signoff-clean-8`` (release 1.5) and from the chip's sign-off. Each flat
figure is the worst of the three analyses: with the metal fill's upper bound
(``make flat-timing``), with fill on the late side of each check alone
(``make flat-timing-onesided``) and without fill (``make
flat-timing-nofill``).

======================== ============ ============ ============ ============ ==========================
interface                setup, slow  hold, slow   setup, fast  hold, fast   run
======================== ============ ============ ============ ============ ==========================
``ev0`` port             1.627        0.778        3.297        0.503        ``signoff-clean-8``, flat
``ev1`` port             1.461        0.305        3.349        0.313        ``signoff-clean-8``, flat
slot-metric port         0.021        1.549        2.918        0.012        ``signoff-clean-8``, flat
slot-metric port         0.094        1.718        2.972        0.121        ``signoff-chip-13``
``ev0`` pins in test     8.117        0.231        9.011        0.040        ``signoff-clean-8``, flat
``ev1`` pins in test     7.499        0.102        8.876        0.057        ``signoff-clean-8``, flat
slot-metric pins in test 0.532        6.534        5.429        2.491        ``signoff-clean-8``, flat
======================== ============ ============ ============ ============ ==========================

All figures are worst slacks in ns. The first four rows are ``func``, and the
others are the worse of ``shift`` and ``capture``. In test modes the
``ev0`` pins carry the scan inputs (``ev0_data[7:0]``) and the slot-metric
pins the scan outputs (``sm_data[7:0]``) and ``sm_valid``, which is not a
scan output but is timed against the same strobe and binds the setup. The
SPI, strap and status paths pass in every mode of ``signoff-chip-13``. The
strobe that the tester needs is explained in *Bunting-PCR scan test*, section
Shift and capture.

Forwarded-clock window
----------------------

The specification fixes the slot-metric window at the pins. Each byte
changes 1.0 to 6.0 ns after the ``sm_clk`` edge that launches it, so a
receiver takes it at the next edge with 4.0 ns of setup and 1.0 ns of hold.
``sm_clk`` leaves the block through a mux of the same cell as the data
selects (``sg13g2_mux2_2``, ``u_metric_tx/u_ddr_out/u_clock_mux``) and through
the same output pad type as the data (``sg13g2_IOPadOut16mA``).

The ``sm_refclk`` input pad falls about 1.1 ns later than it rises, so the
block's low phase is that much shorter, and the output pads rise and fall
0.25 to 0.45 ns apart. The lag of a byte behind its ``sm_clk`` edge at the
block's pins must therefore lie in a window of its own for each launching
edge, data edge and corner. The block's ``func`` SDC carries these windows as
output delays. The columns below name the edge that launches the byte and the
data edge (lag in ns, with the 5% derate and before uncertainty,
``window-1``). The flow still closes the block against the strictest of
them. Sign-off, since 791b291, takes each corner's windows pin by pin from
flat timing of the routed chip (``scripts/port_budgets``, run record
``route-11``), which hold the pads' real loads and edges; they lie within
0.25 ns of these.

=========== ============== ============== ============== ==============
corner      rising edge,   rising edge,   falling edge,  falling edge,
            data rise      data fall      data rise      data fall
=========== ============== ============== ============== ==============
slow        1.444 to 6.374 1.684 to 6.651 1.167 to 4.386 1.407 to 4.663
typical     1.271 to 6.322 1.604 to 6.697 0.895 to 4.705 1.229 to 5.080
fast        1.189 to 6.314 1.513 to 6.675 0.829 to 4.897 1.152 to 5.257
=========== ============== ============== ============== ==============

No single delay meets both edges at every corner, because a delay line
varies 2.3 to 2.7 times between the corners (``route-8``). The lag line of
``flow/sm_lag.tcl`` is therefore a chain of six ``sg13g2_dlygate4sd3_1``
cells behind the clock that drives the forwarded clock's mux, with two taps.
Each data select is driven by an AND gate (``sg13g2_and2_2``) of an early tap
after four stages and a late tap after six, so it rises with the late tap and
falls with the early one. A byte launched on the rising edge of ``sm_refclk``
leaves when its select rises, on the late tap, and a byte launched on the
falling edge leaves when its select falls, on the early tap. The
falling-edge launch registers are clocked from the early tap and change only
once their half has left the pins. The rising-edge ones are clocked after
five stages and change just before their select moves. ``sm_valid`` takes
the same taps, but each of its three drivers (its select and both launch
registers' clocks) takes its tap through a mux on ``test_mode`` and an
``sg13g2_dlygate4sd1_1``, so that it follows the tree's clock in test mode.
The block's SDC declares false the AND gates' blocked transitions and each
launch register's setup to the next ``sm_clk`` edge.

The electrical ECO stage of ``route-8`` (``flow/eco_metric.tcl``) gives the
early tap an ``sg13g2_buf_4``, which drives its seven loads. Even so, flat
timing of ``route-8`` missed the bytes launched on the falling edge, a rising
byte by 0.073 ns of setup at slow and a falling one by 0.058 ns of hold at
fast. Both leave on the same select edge, so no tap can move one without the
other. The window stage (``flow/eco_window.tcl``, ``route-9``) replaces each
byte's test-mode gate, an ``sg13g2_nor2b_2`` that rises through series PMOS,
with an ``sg13g2_or4_1`` on ``test_mode``, which rises faster than it falls.
The scan-out mux behind the gate passes the chain whenever ``test_mode`` is
high, so each pin keeps its function. ``sm_valid`` gets an ``sg13g2_or4_1``
with its other inputs tied low behind its DDR mux. On a second layout
(``route-10``, a clean clone's stages and the setup stage) the flat setup at
slow was -0.052 ns at ``sm_data[6]`` with hold +0.047 ns at fast.

Since 9221beb the window stage also trims the line for the falling bytes.
Their setup at slow and hold at fast both leave on the early tap, and the
line's cells are 2.6 times slower at slow than at fast, so delay taken out
ahead of that tap gains setup at slow about 2.7 times faster than it loses
hold at fast. The third stage becomes an ``sg13g2_dlygate4sd2_1``, the early
tap's buffer an ``sg13g2_buf_1`` (a 0.35 ns edge at slow) and the byte gates
``sg13g2_or4_2``. On ``route-10``'s wires these swaps moved the falling
bytes to +0.047 ns of setup at slow and +0.024 ns of hold at fast, and
routed (``route-11``) they gave +0.043 and +0.017 ns flat. The window is
met, but by tens of picoseconds: a delay line cannot widen it further.

Release 1.7's first layout (``signoff-clean-13``) left ``sm_data[6]``'s
test-mode gate, scan-out mux and port drive 110 um above its DDR mux,
outside the ``metric_tx`` group's region, and the bit missed setup at slow
by 0.089 ns flat with fill on one side. The launch stage
(``flow/eco_launch.tcl``) moves those three cells into the
region's top row, and routes only their nets again
(``flow/launch_route.tcl``): a route of the whole block gave unchanged nets
new neighbours and cost the other bytes up to 0.044 ns. In release 1.7's
layout (``modes-1``) the bit has +0.052 ns of setup at slow and +0.056 ns
of hold at fast flat with fill on one side, and the port binds at
``sm_data[7]`` (+0.018 ns) and ``sm_data[0]`` (+0.022 ns)
(``runs/release-1.7.rst``).

========================= ============= ============= ============= ====================
level                     setup, slow   hold, slow    hold, fast    run
========================= ============= ============= ============= ====================
``pcr_core`` at its pins  0.105         1.617         0.047         ``signoff-core-17``
``pcr_chip`` at its pins  0.094         1.718         0.121         ``signoff-chip-13``
flat, fill upper bound    0.040         1.586         0.024         ``signoff-clean-8``
flat, fill on one side    0.021         1.549         0.012         ``signoff-clean-8``
flat, no fill             0.045         1.570         0.020         ``signoff-clean-8``
both levels flat          -0.052        1.680         0.047         ``route-10``
========================= ============= ============= ============= ====================

All figures are worst slacks in ns. In ``signoff-clean-8`` setup at slow
binds at ``sm_data[6]`` and hold at fast at ``sm_data[0]`` and
``sm_data[1]``, all on the bytes launched on the falling edge; the bytes
launched on the rising edge keep more than 0.6 ns of setup at slow and
0.2 ns of hold at fast flat. The block alone reads its budgets from flat
timing, so it reads the flat slack in our flat script; the sign-off
command's own runs read more (+0.105 and +0.047 ns in the block).

The flat run takes the slot-metric path from the ``sm_refclk`` source
through the input pad, the clock mux and two tree buffers, which both the
byte and ``sm_clk`` pass. Because that path is timed as data from the clock
source, the 5% derate on those shared cells gets no clock-reconvergence
credit. At fast hold, where byte and clock share the falling edge, that is
0.141 ns (input pad 0.096 ns, clock mux 0.025 ns, tree buffers 0.020 ns,
``route-8``). The flat figures take none of it, and the chip's and block's
own runs take part of it, which is one reason why they read more slack than
the flat run. *Bunting-PCR verification*, section Flat timing and
electromigration, compares the flat run with each level alone.

Placing pcr_core again
----------------------

The block's abstract is ``pcr_core.lef`` from its final views:

- outline 2720 x 790.0 um (209 rows) in ``route-9``, class BLOCK, no rotation
  in ``pcr_chip``,
- 45 signal pins (29 inputs, 16 outputs) on Metal2, 0.3 x 1.0 um, on the
  south and north edges, each within 3.6 um in x of its pad's bond pad centre
  (``spi_miso`` and ``spi_miso_oe`` stand side by side under the
  ``spi_miso`` pad),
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
  16 pad inputs that the block drives (45 in all). Inside the block each input
  port has a diode of its own, and so has each gate that an input port drives
  and each input pin of the eight SRAMs (``flow/pin_diodes.tcl``), since the
  kit's antenna rule counts a diode only from the layer whose metal joins it.
  An SRAM input whose routed ratio and the macro's own ratio still reach 190
  gets a buffer of its own (``antenna_buffer_N``, ``flow/eco_antenna.tcl``).
- ``test_mode`` passes an ``sg13g2_buf_8`` in the strip row. ``spi_cs_n``
  passes an ``sg13g2_dlygate4sd3_1`` for the hold of its falling-edge
  capture, which ``signoff-chip-13`` meets by 0.101 ns at fast, its worst hold
  at the chip's inputs (0.103 ns in ``signoff-chip-11``, 0.077 ns in ``signoff-chip-10``, through views
  written without fill; 0.160 ns in ``signoff-chip-8``, through views
  without derated checks) (``flow/chip_route.tcl`` places both).
- Every output of the block has a port buffer of its own (16 ports), an
  ``sg13g2_buf_4`` on the status outputs, ``spi_miso`` and ``spi_miso_oe``,
  an ``sg13g2_buf_8`` on ``sm_clk``, ``sm_valid`` and ``sm_data[5:0]``, and an
  ``sg13g2_buf_16`` on ``sm_data[7:6]``. The block's SDC assumes 50 fF on
  each output, so the wires to the pads stay short.
- The block's GDS carries its own fill, which ``flow/core_fill.py`` draws on
  Metal1 to Metal5 from the block's routing, and the block's database
  carries the same rectangles as its fill shapes (``flow/fill_db.tcl``;
  ``make fill-match`` holds the two equal). Fill keeps 2 um from the wires of
  279 nets on its own layer and 1 um beyond their edges on the layers above
  and below: the nets on paths with less than 0.1 ns of setup slack at slow
  with the full fill, and the whole fan-in of the slot-metric port
  (``flow/fill_keepout.tcl``, run record ``fill-1``). The block's layers are
  filled to 35.3% (Metal5) to 41.5% (Metal2). The chip's own fill lies
  outside the block and is in the chip's database as well.

The IR budget is 3% of each rail. The block's share is 2.0%, and its own
sign-off feeds it from ideal sources on its TopMetal1 pins. The chip's share
is 1.0%, and the chip's sign-off feeds each supply at its five bond pads and
draws the block as a 31.5 mW macro, the block's power in ``signoff-core-3``.
Power figures are estimates from the ``workload`` run's activity.

============ ============== ========== ====================
level        IR drop        power      run
============ ============== ========== ====================
``pcr_core`` 0.093%         32.18 mW   ``signoff-core-17``
``pcr_chip`` 0.640% (VDD)   38.44 mW   ``signoff-chip-13``
============ ============== ========== ====================

The chip's power includes its pads and the block at 31.5 mW. Both grids pass
DC electromigration (``signoff-clean-8``). The chip's check leaves out the block's
TopMetal1 straps as the block's own pins.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a late logic fix can be
made by rewiring metal alone, without new base layers. Every cluster holds
the same 13 cells and 5 tie cells:

====================== ===== ===============================================
cell                   count fix it is meant to carry
====================== ===== ===============================================
``sg13g2_inv_2``       2     a polarity, or a changed reset value (one
                             inverter ahead of a flop's D and one behind Q)
``sg13g2_nand2_1``     2     a gating term on an enable or a status bit
``sg13g2_nor2_1``      2     a gating term of the other polarity
``sg13g2_mux2_1``      1     a bypass, or a choice between old and new
                             function under a register bit
``sg13g2_a21o_1``      1     a gating term and an override in one cell
``sg13g2_xor2_1``      1     a conditional polarity or a parity term
``sg13g2_buf_2``       1     a wire rebuffered after a change
``sg13g2_buf_8``       1     a net whose load a change has raised
``sg13g2_dfrbp_1``     1     one added register stage, or a status bit,
                             with asynchronous reset as every other register
``sg13g2_sdfrbp_1``    1     the same, for a register that must later join
                             a scan chain
``sg13g2_tielo``       4     ties every input low, at most 8 loads each
``sg13g2_tiehi``       1     ties both flops' ``RESET_B`` high
====================== ===== ===============================================

Every input is tied inactive from the cluster's own tie cells, the flops'
clock, data, scan data and scan enable low and their resets high, and every
output is left open. The spares join no scan chain and no clock tree, and
the flow keeps them as placed (``dont_touch``), so no later repair removes,
resizes or rewires them.

Each cell is named ``spare_<cluster>_<kind>_<index>``, for instance
``spare_c05r1_nand2_0``, and each tie net ``spare_<cluster>_lo_<index>`` or
``spare_<cluster>_hi_0``. In ``pcr_core`` the clusters lie on a grid of 14
columns by 4 rows over the outline (194.3 um by 197.5 um). ``spare_cCCrR``
stands at column CC and row R counted from the south-west corner, and a
point that falls on an SRAM moves to the SRAM's nearest side within its own
grid cell. Six more clusters carry a letter after their grid cell: three
where the logic is densest (the symbol lock ``spare_c04r3b``, the re-binner
``spare_c11r2b`` and the SPI registers ``spare_c03r2b``), and three where
the grid alone leaves logic farther than 150 um from a cluster (north of the
first calibration SRAM ``spare_c01r1b``, west of the second
``spare_c06r1b`` and west of the re-binner SRAMs ``spare_c07r3b``). That
makes 62 clusters, 806 spare cells and 310 tie cells, 2.7% of the block's
29,969 logic cells. ``pcr_chip`` has six clusters, three in each strip of
rows south and north of the block (``spare_c0r0`` to ``spare_c2r1``, west
to east), for a fix between the pads and the block.

The block's clusters are placed in the setup stage, after its sizing and
before its route of the whole block (``flow/eco_spares.tcl``). Earlier, every later ECO
would have moved or resized around them, and the tree and repair stages
would have had to skip them. Later, in the final stage, their tie nets would
need a route of their own. Each cluster's cells, widest first, go into the
free gap nearest to the cluster's point, without moving any other cell, so
the placement that the earlier stages closed stands. Where the logic is
packed, a cluster spreads over the nearby gaps. The chip's clusters are
placed with the antenna diodes, before the chip's only route
(``flow/chip_route.tcl``).

``make spares`` checks both final databases: the clusters and their mix
against this plan less the spares that a patch has used, every unused input
tied from its own cluster's tie cell of the right level (at most 8 loads),
every unused output open, no spare on a clock net or sharing a scan net, the
``dont_touch`` mark, and the distance from every logic cell of the block to
the nearest cluster's centre (150 um, and 180 um for the port buffers at the
outline). It reads the list of used spares that the patch stage writes
(``build/pcr_core/patch/spares_used.txt``), reports each used spare's inputs
and loads, and fails on a spare that is wired but not listed. For each kind
of spare it also reports the logic cell farthest from an unused spare of that
kind, since a cluster spread over the gaps can lie well away from its centre.
``make spares`` fails as it must with one cluster taken out, with one input
left floating and with a used spare left off the list.

Metal-only changes
------------------

Release 1.6 was release 1.5 with STATUS bit 10 (LOCK_LOST) wired from ten
spares of ``pcr_core``, and the chip around it unchanged. Release 1.7 is a
new run of the whole flow, so its build no longer includes the base, the
patch or the mask lists. Their files (``flow/base.mk``, ``flow/patch.mk``,
``flow/masks.mk``, ``scripts/patch_nets.py``, ``flow/patch*.tcl``,
``flow/patch_report.py``, ``scripts/mask_list.py``) stay in the tree and run
as they are at commit f08a572, where ``make signoff`` rebuilds release 1.6.
A later metal-only change would take the same steps, against release 1.7's
databases:

1. ``make base`` rebuilds release 1.5 from commit 788007b's own files in
   ``build/base/`` and compares the routed block, the final databases, GDS,
   LEF and netlists of both levels with the released checksums
   (``runs/release-1.5-base.sha256``). It takes as long as the flow up to the
   chip's views, about 3 hours.
2. The new RTL is synthesized (``make synth``). Its two new registers keep
   the names that synthesis gives them, and the patch renames its spare
   flip-flops to those names, so that equivalence matches them.
3. ``scripts/patch_nets.py`` simulates the base's final netlist over every
   value of the register outputs that the change reads, and lists the nets
   that carry each term it needs. The write strobe of STATUS is built from
   three decode terms that the register file already has (a committed write
   with command bits 4 to 6 low, bits 2 and 3 low, and bits 0 and 1 not both
   high), and the read select of STATUS and the pending read exist as they
   are. A term that no net carries fails the script.
4. ``flow/patch.tcl`` takes each cell from the cluster nearest to the pins it
   is wired to (``spare_c03r2b``, ``spare_c03r2`` and ``spare_c04r2``),
   releases it and its tie nets, moves the inputs from the ties to the
   patch's nets, and marks the cells ``dont_touch`` again. The flow repaired
   every net to the Liberty's fanout limit of 8, and many nets of the base
   are full. So each term is read from a copy with room, the two flops hang
   on the nearest leaves of the register file's clock and nets of its reset
   tree that have room, and the full ``lock_sym`` net is tapped by a spare
   buffer that takes over its load in the STATUS read. The first patch, which
   ignored the limit, failed sign-off with six nets over it and five pins
   over the slew limit on the long read-select net. The stage now fails on
   any such miss in its own timing session.
5. Routing. ``global_route -start_incremental`` and ``-end_incremental`` in a
   session that had not routed the block left the new nets without guides.
   So a separate session (``flow/patch_guides.tcl``) routes the whole block
   globally and keeps only the changed nets' guides. The routing session
   (``flow/patch_route.tcl``) removes the wires of those 29 nets alone,
   gives them their guides and runs ``detailed_route``, which keeps every
   other wire. The router cleared the first pass's violations by rerouting a
   few nearby nets as well (``nets_rerouted`` in the frozen check). No diode
   may be added, so antennas are repaired by jumpers alone
   (``repair_antennas -jumper_only``); there were none to repair.
6. The views and the metal fill are written from the patched block as for
   any layout (``LAYOUT=patch`` at f08a572). The keep-out net list is made
   again from the patched layout before the fill.
7. ``make mask-list`` compares each level's GDS with release 1.5's, layer by
   layer, and fails on any change outside Metal1 to Metal5 and Via1 to Via4
   (``scripts/mask_list.py``). The sign-off of both levels holds the layout
   to release 1.5's final database with ``[frozen]``: base layers, placement,
   pins, outline and the TopVia1 to TopMetal2 grid, with only the two renamed
   flops excepted in the block, and at the chip also its netlist.

The patch stage takes about 14 minutes (1 for the connections, 3 for the
global route, 9 for the detailed route and 1 for extraction and timing) and
the views and fill about 11 more.

Note that OpenROAD reads a script while it runs it: a script edited during a
session that runs it fails in the middle (one trial of the patch stage was
lost this way).

The two new flops are plain ``sg13g2_dfrbp_1`` cells and stay out of scan.
Stitching a cluster's ``sg13g2_sdfrbp_1`` into a chain in metal would have
cut a chain between two of its flops and changed that chain's length and its
hold paths for one status bit. The eight chains keep their lengths and
lockup latches exactly. The project has no fault simulation, so the loss in
scan coverage is not measured. The two flops can be neither loaded nor
observed by scan. Of the patch's eight gates, the tap buffer and the two
ahead of the answer register's bit 10 feed scan flops, and the other five
feed only the new flops.

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff/``, one
folder a level, and writes ``manifest.txt`` with the commit, the run named by
``HANDOFF_RUN`` and the sha256 of every file. ``make signoff`` runs it once
both levels' views are written and before either level's sign-off, whose
``--record`` writes ``runs/signoff.csv``; the run is named on the command line
of either target. The views of release 1.6 were written by ``make signoff
HANDOFF_RUN=clean-9`` itself in the clean clone of 2f1177b, and the manifest
names that commit with no uncommitted change. Each level's folder also holds
its mask list against release 1.5 (``mask_list.txt``). (Release 1.3's manifest marked
its commit "with uncommitted changes", because the hand-off then came after
the block's ``--record``.)
A view written again after the hand-off shows in the manifest as a differing
checksum.

================================ ================================================== ==============================
file                             what it is                                         kind
================================ ================================================== ==============================
``pcr_core/pcr_core.gds``        the block's layout with the kit's cells and        full layout with fill
                                 SRAMs, filled by ``flow/core_fill.py``
``pcr_core/pcr_core.lef``        abstract, obstruction over the whole block         abstract
``pcr_core/pcr_core_slow.lib``,  timing models written from the ``func`` SDC and    abstract of ``func`` only
``_typ.lib``, ``_fast.lib``      the block's SPEF with fill of the same corner, one
                                 corner a session
``pcr_core/pcr_core.v``          final netlist with scan, clock tree, repair        full
                                 buffers and diodes, without fillers
``pcr_core/pcr_core.spef``       parasitics of the routed block with its metal      the kit's single extraction
                                 fill tied to ground, the upper bound of each       corner, nominal; upper bound
                                 net's capacitance with the floating fill           of the fill's share
``pcr_core/pcr_core_slow.spef``, the same with the capacitance unit scaled to       estimate of the corners:
``_typ.spef``, ``_fast.spef``    1.12, 1.0 and 0.88 pF (``flow/spef_corners.tcl``)  capacitance scaled, resistance
                                                                                    nominal
``pcr_core/pcr_core_nofill*``    parasitics of the routed block without fill, the   lower bound of the fill's
                                 lower bound, nominal and the three corner copies;  share
                                 the sign-off command's own extraction gives the
                                 same
``pcr_core/*.sdc``               the block's budgets in four modes, with            for the block alone
                                 ``mission.sdc`` and ``test.sdc`` they read
``pcr_chip/pcr_chip.gds``        the chip with pads, bond pads, the block, seal     full layout
                                 ring and fill
``pcr_chip/pcr_chip.v``          pad ring netlist, ``u_core`` as an instance of     full above the block
                                 ``pcr_core``
``pcr_chip/pcr_chip.spef``       parasitics of the chip's own nets with the chip's  single extraction corner,
                                 fill tied to ground (``pcr_chip_nofill.spef``      none inside ``u_core``
                                 without it)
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
  arcs of ``bist``, ``shift`` or ``capture``. In ``func`` our flat script
  times the chip through them within 0.05 ns of the flat run at every
  event and slot-metric port (``signoff-clean-8``: 0.043 ns at most; 0.25 to 0.41 ns more
  slack before 791b291). Flat timing (``make flat-timing``) stays the
  measure at the pins.
- Since 791b291 the views follow flat timing (run records ``flat-probe-1``,
  ``route-11``): each input is written at the edge its pad gives it in the
  routed chip (``constraints/pcr_core/pad_slews_*.txt``, ``make
  pad-slews``), the setup and hold values are written again with the
  block's derates in place, the scan-data checks that ``func`` holds idle
  are left out, and each slot-metric output carries a second, early table
  of each edge under ``when : "!sm_refclk"``, which the chip takes for hold.
  24 check values stay as ``write_timing_model`` gives them, without
  derates: those of ``rst_n``, ``bist_mode`` and the scan heads on
  ``clk_core``, none of them timed through the views in ``func``. Flat
  timing compares the chip with the views without CRPR, since flat timing
  gives the bytes launched from the clock network none; the sign-off
  command's own chip run takes CRPR and reads more hold at the slot-metric
  port.
- The fast view uses the kit's SRAM library at 1.32 V and -55 C beside the
  cells at -40 C.
- The kit's extraction rules hold one corner. The block's corner SPEFs are
  its nominal extraction with the capacitance scaled, and the chip hands off
  one SPEF for every timing corner. The chip's timing views read that SPEF
  with the capacitance scaled to their own corner, as the block's views do;
  before release 1.5 they read it at nominal. On ``signoff-clean-7``'s chip
  the change moved values of the fast view by up to 1.0 ps and of the slow
  view by up to 2.5 ps. Flat timing joins the block's SPEF of the corner under ``u_core``
  with the chip's nominal SPEF at the top, so at fast the chip's own nets
  carry 12% more wire capacitance there than in sign-off's extraction. Run
  once with the chip's SPEF scaled to fast and to slow on
  ``signoff-clean-7``'s layout (``make flat-levels`` with
  ``FLAT_CHIP_SPEF`` set, run record ``release-1.5``), no figure of the
  flat summary moved by more than 2 ps.
- The block's SDC files source the sign-off command's Tcl procedures, and
  ``func.sdc`` builds the forwarded clock's generated clocks at its mux only
  when ``clock_tree_built`` is set. They need the sign-off command's
  installation and are the block's budgets, not timing at the chip's pins.
- The chip's Liberty views are built on the block's, so they carry the same
  simplifications. Their ``sm_clk`` pin rises only on the rising edge of
  ``sm_refclk`` and falls only on its falling edge, as in the block's view.

Known limitations
-----------------

Both levels pass sign-off from one clean ``make signoff`` (``signoff-core-17``,
``signoff-chip-13``), and flat timing passes with the fill's upper bound,
with fill on one side of each check and without fill. ``signoff/pending`` holds one row, ``fill-timing``, since the
sign-off command's extraction leaves metal fill out (run record ``fill-1``).
The limitations below stand.

=============================================== ====================================================== ====================
limitation                                      figure                                                 run
=============================================== ====================================================== ====================
slot-metric window, tightest margins            setup +0.021 ns (``sm_data[6]``, slow) and hold        ``signoff-clean-8``,
                                                +0.012 ns (``sm_data[0]``, fast) with fill on one      flat
                                                side; +0.094 ns and +0.121 ns at the chip's pins in
                                                its own run; the trim was chosen on ``route-10``
register hold in test modes                     +0.008 ns flat in ``shift`` at fast with fill on the   ``signoff-clean-8``,
                                                capture side alone, +0.013 ns with fill on both        flat
timing with fill                                the sign-off command times without fill; our flat      ``fill-timing`` in
                                                timing bounds it from both sides and takes fill on     ``signoff/pending``,
                                                one side of each check (``make flat-timing``)          ``spares-1``
spare clusters where logic is packed            12 of 62 clusters span more than 50 um from their      ``spares-1``
                                                centre, the widest 157 um; three port buffers above
                                                the re-binner SRAMs are 176 um from a cluster
fill near critical nets                         fill keeps 2 um (1 um on the layers above and below)   ``fill-1``,
                                                from 197 nets; a change to the layout names them again ``signoff-clean-8``
                                                in the fill stage, and Metal5 is at 35.5% against the
                                                kit's 35% minimum
macros written during scan shift                every macro's enable and write pins come from scan     design, not in
                                                flops                                                  ``signoff/pending``
=============================================== ====================================================== ====================

Every setup, hold and clock check of the block passes in
``signoff-core-17``. Clock-pin slew is at most 130.3 ps at typical, and the
port skews are ``ev0_clk`` 0.287 ns and ``ev1_clk`` 0.401 ns of 0.6 and
``clk_core`` in shift 0.943 ns of 1.2.
