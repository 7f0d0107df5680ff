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

![pcr_chip after routing, fill and seal ring](runs/route-7-chip.png)

`pcr_chip` with `pcr_core` inside the pad ring (die 3442 x 1510.0 um, block
2720 x 790.0 um; run `route-7`).

## Targets and results

The design is not signed off. On the latest routed database (`route-7`) the
core's sign-off ends SIGNOFF OPEN with slack, clocks and electrical open, and
the chip's ends SIGNOFF FAIL on the kit's DRC (512 off-grid pin markers inside
the block, not yet read) and on LVS of a block GDS that had been written again
(25 of 25 once restored), with slack and levels open (`runs/signoff-core-7.rst`,
`runs/signoff-chip-5.rst`). Every register path of the core meets setup and
hold at every corner and mode; the misses left are the slot-metric bytes'
setup at slow, three clock pins and ten electrical pins. Every miss stands in
`signoff/pending` with its figure and the attempts made on it. Release 1.0
was made earlier from `route-5` (`runs/release-1.0.rst`).

| target | specification | measured | run |
|---|---|---|---|
| merged event rate, both ports one word a cycle | at least 100 Mevents/s | 100.0 | `signoff-core-7` (bench) |
| BIST run, all eight macros | at most 12,000 cycles | 10,251; 10,251 on the final netlist | `signoff-core-7`, `route-7` |
| setup at slow, 1.08 V, 125 C, 5% OCV, 300 ps | no negative slack | register paths and recovery met; slot-metric outputs -0.069 ns (`sm_data[6]`, 5 of 15) | `signoff-core-7` |
| hold at every corner | no negative slack | met: +0.046 ns (fast), slot-metric outputs +0.101 ns | `signoff-core-7` |
| slot-metric window at the chip's pins | 1.0 to 6.0 ns after each `sm_clk` edge | setup -0.184 ns at `sm_data[6]` (slow, 8 of 14); hold met | `signoff-chip-5` |
| clock-pin slew at typical, port skew | at most 150 ps, 0.6 ns at the event ports | 156.6 ps at 3 pins; port skews met (`ev0_clk` 0.555 ns, `ev1_clk` 0.321 ns, `clk_core` in shift 0.910 ns of 1.2) | `signoff-core-7` |
| slew, capacitance, fanout | the Liberty limits | 9 pins over slew (2.76 ns against 2.51), 1 over capacitance (303 fF against 300) | `signoff-core-7` |
| logic cells (without buffers) | about 31,000 | 29,968 | `signoff-core-7` |
| outline at RTL freeze, 52% starting utilization | block 2,149,500 um2, die 5,198,000 um2 at most | 2720 x 790.0 um (2,148,854 um2), die 3442 x 1510.0 um | `signoff-core-7`, `route-7` |
| scan chains | 8, lengths within 5% | 8, 949 to 950 flops; shift simulation passes on the final netlist | `route-7` |
| routing, Metal2 to Metal5 | no overflow, no violation, no antenna | 0 overflow, 0 violations, 0 antenna nets | `route-7`, `signoff-core-7` |
| kit DRC and LVS of `pcr_core` | no marker | 0 markers, LVS 11 of 11 | `signoff-core-7` |
| kit DRC and LVS of `pcr_chip` | no marker | 512 markers of one rule (`metal1_pin_Offgrid`) inside the two table macros, cause not read; LVS 25 of 25 with the block clean | `signoff-chip-5` |
| power over the workload run | none set | 32.12 mW (`pcr_core`) | `signoff-core-7` |
| static IR drop | 3% a rail (2.0% core, 1.0% chip) | core 0.095%, chip 0.640% | `signoff-core-7`, `signoff-chip-5` |
| DC electromigration of the grids | the technology LEF's limits | both levels pass | `route-7` (`make em`) |
| sign-off | SIGNOFF PASS at both levels | `pcr_core` OPEN (slack, clocks, electrical); `pcr_chip` FAIL (drc; lvs on a rewritten block GDS, 25 of 25 once restored); slack and levels open | `signoff-core-7`, `signoff-chip-5` |

Figures come from `make final` at commit 1337530 (run `route-7`, on the
synthesis, floorplan and grid of `route-6`, whose inputs had not changed),
then `make chip-final`, `make signoff-core`, `make signoff-chip` and
`make signoff-own` on that database (`runs/route-7.rst`). The commits after
1337530 change our flat-timing script's log output and documents. `make ci`
(the test command) passed on clean clones of commits 453bc5c (9 min 40 s),
c20ee45 (9 min 29 s) and 60ed566 (7 min 16 s).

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
  clean clone; `route-6` and `route-7` ran the same stages one by one, and
  `make handoff` on them).
- Own checks, each seen to fail on a bad input. On `route-7` these pass: the
  floorplan, flow and scan checks, the scan shift simulation through all eight
  chains and BIST (10,251 cycles) on the final netlist, the four-state reset
  check, the pad map and DC electromigration of both grids. Flat timing
  fails (below).
- Register timing of the core: every register path meets setup and hold in
  every mode and corner (`signoff-core-7`). The flow reads each corner's
  extraction as sign-off does (capacitance 1.12 and 0.88 of nominal), and its
  last driver round buffers slow gates on near-critical paths.

Open (each in `signoff/pending`):

- Slot-metric output setup at slow: -0.069 ns in the core, -0.184 ns at the
  chip's pins, -0.275 ns flat (`sm_data[6]`), the bytes launched on the
  falling edge, whose window the lag line and the bytes' gates fill to
  within about 0.1 ns before routing.
- Clocks: 156.6 ps of clock-pin slew at typical (150) at three registers of
  one port-0 FIFO entry, behind a tree leaf whose loads span 400 um.
- Electrical: 9 slew misses on two nets (2.76 ns against 2.507) and one
  register at 303.2 fF against 300, nets that the last ECO round changed
  after its driver round. One more driver round without repair was tried
  and withdrawn: it broke hold by 0.037 ns.
- At the chip: the slot-metric setup above, `levels`, which needs the
  core's PASS, and 512 `metal1_pin_Offgrid` markers of the kit's DRC inside
  the two calibration-table macros, reported in the chip's top cell
  (`signoff-chip-4` had none; cause not read).
- Flat timing: 333 port comparisons read worse flat than a level alone (the
  event ports by 0.05 to 0.10 ns at slow), the slot-metric setup above,
  -0.019 ns of slot-metric hold at fast, and in bist -0.970 ns from a lockup
  latch to the next chain flop's scan input, which opens on `clk_core`'s
  falling edge that the input pad passes 1.07 ns late; that path carries
  data only in shift, where it meets.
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
