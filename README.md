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

![pcr_chip after routing, fill and seal ring](runs/chip-2-layout.png)

`pcr_chip` with `pcr_core` inside the pad ring (die 3442 x 1513.8 um, block
2720 x 793.8 um; runs `route-4`, `signoff-chip-2`).

## Targets and results

Nothing is signed off: both levels end in SIGNOFF FAIL, and every miss stands
in `signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| merged event rate, both ports one word a cycle | at least 100 Mevents/s | 100.0 | `signoff-core-3` (bench) |
| BIST run, all eight macros | at most 12,000 cycles | 10,251 | `signoff-core-3` (bench) |
| setup at slow, 1.08 V, 125 C, 5% OCV, 300 ps | no negative slack | core logic -1.385 ns (52 endpoints); slot-metric outputs -0.048 ns | `signoff-core-3` |
| hold at every corner | no negative slack | core logic -0.119 ns (slow); slot-metric outputs -0.678 ns (fast) | `signoff-core-3` |
| slot-metric window at the chip's pins | 1.0 to 6.0 ns after each `sm_clk` edge | misses by 0.290 ns of setup (slow) and 1.904 ns of hold (fast) | `signoff-chip-2` |
| clock-pin slew at typical, port skew | at most 150 ps, 2% or 300 ps of the mean | 138 ps; port registers within the limit | `signoff-core-3` |
| logic cells (without buffers) | about 31,000 | 29,976 at RTL freeze | `rtl-freeze` |
| starting core utilization | 52% | 51.6% (2720 x 793.8 um; 52% gives 787.7 um) | `rtl-freeze` |
| scan chains | 8, lengths within 5% | 8, 949 to 950 flops; shift simulation passes on the final netlist | `route-4` |
| global and detailed routing, Metal2 to Metal5 | no overflow, no violation | 0 overflow, 0 router violations, 2 nets over the antenna rule | `route-4` |
| kit DRC and LVS of `pcr_core` | no marker | 0 DRC markers, LVS 11 of 11 | `signoff-core-3` |
| kit DRC and LVS of `pcr_chip` | no marker | LVS 24 of 24 with the block clean; DRC 1 marker, Metal2 density 22.9% in one window over the block (M2Fil.h, 25%) | `signoff-chip-2` |
| bench coverage | 90% of lines and branches | 99.54% of lines, 98.54% of branches | `signoff-core-3` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | `pcr_core` 28 and 16; `pcr_chip` 30 and 18 | `signoff-core-3`, `signoff-chip-2` |
| power over the workload run | none set | 31.5 mW (`pcr_core`) | `signoff-core-3` |
| static IR drop | 3% a rail (2.0% core, 1.0% chip) | core 0.089%, chip 0.62% | `signoff-core-3`, `signoff-chip-2` |
| DC electromigration of the grids | the technology LEF's limits | both levels pass | `route-4` (`make em`) |
| sign-off | SIGNOFF PASS at both levels | `pcr_core` FAIL (slack, electrical, antenna open; clocks and record failed only on a stale pending row and a missing record, both mended since); `pcr_chip` FAIL (slack, electrical, drc, gatesim, levels, record) | `signoff-core-3`, `signoff-chip-2` |

Figures come from `make signoff` in a clean clone (run `route-4`; the stages
and the commits each read are listed in its record), whose sign-off
reports are `signoff-core-3` and `signoff-chip-2`, and from RTL freeze at
commit f6800f3. The chip's sign-off inside that run was stopped and run again
with `make signoff-chip` once the chip's GDS had been written anew for the
fill fix. `make ci` (the test command) passed on a clean clone of commit
8b1c53c in 6 min 44 s; later commits change documents only.

## Status

The RTL is frozen at commit f6800f3 (`runs/rtl-freeze.rst`): 29,976 logic
cells (609,652 um2) and eight macros (504,471 um2) in a 2720 x 793.8 um block
and a 3442 x 1513.8 um die. Later RTL changes need a reason from a report, a
review or a failing test.

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`), with a test or run for every
  finding.
- The bit-true reference model (`model/`) and the bench runs it generates
  (`tests/cases/vectors/`).
- The full RTL of both levels (`rtl/`), frozen.
- The self-checking testbench of `pcr_chip` (`tb/`), twelve runs, all
  passing, with the mutants and coverage above; the surviving mutants are
  described in `doc/verification.rst`. Coverage runs in CI since the freeze.
- Constraints for `func`, `bist`, `shift` and `capture` at both levels
  (`constraints/`), the sign-off configurations (`signoff/`).
- Our own flow of both levels to GDS (`flow/`), driven by `make`: synthesis,
  floorplan, scan, grid, placement, clock trees with buffered long clock
  wires, the slot-metric lag line, routing, an ECO stage on extracted
  parasitics, the block's views written one corner a session, and the pad
  ring, bond pads, core ring, straps, antenna diodes, routing, seal ring and
  fill of the chip.
- `make signoff` from a clean checkout: both levels to GDS, the sign-off
  command on each, our own scripts and the hand-off views (`route-4`).
- Own checks, each seen to fail on a bad input: floorplan and flow settings,
  unconstrained endpoints, unmatched constraints, illegal macros and floating
  supplies, scan chains and a shift simulation through every chain on the
  final netlist, BIST on the final netlist, the pad map, a four-state reset
  simulation in Icarus, flat timing of both levels, and DC electromigration.
  All pass on `route-4` but flat timing, which fails on the misses below.

Open (each in `signoff/pending`):

- Setup on the core's logic after the ECO route (-1.385 ns), which rebuilds
  every wire and loses what the ECO repaired (`route-4`).
- The slot-metric DDR window. Four delay cells meet it at slow but not at
  fast, since a delay line varies 2.3 times between corners against a window
  that allows about 2.4 (`signoff-core-3`, flat timing). It needs a clocked
  lag or a change of the window.
- Electrical: long nets over the slew limit, the table macro's read data
  pins over 64 fF, one net with 14 loads in the test modes, and 13 ports
  without a buffer of their own. Two nets over the antenna rule.
- The chip's gatesim, which simulates `pcr_core` from its RTL in two states:
  registers behind clock gates keep random start values when a reset
  synchronizer starts released. The fix (clock gates open in reset) changes
  the RTL and is the first change after the freeze (`chip-1`).
- The chip: the same slot-metric window at its pins, the `spi_miso` pad's
  load past its tables (10.25 pF against 10 pF, the board's load and the bond
  pad), Metal2 density under the block's routing in one 800 um window (22.9%
  against 25%), and `levels`, which needs the core's own PASS.
- The die is 3442 um wide, not 3440, because the kit's rules need two 1 um
  fillers in the south pad row.

Tool items: none of the command's checks was found wrong for this design.
The sign-off record `runs/signoff.csv` holds the core's figures from a `signoff run --record` on the `route-4` database (written by the command, not by hand); the chip has no row yet.

## Use

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, KLayout, Python 3, and the sign-off command `signoff`. Only its
verdict SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage sign-off checks, model checks, unit tests, the `pcr_core` flow through placement with its floorplan, flow and scan checks, and early sign-off of both levels |
| `make place` | synthesis, floorplan, grid and placement of `pcr_core` into `build/pcr_core/` |
| `make final` | clock trees, global and detailed routing, the ECO stage, and the views for the chip (GDS, LEF, Liberty, netlist) |
| `make chip-final` | the pad ring of `pcr_chip` around the block's views, routed, with seal ring and fill in the GDS, and the chip's own LEF and Liberty views (`make chip-views`) |
| `make signoff` | both levels from the committed files to GDS, `signoff run` on each (`build/signoff/pcr_core`, `build/signoff/pcr_chip`), our own scripts and the hand-off views; several hours |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/` |
| `make flat-timing`, `make em` | flat timing of both levels together, and DC electromigration of both grids |
| `make picture`, `make route-picture`, `make chip-picture` | the placed and routed block and the chip, as PNGs |
| `tb/run.sh [RUN...]` | the testbench runs, with a summary |
| `python3 model/gen_vectors.py` | regenerates the bench runs from the model |

`build/` holds every result and can be deleted. Stages rerun when the content
of their inputs changes.
