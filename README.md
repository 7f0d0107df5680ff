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

![pcr_chip after routing, fill and seal ring](runs/release-1.7-chip.png)

`pcr_chip` with `pcr_core` inside the pad ring (die 3442 x 1510.0 um, block
2720 x 790.0 um; release 1.7, run `modes-1` of commit 59126d5).

## Release 1.7 and release 1.6

The RTL at this commit mends three faults of release 1.6 (`runs/rtl-window.rst`):
the re-binner's drain now stays within 120 symbols of its limit and ends the
lock with a `REC_DROP` count where it could not, where it used to skip 256
records without a count; soft resets enter the event ports' and slot-metric
clocks in step with those clocks, and the slot-metric soft reset lets the
record being sent leave whole; `TABLE_DATA` accesses are refused while the
core is held in reset. Each has a test that fails on release 1.6's RTL.

Release 1.7 is a new run of the whole flow from this RTL: `make signoff`
builds both levels from the RTL, writes the views and the hand-off, and runs
the sign-off of both levels and our own scripts. Its first clean run
(`signoff-clean-13` of 25e1dc3) missed flat setup at slow on one
slot-metric bit, `sm_data[6]`, by 0.089 ns with fill on one side. A last
ECO stage on the routed block (`flow/eco_launch.tcl`,
`flow/launch_route.tcl`) moves that bit's gate, scan-out mux and port drive
into the slot-metric group's region and routes only their nets again. Run
`launch-1` is `make signoff` of 745ac63 in the same clone, from that stage
on. Its block sign-off missed one half-cycle path in `bist` by 0.056 ns, since
the flow's setup repair after routing timed `func` alone. A second last stage
(`flow/eco_mode_setup.tcl`) times `bist`, `shift` and `capture` at slow,
sizes up the slow drivers of paths near a miss (three cells here), routes
only their nets and fails on a miss after routing. Run `modes-1` is `make
signoff` of 59126d5 in the same clone, from that stage on
(`runs/release-1.7.rst`).

| release 1.7 (`modes-1`, commit 59126d5) | target | measured |
|---|---|---|
| logic cells (synthesis) | about 31,000 | 30,338, 7,796 registers |
| routing, Metal2 to Metal5 | no overflow, no violation | 0 overflow, 0 violations in every route, 0 antenna nets |
| scan chains | 8, lengths within 5% | 8 of 958 flops; shift simulation passes on the final netlist |
| BIST on the final netlist | at most 12,000 cycles | 10,251 |
| metal fill in database and GDS | equal | 346,822 and 490,341 rectangles equal |
| flat timing (our own check) | no miss | passes: slot-metric setup at slow +0.018 ns (`sm_data[7]`; `sm_data[6]` +0.052 ns) and hold at fast +0.022 ns with fill on one side; flip-flop setup +0.085 ns in every mode, shift hold +0.016 ns one-sided |
| setup in `bist` at slow, block alone (the last stage's check) | no miss | +0.188 ns (-0.141 ns on `launch-1`) |
| sign-off of both levels | SIGNOFF PASS | `pcr_core` SIGNOFF PASS with `--record` (28 checks, slack 84 of 84, hold +0.054 ns, 31.64 mW) and with `--release` (29); `pcr_chip` SIGNOFF PASS with `--record` (29 checks, slack 48 of 48, setup +0.088 ns and hold +0.129 ns at the top, 38.43 mW) and with `--release` (30), after a first `--record` run failed `levels` alone by taking the block's DRC and LVS run for its whole run |

The targets below are still release 1.6's, the metal-only revision of release
1.5, made at commit 2f1177b and no longer what `make signoff` builds. Release
1.6's base, patch and mask-list steps (`flow/base.mk`, `flow/patch.mk`,
`flow/masks.mk`) stay in the tree outside the build and run at commit
f08a572.

## Targets and results

The figures below are those of release 1.6, not of the RTL at this commit (`runs/release-1.6.rst`): one
`make signoff` of commit 2f1177b in a clean clone (`signoff-clean-9`), whose
base was rebuilt there from an empty build folder. Both levels give SIGNOFF
PASS with `--record`, `[frozen]` included, and pass `--release` in the same
clone. No sign-off item of either level and no flat timing figure moved by more than 5 ps from release 1.5 (`scripts/margin_moves.py`).

Each level's metal fill is in its database as well as its GDS, held equal by
`make fill-match`. The sign-off command's extraction leaves fill out, so
timing with fill stands in `signoff/pending` as a `tool:` row, and our own
flat timing stands in with three analyses:

| timing with fill, flat (`signoff-clean-9`, `runs/release-1.6-flat.txt`) | without fill | with fill (upper bound) | fill on the late side only |
|---|---|---|---|
| flip-flop setup at slow, `func` | +0.126 ns | +0.101 ns | +0.081 ns |
| slot-metric setup at slow / hold at fast | +0.045 / +0.020 ns | +0.040 / +0.024 ns | +0.021 / +0.012 ns |
| register hold at fast, `shift` | +0.032 ns | +0.013 ns | +0.008 ns |

| target | specification | measured | run |
|---|---|---|---|
| merged event rate, both ports one word a cycle | at least 100 Mevents/s | 100.0 | `signoff-clean-9` (bench) |
| BIST run, all eight macros | at most 12,000 cycles | 10,251; 10,251 on the final netlist | `signoff-clean-9` |
| setup at slow, 1.08 V, 125 C, 5% OCV, 300 ps | no negative slack | met in every mode; slot-metric outputs +0.105 ns (`sm_data[6]`); flat flip-flop paths +0.081 ns with fill on one side | `signoff-clean-9` |
| hold at every corner | no negative slack | met: +0.047 ns (fast), the slot-metric outputs; registers +0.053 ns; flat in `shift` at fast +0.008 ns with fill on the capture side | `signoff-clean-9` |
| slot-metric window at the chip's pins | 1.0 to 6.0 ns after each `sm_clk` edge | setup +0.094 ns at `sm_data[6]` (slow), hold +0.121 ns at `sm_data[0]` (fast); flat +0.021 ns of setup and +0.012 ns of hold with fill on one side | `signoff-clean-9` |
| clock-pin slew at typical, port skew | at most 150 ps, 0.6 ns at the event ports | 130.3 ps at most; `ev0_clk` 0.287 ns, `ev1_clk` 0.401 ns | `signoff-clean-9` |
| slew, capacitance, fanout | the Liberty limits | met at both levels | `signoff-clean-9` |
| logic cells (without buffers) | about 31,000 | 29,600 in the new RTL's synthesis (sign-off's count); the layout holds release 1.5's 29,968 and ten used spares | `signoff-clean-9` |
| spare cells | about 1 to 3% of the logic cells, a cluster within about 150 um of every logic cell | 62 clusters, 806 spares (2.7%) and 310 tie cells in the block, 10 of them used by the patch; 6 clusters in the chip; every logic cell within 150 um of a cluster's centre but 3 port buffers at 176 um, and within 159.7 to 194.9 um of an unused spare of each kind | `signoff-clean-9` (`make spares`) |
| outline at RTL freeze, 52% starting utilization | block 2,149,500 um2, die 5,198,000 um2 at most | 2720 x 790.0 um (2,148,854 um2, 70.2% used with spares), die 3442 x 1510.0 um | `signoff-clean-9` |
| scan chains | 8, lengths within 5% | 8, 949 to 950 flops, no spare on a chain, the patch's two flops out of scan; shift simulation passes on the final netlist | `signoff-clean-9` |
| routing, Metal2 to Metal5 | no overflow, no violation, no antenna | 0 overflow, 0 violations, 0 antenna nets | `signoff-clean-9` |
| metal fill | the kit's density rules; one fill in GDS and database | Metal1 to Metal5 of the block at 35.5% to 41.3%; 340,471 rectangles in the block's database and 490,341 in the chip's equal their GDS | `signoff-clean-9` (`make fill-match`) |
| metal-only revision of release 1.5 | only Metal1 to Metal5, Via1 to Via4 and their fill change, at both levels | mask lists: those 13 layers and fill datatypes changed and nothing else; `[frozen]` passes at both levels (base layers, placement, pins, outline and the top grid; the block excepts its two renamed flops); `cells_added` 2 and `cells_removed` 2 are those renames | `signoff-clean-9` (`make mask-list`) |
| kit DRC and LVS of `pcr_core` | no marker | 0 markers, LVS 11 of 11 | `signoff-clean-9` |
| kit DRC and LVS of `pcr_chip` | no marker | 0 markers (the block a black box, checked in its own run), LVS 25 of 25 | `signoff-clean-9` |
| power over the workload run | none set | 32.19 mW (`pcr_core`), 38.44 mW (`pcr_chip`) | `signoff-clean-9` |
| static IR drop | 3% a rail (2.0% core, 1.0% chip) | core 0.093%, chip 0.640% | `signoff-clean-9` |
| DC electromigration of the grids | the technology LEF's limits | both levels pass | `signoff-clean-9` (`make em`) |
| flat timing of both levels (our own check) | no miss in any mode or corner | none with the fill's upper bound, with fill on one side and without fill | `signoff-clean-9` (`make flat-timing`, `make flat-timing-nofill`) |
| sign-off | SIGNOFF PASS at both levels from one clean `make signoff` | SIGNOFF PASS `pcr_core` (29 checks, `[frozen]` included) and `pcr_chip` (30, `[frozen]` included) with `--record`, and both pass `--release`, in one `make signoff` of 2f1177b in a clean clone whose base `make base` built there | `signoff-clean-9` (release 1.6) |

`make ci` (the test command) passed on a clean clone of e8b2058 in 100 min
38 s, run as CI runs it (empty `HOME`), beside the sign-off runs of
`modes-1`. Its bench, coverage and mutant checks took most of that time.
The commits after e8b2058 change records and documents only.

## Status

The RTL was frozen at commit f6800f3 (`runs/rtl-freeze.rst`). Three changes
came after it, each with its reason and a test that failed first: clock gates
are open while their domain's reset is asserted, `STATUS` bit 10 keeps a
loss of lock for release 1.6 (`runs/rtl-reset.rst`), and for release 1.7 the
re-binner's bounded window, resets into other clocks in step with them and
table access refused in reset (`runs/rtl-window.rst`). The flow synthesizes
30,338 logic cells from the RTL at this commit (`signoff-clean-13`). The outline is the
specification's 2720 x 790.0 um block (209 rows, 52% of the frozen RTL's
cells and macros) in a 3442 x 1510.0 um die.

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`, with a test or run for every row),
  the verification notes (`doc/verification.rst`), the BIST and scan
  procedures (`doc/bist.rst`, `doc/scan.rst`) and the integration notes
  (`doc/integration.rst`).
- The bit-true reference model (`model/`), the RTL of both levels (`rtl/`) and
  the self-checking testbench (`tb/`), twelve runs, all passing, three of
  them in several parts, with a random-start reset test
  (`tests/random_reset/`).
- Constraints for `func`, `bist`, `shift` and `capture` at both levels, and the
  sign-off configurations. The three timing analyses of the slot-metric port
  trace the same path (`runs/window-1.rst`).
- Our own flow of both levels to GDS, driven by `make`, with an ECO that keeps
  every untouched net's global route, three ECO rounds that repair every mode
  after routing, an electrical round, a touch-up, a window stage that trims
  the slot-metric lag line, a setup stage, a launch stage that routes
  only the nets of the cells it moves, a test-mode setup stage that sizes
  up slow drivers in `bist`, `shift` and `capture` and fails on a miss
  after its route, and a block GDS filled from its own routing. A clean run repeats earlier stages byte for byte
  (`signoff-clean-8` against `signoff-clean-7` and `spares-3`, and the base
  of `signoff-clean-9` against `signoff-clean-8`).
- The metal-only patch of release 1.6 as a stage of the flow at f08a572 (`make patch`):
  the terms that it reads found in the base's netlist by their function,
  spares taken nearest their pins within the fanout limit, only the changed
  nets routed again with every other wire kept, and its own electrical check,
  which fails on the first trial's layout (`runs/release-1.6.rst`). The
  procedure for a later change is in `doc/integration.rst`, section
  Metal-only changes.
- Metal fill of both levels in the database as well as the GDS, held equal
  by `make fill-match`; fill kept clear of the nets on near-critical paths
  and of the slot-metric port, after the full fill failed setup by 0.269 ns
  (`runs/fill-1.rst`); flat timing with the fill's upper and lower bounds and
  with fill on one side of each check, which failed hold on release 1.4's
  layout by 0.004 ns and passes on release 1.5 (`runs/spares-1.rst`,
  `runs/release-1.5.rst`).
- Spare cells in both levels, placed in the setup stage and held by
  `make spares` (`doc/integration.rst`, section Spare cells, with the
  procedure for a metal-only change).
- The hand-off views and manifest are written before any sign-off record,
  so the manifest names its commit clean (59126d5 in `modes-1`).
- The slot-metric window at the chip's pins in both levels' sign-off and
  flat on release 1.6 (`runs/route-11.rst`): the bytes launched on the
  falling edge were 0.052 ns short at slow flat on `route-10`, and the window
  stage now takes delay out ahead of the line's early tap. Release 1.7's
  first layout missed it on one bit, `sm_data[6]`, whose cells stood outside
  the group's region; the launch stage mends it (+0.052 ns flat with fill on
  one side in `modes-1`).
- Sign-off budgets for every mode, corner and edge, derived from flat timing
  of the routed chip (`scripts/port_budgets`), and timing views that follow
  the flat run: flat timing's 332 comparisons on `route-10` are 0.
- Own checks, each seen to fail on a bad input. In `signoff-clean-9`
  (release 1.6) they all passed: the base check, the floorplan, flow and scan checks, the scan shift
  simulation through all eight chains and BIST (10,251 cycles) on the final
  netlist, the four-state reset check, the pad map, flat timing of both
  levels in three analyses with the worst flip-flop setup in its summary,
  the fill match of both levels, DC electromigration of both grids, the
  spare cells with the patch's list, and the mask lists. In `modes-1`
  (release 1.7) the flow, floorplan and scan checks, scan shift, BIST on the
  final netlist, the four-state reset check, the pad map, flat timing in all
  three analyses, the fill match, electromigration of both grids and the
  spare cells pass, and the test-mode setup stage's own check fails on
  `launch-1`'s block.
- `pcr_core` and `pcr_chip` passed sign-off, `[frozen]` included, from one
  `make signoff` in a clean clone, and passed `--release` (release 1.6,
  `runs/release-1.6.rst`). In release 1.7 (`modes-1` of 59126d5) both
  levels pass with `--record` and with `--release`.

Open:

- Release 1.7 was signed off from a build made in steps, not from one
  untouched `make signoff` (below). The chip's first `--record` run of
  `modes-1` failed `levels`, which took the block's partial DRC and LVS run
  (`build/signoff/core_decks`, started early so that the chip's LVS could
  find the block clean) in place of its whole run. The runs that pass were
  started with the partial runs moved out of `build/signoff`
  (`runs/release-1.7.rst`, section Sign-off of modes-1).
- The sign-off of `modes-1` ran the bench of 59126d5. The `restart` and
  `idle` parts of `lockloss` came after it (e8b2058); their gatesim on
  `modes-1`'s final netlist passes 24 of 24 and `make ci` passes, but no
  `--record` run holds them.
- `restart` does not reach the loop restart's own count of waiting records:
  on this RTL the 120-symbol lag rule ends the lock before the restart. It
  fails on release 1.6's RTL, where the restart dropped records without a
  count (`doc/verification.rst`, section Drain window).
- The block's mutant draw passes its bars with eight survivors. Four are
  weaknesses of the bench with no short test, and four fail a unit test that
  CI runs but not the bench, which is all that the draw runs
  (`doc/verification.rst`, section on mutants).
- `signoff/pending` holds one row, `fill-timing` (`tool:`): the sign-off command's extraction leaves metal
  fill out (`tests/cases/fill_extraction`), so its timing is without fill.
  Tried again with sign-off 1.6d on release 1.4's, 1.5's and 1.7's blocks
  (the last on `modes-1`'s), its SPEF was the same with and without the
  fill. Our flat timing with the fill's upper and lower bounds and with fill
  on one side stands in.
- Flat timing reads the chip's own SPEF at nominal in every corner, where
  sign-off scales it; scaled by hand, no flat figure moved by more than 2 ps
  (`runs/release-1.5.rst`).
- The slot-metric window is thin in our flat timing. On release 1.7
  (`modes-1`) it is +0.018 ns of setup at slow and +0.022 ns of hold at
  fast with fill on one side; release 1.7's first layout missed setup on one
  bit by 0.089 ns before the launch stage. A delay line varies
  2.6 times between the corners, so the trim that centres it was chosen on
  this layout, and a layout change near the line can move it by that much
  (`route-9` and `route-10` differed by 0.06 ns).
- Register hold in shift at fast is +0.016 ns flat with fill on the capture
  side alone (`modes-1`; +0.008 ns in `signoff-clean-9`); it was
  -0.004 ns on release 1.4's layout before the last ECO stage's hold repair.
- Spare clusters spread where the logic is packed: on release 1.7
  (`modes-1`) the widest spans 162.6 um, and three port buffers are over
  150 um from the nearest cluster's centre (the farthest 177.4 um,
  `port_buffer_bist_pass`), within the 180 um that port buffers are allowed.
- Release 1.7 was made in steps in one clone: `signoff-clean-13` ran
  `make signoff` from an empty build folder (pulled once, before its
  touch-up stage, to the touch-up's fix), `launch-1` ran it again at
  745ac63, which rebuilt the launch stage and everything after it from the
  stamps, and `modes-1` at 59126d5 from the test-mode setup stage on. No
  single untouched `make signoff` of 59126d5 from an empty build folder has
  run; it takes about 4 h 30 min and then the sign-off runs.
- The five drain-window parts of the bench end with the same record checks
  (`tb/pcr_tb.sv`), which `duplicates` lists; they stay as they are.
- The project has no fault simulation, so scan coverage is not measured.
- No zero-delay simulation can show the core soft reset's case at the pins,
  and the bench may not reach inside the design, so that case is tested by
  the clock-reset unit test and sign-off's crossing check, not by a bench run
  (`runs/rtl-window.rst`). The chip bench leaves two mutants of the overrun
  logic alive, which the re-binner's unit test catches.

Tool items: the sign-off command's extraction leaves metal fill out, in
every form that the database can hold floating fill (`fill-timing` in
`signoff/pending`). Our own flat timing with the fill's bounds and with fill
on one side stands in (`make flat-timing`, `make flat-timing-nofill`).

## Use

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, KLayout, Python 3, and the sign-off command `signoff`. Only its
verdict SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage sign-off checks, model checks, unit tests, the `pcr_core` flow through placement with its floorplan, flow and scan checks, and early sign-off of both levels |
| `make place` | synthesis, floorplan, grid and placement of `pcr_core` into `build/pcr_core/` |
| `make final` | the block's clock trees, global and detailed routing and ECO stages, and its views for the chip (GDS with fill, LEF, Liberty, netlist) |
| `make chip-final` | the pad ring of `pcr_chip` around the block's views, routed, with seal ring and fill in the GDS, and the chip's own LEF and Liberty views (`make chip-views`) |
| `make signoff` | both levels' layouts and views, the hand-off views, `signoff run` on each level (`build/signoff/pcr_core`, `build/signoff/pcr_chip`) and our own scripts; about 5 hours from an empty build folder |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/` |
| `make flat-timing`, `make flat-timing-nofill`, `make em` | flat timing of both levels together with the metal fill tied to ground (upper bound) and with fill on the late side of each check alone (`make flat-timing-onesided`), and without fill (lower bound), and DC electromigration of both grids |
| `make spares`, `make spare-picture` | the spare clusters of both final databases against their plan, with three bad layouts that must fail, and a picture of the block's spares |
| `make fill-match`, `make fill-case` | each level's database fill against its GDS fill, and the extraction case with fill held in each form |
| `make port-budgets`, `make pad-slews` | the block's sign-off budget tables and its views' input edges, measured on the routed chip in `build/` (their results are committed in `constraints/pcr_core/`) |
| `make picture`, `make route-picture`, `make chip-picture` | the placed and routed block and the chip, as PNGs |
| `tb/run.sh [RUN...]` | the testbench runs, with a summary |
| `python3 model/gen_vectors.py` | regenerates the bench runs from the model |

`build/` holds every result and can be deleted. Stages rerun when the content
of their inputs changes.
