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

![pcr_chip after routing, fill and seal ring](runs/route-5-layout.png)

`pcr_chip` with `pcr_core` inside the pad ring (die 3442 x 1510.0 um, block
2720 x 790.0 um; run `route-5`).

## Targets and results

The design is not signed off. Release 1.0 was made from the best routed
database (`route-5`), and both levels end in SIGNOFF FAIL at the release bars
(`runs/release-1.0.rst`). Every miss stands in `signoff/pending` with its
figure and the attempts made on it.

| target | specification | measured | run |
|---|---|---|---|
| merged event rate, both ports one word a cycle | at least 100 Mevents/s | 100.0 | `signoff-core-5` (bench) |
| BIST run, all eight macros | at most 12,000 cycles | 10,251; 10,251 on the final netlist | `signoff-core-5`, `route-5` |
| setup at slow, 1.08 V, 125 C, 5% OCV, 300 ps | no negative slack | clk_core logic met; event-port capture -0.379 ns (13 endpoints); recovery in bist -0.537 ns | `signoff-core-5` |
| hold at every corner | no negative slack | registers +0.004 ns (slow); slot-metric outputs -0.036 ns (fast) | `signoff-core-5` |
| slot-metric window at the chip's pins | 1.0 to 6.0 ns after each `sm_clk` edge | met: setup +0.369 ns (slow), hold +0.020 ns (fast) | `signoff-chip-3` |
| clock-pin slew at typical, port skew | at most 150 ps, 0.6 ns at the event ports | 288 ps at three pins; `ev1_clk` port skew 0.957 ns | `signoff-core-5` |
| slew, capacitance, fanout | the Liberty limits | 25 pins over slew (2.90 ns), 10 over capacitance (394 fF) | `signoff-core-5` |
| logic cells (without buffers) | about 31,000 | 29,968 | `signoff-core-5` |
| outline at RTL freeze, 52% starting utilization | block 2,149,500 um2, die 5,198,000 um2 at most | 2720 x 790.0 um (2,148,854 um2), die 3442 x 1510.0 um | `signoff-core-5`, `route-5` |
| scan chains | 8, lengths within 5% | 8, 949 to 950 flops, each ending on a rising edge; shift simulation passes on the final netlist | `route-5` |
| routing, Metal2 to Metal5 | no overflow, no violation, no antenna | 0 overflow, 0 violations, 0 antenna nets | `route-5`, `signoff-core-5` |
| kit DRC and LVS of `pcr_core` | no marker | 0 markers (862 rules), LVS 11 of 11 | `signoff-core-5` |
| kit DRC and LVS of `pcr_chip` | no marker | 0 markers (863 rules with density; M2Fil.h met), LVS 25 of 25 with the block clean | `signoff-chip-3` |
| bench coverage | 90% of lines and branches | 99.54% of lines, 98.54% of branches | `signoff-core-5` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | `pcr_core` 29 and 17 | `signoff-core-5` |
| power over the workload run | none set | 32.46 mW (`pcr_core`) | `signoff-core-5` |
| static IR drop | 3% a rail (2.0% core, 1.0% chip) | core 0.043%, chip 0.640% | `signoff-core-5`, `signoff-chip-3` |
| DC electromigration of the grids | the technology LEF's limits | both levels pass | `route-5` (`make em`) |
| sign-off | SIGNOFF PASS at both levels | `pcr_core` FAIL (clocks; slack and electrical open; antenna failed only on a pending row that covers nothing, since removed); `pcr_chip` FAIL (slack, electrical and levels open; drc and record failed only on pending rows that cover nothing, since removed) | `signoff-core-5`, `signoff-chip-3` |

Figures come from `make signoff` in a clean clone at commit 131d76a (run
`route-5`). The block's final stage ran again at cd38d86 for its fillers and
the chip's GDS at d210e1f, and the sign-off runs `signoff-core-5` and
`signoff-chip-3` and the release runs were started by hand on that database
(`runs/release-1.0.rst` lists each step and the commit it ran at). `make ci`
(the test command) passed on a clean clone of commit a14036a in
5 min 54 s; the commits after it change documents only.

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
  views of both levels and a manifest.
- Own checks, each seen to fail on a bad input. On `route-5` these pass: the
  floorplan, flow and scan checks, the scan shift simulation through all eight
  chains and BIST (10,251 cycles) on the final netlist, the four-state reset
  check, the pad map and DC electromigration of both grids.

Open (each in `signoff/pending`):

- Setup at the event ports and the core's clocks (`pcr_core:slack`,
  `pcr_core:clocks`). The port logic stands on both sides of its table macro,
  and the event clocks run long wires from their pins to their clock muxes,
  so the capture registers' clocks arrive late (`ev1_clk` port skew
  0.957 ns). Hold repair then delays the inputs and their setup misses by up
  to 0.379 ns. Three ECO attempts brought the core's setup from -1.385 ns to
  -0.379 ns (`route-4`, `route-5`); the cause lies in placement.
- Recovery in bist at the slot-metric launch registers (-0.537 ns), and the
  slot-metric output hold in the core's own run (-0.036 ns at fast), which
  the chip's pins meet.
- Electrical: 25 slew and 10 capacitance misses on nets routed around the
  table macros, the worst a port-1 FIFO entry's gated clock.
- At the chip: the same event-port setup (-0.107 ns at `ev0_data[4]`), the
  `clk_core` input pad driving 515.5 fF against 511.9 fF, and `levels`, which
  needs the core's PASS.
- Flat timing: the event ports differ by up to 0.34 ns between the flat run
  and a level alone, and the slot-metric outputs miss setup by 3.458 ns in
  shift and capture through the output pads.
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
