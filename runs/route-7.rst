Route 7: sign-off's corners in the ECO
======================================

``make final`` at 8 threads on the 209-row outline and the RTL of
``rtl-reset``, from the synthesis, floorplan and grid of ``route-6``
(unchanged, so their stamps held), with the flow of commit 1337530. Each cause
below was read on ``route-6``'s database or judged at the tree stage before
the run.

What changed against ``route-6``
--------------------------------

- Extraction corners (``flow/spef_corners.tcl``). Sign-off times the slow
  corner on the nominal extraction with its capacitance unit scaled to
  1.12 pF and the fast corner to 0.88 pF (its SPEF headers; the files differ
  in that line only). The flow had read its nominal extraction at both
  corners, where five ``u_symbol_lock`` paths met that sign-off missed by
  0.089 ns. The ECO rounds, the route reports and the timing views now read
  a copy for each corner scaled the same way, and flat timing reads the
  same copies.
- Slot-metric port buffers. The pins lie below the FIFO macros, where no
  cell stands; inserted at the pin, each buffer had been legalized to above
  the transmitter's fence, 240 um away (0.31 ns of slew at slow against 0.2).
  Each is now a ``sg13g2_buf_8`` on the fence's bottom row straight above its
  pin, and a byte whose last gate stands more than 100 um away gets a second
  one at that gate. At the tree stage, one corner a session: pin slew
  0.083 to 0.087 ns at slow (was 0.14 to 0.16), fall-launched setup at slow
  -0.051 to +0.069 ns, hold at fast 0.059 ns or more.
- Input buffers: ``rst_n``, ``spi_cs_n``, ``spi_mosi`` and ``test_mode`` get a
  ``sg13g2_buf_4`` at their pins.
- Capture branches: groups close at 150 um of half perimeter (port 1; port 0
  needed 250 um to stay within eight groups). Port 1 now has eight leaves.
- The SPI clock mux's ``clk_core`` input takes a delay cell. At the tree
  stage in shift the SPI slave's registers stand at 2.41 ns against a mean of
  2.90 ns over all clock pins (was 1.666 ns in sign-off).
- 24 clock-gate repeaters that legalization had left up to 330 um from their
  gates go back beside them.
- ECO: setup repair keeps 0.05 ns of margin; the driver round also buffers a
  clock gate's output over its limit and any gate that takes more than
  0.45 ns at slow on a path within 0.05 ns of setup (five such gates, among
  them two of ``u_symbol_lock``'s search gates at 1.19 and 1.25 ns); a FIRM
  read-data register resized by the repair is legalized with the new cells.

Stages
------

Placement ran 17:07 to 17:10, the tree to 17:16, global routing to 17:26 and
detailed routing to 17:38. The first ECO round stopped on an overlap
(DPL-0033: ``tbl1_rdata[12]`` upsized in place while FIRM); after the fix in
``flow/eco_placement.tcl`` the tree ran again to the same database (its
stamp and those of both routes held), and the ECO rounds ran 18:05 to 19:36.
The driver round was stopped once at its route and started again with the
slow-stage rule (commit 1337530).

============================== ========= ========= ========= ========= ========= =========
figure (flow's own timing)     tree      global    detailed  round 1   round 2   last ECO
============================== ========= ========= ========= ========= ========= =========
setup, slow (ns)               -0.082    -0.153    -1.054    -0.783    -0.788    -0.782
hold, slow (ns)                -0.017    -0.244    -0.314    +0.037    +0.035    +0.071
hold, fast (ns)                +0.016    -0.208    -0.221    +0.023    +0.021    +0.027
overflow                       --        0         --        --        --        --
router violations              --        --        0         0         0         0
============================== ========= ========= ========= ========= ========= =========

From the detailed route on, the figures read the corner copies. After the
last round every setup miss in the flow's report is at ``sm_data`` and
``sm_valid`` (both corners in one session, which takes the strictest of the
three corners' windows); the best-count paths of ``u_symbol_lock``, -0.053 ns
after round 2, are met. The last report holds 8 pins over the slew limit at
slow (2.76 ns against 2.51 at ``_48091_``'s net), ``cal_bist_wen`` at the
capacitance limit (0.30 pF) and ``sm_data[7]`` at 0.20 ns of slew: nets that
the last round's repair and route changed after the driver round.

A last driver round, withdrawn
------------------------------

On this database one more driver round (3 nets buffered at their drivers,
``cal_bist_wen`` among them) with a route of the whole block and no repair
session was run as a stage of its own. It cleared those nets but left hold
at -0.037 ns at fast (``u_cal0``'s ``A_BIST_WEN``, behind the new buffer) and
-0.026 ns at slow, and one other net, routed anew, at 2.67 ns of slew. The
stage was taken out again, and the block's views were written once more from
the last ECO round; sign-off ran on that database.

Our own scripts
---------------

``make signoff-own`` on this database: the flow, floorplan and scan checks,
the pad map (64 pads match the board pinout; the swapped pinout fails with 2
differences, as it should), scan shift on the final netlist (8 chains),
BIST on the final netlist (10,251 cycles), the four-state reset check and
EM of both levels pass. Flat timing fails:

.. code-block:: text

   mode     corner setup_wns setup_tns  hold_wns  hold_tns
   func     slow     -0.275    -1.472     0.071     0.000
   bist     slow     -0.970    -0.970     0.071     0.000
   func     fast      0.000     0.000    -0.019    -0.019
   (other modes and corners met; 333 port comparisons worse flat than a
   level alone)

The slot-metric bytes miss setup flat by -0.275 ns at slow, against -0.139 ns
for the core alone with the same parasitics, and hold by -0.019 ns at fast.
The bist miss was read this time (``REPORT_WORST=1``): from
``scan_lockup_7_1`` to ``mfifo_rd_data[0]/SCD``, a lockup latch that opens on
``clk_core``'s falling edge, which the input pad passes 1.07 ns later than the
rising edge at slow (1.209 against 0.138 ns at a 1.0 ns board edge). The path
carries data only with ``scan_en`` high, in shift, where it meets. The event
ports come out 0.05 to 0.10 ns worse flat than the core alone at slow, in
setup and hold alike.
