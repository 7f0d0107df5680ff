Design review
=============

The plan was reviewed twice by reading, by reviewers who had no part in it, who
worked concrete cases through it. Each row below is a case that held for the
plan, with the fix that is now in *Bunting-PCR specification* and the test or
run that covers it. Bench runs are named as in *Bunting-PCR verification*.
Rows R1 to R13 come from the first review and rows S1 to S5 from the second.
Row S6 came from our own global routing run, rows S7 to S12 from the
sign-off runs and flat timing of the first full pass, rows S13 to S41 from
the closure runs (``route-5``, ``route-6a``, ``route-6``, ``route-7``,
``route-8``, ``route-9``, ``signoff-clean-1``, ``signoff-clean-2``,
``flat-probe-1``, ``route-11``), row S42 from release 1.3's fill, rows
S43 and S44 from release 1.4's hand-off, row S45 from reading the chip's
view script for release 1.5, row S46 from a change after RTL freeze for
release 1.6, rows S47 to S49 from faults found at the chip's pins and in
its reset wiring after release 1.6, and rows S50 and S51 from release 1.7's
layout runs, none of them from a review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Calibration reorders a port's events: corrections of +40 and -8 TU
       put 10,012 after 10,040, and an unsigned time difference makes the
       slot phase jump.
     - serious
     - The applied correction saturates to [-16, +15], so a port is out of
       order by 31 TU at most. The slot loop takes signed differences, and a
       symbol leaves only when positions are 2 slots past its end.
     - bench run ``dr1`` (pixels with opposite corrections at the bound,
       records against the model)
   * - R2
     - A quiet or dead port stalls the merge and the live port's FIFO
       overflows.
     - serious
     - Markers carry each port's watermark through its FIFO. A port with no
       entry for 16 core cycles is dead and treated as disabled.
     - bench run ``silent`` (port 1 silent, then its clock stopped, no drop
       on port 0)
   * - R3
     - No rate margin at both ports' peak, and a merge that idles for a
       cycle loses it.
     - serious
     - The merge never idles while an event can leave. The specification
       states the limit and that excess words are dropped and counted.
     - bench runs ``workload`` (``FIGURE event_rate_mevents_s``) and ``ppm``
       (event clocks 100 ppm fast, drops counted)
   * - R4
     - The re-binner's write port is saturated at peak, and clear writes
       cost a cycle per symbol.
     - serious
     - Four forwarding registers write an entry back once. A drained-entry
       vector replaces the clear write.
     - bench runs ``workload`` (4 ns slots) and ``slot8`` (8 ns slots),
       records against the model
   * - R5
     - A drain read meets the entry's last write-back.
     - minor
     - A drain takes a forwarded entry from its register and an entry whose
       write-back is in flight from the write-back register.
     - bench run ``workload`` (events in the last slot of symbols at 4 ns)
       and the re-binner unit test
   * - R6
     - The tables' read data arrive 7.2 ns after the clock, and macro inputs
       need up to 0.85 ns of hold.
     - minor
     - The read register sits right behind each macro with nothing else in
       that cycle. The floorplan leaves room for hold buffers.
     - placed timing of ``pcr_core`` at the slow corner (run record), routed
       timing at both corners later
   * - R7
     - A reset of one side breaks an asynchronous FIFO.
     - serious
     - Each asynchronous FIFO resets as a unit and drops and counts words
       meanwhile.
     - bench run ``resets`` (each domain reset alone in mid-traffic, a word
       in the first accepted cycle)
   * - R8
     - A port's soft reset restarts its time base, and the two ports'
       unwrap windows can differ by 256 ns after ``rst_n``.
     - serious
     - Port time counters and epoch offsets are reset only by ``rst_n``. The
       epoch offset is a signed 12-bit value from the first word, so both
       ports place a tag in the same window.
     - bench runs ``resets`` (port soft reset in mid-traffic) and ``epoch``
       (several ``rst_n`` phases between the event clocks)
   * - R9
     - The SPI reset released on ``spi_sclk`` loses the first bits.
     - serious
     - The shift logic is reset while ``spi_cs_n`` is high. The register
       file is on ``clk_core``.
     - bench run ``resets`` (an SPI read as the first action after each
       reset)
   * - R10
     - Raising ``bist_mode`` in mid-traffic glitches a clock and breaks the
       macros' rules.
     - serious
     - ``bist_mode`` is sampled at reset. In BIST the functional logic is
       held in reset. Leaving BIST takes a reset and a table reload.
     - bench run ``bist`` (``FIGURE bist_cycles``, return to functional
       mode, ``bist_mode`` toggled outside reset)
   * - R11
     - One output delay cannot meet the slot-metric window at both corners.
     - serious
     - The data lag is set per launching edge in the DDR output stage, with
       one pad type for all slot-metric outputs.
     - chip-level timing of ``sm_data`` and ``sm_valid`` at both corners
       (run record), flat timing at sign-off. The four-cell lag line of
       ``signoff-core-3`` missed hold at fast (1.904 ns at the chip's pins,
       ``signoff-chip-2``); the two-tap line with the window stage and its
       trim meets the window in both levels' sign-off and flat, +0.043 ns of
       setup at slow and +0.017 ns of hold at fast (``signoff-clean-5``)
   * - R12
     - The core cannot see the event pads' rise and fall skew.
     - serious
     - ``pcr_core``'s event-port budgets are derived per edge and corner from
       the input pads' delays.
     - chip-level timing of the event ports at both corners (run record),
       flat timing at sign-off: on ``route-4`` every event port meets setup
       and hold flat (worst 0.494 ns setup, 0.358 ns hold), 0.05 to 0.17 ns
       below the core alone
   * - R13
     - The macro channel is too narrow with stock halos.
     - minor
     - The channel between the macro rows is 160 um with halos of 10 um.
     - placement run of ``pcr_core``: channel density and congestion (run
       record)
   * - S1
     - The ports' time bases drift apart when the two TDCs run from
       different references, and a dark port's watermark falls behind.
     - serious
     - The specification requires both TDCs to count one shared reference,
       which a common tag time base needs in any case. A word outside the
       delivery window is counted as an epoch error, so a slipped reference
       shows in ``EPOCH_ERR0`` and ``EPOCH_ERR1``.
     - bench run ``epoch`` (epoch-error counters)
   * - S2
     - A watermark can overtake an event still in the FIFO or calibration
       pipeline, which breaks the merge order.
     - serious
     - Watermarks travel as markers in order with the port's events through
       the FIFO and the calibration pipeline.
     - bench run ``silent`` (a quiet port receiving an event) and the event
       port unit test
   * - S3
     - Symbol time stops when no events arrive, so records are withheld and
       then lost.
     - serious
     - In cycles without an event the merge sends a time token with its
       safe time, which moves the drain bound through the slot loop.
     - bench run ``gaps`` (zero records continue through a gap)
   * - S4
     - A symbol without events is sent with the counts from 256 symbols
       earlier.
     - serious
     - A drain of an entry that is still marked drained sends zeros. All
       marks are set at reset and at every lock start.
     - bench run ``gaps`` (empty symbols after full ones send zeros)
   * - S5
     - An asynchronous reset during a lookup can corrupt a calibration table.
     - serious
     - Every register that drives an SRAM pin has a synchronous reset only,
       so a reset never moves a macro pin between clock edges. Tables are
       loaded after power-up and after BIST.
     - bench run ``resets`` (after a core soft reset in mid-traffic the
       records depend on the loaded corrections); a zero-delay simulation
       cannot show the hold violation itself, so the synchronous resets on
       macro pins rest on the RTL as written
   * - S6
     - This case came from our own global routing run, not from a review.
       The FIFO row below the re-binner row and ``u_cal1`` closed off the
       logic south of the FIFO row, which reached the rest of the block only
       over macros, and global routing overflowed on 8,429 edges.
     - serious
     - The FIFO row stands on the south edge east of ``u_cal1`` with pins
       facing north, the re-binner row on the north edge, and the region
       between them is open to the west. Every group of cells reaches the
       rest through an opening of at least 40 um.
     - run record ``route-probe-1`` (no overflow at global routing) and the
       floorplan check
   * - S7
     - This case came from the chip's gatesim, not from a review. With
       ``rst_n`` low from time zero a reset synchronizer that starts at 0
       gives no falling edge, and a register behind a clock gate, which was
       closed in reset, kept its random start value (``SOFT_RESET`` read
       ``0x6`` after ``rst_n``, ``MERGED`` ``0x2c3b8b13``).
     - serious
     - Every clock gate is open while its domain's reset is asserted, so each
       gated register is clocked through reset. The SPI write gate is left
       out, since ``spi_sclk`` does not run in reset. The test enable is
       unchanged.
     - ``make -C tests/random_reset check`` (register file over SPI and the
       pins after ``rst_n`` from random starts, with and without
       ``bist_mode``) and the chip's gatesim (run record ``rtl-reset``)
   * - S8
     - This case came from sign-off and flat timing. The three analyses of
       the slot-metric window disagreed on one path by 1.2 to 2.8 ns (hold
       -0.678 ns in the core's run at fast, -1.904 ns at the chip's pins,
       -2.073 ns flat at slow). The chip's view and flat timing traced
       ``sm_clk`` through the enable register's clock-to-output, and one
       delay-line lag could not meet both launching edges, since the
       ``sm_refclk`` input pad shortens the low phase by 0.9 to 1.1 ns.
     - serious
     - All three analyses trace ``sm_clk`` through the forwarded clock's
       select. The core's budget is set per clock edge, data edge and
       corner from the routed pad ring, and each data select is driven from
       an AND of an early and a late tap of the lag line.
     - run record ``window-1`` (the same path in all three analyses) and
       flat timing in ``make signoff``
   * - S9
     - This case came from sign-off. The ECO route removed every wire and
       routed the block again from a new global route, and a few long nets
       came out much longer: setup went from -0.05 ns in the ECO to
       -1.385 ns at sign-off, through ``sg13g2_buf_1`` fanout buffers
       driving up to 265 fF.
     - serious
     - Each repair session routes its own changes incrementally and every
       other net keeps its global route. Only new and resized cells are
       legalized, ``sg13g2_buf_1`` is not used for repair, and a second ECO
       round repairs every mode on the first round's wires.
     - run record ``route-5`` and the core's sign-off slack and electrical
       checks
   * - S10
     - This case came from sign-off. The table macros' read data carried
       78.6 fF against their 64 fF limit, because placement by connectivity
       left their read-data registers up to 200 um from the pins.
     - moderate
     - Each macro's read-data registers are placed at its output pins before
       legalization.
     - the floorplan check (every such register within 40 um of its pin,
       seen to fail on ``tests/cases/floorplan_bad.tcl``) and the core's
       sign-off electrical check
   * - S11
     - This case came from the chip's DRC. Metal2 over the block covered
       22.9% of an 800 um window against 25%, because the chip's fill could
       only use the room that the block's routing left.
     - moderate
     - The block's GDS is filled from its own routing on Metal1 to Metal5,
       and the chip fills only outside the block.
     - the kit's DRC in both levels' sign-off (run record ``route-5``)
   * - S12
     - This case came from flat timing. Two scan chains ended on a
       falling-edge flop, whose last bit left half a test cycle before the
       tester's strobe (setup -1.935 ns through the output pads in shift and
       capture).
     - moderate
     - Chain cuts and chain direction are chosen so that every chain ends on
       a rising-edge flop.
     - the scan check (seen to fail on ``tests/cases/scan_fall_end.tcl``)
       and flat timing
   * - S13
     - This case came from sign-off. Each event port's pins lie on both sides
       of its table macro and under it, and the placer split the port's logic
       across the table: about 100 nets a port went round its top, the port's
       clock reached its capture registers 4.1 ns after the pin at slow
       (5.3 ns in shift), and hold repair put up to 7.7 ns of delay cells on
       every event input, which setup could not afford (-0.379 ns, port skew
       0.957 ns against 0.6, ``signoff-core-5``).
     - serious
     - The capture registers stand at their pins behind a buffer of their
       own, each port's clock mux at its clock pin, and the capture
       registers hang on a short branch of their own with one delay cell,
       apart from the FIFO's gated tree. Tables on a channel of 16 rows, so
       that the port's nets could pass under them, overflowed global routing
       in three trials and were left on the edge channel.
     - the core's sign-off slack and clocks checks and flat timing (run
       record ``route-6``)
   * - S14
     - This case came from the chip's sign-off. The core's ``clk_core`` pin
       drove the tree's first buffer 400 um away and, unbuffered, the test
       inputs of the four clock muxes up to 1.3 mm away: 0.56 pF, past the
       input pad's limit (515.5 fF against 511.9, ``signoff-chip-3``).
     - moderate
     - Two buffers stand at the pin, one for the tree and one for the test
       inputs, whose long wires get repeaters.
     - the chip's sign-off electrical check (run record ``route-6``)
   * - S15
     - This case came from sign-off. Setup repair put two buffers between the
       slot-metric tree and the forwarded clock's select, and one behind a
       data select, and resized the data's port buffers, since the flow's
       mark on them named cells that ``insert_buffer`` had renamed; sm_clk
       then left 0.13 ns late against its data (hold -0.036 ns at fast,
       ``signoff-core-5``).
     - moderate
     - The lag line's nets, the forwarded clock's source net and the
       slot-metric port buffers, found as the ports' drivers, are kept from
       repair.
     - the core's sign-off slack check at the slot-metric outputs (run
       record ``route-6``)
   * - S16
     - This case came from flat timing. In test mode ``sm_valid`` leaves
       through its DDR mux, whose select followed the test clock through the
       lag line, so its value reached the pin 13.5 ns after the test clock's
       falling edge at slow, 3.458 ns past the tester's strobe (``route-5``).
     - moderate
     - Each of ``sm_valid``'s three drivers takes its tap through a mux on
       ``test_mode`` that passes the tree's clock in test mode.
     - flat timing in shift and capture (run record ``route-6``)
   * - S17
     - This case came from a sign-off run of ``route-6a``. Each scan input
       shared one net with its port's capture registers, and hold repair in
       shift, which sees no func setup, put delay cells on that shared net:
       ``ev0_data[5]``'s capture registers missed func setup by 0.432 ns
       while every mode's hold there kept 0.9 ns or more at fast.
     - serious
     - Each scan input has a kept buffer of its own at its pin for its
       chain's first flop, so shift's delay cells stay on that branch.
     - the core's sign-off slack check at the event ports, met in
       ``signoff-core-6`` (run record ``route-6``)
   * - S18
     - This case came from the floorplan check. Read-data registers moved to
       their macro pins and legalized with the rest stood up to 41.7 um from
       their pin; released after the first legalization, the metric FIFO's
       were moved up to 370 um along the slot-metric fence by the next.
     - moderate
     - The registers are packed into the rows beside their macro's pins,
       wholly inside or outside the fence, and stay FIRM in every stage.
     - the floorplan check (read-data distance, seen to fail on
       ``tests/cases/floorplan_bad.tcl``; clean on ``route-6``)
   * - S19
     - This case came from ``signoff-core-6``. The flow timed every repair on
       its nominal extraction, while sign-off times the slow corner with 12%
       more wire capacitance and the fast corner with 12% less: five
       ``u_symbol_lock`` paths that the flow read as met missed setup by
       0.089 ns at slow, and one FIFO scan link missed hold by 0.004 ns.
     - serious
     - The ECO rounds, the route reports and the block's timing views read a
       copy of the extraction for each corner with its capacitance unit
       scaled by 1.12 and 0.88 (``flow/spef_corners.tcl``).
     - the core's sign-off slack check (run record ``route-7``)
   * - S20
     - This case came from ``signoff-core-6``. Legalization after the tree
       left 24 clock gates up to 330 um from the first repeater of their
       chain, so a gate's single-strength output drove that wire: 371.6 fF
       against 300 on two port-1 FIFO entries.
     - moderate
     - Each gate's first repeater goes back beside its gate before the tree's
       second legalization; the ECO driver round also buffers a gate's
       output that is still over its limit.
     - the core's sign-off electrical check (run record ``route-7``)
   * - S21
     - This case came from ``signoff-core-6``. The capture branch split each
       port's registers into equal counts along x, which gave one port-1
       leaf inverter two registers beside it and one 340 um away: 356 ps of
       clock-pin slew at typical and ``ev1_clk``'s port skew of 0.613 ns
       against 0.6.
     - moderate
     - A group closes where the next register would widen its box beyond
       150 um of half perimeter, widening by 50 um only while the groups
       number more than eight.
     - the core's sign-off clocks check (run record ``route-7``)
   * - S22
     - This case came from ``signoff-core-6``. In shift and capture the SPI
       domain's small tree clocked its registers 1.666 ns after the pin at
       slow, 1.204 ns before the mean of ``clk_core``'s port registers against
       a limit of 1.2 ns.
     - minor
     - The SPI clock mux's test input takes one delay cell beside the mux;
       in func the mux selects ``spi_sclk`` and the cell is off the path.
     - the core's sign-off clocks check in shift and capture (run record
       ``route-7``)
   * - S23
     - This case came from ``signoff-core-6``. The slot-metric pins lie below
       the FIFO macros, where no cell stands, and their buffers, inserted at
       the pins, were legalized to above the transmitter's fence, 240 um from
       their pins: 0.31 ns of slew at slow against the SDC's 0.2, and
       ``sm_data[6]`` crossed two long wires and missed setup by 0.190 ns.
     - serious
     - Each slot-metric buffer is a ``sg13g2_buf_8`` on the fence's bottom row
       straight above its pin, and a byte whose last gate stands more than
       100 um from it gets a second one at that gate.
     - the core's sign-off electrical and slack checks at the slot-metric
       port (run record ``route-7``)
   * - S24
     - This case came from ``signoff-core-6``. ``spi_cs_n`` met its gates
       straight from the pin, without a buffer.
     - minor
     - Every input that reaches logic, other than the clocks, gets a buffer
       at its pin.
     - the core's sign-off electrical check, port buffers (run record
       ``route-7``)
   * - S25
     - This case came from ``signoff-chip-5``. The kit's DRC of the chip
       found 512 ``metal1_pin_Offgrid`` markers inside the two
       calibration-table macros (block y 314 um), reported in the chip's top
       cell, where ``signoff-chip-4`` found none and the block's own DRC
       passes.
     - serious
     - Read in ``signoff-chip-6``: sign-off takes the block as a black box
       only when its GDS is the one that the block's own sign-off judged.
       In ``signoff-chip-5`` the block's GDS had been written again (S26), so
       sign-off read the inside of the block, where the kit's SRAM layout has
       pin shapes off the 5 nm grid. The fix is S26's.
     - the chip's sign-off DRC check, 0 markers with the block a black box
       (run record ``signoff-chip-6``)
   * - S26
     - This case came from ``signoff-chip-5``. ``make final`` wrote the
       block's GDS again after the block's sign-off, identical but for its
       timestamps, and the chip's LVS no longer took the block as clean.
     - minor
     - The block's filled GDS and the chip's GDS are written without
       timestamps (``flow/core_fill.py``, ``flow/chip_gds.py``), so the same
       layout always gives the same bytes.
     - the chip's sign-off LVS check, 25 of 25 with the block taken as
       clean, and its DRC (run record ``signoff-chip-6``)
   * - S27
     - This case came from ``signoff-core-7``. Three registers of a port-0
       FIFO entry read 156.6 ps of clock-pin slew at typical: some tree nets
       of the gated FIFO entries run 300 um or more from one
       ``sg13g2_buf_16`` to a far register, and routing made those wires
       slower than the placement estimate had shown (under 90 ps).
     - serious
     - After the last ECO round, each tree net with a clock pin over 130 ps
       at typical gets a copy of its driver at each group of far loads, on
       the driver's input net (``flow/eco_clocks.tcl``), and hold is
       repaired again in every mode.
     - the core's sign-off clocks check, slew 124.6 ps at most (run records
       ``route-8``, ``signoff-core-8``)
   * - S28
     - This case came from ``signoff-core-7``. The slot-metric bytes launched
       on the falling edge missed setup at slow by 0.069 ns. Read one corner
       a session: the lag line's early tap, a ``sg13g2_dlygate4sd3_1``, drove
       50 fF (0.873 ns at slow against 0.637 unloaded), and each byte's
       ``sg13g2_nor2b_1`` test-mode gate gave a 0.35 ns edge. Such delays
       grow four times from fast to slow, against 2.3 to 2.7 for the line's
       stages, and narrowed the window.
     - serious
     - The early tap drives its loads through a ``sg13g2_buf_4`` and the
       test-mode gates take the next size (``flow/eco_metric.tcl``).
     - the core's sign-off slack check at the slot-metric outputs, setup
       +0.077 ns at slow and hold +0.060 ns at fast (run record
       ``signoff-core-11``), and the chip's at its pins, +0.015 ns and
       +0.075 ns (``signoff-chip-7``); flat timing still misses (open)
   * - S29
     - This case came from ``signoff-core-7``. The last ECO round's setup
       repair and route left 9 pins over the slew limit and one over the
       capacitance limit after the driver round.
     - serious
     - An electrical round after it buffers the nets over their limits and
       repairs slew, capacitance and hold without setup repair
       (``flow/eco_hold.tcl``); a touch-up gives the drivers of the pins
       still over their limits the next size (``flow/eco_touchup.tcl``).
     - the core's sign-off electrical check, 37 of 37 (run records
       ``signoff-core-8``, ``signoff-core-9``, ``signoff-core-11``)
   * - S30
     - This case came from an experiment on the ``route-8``
       detailed route. Hold repair in func with both corners loaded read the
       slot-metric outputs' hold at -0.95 ns and put 179 hold buffers on
       their paths.
     - serious
     - The electrical round's func session leaves the slot-metric outputs out
       of repair, as the earlier rounds do; ``flow/mode_hold.tcl`` is not
       run in func.
     - the core's sign-off slack check at the slot-metric outputs (run
       record ``signoff-core-8``)
   * - S31
     - This case came from our flat timing of ``route-8``. Both slot-metric
       misses flat (setup -0.073 ns at slow, hold -0.058 ns at fast) were on
       bytes launched on the falling edge, a rising byte late at slow and a
       falling byte early at fast, on the same select edge. The test-mode
       gate ``sg13g2_nor2b_2`` rose through series PMOS and slowed the rise
       alone.
     - serious
     - Each byte's gate becomes an ``sg13g2_or4_1`` on ``test_mode``, and
       ``sm_valid`` gets one behind its DDR mux, in the mux's placement
       group (``flow/eco_window.tcl``).
     - flat timing, slot-metric setup +0.007 ns at slow and hold +0.037 ns
       at fast; the core's and the chip's sign-off slack checks (run records
       ``route-9``, ``signoff-core-12``, ``signoff-chip-8``)
   * - S32
     - This case came from our flat timing of ``route-8``. In ``bist`` a
       lockup latch's path to the next chain flop's ``SCD`` read -0.853 ns,
       although ``scan_en`` is held low and the pin carries nothing. The
       library checks ``SCD`` without a condition on ``SCE``.
     - minor
     - The flat script leaves out the ``SCD`` checks of scan flops whose
       ``SCE`` the mode's case analysis holds at 0 (7,594 pins in ``func``,
       ``bist`` and ``capture``, none in ``shift``).
     - flat timing, ``bist`` with no negative slack (run record ``route-9``)
   * - S33
     - This case came from our flat timing of ``route-9``. Three comparisons
       of exactly the tolerance (0.657 - 0.507 against 0.150 ns) failed as
       floating-point numbers.
     - minor
     - The script compares differences in whole picoseconds.
     - flat timing's comparison step, 312 comparisons where it read 315 (run
       record ``route-9``)
   * - S34
     - This case came from ``make em-bad`` on ``route-9``. The core's
       currents times five passed, since its worst layer is now at 0.18 of
       its limit, so the check was not seen to fail on the core.
     - minor
     - The bad input scales the core's currents by eight.
     - ``make em-bad``, Metal1 at 1.452 of its limit (run record
       ``route-9``, *Bunting-PCR verification*, section Flat timing and
       electromigration)
   * - S35
     - This case came from our flat timing of ``route-9``. In 312 port
       comparisons a level alone reads more slack than the flat run: the
       core's port budgets were derived with 5 fF input loads (66), its
       test-mode budgets were never derived through the pads (162), and the
       chip with the core's views reads the event ports' clock edge from a
       table (84).
     - serious
     - Sign-off's budgets for every mode, corner, clock edge and data edge,
       the slot-metric pins one by one, derived from flat timing of the
       routed chip and block (``scripts/port_budgets``, 791b291); views that
       follow the flat run (S38).
     - flat timing, 0 comparisons failing on ``route-11`` and in
       ``signoff-clean-5`` (run records ``route-11``, ``signoff-clean-5``)
   * - S36
     - This case came from one ``make signoff`` of b7eb234 in a clean clone.
       The tree stage sorted ODB handles as strings, which hold memory
       addresses, before destroying nets, so the stage's database changed
       with the size of the environment and every later stage followed.
     - serious
     - ``flow/cts.tcl`` takes nets and registers in name order.
     - two runs of the tree stage with differently sized environments give
       the same DEF (run record ``signoff-clean-1``); the clean run
       ``signoff-clean-5`` gave the same tree, detailed-route and ECO
       databases, byte for byte, as ``signoff-clean-2``
   * - S37
     - This case came from ``signoff-clean-1``. The delay cell ahead of port
       0's capture branch drove 280 um of wire to its first repeater, 175 fF
       with a 1.11 ns edge, which cost hold from ``ev0_data`` in shift and
       capture and ``ev0_clk``'s port skew (0.771 ns of 0.6).
     - serious
     - ``flow/clock_wires.tcl`` starts a delay cell's repeater chain beside
       it, as a clock gate's.
     - ``ev0_clk`` port skew 0.268 ns and event-input hold +0.306 ns flat in
       shift at slow (run record ``signoff-clean-2``)
   * - S38
     - This case came from ``flat-probe-1``. The block's Liberty views leave
       the derates out of their setup and hold values, are written with
       every port at 0 ns slew, and keep one late-path table for each
       slot-metric output edge, so the chip reads its event ports 0.25 to
       0.41 ns better at slow than flat timing does.
     - serious
     - ``flow/final.tcl`` writes each view with the pads' edges at the
       inputs, the idle scan-data checks left out, derated check values and
       an early copy of each slot-metric arc (791b291); the flat script
       times the chip with the views without CRPR.
     - flat timing's chip comparisons, 0 failing on ``route-11`` and in
       ``signoff-clean-5`` (run records ``route-11``, ``signoff-clean-5``)
   * - S39
     - This case came from ``signoff-clean-2``. The ECO rounds repair setup
       to zero on estimated wires, and each later stage routes the whole
       block again inside its guides, so a path in ``u_symbol_lock`` came
       out at -0.537 ns through buffers with 0.76 to 0.84 ns edges.
     - serious
     - A last stage, ``flow/eco_setup.tcl``, sizes up or buffers the cells
       with slow edges on the paths still failing at slow on extracted
       parasitics, and the drivers of pins over their limits.
     - the flow's slow setup on ``signoff-clean-2``'s database with the
       stage (run record ``signoff-clean-2``), and the clean run
       ``signoff-clean-5``
   * - S40
     - This case came from ``route-11``. The flat-timing script's verdict
       counted only comparisons and reads, so a negative flat slack (-0.052
       ns on ``route-10``) was reported in its summary without failing the
       check by itself.
     - serious
     - ``scripts/flat_timing.tcl`` fails on a negative worst slack of the
       flat run in any mode and corner.
     - ``make flat-timing`` on ``route-10`` with the new budgets and views:
       ``FLAT FAIL func slow flat setup: worst slack -0.052 ns`` (run record
       ``route-11``)
   * - S41
     - This case came from flat timing of ``route-10``. The bytes launched
       on ``sm_refclk``'s falling edge missed setup at slow by 0.052 ns
       with +0.047 ns of hold at fast; both leave on the early tap of a
       delay line that is 2.6 times slower at slow than at fast.
     - serious
     - The window stage trims the line ahead of the early tap (stage 3 a
       ``dlygate4sd2_1``, the tap's buffer a ``buf_1``) and makes the byte
       gates ``or4_2`` (9221beb), chosen by cell swaps in the flat session.
     - flat timing: +0.043 ns of setup at slow and +0.017 ns of hold at
       fast (run records ``route-11``, ``signoff-clean-5``)
   * - S42
     - This case came from release 1.3. Its GDS carried metal fill on
       Metal1 to Metal5, but the database that sign-off and flat timing read
       had none, so no timing figure counted the fill. The thinnest margins
       (+0.017 ns of slot-metric hold at fast, +0.043 ns of setup at slow,
       +0.006 ns of register hold in ``shift`` at fast, all flat) are of the
       size that fill moves.
     - serious
     - Each level's fill goes into its database too (``flow/fill_db.tcl``),
       held to the GDS by ``make fill-match``. The sign-off command's
       extraction leaves fill out (``tests/cases/fill_extraction``), so that
       stands in ``signoff/pending`` as a ``tool:`` row, and flat timing runs
       on an extraction with the fill tied to ground (the upper bound of each
       net's capacitance) and without it (the lower bound). The full fill
       failed setup by 0.269 ns, so fill keeps clear of the nets on
       near-critical paths and of the slot-metric port
       (``flow/fill_keepout.tcl``).
     - ``make fill-match``, ``make flat-timing`` and ``make
       flat-timing-nofill`` (run records ``fill-1`` and ``release-1.4``)
   * - S43
     - Release 1.4 carried no spare cells, so any late logic fix, however
       small, needed new masks for every layer.
     - serious
     - 62 clusters of 13 spare cells and 5 tie cells in the block and six in
       the chip's strip rows, placed in the last ECO stage and routed with
       every other net, inputs tied inactive, outputs open, kept from later
       repairs (``flow/spares.tcl``, ``flow/eco_spares.tcl``). The plan and
       the procedure for a metal-only change are in *Bunting-PCR
       integration*, section Spare cells.
     - ``make spares``, which fails as it must with one cluster taken out
       and with one input left floating (run records ``spares-1`` and
       ``release-1.5``)
   * - S44
     - Neither bound of timing with fill took fill on a hold check's
       capture clock with none on its launch clock and data. Flat timing
       with the extraction without fill as the early side and the one with
       fill as the late side missed hold at fast in ``shift`` by 0.004 ns on
       ``signoff-clean-6`` (a scan link between two FIFO entries whose
       clock branches differ by 0.268 ns).
     - serious
     - ``make flat-timing`` runs the one-sided analysis too. The last ECO
       stage repairs hold again in every mode, to 0.04 ns
       (``flow/last_hold.tcl``), after the routes that had taken the
       electrical round's 0.03 ns down to 0.001 ns.
     - ``make flat-timing-onesided``, with its evidence, and ``make
       flat-onesided-bad`` (run records ``spares-1`` and ``release-1.5``)
   * - S45
     - The chip's timing views read the chip's SPEF at nominal for every
       corner, where the block's views and sign-off scale it to the corner,
       so the fast view was written with more wire capacitance than the fast
       corner has. Flat timing still reads the chip's SPEF at nominal.
     - minor
     - ``flow/chip_views.tcl`` reads the copy scaled to the view's corner
       (788007b): values moved by up to 1.0 ps (fast) and 2.5 ps (slow).
       Flat timing is unchanged; with the chip's SPEF scaled by hand, no
       flat figure moved by more than 2 ps. Listed in *Bunting-PCR
       integration*, section on the hand-off views.
     - the chip views compared before and after, and the flat probe at fast
       and slow (run record ``release-1.5``)
   * - S46
     - A controller that polls ``STATUS`` over SPI sees only the live lock
       bits, so a loss of symbol lock that recovered between two polls left
       no trace in ``STATUS``.
     - moderate
     - ``STATUS`` bit 10, ``LOCK_LOST``, is set on the core clock after
       ``lock_sym`` falls, whatever the cause, and held until a write to
       ``STATUS`` or ``rst_n``. A fall that meets the clearing write keeps it
       set (4a5ca57, for release 1.6, the metal-only revision of release
       1.5).
     - bench runs ``lockloss`` (``STATUS`` polled: clear before the first
       lock, set after the loss of guard hits) and ``resets`` (set by the
       core soft reset and by ``LOOP_RESTART``, held across the relock,
       cleared by a write to ``STATUS`` and by ``rst_n``), every read of
       ``STATUS`` in the bench against the falls of the ``lock_sym`` pin, and
       the register file's unit test (a fall and a clearing write in the
       same cycle); run record ``rtl-reset``; the patched layout's
       gatesim, equivalence and rtl checks in ``release-1.6``
   * - S47
     - The re-binner read its 256-symbol window modulo 256. A drain limit
       128 or more symbols ahead of the next record to leave read as behind
       it, so after a pause of the time tokens, or behind a metric FIFO full
       for long, the drain skipped 256 records with ``REC_DROP`` at 0 and
       ``lock_sym`` still 1, counted events ahead of the drain as late, and
       counted no drop at a new lock or restart.
     - serious
     - The drain limit stays less than 120 symbols ahead of the next record.
       An element that takes it there, or whose time steps ``2^17`` TU
       ahead, ``2^13`` TU back or after ``2^14`` idle cycles, ends the lock,
       and the records that have not left are counted in ``REC_DROP``
       (specification, Drain; run record ``rtl-window``).
     - the ``pause``, ``smslow``, ``smhold``, ``restart`` and ``idle``
       parts of the ``lockloss`` run, the re-binner's unit test (overrun by lag and by step), step 3 of
       ``resets`` (a stale token now ends the lock); all fail on release
       1.6's RTL
   * - S48
     - Soft-reset requests from ``clk_core`` asserted the slot-metric and
       event-port resets between those clocks' edges. The core soft reset
       cleared the metric FIFO's read side while ``metric_tx`` could be
       loading, and the slot-metric soft reset cleared ``sm_data`` and
       ``sm_valid`` in mid-record. The crossing entry of the hold flops passed
       any path from them.
     - serious
     - Each request enters the other clock at the first stage of that
       domain's reset synchronizer, stays up until the domain has been seen
       in reset, and the ``clk_core`` side of each FIFO waits for it. The
       slot-metric soft reset resets the metric FIFO only, so the record
       being sent leaves whole. The crossing entries name the first stages.
     - the ``sm_resets`` part of the resets run (pins change only at
       ``sm_clk`` edges, no cut record; fails on release 1.6's RTL), the
       clock-reset unit test (resets move only at their clock's edges, a
       request into a stopped clock; fails on release 1.6's RTL), sign-off's
       crossing check with the new entries (fails on release 1.6's netlist).
       No test at the pins can show the core soft reset's case in a
       zero-delay simulation, and the bench may not probe inside the chip
   * - S49
     - While the core soft reset was held, ``TABLE_DATA`` accesses stepped
       ``TABLE_ADDR`` but wrote nothing, and reads returned 0 or an earlier
       register's data.
     - moderate
     - Such accesses are refused whole: no write, no address step, and a
       read gives 0x0000 (interface, requests that meet).
     - the ``table_reset`` part of the ``spi_table`` run (both tables, fails
       on release 1.6's RTL)
   * - S50
     - In release 1.7's first layout (``signoff-clean-13``) ``sm_data[6]``'s
       test-mode gate, scan-out mux and port drive stood 110 um above its DDR
       mux, outside the ``metric_tx`` group, and the bit missed setup at the
       chip's pins at slow by 0.089 ns flat with fill on one side.
     - serious
     - A last ECO stage moves the three cells into the group's region and
       routes only their nets again (``flow/eco_launch.tcl``,
       ``flow/launch_route.tcl``).
     - flat timing of ``launch-1``: +0.053 ns for the bit, the port's worst
       +0.019 ns of setup and +0.022 ns of hold with fill on one side; the
       chip's sign-off slack, 48 of 48
   * - S51
     - In ``bist`` the path from ``bist_sampled`` to the falling-edge
       ``u_metric_tx/clk_enable_q`` has half a period, and its drivers are
       weak (331 fF on an ``sg13g2_buf_2``). The flow's setup repair after
       routing works in ``func`` alone, so nothing sized it.
     - serious
     - A last ECO stage times ``bist``, ``shift`` and ``capture`` at slow
       and sizes up the slow drivers of paths near a miss
       (``flow/eco_mode_setup.tcl``); it fails on a miss after routing.
     - the stage's check on ``modes-1``: +0.188 ns in ``bist`` (-0.141 ns on
       ``launch-1``); the block's sign-off of ``modes-1``
   * - S52
     - Release 1.7's block (``modes-1``) misses the kit's antenna rule Ant.b,
       counted on the GDS with the SRAMs' own gates and wires and each diode
       or driver only from the layer that joins it, on
       ``u_rebinner/u_bin2/u_macro/A_ADDR[7]`` (230 on Metal4) and
       ``B_ADDR[5]`` (227), against 200. ``check_antennas`` sees neither the
       macros' insides nor when a diode joins; the kit's deck counts every
       diode from Metal1; sign-off does not show it.
     - serious
     - A diode beside every SRAM input, block input and gate of a block
       input (``flow/pin_diodes.tcl``), and a last ECO stage that buffers an
       SRAM input whose routed and own ratio reach 190
       (``flow/eco_antenna.tcl``). Own check ``make antenna-strict``.
     - ``antenna-probe-1`` and ``antenna-probe-2`` (``diodes-1``'s first and
       second ECO rounds): one pin at 219.5 and 218.8 before the stage, a
       pass after it. Open: no finished layout of this flow yet (README,
       Known issues).
   * - S53
     - Release 1.7's chip misses the kit's rule TM2.bR
       (``pcr_chip:drc:rule/TM2.bR``): the core rings' TopMetal2 sides 3.0 um
       apart over 2777.6 um, where 5.0 um is asked beside lines over 5 um
       wide. The kit's deck misses two wide lines side by side.
     - moderate
     - The rings' TopMetal2 sides 5.0 um apart (``flow/chip_pdn.tcl``). Own
       check ``make tm2-wide-space``.
     - ``ring-probe-1``: 2 spaces with the old rings, none with the new.
       Open: no finished chip of this flow yet (README, Known issues).
