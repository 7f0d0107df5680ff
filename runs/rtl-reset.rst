RTL reset: clock gates open in reset
====================================

The first RTL change after the freeze at f6800f3. Its reason is the failing
gatesim of ``pcr_chip`` (``chip-1``, ``signoff-chip-2``), now also shown by a
test of its own.

Cause
-----

The chip's gatesim simulates ``pcr_core`` from its RTL in two-state
Verilator from random starts, with ``rst_n`` low from time zero. A reset
synchronizer whose second stage starts at 0 never gives a falling edge. Every
register behind a clock gate was clocked only through its enable, which
stays low in reset, so a register whose reset gave no edge kept its random
start value after ``rst_n``. The first reads after ``rst_n`` then showed the
soft-reset bits, the configuration registers and the counter bases of
``spi_regs`` at random values, and ``MERGED`` at ``0x2c3b8b13``. The gated
registers of the frozen RTL all have an asynchronous reset or none, so the
silicon is held by the reset level. Any register behind a gate that is
cleared on a clock edge, as a synchronous reset is, had the same fault.

The four-state check (``tests/xreset``) passed on the frozen RTL, because X
from the unknown enable turns the gated clock to X as well, and Icarus then
takes the reset.

Failing test on the frozen RTL
------------------------------

``make -C tests/random_reset check`` builds ``pcr_chip`` with
``--x-initial unique``, holds ``rst_n`` low from time zero, reads the register
file over SPI after the release and watches the pins, from seeds 1 to 4 and
from all ones, with ``bist_mode`` at 0 and at 1 (verification notes,
random-start reset check). On the RTL of f6800f3:

.. code-block:: text

   func-seed1   FAIL  16 errors, first: 7052.5 ns register 01 after rst_n is 0x2, expected 0x3
   func-seed2   FAIL  4 errors, first: 40552.5 ns register 10 after rst_n is 0x74c2, expected 0x0
   func-seed3   FAIL  1 errors, first: 53952.5 ns register 14 after rst_n is 0x73b6, expected 0x0
   func-seed4   FAIL  11 errors, first: 10402.5 ns register 02 after rst_n is 0xd, expected 0x0
   func-ones    PASS
   bist-seed1   FAIL  15 errors, first: 7052.5 ns register 01 in BIST after rst_n is 0x2, expected 0x3
   bist-seed2   FAIL  2 errors, first: 40552.5 ns register 10 in BIST after rst_n is 0x74c2, expected 0x0
   bist-seed3   PASS
   bist-seed4   FAIL  11 errors, first: 10402.5 ns register 02 in BIST after rst_n is 0xd, expected 0x0
   bist-ones    PASS
   RANDOM RESET FAIL good: a register or pin was not at its reset value

Seven of ten runs fail, with 60 wrong reads and no wrong pin. Among them
are every configuration register, both high halves, ``MERGED``, the drop and
epoch-error counters and ``REC_DROP``. Seeds 5 to 104 failed in 167 of 200
runs.

Change
------

``clock_gate`` has a new input ``rst_ni``, the domain's active-low reset,
and drives the kit gate's ``GATE`` pin with ``enable_i | ~rst_ni``. The
instances (38 in nine modules, 116 gates once the generate loops are
expanded) connect the reset of the registers that they clock, which is
released by a synchronizer on the gate's own clock: ``rst_ni`` in the core
and register-file modules, ``wr_rst_ni`` for the entries of ``event_fifo``
and ``ev_rst_ni`` for the drop and epoch-error counters of ``event_port``.
The SPI write gate in ``spi_slave`` is the exception and takes ``1'b1``.
``spi_sclk`` does not run in reset, so there is nothing to pass, and the
register-file reset of its registers is not synchronous to ``spi_sclk``. It
would add a crossing into the gate, and in a frame cut by ``rst_n`` its
release could meet an ``spi_sclk`` edge and toggle ``frame_toggle_q``.
``SCE`` stays on ``scan_en``, so scan is unchanged. No register was given a
new reset, and the registers on SRAM pins keep their synchronous reset
alone.

The enable now depends on the domain's synchronizer output, a flop of the
same clock, whose asynchronous assertion the latch of the gate holds off
until the clock is low. A gated register is now clocked at the edge that
releases its reset, as an ungated one always was.

The unit test of the register file released ``rst_n`` with a blocking
assignment at a rising clock edge. With the gates open in reset, that
release raced the gated registers and ``LOCK_THRESH`` and ``SLOT_THRESH``
loaded their write path. The release now comes 1 ns after the edge, as it
does behind the synchronizer.

Results after
-------------

======================================== ========================== ======================
check                                    frozen RTL (f6800f3)       after the change
======================================== ========================== ======================
random-start check, CI seeds             7 of 10 runs fail          10 of 10 pass
random-start check, seeds 5 to 104       167 of 200 fail            200 of 200 pass
``check-bad`` (gate enable alone)        --                         fails, as the frozen RTL
chip gatesim, synth and final            fails from seed1 and       24 of 24 runs pass
                                         seed3, all 12 runs
bench of ``pcr_core`` (12 runs)          pass                       pass, 100.0 Mevents/s,
                                                                    10,251 BIST cycles
mutants of ``pcr_core``                  28 of 30, 16 of 20         29 of 30, 17 of 20
                                         (``mutants-bench/run4``)
mutants of ``pcr_chip``                  30 of 30, 18 of 20         30 of 30, 18 of 20
coverage of ``pcr_core``                 1299 of 1305 lines,        the same
                                         471 of 478 branches
four-state check and its bad case        pass, bad fails            pass, bad fails
unit tests (``ci-unit``)                 pass                       pass
synthesis, logic cells                   29,976                     29,970
synthesis, logic area                    609,652 um2                611,258 um2
======================================== ========================== ======================

The chip's gatesim was run with ``signoff run signoff/pcr_chip.toml --only
gatesim`` on the chip netlists of ``route-4``, where ``pcr_core`` is
simulated from its RTL. The check still reports FAIL, but only because its
row in ``signoff/pending`` now covers nothing:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 159 s
           fail pending/*: nothing fails under the pending row pcr_chip:gatesim: remove the row

The mutant draw of ``pcr_core`` moved with the new expression in
``clock_gate``. Its survivors are ``rebinner.sv:154`` (all),
``rebinner.sv:149`` and both mutants of ``symbol_lock.sv:164`` (control),
each described in the verification notes. One mutant that holds a gate's
reset input released was proved to change no output from a start of zeros
and was replaced. The chip's draw keeps its two survivors. The seven
coverage misses are the same, at line numbers moved by the added ports.

Synthesis was run with ``flow/synth.tcl`` on both RTL versions with the same
Yosys. Both have 7,721 flops and 116 gates. The frozen count of 7,722
registers in ``cells.txt`` includes one ``sg13g2_dlygate4sd1_1``, which the
script's name match takes for a latch. The area rises by 1,606 um2 (0.26%)
with the reset terms and ABC's new mapping of the enables. Cells and macros
come to 1,115,728 um2, 51.7% of the 2720 x 793.8 um outline, so the outline
stands.

Not done and still open
-----------------------

- The block was not hardened again. The core's own netlists come from the
  frozen RTL, so the core's ``rtl`` check and its gatesim on netlists judge
  the old design until the next pass through the flow.
- The SPI shift logic has no clock in reset, so a two-state simulation that
  starts in reset leaves its bit counter and read shift register at their
  start values until the end of the first frame. The chip's bench met this
  in ``workload`` from 8 of 20 random starts outside sign-off's seeds
  (``ID read first after rst_n is 0x0``) and in ``bist``, ``bist_fault``
  from 3 of 20 (``spi_miso`` high during the write in reset). Sign-off's
  seeds 1 to 3 do not meet it. The silicon is held by the reset level, and
  the random-start check sends a frame without clock edges first.

RTL change for release 1.6: lock loss kept in STATUS
====================================================

The second RTL change after the freeze, for release 1.6, the metal-only
revision of release 1.5 (788007b). Commit 4a5ca57 changes ``spi_regs``
alone.

Reason
------

A controller that polls over SPI sees only the live lock bits in
``STATUS``, so a loss of symbol lock that recovered between two polls left
no trace there. ``STATUS`` bit 10, ``LOCK_LOST``, now keeps the loss, by the
rules in *Bunting-PCR specification*, section Symbol lock, and *Bunting-PCR
interface*, section Requests that meet.

Failing test on release 1.5's RTL
---------------------------------

The new bench and unit-test cases were written from the specification and
run first on a copy of the tree with the ``rtl/`` of 788007b: the chip's
bench with ``tb/run.sh`` (all twelve runs) and the control unit tests with
``tests/unit/run_control.sh``. The cases are listed in *Bunting-PCR
verification* (bench runs ``lockloss`` and ``resets``, section Lock loss).
On the RTL of 788007b:

.. code-block:: text

   test=lockloss  FAIL  4 errors, first: 544501.7 ns STATUS LOCK_LOST polled in lockloss, 1 falls of lock_sym so far is 0x0, expected 0x1
                  also: 544501.7 ns LOCK_LOST polled after the loss of guard hits is 0x0, expected 0x1
                  also: 598218.0 ns STATUS LOCK_LOST is 0x0, expected 0x1
   test=resets    FAIL  20 errors, first: 604458.0 ns STATUS LOCK_LOST at a counter read, 1 falls of lock_sym so far is 0x0, expected 0x1
                  also: 614508.0 ns LOCK_LOST after the core soft reset and the relock is 0x0, expected 0x1
                  also: 1658608.0 ns LOCK_LOST held from the core soft resets is 0x0, expected 0x1
                  also: 1772058.0 ns LOCK_LOST after the loop restart is 0x0, expected 0x1
                  also: 1814958.0 ns LOCK_LOST held across the relock after the loop restart is 0x0, expected 0x1
   spi_regs_tb    FAIL  6 errors, first: STATUS after a loss of lock: read 02a5 from 03, expected 06a5
                  also: fall taken at edge 4, write at edge 4: read 02a5 from 03, expected 06a5
                  also: LOCK_LOST before rst_n: read 02a5 from 03, expected 06a5

The other ten bench runs and the other control unit tests passed.

The cases that expect the bit at 0 (before the first lock, after a write to
``STATUS``, after ``rst_n``) cannot fail on an RTL without the bit. They
were seen to fail in the register file's unit test on copies of
``spi_regs.sv`` with one fault each:

.. code-block:: text

   no clear by a write   FAIL  8 errors, first: LOCK_LOST after a write of 0 to STATUS: read 06a7 from 03, expected 02a7
   no reset of the bit   FAIL  1 errors, first: STATUS after reset: read 06a5 from 03, expected 02a5
   set on lock_sym low   FAIL  6 errors, first: STATUS: read 06a5 from 03, expected 02a5
   clear wins a meeting  FAIL  1 errors, first: fall taken at edge 4, write at edge 4: read 02a5 from 03, expected 06a5

Change
------

``spi_regs`` keeps ``lock_sym`` delayed by one ``clk_core`` cycle and sets
``lock_lost_q`` when the delayed value is 1 and ``lock_sym`` is 0. Otherwise a
committed write to address ``0x03`` clears it, so a fall wins over a write in
the same cycle. Both flops are reset by the register file's reset, which
comes from ``rst_n`` alone, and ``STATUS`` reads ``lock_lost_q`` in bit 10.
No other register or output changed.

The bench, the unit tests and the model changed with it:

- The reference model sets ``LOCK_LOST`` when a lock ends in a run, and the
  expected-values file of every run has an 18th line with it (1 in
  ``lockloss``, 0 elsewhere). The vectors were made again with their
  generator; only that line changed.
- The chip's bench checks every ``STATUS`` read against the falls of the
  ``lock_sym`` pin, polls ``STATUS`` through ``lockloss``, and checks the
  core soft reset, ``LOOP_RESTART``, the relock, a write to ``STATUS`` and
  ``rst_n`` in ``resets``.
- The register file's unit test drives ``lock_sym`` and places a fall in the
  cycle of a clearing write. ``core_control_tb`` now compares ``STATUS`` bit
  10 as well, which reads 0 there since no lock is reached.

No expected value of an earlier ``STATUS`` read changed. The chip's bench
compared only bits 9:0 in slices, the register file's unit test held
``lock_sym`` at 0 (``0x02A5`` still), ``core_control_tb`` masked bits 9:6 and
the random-start check compares bit 10 with its reset value 0.

Results after
-------------

=============================================== ====================== ======================
check                                           release 1.5's RTL      after the change
                                                (788007b)              (4a5ca57)
=============================================== ====================== ======================
bench of ``pcr_chip``, ``tb/run.sh``, new cases ``lockloss``,          12 of 12 pass
                                                ``resets`` fail
control unit tests (``run_control.sh``)         ``spi_regs_tb`` fails  pass
``make -C tests/unit all``                      --                     pass
other unit tests of ``ci-unit`` (four-state and --                     pass
random-start checks, input side, timing loop)
model checks and ``gen_vectors.py --check``     --                     pass, 24 of 24
=============================================== ====================== ======================

Sign-off's CI checks of ``pcr_chip`` (``--only
lock,design,bench,mutants,coverage``) on the RTL of 4a5ca57, with the bench
before the new cases and with it:

=============================================== ====================== ======================
figure                                          bench before the cases bench with the cases
=============================================== ====================== ======================
mutants, all modules                            30 of 30               30 of 30
mutants, control                                18 of 20               18 of 20
coverage of lines                               1307 of 1315           1309 of 1315
coverage of branches                            475 of 483             476 of 483
bench check, twelve runs                        pass, 245 s            pass, 274 s
simulation time of the runs (CPU)               24.5 s                 24.8 s
whole command                                   8 min 24 s (no lock)   8 min 35 s
=============================================== ====================== ======================

The draw of mutants has no mutant in the new logic. Before the new cases,
the clear of ``LOCK_LOST`` (``spi_regs.sv:390``) was the one line and branch
of it not reached. The two control survivors are those of release 1.5
(*Bunting-PCR verification*, section Mutants).

With the ``STATUS`` write first placed in step 1 of ``resets``, the draw
over all modules fell to 29 of 30. Mutant 25, ``wb_addr_q[0]`` inverted at
the ``B_ADDR`` pin of ``u_bin0``, a re-binner write-back to the neighbouring
entry, survived. Without the new frames it was caught in step 5, the metric
FIFO fill, where a record read from the entry that the write-back missed
(``04104104ffff``) left the pattern. The write now stands in step 7, after
the fill, and the mutant is caught again at the same record. That catch
depends on the fill's timing, since a pattern record written to the
neighbouring entry is the same record.

Not done and still open
-----------------------

- The change is laid out as release 1.6, wired from spare cells of release
  1.5's block (``release-1.6.rst``). Sign-off's gatesim, equivalence and rtl
  checks ran on the patched netlist there. No full route of the new RTL was
  made; CI takes it through placement.
- The chip's bench cannot make ``lock_sym`` fall in the cycle of a
  clearing write, so that case rests on the register file's unit test.
