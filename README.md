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

![pcr_chip after routing, fill and seal ring](runs/route-8-chip.png)

`pcr_chip` with `pcr_core` inside the pad ring (die 3442 x 1510.0 um, block
2720 x 790.0 um; run `route-8`).

## Targets and results

Both levels pass sign-off: `signoff run` gives SIGNOFF PASS for `pcr_core`
(29 checks, `runs/signoff-core-11.rst`) and for `pcr_chip` (30 checks, its
`levels` check reading the core's PASS, `runs/signoff-chip-7.rst`), on the
`route-8` database. Our own flat-timing check of both levels together still
fails (below), and that miss stands in `signoff/pending`. Release 1.1 is made
from `route-8`: `signoff run --release` passes at both levels
(`runs/release-1.1.rst`). Release 1.0, from `route-5`, was not signed off.

| target | specification | measured | run |
|---|---|---|---|
| merged event rate, both ports one word a cycle | at least 100 Mevents/s | 100.0 | `signoff-core-11` (bench) |
| BIST run, all eight macros | at most 12,000 cycles | 10,251; 10,251 on the final netlist | `signoff-core-11`, `route-8` |
| setup at slow, 1.08 V, 125 C, 5% OCV, 300 ps | no negative slack | met in every mode; slot-metric outputs +0.077 ns (`sm_data[7]`) | `signoff-core-11` |
| hold at every corner | no negative slack | met: +0.037 ns (fast), slot-metric outputs +0.060 ns | `signoff-core-11` |
| slot-metric window at the chip's pins | 1.0 to 6.0 ns after each `sm_clk` edge | setup +0.015 ns at `sm_data[2]` (slow), hold +0.075 ns at `sm_valid` (fast) | `signoff-chip-7` |
| clock-pin slew at typical, port skew | at most 150 ps, 0.6 ns at the event ports | 124.8 ps at most; port skews met (`ev0_clk` 0.582 ns, `ev1_clk` 0.339 ns, `clk_core` in shift 0.925 ns of 1.2) | `signoff-core-11` |
| slew, capacitance, fanout | the Liberty limits | met at both levels | `signoff-core-11`, `signoff-chip-7` |
| logic cells (without buffers) | about 31,000 | 29,968 | `signoff-core-11` |
| outline at RTL freeze, 52% starting utilization | block 2,149,500 um2, die 5,198,000 um2 at most | 2720 x 790.0 um (2,148,854 um2), die 3442 x 1510.0 um | `signoff-core-11`, `route-8` |
| scan chains | 8, lengths within 5% | 8, 949 to 950 flops; shift simulation passes on the final netlist | `route-8` |
| routing, Metal2 to Metal5 | no overflow, no violation, no antenna | 0 overflow, 0 violations, 0 antenna nets | `route-8`, `signoff-core-11` |
| kit DRC and LVS of `pcr_core` | no marker | 0 markers, LVS 11 of 11 | `signoff-core-11` |
| kit DRC and LVS of `pcr_chip` | no marker | 0 markers (the block a black box, checked in its own run), LVS 25 of 25 | `signoff-chip-7` |
| power over the workload run | none set | 32.11 mW (`pcr_core`), 38.43 mW (`pcr_chip`) | `signoff-core-11`, `signoff-chip-7` |
| static IR drop | 3% a rail (2.0% core, 1.0% chip) | core 0.095%, chip 0.640% | `signoff-core-11`, `signoff-chip-7` |
| DC electromigration of the grids | the technology LEF's limits | both levels pass | `route-8` (`make em`) |
| flat timing of both levels (our own check) | no miss, the event ports within 0.16 ns of a level alone | fails: slot-metric -0.073 ns setup (slow) and -0.058 ns hold (fast) flat, bist -0.853 ns at a lockup latch's path | `route-8` (`make flat-timing`) |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS for `pcr_core` and for `pcr_chip`, with `--release` too | `signoff-core-11`, `signoff-chip-7`, `release-1.1` |

Figures come from `make final` in an empty build folder at commit a5b8b98
up to the driver round (the same figures as `route-7`), then the electrical
round of commit f86a8d2 and the touch-up of f7ac115 (run `route-8`,
`runs/route-8.rst`), `make chip-final`, `make signoff-core`,
`make signoff-chip`, `make signoff-own` and `make handoff` on that database.
`make ci` (the test command) passed on clean clones of commits b226d3a
(9 min 21 s), 3918a8b (8 min 27 s), f7ac115 (8 min 50 s) and cd45f57
(7 min 47 s); the commits after b226d3a change documents only.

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
  after routing, an electrical round and a touch-up, and a block GDS filled
  from its own routing.
- `make signoff` and `make handoff` from a clean checkout, with the hand-off
  views of both levels and a manifest (`route-5` ran `make signoff` in a
  clean clone; `route-6`, `route-7` and `route-8` ran the same stages one by
  one, `route-8` from an empty build folder, and `make handoff` on them).
- Own checks, each seen to fail on a bad input. On `route-8` these pass: the
  floorplan, flow and scan checks, the scan shift simulation through all eight
  chains and BIST (10,251 cycles) on the final netlist, the four-state reset
  check, the pad map and DC electromigration of both grids. Flat timing
  fails (below).
- `pcr_core` signed off: SIGNOFF PASS, 29 checks passed (`signoff-core-11`).
  The last ECO stages split tree nets with slow far registers, buffer the
  lag line's early tap and size up the bytes' test-mode gates, repair slew,
  capacitance and hold without setup repair, and size up the drivers of the
  pins within 5% of their limits (`runs/route-8.rst`).
- The chip's DRC and LVS: 0 markers and 25 of 25, the block a black box
  checked in its own run (`signoff-chip-6`, `signoff-chip-7`). The 512
  markers of `signoff-chip-5` came from a block GDS written again after its
  sign-off; GDS is now written without timestamps.
- `pcr_chip` signed off: SIGNOFF PASS, 30 checks passed (`signoff-chip-7`);
  the slot-metric window at the chip's pins meets with +0.015 ns of setup at
  slow and +0.075 ns of hold at fast.

Open (each in `signoff/pending`):

- Flat timing (our own check): slot-metric setup -0.073 ns at slow and
  `sm_valid`'s hold -0.058 ns at fast flat, where each level alone meets
  them; 330 comparisons worse flat than a level alone (the event ports by
  0.05 to 0.10 ns at slow against the core alone); and in bist -0.853 ns
  from a lockup latch to the next chain flop's scan input, which opens on
  `clk_core`'s falling edge that the input pad passes 1.07 ns late; that path
  carries data only in shift, where it meets.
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
