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

![pcr_chip after routing, fill and seal ring](runs/route-10-chip.png)

`pcr_chip` with `pcr_core` inside the pad ring (die 3442 x 1510.0 um, block
2720 x 790.0 um; run `route-10`).

## Targets and results

The design is not signed off. One `make signoff` from a clean clone of
22972ba (`runs/signoff-clean-2.rst`) built both levels in 3 h 55 min and
failed `pcr_core` on one setup path (-0.537 ns in `u_symbol_lock`) and one
net over its slew limit, and `pcr_chip` on `levels` alone. A last ECO stage written from
that result (`flow/eco_setup.tcl`, commit 3c3cd21) was run on that run's
database, and with it both levels give SIGNOFF PASS (`route-10`:
`signoff-core-13`, `signoff-chip-9`).
Our own flat timing of both levels on it still finds the slot-metric setup
at slow 0.052 ns short at `sm_data[6]` and fails on 332 comparisons in which
a level alone reads more slack than the flat run (`runs/flat-probe-1.rst`
gives the causes). Both misses stand in `signoff/pending`. A clean
`make signoff` of a commit with the setup stage has not been run. Release
1.2 was made from the stage-by-stage database `route-9`, on which both
levels pass sign-off.

| target | specification | measured | run |
|---|---|---|---|
| merged event rate, both ports one word a cycle | at least 100 Mevents/s | 100.0 | `signoff-core-13` (bench) |
| BIST run, all eight macros | at most 12,000 cycles | 10,251; 10,251 on the final netlist | `signoff-core-13`, `route-10` |
| setup at slow, 1.08 V, 125 C, 5% OCV, 300 ps | no negative slack | met in every mode; slot-metric outputs +0.118 ns (`sm_data[6]`) | `signoff-core-13` |
| hold at every corner | no negative slack | met: +0.036 ns (fast), slot-metric outputs +0.162 ns | `signoff-core-13` |
| slot-metric window at the chip's pins | 1.0 to 6.0 ns after each `sm_clk` edge | setup +0.039 ns at `sm_data[6]` (slow), hold +0.194 ns at `sm_data[1]` (fast); flat -0.052 ns of setup at `sm_data[6]` (slow) and +0.047 ns of hold (fast) | `signoff-chip-9`, `route-10` (flat) |
| clock-pin slew at typical, port skew | at most 150 ps, 0.6 ns at the event ports | 147.5 ps at most; port skews met (`ev0_clk` 0.286 ns, `ev1_clk` 0.401 ns, `clk_core` in shift 0.931 ns of 1.2) | `signoff-core-13` |
| slew, capacitance, fanout | the Liberty limits | met at both levels | `signoff-core-13`, `signoff-chip-9` |
| logic cells (without buffers) | about 31,000 | 29,968 | `signoff-core-13` |
| outline at RTL freeze, 52% starting utilization | block 2,149,500 um2, die 5,198,000 um2 at most | 2720 x 790.0 um (2,148,854 um2), die 3442 x 1510.0 um | `signoff-core-13`, `route-10` |
| scan chains | 8, lengths within 5% | 8, 949 to 950 flops; shift simulation passes on the final netlist | `route-10` |
| routing, Metal2 to Metal5 | no overflow, no violation, no antenna | 0 overflow, 0 violations, 0 antenna nets | `route-10`, `signoff-core-13` |
| kit DRC and LVS of `pcr_core` | no marker | 0 markers, LVS 11 of 11 | `signoff-core-13` |
| kit DRC and LVS of `pcr_chip` | no marker | 0 markers (the block a black box, checked in its own run), LVS 25 of 25 | `signoff-chip-9` |
| power over the workload run | none set | 32.16 mW (`pcr_core`), 38.44 mW (`pcr_chip`) | `signoff-core-13`, `signoff-chip-9` |
| static IR drop | 3% a rail (2.0% core, 1.0% chip) | core 0.097%, chip 0.640% | `signoff-core-13`, `signoff-chip-9` |
| DC electromigration of the grids | the technology LEF's limits | both levels pass | `route-10` (`make em`) |
| flat timing of both levels (our own check) | no miss, each level within its tolerance of the flat run | slot-metric setup -0.052 ns at slow (`sm_data[6]`), no other negative slack; fails on 332 comparisons (levels read more slack than flat) | `route-10` (`make flat-timing`) |
| sign-off | SIGNOFF PASS at both levels from one clean `make signoff` | the clean run of 22972ba failed `pcr_core` (setup, slew); with the setup stage on its database (`route-10`) both levels pass; release 1.2 passed both levels on `route-9` | `signoff-clean-2`, `signoff-core-13`, `signoff-chip-9`, `release-1.2` |

Figures come from `route-10` (`runs/signoff-clean-2.rst`): the stages of
`make signoff HANDOFF_RUN=clean-2` in a clean clone of 22972ba up to the
window stage, then in a copy of that build folder at commit 3c3cd21 the
setup stage, `make final`, `make chip-final`, `make signoff-core`,
`make signoff-chip`, `make flat-timing` and our other scripts. `make ci` (the
test command) passed on a clean clone of 148f034 in 8 min 14 s; later commits change documents only.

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
  after routing, an electrical round, a touch-up, a window stage and a setup
  stage, and a block GDS filled from its own routing. The clock-tree stage
  gives the same database in differently sized environments.
- The slot-metric window at the chip's pins in both levels' sign-off. Each
  byte's test-mode gate rises as fast as it falls, and `sm_valid` has a gate
  of the same kind (`runs/route-9.rst`).
- Own checks, each seen to fail on a bad input. On `route-10` these pass:
  the floorplan, flow and scan checks, the scan shift simulation through all eight chains and BIST (10,251 cycles) on the final netlist, the four-state reset check, the pad map and DC electromigration of both grids. Flat timing fails (below).
- `pcr_core` and `pcr_chip` pass sign-off on `route-10` (`signoff-core-13`,
  `signoff-chip-9`), and both passed on `route-9`, with `--release` too
  (`runs/release-1.2.rst`).

Open:

- Flat timing (our own check, in `signoff/pending` as `flat-timing`). On
  `route-10` the slot-metric setup at slow is -0.052 ns flat at
  `sm_data[6]`, where the core alone reads +0.066 ns and the chip with the
  core's view +0.037 ns, so the window stage's margin did not hold on a
  second layout. 332 port comparisons fail because a level alone reads more
  slack than the flat run. `runs/flat-probe-1.rst` found the causes: the
  core's budgets were derived with 5 fF pad loads and the launching clock
  edge, its test-mode budgets put the tester at the core's pins, and the
  block's Liberty views leave the derates out of their setup and hold
  values (about 0.3 ns at slow). Until the views are written again, the
  chip's interfaces are budgeted from flat timing.
- One `make signoff` from a clean checkout with both levels passing (in
  `signoff/pending` as `clean-signoff`). The clean run of 22972ba failed
  `pcr_core` on a setup path that the setup stage, added after it, closes on
  that run's database; a clean run of a commit with the setup stage has not
  been made (`runs/signoff-clean-2.rst`).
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
