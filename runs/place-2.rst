Placement 2: scan, repair and the reworked slot loop
====================================================

The RTL with the three-stage product, clock gates in every unit, and the scan
flops swapped before the grid, placed with the chains stitched after global
placement, ``repair_design``, detailed placement, ``repair_timing -setup`` at
the slow corner with ideal clocks, and detailed placement again.

.. code-block:: text

   corner slow_1p08V_125C, ideal clocks, parasitics estimated from placement, SDC constraints/pcr_core/func.sdc
   wns_ns -0.010
   tns_ns -0.012
   wns_sm_clk_ns 1.433
   wns_asynchronous_ns 1.719

The two paths still short start in the slot loop and the re-binner:

.. code-block:: text

   -0.010 Startpoint: u_slot_loop/out_event_q$_DFF_PN0_ Endpoint: loop_slot[7]$_DFF_PN0_
   -0.002 Startpoint: u_rebinner/next_q[4]$_DFFE_PN0P_ Endpoint: u_rebinner/drained_q[245]$_DFF_PN1_

Area after placement (``build/pcr_core/place/area.txt``):

=============== ======= ============
group           cells   area (um2)
=============== ======= ============
macros          8       504,470.8
scan flops      7,526   477,938.4
other registers 135     6,453.8
clock gates     114     3,516.3
buffers         5,582   43,462.1
inverters       826     4,537.8
logic           25,604  253,368.3
total                   1,293,747.5 (59.9% of 2,158,882)
=============== ======= ============

Eight chains hold 7,526 scan flops, 940 or 941 each (0.11% spread), with 8
lockup latches. The scan flop (``sg13g2_sdfrbpq_1``, 63.5 um2) is what lifts
utilization from 51.9% to 59.9%.

=============== =========== ==========
figure          place-1     place-2
=============== =========== ==========
WNS (ns)        -6.136      -0.010
TNS (ns)        -2,819      -0.012
utilization     53.5%       59.9%
scan chains     none        8
=============== =========== ==========

Not yet checked here: clock trees, hold, routing and extracted parasitics.

Pictures: ``place-2-layout.png`` (the placed block, macros grey) and
``place-2-channel.png`` (cell density of the channel between the macro rows,
with global-route overflow over the FIFO row in magenta).

The channel between the macro rows (DR13) holds 47% cell density, 89% in its
densest 20 um bin. Global routing tried on this placement (stock layer
adjustment) stopped with GRT-0228 over ``u_fifo0``: the overflow forms columns
straight across the FIFO row, from nets between the channel and the logic
south of the row, over macros that leave no routing room below Metal5. The
channel itself is not what overflows. The macro rows need routing gaps, or
the logic south of the FIFO row needs to be what talks to it, before detailed
routing; this is open.
