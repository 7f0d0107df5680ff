Placement 3: FIFO row on the south edge, buffer chains taken out
================================================================

The floorplan of ``route-probe-1`` (FIFO row on the south edge, 30 um gaps
in the re-binner row) placed at -0.787 ns. The two failing paths ran from the
symbol lock's search index to its best-count registers through a chain of 38
``sg13g2_buf_1`` on one net that ``repair_timing`` had strung and then left:

.. code-block:: text

   Startpoint: u_symbol_lock/search_index_q[0]$_DFFE_PN0P_
        1    0.005    0.068    0.091    5.709 ^ rebuffer29388/X (sg13g2_buf_1)
        ...  38 single buffers, 0.10 to 0.13 ns each ...
        2    0.008    0.062    0.124    9.922 ^ rebuffer29351/X (sg13g2_buf_1)
                                       -0.766   slack (VIOLATED)

The placement stage now finds chains of eight or more single buffers on one
net after ``repair_timing``, removes them and repairs those paths again by
sizing alone. A first try that repaired with buffering again strung the same
38 buffers back (-0.766 ns).

.. code-block:: text

   buffer chains: 38 buffers in chains of 8 or more
   wns_ns 0.000
   tns_ns 0.000
   wns_clk_core_ns 0.009
   wns_sm_clk_ns 1.430
   wns_asynchronous_ns 1.900

The closest paths left are the slot loop's phase into ``loop_slot`` (+0.009
and +0.011 ns) and port 0's corrected time into ``u_cal1``'s output buffer
(+0.018 ns).

The route probe on this placement found no overflow on any layer:

.. code-block:: text

   Metal2          138768         78007           56.21%             0 /  0 /  0
   Metal3          256489        135439           52.80%             0 /  0 /  0
   Metal4          338210         46501           13.75%             0 /  0 /  0
   Metal5          439222         58188           13.25%             0 /  0 /  0
   Total          1172689        318135           27.13%             0 /  0 /  0

The region between the macro rows (1321 x 494 um) holds 42.7% cell density,
85.9% in its densest 20 um bin, with no congested gcell.

================ ============ ============ ============
figure           place-2      probe-1      place-3
================ ============ ============ ============
WNS (ns)         -0.010       -0.787       0.000
TNS (ns)         -0.012       -1.582       0.000
overflow         GRT-0228     0            0
utilization      59.9%        60.2%        60.2%
================ ============ ============ ============

Eight chains hold 7,594 scan flops, 949 or 950 each (0.11% spread), with 8
lockup latches.

Pictures: ``place-3-layout.png`` and ``place-3-region.png`` (cell density of
the region between the rows). Not checked here: clock trees, hold, detailed
routing and extracted parasitics.
