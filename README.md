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

## Targets and results

Release 1.7 is the layout of run `modes-1`, made by `make signoff` of commit
59126d5 (`runs/release-1.7.rst`). From an empty build folder `make signoff`
synthesizes the RTL at this commit, lays out `pcr_core` through its clock
trees, routing and ECO stages (the last two: the launch stage, which moves
the slot-metric port's launch cells into their group's region and routes only
their nets, and the test-mode setup stage, which sizes up slow drivers in
`bist`, `shift` and `capture` and fails on a miss), writes its views, lays out
`pcr_chip` around them, writes the hand-off views and runs the sign-off of
both levels and our own scripts. `modes-1`'s build folder was made in steps in
one clone: its stages before the launch stage came from run
`signoff-clean-13` and its launch stage from run `launch-1` of the same flow,
and `modes-1` rebuilt the rest from their stamps. Each figure below is from
that layout; the lines that they come from are in the run record, section
Figures of `modes-1`. Release 1.7 breaks two of the kit's rules that the
sign-off command does not show (the last two rows, and Known issues below);
the flow at this commit mends both, but no layout of it has been finished.

| target | specification | measured | run |
|---|---|---|---|
| merged event rate, both ports one word a cycle | at least 100 Mevents/s | 100.0 in the bench | `modes-1` (sign-off bench, both levels) |
| BIST run, all eight macros | at most 12,000 cycles | 10,251 in the bench; 10,251 on the final netlist | `modes-1` |
| setup at slow, 1.08 V, 125 C, 5% OCV, 300 ps | no negative slack | met in every mode at both levels: slot-metric outputs +0.110 ns in the block (`sm_data[7]`) and +0.088 ns at the chip's pins; register paths read 0 ns only at the scan lockup latches, which borrow; flat flip-flop setup +0.085 ns with fill on one side | `modes-1` |
| hold at every corner | no negative slack | block +0.153 ns (slow), +0.097 ns (typical), +0.054 ns (fast), slot-metric outputs +0.056 ns at fast; chip +0.462, +0.330 and +0.129 ns (`sm_valid` at fast); flat in `shift` at fast +0.016 ns with fill on the capture side | `modes-1` |
| slot-metric window at the chip's pins | 1.0 to 6.0 ns after each `sm_clk` edge | setup +0.088 ns at `sm_data[7]` (slow), hold +0.129 ns at `sm_valid` (fast); flat +0.018 ns of setup and +0.022 ns of hold with fill on one side | `modes-1` |
| clock-pin slew at typical, port skew | at most 150 ps; 0.6 ns at the event ports | 125.5 ps at most; `ev0_clk` 0.367 ns, `ev1_clk` 0.330 ns (slow) | `modes-1` |
| slew, capacitance, fanout | the Liberty limits | met at both levels; in the block at most 0.193 of 0.2 ns (`sm_data[6]`), 298.4 of 300 fF and a fanout of 8 of 8 | `modes-1` |
| logic cells (without buffers and ties) | about 31,000 | 30,336, 7,796 registers | `modes-1` |
| spare cells | about 1 to 3% of the logic cells, a cluster within about 150 um of every logic cell | 62 clusters, 806 spares (2.7%) and 310 tie cells in the block, none used; 6 clusters and 78 spares in the chip; every logic cell within 150 um of a cluster's centre but 3 port buffers (177.4 um at most, within the 180 um allowed them); an unused spare of each kind within 163.4 um (nor2) to 183.1 um (sdfrbp) | `modes-1` (`make spares`) |
| outline at RTL freeze, 52% starting utilization | block 2,149,500 um2, die 5,198,000 um2 at most | block 2720 x 790.0 um (2,148,854 um2), 52.3% at the start and 69.3% at sign-off with spares; die 3442 x 1510.0 um (5,197,489 um2) | `modes-1` |
| scan chains | 8, lengths within 5% | 8 of 958 flops, 7 lockup latches; the shift simulation through all eight passes on the final netlist | `modes-1` |
| routing, up to Metal5 | no overflow, no violation, no antenna | 0 overflow, 0 violations in every route, 0 antenna nets, 0 opens | `modes-1` |
| metal fill | the kit's density rules; one fill in GDS and database | Metal1 to Metal5 of the block at 35.3% to 42.0%; 346,822 rectangles in the block's database and 490,341 in the chip's equal their GDS | `modes-1` (`make fill-match`) |
| kit DRC and LVS of `pcr_core` | no marker | 0 markers, LVS 11 of 11 | `modes-1` |
| kit DRC and LVS of `pcr_chip` | no marker | 0 markers (the block a black box, checked in its own run; the command does not count 807 markers inside the pads' black boxes, where a bond pad meets its I/O cell), LVS 25 of 25 | `modes-1` |
| power over the workload run | none set | 31.64 mW (`pcr_core`), 38.43 mW (`pcr_chip`), typical corner | `modes-1` |
| static IR drop | 3% a rail (2.0% core, 1.0% chip) | core 0.077% (VDD) and 0.072% (VSS), chip 0.640% and 0.195% | `modes-1` |
| DC electromigration of the grids | the technology LEF's limits | both levels pass; the block's worst segment at 0.21 of its limit | `modes-1` (`make em`) |
| flat timing of both levels (our own check) | no miss in any mode or corner | none with the fill's upper bound, with fill on one side and without fill | `modes-1` (`make flat-timing`, `make flat-timing-nofill`) |
| four-state reset (our own check) | no control output unknown after reset | none, with `bist_mode` low and high | `modes-1` |
| pad map | the previous pinout | 64 pads match | `modes-1` |
| sign-off | SIGNOFF PASS at every level | `pcr_core` SIGNOFF PASS with `--record` (28 checks) and `--release` (29); `pcr_chip` with `--record` (29) and `--release` (30) | `modes-1` |
| the kit's antenna rule Ant.b with the SRAMs' gates and wires, each diode or driver counted from the layer that joins it (our own check, `make antenna-strict`) | no gate at a ratio of 200 | missed on 2 nets: `u_rebinner/u_bin2/u_macro/A_ADDR[7]` 230 and `B_ADDR[5]` 227 on Metal4, measured with the check's deck on the GDS (not run here: the build folder is not on this machine) | `modes-1` |
| the kit's rule TM2.bR: 5.0 um beside a TopMetal2 line over 5.0 um wide over more than 50 um (our own check, `make tm2-wide-space`) | no space under 5.0 um | missed: 2 spaces of 3.0 um between the core rings over 2777.6 um (`pcr_chip:drc:rule/TM2.bR`) | `ring-probe-1` (the chip's grid with `modes-1`'s rings) |

Each level's metal fill is in its database as well as its GDS. The sign-off
command's extraction leaves fill out, so timing with fill stands in
`signoff/pending` as a `tool:` row, and our own flat timing stands in with
three analyses:

| flat timing (`modes-1`, `runs/release-1.7-modes-flat.txt`) | without fill | with fill (upper bound) | fill on the late side only |
|---|---|---|---|
| flip-flop setup at slow, `func` | +0.188 ns | +0.114 ns | +0.085 ns |
| slot-metric setup at slow / hold at fast | +0.042 / +0.028 ns | +0.030 / +0.030 ns | +0.018 / +0.022 ns |
| register hold at fast, `shift` | +0.032 ns | +0.029 ns | +0.016 ns |

`make ci` (the test command) passed on a clean clone of 43ba202 in 117 min
4 s, run by `.ci/run` as CI runs it (empty `HOME`), beside the block's flow
at eight threads; on an idle machine it took 69 min 6 s at 7ee5c16. It now
also runs the two new checks' bad cases. Later commits change the run record,
the README, the review table and the pictures only; the lock and design
checks of both levels pass on 7cc37a3.

## Status

Release 1.7 (`modes-1` of 59126d5) is signed off: both levels give SIGNOFF
PASS, and all the own scripts that it ran pass. It breaks two of the kit's
rules that the sign-off command does not show (Known issues). The flow at
this commit mends both; no layout of it has been finished, checked whole or
signed off (`runs/diodes-1.rst`). What is closed and what is open is listed
below.

Known issues of release 1.7 (`modes-1`):

- Antenna, `pcr_core`: the kit's rule Ant.b, counted on the GDS with the
  SRAMs' own gates and wires and each diode or driver only from the layer
  whose metal joins it, is missed on two nets:
  `u_rebinner/u_bin2/u_macro/A_ADDR[7]` (net `net27694`), 230 on Metal4, and
  `u_rebinner/u_bin2/u_macro/B_ADDR[5]` (net `net26112`), 227 on Metal4,
  against 200. `check_antennas` sees neither the SRAMs' insides nor when a
  diode joins, and the kit's antenna deck counts every diode from Metal1.
- `pcr_chip:drc:rule/TM2.bR`: 2 spaces of 3.0 um, where 5.0 um is the
  minimum beside a TopMetal2 line wider than 5.0 um over a run of more than
  50 um, between the core rings' TopMetal2 sides, centred at
  (1720.84, 334.26) and (1720.84, 1173.96). The kit's deck checks the rule
  but misses two wide lines side by side.

The mends, in the flow at this commit (`runs/diodes-1.rst`):

- A diode beside every SRAM input, every block input and every gate that a
  block input drives, placed in the global-route stage
  (`flow/pin_diodes.tcl`); and a last ECO stage that checks every SRAM
  input on the routed database with the macro's own ratio added, and gives a
  pin that reaches 190 a buffer of its own (`flow/eco_antenna.tcl`). On the
  first ECO round's database of run `diodes-1` the strict check flagged one
  pin, `u_cal0/u_table/u_macro/A_BIST_ADDR[7]`, at 219.5 on Metal3; the new
  stage found the same pin alone, and after it the strict check passes
  (`antenna-probe-1`). On the second round's database likewise (218.8, then
  a pass, `antenna-probe-2`), with `func.sdc` timing unchanged.
- The core rings' TopMetal2 sides 5.0 um apart (`flow/chip_pdn.tcl`): our
  TM2.bR check finds no space on the chip's grid (`ring-probe-1`).

The RTL was frozen at commit f6800f3 (`runs/rtl-freeze.rst`). Three changes
came after it, each with its reason and a test that failed first: clock gates
are open while their domain's reset is asserted, `STATUS` bit 10 keeps a
loss of lock (`runs/rtl-reset.rst`), and the re-binner's drain stays within
120 symbols of its limit and ends the lock with a `REC_DROP` count where it
cannot, soft resets enter the event ports' and slot-metric clocks in step
with those clocks, the slot-metric soft reset lets the record being sent
leave whole, and `TABLE_DATA` accesses are refused while the core is held in
reset (`runs/rtl-window.rst`). Release 1.6, the metal-only revision of
release 1.5, is recorded in `runs/release-1.6.rst`; its base, patch and
mask-list steps (`flow/base.mk`, `flow/patch.mk`, `flow/masks.mk`) stay in
the tree outside the build and run at commit f08a572.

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
- Our own flow of both levels to GDS, driven by `make`: ECO rounds that keep
  every untouched net's global route and repair every mode after routing, an
  electrical round, a touch-up, a window stage that trims the slot-metric
  lag line, a setup stage that also places the spare cells, the launch stage
  and the test-mode setup stage, and a block GDS filled from its own routing.
  A clean run repeats earlier stages byte for byte (`runs/release-1.5.rst`).
- Metal fill of both levels in the database as well as the GDS, held equal
  by `make fill-match`, and kept clear of the nets on near-critical paths and
  of the slot-metric port (`runs/fill-1.rst`).
- Spare cells in both levels, held by `make spares` (`doc/integration.rst`,
  section Spare cells, with the procedure for a metal-only change).
- The hand-off views and manifest are written before any sign-off record,
  so the manifest names its commit clean (59126d5 in `modes-1`).
- Sign-off budgets for every mode, corner and edge, derived from flat timing
  of the routed chip (`scripts/port_budgets`), and timing views that follow
  the flat run (`runs/route-11.rst`).
- Own checks, each seen to fail on a bad input: the floorplan, flow and scan
  checks, the scan shift simulation through all eight chains and BIST on the
  final netlist, the four-state reset check, the pad map, flat timing of both
  levels in three analyses, the fill match of both levels, DC
  electromigration of both grids, the spare cells, and the test-mode setup
  stage's own check. All pass in `modes-1`.
- Two more own checks, each seen to fail on its bad case in CI: the kit's
  antenna rule with each diode and driver counted from the layer that joins
  it, on the GDS with the SRAMs (`make antenna-strict`), and TM2.bR as its
  text reads (`make tm2-wide-space`). Both run in `make signoff`; neither
  ran on release 1.7's layout, which they postdate.
- `pcr_core` and `pcr_chip` give SIGNOFF PASS with `--record` and with
  `--release` in `modes-1`.

Open:

- The two known issues of release 1.7 stay until a layout of this flow is
  finished and signed off. Run `diodes-1` of c0a72e9 reached its second ECO
  round (0 DRC violations, setup -0.957 ns at the slot-metric outputs and
  hold +0.026 ns at fast in `func.sdc`); its later stages, the new antenna
  stage on their database, the chip and sign-off have not run. Each ECO
  round took about 55 minutes.
- Twelve of the block-input diodes stand 91 to 200 um from their pins, which
  lie under a macro's edge or a kept-free gap with no row near; the gates
  that those inputs drive have their own diodes beside them.
- `modes-1`'s build folder was made in steps in one clone, with its earlier
  stages from runs `signoff-clean-13` and `launch-1` (`runs/release-1.7.rst`).
  No single untouched `make signoff` of 59126d5 from an empty build folder
  has run; it takes about 4 h 30 min and then the sign-off runs.
- The `restart` and `idle` parts of the bench's `lockloss` run came after
  59126d5 (e8b2058). Their gatesim on `modes-1`'s final netlist passes 24 of
  24 and `make ci` passes, but no `--record` run holds them.
- `restart` does not reach the loop restart's own count of waiting records:
  on this RTL the 120-symbol lag rule ends the lock before the restart. It
  fails on release 1.6's RTL, where the restart dropped records without a
  count (`doc/verification.rst`, section Drain window).
- The block's mutant draw passes its bars with eight survivors. Four are
  weaknesses of the bench with no short test, and four fail a unit test that
  CI runs but not the bench, which is all that the draw runs. The chip's
  draw leaves four: two in the re-binner's overrun logic, which its unit test
  catches, `u_read_sync.stage2_q` never reset and `u_cal0.table_busy` stuck
  at 0 (`doc/verification.rst`, section on mutants).
- Flat timing reads the chip's own SPEF at nominal in every corner, where
  sign-off scales it; scaled by hand, no flat figure moved by more than 2 ps
  (`runs/release-1.5.rst`).
- The slot-metric window and register hold in `shift` are thin in our flat
  timing with fill on one side (the flat timing table above). The window's
  delay line varies 2.6 times between the corners, so the trim that centres
  it was chosen on this layout, and a layout change near the line can move
  it by that much (`runs/route-11.rst`).
- Spare clusters spread where the logic is packed: the widest spans
  162.6 um, and three port buffers lie over 150 um from the nearest
  cluster's centre (the spare cells row above).
- `duplicates` lists the five drain-window parts of the bench, which end with
  the same record checks (`tb/pcr_tb.sv`), and `flow/launch_route.tcl`,
  which repeats `flow/eco_route.tcl`'s extraction and timing report, since
  a shared file would change a script that every ECO stage's stamp lists.
  It also lists the free-gap loop of `flow/pin_diodes.tcl`, which repeats
  that of `spare_gaps` in `flow/spares.tcl` with other cells counted; a
  shared procedure would change both scripts while `diodes-1` was running
  from them. All stay as they are.
- The project has no fault simulation, so scan coverage is not measured.
- No zero-delay simulation can show the core soft reset's case at the pins,
  and the bench may not reach inside the design, so that case is tested by
  the clock-reset unit test and sign-off's crossing check, not by a bench run
  (`runs/rtl-window.rst`).

Tool items: `signoff/pending` holds one row, `fill-timing` (`tool:`). The
sign-off command's extraction leaves metal fill out, in every form that the
database can hold floating fill (`tests/cases/fill_extraction`), so its
timing is without fill; with sign-off 1.6d on `modes-1`'s block its SPEF is
the same with and without the fill. Our own flat timing with the fill's
bounds and with fill on one side stands in (`make flat-timing`,
`make flat-timing-nofill`).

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
| `make antenna-strict`, `make tm2-wide-space` | the kit's antenna rule on the block's GDS with each diode and driver counted from the layer that joins it, and TM2.bR on the chip's GDS, each with its bad case (`make antenna-strict-bad`, `make tm2-wide-space-bad`, which CI runs) |
| `make spares`, `make spare-picture` | the spare clusters of both final databases against their plan, with three bad layouts that must fail, and a picture of the block's spares |
| `make fill-match`, `make fill-case` | each level's database fill against its GDS fill, and the extraction case with fill held in each form |
| `make port-budgets`, `make pad-slews` | the block's sign-off budget tables and its views' input edges, measured on the routed chip in `build/` (their results are committed in `constraints/pcr_core/`) |
| `make picture`, `make route-picture`, `make chip-picture` | the placed and routed block and the chip, as PNGs |
| `tb/run.sh [RUN...]` | the testbench runs, with a summary |
| `python3 model/gen_vectors.py` | regenerates the bench runs from the model |

`build/` holds every result and can be deleted. Stages rerun when the content
of their inputs changes.
