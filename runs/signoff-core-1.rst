Sign-off 1: timing and layout of the routed pcr_core
====================================================

``signoff run signoff/pcr_core.toml --only timing,layout`` on the database of
``route-2`` (copied to the configuration's paths), with 8 cores, in 4 min
3 s. Every mode (``func``, ``bist``, ``shift``, ``capture``) at the slow,
typical and fast corners, with parasitics extracted afresh. Verdict SIGNOFF
FAIL. Passed: placement, grid, macros, parasitics, corners, routing,
constrained, exceptions, sdc.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 32 s
   ERROR power        0 of 1 items passed, 133 s
   ERROR ir           0 of 1 items passed, 133 s
   FAIL  electrical   4 of 37 items passed, 145 s
   FAIL  slack        52 of 84 items passed, 146 s
   FAIL  clocks       22 of 32 items passed, 242 s
   figures: ... setup_slack_ns=-0.88031 hold_slack_ns=-3.9517 timed_endpoints=80435 exceptions=26

Each class of miss, with its worst item:

================ =================================================================== ==============================
check            worst item                                                          cause
================ =================================================================== ==============================
slack, setup     -0.880 ns, ``u_port0/u_fifo/rd_binary[1]`` to                      FIFO read pointer through the
                 ``u_cal0/stage0_time_q[19]`` (func and bist, slow)                  table pipeline, after the tree
slack, hold      -0.835 ns (slow), -0.345 ns (fast), into ``u_port1/u_fifo``'s       skew between a clock gate's
                 entries                                                             subtree and ungated registers
slack, output    ``sm_valid`` -3.95 ns against the forwarded ``sm_clk`` (slow)       the DDR output lag is not set
hold                                                                                 per edge yet
slack, bist      hold -2.49 ns into the metric FIFO's Gray synchronizer, removal     the slot-metric clock becomes
                 -1.57 ns at its read-side reset                                     ``clk_core`` on another tree
clocks           ``ev1_clk`` port registers 0.677 ns from the mean (limit 0.6),      capture flops on two branches;
                 lockup-latch clock pins at 686 ps slew, shift port skew 2.25 ns     lockups on unbuffered nets
electrical       59 pins over slew (4.68 ns), 10 over capacitance (351 fF on         nets left after repair at the
                 ``bist_fail_map[2]``), 3 over fanout 8                              last stage
antenna          13 nets, ratio up to 365.98 against 200                             no diodes at the inputs
power, ir        did not run: the workload's bench holds the pad ring, and the       configuration: the pad library
                 configuration named no pad library                                  is now named in every corner
================ =================================================================== ==============================

Each class stands in ``signoff/pending`` with its figure. Not run here: the
function and logic groups, DRC, LVS, and the chip level.

Power and IR drop, run afterwards with the pad library named
(``--only power,ir``):

.. code-block:: text

   PASS  power        7 of 7 items passed, 125 s
   PASS  ir           2 of 2 items passed, 214 s
   figures: power_mw=30.505
   drop/VSS pass 0.051833 % (at most 2), 0.622 mV at delaybuf_39_clk_core (1999.44, 354.93)
   drop/VDD pass 0.052 % (at most 2), 0.624 mV at clkbuf_leaf_243_clk_core_regs (2118, 351.032)

The power is the mean over the whole ``workload`` run (603 us at the typical
corner, 100% of pins annotated), most of which is SPI configuration before the
traffic, so it understates the power at full rate. The drop is fed from the
partition's TopMetal1 pins as ideal sources; the chip's share from the pads
is not measured yet.
