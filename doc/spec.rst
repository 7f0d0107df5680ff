Bunting-PCR specification
=========================

Bunting-PCR is the slot-clock and symbol recovery chip of a ground optical
terminal. It takes photon events from two detector TDC ports, corrects each
event's time from a per-port calibration table, merges both ports into one
time-ordered stream of up to one event per 10 ns core cycle, recovers the PPM
slot clock with an early-late loop, finds the symbol boundary of the CCSDS
high-photon-efficiency format (16-ary PPM, four guard slots) at the guard-slot
minimum, and re-bins events into 3-bit slot counts that leave on a DDR
slot-metric port. It is built in IHP SG13G2 at 100 MHz with memory BIST and
scan, as the partition ``pcr_core`` inside the pad ring ``pcr_chip``.

This document gives every rule that the reference model, the RTL and the
testbench share. Ports, registers and the outcome of colliding requests are
listed in *Bunting-PCR interface*. Units of time are tag units (TU) of
62.5 ps unless a unit is written. A forwarded event-clock cycle is 320 TU and
a core cycle 160 TU.

Data flow
---------

.. code-block:: text

   ev0 pads -> event_port 0 -> FIFO -> calibration 0 --\
                                                        merge -> slot_loop -> symbol_lock
   ev1 pads -> event_port 1 -> FIFO -> calibration 1 --/              \           |
                                                                       rebinner <-/
                                                                          |
                                            metric_fifo (256 records) <---/
                                                 |
                                            metric_tx -> sm pads

Every unit after the port FIFOs runs on ``clk_core``. The event ports run on
their forwarded clocks, ``metric_tx`` and the read side of ``metric_fifo`` on
the slot-metric clock, and the SPI shift register on ``spi_sclk``.

Event ports
-----------

TDC interface
~~~~~~~~~~~~~

Each TDC sends one 16-bit word per forwarded-clock cycle at most, as 8-bit DDR
on ``evN_data`` with ``evN_valid``, and forwards its clock on ``evN_clk``
(50 MHz nominal). Each byte changes 1.0 to 4.5 ns after an edge and is
sampled at the next edge. The high byte (``word[15:8]``) is sampled at a
rising edge, the low byte (``word[7:0]``) at the following falling edge.
``evN_valid`` is sampled with the high byte and applies to the whole word.

========== ======= ==============================================
field      bits    meaning
========== ======= ==============================================
pixel      15:12   detector pixel, 0 to 15
tag        11:0    arrival time modulo 4096 TU (256 ns)
========== ======= ==============================================

We rely on these properties of the TDC, and the testbench's TDC model keeps to
them:

- Both TDCs count one shared time reference. Their tag counters advance by
  exactly 320 TU per cycle of their own forwarded clock, so both forwarded
  clocks run at one frequency, at any phase to each other and to
  ``clk_core``. Both tag counters start from zero on the release of ``rst_n``,
  which the detector board shares, to within 320 TU.
- A word is delivered between 0 and ``L_MAX`` = 1600 TU (100 ns) after its
  tag time. This is the TDC's largest delivery latency.
- A port's words come in non-decreasing order of tag time.

Time stamp
~~~~~~~~~~

Each port keeps a 32-bit port time ``P``, reset only by ``rst_n`` (never by a
soft reset) to 640, and incremented by 320 at every rising edge of its
forwarded clock once the port's reset synchronizer has released it. The value
640 covers the two edges that the synchronizer takes, so ``P`` follows the
TDC's tag counter to within about one cycle.

The first valid word after ``rst_n`` sets the port's epoch offset
``K = sext12(tag - P[11:0])``, where ``sext12`` takes the 12-bit difference as
a signed number in [-2048, 2047]. The aligned port time is ``A = P + K``, and
the port reports itself aligned. ``K`` is kept until the next ``rst_n``. Since
both ports' tags count one reference from one reset, both ports place a word
in the same 256 ns window, and their stamps share one time base. Before the
first word, ``K = 0``.

Each valid word, captured while the aligned port time is ``A``, gets the
32-bit stamp

``t = A + sext12(tag - A[11:0])``

so ``t`` has the tag as its low 12 bits and lies within 2048 TU of ``A``. When
``|sext12(tag - A[11:0])| > L_MAX`` the word is still stamped and passed on,
and the port's epoch-error counter counts it. Such a word shows that the TDC
has left the interface above (a slipped reference, for example).

Stamps are compared by the signed value of their 32-bit difference everywhere
in the design.

Watermark
~~~~~~~~~

In every forwarded-clock cycle without a valid word, the port writes a marker
into its FIFO in place of an event, carrying the watermark
``W = A - L_MAX``. Under the TDC interface no later word of the port has a
stamp below ``W``. Markers travel through the FIFO and the calibration
pipeline in order with the port's events, so a watermark takes effect at the
merge only after every earlier word of its port has passed.

FIFO and drops
~~~~~~~~~~~~~~

Each port's FIFO holds 32 entries of {kind, pixel, stamp} with Gray-coded
pointers into ``clk_core``. A word (event or marker) that finds the FIFO full
is dropped. A dropped event is counted in the port's drop counter. A dropped
marker is not counted. While the FIFO is held in reset by either side (see
*Resets*), the port drops and counts every event that it would have written.

The port is alive while its FIFO has delivered an entry within the last 16
core cycles. A live port delivers one every 2 core cycles, so a port whose
forwarded clock stops is dead after 16 cycles, and the merge then treats it as
disabled until an entry comes again. For the first 16 cycles after a core
reset a port counts as alive before it has delivered anything, so that the
merge does not pass one port's events ahead of the other's first entry.

A word enters the port's FIFO at the third rising edge after the edge that
samples its high byte. A TDC therefore runs its clock for three cycles after
its last word. Otherwise that word waits in the port until the clock runs
again. A clock that stops and runs again leaves its port's time behind by the
pause, and the other port then drops words until ``rst_n`` realigns both
ports. A port soft reset keeps the port time, so it does not realign them.

Calibration
-----------

Each port has a 1024x16 table (``u_cal0``, ``u_cal1``) addressed by
``{pixel, tag[11:6]}``. A table word is a signed 16-bit correction in TU. The
correction applied is the word saturated to [-16, +15], so the corrected time
is ``t + sat(word)``. A port's corrected stream is therefore out of time order
by at most 31 TU (about 2 ns), whatever the table holds. Markers pass the
pipeline without a lookup, with their watermark lowered by 16 TU, so that the
watermark bounds corrected times. A marker that would wait right behind
another marker in the output buffer takes its place, because nothing lies
between them and the newer watermark bounds every later entry. A port held at
the merge behind an event then keeps taking entries from its FIFO, and the
merge does not spend a cycle on each of its markers. Without it, the merge
takes about one entry a cycle from both ports together while events are
frequent, which is less than the 1.03 entries a cycle of two event clocks
running 3% fast.

The read register sits right behind the macro and the addition is in the next
stage. Software reads and writes the tables over SPI in cycles without a
lookup (*Bunting-PCR interface*). The tables keep their contents through any
reset, but hold undefined data after power-up, after BIST and after scan test,
so software loads them after each of these. In test mode scan flops drive the
macros' enable and write pins, so a shift writes arbitrary data.

Merge
-----

The merge looks at the head of each port's calibrated stream, one entry a
cycle from each. A marker at a head is consumed in that cycle and sets the
port's watermark ``WM``. A port counts as enabled when its enable bit is set
(``CONTROL``) and it is alive.

An event leaves the merge in a cycle when one of these holds, tested in order:

1. Both heads are events. The one with the smaller corrected time leaves. On
   equal times port 0 leaves.
2. One head is an event and the other port is disabled.
3. One head is an event with corrected time ``t`` and the other port has no
   event at its head, and ``t - WM_other < 0`` (signed).

The merge never idles while one of these holds. The merged stream is then the
ordinary two-way merge of the two corrected streams, with ties to port 0, and
the reference model computes it that way. The merged-event counter counts
every event that leaves. A disabled port's events still leave by these rules,
but not in time order with the other port's, so ``PORTn_EN`` is cleared only
for a port without events.

In a cycle in which no event leaves, the merge sends a time token carrying
the safe time ``T``, the least over enabled ports of the head event's corrected
time or, without a head event, the time of the port's last entry taken (the
corrected time of its last event that left, or ``WM``). No enabled port has a
later event below ``T - 31``. No token is sent while neither port is
enabled, nor while an enabled port has delivered no entry since the core
reset, since nothing bounds that port yet.
``WM`` alone is not used, because a port with a word every edge sends no
marker, and a token that far back would wrap to a position ahead of the
drain.

Slot loop
---------

The slot loop keeps the slot phase as a position in slots: an integer part
``S`` modulo 5120 (256 symbols of 20 slots) and a 32-bit fraction ``f``
(units of 2^-32 slot). It also keeps the frequency word ``F``, the slot rate
in units of 2^-32 slot per TU, which is ``2^32 / Ts`` for a slot period
``Ts`` in TU. ``F`` is held to [2^25, 2^26], slot periods of 128 to 64 TU
(8 to 4 ns). ``F0`` and the gains ``kp`` and ``ki`` are registers.

The loop starts at a core reset, at a loop restart (``CONTROL``), and at the
end of BIST. The first event ``n = 0`` after a start sets ``t_prev = t_0``,
``S = 0``, ``f = 2^31`` and ``F_0 = F0``, so it sits at the centre of slot 0.
For each later event ``n``, in merge order:

.. code-block:: text

   d   = sat(t_n - t_(n-1), -2^23, 2^23 - 1)        signed TU
   p   = d * F_(n-5)                                exact, signed
   pi  = floor(p / 2^32)                            whole slots
   pf  = p mod 2^32
   c   = -(e_(n-1) >>> kp)                          arithmetic shift
   u   = f_(n-1) + pf + c
   f_n = u mod 2^32
   S_n = (S_(n-1) + pi + floor(u / 2^32)) mod 5120
   e_n = f_n - 2^31                                 slot-phase error, signed
   F_n = clamp(F_(n-1) - (e_n >>> ki), 2^25, 2^26)

``F_k`` is ``F0`` as written, without the clamp, for ``k <= 0``, so the
product for event ``n`` uses the frequency word that event ``n-5`` left. ``e_0 = 0``. The proportional term
``c`` of event ``n-1`` is part of the phase of event ``n``: the phase
accumulator adds ``pf``, ``c`` and the carry in one cycle, and the event's
slot phase is ready for the next event.

In cycles, an event that leaves the merge in cycle ``k`` has its difference
in ``k+1``, its product in ``k+2`` to ``k+4`` and its phase in ``k+5``. Its
phase error is part of the phase of every event that leaves the merge from
cycle ``k+1`` on, within the 7 cycles that the loop allows. Its frequency
correction takes the cycle after its phase, and reaches the product of the
fifth event after it. Five events is the least delay that leaves the
frequency update a cycle of its own when events come back to back.

A time token takes the same path with ``d = T - 31 - t_last`` (``t_last`` the
last event's time), but changes no loop state. It only gives the rebinner the
position of ``T - 31``.

The slot-lock indication ``lock_slot`` compares the mean slot-phase error over
each lock window (below) with ``SLOT_THRESH``: the window sums
``|e_n| >> 20`` (units of 2^-12 slot), and at the window's end ``lock_slot``
becomes 1 when ``sum >> LW < SLOT_THRESH``, else 0. A uniform random phase
gives a mean of 1024.

Symbol lock
-----------

A symbol is 20 slots: 16 data slots then 4 guard slots. The symbol lock tests
``H = HYPOTHESES`` boundary hypotheses (a multiple of 5 from 20 to 80, planned
40) spaced ``20/H`` slots apart. An event's position in hypothesis units is

``G_n = floor((S_n * 2^16 + f_n[31:16]) * H / (20 * 2^16))``, in [0, 256 H).

Under hypothesis ``h`` the event is at ``r = (G_n - h) mod H`` within its
symbol, and falls in a guard slot when ``r >= 4H/5``. Each hypothesis counts
its guard hits (16 bits, saturating) over a window of ``2^LW`` events
(``LOCK_WINDOW``, ``LW`` from 8 to 15). Windows are counted in events from the
loop start: window ``w`` holds events ``w*2^LW`` to ``(w+1)*2^LW - 1``. A
``LOCK_WINDOW`` write in mid-run ends the window in progress at a point that
is free, and the numbering holds again from the next loop start.

At the end of each window the hypothesis ``h*`` with the fewest guard hits
(lowest ``h`` on a tie) and its count ``g*`` are found. The decision takes
effect from event ``(w+1)*2^LW + 128`` on, which leaves the search 128 events
(at least 128 cycles). The lock state changes by this table.

============= ============================================= ===========
state         condition at a decision                       next state
============= ============================================= ===========
``UNLOCKED``  ``g* <= LOCK_THRESH`` and ``h*`` equal to the ``LOCKED``,
              previous decision's ``h*``, which also had      ``h_lock = h*``
              ``g* <= LOCK_THRESH``
``UNLOCKED``  otherwise                                     ``UNLOCKED``
``LOCKED``    count of ``h_lock`` ``> LOCK_THRESH`` in this ``UNLOCKED``
              and the previous window
``LOCKED``    otherwise                                     ``LOCKED``
============= ============================================= ===========

Each window's count is compared with ``LOCK_THRESH`` as it is at that
window's own decision.

``lock_sym`` is 1 in ``LOCKED``. ``h_lock`` does not move while locked. A
loop restart and the core soft reset clear ``lock_slot``, ``lock_sym`` and
``LOCK_HYP``. The re-binner can also end a lock (Drain, below). The state is
then ``UNLOCKED`` at once, a decision to stay locked that has not yet taken
effect is dropped, and the next lock follows from the table. ``LOCK_HYP``
keeps the ended lock's ``h_lock`` until the next decision takes effect.

``STATUS`` shows ``lock_sym`` as it is at the read, so a controller that polls
over SPI would see no trace of a loss of symbol lock that recovered between
two polls. ``STATUS`` bit 10, ``LOCK_LOST``, keeps the loss:

- It is set on the core clock after ``lock_sym`` falls from 1 to 0, whatever
  the cause (loss of guard hits, a lock ended by the re-binner,
  ``LOOP_RESTART``, the core soft reset).
- It is held until a write of any value to ``STATUS``, or ``rst_n``, and reads
  0 after reset. A write to ``STATUS`` changes nothing else.
- When a fall and a clearing write meet in the same cycle, the bit stays set,
  so no loss is missed.

The bit is kept in the register file, which only ``rst_n`` resets, so the
core soft reset sets it and does not clear it.

Re-binner
---------

Mapping
~~~~~~~

While locked, event ``n`` lies in symbol ``m = floor(v / H)`` (modulo 256) at
data slot ``s = floor((v mod H) * 20 / H)``, where ``v = (G_n - h_lock) mod
256H``. Slots 16 to 19 are guard slots, and their events are not counted. The
count of ``(m, s)`` rises by one and saturates at 7.

Records
~~~~~~~

Let lock take effect at event ``n_L`` (symbol ``m_0`` of that event) and end
at event ``n_U`` (symbol ``m_end`` of that event, mapped with the old
``h_lock``). Events ``n_L`` to ``n_U - 1`` are counted. One record leaves for
each symbol ``m_0, m_0 + 1, ...`` up to ``m_end - 1``, in order, with no gap,
including symbols with no event (all zero). A record is the 16 counts of its
symbol, slot 0 in bits 2:0 up to slot 15 in bits 47:45.

A loop restart ends a lock at once, and records that have not left (those
whose symbols are complete by the drain rule, not the symbol in progress) are
dropped and counted in ``REC_DROP``.

An event in a data slot of symbol ``m`` is late when ``(m - D) mod 256 >=
128``, where ``D`` is the symbol of the next record to leave, that is when it
lies 1 to 128 symbols behind ``D``. It is dropped and counted (``LATE``).
Within a lock this does not happen under the interface above. Right after a
lock starts, an event of symbol ``m_0 - 1`` can still come (disorder and the
loop's phase step). It lies in a guard slot of ``m_0 - 1``, so neither the
record nor ``LATE`` counts it. No event lies 128 symbols or more ahead of
``D``, because the drain never falls that far behind (Drain, below).

Drain
~~~~~

The re-binner keeps the window of 256 symbols in the three two-port 256x16
macros used as one 256x48 store at entry ``m mod 256``. The next record leaves
once symbol ``m`` is complete and the metric FIFO has room. Symbol ``m`` is
complete when the position of the last event or token lies 2 slots (``H/10``
hypothesis units) or more past the end of ``m``. That margin covers the 31 TU
of disorder and the loop's proportional step, so no event of ``m`` arrives
after it leaves. At the end of lock the records up to ``m_end - 1`` leave
without waiting. Records leave only by these rules, so their content does not
depend on cycle timing.

A 256-bit drained-entry vector marks entries that hold nothing of the current
window. All marks are set at reset and at every lock start, and a mark is set
when its record leaves. An update of a marked entry starts from zero, without a
read, and clears the mark. A record whose entry is still marked leaves as zero,
without a read.

A lock that starts before every record of the previous lock has left ends
those records early. They are dropped and counted in ``REC_DROP``. This needs
a loss and a new lock within the time that the metric FIFO takes to drain.

Positions are read modulo 256 symbols, so the drain limit is kept less than
120 symbols ahead of ``D``. The re-binner ends the lock at an element (event
or time token) in two cases:

- The element's drain limit lies 120 or more symbols ahead of ``D``. Records
  have then waited behind a full metric FIFO for 120 symbols. The records of
  symbols ``D`` up to that limit minus 1 are dropped and counted in
  ``REC_DROP``.
- The element's time lies ``2^17`` TU (8.2 us) or more after the previous
  element's, or more than ``2^13`` TU before it, or the element follows
  ``2^14`` core cycles (164 us) without one. Its position may then lie 128
  symbols or more from the last, which the position cannot show. The records
  up to the previous drain limit that have not left are dropped and counted
  in ``REC_DROP``.

The element's event is not counted, ``lock_sym`` falls and ``LOCK_LOST`` is
set. A pause of the time tokens (both ports disabled, or a port's clock
stopped) shorter than ``2^17`` TU keeps the lock and gives a zero record for
each symbol of the pause. A longer pause ends the lock when elements come
again, after every record up to the pause has left. These two cases and the
one above are the only ones in which records depend on cycle timing.

Forwarding
~~~~~~~~~~

The re-binner does one read-modify-write per cycle. It keeps the four most
recently used entries in forwarding registers. An event for an entry there is
counted in the register. On a miss the entry takes the place of the oldest
register, which is written back on port B once, and the entry is read on
port A unless it is marked. A drain takes its record from a forwarding
register when the entry is there (and frees the register without a write), and
reads port A otherwise. A read never meets a write to the same entry in the
same cycle: a drain read of an entry whose write-back is in flight takes the
data from the write-back register. Reads and writes of different entries on
the two ports in one cycle are allowed.

Slot-metric port
----------------

``metric_fifo`` holds 256 records in three two-port 256x16 macros
(``u_fifo0`` to ``u_fifo2``), written on ``clk_core`` and read on the
slot-metric clock, with Gray-coded pointers. ``metric_tx`` sends each record as
three 16-bit words, bits 15:0 first, then 31:16, then 47:32, one word per cycle
of the slot-metric clock, with no idle cycle between records. The high byte of
a word is launched with the rising edge of ``sm_clk``, the low byte with the
following falling edge. ``sm_valid`` is 1 during the first word of a record
(both halves) and 0 otherwise. With no record to send, ``sm_valid`` and
``sm_data`` are 0.

``sm_clk`` is the slot-metric clock (``sm_refclk`` in functional mode),
forwarded with the data. ``sm_data`` and ``sm_valid`` trail each edge of
``sm_clk`` at the pins by 1.0 to 6.0 ns, so a receiver takes the high byte on
the falling edge and the low byte on the next rising edge (4.0 ns of setup
and 1.0 ns of hold). At 4 ns slots a symbol lasts 80 ns and a record 60 ns,
so the port runs at 75% of its rate.

SPI
---

The SPI slave works in mode 0 (``spi_sclk`` idles low, data is sampled on the
rising edge and changes on the falling edge) at up to 10 MHz. A frame is 32
bits, most significant first, while ``spi_cs_n`` is low.

========= ============================================================
bits      meaning
========= ============================================================
31        1 for a read, 0 for a write
30:24     register address
23:16     turnaround, ignored (``spi_miso`` is 0)
15:0      write data from ``spi_mosi``, or read data on ``spi_miso``
========= ============================================================

``spi_miso`` is driven while ``spi_cs_n`` is low (``spi_miso_oe`` = 1) and is
0 outside the read data. The register is read after the address is in (bit 24)
and its value is that of one core cycle within the turnaround. A write takes
effect in the core within 8 core cycles after the 32nd rising edge. A frame of
fewer than 32 bits does nothing, and bits after the 32nd are ignored.
``spi_cs_n`` must stay high for at least 100 ns between frames, and must fall
at least 50 ns before the first rising edge.

The shift logic is held in reset while ``spi_cs_n`` is high or ``rst_n`` is
low, so every frame starts clean and the first frame after a reset is read in
full. The register file is on ``clk_core``.

Clocks and modes
----------------

============= ======================= =========== ================== ===================
clock         source                  ``func``    ``bist``           ``shift``, ``capture``
============= ======================= =========== ================== ===================
``clk_core``  pad, 100 MHz            10 ns       10 ns              40 ns (test clock)
``ev0_clk``,  each TDC, 50 MHz        20 ns       20 ns              ``clk_core``
``ev1_clk``
``sm_refclk`` decoder board, 50 MHz   20 ns       ``clk_core``       ``clk_core``
``sm_clk``    forwarded slot-metric   20 ns       held low           held low
              clock
``spi_sclk``  SPI master, 10 MHz      100 ns      100 ns             ``clk_core``
============= ======================= =========== ================== ===================

All source clocks are mutually asynchronous. Each domain clock passes a
static clock mux that selects ``clk_core`` while ``test_mode`` is 1.

``sm_refclk`` may run slower than 50 MHz, or stop, in ``func``. The metric
FIFO holds 256 records and the re-binner up to 119 more symbols, so at 4 ns
slots (a record every 80 ns) a stopped ``sm_refclk`` is covered for about
30 us. A backlog beyond that ends the lock, and the records are counted in
``REC_DROP`` (Drain). While ``sm_refclk`` is stopped, a reset of the metric
FIFO completes only when it runs again (Resets).

``bist_mode`` is sampled when the register file leaves reset after ``rst_n``
and held until the next ``rst_n``, so it never changes a clock in mid-traffic.
The sampled value selects the slot-metric clock, ``sm_refclk`` in ``func`` and
``clk_core`` in ``bist``. The slot-metric domain leaves reset 4 slot-metric
cycles after the select has settled. A change of ``bist_mode`` outside reset
has no effect until the next ``rst_n``.

Clock gates (``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``) gate the
register banks that share an enable: FIFO entries, forwarding registers,
configuration registers and counters. Their test enable is ``scan_en``.

Resets
------

``rst_n`` is synchronized into each domain (asynchronous assertion,
synchronous release after two edges) and bypassed while ``test_mode`` is 1.
A soft-reset request from ``clk_core`` into an event port's clock or the
slot-metric clock passes both stages of that domain's synchronizer, so the
reset asserts and releases right after an edge of the domain's own clock. The
request stays up until that domain has been seen in reset, so a domain whose
clock is stopped takes the reset when the clock runs again.
The SPI shift logic is the exception. It is held in reset directly by
``rst_n`` and by ``spi_cs_n`` high, because ``spi_sclk`` runs only inside a
frame. A frame that is in progress when ``rst_n`` rises is lost, since its
bit counter starts from zero in mid-frame and never reaches bit 31.
The soft-reset bits (``SOFT_RESET``) each reset one domain alone and hold it
while set. The register file itself is reset only by ``rst_n``. No port
accepts a transfer while the logic behind it is in reset.

================= ===================================================================
reset             what it does
================= ===================================================================
``rst_n``         every domain, the port time counters and epoch offsets, the
                  register file, the BIST results
event port N soft capture, word assembly, the port's FIFO as a unit, drop and
                  epoch-error counters. Words on the port are ignored meanwhile.
                  The port time counter and ``K`` keep running.
core soft         everything on ``clk_core`` but the register file: the read sides
                  of both port FIFOs (each FIFO as a unit), calibration pipeline,
                  merge, slot loop, lock, re-binner, the write side of the metric
                  FIFO (as a unit), the core's counters (``MERGED``, ``LATE``,
                  ``REC_DROP``, ``RECORDS``). Tables keep their contents, and
                  ``TABLE_DATA`` accesses are refused meanwhile (*Bunting-PCR
                  interface*).
slot-metric soft  the metric FIFO as a unit. The record that ``metric_tx`` is
                  sending leaves whole, then ``sm_valid`` and ``sm_data`` are 0,
                  and ``sm_clk`` keeps running. The records in the FIFO are
                  discarded: ``RECORDS`` has counted them and ``REC_DROP``
                  does not.
================= ===================================================================

A domain accepts transfers from a fixed point after its reset ends, and the
testbench sends its first transfer exactly there.

================= ==================================================================
domain            first transfer accepted
================= ==================================================================
event port N      the word whose high byte is sampled at the third rising edge of
                  ``evN_clk`` after ``rst_n`` rises, or at the fourth rising edge
                  after the write that clears its soft-reset bit takes effect
core              an event word is merged as soon as both the port and the core are
                  out of reset; an SPI frame right after the clearing frame is
                  served
slot-metric       the first record drained after the release is sent
SPI               the first frame that starts after ``rst_n`` rises
================= ==================================================================

Each asynchronous FIFO is reset as a unit. A reset of either side reaches the
other through its reset synchronizer, both pointers stay at zero until both
sides have seen it, and meanwhile the writer drops (and counts, where a
counter is named) every word and the reader shows empty. The side on
``clk_core`` stays in reset until the other side has been seen in reset. A
reset of the metric FIFO, by either soft reset, discards the records in it
and lets the record that ``metric_tx`` is sending leave whole. A record that the
re-binner sends into a metric FIFO held in reset is dropped and counted
(``REC_DROP``), so the record stream has a gap and ``sm_valid`` marks the next
record start as usual.

Every register that drives an SRAM pin has a synchronous reset only. An
asynchronous reset therefore never moves a macro pin between clock edges, and
an access that a reset meets either completes or does not start.

Memory BIST
-----------

BIST runs once after ``rst_n`` when the sampled ``bist_mode`` is 1, on
``clk_core``, on all eight macros in parallel through their own BIST pins
(``*_BIST_*`` with ``*_BIST_EN``), so no test cell sits on a functional pin.
The event, core and slot-metric logic are held in reset throughout, and the
slot-metric port is idle with ``sm_clk``, ``sm_valid`` and ``sm_data`` at 0.

Each macro runs March C- with the backgrounds 0x0000 and 0xFFFF:
``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}``, 10
operations a word. The single-port tables take 10,240 cycles. The two-port
macros run it twice in the same time, first with writes on port A and reads on
port B, then the other way round. The run ends within 12,000 ``clk_core``
cycles of its start (``BIST_CYCLES``). Each macro's failure is latched, read
over SPI (``BIST_STATUS``) and summarized on the pins: ``bist_pass`` is 1 when
the run has ended with no failure, ``bist_fail`` is 1 when it ended with any.
Both are 0 while it runs and in ``func``. Leaving BIST takes ``rst_n`` with
``bist_mode`` low, then a reload of the tables.

Scan
----

In test mode eight scan chains enter on ``ev0_data[7:0]`` and leave on
``sm_data[7:0]``, with ``scan_en`` as the shift enable, and every domain runs
on ``clk_core``. Chains differ in length by at most 5%, are stitched by
location, have a lockup latch wherever a chain changes clock edge, and never
end on a synchronizer's first stage. No scan cell sits on a macro's functional
pin.

Figures for verification
------------------------

=========================================== =============================
figure                                      value
=========================================== =============================
merged events, both ports one word a cycle  100 Mevents/s, no drop
BIST run                                    at most 12,000 cycles
event input delay at the chip pins          1.0 ns to 4.5 ns after each
                                            ``evN_clk`` edge
slot-metric output delay at the chip pins   1.0 ns to 6.0 ns after each
                                            ``sm_clk`` edge
SPI input and output delay                  35 ns
=========================================== =============================

The merge holds one event a cycle while ``clk_core`` runs at least twice as
fast as each event clock. Beyond that (event clocks 100 ppm fast, say) the
port FIFOs fill and the excess words are dropped and counted.

Board loads
-----------

Each output is specified into the load of its board connection, bond pad
aside, in every mode. The tester's load board presents the same loads.

=============================================== =======
outputs                                         load
=============================================== =======
``sm_clk``, ``sm_valid``, ``sm_data``           10 pF
``spi_miso``                                    6 pF
``lock_slot``, ``lock_sym``, ``bist_pass``,     10 pF
``bist_fail``
=============================================== =======

- The slot-metric port drives the decoder board, whose receiver with its
  connection is taken as 10 pF on each pin.
- ``spi_miso`` serves one SPI master close to the chip, with at most 2.5 cm
  of trace (about 2.5 pF) and one input of at most 3.5 pF. The three-state
  pad's delay tables end at 10 pF including the bond pad, so its load must
  stay below that.
- The status pins are read as levels by the board's controller and may run
  across the board, so they keep 10 pF, within the output pads' tables.

Floorplan
---------

The south edge carries 35 pads: both event ports and the slot-metric port in
the board's pin order, with four I/O supply pads. At the pads' 80 um pitch,
with 180 um corners and 140 um from the die edge to the pad row (seal ring and
70 um bond pads), that edge sets the die's width at
35 x 80 + 2 x 180 + 2 x 140 = 3440 um. The kit's rules need a 1 um I/O filler
in the two joints where an ``IOVDD`` pad meets its neighbour on the south
edge, so the die is 3442 um wide. The core ring takes 40 um inside the pads,
and the partition ``pcr_core`` is 2720 um wide, 360 um from each die edge.

The core height follows from the starting utilization of 52% of cells and
macros at RTL freeze. Synthesis of the frozen RTL gave 609,652 um2 of logic
cells without buffers and 504,471 um2 of macros, so
``(609,652 + 504,471) / (0.52 x 2720) = 787.7`` um, 790.0 um in 209 whole
rows of 3.78 um. The floorplan script computes this height from those two
areas. The die adds 360 um above and below the block for the core ring, the
pad row, the bond pads and the seal ring, so it is 3442 x 1510.0 um
(5,197,500 um2).

- ``u_cal0`` and ``u_cal1`` stand centred over their event port's pads on
  the 11.3 um edge channel, flipped so that their pins face north into the
  event logic. A port's pads lie on both sides of its table and under it.
  Standing on a channel of 16 rows (60.5 um), so that the capture registers
  and the nets between a port's two sides could pass under it, a table left
  the routing around the east half too narrow: ``u_cal1`` there narrowed the
  corridor between its top and the re-binner row to 241 um (89 overflowed
  edges), moved 60 um west it crowded port 1's east half against the FIFO
  row (157 edges after the repair), and with ``u_cal0`` alone on the channel
  135 edges overflowed (``route-6``, trials).
- Each macro's read-data registers stand in the first rows outside its halo
  on the side of its output pins, packed in the order of the pins.
- Each event input's capture registers stand at its pin, so that its input
  pad drives a few um of wire, as the port budgets assume, behind a buffer
  of its own that keeps hold repair's delay cells off the pin's wire. Where a
  pin lies under a macro whose edge holds no cells (``ev1_clk`` and
  ``ev1_valid`` under ``u_cal1``, ``ev1_data[5..7]`` under the FIFO row), its
  registers stand just beside that macro, on the side of the port's centre.
  Each scan input (``ev0_data``) has a second buffer at its pin for its
  chain's first flop alone, so that hold repair in shift delays only that
  branch.
- The merge, slot loop and symbol lock fill the middle of the core.
- The six two-port macros stand in the east part in two rows of three, with
  halos of 10 um. ``u_bin0`` to ``u_bin2`` stand along the north edge with
  pins facing south and 30 um routing gaps between them, through which the
  north pins above the row reach the logic. ``u_fifo0`` to ``u_fifo2`` stand
  on the south edge east of ``u_cal1``, lifted by 11.3 um and flipped with
  pins facing north, flush with the east edge. Passages of 6.7 um between its
  macros and of 7.5 um beside ``u_cal1`` carry the pads' nets that run under
  the row. Gaps and passages hold no cells.
- The region between the two rows is open to the west. It holds the
  re-binner's read-modify-write datapath under the re-binner row, the metric
  FIFO's write and read registers above the FIFO row, and the macros' hold
  buffers. Every group of cells reaches the rest of the block through an
  opening of at least 40 um, never only over macros.
- ``metric_tx`` sits in a fence above the FIFO row, over the slot-metric
  pads. The BIST controller sits in the middle, with its compare registers by
  each macro group.
- ``clk_core`` enters at the middle of the north edge, and every pin of
  ``pcr_core`` faces its pad. Signals route on Metal2 to Metal5 over the
  cells' own Metal1, and nothing but the grid goes above Metal5. Metal5 straps
  cross the SRAMs' supply pins, and TopMetal1 straps carry the partition's
  grid and supply pins, which the chip joins from TopMetal2.

Global routing overflowed on 8,429 edges (5,129 with routing gaps in both
rows) while the FIFO row stood below the re-binner row, because with
``u_cal1`` it closed off about 1260 x 344 um of logic that reached the rest of
the block only over macros. With the FIFO row on the south edge the placed
block routes globally without overflow.

Port budgets of ``pcr_core``
----------------------------

The chip's pins are timed as the specification's limits give them. The
partition sees them through the pads, whose rise and fall delays differ.

============== ======== ======== =========== ===========
corner         input    input    output pad  output pad
               pad rise pad fall rise, 10 pF fall, 10 pF
============== ======== ======== =========== ===========
slow           0.116    1.232    4.237       4.048
fast           0.047    0.918    1.809       1.484
============== ======== ======== =========== ===========

All figures are in ns, from OpenSTA on the chip floorplan with the pads'
Liberty, before the 5% derate.

An event byte that changes 1.0 to 4.5 ns after clock edge ``E`` at the pins
reaches the core's pins in ``[1.0 + D_early(d) - C_late(E), 4.5 + D_late(d) -
C_early(E)]`` after ``E`` reaches the core's clock pin, for data edge ``d``.
At the slow corner this gives, per clock and data edge, rise-rise 0.99 to
4.51, rise-fall 2.05 to 5.68, fall-rise -0.18 to 3.45 and fall-fall 0.88 to
4.62 ns. The partition is timed to the union of these windows at both
corners, -0.185 to 5.686 ns, since its port budget is one window per port.

A slot-metric byte launched on edge ``L`` of the core's ``sm_clk`` pin must
leave the core with a lag in ``[1.0 + Pc_late(L) - Pd_early(d), 6.0 +/- DCD +
Pc_early(next) - Pd_late(d)]``, where ``DCD`` is the ``sm_refclk`` input pad's
rise-to-fall difference (1.12 ns at slow, 0.87 ns at fast), which shortens
the core's low phase. Through the routed pad ring with the 5% derate
(``window-1``), a byte launched on the rising edge and rising at the pin may
lag 1.44 to 6.37 ns at slow and 1.19 to 6.31 ns at fast, while one launched
on the falling edge may lag only 1.17 to 4.39 ns at slow and 0.83 to 4.90 ns
at fast. A falling data edge needs 0.24 to 0.33 ns more. A delay line varies
about 2.6 times between the corners, as much as the falling edge's window
allows, so the lag line drives each select from an AND gate of two taps: the
select rises with a late tap and falls with an early one, and each edge gets
its own lag. All ten slot-metric outputs use one pad type
(``sg13g2_IOPadOut16mA``) and one output buffer cell in the core.
