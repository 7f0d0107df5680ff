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

![pcr_chip after routing, fill and seal ring](runs/route-9-chip.png)

`pcr_chip` with `pcr_core` inside the pad ring (die 3442 x 1510.0 um, block
2720 x 790.0 um; run `route-9`).

## Targets and results

The design is not signed off. On the `route-9` database both levels pass
sign-off: `signoff run` gives SIGNOFF PASS for `pcr_core` (29 checks,
`runs/signoff-core-12.rst`) and for `pcr_chip` (30 checks, its `levels`
check reading the core's PASS, `runs/signoff-chip-8.rst`), and with
`--release` too. Our own flat timing of both levels together finds no
negative slack in any mode or corner, but still fails on 312 comparisons in
which a level alone reads more slack than the flat run, and that miss stands
in `signoff/pending`. `route-9` was built stage by stage, and one
`make signoff` from a clean checkout (of b7eb234, the flow of `route-8`) did
not repeat `route-8`: its clock-tree stage numbered some clock-wire buffers
in another order, every later stage differed, and `pcr_core` failed sign-off
on two checks (`runs/signoff-clean-1.rst`).

| target | specification | measured | run |
|---|---|---|---|
| merged event rate, both ports one word a cycle | at least 100 Mevents/s | 100.0 | `signoff-core-12` (bench) |
| BIST run, all eight macros | at most 12,000 cycles | 10,251; 10,251 on the final netlist | `signoff-core-12`, `route-9` |
| setup at slow, 1.08 V, 125 C, 5% OCV, 300 ps | no negative slack | met in every mode; slot-metric outputs +0.147 ns (`sm_valid`) | `signoff-core-12` |
| hold at every corner | no negative slack | met: +0.039 ns (fast), slot-metric outputs +0.153 ns | `signoff-core-12` |
| slot-metric window at the chip's pins | 1.0 to 6.0 ns after each `sm_clk` edge | setup +0.099 ns at `sm_data[5]` (slow), hold +0.182 ns at `sm_data[1]` (fast); flat +0.007 ns and +0.037 ns | `signoff-chip-8`, `route-9` (flat) |
| clock-pin slew at typical, port skew | at most 150 ps, 0.6 ns at the event ports | 124.5 ps at most; port skews met (`ev0_clk` 0.578 ns, `ev1_clk` 0.335 ns, `clk_core` in shift 0.920 ns of 1.2) | `signoff-core-12` |
| slew, capacitance, fanout | the Liberty limits | met at both levels | `signoff-core-12`, `signoff-chip-8` |
| logic cells (without buffers) | about 31,000 | 29,968 | `signoff-core-12` |
| outline at RTL freeze, 52% starting utilization | block 2,149,500 um2, die 5,198,000 um2 at most | 2720 x 790.0 um (2,148,854 um2), die 3442 x 1510.0 um | `signoff-core-12`, `route-9` |
| scan chains | 8, lengths within 5% | 8, 949 to 950 flops; shift simulation passes on the final netlist | `route-9` |
| routing, Metal2 to Metal5 | no overflow, no violation, no antenna | 0 overflow, 0 violations, 0 antenna nets | `route-9`, `signoff-core-12` |
| kit DRC and LVS of `pcr_core` | no marker | 0 markers, LVS 11 of 11 | `signoff-core-12` |
| kit DRC and LVS of `pcr_chip` | no marker | 0 markers (the block a black box, checked in its own run), LVS 25 of 25 | `signoff-chip-8` |
| power over the workload run | none set | 32.11 mW (`pcr_core`), 38.43 mW (`pcr_chip`) | `signoff-core-12`, `signoff-chip-8` |
| static IR drop | 3% a rail (2.0% core, 1.0% chip) | core 0.095%, chip 0.640% | `signoff-core-12`, `signoff-chip-8` |
| DC electromigration of the grids | the technology LEF's limits | both levels pass | `route-9` (`make em`) |
| flat timing of both levels (our own check) | no miss, each level within its tolerance of the flat run | no negative slack in any mode or corner; fails on 312 comparisons (levels read more slack than flat) | `route-9` (`make flat-timing`) |
| sign-off | SIGNOFF PASS at both levels from one clean `make signoff` | SIGNOFF PASS for both levels on `route-9`, with `--release` too; the clean run of b7eb234 failed `pcr_core` | `signoff-core-12`, `signoff-chip-8`, `release-1.2`, `signoff-clean-1` |

Figures come from `route-9` (`runs/route-9.rst`): the stages of `route-8`
(`make final` in an empty build folder at commit a5b8b98 up to the driver
round, then the electrical round of f86a8d2 and the touch-up of f7ac115),
then the window stage of commit bd34d2b, `make chip-final`,
`make signoff-core`, `make --keep-going signoff-own`, `make signoff-chip`
and `make handoff HANDOFF_RUN=route-9` at commit 09b68d6. `make ci` (the
test command) passed on a clean clone of df8063c in 7 min 50 s.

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
  after routing, an electrical round, a touch-up and a window stage, and a
  block GDS filled from its own routing.
- The slot-metric window at the chip's pins in all three analyses: the block's
  and the chip's sign-off and flat timing of both levels (`route-9`). Each
  byte's test-mode gate rises as fast as it falls, and `sm_valid` has a gate
  of the same kind (`runs/route-9.rst`).
- Own checks, each seen to fail on a bad input. On `route-9` these pass: the
  floorplan, flow and scan checks, the scan shift simulation through all eight
  chains and BIST (10,251 cycles) on the final netlist, the four-state reset
  check, the pad map and DC electromigration of both grids. Flat timing
  fails on its comparisons alone (below).
- `pcr_core` and `pcr_chip` pass sign-off on `route-9`, with `--release`
  too (`runs/release-1.2.rst`).

Open:

- Flat timing (our own check, in `signoff/pending` as `flat-timing`): 312 port comparisons in
  which a level alone reads more slack than the flat run beyond the check's
  tolerance. The core's port budgets were derived with 5 fF input loads where
  the block's view gives 4 to 220 fF (66), its test-mode budgets were never
  derived through the pads (162), and the chip reads the event ports' clock
  edge from the block's view (84).
- One `make signoff` from a clean checkout (in `signoff/pending` as
  `clean-signoff`) did not repeat the stage-by-stage
  result: the clock-tree stage sorted ODB handles, whose strings hold memory
  addresses, so its database changed with the environment
  (`runs/signoff-clean-1.rst`). The tree stage now takes nets by name and
  gives the same database in two differently sized environments, but the
  stages after it have not been run with that change, so `make` now builds a
  database that differs from `route-9` and has not been signed off.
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
