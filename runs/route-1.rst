Route 1: the first routed database of pcr_core
==============================================

The whole back end (``flow/cts.tcl``, ``groute.tcl``, ``droute.tcl``,
``final.tcl``) ran on the placement of the south-edge FIFO floorplan before
the buffer chains were taken out (placed WNS -0.787 ns, ``route-probe-1``),
with 4 threads, in 26 min 46 s. It was the first run to reach a GDS.

=================== ========== =====================================================
stage               time       result
=================== ========== =====================================================
clock tree          1 min 26 s 2,003 clock buffers, 938 hold buffers; setup -0.349 ns
                               (TNS -1.119) at slow, hold +0.023 (slow), +0.015 (fast)
global route        6 min 26 s no overflow (Metal2 59%, Metal3 57%); setup -1.159 ns;
                               hold -0.474 (slow), -0.304 (fast)
detailed route      18 min     0 violations, 2.82 m of wire, 332,679 vias; 11 nets
                               over the antenna rule
extracted timing               setup -1.070 ns (TNS -10.92) at slow; hold -0.878 ns
                               (slow), -0.478 ns (fast)
views               under 1 min GDS, abstract LEF, netlist, Liberty at slow, typ and fast
                               (a session each); 38 VDD and 36 VSS pins on TopMetal1
=================== ========== =====================================================

.. code-block:: text

   propagated clocks, extracted parasitics, SDC constraints/pcr_core/func.sdc
   setup_wns_slow_ns -1.070
   hold_wns_slow_ns -0.878
   hold_wns_fast_ns -0.478
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 11 net violations.

Clock latency after the tree, slow corner: ``clk_core`` 1.81 to 2.44 ns
(0.63 ns of skew), ``ev0_clk`` 1.41 to 2.44, ``ev1_clk`` 1.71 to 2.86,
``sm_refclk`` 1.39 to 1.83, ``spi_sclk`` 0.91 to 1.38 ns.

What limits it:

- The tree builder clocks the 114 clock gates on their own subtrees and
  balances them coarsely, which leaves up to about 1.1 ns between gated and
  ungated registers. The worst hold misses sit behind ``u_port1/u_fifo``'s
  gates, one of which drives 0.24 pF to a distant subtree root (1.25 ns, 1.51
  ns slew). A buffer at each gate's output, and hold repair at global route,
  are the next steps.
- The setup miss starts in ``u_port0/u_fifo/rd_binary[0]`` and ends in
  ``u_cal0/stage0_time_q[16]``.
- Hold on ``sm_data`` and ``sm_valid`` against the forwarded ``sm_clk`` is
  left out of repair in the flow. It needs the combinational generated clock
  on the output mux that the slot-metric budget assumes.
- 11 nets break the antenna rule, and the partition's inputs have no diodes
  yet.

Picture: ``route-1-layout.png``, made from the GDS by ``make route-picture``.
Not run: sign-off of this database, DRC and LVS with the kit's decks, IR drop.
