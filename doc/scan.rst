Bunting-PCR scan test
=====================

``pcr_core`` is full scan. Every flop except the first stage of each
synchronizer is a scan flop, 7,594 in all, and they form eight chains that
enter on ``ev0_data[7:0]`` and leave on ``sm_data[7:0]``. The flow swaps the
flops for their scan twins after synthesis (``flow/scan_replace.tcl``) and
stitches the chains by location once the block is placed
(``flow/scan_stitch.tcl``). ``scripts/check_scan.tcl`` checks the chains, and
a shift simulation on the final netlist moves a pattern through all of them.
The rules are those of *Bunting-PCR specification*, section Scan.

No test patterns are generated. The flow has no ATPG step, so there are no
stuck-at or transition patterns and no fault coverage figure. Whoever writes
the patterns takes the final netlist, the chain order of the stitch report
and the mode settings below.

Test mode
---------

``test_mode`` is a static pin that selects test mode for a whole session.
While it is high:

- every domain clock mux (``ev0_clk``, ``ev1_clk``, ``spi_sclk`` and the
  slot-metric clock) selects ``clk_core``, so every flop and lockup latch runs
  on the tester's clock through the tree of its own domain,
- every reset synchronizer is bypassed, and ``rst_n`` reaches every
  asynchronous reset directly, the SPI shift logic's included, which
  ``spi_cs_n`` then no longer resets,
- the soft-reset and BIST hold requests are dropped,
- ``sm_data[k]`` carries the end of chain ``k`` through the scan-out mux in
  front of the port.

``scan_en`` is the shift enable of every scan flop and the test enable of
every clock gate. In shift every gated clock therefore runs, and in capture
each gate follows its functional enable.

``sm_clk`` and ``sm_valid`` are not scan outputs, and the tester must not
strobe them. The forwarded clock's enable register is itself a scan flop near
the end of chain 7, so ``sm_clk`` follows ``clk_core`` in shift whenever that
flop holds a 1. In capture the register loads 0 at the first falling edge,
and ``sm_clk`` stays low from there on. In test mode the selects of
``sm_valid``'s DDR mux take the slot-metric tree's clock through a mux on
``test_mode`` instead of through the lag line, so that ``sm_valid`` changes
within the cycle like the scan outputs, and the chip's shift and capture
constraints time it against the same strobe.

================================ ======================== ==========================
pin                              shift                    capture
================================ ======================== ==========================
``test_mode``                    1                        1
``scan_en``                      1                        0
``clk_core``                     25 MHz test clock        capture pulses at 25 MHz
``rst_n``                        held at 1                may be pulsed, away from
                                                          the capture pulse
``ev0_clk``, ``ev1_clk``,        held at 0                held at 0
``sm_refclk``, ``spi_sclk``
``bist_mode``                    0                        0
``ev0_data[7:0]``                scan inputs              primary inputs
``sm_data[7:0]``                 scan outputs             scan outputs
other inputs                     primary inputs           primary inputs
================================ ======================== ==========================

Chains
------

Chains differ in length by at most 5%, and each is cut where it saves a
lockup latch if that moves the cut by no more than 1% of a chain. Within a
chain the flops are grouped by the clock port and edge that clock them in
``func``, domains follow each other from west to east, and each group is
walked in a serpentine of columns.

====== =============== =============== ====== ======== ====== ============================================
chain  scan in         scan out        flops  lockups  shift  clock and edge segments, from the scan input
                                                       cycles
====== =============== =============== ====== ======== ====== ============================================
0      ``ev0_data[0]`` ``sm_data[0]``  949    1        948    ``ev0_clk`` fall 8, rise 941
1      ``ev0_data[1]`` ``sm_data[1]``  950    4        949    ``ev0_clk`` rise 456, ``spi_sclk`` rise 48,
                                                              fall 16, ``ev1_clk`` fall 8, rise 422
2      ``ev0_data[2]`` ``sm_data[2]``  949    0        949    ``ev1_clk`` rise 949
3      ``ev0_data[3]`` ``sm_data[3]``  949    1        949    ``ev1_clk`` rise 26, ``clk_core`` rise 923
4      ``ev0_data[4]`` ``sm_data[4]``  949    0        949    ``clk_core`` rise 949
5      ``ev0_data[5]`` ``sm_data[5]``  950    0        950    ``clk_core`` rise 950
6      ``ev0_data[6]`` ``sm_data[6]``  949    0        949    ``clk_core`` rise 949
7      ``ev0_data[7]`` ``sm_data[7]``  949    2        949    ``clk_core`` rise 789, ``sm_refclk`` fall
                                                              10, rise 150
====== =============== =============== ====== ======== ====== ============================================

Flops, lockups and shift cycles are those of the scan check on the final
database of ``route-5``, and the segments those of the stitch report of the
same run. The lengths spread by 0.11%.

A rising-edge flop adds a shift cycle. A falling-edge flop adds one only
after another falling-edge flop, because after a rising-edge flop or the
scan input it takes the bit in the second half of the same cycle, so chain 0,
which starts on eight falling-edge flops, needs one cycle less than its
length. Every chain ends on a rising-edge flop, so its last bit reaches the
scan output on the rising edge, as the tester's strobe expects.

The scan flops divide among the functional clocks as follows.

============== ======= =======
clock          rise    fall
============== ======= =======
``clk_core``   4,560
``ev0_clk``    1,397   8
``ev1_clk``    1,397   8
``sm_refclk``  150     10
``spi_sclk``   48      16
============== ======= =======

These counts are those of the swap report of ``route-4``.

The 127 first stages of synchronizers keep their plain flops, so that their
outputs still feed only the second stages. No chain ends on one.

Lockup latches
--------------

A lockup latch (``sg13g2_dllrq_1``, reset tied high) stands wherever the
clock port or the edge changes along a chain. At a change of port it is
clocked from the launching flop's domain and is open in the half cycle after
the launching edge, which gives the receiving flop half a cycle of hold
against the skew between the two trees. At a change of edge within one port
it is clocked from the receiving flop's clock and is open from the launching
edge to the receiving one. No chain changes port and edge at the same place.

==================== ====== ========== ======================================= ======================
latch                chain  position   between                                 clocked from
==================== ====== ========== ======================================= ======================
``scan_lockup_0_0``  0      941        ``ev0_clk`` rise to fall                receiving flop
``scan_lockup_1_0``  1      456        ``ev0_clk`` rise to ``spi_sclk`` rise   ``ev0_clk``
``scan_lockup_1_1``  1      505        ``spi_sclk`` rise to fall               receiving flop
``scan_lockup_1_2``  1      522        ``spi_sclk`` fall to ``ev1_clk`` fall   ``spi_sclk``
``scan_lockup_1_3``  1      531        ``ev1_clk`` fall to rise                receiving flop
``scan_lockup_3_0``  3      26         ``ev1_clk`` rise to ``clk_core`` rise   ``ev1_clk``
``scan_lockup_7_0``  7      789        ``clk_core`` rise to ``sm_refclk`` rise ``clk_core``
``scan_lockup_7_1``  7      940        ``sm_refclk`` rise to fall              receiving flop
==================== ====== ========== ======================================= ======================

The position counts the elements of the chain from its scan input, latches
included, and comes from the stitch report of ``route-4``.

Shift and capture
-----------------

A pattern is applied as follows:

1. With ``clk_core`` held low, set ``test_mode`` and ``scan_en`` high,
   ``rst_n`` high and the other clocks low.
2. Shift 950 cycles, the longest chain's count. Each chain shorter than that
   takes its leading bits as filler. The scan outputs show the previous
   pattern's captured values meanwhile.
3. Stop ``clk_core`` low and set ``scan_en`` low.
4. Apply the capture pulses on ``clk_core``. Rising-edge flops capture at the
   rising edge and falling-edge flops at the falling edge of a pulse.
5. Stop ``clk_core`` low, set ``scan_en`` high, and shift out while the next
   pattern shifts in.

Neither test-mode SDC times the ``scan_en`` transition itself, since both
hold it as a case value. We change it only with ``clk_core`` stopped low and
leave a full test period before the next edge.

At the pins the chip's shift and capture SDCs give these budgets, with the
5% derate and 0.3 ns of setup uncertainty.

======================================== =============================================
item                                     budget at the pins
======================================== =============================================
``clk_core``                             40 ns period, edges from the tester at the pin
inputs (``ev0_valid``, ``ev0_data``,     change 0 to 10 ns after the rising edge
``ev1_valid``, ``ev1_data``,
``spi_cs_n``, ``spi_mosi``)
outputs                                  strobed with 10 ns of output delay, that is
                                         30 ns after the rising edge, and held to the
                                         next rising edge
``rst_n`` in capture                     within 20 ns of the pin at every reset pin
``bist_mode``                            strap, within 20 ns
deselected clocks                        held at 0
======================================== =============================================

Flat timing of both levels on ``route-8`` gives the margins at the pins in
both modes. The scan inputs meet their budget with 7.633 ns of setup (slow)
and 0.094 ns of hold (fast). Every chain now ends on a rising-edge flop, and
the scan outputs and ``sm_valid`` meet the strobe at 30 ns with 0.730 ns to
spare at the slow corner (on ``route-4``, chains 0 and 7 ended on
falling-edge flops and missed it by up to 1.935 ns). The shift simulation
checks each bit at 38 ns.

Inside the block the test clock's port registers lie within 0.925 ns of
their mean arrival at the slow corner in shift, against 1.2 ns, and every
chain link meets setup and hold in shift and capture at every corner
(``signoff-core-11``; in ``signoff-core-6`` the registers had been 1.204 ns
apart and one port-1 FIFO link had missed hold by 0.004 ns). The shift
simulation has no timing, so hold on a link is shown by sign-off alone.

Shift simulation on the final netlist
-------------------------------------

``make -f tests/scan/scan.mk scan-final`` first runs the scan check on the
final database and writes each chain's shift cycles. The check walks every
chain from ``ev0_data[k]`` to the test-mode mux of ``sm_data[k]``, looking
through the buffers and delay cells that repair added, and fails when:

- a chain has more or fewer than one scan load at any step, loops, or ends
  elsewhere than ``sm_data[k]``,
- a scan flop is on no chain or on two, or its ``SCE`` is not driven by
  ``scan_en``, or a clock gate's ``SCE`` is not,
- the clock or edge changes with no lockup latch, or a latch is clocked from
  the wrong side or has its reset untied,
- a chain ends on a synchronizer's first stage,
- a lockup latch or scan-out mux drives a macro pin,
- the chains differ in length by more than 5%.

A netlist written from the same database, with the clock tree, repair and
hold buffers, antenna diodes and fill, is then built in Verilator with the
kit's cell and SRAM models. ``scan_en`` and ``test_mode`` are tied high and
``clk_core`` runs at 40 ns. A random pattern enters all eight chains at
once, changing 10 ns after each rising edge, and ``sm_data`` is read at
38 ns. The run lasts the longest chain's shift cycles plus 200, and each
chain must show every bit after exactly its own count of shift cycles.

========================================= ========================================== ==========
command                                   result                                     run
========================================= ========================================== ==========
``make -f tests/scan/scan.mk scan-final`` 8 chains of 949 to 950 flops, 948 to 950   ``route-4``
                                          shift cycles, 8 lockups, 200 to 202 bits
                                          of each chain arrive, ``PASS scan_shift
                                          8 chains``
========================================= ========================================== ==========

Its bad cases, a copy of the database that skips the middle flop of chain 3,
must fail in both the check and the simulation. Their results are in
*Bunting-PCR verification*, section Final-netlist simulations.

Cells outside the chains
------------------------

A pattern generator must treat these cells as they are:

- the 127 synchronizer first stages, plain flops on their own domain clocks,
  which capture but cannot be loaded or observed directly,
- the eight lockup latches, transparent in the half cycles given above,
- the clock gates, open in shift and following their enables in capture,
- the clock muxes and the reset bypasses, fixed by ``test_mode``,
- the eight SRAM macros, whose outputs feed scan flops and whose inputs come
  from scan flops.

Every enable and write pin of the macros, and ``BIST_EN``, is driven by a
scan flop. Shifting therefore writes arbitrary words into all eight
macros. After scan test the calibration tables must be loaded again, as after
BIST (*Bunting-PCR memory BIST*, section Leaving BIST).

Figures
-------

======================================== ========================= ===================
figure                                   value                     run
======================================== ========================= ===================
scan flops, chains                       7,594 in 8 chains         ``signoff-clean-5``
chain lengths                            949 to 950 flops          ``signoff-clean-5``
shift cycles                             948 to 950                ``signoff-clean-5``
lockup latches                           8                         ``signoff-clean-5``
shift simulation                         passes, 8 of 8 chains     ``signoff-clean-5``
scan-input setup and hold, flat          8.149 ns (slow),          ``signoff-clean-5``
                                         0.052 ns (fast)
scan-output setup at the 30 ns strobe    +0.549 ns (slow)          ``signoff-clean-5``
shift hold inside the block              +0.087 ns (slow),         ``signoff-core-14``
                                         +0.032 ns (fast)
port skew on the test clock              0.937 ns (limit 1.2)      ``signoff-core-14``
======================================== ========================= ===================
