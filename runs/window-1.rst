Window 1: the slot-metric window at three levels
================================================

On the ``route-4`` database the slot-metric hold read -0.678 ns at fast in
the core's own sign-off, -1.904 ns at the chip's pins and -2.122 ns in flat
timing, and the core read +0.696 ns at slow where flat timing read
-2.073 ns. Every session of this run has one corner loaded: OpenROAD on the
route-4 layout with sign-off's extracted SPEF of that corner for the core,
as sign-off runs it, and ``scripts/flat_timing.tcl`` for the core, the chip
with the core's timing views and both together. Outputs are in
``build/window/``.

Cause
-----

``sm_clk`` leaves through ``u_clock_mux``, whose select is the slot-metric
clock and whose data input is the enable register ``clk_enable_q``. The core
put a combinational generated clock on the mux output and traced the
select. The chip and flat timing create ``sm_clk`` on the chip's pin from
``sm_refclk`` and trace every arc, and both took the enable register, which
is 1.2 ns later at fast and is reached from the falling edge:

.. code-block:: text

   # chip, signoff-chip-2, fast hold: sm_clk's rising edge from the falling edge of sm_refclk
     0.0000    0.0000 v sm_refclk (in)
     0.9984    0.9984 v u_pad_sm_refclk/p2c (sg13g2_IOPadIn)
     1.1906    2.1901 ^ u_core/sm_clk (pcr_core)
   # flat timing, route-4, fast hold
      0.004    1.839 ^ u_core/u_metric_tx/clk_enable_q$_DFF_N_/CLK (sg13g2_sdfrbpq_1)
      0.181    2.020 ^ u_core/u_metric_tx/clk_enable_q$_DFF_N_/Q (sg13g2_sdfrbpq_1)
      0.185    2.205 ^ u_core/u_metric_tx/u_ddr_out/u_clock_mux/X (sg13g2_mux2_2)
                -2.122   slack (VIOLATED)

The core's view carried both arcs merged into its ``rising_edge`` and
``falling_edge`` groups of ``sm_clk``. ``write_timing_model`` also fills the
two cross-edge tables of that pin, a clock that is data, with values taken
from the wrong edge: once the enable's arc is gone they read -10.06 and
1.41 ns at fast, and the chip then read ``sm_clk`` 9.5 ns early for setup.

Fix of the trace
----------------

The enable register holds 1 in ``func`` (``bist_sampled`` and ``test_mode``
are 0), so the core's SDC now sets the case on the mux's ``A1`` pin, as it
does on the clock mux's select for the same reason. Flat timing replays the
core's case values, so it traces the select, and so does the view written
from that SDC. The view needs two more steps in ``flow/final.tcl``, which were
applied with this change: keep
only the same-edge tables of ``sm_clk``, and leave the launch registers' mux
inputs out so that each byte's arc is its select's (with them the arc was a
register's clock-to-output, which the chip also took for hold). The patch
also splices the falling-edge arcs from a second model, for the lag below.
With the case and the same-edge tables, on the old lag at fast, the chip
read -0.337 ns and flat timing -0.559 ns, each through the select, against
the core's -0.678 ns on its old budget.

Budget from the pads
--------------------

``flow/chip_pad_timing.tcl`` now times the routed chip (or the placed pad
ring) with a boundary cell whose slot-metric pins leave on ``sm_refclk``
with no delay, one edge arc each, driven like a ``sg13g2_mux2_2``, at slow,
typical and fast. Its ``sm_clk`` path is the boundary's rising or falling
arc, so the budget was never traced through the enable. The 1.0 ns by which
the old budget was tighter than the output pads alone comes from the
``sm_refclk`` input pad, which passes a rise in 0.11 ns and a fall in
1.23 ns at slow with the board's 1 ns edges. The core's low phase is that
much shorter, and a byte launched on the falling edge has that much less
before the next rising edge:

=========== ========================= =========================
corner      launched on rising edge   launched on falling edge
=========== ========================= =========================
slow        1.444 to 6.374            1.167 to 4.386
typical     1.271 to 6.322            0.895 to 4.705
fast        1.189 to 6.314            0.829 to 4.897
=========== ========================= =========================

These are the lag of a rising data edge behind ``sm_clk`` at the core's pins
in ns, with the 5% derate and before uncertainty; a falling data edge needs
0.24 to 0.33 ns more at both ends. The output pads alone would leave 1.59 to
5.16 ns after uncertainty for both bytes. With the input pad the rising edge's
byte has up to 6.1 ns and the falling edge's only 4.1 ns, at least 1.2 ns at
fast. The core's SDC now carries these windows for each
clock edge, data edge and corner (sign-off gives the corner as
``SIGNOFF_ROLE``), and its own sessions time the port as the chip does.

The lag
-------

A lag of one delay line must be at least 1.6 ns at fast for the rising
edge's byte and at most 4.1 ns at slow for the falling edge's, a ratio of
2.6, and the line varies 2.6 times with the derate. ``flow/sm_lag.tcl`` now
builds one line of seven ``sg13g2_dlygate4sd3_1`` and drives each select from
an AND of two taps, so that it rises on the late tap and falls on the early
one: stages 6 and 4 for the data, 7 and 5 for ``sm_valid``, whose select is
one stage later because ``sm_data`` passes the test-mode gate and the
scan-out mux after its mux. Falling-edge registers hang on the early tap and
rising-edge ones one stage before the late tap. The SDC declares the AND's
blocked transitions false and the registers' setup to the next edge false
(the byte reaches the pins on its select's edge).

Applied to the route-4 database (``build/window/relag.tcl``, the old lag
removed, the new cells legalized, their wires estimated and the rest from
sign-off's SPEF), the core meets the window at every corner in a session set
up as sign-off's:

.. code-block:: text

   fast, hold, falling edge's byte    0.035  sm_data[4]     rising edge's byte    0.169
   slow, setup, falling edge's byte   0.132  sm_valid       rising edge's byte    0.679
   typical                            hold 0.574, setup 1.943

   11.400 v sm_lag_3/X (sg13g2_dlygate4sd3_1)     11.508 v sm_lag_select_1/X (sg13g2_and2_2)
   11.859 v sm_data[4] (out)                      10.623 v sm_clk (out)      0.035 slack (MET)

Before and after
----------------

Worst slot-metric slack in ns. The "after" rows are the three steps of
flat timing on the route-4 database with the new lag and views written with
the patch; the same port binds in all three.

================= ======================== ========= ========= =========
check             run                      core      chip      flat
================= ======================== ========= ========= =========
hold, fast        before (route-4)         -0.678    -1.904    -2.122
hold, fast        trace fixed, old lag     -0.678    -0.337    -0.559
hold, fast        after, sm_data[4]        0.012     0.081     -0.087
hold, slow        before                   0.696     -1.566    -2.073
hold, slow        after                    1.479     1.598     1.337
hold, typical     after                    0.546     0.632     0.430
setup, slow       before                   -0.048    -0.290    -0.368
setup, slow       after, sm_data[6]        0.082     -0.094    -0.138
setup, typical    after                    1.897     1.817     1.756
setup, fast       after                    2.900     2.895     2.832
================= ======================== ========= ========= =========

Before, the core was timed to one window of -1.663 to 5.566 ns and the
others to the pins. After, the three differ by two known amounts:

- Flat timing gives no reconvergence credit to a path that starts at a
  clock source as data, so the pad and tree common to the byte and
  ``sm_clk`` count early and late: 0.146 ns at fast, against the view's
  0.096 ns of credit.
- ``sm_data`` leaves the core with 0.5 to 0.6 ns edges at slow, since the
  scan-out muxes drive up to 600 um of wire to the pins, and the output pad
  is then 0.28 ns slower than with the budget's 0.16 ns edges. The SDC now
  holds the slot-metric pins to 0.2 ns, which those pins break.

Not closed and not checked
--------------------------

- Flat timing misses the falling edge's byte on route-4: -0.087 ns of hold
  at fast and -0.138 ns of setup at slow. No lag mends both at
  ``sm_data[6]`` (-0.015 and -0.138), since the miss is after the select.
  Port drivers at the pins, or the DDR and scan-out muxes placed by their
  pads, are needed first.
- Moving the rising-edge registers later costs hold delay on their inputs:
  up to -0.951 ns at slow (``low_valid_q``, -0.2 to -0.27 ns for
  ``low_q``), which the tree stage's hold repair adds in a full build.
- Shift and capture: flat timing read -1.935 ns at ``sm_data[7]``, -1.048 ns
  at ``sm_data[0]`` and -1.239 ns at ``sm_valid`` (slow). Chains 7 and 0 end
  on falling-edge flops (``high_valid_q`` on the lag line, and
  ``u_port0/u_capture/low_byte_q[0]``), whose last bit leaves half a test
  cycle before the tester's strobe, through the ``clk_core`` pad's 1.5 ns
  fall and the output pad's 4.8 ns. ``sm_valid`` follows the test clock
  through its mux. The core alone saw none of it, since its test budget
  starts at its own pins. With the new lag these read -2.763, -1.233 and
  -3.255 ns. The stitching has not been changed.
- The new lag's wires are estimated from placement, not routed; the views
  were written from the same estimate with the patched ``final.tcl``.
- ``make flat-timing`` runs slow and fast; typical was run here by hand.
