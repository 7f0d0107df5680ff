Sign-off clean 6: one make signoff of 9ad0eff in a clean clone
===============================================================

``make signoff HANDOFF_RUN=clean-6`` in a fresh clone of commit 9ad0eff with
its own empty build folder, on this machine, started at 05:27 on Dec 25.
The commit carries each level's metal fill in its database, the fill's
keep-out around critical nets, timing with the fill's bounds, and the
hand-off ahead of the sign-off records (run record ``fill-1``).

Repeatability
-------------

Every stage of the block up to the setup stage gave the same database byte
for byte as ``signoff-clean-5``: the tree, detailed route, every ECO round,
and the driver, electrical, touch-up, window and setup stages. The fill stage
gave the same files byte for byte as the build of ``fill-1``:

- the full fill's rectangles;
- the 279 nets kept clear and their 2,411 wire rectangles;
- the fill's 340,827 rectangles;
- ``pcr_core.gds`` and ``pcr_core.odb``;
- the three timing views, the netlist and the abstract.

The extraction with fill differs from ``fill-1``'s only in its date line.

The run took 4 h 15 min to 09:43: the block's views at 08:22, the chip's
GDS at 08:30, the hand-off at 08:30, the block's verdict at 09:11 and the
chip's at 09:43. It took 36 minutes less than ``signoff-clean-5``, on the
same stages and thread count, while the build of ``fill-1`` was signed off
beside it for the first hour.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pcr_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pcr_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check is not applicable in a clone outside this checkout's usual
folder; it passes in the checkout itself.

``pcr_core`` (``signoff-core-15``): every figure equals ``signoff-core-14``'s,
since the command extracts the same wires and leaves the fill out, and its
DRC passes on the GDS with the keep-out fill (0 markers, the kit's density
rules included). Setup met in every mode and corner; slot-metric output
setup +0.110 ns at slow and hold +0.044 ns at fast; register hold +0.032 ns
at fast; clock-pin slew 144.8 ps; LVS 11 of 11; 32.16 mW; IR drop 0.097%.

``pcr_chip`` (``signoff-chip-11``), with the block's views written from the
extraction with fill: slot-metric setup +0.093 ns at slow (``sm_data[6]``)
and hold +0.118 ns at fast (``sm_data[0]``) at the chip's pins; worst hold at
the chip's inputs +0.103 ns at fast (``spi_cs_n``); levels reads the block's
PASS; kit DRC 0 markers, LVS 25 of 25; 38.44 mW; IR drop 0.640%. Its items
equal those of the chip's sign-off on the build of ``fill-1``.

Own scripts
-----------

``make --keep-going signoff-core signoff-own`` ran our own scripts after the
block's sign-off, and all pass:

- the floorplan, flow and scan checks;
- the pad map: ``PADMAP PASS: 64 pads``, and the swapped pinout fails as it
  must;
- the scan shift through all eight chains on the final netlist;
- BIST on the final netlist in 10,251 cycles;
- the four-state reset check;
- ``make flat-timing`` and ``make flat-timing-nofill``: FLAT PASS each;
- ``make fill-match``: ``FILL MATCH PASS core: 340827 database rectangles``
  and ``FILL MATCH PASS chip: 490231 database rectangles``;
- ``make em``: ``EM PASS pcr_core`` and ``EM PASS pcr_chip``.

Both flat summaries equal those of ``fill-1`` byte for byte; they are in
``release-1.4-flat.txt``.
