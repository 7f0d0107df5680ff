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

![pcr_chip after routing, fill and seal ring](runs/clean-6-chip.png)

`pcr_chip` with `pcr_core` inside the pad ring (die 3442 x 1510.0 um, block
2720 x 790.0 um; run `signoff-clean-6`, release 1.4).

## Targets and results

One `make signoff` from a clean clone of commit 9ad0eff
(`runs/signoff-clean-6.rst`) built both levels in 4 h 15 min. It gave
SIGNOFF PASS for `pcr_core` (`signoff-core-15`, 28 checks) and for
`pcr_chip` (`signoff-chip-11`, 29 checks). Our own scripts all pass on it,
flat timing of both levels with their metal fill included. `signoff run
--release` in the same clone passed both levels. The run wrote the hand-off
views before any sign-off record, and the manifest names 9ad0eff clean. This
is release 1.4 (`runs/release-1.4.rst`).

Each level's metal fill is in its database as well as its GDS, held equal by
`make fill-match` (`runs/fill-1.rst`). The sign-off command's extraction
leaves fill out, so timing with fill stands in `signoff/pending` as a `tool:`
row, and our own flat timing stands in. That timing runs with the fill tied to
ground, the upper bound of every net's capacitance, and without it, the
lower bound. The full fill failed setup by 0.269 ns. Fill now keeps clear
of 279 critical nets, and both bounds pass:

| timing with fill, flat (`signoff-clean-6`; register setup read in `fill-1`, on the same databases) | without fill | with fill (upper bound) |
|---|---|---|
| register setup at slow, `func` | +0.145 ns | +0.076 ns |
| slot-metric setup at slow / hold at fast | +0.043 / +0.017 ns | +0.039 / +0.021 ns |
| register hold at fast, `shift` | +0.006 ns | +0.001 ns |

| target | specification | measured | run |
|---|---|---|---|
| merged event rate, both ports one word a cycle | at least 100 Mevents/s | 100.0 | `signoff-core-15` (bench) |
| BIST run, all eight macros | at most 12,000 cycles | 10,251; 10,251 on the final netlist | `signoff-core-15`, `signoff-clean-6` |
| setup at slow, 1.08 V, 125 C, 5% OCV, 300 ps | no negative slack | met in every mode; slot-metric outputs +0.110 ns (`sm_data[6]`); flat with fill, register paths +0.076 ns | `signoff-core-15`, `signoff-clean-6` (flat) |
| hold at every corner | no negative slack | met: +0.032 ns (fast), slot-metric outputs +0.044 ns; flat in `shift` at fast +0.001 ns with fill, +0.006 ns without | `signoff-core-15`, `signoff-clean-6` (flat) |
| slot-metric window at the chip's pins | 1.0 to 6.0 ns after each `sm_clk` edge | setup +0.093 ns at `sm_data[6]` (slow), hold +0.118 ns at `sm_data[0]` (fast); flat +0.039 ns of setup with fill (slow) and +0.017 ns of hold without (fast) | `signoff-chip-11`, `signoff-clean-6` (flat) |
| clock-pin slew at typical, port skew | at most 150 ps, 0.6 ns at the event ports | 144.8 ps at most; port skews met (`ev0_clk` 0.278 ns, `ev1_clk` 0.399 ns, `clk_core` in shift 0.937 ns of 1.2) | `signoff-core-15` |
| slew, capacitance, fanout | the Liberty limits | met at both levels | `signoff-core-15`, `signoff-chip-11` |
| logic cells (without buffers) | about 31,000 | 29,969 | `signoff-chip-11` |
| outline at RTL freeze, 52% starting utilization | block 2,149,500 um2, die 5,198,000 um2 at most | 2720 x 790.0 um (2,148,854 um2), die 3442 x 1510.0 um | `signoff-core-15`, `signoff-chip-11` |
| scan chains | 8, lengths within 5% | 8, 949 to 950 flops; shift simulation passes on the final netlist | `signoff-clean-6` |
| routing, Metal2 to Metal5 | no overflow, no violation, no antenna | 0 overflow, 0 violations, 0 antenna nets | `signoff-clean-6`, `signoff-core-15` |
| metal fill | the kit's density rules; one fill in GDS and database | Metal1 to Metal5 of the block at 35.3% to 41.5%; 340,827 rectangles in the block's database and 490,231 in the chip's equal their GDS | `signoff-core-15`, `signoff-clean-6` (`make fill-match`) |
| kit DRC and LVS of `pcr_core` | no marker | 0 markers, LVS 11 of 11 | `signoff-core-15` |
| kit DRC and LVS of `pcr_chip` | no marker | 0 markers (the block a black box, checked in its own run), LVS 25 of 25 | `signoff-chip-11` |
| power over the workload run | none set | 32.16 mW (`pcr_core`), 38.44 mW (`pcr_chip`) | `signoff-core-15`, `signoff-chip-11` |
| static IR drop | 3% a rail (2.0% core, 1.0% chip) | core 0.097%, chip 0.640% | `signoff-core-15`, `signoff-chip-11` |
| DC electromigration of the grids | the technology LEF's limits | both levels pass | `signoff-clean-6` (`make em`) |
| flat timing of both levels (our own check) | no miss, each level within its tolerance of the flat run | no negative slack in any mode or corner and 0 comparisons failing, with the fill's upper bound and without fill | `signoff-clean-6` (`make flat-timing`, `make flat-timing-nofill`) |
| sign-off | SIGNOFF PASS at both levels from one clean `make signoff` | both levels pass, and both pass `--release`; timing with fill open as a `tool:` row | `signoff-clean-6`, `release-1.4` |

Figures come from `signoff-clean-6`: `make signoff HANDOFF_RUN=clean-6` in a
clean clone of 9ad0eff, and `signoff run --release` of each level in that
clone. The commits after 9ad0eff change records, documents and one optional
argument of the picture script only. `make ci` (the test command) passed on
clean clones of 83ddfb8 (7 min 53 s) and 1d274b9 (8 min 43 s).

## Since release 1.4

The figures above are release 1.4's. The commits after it add spare cells
and a third flat analysis, and change the last ECO stage, so the layout at
HEAD differs from release 1.4's (`runs/spares-1.rst`):

- Spare cells in both levels for metal-only changes: 62 clusters of 13 spare
  cells and 5 tie cells in `pcr_core` (806 spares, 2.7% of the logic cells)
  and 6 in the chip's strip rows, inputs tied inactive, outputs open, off the
  scan chains and clock trees (`doc/integration.rst`, section Spare cells).
  `make spares` checks them on both final databases and fails as it must on
  a layout with a cluster taken out and one with an input left floating.
- `make flat-timing` now also times both levels flat with the fill on one side
  of each check: the extraction without fill as the early parasitics and the
  one with fill as the late. On release 1.4's layout it failed hold at fast in
  `shift` by 0.004 ns, so the last ECO stage repairs hold again in every mode
  to 0.04 ns.
- The two builds with spares (`spares-1`, `spares-2`) passed hold in all three
  flat analyses (+0.007 ns at fast with fill on one side, `spares-1`) and
  missed setup at slow with fill by 0.03 ns on `u_symbol_lock` paths through
  weak gates on long wires, which the last route had moved. `spares-1`'s
  block passed sign-off (SIGNOFF PASS, 29 checks). The setup stage now sizes
  every edge over 0.6 ns on a pin with less than 0.8 ns of slack (be87938).
  That layout is being built by one clean `make signoff`, and has no
  figures yet.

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
  after routing, an electrical round, a touch-up, a window stage that trims
  the slot-metric lag line, and a setup stage, and a block GDS filled from
  its own routing. A clean run repeats earlier stages byte for byte
  (`signoff-clean-6` against `signoff-clean-5` and `fill-1`).
- Metal fill of both levels in the database as well as the GDS, held equal
  by `make fill-match`; fill kept clear of 279 nets on near-critical paths
  and of the slot-metric port, after the full fill failed setup by 0.269 ns;
  flat timing with the fill's upper and lower bounds (`runs/fill-1.rst`).
- The hand-off views and manifest are written before any sign-off record,
  so the manifest names its commit clean (release 1.4).
- The slot-metric window at the chip's pins in both levels' sign-off and
  flat (`runs/route-11.rst`): the bytes launched on the falling edge were
  0.052 ns short at slow flat on `route-10`, and the window stage now takes
  delay out ahead of the line's early tap.
- Sign-off budgets for every mode, corner and edge, derived from flat timing
  of the routed chip (`scripts/port_budgets`), and timing views that follow
  the flat run: flat timing's 332 comparisons on `route-10` are 0.
- Own checks, each seen to fail on a bad input. In `signoff-clean-6` they all
  pass: the floorplan, flow and scan checks, the scan shift simulation
  through all eight chains and BIST (10,251 cycles) on the final netlist,
  the four-state reset check, the pad map, flat timing of both levels with
  and without fill, the fill match of both levels and DC electromigration of
  both grids.
- `pcr_core` and `pcr_chip` pass sign-off from one clean `make signoff`, and
  pass `--release` (release 1.4, `runs/release-1.4.rst`).

Open:

- `signoff/pending` holds one row, `fill-timing` (`tool:`): the sign-off
  command's extraction leaves metal fill out (`tests/cases/fill_extraction`),
  so its timing is without fill. Tried again with sign-off 1.6d, its SPEF of
  release 1.4's block was the same with and without the fill. Our flat
  timing with the fill's upper and lower bounds and with fill on one side
  stands in.
- Release 1.5: the layout at HEAD, with spares and the setup stage's sizing
  of long edges, has no full build with figures yet (above).
- The slot-metric window is thin in our flat timing: +0.039 ns of setup at
  slow with fill and +0.017 ns of hold at fast without. A delay line varies
  2.6 times between the corners, so the trim that centres it was chosen on
  this layout, and a layout change near the line can move it by that much
  (`route-9` and `route-10` differed by 0.06 ns).
- Register hold in shift at fast is +0.001 ns flat at the fill's upper bound
  and +0.006 ns without fill (`signoff-clean-6`), and -0.004 ns with fill on
  the capture clock alone; the last ECO stage's hold repair took it to
  +0.013 ns in `spares-1`.
- Spare clusters spread where the logic is packed: 12 of 62 span more than
  50 um from their centre, the widest 157 um (`spare_c01r1`). Three port
  buffers in the top row above the re-binner SRAMs are 176 um from the
  nearest cluster's centre, where no cluster can stand.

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
| `make final` | clock trees, global and detailed routing, the ECO stage, and the views for the chip (GDS, LEF, Liberty, netlist) |
| `make chip-final` | the pad ring of `pcr_chip` around the block's views, routed, with seal ring and fill in the GDS, and the chip's own LEF and Liberty views (`make chip-views`) |
| `make signoff` | both levels from the committed files to GDS, `signoff run` on each (`build/signoff/pcr_core`, `build/signoff/pcr_chip`), our own scripts and the hand-off views; several hours |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/` |
| `make flat-timing`, `make flat-timing-nofill`, `make em` | flat timing of both levels together with the metal fill tied to ground (upper bound) and with fill on the late side of each check alone (`make flat-timing-onesided`), and without fill (lower bound), and DC electromigration of both grids |
| `make spares`, `make spare-picture` | the spare clusters of both final databases against their plan, with two bad layouts that must fail, and a picture of the block's spares |
| `make fill-match`, `make fill-case` | each level's database fill against its GDS fill, and the extraction case with fill held in each form |
| `make port-budgets`, `make pad-slews` | the block's sign-off budget tables and its views' input edges, measured on the routed chip in `build/` (their results are committed in `constraints/pcr_core/`) |
| `make picture`, `make route-picture`, `make chip-picture` | the placed and routed block and the chip, as PNGs |
| `tb/run.sh [RUN...]` | the testbench runs, with a summary |
| `python3 model/gen_vectors.py` | regenerates the bench runs from the model |

`build/` holds every result and can be deleted. Stages rerun when the content
of their inputs changes.
