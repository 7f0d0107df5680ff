Bunting-PCR memory BIST
=======================

``pcr_core`` holds eight SRAM macros, and one March C- controller
(``u_mbist``) tests all of them in parallel on ``clk_core``. It reaches each
macro through the macro's own BIST pins (``A_BIST_*`` and ``B_BIST_*`` with
``*_BIST_EN``), so the functional pins keep their drivers. Every macro has a
failure bit of its own, which is set at the first wrong read and held until
the next ``rst_n``. The rules are those of *Bunting-PCR specification*,
section Memory BIST. These notes give the procedure at the pins and the values
that a good part and each planted fault leave.

=== ============ ================================== =========================================
bit macro        instance in the final netlist      kind and use
=== ============ ================================== =========================================
0   ``u_cal0``   ``u_cal0/u_table/u_macro``         1P 1024x16, calibration table of port 0
1   ``u_cal1``   ``u_cal1/u_table/u_macro``         1P 1024x16, calibration table of port 1
2   ``u_bin0``   ``u_rebinner/u_bin0/u_macro``      2P 256x16, re-binner window store
3   ``u_bin1``   ``u_rebinner/u_bin1/u_macro``      2P 256x16, re-binner window store
4   ``u_bin2``   ``u_rebinner/u_bin2/u_macro``      2P 256x16, re-binner window store
5   ``u_fifo0``  ``u_metric_fifo/u_fifo0/u_macro``  2P 256x16, metric FIFO
6   ``u_fifo1``  ``u_metric_fifo/u_fifo1/u_macro``  2P 256x16, metric FIFO
7   ``u_fifo2``  ``u_metric_fifo/u_fifo2/u_macro``  2P 256x16, metric FIFO
=== ============ ================================== =========================================

The bit numbers are those of ``BIST_STATUS[7:0]``.

Starting BIST
-------------

BIST runs once after ``rst_n`` whenever ``bist_mode`` is high at the release
of ``rst_n``. The board or tester does the following:

1. Holds ``test_mode`` and ``scan_en`` low. ``test_mode`` would drop the holds
   that keep the other domains in reset, and ``scan_en`` opens every clock
   gate, so the cycle counter would also count outside the run.
2. Runs ``clk_core`` at up to 100 MHz, already while ``rst_n`` is low. The
   strap's synchronizer and the domain hold flops have no reset and must have
   followed the strap before the release. The final-netlist run holds
   ``rst_n`` low for 20 cycles.
3. Sets ``bist_mode`` high while ``rst_n`` is low, then releases ``rst_n``.

The strap passes a two-flop synchronizer. Its value at the first rising edge
of ``clk_core`` after the release is frozen at the third, when the register
file's reset has ended, and the controller starts in the same cycle. We keep
the strap steady from at least two ``clk_core`` cycles before the release
until a result pin rises. A strap held for the whole session does that. A
change of ``bist_mode`` outside reset has no effect until the next ``rst_n``.

Only ``clk_core`` must run. The controller, the register file, both tables
and the re-binner's macros are on it, and port B of the metric FIFO macros is
on the slot-metric clock, which the sampled strap sets to ``clk_core``.
``ev0_clk``, ``ev1_clk`` and ``sm_refclk`` drive nothing during the run,
because the event, core and slot-metric logic are held in reset throughout.
Every run so far had them running at their ``func`` periods, so a run with
them stopped has not been simulated. ``spi_sclk`` is needed only for SPI
frames, which may start at any time after ``rst_n`` rises, since the register
file runs during BIST.

While BIST runs, words on the event ports are ignored and leave ``MERGED``,
``DROP0`` and ``DROP1`` at 0. ``sm_clk``, ``sm_valid`` and ``sm_data`` are 0
from 200 ns after the release. Both runs below check the slot-metric pins,
and the RTL bench also checks the counters.

March sequence
--------------

Each macro runs March C- with solid backgrounds (every bit of a word 0, or
every bit 1) and every byte-mask bit set, one operation a cycle.

======= ========== ============ ==========================================
element direction  operations   note
======= ========== ============ ==========================================
0       up         w0
1       up         r0, w1       first read of 0 after the initial writes
2       up         r1, w0
3       down       r0, w1       starts at the last address
4       down       r1, w0       starts at the last address
5       up         r0           final check of the 0 background
======= ========== ============ ==========================================

That is 10 operations a word. The tables take 10 x 1024 = 10,240 cycles. The
two-port macros run the sequence twice over their 256 words in 5,120 cycles,
first writing on port A and reading on port B, then writing on B and reading
on A, and they finish in the first half of the tables' run.

Operations leave the controller through one register set per macro group,
placed by the group. The macro reads in the next cycle, its read data is
registered by the group in the one after, and the compare into the failure
map takes the following edge. ``BIST_EN`` rises two cycles ahead of the first
operation and stays high after the run, because the macros allow no access in
the cycle before or after it changes. Functional access to the macros
therefore needs the next ``rst_n``.

Run length
----------

The run is counted in rising edges of ``clk_core`` from the release of
``rst_n`` to the edge that raises ``bist_pass`` or ``bist_fail``. The
sequence alone fixes it, so it is the same on RTL and on the final netlist at
any clock period.

================================================ =======
step                                             edges
================================================ =======
register file leaves reset                       2
strap frozen, controller leaves idle             1
``BIST_EN`` raised, sequencers started           2
March on the tables                              10,240
end of the sequence seen                         1
compare pipeline drained                         4
result registers                                 1
total                                            10,251
================================================ =======

The specification allows 12,000 cycles, so the margin is 1,749 cycles. At
100 MHz the run takes 102.5 us. ``BIST_CYCLES`` counts the edges at which the
controller is out of idle and not yet done, 10,247, which is 4 fewer than the
count at the pins.

Results
-------

Both result pins come from registers on ``clk_core``. They are 0 in reset,
while BIST runs and in ``func``, rise at edge 10,251, and hold until the next
``rst_n``. The board reads them as levels.

============= ======== ======================== ====================================
pin           pad      value after the run      meaning
============= ======== ======================== ====================================
``bist_pass`` north 15 1 when every bit of the  no macro failed
                       failure map is 0
``bist_fail`` north 16 1 when any bit is 1      at least one macro failed
============= ======== ======================== ====================================

Over SPI the same results and the failure map can be read at any time after
``rst_n`` rises (*Bunting-PCR interface*, section Registers).

======= ================ ======== =============================================
addr    register         bits     contents
======= ================ ======== =============================================
0x03    ``STATUS``       6        sampled ``bist_mode``
                         7        BIST done
                         8        ``bist_pass``
                         9        ``bist_fail``
0x28    ``BIST_STATUS``  7:0      failure bit of each macro, as in the first
                                  table
                         8        done
                         9        running
0x29    ``BIST_CYCLES``  15:0     cycles of the last run
======= ================ ======== =============================================

A read during the run shows ``BIST_STATUS`` with bit 9 set and bit 8 clear,
and any failure bit already set. ``STATUS[7:6]`` reads ``01`` then.

Expected values
---------------

=================================== ============ =============== ================ ===================
case                                pins         ``BIST_STATUS`` ``STATUS[9:6]``  run
=================================== ============ =============== ================ ===================
good part, RTL                      pass         ``0x0100``      ``0111``         ``signoff-core-3``
good part, final netlist            pass         ``0x0100``      not read         ``route-6``, ``route-8``,
                                                                                     ``signoff-clean-5``
three planted faults, RTL           fail         ``0x0143``      ``1011``         ``signoff-core-3``
two planted faults, final netlist   fail         ``0x0103``      not read         ``route-6``
=================================== ============ =============== ================ ===================

A pass leaves ``bist_pass`` at 1 and ``bist_fail`` at 0, a fail the other way
round. Every case ends at edge 10,251, and ``BIST_CYCLES`` reads 10,247 on the
final netlist and lies within 8 of the pins' count on RTL.

The RTL rows are the bench's ``bist`` run without and with ``+bist_fault``,
which passed in sign-off's bench check. The final-netlist rows are ``make -C
tests/bist bist-gate`` and ``make -C tests/bist bist-gate-bad-fault`` on the
routed ``pcr_core``. The bad case must fail, and it does so.

.. code-block:: text

   FAIL BIST_STATUS 0103 after BIST, not 0100
   FAIL bist_gate 3 errors

With ``+bist_fault`` the bench's own macro models plant three faults.

=========== ======= ==== ========================================== ========================================== ========
macro       word    bit  fault                                      first read that shows it                   status
=========== ======= ==== ========================================== ========================================== ========
``u_cal1``  0x2A5   5    stuck at 1                                 read of 0 in element 1                     bit 1
``u_cal0``  0x15A   9    cannot fall once a 1 has been written      read of 0 in element 3, after element 2    bit 0
                                                                    has written 0 over element 1's 1, or else
                                                                    in element 5
``u_fifo1`` 0x5C    11   stuck at 1, set by a write on either port  read of 0 in element 1 of the first pass   bit 6
=========== ======= ==== ========================================== ========================================== ========

On RTL the bench uses its table model for both tables and its wrapper of the
kit's two-port core for all six two-port macros, so all three faults show,
and ``BIST_STATUS`` is 0x0100 (done) with bits 0, 1 and 6, that is
``0x0143``. The final-netlist bench replaces only the table model. Its six
two-port macros are the kit's models and carry no fault, so ``u_fifo1`` passes
and ``BIST_STATUS`` ends at ``0x0103``.

Each fault also guards a part of the controller. The transition fault in
``u_cal0`` is missed by a March whose ascending elements after the first
start at the last address. The last compare of ``u_fifo1`` is at another word
and passes, so its failure shows only because the failure bit is held.

Leaving BIST
------------

The part stays in BIST mode until the next ``rst_n``. The other domains stay
held, ``BIST_EN`` stays high and the results are kept. To return to
functional operation:

1. Read the results. ``rst_n`` clears them.
2. Drive ``rst_n`` low, set ``bist_mode`` low, and release ``rst_n``.
3. Load both calibration tables again over SPI (``TABLE_ADDR``, then
   ``TABLE_DATA`` writes), then the other registers as after power-up.

The tables must be loaded again because BIST overwrites them. A good table
holds 0x0000 in every word after element 4, so a part whose tables were not
loaded again shows no error and simply applies no correction. The two-port
macros need no reload, since the re-binner marks every entry drained at reset
and the metric FIFO's pointers start from zero.

Figures
-------

=========================================== ================= ================================
figure                                      value             run
=========================================== ================= ================================
BIST cycles at the pins, RTL bench          10,251            ``signoff-core-3``
BIST cycles at the pins, final netlist      10,251            ``route-6``, ``route-8``,
                                                              ``signoff-clean-5``
``BIST_CYCLES``, final netlist              10,247            ``route-6``, ``route-8``
limit of the specification                  12,000
``BIST_STATUS``, good part                  ``0x0100``        ``signoff-core-3``, ``route-6``
``BIST_STATUS``, RTL with three faults      ``0x0143``        ``signoff-core-3``
``BIST_STATUS``, final netlist, bad case    ``0x0103``        ``route-6``
=========================================== ================= ================================
