Route 2: the back end on placement 3
====================================

The same back end as ``route-1`` (``make final``, 4 threads) ran on
``place-3``, the placement with the buffer chains taken out (placed WNS
0.000 ns). The tree and global routing came out as in ``route-1``, and the
extracted result is better in setup and hold:

.. code-block:: text

   propagated clocks, extracted parasitics, SDC constraints/pcr_core/func.sdc
   setup_wns_slow_ns -0.615
   setup_tns_slow_ns -7.470
   hold_wns_slow_ns -0.757
   hold_wns_fast_ns -0.421
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 13 net violations.

================== ============ ============
figure             route-1      route-2
================== ============ ============
placed WNS (ns)    -0.787       0.000
after tree (ns)    -0.349       -0.349
setup, routed (ns) -1.070       -0.615
setup TNS (ns)     -10.92       -7.47
hold slow (ns)     -0.878       -0.757
hold fast (ns)     -0.478       -0.421
router violations  0            0
antenna nets       11           13
wire (m)           2.82         2.82
================== ============ ============

The causes named in ``route-1`` stand: skew between the clock gates' subtrees
and the ungated registers (0.63 ns on ``clk_core`` after the tree), hold
repair only before global routing, no output buffer on the gates, and no
diodes at the partition's inputs.

Picture: ``route-2-layout.png``. Not run: sign-off of this database, the
kit's DRC and LVS decks, IR drop.
