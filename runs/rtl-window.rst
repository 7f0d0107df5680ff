RTL window: the re-binner's window, resets into other clocks, table access in reset
================================================================================

Three faults of release 1.6's RTL (f08a572), found at the chip's pins and in
its reset wiring, mended together for release 1.7 (daaa879, 0cc038f). Each
has a test that fails on release 1.6's RTL and passes on the mended RTL, and
each outcome is stated in the specification and the interface.

The re-binner's window
----------------------

The re-binner kept its window of 256 symbols and tested the drain by
``limit - next`` in 8 bits, due only with bit 7 clear. A drain limit 128 or
more symbols ahead of the next record therefore read as behind it. After a
pause of the time tokens (both ports disabled), or behind a metric FIFO full
for long, nothing drained until the limit had gone 256 symbols further, and
the drain then went on with 256 records skipped. ``REC_DROP`` read 0 and
``lock_sym`` stayed 1. The same test made events 128 or more symbols ahead
late, and counted no drop at a lock start or restart with that lag.

Positions are modulo 256 symbols in the slot loop as well, so no wider
comparison can tell a pause of 300 symbols from one of 44. We bound the lag
instead:

- the drain limit stays less than 120 symbols ahead of the next record. An
  element that takes it to 120 or more ends the lock, and the records from
  the next one to that limit are counted in ``REC_DROP``,
- the slot loop flags an element whose time lies ``2^17`` TU or more after
  the previous element's, more than ``2^13`` TU before it, or that follows
  ``2^14`` core cycles without one. The re-binner ends the lock on it and
  counts the records up to the previous limit that have not left,
- the symbol lock leaves ``LOCKED`` at once on either, so ``lock_sym`` falls
  and ``LOCK_LOST`` is set, and a decision to stay locked that has not yet
  taken effect is dropped.

The first version judged the lag a cycle ahead against ``next_q`` as it
stood, and drained in the overrun cycle too. The chip bench's ``smslow``
part then read ``REC_DROP`` 118 where the rule gives 120 or more (overrun
with ``bound_q`` 214 and ``next_q`` 95, judged against 94, and a drain in the
same cycle). The lag is now registered for both outcomes of that cycle's
drain and chosen once the drain is known, and an overrun holds the drain
back (0cc038f). ``smslow`` reads 120.

On release 1.6's RTL, with the bench of 1321beb (11, 11 and 13 errors):

.. code-block:: text

   pause   falls of lock_sym within 2 us of the tokens' return is 0x0, expected 0x1
   pause   record 417 of the lock before the pause (received 417) at 575623.3 ns is 000400000000, expected 000000000000
   smslow  falls of lock_sym with sm_refclk at 60 ns is 0x0, expected 0x1
   smslow  REC_DROP 0, at least 120
   smhold  falls of lock_sym with sm_refclk held is 0x0, expected 0x1
   smhold  REC_DROP 0, at least 120
   smhold  LATE 346, at most 8

On the mended RTL the three parts pass, and the re-binner's unit test passes
from seeds 1 to 12 with its two overruns (140 records counted at the lag
case).

CI's mutants then showed two survivors. The overrun itself stuck at 0
survived until the drain-window parts were added. ``'!enabled1'`` stuck at 1
in the merge's token condition, a token sent before port 1 is known, made
events late on release 1.6's RTL in step 3 of ``resets``. On the mended RTL
the stale token steps the position 15.4 us back and ends the lock, and
``LATE`` stays 0. Step 3 now also requires ``lock_sym`` to hold across port
1's release, and fails on that mutant with one fall (b90465c).

In CI of 25e1dc3 sign-off's draw over ``pcr_chip`` kept two survivors in
the new logic: the overrun stuck at 0 where it stops the element's own event
(``active``, all modules), and where it holds the drain back (control). At
the pins the first changes only ``LATE``, and only for an event 128 symbols
or more ahead of the drain in the very element that steps, where the chip's
first element after a pause is a token. The second changes ``REC_DROP`` by
one when a drain is due in the overrun's cycle, which the lag-judged overrun
of ``smslow`` does not meet. The re-binner's unit test now makes both cases
on purpose: the lag overrun meets a due drain (141 records must be counted),
and the step overrun's element is an event 150 symbols ahead, which must not
be late. Each mutant fails it (``the overruns dropped the wrong records``,
``3 late events, expected 2``). The chip bench still leaves them, and
sign-off's draw lists them as survivors, within its bars (CI of 25e1dc3:
mutants PASS).

Resets into other clocks
------------------------

The soft-reset and BIST hold requests are flops on ``clk_core``. They
reached the reset synchronizers of the event ports' clocks and the
slot-metric clock at their asynchronous reset pins, so those resets asserted
at a ``clk_core`` edge, between the domain's own edges. The core soft reset
cleared the metric FIFO's read side while ``metric_tx`` could be loading a
record from it, and the slot-metric soft reset cleared ``sm_data`` and
``sm_valid`` in mid-record.

Each request now enters the other clock at the D input of its synchronizer's
first stage, so the reset asserts and releases right after an edge of the
domain's clock. A request stays up until the domain's reset, returned through
a two-flop synchronizer, has been seen, so a domain whose clock is stopped
takes the reset when the clock runs again. The ``clk_core`` side of each FIFO
follows the same request and so waits for the other side. The slot-metric
soft reset now resets the metric FIFO alone, so ``metric_tx`` finishes the
record it is sending.

On release 1.6's RTL:

.. code-block:: text

   sm_resets      sm_valid or sm_data changed at 453305.0 ns, 1.7 ns after the sm_clk edge at 453303.3 ns
   clock_reset_tb ERROR at 675000: slot-metric reset moved between sm_clk edges
   clock_reset_tb ERROR at 1705000: port 0 FIFO read side released before its write side saw the reset
   clock_reset_tb FAIL clock_reset_tb: 9 errors

Sign-off's crossing check, with the new entries (the hold flops as
synchroniser inputs at the first stages), was run with ``--only crossings``
on each RTL's synthesized and floorplanned netlist:

.. code-block:: text

   release 1.6   FAIL  crossings  23 of 27 items passed
                 fail unlisted/func: 18 crossings with no [[crossing]] entry: u_clock_reset.hold_core_q (clk_core)
                 to u_clock_reset.u_fifo0_wr_reset.stage2_q (ev0_clk), ...
   mended        PASS  crossings  27 of 27 items passed

The old entry narrowed to the synchronizers alone (scheme ``reset``, ``to``
their flops) passes on release 1.6's netlist, 26 of 26. The check stops at a
flop's reset pin and does not follow its clear to the output, so it does not
see the path from a synchronizer's output into ``metric_tx``. Our entries
fail there, because the requests reach reset pins and not the first stages'
data inputs.

The core soft reset's case shows at no pin in a simulation without delays,
and sign-off's rules keep the bench from reaching inside the design. The
unit test and the crossing check above are its tests.

Table access in a core soft reset
---------------------------------

The calibration units never acknowledge while held in reset, so the next SPI
request abandoned a table access, and ``TABLE_ADDR`` stepped on the commit
anyway. Such accesses are now refused whole while the core is held in reset:
no write, no address step, and a read gives 0x0000. On release 1.6's RTL the
``table_reset`` part fails on all twelve accesses in the reset:

.. code-block:: text

   TABLE_ADDR after a TABLE_DATA write in the core soft reset, word 014 is 0x15, expected 0x14

Not checked
-----------

- A ``LOOP_RESTART`` behind a full metric FIFO has no chip-level part of its
  own. With fewer than 120 symbols waiting it drops and counts as before, and
  with more the lag has already ended the lock.
- No run holds the time tokens back for ``2^14`` idle cycles (164 us), and
  none steps them back by more than ``2^13`` TU except the stale token of
  ``resets`` step 3.
