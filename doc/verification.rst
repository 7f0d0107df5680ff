Bunting-PCR verification
========================

The chip's testbench drives both TDC ports, the SPI port and the slot-metric
port of ``pcr_chip`` and compares what leaves the slot-metric port with a
bit-true reference model written from *Bunting-PCR specification*. The model
and the generator of the bench runs are in ``model/``, and the runs they make
are committed in ``tests/cases/vectors/``.

Reference model
---------------

``model/pcr_model.py`` is Python 3 with the standard library only. It takes a
run as the bench sees it (the SPI writes made before traffic and each port's
words with their forwarded-clock edge index) and computes, event by event:

- the stamp of every word from its edge and tag, with the epoch offset set by
  the port's first word and the epoch-error count,
- the corrected time from the loaded table words, saturated to [-16, +15],
- the ordinary two-way merge of both ports' corrected streams by signed
  difference, ties to port 0,
- the slot loop's ``d``, ``p``, ``c``, ``u``, ``f``, ``S``, ``e`` and the
  clamped ``F``, with the product of event ``n`` taken with ``F_(n-5)``,
- the position ``G`` in hypothesis units, the guard hits of every hypothesis
  over windows of ``2^LW`` events, ``h*`` and ``g*``, and the lock state table
  with each decision taking effect at event ``(w+1)*2^LW + 128``,
- ``lock_slot`` from the mean of ``|e| >> 20`` over each window,
- the re-binner's symbol and data slot of every counted event, the 3-bit
  saturating counts, the drained-entry marks, and the records from ``m_0`` to
  ``m_end - 1``, empty symbols included. Each event first drains the symbols
  that end 2 slots or more before its own place, as the time tokens ahead of it
  do in the chip, so an event after a pause of 128 symbols or more is neither
  late nor counted into the entry of a symbol of the pause,
- the merged-event, ``LATE`` and epoch-error counters, ``lock_sym`` and
  ``LOCK_HYP[6:0]`` at the end of the run,
- ``LOCK_LOST`` at the end of the run, set when a lock ended in it. No
  configuration writes ``STATUS``, and the model has no cycles, so a fall
  that meets a clearing write is left to the register file's unit test.

``HYPOTHESES`` is a parameter of the model (default 40, as in ``pcr_core``).

The model does not simulate cycles. Records are drained by the positions of
events alone, and a run that is held locked at its end gets the records of
every symbol up to four symbols past its last event, which the time tokens
after traffic send. A time token can drain a symbol earlier than the events
would. So that no record depends on when tokens were sent, the model also
finds, before every counted event, the furthest position that a token could
have reached (``T - 31`` no later than any later event, with any of the last
five frequency words) and counts every event of a symbol that such a token
would already have sent. The generator refuses a run in which this count, the
number of late events or the number of events behind the drain is not zero.

Where the specification leaves a choice, the model takes these rules:

- A port's time ``P`` at edge ``k`` is ``320 k``, the TDC's tag counter. Any
  constant offset goes into ``K``, so stamps do not depend on it.
- An event is late when its symbol is 128 to 255 symbols ahead of the next
  record to leave, modulo 256 (that is, 1 to 128 symbols behind it).
- The model's ``LOCK_HYP`` takes the new ``h*`` when a window ends, while
  the design shows it once the decision takes effect, 128 events later. Each
  run ends with more than 128 events past its last full window, so the bench
  reads the same value from both.
- Writes to ``LOOP_RESTART`` made before traffic have no effect in the model,
  because the loop starts at the first event in any case.

========================================== =================================================
interface                                  use
========================================== =================================================
``Settings.from_writes(writes)``           register and table state after SPI writes
                                           ``[(addr, data), ...]``
``run(settings, words0, words1, H)``       ``Result`` of a run, words ``[(k, word), ...]``
``Result.records``                         48-bit records in order, slot 0 in bits 2:0
``Result.merged``, ``late``, ``lock_sym``, final counters and lock state
``lock_lost``, ``lock_hyp``,
``lock_slot``, ``epoch_errors``
``Result.trace``                           per event: port, time, ``S``, ``f``, ``e``,
                                           ``F``, ``G``, symbol and data slot
``Result.locks``, ``decisions``            lock intervals and every window's ``h*``, ``g*``
``pcr_model.py run PREFIX``                summary of a run's files (``--records``,
                                           ``--trace`` print more)
``pcr_model.py check PREFIX``              also compares with the run's ``.rec.hex`` and
                                           ``.exp.hex``; exit status 1 on a difference
========================================== =================================================

``python3 model/test_model.py`` (or ``python3 -m pytest model``) runs the
model's own checks: hand-worked stamps, saturation, merge ties, loop steps,
the clamp, lock timing and loss, ``LOCK_LOST`` after a loss, across a relock
and without a lock, record packing and drained entries, every
committed run against the model, and two bad inputs that must be caught (a
changed record, and a drain that starts 5 slots before a symbol's end, which
shows up as events behind the drain).

Bench runs
----------

``model/gen_vectors.py`` makes every run from a fixed seed. The photons follow
the CCSDS high-photon-efficiency format, 16-ary PPM with four guard slots: a
random data slot per symbol holds the signal photons (Gaussian jitter of
3 TU), and background photons fall anywhere in the symbol. Slot periods are
64 TU plus 50 ppm (4 ns) or 128 TU less 40 ppm (8 ns), inside the loop's
frequency range. Each photon is given a port and a pixel, and its TDC time
carries the pixel's skew, which the table word for that pixel and coarse tag
undoes. A TDC delivers one word an edge at most, in tag order, with latencies
from 0 to 1600 TU, and loses photons that it cannot send in time. In a
sustained run every edge carries a word. Configuration loads only the table
words the run's pixels use (one ``TABLE_ADDR`` write and 64 ``TABLE_DATA``
writes a pixel), then ``FREQ_LO``, ``FREQ_HI``, ``LOOP_GAIN`` (``0x0103``),
``LOCK_WINDOW`` (8), ``LOCK_THRESH`` (40, or 32 in ``lockloss``),
``SLOT_THRESH`` (``0x0200``) and ``CONTROL`` (``0x0003``).

A run's files are described in ``tests/cases/vectors/README.rst``. The
expected-values file holds one value a line:

===== ================================================================
line  value
===== ================================================================
0     merged events
1     ``LATE``
2     ``lock_sym`` at the end
3     ``LOCK_HYP[6:0]`` at the end
4, 5  ``DROP0``, ``DROP1``
6, 7  ``EPOCH_ERR0``, ``EPOCH_ERR1``
8     flags: bit 0 check the records, bit 1 check the counters exactly,
      bit 2 drops are expected (merged plus drops equals words sent)
9     ``START``, the ``ev0_clk`` edge after ``rst_n`` at which traffic may
      begin, 20 us after the configuration at 3.5 us a write
10-13 periods in ps of ``ev0_clk``, ``ev1_clk``, ``clk_core``,
      ``sm_refclk``
14-15 words sent on port 0 and port 1
16    end time in ns after ``rst_n`` rises, 10 us after the last word
17    ``LOCK_LOST`` at the end
===== ================================================================

Counter values in a run without bit 1 are those of the same traffic without
drops or resets. The bench compares the first N received records with the N
in the records file. Records that follow are zero records while lock is held.

The runs and what each checks:

============= ========================================================== =========== ========
run           stimulus                                                   checks      traffic
============= ========================================================== =========== ========
``workload``  both ports one word every edge (100 Mevents/s), 4 ns        records,    53 us
              slots, an extra photon in data slot 15 of every symbol,     counters,
              so the last write-back of each entry meets its drain;       event rate
              the bench prints ``FIGURE event_rate_mevents_s`` over a
              40 us window
``slot8``     as ``workload`` at 8 ns slots, 16 words a symbol            records,    40 us
                                                                          counters
``lockloss``  lock, then the signal stops and background goes on; lock    records,    48 us
              is lost 1280 events after it was taken, ending unlocked     counters
``dr1``       port 0 pixels 3 and 12 with corrections of +15 and -16      records,    40 us
              (table words up to 0x7FFF and down to 0x8000), so the       counters
              merged stream steps back in time 55 times
``silent``    port 0 alone at one word every edge; port 1 sends six       records,    40 us
              words in the first 10 us and is silent otherwise, and the   counters,
              bench stops ``ev1_clk`` after port 1's last word            no drop
``ppm``       both event clocks at 19.4 ns (3% fast), 31 us at moderate   first       93 us
              rate, then 62 us with every edge carrying a word; only      records,
              records drained before the sustained part are listed        drops
``bist``      a short run after BIST and the return to functional mode    records,    30 us
              (BIST itself and the planted fault are the bench's own)     counters
``resets``    48 us listed in records, then 64 us more traffic in which   first       112 us
              the bench resets each domain alone, once it has received    records
              the listed records
``spi_table`` moderate traffic; during it the bench reads table words     records,    40 us
              and writes back the values of the configuration, so         counters
              records stay exact
``epoch``     a short run that the bench repeats after ``rst_n`` at       records,    21 us
              several phases of ``ev1_clk`` against ``ev0_clk``; tables   counters
              keep their contents, so repeats may skip the table writes
``gaps``      a sparse stretch whose empty symbols reuse entries of the   records,    52 us
              lock's first 256 symbols, then 25 symbols (2 us) without    counters
              any photon; 92 of the 469 records are zero
``pause``     320 symbols, 11 us without a word, 100 symbols, 30 us       records     99 us
              without a word, 300 symbols, all on one grid; the bench     by lock,
              pauses the time tokens in both gaps                         counts
``smslow``    320 symbols, 82 us without a word, 300 symbols on the       records     128 us
              same grid; the bench slows ``sm_refclk`` in the gap         by lock,
                                                                          counts
``smhold``    950 symbols without a break; the bench holds                records     74 us
              ``sm_refclk`` low until the stream locks again              by lock,
                                                                          counts
============= ========================================================== =========== ========

Each run spends about 0.5 ms in configuration (137 writes, 170 in ``dr1``),
so the eleven vector sets above ``pause`` come to 6.3 ms of simulated time
together. ``pause``, ``smslow`` and ``smhold`` are played as parts of the
``lockloss`` run, and so are ``restart`` and ``idle``, which play the
``smhold`` and ``smslow`` vectors once more (see Drain window).
Lock takes effect at event 640 in most runs, and at event 1152 in
``workload`` and 1664 in ``resets``, where ``h*`` first moves between
neighbouring hypotheses.

Testbench
---------

``tb/pcr_tb.sv`` holds ``pcr_chip`` as ``dut`` with the kit's cell, pad and
two-port SRAM models, and our own model of the table macro (below). Around it
sit one ``tdc_driver`` per event port, an ``spi_master`` and an
``sm_monitor``. The bench is built with ``verilator --binary --timing
-DFUNCTIONAL`` and runs from the repository root. ``tb/run.sh`` builds it under
``build/tb`` and runs all twelve runs, or those named on its command line, and
prints a summary with the figures and run times.

- A TDC driver forwards its clock at the run's period and phase and changes
  each byte 2.0 ns after an edge. Word ``k`` is placed so that its high byte
  and ``evN_valid`` are sampled at rising edge ``k`` after ``rst_n`` rises.
  Edges without a word carry random data with ``evN_valid`` low.
- The SPI master sends mode-0 frames at 10 MHz with 50 ns from ``spi_cs_n``
  low to the first rising edge and 100 ns high between frames, so a frame
  takes 3.35 us. It checks that ``spi_miso`` is 0 outside read data.
- The receiver takes the high byte at the falling edge of ``sm_clk`` and the
  low byte at the next rising edge, through clocking blocks that sample just
  ahead of each edge. A record starts on ``sm_valid``, which must be equal in
  both halves of a word, and ``sm_data`` must be 0 between records.

Every run starts with ``rst_n``, and the first frame after it, and after every
other reset, is a read of ``ID``, so that a lost leading bit shows. A vector run
then writes ``NAME.cfg.hex``, plays both word lists, waits until the end time
and reads the counters. It compares the first N records and, as the flags say,
the counters, ``lock_sym`` on the pin and in ``STATUS``, ``LOCK_LOST``,
``LOCK_HYP`` and ``REC_DROP``. It also checks the alive and aligned bits of
``STATUS``, and that ``RECORDS`` lies between the records received before and
after its read. A watchdog ends a run with ``BENCH FAIL`` 1 ms of simulated
time after its last expected step.

Every read of ``STATUS`` in every run is also held to the ``lock_sym`` pin.
``LOCK_LOST`` must read 1 when the pin has fallen since ``rst_n`` or the last
write to ``STATUS``, and 0 otherwise. A read during whose frame the pin fell
is not judged, nor is one after a clearing write during whose frame it fell,
until the next fall. A fall while ``rst_n`` is low is the reset's own.

What the bench adds to each run:

============== ================================================================
run            added stimulus and checks
============== ================================================================
``workload``   ``FIGURE event_rate_mevents_s``, MERGED equal to the words sent
               and no drop
``silent``     ``ev1_clk`` stops halfway between port 1's last word and port
               0's last word; ``STATUS`` shows port 1 dead and ``DROP0`` is 0;
               from 1 us after the stop to port 0's last word ``PORT0_EN`` is
               clear, so no port is enabled and no time token may be sent,
               while port 0's events still leave and complete the records
``lockloss``   ``STATUS`` polled from about 1 us after the first words until
               the first read after the loss of lock: reads that end before
               ``lock_sym`` first rises must show ``lock_sym`` and
               ``LOCK_LOST`` at 0, and the read after the loss ``LOCK_LOST``
               at 1 with ``lock_sym`` at 0; then, as further parts of the
               run, ``pause``, ``smslow``, ``smhold``, ``restart`` and
               ``idle``, the disturbances of the drain window below, with
               records and counts checked lock by lock
``ppm``        ``DROP0`` and ``DROP1`` read at the first edge of the sustained
               part are 0, and at the end MERGED plus drops equals the words
               sent with drops above 0
``spi_table``  during traffic, up to eight loaded table words of each port are
               read and written back with the same values, the increment of
               ``TABLE_ADDR`` is read, and one unused word is written and read
               back; every configuration register is read back afterwards,
               and frames of 31 and 40 edges to ``TABLE_ADDR`` must act as
               nothing and as a 32-bit frame; then ``table_reset`` (below) as
               a second part
``epoch``      three passes with ``ev1_clk`` 7.4, 19.2 and 9.0 ns after
               ``ev0_clk`` and ``rst_n`` released 6.3, 0.5 and 14.9 ns after an
               ``ev0_clk`` edge; repeats skip the table writes
``resets``     the reset sequence below, after the listed records, as the second
               part of a run that starts with ``sm_resets`` (below)
``bist``       BIST from reset, then the ``bist`` vectors after leaving BIST
``bist``,      the planted faults, a write while ``rst_n`` is low that must be
``bist_fault`` ignored, and the register file's reset values read while BIST
               runs
============== ================================================================

A repeat of ``epoch`` moves both word lists earlier by a multiple of 64 edges.
That is a multiple of 4096 TU, so tags, table addresses, stamp differences and
records stay as the model has them, and the pass skips 450 us of waiting.

Event rate
~~~~~~~~~~

The window is the sustained stretch of ``workload``, the longest run of edges
in which both ports carry a word (2640 edges, 52.8 us). MERGED is read over SPI
after the traffic has drained, so the count is exact and no sampling point
enters it. Every word outside the window is taken as merged, and the figure is

``(MERGED - words outside the window) / (edges in the window x 20 ns)``

which is 100.0 exactly when no event is lost, and about 0.02 lower for each
lost event. A merge that only fell behind would show once it was more than the two
ports' 64 FIFO entries behind, 1.2% of the window, when words are dropped.

Resets
~~~~~~

After the listed records have arrived, the bench drives a periodic pattern of
its own, because records after a reset depend on cycle timing. Both ports send
a word every edge at 4 ns slots, with one event in each even data slot of every
symbol. The events sit 16 TU into a 64 TU tag bucket, so the driver can take
the loaded correction of the port's pixel off the tag and the corrected time is
the pattern's. A locked receiver then sends records with a count of 1 in every
even slot (or every odd slot, when the hypothesis sits a slot later). Every
record must be such a record, a part of it, or zero, and eight full records
must follow each reset. Counters are read at quiet points, where both ports
pause for 2 us.

1. Core soft reset. Both ports pause around the moment the write can take
   effect, so no event is in flight. MERGED restarts, and MERGED plus the new
   drops must equal every word sent after the pause, with drops above 0.
   Writes to ``DROP0`` and ``DROP1`` must then clear them. ``LOCK_LOST``
   must read 1 with the lock taken again, since the reset ended the lock.
2. Event port 0, then port 1. Words during the reset are ignored. The port
   pauses from the clearing frame to the fourth rising edge after the latest
   moment the write can take effect (8 core cycles after the 32nd rising edge
   of ``spi_sclk``) and sends from that edge on. ``SOFT_RESET`` must read back
   during the reset. ``DROPn`` must read 0, MERGED must equal the words sent
   less those ignored, and ``LATE`` may rise by 8 at most, since the other
   port moves the drain on while this one is dead.
3. Core soft reset with port 1 held in its own. Port 0 alone restarts the
   loop and locks while ``STATUS`` shows port 1 dead. Port 1 is then released,
   and ``LATE`` must stay 0, since its markers reach the merge ahead of its
   first word. The release is timed so that port 1's last entry before the
   hold lies 15.4 us back (modulo 20.48 us, 256 symbols at 4 ns). A token
   sent before port 1's first entry has reached the merge, bounded by that
   stale entry, would step the position 15.4 us back, which ends the lock,
   so ``lock_sym`` must not fall across the release either. A loop restart
   then lets both ports lock at the pattern's
   hypothesis, and eight full records must follow.
4. Slot-metric soft reset. ``sm_valid`` and ``sm_data`` must stay 0 while
   ``sm_clk`` runs, and ``REC_DROP`` must rise by 1 to the number of 80 ns
   symbols in the hold plus 4.
5. Metric FIFO full. ``sm_refclk`` runs at 60 ns for 40 us, so a record
   leaves every 180 ns against one made every 80 ns. At least 240 records
   must be waiting at the end, and after 70 us at 20 ns no more than 8, with
   no late event and every record still a pattern record.
6. MERGED past 65,535, which takes about 495 us more of the pattern.
   ``MERGED_LO`` is read about 150 events before bit 16 turns over and
   ``STATUS`` after it, and ``MERGED_HI`` must still read 0. The next
   ``MERGED_LO`` read must latch 1. ``RECORDS`` is not taken that far,
   because 65,536 records take 5.2 ms.
7. ``LOCK_LOST`` must still read 1 from the core soft resets, and a write of
   ``0xFFFF`` to ``STATUS`` must clear it and leave the counters,
   ``STATUS[9:0]``, ``LOCK_HYP``, ``CONTROL``, ``LOCK_WINDOW`` and
   ``SOFT_RESET`` as they were, with no fall of ``lock_sym``. Writes to
   ``MERGED_LO``, ``RECORDS_LO``, ``REC_DROP`` and ``LATE`` must then clear
   them, both halves for the 32-bit counters. ``MERGED_HI`` is read before
   ``MERGED_LO``, so it must show the clear without a new latch. The
   ``STATUS`` write stands here and not in step 1, because its frames there
   moved the timing of step 5, where a re-binner write-back to the wrong
   entry then no longer showed (see Mutants).
8. ``LOOP_RESTART`` must drop ``lock_sym``, read back as 0, and the pattern
   must lock again. A write to ``STATUS`` first clears ``LOCK_LOST`` while
   locked, and it must read 0 there, 1 right after the restart and still 1
   once the pattern has locked again, as a poll after the relock would see
   it.
9. A long pause. Both ports stop, and the first event after the pause comes
   260,193 TU after the last one before it (or 261,217, 522,337 or 523,361 TU,
   whichever a pattern edge meets). That event is sent 31 TU early, 1 TU after
   the start of its slot. The loop places it by the product of the difference
   and ``F``, so a product short by 1/32 slot puts it in the empty slot before,
   and its record leaves the pattern. ``LATE`` must not rise and the lock must
   hold.
10. ``clk_core`` at 45 ns for 20 us of the pattern, so that the merge takes
    fewer words than both ports send and both port FIFOs stay full. Both drop
    counters must rise, MERGED plus the new drops must equal the words sent,
    ``LATE`` must not rise, and every record must stay a pattern record or a
    part of one.
11. ``bist_mode`` high for 6.7 us in traffic must change nothing. ``STATUS``
    and ``BIST_STATUS`` show no BIST, ``sm_clk`` runs and every record stays full.
    ``LOCK_LOST`` still reads 1 from step 8.
12. ``rst_n`` in mid-traffic, with the pattern restarting at edge 3 on both
    ports. MERGED must equal every word sent since, with no drop, and
    ``STATUS[5:0]`` and both lock pins must be set, with ``LOCK_LOST``
    cleared by ``rst_n``.
13. Two words on each port with 1920 TU more latency than the pattern. The
    epoch offset holds the latency of each port's first word after ``rst_n``
    (560 and 432 TU), so these words lie 1728 to 1920 TU from the aligned port
    time. Each ``EPOCH_ERRn`` must count 2, MERGED must include them, and
    ``LATE`` must rise by 2 to 4, since a word 30 slots back is late unless it
    falls in a guard slot. Writes must then clear both epoch-error counters
    and ``LATE``.
14. A loop restart with events in flight. With ``kp`` at 15 and ``ki`` at 31
    the loop hardly corrects, so each event keeps the phase that the loop's
    start gave the pattern. The loop first runs from ``F0`` = 3 x 2^24, where
    each step between two pattern events is an odd number of half slots and
    ``lock_slot`` must be 0. ``F0`` = 2^26 is then written and the loop restarted
    in dense traffic. The restart must drop the events in flight, so that every
    later event sits at a slot centre and ``lock_slot`` is set 6 us after the
    restart. This is done twice, since a restart can meet a time token instead
    of an event. Records made at 3 x 2^24 follow no pattern and are not checked.
15. Test mode. With ``test_mode`` high and ``scan_en`` low every domain runs on
    ``clk_core``, here at the 40 ns test clock, and ``rst_n`` acts without the
    synchronizers. The TDC driver times port 0's bytes from a copy of
    ``clk_core`` on ``ev0_clk``, and port 0 alone sends the pattern with the
    table words kept from before. The registers are at their reset values, so
    the lock takes effect at port 0's event 2176, and ``lock_slot`` and
    ``lock_sym`` must both be set 120 us after its first word. ``sm_clk`` is
    held low in test mode, so no record is checked.

Drain window
~~~~~~~~~~~~

The runs ``pause``, ``smslow``, ``smhold``, ``restart`` and ``idle`` end a
lock on purpose while it still owes records, and check that no record is lost
without a count. Each plays its vector run, whose model holds one lock to the
end, and splits the records it receives into locks at the second rise of
``lock_sym`` (in ``smhold`` at ``RECORDS``, read while ``sm_refclk`` is held,
when nothing can be written). For every run we check that:

- the first lock's records are the model's records from the first on, in
  order and with no gap,
- the first lock's records received and ``REC_DROP`` together make up every
  symbol from ``m_0`` to the lock's drain limit at its end,
- the stream locks again at the first lock's hypothesis (in every run but
  ``restart``, where no word follows the restart), so the next lock's
  records are a run of the model's records. Its first record may be only a
  part of the model's, because events of its ``m_0`` before the lock took
  effect are not counted. The bench finds the run by the records after the
  first, and it must start after the first lock's last owed symbol,
- ``LATE`` is 8 at most, ``RECORDS`` agrees with the records received, and
  ``lock_sym`` is held at the end (low in ``restart``).

The bench counts symbols from the run's symbol grid (``NAME.grid.hex``) and
its own clock, since edge ``k`` of ``ev0_clk`` is at ``320 k`` TU. The
re-binner acts on the place of an event or token, which trails the stream
time by that element's age. A token bounded by a marker lags most, by the
latency in the epoch offset (up to 1600 TU), the marker's 1616 TU, the
token's 31 TU, the two edges before a word enters its port's FIFO and about
20 core cycles of pipeline to the ``lock_sym`` pin, 7100 TU in all. So the
count may lie up to 7 symbols (8960 TU) below the grid's figure at the lock's
end, less 2 slots of drain margin, and not above it. The next lock's first
symbol must lie within the same 7 symbols of the moment ``lock_sym`` rose.
In ``pause``, ``smslow`` and ``smhold`` the element's age lies between 2.5 and
5.3 symbols.

1. ``pause``. One microsecond after the last word before each gap,
   ``CONTROL`` is written to 0, and after a while to 3, timed from the first
   frame's 32nd rising edge. The first pause of the tokens lasts 5 us (62
   symbols), less than the 8.192 us without an element that ends a lock, so
   the lock must hold and send zero records for it. The second lasts 16 us
   (200 symbols), and the stream resumes about 10 us after it. ``lock_sym``
   must then fall within 2 us after the write of 3 and not before it, and
   ``STATUS`` must show ``LOCK_LOST`` with ``lock_sym`` at 0. The first lock
   ends at the drain limit of the last token before the write of 0 took
   effect.
2. ``smslow``. At the first edge after the last word before the gap,
   ``sm_refclk`` goes to 60 ns for 60 us, a record every 180 ns against a
   symbol every 80 ns, while markers keep the tokens going. The metric FIFO is
   full after about 37 us and the drain 120 symbols behind about 17 us later,
   so ``lock_sym`` must have fallen by the end of the 60 us and ``REC_DROP``
   must reach 120. The stream resumes 21 us after ``sm_refclk`` is back at
   20 ns, when the FIFO has drained.
3. ``smhold``. ``sm_refclk`` is held low 2 us after the lock while the stream
   goes on. The metric FIFO is full 20 us later and the drain 120 symbols
   behind after 10 us more, so ``lock_sym`` must fall within 45 us of the hold
   and ``REC_DROP`` must reach 120. The stream must lock again within 70 us of
   the hold, behind the full FIFO, and ``sm_refclk`` runs again 1 us after
   that.
4. ``restart``. The ``smhold`` vectors, with ``sm_refclk`` held low 2 us
   after the lock. Both TDCs stop sending 29 us into the hold, ``CONTROL`` is
   written ``0x0007`` 2 us later, and ``sm_refclk`` runs again once the write
   has taken effect. By the restart the drain would lie about 170 symbols past
   the last record written. On this RTL the lag rule ends the lock first,
   about 29.7 us into the hold and before the restart frame, so the restart
   must count nothing more. ``lock_sym`` must have fallen once by the restart
   and stay low, since no word follows, and the records received after the
   release and ``REC_DROP`` must make up every symbol that the drain passed.
5. ``idle``. The ``smslow`` vectors. ``sm_refclk`` is held low from the gap
   in the words, and 24 us later, with the metric FIFO full and the drain
   about 50 symbols behind, both event clocks stop for 170 us (8500 edges),
   more than the 2^14 idle core cycles that end a lock. Both ports are then
   dead and no element reaches the loop. A write of 0 to ``CONTROL`` would
   not test the rule, because the markers go on setting the watermarks and
   the first token after the write of 3 steps more than 2^17 TU. A stopped
   clock holds the port time, so the first token after the stop lies within a
   few edges of the last one and only the idle count can end the lock.
   ``STATUS`` read 100 us into the stop must show ``lock_sym`` with both ports
   dead, and ``lock_sym`` must fall within 2 us after the clocks run again and
   not before. ``STATUS`` must then show ``LOCK_LOST`` with both ports alive,
   and ``REC_DROP`` must be above 0 and keep its value to the end.
   ``sm_refclk`` runs again after that read, and the stream, which resumes
   about 40 us later, must lock again.

``restart`` and ``idle`` follow the runs whose vectors they play again, so the
tables still hold those words. The bench then leaves the table writes out and
moves both word lists and the symbol grid earlier by a multiple of 64 edges,
as in a repeat of ``epoch``. Played on its own, each part writes the tables.
The TDCs' time stands still while their clocks are stopped, and the bench
leaves the stop out of its symbol count in ``idle``.

On release 1.6's RTL all three runs fail. ``lock_sym`` stays 1, ``REC_DROP``
reads 0, the records go on with those due 256 symbols later, and the count
falls more than 256 short.

``restart`` and ``idle`` fail there as well. In ``restart`` ``lock_sym``
falls only at the restart, 34.2 us into the hold, and the 276 records received
with ``REC_DROP`` at 0 make 276 of the 450 to 457 owed. In ``idle``
``lock_sym`` does not fall when the clocks run again. A copy of this RTL's
slot loop whose idle flag never asserts passes ``lockloss`` and the four other
parts and fails ``idle`` with ``falls of lock_sym within 2 us of the event
clocks' return is 0x0, expected 0x1``. Its lock ends about 6 us later, when
the drain lag reaches 120 symbols, and the count comes to about 70 more than
owed.

The re-binner's unit test (``tests/unit/rebinner_tb.sv``, ``make -C
tests/unit rebinner``) ends two locks on purpose: one by a bound 140 symbols
past the drained records, which must count exactly 140 records in
``REC_DROP``, and one by the step flag during a stall of the records, which
must count the records up to the old bound that had not left. It does not
build against release 1.6's re-binner, which has neither the step input nor
the overrun output.

Slot-metric port at soft resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sm_resets`` has no vectors. It starts from ``rst_n`` with pixel 0 of both
tables at zero, sends the periodic pattern of ``resets`` and waits for eight
full records. The last of them is the lock's record. A slot-metric soft reset
leaves the lock alone, so every record up to the core soft reset below must
equal it. The monitor allows no cut record and no ``sm_valid`` on one half of
a word.

The bench also times every change of ``sm_data`` and ``sm_valid`` against the
last edge of ``sm_clk``, and a change must come within 1.0 ns of it. The RTL
and sign-off's netlists are simulated without delays, so a change comes in the
time step of its edge. The interface's 6.0 ns would not do here, since with
these clocks every ``clk_core`` edge lies 1.7 ns after an ``sm_clk`` edge.

1. The slot-metric soft reset, set and cleared six times with records
   flowing. Each pass starts its write 30 ns later in the 80 ns record cycle,
   so that the passes meet different words of a record. The port must be
   quiet from 10 slot-metric cycles after the write's effect to the clearing
   frame, and eight records must follow each release.
2. The core soft reset with a backlog. ``sm_refclk`` runs at 60 ns for
   30 us, and ``RECORDS`` less the records received must show at least 100
   records waiting in the metric FIFO. That count is low by the records
   received during its two reads, and it reads 172. At 20 ns again
   ``metric_tx`` loads a record at every third edge, and the last two records
   before the write must have started three cycles apart. The port must be
   quiet from 10 cycles after the effect to the release, and eight full
   pattern records must follow the relock.

On release 1.6's RTL five of the six slot-metric soft resets change
``sm_data`` 1.7 ns after an edge, and four records leave cut, for example
``000000008208`` where ``208208208208`` was due. Step 2 passes on that RTL.
Its fault is the metric FIFO's read-side reset falling at a ``clk_core`` edge
between ``sm_clk`` edges, which a simulation without delays does not show at
the pins. Sign-off's rules keep the bench from reaching inside the design, so
no run watches that reset. Two other checks do, and both fail on release
1.6's RTL:

- The clock-reset unit test (``tests/unit/clock_reset_tb.sv``, run by
  ``tests/unit/run_control.sh``) requires every reset of an event port's
  clock and of the slot-metric clock to move only in the time step of its own
  clock's rising edge while ``rst_n`` is high. It also stops ``ev0_clk``
  across a port soft reset and requires the port's FIFO read side to stay in
  reset until the clock runs again. On release 1.6's RTL it reports nine
  errors, among them the slot-metric resets moving between ``sm_clk`` edges.
- Sign-off's crossing check, whose entries name the first stage of each
  domain's reset synchronizer as the only place where a hold request enters
  another clock. On release 1.6's netlist it finds 18 crossings in ``func``
  that no entry lists, the hold flops into the synchronizers' reset pins
  (run record ``rtl-window``).

Table access in a core soft reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``table_reset`` has no vectors either. After ``rst_n`` it writes six words
spread over both tables and six more at other addresses, each with a
``TABLE_ADDR`` write and a ``TABLE_DATA`` write. With the core held in its
soft reset it writes new data to the second six and reads the first six, and
reads ``TABLE_ADDR`` after every ``TABLE_DATA`` access. It also reads
``TABLE_ADDR`` just before each ``TABLE_DATA`` read, so that a read which
returns the last register read shows as the address.

In the reset every ``TABLE_DATA`` read must give ``0x0000`` and no access may
step ``TABLE_ADDR``. After the release all twelve words must read as they were
written before the reset, and each read must step ``TABLE_ADDR`` again,
wrapping at the last word of each table. On release 1.6's RTL every one of
the twelve accesses in the reset steps ``TABLE_ADDR``.

Lock loss
~~~~~~~~~

The chip's bench cannot make ``lock_sym`` fall in the cycle in which a write
to ``STATUS`` takes effect, since every fall it can command (``LOOP_RESTART``,
the core soft reset) is itself an SPI frame. The register file's unit test
(``tests/unit/spi_regs_tb.sv``, run by ``tests/unit/run_control.sh``) drives
``lock_sym`` directly, 1 ns after a core clock edge, so that a fall is taken
at the next edge:

- ``LOCK_LOST`` must read 0 before any lock and while locked, 1 after a fall
  and across a relock, and 0 after a write of ``0x0000`` and of ``0xFFFF``.
- Every other register and output must be unchanged by the write of
  ``0xFFFF``, with no ``LOOP_RESTART`` pulse and no table access.
- Frames start 1 ns after a clock edge, and the ``SOFT_RESET`` output shows
  that a write then takes effect at the fourth core edge after the 32nd
  rising edge of ``spi_sclk``. Falls taken two and one edges before that
  edge must be cleared by a write to ``STATUS``, and falls taken at it and
  one edge after it must leave ``LOCK_LOST`` set.
- ``rst_n`` in mid-frame must clear it.

A copy of the register file whose clearing write wins over the fall fails
the test at the fall taken at the write's own edge.

BIST
~~~~

With ``bist_mode`` high at ``rst_n``, the bench counts ``clk_core`` rising
edges from the release of ``rst_n`` to the edge at which ``bist_pass`` or
``bist_fail`` rises, prints ``FIGURE bist_cycles`` and requires 12,000 at
most, with ``BIST_CYCLES`` no more than 8 below it. ``BIST_STATUS`` must read
running in the first frame and ``0x0100`` at the end. The slot-metric pins
must stay low from 200 ns after the release, and words sent during BIST must
leave MERGED, ``DROP0`` and ``DROP1`` at 0. ``rst_n`` with ``bist_mode`` low
then clears the results, and the ``bist`` vectors run with their table reload.

The table macro's model, ``tb/RM_IHPSG13_1P_1024x16_c2_bm_bist.v``, behaves as
the kit's functional model, and so does
``tb/RM_IHPSG13_2P_256x16_c2_bm_bist.v``, a wrapper of the kit's two-port core
that sign-off takes as the two-port macro's model. With ``+bist_fault`` they
plant three faults:

- bit 5 of word ``0x2A5`` in ``u_cal1`` stuck at 1,
- bit 9 of word ``0x15A`` in ``u_cal0``, which cannot fall once a 1 has been
  written to it, so only a read of 0 after a write of 0 that follows a write
  of 1 shows it,
- bit 11 of word ``0x5C`` in ``u_fifo1`` stuck at 1, set by a write on either
  port.

The run must end with ``bist_fail``, ``BIST_STATUS`` at ``0x0143`` and
``STATUS[9:6]`` at ``1011``. The fault in ``u_cal0`` shows at the read of 0 in
``down(r0,w1)`` after ``up(r1,w0)``, or else in the final ``up(r0)``, so a
March whose ascending elements after the first start at the last address
misses it. The last compare of ``u_fifo1`` passes, so its failure shows only if the
failure bit holds. With the kit's models in their place that run fails, as
does ``workload`` with one record changed in a copy of its records file.

Run times
~~~~~~~~~

Measured with ``tb/run.sh`` (Verilator 5.046, one thread) on commit
1321beb, as simulated time and wall time, while a layout run and CI took most
of the machine. About three quarters of a vector run is its SPI
configuration, mostly table writes at 3.35 us each. Three runs hold more
than one part (``+then=``), each part from its own ``rst_n``, so that the
bench keeps sign-off's limit of twelve runs.

========================================== ============ ==========
run                                        simulated    wall
========================================== ============ ==========
``workload``                               603 us       3.3 s
``slot8``                                  591 us       4.2 s
``lockloss``, then ``pause``, ``smslow``,  2.55 ms      11.7 s
``smhold``
``dr1``                                    706 us       3.6 s
``gaps``                                   602 us       2.9 s
``epoch``                                  809 us       4.1 s
``silent``                                 590 us       3.0 s
``ppm``                                    643 us       4.8 s
``spi_table``, then ``table_reset``        1.1 ms       6.2 s
``sm_resets``, then ``resets``             2.6 ms       15.3 s
``bist``                                   730 us       3.9 s
``bist``, ``bist_fault``                   153 us       0.7 s
all twelve                                 11.5 ms      63.5 s
========================================== ============ ==========

The drain-window runs were measured on their own with ``tb/run.sh``, two at a
time on two cores each. ``pause``, ``smslow`` and ``smhold`` take 649, 679
and 625 us of simulated time and 2.6 to 2.8 s of run time each.
``restart`` and ``idle`` keep the tables of the parts before them and add
171 and 397 us, so the ``lockloss`` run came to 3.12 ms and 15.3 s in a run
of all twelve (67.3 s together) while sign-off runs shared the machine.

Mutants
~~~~~~~

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic for each level, and every bench run must pass without them.
The ``pcr_core`` runs are ``signoff run signoff/pcr_core.toml --only
bench,mutants,coverage`` and the ``pcr_chip`` runs ``signoff run
signoff/pcr_chip.toml --only bench,mutants``. For the chip we ran a copy of
its configuration that reads the bond pad's views from the run's own folder,
because no chip build was present, and that differs in those two paths only.

==================== ========== ============================= ========== ===========
run                  level      bench                         all        control
==================== ========== ============================= ========== ===========
mutants-bench/run1   pcr_core   before the tests below        22 of 30   15 of 20
mutants-bench/chip1  pcr_chip   before the tests below        30 of 30   18 of 20
mutants-bench/run4   pcr_core   with them                     28 of 30   16 of 20
mutants-bench/chip3  pcr_chip   with them                     30 of 30   18 of 20
==================== ========== ============================= ========== ===========

The bars are 26 of 30 and 14 of 20, and one ``pcr_core`` mutant of the draw
over all modules was proved to change no output. Each survivor of run1 below
was answered by a test that fails with the mutant and passes without it, in
the scratch bench built from run1's mutated netlist:

- ``mult_pipe.sv:72``, a carry-save term of the loop's multiplier lost
  (``level1[230]``): step 9 of ``resets``, the long pause,
- ``sync_2ff.sv:15``, bit 0 of port 1's read pointer stuck at 0 on the write
  side: step 10 of ``resets``, ``clk_core`` at 45 ns,
- ``slot_loop.sv:127``, a restart that lets the difference stage through:
  step 14 of ``resets``, the restart with events in flight,
- ``clock_mux.sv:9``, ``clk_core`` inverted at the test input of the
  ``ev0_clk`` mux: step 15 of ``resets``, test mode,
- ``march_sequencer.sv:60``, a table March that starts elements 1, 2 and 5 at
  the last address: the transition fault in ``u_cal0`` of ``bist_fault``,
- ``mbist.sv:384``, a ``u_fifo1`` failure bit that is not held: the stuck bit
  in ``u_fifo1`` of ``bist_fault``,
- ``merge.sv:189``, tokens with no port enabled (control): ``PORT0_EN``
  cleared in ``silent`` while port 1 is dead.

The survivors of run4 are weaknesses of the bench, and we found no short test
for any of them:

- ``rebinner.sv:154``, ``port_a_taken`` never set, so a drain read may meet an
  event read on port A. An event reads port A only when its entry has left the
  forwarding registers without draining, which takes events four symbols out
  of order (5,120 TU at 4 ns slots). A stamp lies within 2048 TU of its
  port's time, so no input under the interface does it. Coverage agrees: the
  event fill (``rebinner.sv:200``) and the event read address
  (``rebinner.sv:321``) are never reached.
- ``reset_sync.sv:23`` in ``u_mfifo_rd_reset_first`` bypassed, so the metric
  FIFO's read side leaves reset two slot-metric edges early. Its write side is
  reset from the same source, and a record reaches the read register at least
  four slot-metric edges after the first write, by which time ``metric_tx``
  has left reset, so no output changes.
- ``rebinner.sv:149``, ``drain_from_wb`` stuck at 0 (control). A drain meets
  its entry's write-back only when the drain lags by exactly the four symbols
  that the forwarding registers hold, in the cycle after the eviction. The
  metric FIFO fill of step 5 passes that lag only for a few symbols, and no
  run met it.
- ``symbol_lock.sv:164``, both mutants of the guard count's saturation
  (control). A window holds 2^15 events at most, so a count never reaches
  ``0xFFFF``.
- ``symbol_lock.sv:487``, a restart that lets the output element through
  (control). The element reaches the re-binner in the cycle after its own
  restart, while it is unlocked, and at most adds to a forwarding register
  that the next lock start clears.

The ``pcr_chip`` draw is a different one. Its two control survivors stay:

- ``u_spi_regs.u_read_sync.stage2_q`` never reset. The register file's own
  reset holds for two edges after ``rst_n`` rises, and the first of them copies
  the reset first stage, so the flop is 0 before anything reads it. Only test
  mode, which bypasses the synchronizer, with an ``rst_n`` pulse between two
  edges could show it. Step 15 of ``resets`` holds ``rst_n`` low for several
  test-clock edges.
- ``u_cal0.table_busy`` stuck at 0. The flag keeps an SPI table request from
  being issued again while its first access is still in the calibration
  pipeline. The request is held until its acknowledge, so the mutant repeats
  the same read or write with the same address and data. Both ports' tables
  were driven this way during dense lookups, and ``spi_table``, ``resets``
  and ``workload`` still pass.

On the RTL of 4a5ca57 (``LOCK_LOST``), sign-off's CI checks of ``pcr_chip``
draw no mutant in the new logic, and catch 30 of 30 over all modules and 18
of 20 in control logic both before the lock-loss cases and with them, with
the two survivors above. With the ``STATUS`` write of the lock-loss cases
first placed in step 1 of ``resets``, the draw over all modules fell to 29
of 30: ``wb_addr_q[0]`` inverted at ``u_bin0``'s ``B_ADDR`` pin, a
re-binner write-back to the neighbouring entry, survived. It shows only in
step 5, the metric FIFO fill, where a record read from the entry that the
write-back missed (``04104104ffff``) leaves the pattern. A pattern record
written to the neighbouring entry is the same record, so the catch depends
on the fill's timing. The write now stands in step 7 and the mutant is
caught again.

The block's sign-off of release 1.7 (runs ``launch-1`` and ``modes-1``, the
same draw) drew over the RTL of ``rtl-window`` and passed its bars, with
eight survivors. Four are the
weaknesses listed above under their new line numbers: ``port_a_taken``
never set (``rebinner.sv:185``), ``drain_from_wb`` stuck at 0
(``rebinner.sv:180``) and both guard-count saturation mutants
(``symbol_lock.sv:173``). The other four are still missed by the bench,
which is all that the draw runs, but each fails a unit test that CI runs. We
applied each to a copy of the RTL, at the named instance only, and ran the
unit test's script on it:

- ``reset_sync.sv:18``, ``~req_i`` stuck at 1 in ``u_sm_reset_first``: the
  clock-reset unit test (``tests/unit/run_control.sh``) already fails. After
  ``rst_n`` with ``bist_mode`` high it requires every reset except the
  register file's and the time counters' to stay asserted, and the mutant
  releases the slot-metric domain.
- ``sync_2ff.sv:15``, bit 0 of port 1's read pointer stuck at 0 on the write
  side: the event port's unit test (``tests/unit/run_input_side.sh``) now
  stops its reader at each read pointer value modulo 4 in turn, with a word
  at every edge, and the FIFO must hold exactly 32 entries each time. The
  single port of that bench stands for port 1. With the mutant the FIFO holds
  31 entries at pointer 33 and 33 at pointer 50, where the extra write
  overwrites the oldest entry.
- ``rebinner.sv:305``, ``overrun`` stuck at 0 in the update of the drain
  limit (control): the re-binner's unit test already fails. Its step overrun
  carries a bound 200 symbols ahead, which the mutant keeps as the drain
  limit, so the next lock start drops and counts about 200 records instead of
  the 35 to 39 up to the old bound (seeds 1 to 5).
- ``symbol_lock.sv:515``, ``map_locked_q`` stuck at 1 in the count of output
  elements (control): the symbol lock's unit test
  (``tests/unit/run_timing_loop.sh``) already fails at the first event, which
  the mutant marks as counted before any lock.

No unit test misses any of the four.

Coverage
~~~~~~~~

Sign-off's coverage check of run mutants-bench/run4 reaches 1299 of 1305
lines (99.54%) and 471 of 478 branches (98.54%) of ``pcr_core``, against a
bar of 90%, with no exclusion. Run1 reached 1299 of 1305 lines and 469 of 478 branches,
and test mode added the test-mode arms of ``reset_sync.sv:23`` and
``metric_tx.sv:97``. Not reached:

- the saturation of the loop's difference (``slot_loop.sv:57`` to ``60``),
  which needs 2^23 TU (524 us) between two events,
- the event fill and read address of the re-binner (``rebinner.sv:200`` and
  ``321``), which no input reaches (see above),
- a lock start without a bound (``rebinner.sv:275``), a ``LOCK_WINDOW`` below
  8 (``symbol_lock.sv:150``) and a bound two symbols back
  (``symbol_lock.sv:446``).

Sign-off's coverage check of ``pcr_chip`` in the CI checks on 4a5ca57
reaches 1309 of 1315 lines and 476 of 483 branches with the lock-loss cases.
Without them it reached 1307 of 1315 and 475 of 483, and the clear of
``LOCK_LOST`` by a write (``spi_regs.sv:390``) was not reached. The misses
are the kinds above: the loop's difference saturation, the re-binner's event
fill and read address and its lock start without a bound, a ``LOCK_WINDOW``
below 8 and a bound two symbols back.

Four-state reset check
----------------------

``make -C tests/xreset check`` simulates ``pcr_chip`` in Icarus Verilog with
the kit's models, every register starting at X, every clock at its ``func``
period, ``spi_cs_n`` high and the other inputs at 0, once with ``bist_mode`` at
0 and once at 1. For 5 us after ``rst_n`` rises, ``sm_clk``, ``sm_valid``,
``sm_data`` and the four status pins must never be X or Z, and the
``spi_miso`` pad must float, so an unknown ``spi_miso_oe`` would show there as
X. Icarus refuses variables on the pad models' inout pins, so the script
compiles a copy of ``pcr_chip.sv`` with its outputs declared as nets, and
``make -C tests/xreset check-bad``, which drops the reset of ``lock_slot`` in a
copy of ``symbol_lock.sv``, must fail.

An unknown gate enable makes the gated clock X, and Icarus takes the change
to X for an edge, so the gated registers took their reset and this check
passed on the frozen RTL. The random-start check below finds the fault.

Random-start reset check
------------------------

``make -C tests/random_reset check`` builds ``pcr_chip`` in Verilator with
``--x-initial unique``, so every variable without an initial value starts
from the run's seed, and runs it from seeds 1 to 4 and from all ones, each
with ``bist_mode`` at 0 and at 1. ``rst_n`` is low from time zero, as in
sign-off's gatesim, so a reset that starts asserted gives no falling edge.
It rises after 302.5 ns. Every source clock runs at its ``func`` period and
the event ports carry no word. The testbench then reads the register file
over SPI and compares each register with its reset value in *Bunting-PCR
interface*, section *Registers*:

- each high half (``MERGED_HI``, ``RECORDS_HI``) is read before and after its
  low half, so it shows its own reset value and then the latched one,
- ``STATUS`` is compared outside bits 5:2, which follow the ports' clocks,
- with ``bist_mode`` high the reads fall inside the BIST run, and
  ``BIST_STATUS``, ``BIST_CYCLES`` and ``STATUS`` are read at its end instead,
  where ``bist_pass`` must be 1, ``BIST_STATUS`` ``0x0100``, ``BIST_CYCLES``
  between 1 and 12,000 and ``STATUS[9:6]`` ``0111``.

At every ``clk_core`` edge after the release, ``sm_valid``, ``sm_data``,
``lock_slot`` and ``lock_sym`` must be 0, and so must the BIST pins until
BIST ends. The ten runs take about 2 s after a build of about 10 s.
``make -C tests/random_reset check-bad`` gives every clock gate its enable
alone, as in the frozen RTL, and must fail.

The SPI shift logic has no clock in reset and is cleared only by the level
of ``rst_n`` or ``spi_cs_n``, which a two-state simulation that starts in
reset never changes. Its bit counter and read shift register then keep their
start values until the end of the first frame, and from seeds 5 to 104 the
first frame after ``rst_n`` failed in 100 of 200 runs. The silicon is held by
the level, so the testbench sends a frame without ``spi_sclk`` edges first,
whose end clears the shift logic. The chip's bench has the same exposure
(see *Chip gatesim from random starts*).

Final-netlist simulations
-------------------------

Two simulations run on the routed ``pcr_core`` in ``build/pcr_core/final``
with the kit's cell and SRAM models, and each has a bad case that must fail.
Both compile a copy of the kit's cell models in which flops and latches have
0.1 ns from clock to Q. With zero delay, flops behind clock gates took the bit
that their neighbour launched on the same edge in the scan run, and BIST
failed on the three FIFO macros, whose port B is clocked through the
slot-metric clock mux.

The scan run checks the chains of ``pcr_core.odb`` with
``scripts/check_scan.tcl``, which also writes each chain's shift cycles. A
netlist written from the same database, with its clock tree, repair and hold
buffers, antenna diodes and fill, then shifts a random pattern through all
eight chains at the 40 ns test clock in Verilator, and every bit must arrive
after exactly its chain's shift cycles. Its model copy also drives each flop
from its inputs in place of the ``delayed_*`` nets of the timing checks,
because Verilator never changes a flop's output through those nets. The bad
case skips the middle flop of chain 3 in a copy of the database, found by
walking the chain through its buffers.

The BIST run drives ``pcr_core.v`` in Icarus Verilog, so an unknown value on
a pin fails it too. ``bist_mode`` is high through ``rst_n``, and every source
clock runs at its ``func`` period. The testbench counts ``clk_core`` rising
edges from the release of ``rst_n`` to the edge that raises a result pin and
requires:

- ``bist_pass`` at 12,000 cycles at most, with ``bist_fail`` low,
- the slot-metric pins at 0 from 200 ns after the release,
- ``BIST_STATUS`` running in a read during the run and ``0x0100`` at the end,
- ``BIST_CYCLES`` no more than 8 below the count at the pins.

The bad case replaces the kit's table model with the testbench's own and runs
with ``+bist_fault``. Commands are given from the repository root, and the
build products go to ``build/scan_final`` and ``build/bist_gate``.

============================================================ ========================================= ==============
command                                                      result on the current final database      run time
============================================================ ========================================= ==============
``make -f tests/scan/scan.mk scan-final``                    8 chains of 949 to 950 flops, 948 to 950  4.5 to 5.1 min
                                                             shift cycles, 8 lockups, all bits arrive
``make -f tests/scan/scan.mk scan-final-bad-broken``         fails, chain 3 arrives after 948 cycles   5.1 min
                                                             instead of 949
``make -f tests/scan/scan.mk check-scan-final-bad-broken``   fails, 475 scan flops on no chain         4 s
``make -C tests/bist bist-gate``                             passes in 10,251 cycles, ``BIST_CYCLES``  21 s
                                                             reads 10,247
``make -C tests/bist bist-gate-bad-fault``                   fails, ``bist_fail`` and ``BIST_STATUS``  27 s
                                                             at ``0x0102``
============================================================ ========================================= ==============

Run times were measured with at most 4 threads while other jobs ran on the
machine. The scan run spends about 4 minutes in the Verilator build of the
netlist and 5 s shifting. Both runs use functional models without timing, so
they show the routed netlist's connections and logic but not its timing.

The bad BIST case was first run before the table model gained its transition
fault in ``u_cal0``. On the final netlist of ``route-4`` it now ends at
``0x0103`` (its two-port macros are the kit's) and fails as it must:

.. code-block:: text

   FAIL BIST_STATUS 0103 after BIST, not 0100
   FAIL bist_gate 3 errors

Chip gatesim from random starts
-------------------------------

Sign-off's gatesim of ``pcr_chip`` simulates ``pcr_core`` from its RTL, in
two-state Verilator, from three random starts and from all ones. From two of
the random starts every run fails (``chip-1``, ``signoff-chip-2``), for
example ``register 02 after rst_n is 0x6, expected 0x0``. The bench holds
``rst_n`` low from time zero, so a reset synchronizer whose second stage
starts at 0 gives no falling edge, and registers behind a clock gate get no
clock while in reset and keep their random start values (``soft_reset_q``
and the configuration registers of ``spi_regs``, ``merged_count_q`` of
``merge``). The core's own gatesim runs its netlists, whose cell models clear
at time zero, and passes. This was found by reproducing the runs from their
command files: with the core's netlist in place of its RTL all 24 runs passed,
and with the synchronizer's output held high for the first picosecond 48 of
48 passed on each chip netlist. That second change needs a switch on the
tool, which the RTL must not have.

Since ``rtl-reset`` every clock gate but the SPI write gate is open while
its domain's reset is asserted, and the chip's gatesim passes all 24 runs on
both netlists, with ``pcr_core`` as RTL. The core's own netlists still come
from the frozen RTL until the block is hardened again. The SPI shift logic
keeps a smaller exposure of the same kind, because ``spi_sclk`` does not run
in reset. With seeds other than sign-off's, the first frame of ``workload``
failed from 8 of 20 random starts (seeds 4 to 23, for example ``ID read
first after rst_n is 0x0``), and the write in reset of ``bist``,
``bist_fault`` showed ``spi_miso`` high from 3 of 20. Sign-off's seeds 1 to 3
do not meet it.

Flat timing and electromigration
--------------------------------

Two checks of our own look across the partition's boundary. Flat timing
(``scripts/flat_timing.tcl``) reads ``pcr_chip`` with ``u_core`` as an
instance of the core's final netlist and times each mode at the slow, the
typical and the fast corner, one OpenSTA session each. The core's parasitics
are the flow's corner copy of its SPEF (``eco_slow.spef``, ``eco_typ.spef``
and ``eco_fast.spef`` in ``build/pcr_core/final``), read under ``u_core``,
and the chip's are the routed SPEF in ``build/pcr_chip/final``, read at the
top. The pads' Liberty is taken at the core's supply and temperature. A net
that crosses a core pin lies in both SPEF files, and ``read_spef -path``
annotates only its inside part. Each such net is therefore written again as
one top-level net, with the core's part joined at the pin to the chip's part
(45 nets on ``route-9``).

The chip's SDC of the mode sees the core as one cell and names none of the
core's clock crossings, nor the register that selects the slot-metric clock.
The core's SDC of the mode is read again under ``u_core`` for its case values
on inner pins and its exceptions between clocks, and statements at the core's
ports are left to the chip's SDC. As the layouts are routed, the SDCs are
read with ``clock_tree_built`` set. On ``route-9`` 22 statements were
replayed in ``func``, 13 in ``bist`` and none in ``shift`` and ``capture``.

The library checks setup and hold at a scan flop's ``SCD`` without a
condition, although ``SCD`` carries nothing into the flop while ``SCE`` is 0.
The script leaves these checks out wherever the mode's case analysis holds
``SCE`` at 0, which in ``bist`` removes a lockup latch's path to the next
chain flop (-0.853 ns at slow on ``route-8``). On ``route-9`` this applies to
7,594 pins in ``func``, ``bist`` and ``capture`` and to none in ``shift``.

Comparisons
~~~~~~~~~~~

At the event ports (``ev0_*``, ``ev1_*``) and the slot-metric ports
(``sm_*``) each port's worst setup and hold slack in the flat run is compared
with the same port at two other levels, each timed in separate sessions:

- The core alone, with its netlist, SPEF and SDC of the mode and the
  budgets of the corner (``SIGNOFF_ROLE``), is compared in all modes and
  corners. It must not have more than 50 ps more slack than the flat run,
  and only this optimism is an error. The 50 ps are a tenth of the 0.55 ns
  that an event edge loses when the core is timed to the chip's pin window
  without its pads. Since 791b291 the budgets are derived from this
  comparison itself (``make port-budgets``, ``scripts/port_budgets``): for
  each port class the budget that makes the core alone read the flat slack,
  on a routed chip and block (``route-10``). Derived on ``route-9`` they
  differed by at most 0.03 ns, and derived again with themselves as the
  base they come out the same to the picosecond.
- The chip with the core's Liberty view of the corner must agree with the
  flat run within 150 ps either way, half the 0.3 ns setup uncertainty. The
  views are written from the core's ``func`` SDC, and this comparison is made
  in ``func`` only.

A negative worst slack of the flat run in any mode and corner fails the
check. Until 791b291 the verdict counted comparisons and reads only, so the
-0.052 ns of ``route-10`` showed in the summary without failing the check on
its own; on ``route-10`` with the new budgets and views it now fails on that
alone (``FLAT FAIL func slow flat setup: worst slack -0.052 ns``, run record
``route-11``). A port that is timed at one level and not at the other also
fails. The check fails as well when a session leaves no result, when the SPEF reader warns
about a net, pin or node it cannot place, when the flat run and the core
alone leave a different number of the core's drivers without parasitics, or,
given a chip SPEF, when a chip driver off the nets of the chip's pins has
none.
``make flat-timing`` runs the 36 sessions four at a time and fails on any of
these. ``FLAT_CHIP_NETLIST`` and ``FLAT_CHIP_SPEF`` can replace the routed
chip, and with the chip's synthesis netlist and no SPEF the summary is marked
as an estimate.

Timing with fill
~~~~~~~~~~~~~~~~

Since 9ad0eff each level's metal fill is in its database as well as its GDS
(``flow/fill_db.tcl``), and ``make fill-match`` holds the two equal, layer by
layer as merged areas (``scripts/fill_dump.tcl``, ``scripts/fill_match.py``).
The sign-off command's extraction leaves fill out: in
``tests/cases/fill_extraction`` (``make fill-case``) a Metal2 wire with fill
beside and under it reads the same with and without fill, unless the fill is
tied to ground (run record ``fill-1``). The fill is floating, which raises
each net's capacitance by no more than the same fill tied to ground. So:

- The flow extracts each level a second time with the fill tied to ground
  (``pcr_core_fill.spef``, ``pcr_chip_fill.spef``), the upper bound.
  ``make flat-timing`` reads it, and the block's views are written from it.
- ``make flat-timing-nofill`` reads the routed extractions without fill, the
  lower bound. Its chip comparison still reads the views written with fill.

Neither bound covers fill beside one side of a check alone: fill on a
hold check's capture clock with none on its launch clock and data, or the
other way round for setup. So ``make flat-timing`` runs a third analysis,
``make flat-timing-onesided``. It reads the extraction without fill as the
early parasitics and the one with fill as the late, in on-chip-variation
analysis, so that each side of every check takes the worse of the two. Each
side is read into named parasitics (``read_spef -name early -min`` and
``-name late -max``), since an unnamed ``-min`` or ``-max`` read keeps only
the last file of its side and the chip's file would drop the core's. The
chip with the core's views is left out of this run, because the views hold
one extraction. All three runs fail on any negative slack.

The one-sided run also writes its evidence (``scripts/flat_onesided_evidence.tcl``):

- On the worst hold path at fast in ``shift`` and the worst setup path at
  slow in ``func``, the capacitance of one capture-clock net and one data
  net as the session reads it on each side, next to the total of the same
  net in the SPEF file of that side.
- The total comes from ``scripts/spef_net_cap.py``, which adds a net's own
  ground capacitance and every coupling capacitance that names one of its
  nodes, under whichever net's section it is listed. The session's late
  total of the clock net must equal it within 0.1%. A merged SPEF tried in
  run ``fill-1`` listed coupling under the data nets only and left its clock
  nets below their fill capacitance.
- ``make flat-onesided-bad`` writes a SPEF in which one clock net's
  coupling capacitances stand only under the other nets
  (``tests/cases/flat_onesided/coupling_elsewhere.py``). It must fail the
  evidence's check, and does.

Results
~~~~~~~

These checks ran in ``make signoff``'s own scripts inside the clean run
``signoff-clean-9`` (release 1.6), and before it in ``signoff-clean-8``
(release 1.5), with the same results. The bad-input targets ran on the
layouts named.

============================= ===================================================
command                       result
============================= ===================================================
``make flat-timing``          passes on ``signoff-clean-8`` with the fill's upper
                              bound and with fill on one side of each check: no
                              negative slack in any mode or corner, no comparison
                              failing, and ``FLAT EVIDENCE PASS`` on both paths
``make flat-timing-nofill``   passes on ``signoff-clean-8`` without fill
``make flat-timing``, the     fails as it must on the build of ``signoff-clean-5``
full fill                     with the full fill: ``FLAT FAIL func slow flat setup:
                              worst slack -0.269 ns`` (``fill-1``)
``make flat-timing-onesided`` fails as it must on ``signoff-clean-6``: hold at
                              fast in ``shift`` -0.004 ns (``FLAT FAIL shift fast
                              flat hold``), where both bounds pass; it passes hold
                              on ``spares-1`` (+0.007 ns at fast) and fails setup
                              there by 0.065 ns; it passes on ``spares-3`` and
                              ``signoff-clean-8`` with the evidence (``FLAT
                              EVIDENCE PASS``)
``make flat-onesided-bad``    fails as it must: a clock net's coupling listed only
                              under the other nets reads 162.3 fF in the session
                              against 299.2 fF in its file
``make spares``               passes on ``spares-1`` to ``spares-3``,
                              ``signoff-clean-8`` and, with the patch's list of
                              ten used spares, ``signoff-clean-9``; its bad
                              cases fail there as they must: ``SPARES FAIL
                              spare_c05r1: cluster missing``, ``SPARES FAIL
                              spare_c02r2_nand2_0/B: input floating`` and
                              ``SPARES FAIL spare_c11r2b_nor2_1: used but not
                              listed``
``make mask-list``            passes on ``signoff-clean-9`` at both levels: only
                              Metal1 to Metal5, Via1 to Via4 and their fill
                              differ from release 1.5
``make mask-list-bad``        fails as it must on ``signoff-clean-9``'s base: one
                              ``sg13g2_buf_2`` moved by a site reads ``MASKS
                              FAIL pcr_core: cell sg13g2_buf_2 placed
                              differently`` and a changed Activ
``make base-check``           passes on ``signoff-clean-9``'s base; fails as it
                              must on release 1.4's build (10 of 11 checksums differ)
``make flat-flop-bad``        fails as it must on ``signoff-clean-9``: a flat
                              result without its flip-flop setup line reads
                              ``FLAT FAIL ...: no flop setup``
``make patch``'s electrical   the stage fails on slew, capacitance or fanout
report                        over the Liberty's limits; on ``patch-1``'s layout
                              the same report lists 5 slew and 6 fanout misses
``make fill-match``           passes on ``signoff-clean-9``: 340,471 rectangles in
                              the block's database and 490,341 in the chip's equal
                              their GDS fill (340,519 in ``signoff-clean-8``)
``make fill-match-bad``       fails as it must on ``fill-1``'s build: one rectangle
                              taken out of the block's database reads ``FILL MATCH
                              FAIL missing_piece: Metal1 differs: 0.214 um2 only in
                              the GDS``
``make flat-timing``, a flat  fails as it must on ``route-10`` with 791b291's
miss                          budgets and views: ``FLAT FAIL func slow flat
                              setup: worst slack -0.052 ns`` (``route-11``)
``make flat-timing-bad``      fails as it must on ``route-10`` with 791b291's
                              budgets: the core timed to the chip's pin window
                              of the event ports reads up to 1.23 ns more hold
                              slack alone than flat (``route-11``); 1.07 to
                              1.29 ns on ``route-9``
``make em``                   passes on both grids (``EM PASS pcr_core`` and
                              ``EM PASS pcr_chip``, ``signoff-clean-9``)
``make em-bad``               fails as it must on ``route-9``: the core's
                              currents times eight reach 1.452 of the limit on
                              Metal1. Five times, the factor of earlier
                              layouts, passed
``make em-bad EM_BAD=chip``   fails as it must on ``route-9``: the chip's
                              currents times fifteen reach 1.265 of the limit
                              on TopMetal2
============================= ===================================================

Flat run of ``signoff-clean-8`` (release 1.5) with the fill's upper bound,
worst slack by mode and corner (ns); ``signoff-clean-9`` (release 1.6) gave
the same figures (``runs/release-1.6-flat.txt``, no figure moved by more
than 5 ps), and its summary adds the worst flip-flop setup: +0.101 ns at
slow in ``func``, +0.081 ns with fill on one side and +0.126 ns without
fill, beside 3.168 ns borrowed at ``scan_lockup_7_1``. Release 1.5's three
summaries are in ``runs/release-1.5-flat.txt``; release 1.4's, in
``runs/release-1.4-flat.txt``, read hold at fast 0.012 (``shift`` 0.001)
with the same fill bound:

======= ======= ========= ========= ======== ========
mode    corner  setup WNS setup TNS hold WNS hold TNS
======= ======= ========= ========= ======== ========
func    slow    0.000     0.000     0.079    0.000
bist    slow    0.000     0.000     0.079    0.000
shift   slow    0.000     0.000     0.053    0.000
capture slow    0.000     0.000     0.079    0.000
func    typical 0.000     0.000     0.050    0.000
bist    typical 0.000     0.000     0.050    0.000
shift   typical 0.000     0.000     0.050    0.000
capture typical 0.000     0.000     0.050    0.000
func    fast    0.000     0.000     0.024    0.000
bist    fast    0.000     0.000     0.031    0.000
shift   fast    0.000     0.000     0.013    0.000
capture fast    0.000     0.000     0.031    0.000
======= ======= ========= ========= ======== ========

Setup WNS is read as 0.000 where the worst endpoint is a lockup latch that
borrows time. Worst slack of each port group in ``func`` (ns), flat, the
core alone and the chip with the core's view. The comparisons are made port
by port, and the worst of a group may lie at a different port at each level.

====== ===== ====== ====== ====== ====== ====== ======
corner ports setup  setup  setup  hold   hold   hold
             flat   core   chip   flat   core   chip
====== ===== ====== ====== ====== ====== ====== ======
slow   ev0   1.687  1.635  1.694  0.798  0.797  0.789
slow   ev1   1.525  1.499  1.519  0.322  0.313  0.322
slow   sm    0.040  0.043  0.071  1.586  1.586  1.581
fast   ev0   3.321  3.318  3.327  0.509  0.503  0.505
fast   ev1   3.374  3.372  3.369  0.318  0.309  0.315
fast   sm    2.926  2.928  2.963  0.024  0.024  0.024
====== ===== ====== ====== ====== ====== ====== ======

History. ``route-8`` read -0.073 ns of slot-metric setup at slow and
-0.058 ns of hold at fast flat, and 329 comparisons failed. ``route-9`` had
no negative flat slack and 312 failing comparisons, ``route-10`` -0.052 ns
of slot-metric setup at slow and 332. The comparisons fell in three groups,
each found in ``flat-probe-1``: the core's functional budgets, derived with
5 fF pad loads and the launching clock edge; its test-mode budgets, which
put the tester at the core's pins; and the chip with views that left the
derates out of their checks, took 0 ns port slews and one late table per
slot-metric edge. 791b291 derives the budgets from flat timing and writes
the views again (``route-11``), and the lag trim of 9221beb closes the
slot-metric miss.

Electromigration
~~~~~~~~~~~~~~~~

Electromigration (``scripts/check_em.py``) takes the currents that the
sign-off's ir check writes for every supply net (``ir/NET.current.csv``, in
amperes) and the supply wires and vias of the database, which
``scripts/check_em.tcl`` reads out. Each stripe segment's current is divided
by the width of the shape it runs in and each via array's by its number of
cuts, and both are held to ``DCCURRENTDENSITY AVERAGE`` of the technology LEF
(mA per um or per cut). Segments that join a cell's pin to its rail and
segments inside an instance's own pin are counted but not judged. A segment
on no supply shape fails the check. The currents are computed again only
when they are missing or older than the database.

For the core, the ir check feeds each supply at its TopMetal1 pins as ideal
sources, and TopMetal1 and Metal5 carry almost no current along their length
in its run. The chip's run feeds VDD and VSS at five bond pads each. The
chip's check leaves out the pads' supplies ``IOVDD`` and ``IOVSS``, for which
the ir check writes no currents.

Worst segment or via array of each layer on ``route-9``, as a fraction of the
layer's limit (mA per um or per cut):

================ ===== ======== ======== ==========================
layer            limit pcr_core pcr_chip worst current in pcr_chip
================ ===== ======== ======== ==========================
Metal1           1     0.1815   0.0010   0.0005 mA in 0.44 um
Via1 to Via4     0.4   0.0160   0.0001   0.0005 mA in 19 cuts
Metal2 to Metal4 2              0.0001   0.0000 mA
Metal5           2     0.0000   0.0000   0.0000 mA
TopVia1          1.4   0.0115   0.0000   0.0005 mA in 9 cuts
TopMetal1        15    0.0000   0.0743   8.912 mA in 8 um
TopVia2          10             0.0675   13.495 mA in 20 cuts
TopMetal2        16             0.0843   13.490 mA in 10 um
================ ===== ======== ======== ==========================

Instance pins are not judged. In the chip's run on ``route-9`` they carry
up to 6.707 mA on TopMetal1 and 9.052 mA on TopMetal2.

Antenna ratio and wide TopMetal2 space
--------------------------------------

Two layout checks of our own stand beside the kit's DRC that the sign-off
command runs, for two of the kit's rules that it does not show.

Antenna ratio (``make antenna-strict``). The kit's rule Ant.b limits each
gate's cumulative metal area over its gate area to 200, on every layer as
the layer is made. The kit's antenna deck lets a diode or a driver anywhere
on the net lift that limit for all layers, and OpenROAD's ``check_antennas``
sees neither the gates and wires inside the SRAMs nor the gates behind the
block's input pins. The check makes a copy of the kit's deck from the
installed one with three changes: on each layer a diode or driver counts only
once the metal made so far joins it to the gate, no diode lifts the limit,
and the deck's own folder is named. It runs the copy on the GDS, macros
included, and ``scripts/check_antenna_strict.py`` fails on any marker, on a
report or log that is missing or cut short, and on a copy that lacks one of
the three changes. A gate flagged on several layers is listed once, at the
first. On the block it takes over half an hour.

The bad case (``make antenna-strict-bad``, in CI) is three gates under a
Metal4 line of 15 um2 (``tests/cases/antenna_gates.py``): one with no diode,
one with a diode joined on Metal1 and one with a diode that only Metal5
joins. The check must flag exactly the first and the third, at a ratio of
313 and 314 on Metal4; the kit's own deck flags only the first.

Wide TopMetal2 space (``make tm2-wide-space``). The kit's rule TM2.bR asks
5.0 um of space beside a TopMetal2 line wider than 5.0 um over a parallel
run of more than 50 um. The kit's deck checks it as the separation between
all TopMetal2 and its wide parts, which reports a narrow line beside a wide
one but not two wide lines side by side, since each wide line's edge lies on
both inputs. ``scripts/check_tm2_wide.py`` takes every TopMetal2 space under
5.0 um with a projection over 50 um and fails where either edge lies on a
part wider than 5.0 um. The bad case (``make tm2-wide-space-bad``, in CI,
``tests/cases/tm2_wide_lines.py``) holds five pairs of lines: two wide lines
3 um apart, a narrow line 3 um from a wide one, two wide lines 5 um apart,
two wide lines 3 um apart over 40 um and two narrow lines 3 um apart. The
check must flag exactly the first two. The kit's deck, run on the same
layout with its TopMetal2 table, flags only the second.

Both run in ``make signoff``'s own scripts (the antenna check on the block).

The flow meets the antenna rule in two steps. The global-route stage puts a
diode beside every SRAM input, every block input and every gate that a block
input drives (``flow/pin_diodes.tcl``). The diode protects its pin only from
the layer on which the route joins it, so the last ECO stage
(``flow/eco_antenna.tcl``) checks every SRAM input pin on the routed
database: ``check_antennas``' cumulative ratio on each metal layer where no
diffusion has joined the net yet, plus the pin's own ratio inside the macro
(``ANTENNAMAXAREACAR`` in the kit's LEF), must stay under 190. A pin over it
gets a buffer of its own, so that the pin's net is a short wire from a
driver, and only the changed nets are routed again.

On the first ECO round's database of run ``diodes-1`` (run record
``diodes-1``) the strict check flagged two gates of one pin,
``u_cal0/u_table/u_macro/A_BIST_ADDR[7]``, at 219.5 on Metal3: its diode was
joined on Metal4 over a 154 um Metal3 trunk. The stage's own measure gave
the same pin alone, at 157.77 + 61.40 = 219.17. ``repair_antennas
-ratio_margin 45 -jumper_only`` found no violation on that database. With
the stage run on that database the strict check passes, and the stage's
timing report in ``func.sdc`` is unchanged (hold at fast +0.018 ns against
+0.017 ns).
