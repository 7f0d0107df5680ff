Bunting-PCR interface
=====================

This is what the chip shows at its pins and in its registers. The rules behind
the data are in *Bunting-PCR specification*. ``pcr_chip`` and ``pcr_core``
have the same ports, except that ``pcr_core`` also drives ``spi_miso_oe`` for
the tri-state pad.

Ports
-----

=============== ===== ========================== ===========================================
port            dir   clock                      function
=============== ===== ========================== ===========================================
``clk_core``    in    itself                     core clock, 100 MHz; test clock in test mode
``rst_n``       in    asynchronous               reset, active low, shared with the detector
``ev0_clk``     in    itself                     forwarded clock of TDC 0, 50 MHz
``ev0_valid``   in    ``ev0_clk``, rising        word valid
``ev0_data``    in    ``ev0_clk``, both edges    8-bit DDR event word; scan inputs in test mode
``ev1_clk``     in    itself                     forwarded clock of TDC 1, 50 MHz
``ev1_valid``   in    ``ev1_clk``, rising        word valid
``ev1_data``    in    ``ev1_clk``, both edges    8-bit DDR event word
``sm_refclk``   in    itself                     slot-metric reference clock, 50 MHz
``sm_clk``      out   forwarded                  slot-metric clock, 0 in BIST
``sm_valid``    out   ``sm_clk``, both edges     first word of a record
``sm_data``     out   ``sm_clk``, both edges     8-bit DDR record data; scan outputs in test mode
``spi_sclk``    in    itself                     SPI clock, mode 0, up to 10 MHz
``spi_cs_n``    in    ``spi_sclk``               SPI select, active low
``spi_mosi``    in    ``spi_sclk``, rising       SPI data in
``spi_miso``    out   ``spi_sclk``, falling      SPI data out, tri-state pad
``spi_miso_oe`` out   ``spi_sclk``               ``pcr_core`` only: pad enable, 1 while selected
``test_mode``   in    static                     1 selects scan: all clocks are ``clk_core``
``scan_en``     in    ``clk_core``               scan shift enable
``bist_mode``   in    static, sampled at reset   1 runs BIST after ``rst_n``
``bist_pass``   out   asynchronous               BIST ended with no failure
``bist_fail``   out   asynchronous               BIST ended with a failure
``lock_slot``   out   asynchronous               slot loop locked
``lock_sym``    out   asynchronous               symbol lock held
=============== ===== ========================== ===========================================

Registers
---------

Registers are 16 bits wide at 7-bit addresses. Unused bits read 0, and
unlisted addresses read 0 and ignore writes. Reset values apply after
``rst_n``. Counters wrap, and a write of any value to a counter clears it.
Writing the low half of a 32-bit counter clears both halves.

======= ================ ====== ========== ===================================================
addr    name             access reset      contents
======= ================ ====== ========== ===================================================
0x00    ``ID``           RO     0x5043     design identifier
0x01    ``CONTROL``      RW     0x0003     bit 0 ``PORT0_EN``, bit 1 ``PORT1_EN``, bit 2
                                           ``LOOP_RESTART`` (write 1 to restart the slot loop,
                                           lock and re-binner; reads 0)
0x02    ``SOFT_RESET``   RW     0x0000     bit 0 event port 0, bit 1 event port 1, bit 2 core,
                                           bit 3 slot-metric; a domain is held in reset while
                                           its bit is 1
0x03    ``STATUS``       RO     --         bit 0 ``lock_slot``, bit 1 ``lock_sym``, bit 2
                                           port 0 alive, bit 3 port 1 alive, bit 4 port 0
                                           aligned, bit 5 port 1 aligned, bit 6 sampled
                                           ``bist_mode``, bit 7 BIST done, bit 8
                                           ``bist_pass``, bit 9 ``bist_fail``, bit 10
                                           ``LOCK_LOST`` (``lock_sym`` has fallen; reset 0,
                                           cleared by a write of any value)
0x04    ``FREQ_LO``      RW     0x0000     ``F0[15:0]``
0x05    ``FREQ_HI``      RW     0x0400     ``F0[26:16]`` in bits 10:0; reset ``F0`` = 2^26
                                           (4 ns slots)
0x06    ``LOOP_GAIN``    RW     0x0103     bits 3:0 ``kp``, bits 8:4 ``ki`` (reset 3 and 16)
0x07    ``LOCK_WINDOW``  RW     0x000A     bits 3:0 ``LW``, 8 to 15 (smaller values act as 8)
0x08    ``LOCK_THRESH``  RW     0x0040     guard-hit threshold of the symbol lock
0x09    ``SLOT_THRESH``  RW     0x0200     mean slot-phase error threshold, 2^-12 slot
0x0A    ``LOCK_HYP``     RO     0x0000     bits 6:0 ``h_lock`` (while unlocked, the ``h*`` of
                                           the last decision that has taken effect, but
                                           ``h_lock`` after a lock that the re-binner ended,
                                           until the next decision takes effect), bit 15
                                           ``LOCKED``
0x10    ``MERGED_LO``    RC     0x0000     merged events, bits 15:0; reading it latches
                                           bits 31:16 for ``MERGED_HI``
0x11    ``MERGED_HI``    RO     0x0000     merged events, bits 31:16 as latched
0x12    ``DROP0``        RC     0x0000     events dropped at port 0
0x13    ``DROP1``        RC     0x0000     events dropped at port 1
0x14    ``EPOCH_ERR0``   RC     0x0000     port 0 words outside the delivery window
0x15    ``EPOCH_ERR1``   RC     0x0000     port 1 words outside the delivery window
0x16    ``LATE``         RC     0x0000     late data-slot events dropped by the re-binner
0x17    ``REC_DROP``     RC     0x0000     records dropped (metric FIFO in reset, lock start
                                           or loop restart, lock ended by the re-binner)
0x18    ``RECORDS_LO``   RC     0x0000     records written into the metric FIFO, bits 15:0;
                                           reading it latches bits 31:16
0x19    ``RECORDS_HI``   RO     0x0000     records, bits 31:16 as latched
0x20    ``TABLE_ADDR``   RW     0x0000     bit 10 port, bits 9:0 table address
0x21    ``TABLE_DATA``   RW     --         table word at ``TABLE_ADDR``; each read or write
                                           increments ``TABLE_ADDR[9:0]`` (wrapping), except
                                           while the core is held in reset
0x28    ``BIST_STATUS``  RO     0x0000     bits 7:0 failure per macro (``u_cal0``, ``u_cal1``,
                                           ``u_bin0`` to ``u_bin2``, ``u_fifo0`` to
                                           ``u_fifo2``), bit 8 done, bit 9 running
0x29    ``BIST_CYCLES``  RO     0x0000     cycles of the last BIST run
======= ================ ====== ========== ===================================================

RC marks a counter: read-only, cleared by a write. The drop and epoch-error
counters of a port are kept on its forwarded clock and read through
synchronizers, so a read shows a value at most 4 core cycles old.

When ``LOCK_LOST`` is set and cleared is given in *Bunting-PCR
specification*, section Symbol lock.

Requests that meet
------------------

=============================================== ============================================
requests                                        outcome
=============================================== ============================================
lookup and SPI table access, same cycle         the lookup goes first, the SPI access takes
                                                the next cycle without a lookup
lookup and SPI write of the same table word     the order is free: the lookup gets the old or
                                                the new word
SPI read and a counter's increment              the read gets the value before or after it
SPI write clearing a counter and an increment   the counter ends at 0 or 1; order is free
fall of ``lock_sym`` and a write to ``STATUS``  ``LOCK_LOST`` stays set, so no loss is missed
that takes effect in the same cycle
event for a forwarding register and its drain   the event is counted first when it comes
                                                before the drain in merge order, else it is
                                                a late event
drain read and write-back of one entry          the drain takes the write-back data; no
                                                read meets a write on one address
port FIFO full and a word arriving              the word is dropped; an event is counted
port FIFO empty and the merge                   the merge waits for the port (or its
                                                watermark) until the port is dead
metric FIFO full and a record ready             the record waits, and events keep being
                                                counted into the window; records that wait
                                                120 symbols end the lock and are counted
                                                in ``REC_DROP``
metric FIFO empty                               ``sm_valid`` and ``sm_data`` stay 0
reset of one side of a FIFO during traffic      both sides reset; words are dropped and
                                                counted where a counter is named, and the
                                                reader shows empty until both sides are
                                                released; with the other side's clock
                                                stopped, the side on ``clk_core`` stays in
                                                reset until that clock runs
``TABLE_DATA`` access while the core is held    refused: a write changes no table word, a
in reset (core soft reset or BIST)              read returns 0x0000, and ``TABLE_ADDR``
                                                does not step
a write of ``LOOP_GAIN``, ``FREQ_LO``,          the new value applies from an event near the
``FREQ_HI``, ``LOCK_THRESH`` or                 write; which one is free, and ``kp`` and
``SLOT_THRESH`` and the events in flight        ``ki`` of one write may take effect one event
                                                apart
a transfer in the first cycle after a reset     accepted as in any later cycle
SPI frame during ``rst_n`` or with ``spi_cs_n`` ignored; the next frame is read in full
raised early
``bist_mode`` changing outside reset            no effect until the next ``rst_n``
=============================================== ============================================

Status pins
-----------

``lock_slot``, ``lock_sym``, ``bist_pass`` and ``bist_fail`` come from
registers on ``clk_core``. They are 0 during and right after reset, so no
control output is unknown after reset.

Slot-metric timing
------------------

``sm_data`` and ``sm_valid`` change once after each ``sm_clk`` edge, and the
receiver takes them on the next edge with the setup and hold given in
*Bunting-PCR specification*, figures for verification. This holds through a
soft reset of any domain, and a record leaves whole or not at all. ``sm_clk`` is no 50%
clock at the pins. The ``sm_refclk`` input pad passes a rising edge 0.9 to
1.1 ns sooner than a falling one with the board's 1 ns edges, and the output
pads take back part of that, so the low phase is shorter than the high phase:

=========== ============ ===========
corner      high phase   low phase
=========== ============ ===========
slow        10.85 ns     9.15 ns
typical     10.62 ns     9.38 ns
fast        10.53 ns     9.47 ns
=========== ============ ===========

A byte sent on the falling edge therefore has less time before it is taken
than one sent on the rising edge.

Output loads
------------

Every output is timed and checked into the load of its board connection,
bond pads aside. The reasons are in *Bunting-PCR specification*, board loads.

=============================================== ======= =========================================
outputs                                         load    board connection
=============================================== ======= =========================================
``sm_clk``, ``sm_valid``, ``sm_data``           10 pF   the decoder board's receiver
``spi_miso``                                    6 pF    one SPI master close to the chip
``lock_slot``, ``lock_sym``, ``bist_pass``,     10 pF   the board's controller, read as levels
``bist_fail``
=============================================== ======= =========================================
