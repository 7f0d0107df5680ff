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

![pcr_chip after routing, fill and seal ring](runs/route-6-chip.png)

`pcr_chip` with `pcr_core` inside the pad ring (die 3442 x 1510.0 um, block
2720 x 790.0 um; run `route-6`).

## Targets and results

The design is not signed off. On the latest routed database (`route-6`) the
core's sign-off ends SIGNOFF OPEN with slack, clocks and electrical open, and
the chip's with slack and levels open (`runs/signoff-core-6.rst`,
`runs/signoff-chip-4.rst`). Every miss stands in `signoff/pending` with its
figure and the attempts made on it. Release 1.0 was made earlier from
`route-5` (`runs/release-1.0.rst`).

| target | specification | measured | run |
|---|---|---|---|
| merged event rate, both ports one word a cycle | at least 100 Mevents/s | 100.0 | `signoff-core-6` (bench) |
| BIST run, all eight macros | at most 12,000 cycles | 10,251; 10,251 on the final netlist | `signoff-core-6`, `route-6` |
| setup at slow, 1.08 V, 125 C, 5% OCV, 300 ps | no negative slack | event ports and recovery met; -0.089 ns in `u_symbol_lock` (5 endpoints); slot-metric outputs -0.190 ns | `signoff-core-6` |
| hold at every corner | no negative slack | -0.004 ns at one FIFO scan link (slow); slot-metric outputs met | `signoff-core-6` |
| slot-metric window at the chip's pins | 1.0 to 6.0 ns after each `sm_clk` edge | setup -0.218 ns at `sm_data[6]` (slow); hold met | `signoff-chip-4` |
| clock-pin slew at typical, port skew | at most 150 ps, 0.6 ns at the event ports | 356 ps at 8 pins; `ev1_clk` port skew 0.613 ns; `clk_core` in shift 1.204 ns (1.2) | `signoff-core-6` |
| slew, capacitance, fanout | the Liberty limits | 25 pins over slew (2.97 ns), 6 over capacitance (372 fF) | `signoff-core-6` |
| logic cells (without buffers) | about 31,000 | 29,968 | `signoff-core-6` |
| outline at RTL freeze, 52% starting utilization | block 2,149,500 um2, die 5,198,000 um2 at most | 2720 x 790.0 um (2,148,854 um2), die 3442 x 1510.0 um | `signoff-core-6`, `route-6` |
| scan chains | 8, lengths within 5% | 8, 949 to 950 flops; shift simulation passes on the final netlist | `route-6` |
| routing, Metal2 to Metal5 | no overflow, no violation, no antenna | 0 overflow, 0 violations, 0 antenna nets | `route-6`, `signoff-core-6` |
| kit DRC and LVS of `pcr_core` | no marker | 0 markers, LVS 11 of 11 | `signoff-core-6` |
| kit DRC and LVS of `pcr_chip` | no marker | 0 markers, LVS 25 of 25 with the block clean | `signoff-chip-4` |
| power over the workload run | none set | 32.23 mW (`pcr_core`) | `signoff-core-6` |
| static IR drop | 3% a rail (2.0% core, 1.0% chip) | core 0.096%, chip 0.640% | `signoff-core-6`, `signoff-chip-4` |
| DC electromigration of the grids | the technology LEF's limits | both levels pass | `route-6` (`make em`) |
| sign-off | SIGNOFF PASS at both levels | `pcr_core` OPEN (slack, clocks, electrical); `pcr_chip` OPEN (slack, levels) | `signoff-core-6`, `signoff-chip-4` |

Figures come from `make final` in an empty `build/` at commit 7086e4f (run
`route-6`), then `make chip-final`, `signoff run` on each level and
`make signoff-own` by hand on that database (`runs/route-6.rst`). `make ci`
(the test command) passed on a clean clone of commit d7ec533 in 8 min 5 s;
the commits after it change documents only.

## Status

The RTL was frozen at commit f6800f3 (`runs/rtl-freeze.rst`). One change came
after it, with its reason and a test that failed first: clock gates are open
while their domain's reset is asserted (`runs/rtl-reset.rst`). Synthesis now
gives 29,970 logic cells. The outline is the specification's 2720 x 790.0 um
block (209 rows, 52% of the frozen RTL's cells and macros) in a
3442 x 1510.0 um die.

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`, with a test or run for every row),
  the verification notes (`doc/verification.rst`), the BIST and scan
  procedures (`doc/bist.rst`, `doc/scan.rst`) and the integration notes
  (`doc/integration.rst`).
- The bit-true reference model (`model/`), the RTL of both levels (`rtl/`) and
  the self-checking testbench (`tb/`), twelve runs, all passing, with a
  random-start reset test (`tests/random_reset/`).
- Constraints for `func`, `bist`, `shift` and `capture` at both levels, and the
  sign-off configurations. The three timing analyses of the slot-metric port
  trace the same path (`runs/window-1.rst`).
- Our own flow of both levels to GDS, driven by `make`, with an ECO that keeps
  every untouched net's global route, three ECO rounds that repair every mode
  after routing, and a block GDS filled from its own routing.
- `make signoff` and `make handoff` from a clean checkout, with the hand-off
  views of both levels and a manifest (`route-5` ran `make signoff` in a
  clean clone; `route-6` ran the same stages one by one, and `make handoff`
  on it).
- Own checks, each seen to fail on a bad input. On `route-6` these pass: the
  floorplan, flow and scan checks, the scan shift simulation through all eight
  chains and BIST (10,251 cycles) on the final netlist, the four-state reset
  check, the pad map and DC electromigration of both grids. Flat timing
  fails (below).

Open (each in `signoff/pending`):

- Core setup: -0.089 ns on five paths inside `u_symbol_lock`, which the
  flow's two-corner report read as met (`pcr_core:slack`). The event ports,
  which missed by 0.379 ns in `route-5`, now meet setup and hold: their
  capture registers stand at their pins behind buffers of their own, on a
  short clock branch, and each scan input has its own buffer.
- Slot-metric output setup at slow: -0.190 ns in the core, -0.218 ns at the
  chip's pins, -0.325 ns flat (`sm_data[6]`), and 0.207 ns of slew there at
  typical against 0.2.
- Hold: one port-1 FIFO scan link, -0.004 ns at slow.
- Electrical: 25 slew misses on port-1 FIFO clock-gate enables (2.97 ns
  against 2.507) and 6 capacitance misses on port-1 FIFO gated clocks
  (372 fF against 300).
- Clocks: `ev1_clk` port skew 0.613 ns (0.6), `clk_core` port skew in shift
  and capture 1.204 ns (1.2), and 356 ps of clock slew at 8 port-1 capture
  registers (150).
- At the chip: the slot-metric setup above, and `levels`, which needs the
  core's PASS.
- Flat timing: 360 port comparisons read worse flat than a level alone, the
  slot-metric setup above, -0.020 ns of slot-metric hold at fast, and one
  bist endpoint at -1.026 ns at slow whose path was not read.
- The fill's coupling is not in the block's SPEF, so timing after fill was
  not checked.

Tool items: none of the command's checks was found wrong for this design.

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
