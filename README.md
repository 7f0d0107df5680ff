# Bunting-PCR

Bunting-PCR is the slot-clock and symbol recovery chip of a ground optical
terminal. It takes photon events from two detector TDC ports, corrects their
times from per-port calibration tables, merges both ports into one
time-ordered stream of up to one event per 10 ns, recovers the PPM slot clock
with an early-late loop, finds the symbol boundary of the CCSDS
high-photon-efficiency format (16-ary PPM, four guard slots) and re-bins the
events into 3-bit slot counts that leave on a DDR slot-metric port. It is
built in IHP SG13G2 at 100 MHz with memory BIST and scan: the partition
`pcr_core` (about 30,000 cells and eight SRAMs) hardened inside the 64-pad
ring `pcr_chip`.

![pcr_core after placement](runs/place-3-layout.png)

`pcr_core` after placement (2720 x 793.8 um; run `place-3`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| merged event rate, both ports one word a cycle | at least 100 Mevents/s | 100.0 | bench `workload` |
| BIST run, all eight macros | at most 12,000 cycles | 10,251 | bench `bist` |
| setup at slow, 1.08 V, 125 C, 5% OCV, 300 ps | no negative slack | 0.000 ns placed (ideal clocks); -0.615 ns routed and extracted | `place-3`, `route-2` |
| hold at slow and fast | no negative slack | -0.757 ns (slow), -0.421 ns (fast), routed and extracted | `route-2` |
| logic cells (without buffers) | about 31,000 | 29,976 (30,791 at the first synthesis) | synthesis |
| starting core utilization | 52% | 51.6% (60.2% placed, with scan flops, ties and repair) | `place-3` |
| scan chains | 8, lengths within 5% | 8, 949 to 950 flops (0.11%), 8 lockup latches | `place-3` |
| global routing, Metal2 to Metal5 | no overflow | 0 overflowed edges | `place-3` |
| detailed routing | no violation | 0 router violations, 13 nets over the antenna rule; kit DRC not run | `route-2` |
| bench coverage | 90% of lines and branches (from RTL freeze) | 99.5% of lines, 98.1% of branches | sign-off `coverage` |
| static IR drop | 3% per rail (2.0% core, 1.0% chip) | core 0.052% from its pins (30.5 mW mean over the workload run); chip not measured | `signoff-core-1` |
| sign-off | SIGNOFF PASS at both levels | `pcr_core` timing and layout: SIGNOFF FAIL (slack, clocks, electrical, antenna; listed in `signoff/pending`); chip not run | `signoff-core-1` |

Figures come from commit 73dd5f6 (`make ci` on a clean clone, 6 min 0 s; synthesis and placement figures are the same as at bced0ad) and the runs named, whose records are in `runs/`. The routed figures come from `make final` on that placement, and the sign-off, power and IR figures from `signoff-core-1` on that routed database. Later commits change documents, the sign-off configuration and the layout of the back-end scripts, not these figures.

## Status

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`), with a test or run for every
  finding.
- The bit-true reference model (`model/`) and the bench runs it generates
  (`tests/cases/vectors/`).
- The full RTL of both levels (`rtl/`), `HYPOTHESES` = 40 from the first cell
  count (30,791 logic cells at 40 against 32,411 at 45).
- The self-checking testbench of `pcr_chip` (`tb/`), twelve runs in about
  21 s of simulation, all passing. The sign-off mutant check catches 30 of
  30 mutants and 18 of 20 in control logic. The two survivors are described
  in `doc/verification.rst`.
- Constraints for `func`, `bist`, `shift` and `capture` at both levels
  (`constraints/`), the sign-off configurations (`signoff/`).
- Our own flow of `pcr_core` through placement (synthesis, floorplan, scan
  swap, grid, placement with the chains stitched and timing repair), driven by
  `make`, and the pad ring's floorplan of `pcr_chip`, with the event and
  slot-metric ports timed through the pads at both corners (`pad-timing-1`).
- Own checks, each seen to fail on a bad input: floorplan and flow settings,
  unconstrained endpoints, unmatched constraints, illegal macros and floating
  supplies, scan chains and a shift simulation through every chain, the pad
  map, and a four-state reset simulation in Icarus.

Open:

- Timing closure after the clock tree, the chip level's layout, and the full
  sign-off of both levels. Nothing is signed off. The back end of `pcr_core`
  (`flow/cts.tcl`, `groute.tcl`, `droute.tcl`, `final.tcl`) has produced
  routed databases with their GDS, LEF and Liberty (`route-1`, `route-2`),
  which miss setup and hold.
- Flat timing of both levels, the chip's IR drop, DC electromigration, and RTL
  freeze.
  Coverage is measured but joins CI only at RTL freeze.
- Two mutants survive the bench (see `doc/verification.rst`).
- The die is 3442 um wide, not 3440, because the kit's rules need two 1 um
  fillers in the south pad row. The FIFO row stands on the south edge rather
  than under the re-binner row, because the planned arrangement closed off a
  region that could be routed only over macros (`route-probe-1`).

## Use

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, KLayout, Python 3, and the sign-off command `signoff`. Only its
verdict SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench sign-off checks, model checks, unit tests, the `pcr_core` flow through placement with its floorplan, flow and scan checks, and early sign-off of both levels |
| `make place` | synthesis, floorplan, grid and placement of `pcr_core` into `build/pcr_core/` |
| `make final` | clock trees, global and detailed routing, and the views for the chip (GDS, LEF, Liberty, netlist) |
| `make picture`, `make route-picture` | the placed layout, and the routed layout from its GDS, as PNGs |
| `make -f flow/chip.mk chip-floorplan` | the pad ring of `pcr_chip` around the block |
| `tb/run.sh [RUN...]` | the testbench runs, with a summary |
| `python3 model/gen_vectors.py` | regenerates the bench runs from the model |

`build/` holds every result and can be deleted. Stages rerun when the content
of their inputs changes.
