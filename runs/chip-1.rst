Chip 1: the pad ring around the routed block, and its first sign-off
====================================================================

``make chip-final`` (4 threads) on the final views of ``route-3``, then
``signoff run signoff/pcr_chip.toml --out build/signoff/chip_main1 -j 4``.
The chip flow reads the core's LEF, GDS and the three Liberty views from
``build/pcr_core/final`` and never starts the core's own stages.

Layout
------

.. code-block:: text

   die 3442.0 x 1513.8 um, core block 2720.0 x 793.8 um
   antenna diodes: 29 at block inputs, 16 at pad inputs
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   density Metal1 45.7%   Metal2 42.9%   Metal3 52.7%   Metal4 54.8%   Metal5 53.9%
   density TopMetal1 34.4%   TopMetal2 35.7%   Activ 36.0%   GatPoly 15.4%

The 64 pads stand at 80 um pitch in the plan's pad map, with the kit's corner
cells and I/O fillers, the bond pads on top, the core ring 40 um inside the
pads and TopMetal2 straps down to the block's TopMetal1 pins. A diode sits
beside each of the block's inputs and each pad input, since neither abstract
carries antenna areas. The GDS adds the seal ring and fill from KLayout.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL pcr_chip (not signed off): 22 passed; failed: gatesim, crossings, drc, lvs,
     slack, electrical, constrained, levels, record; not applicable: frozen, rebuilt, faults

Passed: lock, design, size, structure, placement, equiv, antenna, grid, rtl,
parasitics, clocks, corners, sdc, exceptions, routing, macros, power
(37.5 mW), ir, bench, coverage, mutants (30 of 30, 18 of 20) and goals.

=============== =================================================== =========================================
check           the tool's line                                     cause and what followed
=============== =================================================== =========================================
constrained     1 register clock pins have no clock: u_core/sm_clk  the core's views gave sm_clk an arc from
                                                                    itself; written without the forwarded
                                                                    clock's generated clocks since eac0d8b
crossings       4 crossings with no [[crossing]] entry: ev0_data[7] the scan entries; listed since eac0d8b
                (asynchronous) to u_core.ev0_data[7]
slack           output_setup -5.8087 ns, u_core/sm_data[7];         the sm_clk arc as above (-0.40 ns once
                hold/shift -1.6795 ns, ev0_data[6] to u_core        mended); scan inputs held against the
                                                                    mean arrival inside the core, now against
                                                                    the clk_core pin (b947041)
electrical      u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)     the board's 10 pF and the bond pad lie
                                                                    past the tri-state pad's tables
drc             M2Fil.a1 159604, M3Fil.a1 42330, M2Fil.b 1460,      fill pieces over the block (mended in
                M3Fil.b 179, metal1_pin_Offgrid 512, pSD.k 1        f7d18be); SRAM pins inside the block;
                                                                    the core's corner filler (4868c57)
lvs             nothing shows that this macro is clean              the core had no passing DRC and LVS of
                                                                    its own on that GDS
levels          no run of its own has judged this GDS               as for lvs
gatesim         fails from seed1, seed3 in all 12 runs (synth and   the core runs as RTL here; see below
                final): register 02 after rst_n is 0x6
=============== =================================================== =========================================

The ``metal1_pin_Offgrid`` markers lie inside the table macro of ``u_cal1``.
The kit's SRAMs are black boxes in the core's own DRC but not inside the
hardened block at the chip, so their own pin shapes are checked there.

Gatesim. At the chip, ``pcr_core`` is simulated from its RTL, in two-state
Verilator from random starts. The bench holds ``rst_n`` low from time zero,
so a reset synchronizer whose second stage starts at 0 never gives a falling
edge, and registers behind a clock gate, which gets no clock during reset,
keep their random values (``soft_reset_q`` and the configuration registers of
``spi_regs``, ``merged_count_q`` of ``merge``). The core's own gatesim runs
its netlists, whose cell models clear at time zero, and passes. A rebuilt
bench with the synchronizer's output held high for the first picosecond
passed 48 of 48 runs on each netlist, but that needs a switch on the tool,
which the RTL must not have. The fix that stands is in the design: open each
clock gate while its domain's reset is asserted. It changes the netlist, so
it waits for the next hardening of the block.

Not run here: the chip's own flat timing against these views (see the
verification notes), the stricter antenna deck of the kit.
