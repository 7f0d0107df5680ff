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
  clamped ``F``, with the product of event ``n`` taken with ``F_(n-3)``,
- the position ``G`` in hypothesis units, the guard hits of every hypothesis
  over windows of ``2^LW`` events, ``h*`` and ``g*``, and the lock state table
  with each decision taking effect at event ``(w+1)*2^LW + 128``,
- ``lock_slot`` from the mean of ``|e| >> 20`` over each window,
- the re-binner's symbol and data slot of every counted event, the 3-bit
  saturating counts, the drained-entry marks, and the records from ``m_0`` to
  ``m_end - 1``, empty symbols included,
- the merged-event, ``LATE`` and epoch-error counters, ``lock_sym`` and
  ``LOCK_HYP[6:0]`` at the end of the run.

``HYPOTHESES`` is a parameter of the model (default 40, as in ``pcr_core``).

The model does not simulate cycles. Records are drained by the positions of
events alone, and a run that is held locked at its end gets the records of
every symbol up to four symbols past its last event, which the time tokens
after traffic send. A time token can drain a symbol earlier than the events
would. So that no record depends on when tokens were sent, the model also
finds, before every counted event, the furthest position that a token could
have reached (``T - 31`` no later than any later event, with any of the last
three frequency words) and counts every event of a symbol that such a token
would already have sent. The generator refuses a run in which this count, the
number of late events or the number of events behind the drain is not zero.

Where the specification leaves a choice, the model takes these rules:

- A port's time ``P`` at edge ``k`` is ``320 k``, the TDC's tag counter. Any
  constant offset goes into ``K``, so stamps do not depend on it.
- An event is late when its symbol is 128 to 255 symbols ahead of the next
  record to leave, modulo 256 (that is, 1 to 128 symbols behind it).
- ``LOCK_HYP`` takes the new ``h*`` when a window ends. Each run ends with
  more than 128 events past its last full window, so the bench reads the
  same value whichever point of the decision it is taken from.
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
``lock_hyp``, ``lock_slot``,
``epoch_errors``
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
the clamp, lock timing and loss, record packing and drained entries, every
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
============= ========================================================== =========== ========

Each run spends about 0.5 ms in configuration (137 writes, 170 in ``dr1``),
so the eleven runs come to 6.3 ms of simulated time together. Lock takes effect
at event 640 in most runs, and at event 1152 in ``workload`` and 1664 in
``resets``, where ``h*`` first moves between neighbouring hypotheses.
