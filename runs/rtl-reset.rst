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

======================================== ====================== ======================
check                                    frozen RTL (f6800f3)   after the change
======================================== ====================== ======================
random-start check, CI seeds             7 of 10 runs fail      10 of 10 pass
random-start check, seeds 5 to 104       167 of 200 fail        200 of 200 pass
``check-bad`` (gate enable alone)        --                     fails, as the frozen RTL
chip gatesim, synth and final            fails from seed1 and   24 of 24 runs pass
                                         seed3, all 12 runs
bench of ``pcr_core`` (12 runs)          pass                   pass, 100.0 Mevents/s,
                                                                10,251 BIST cycles
mutants of ``pcr_core``                  28 of 30, 16 of 20     29 of 30, 17 of 20
                                         (``mutants-bench/run4``)
mutants of ``pcr_chip``                  30 of 30, 18 of 20     30 of 30, 18 of 20
coverage of ``pcr_core``                 1299 of 1305 lines,    the same
                                         471 of 478 branches
four-state check and its bad case        pass, bad fails        pass, bad fails
unit tests (``ci-unit``)                 pass                   pass
synthesis, logic cells                   29,976                 29,970
synthesis, logic area                    609,652 um2            611,258 um2
======================================== ====================== ======================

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
