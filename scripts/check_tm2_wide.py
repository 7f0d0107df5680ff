"""The kit's rule TM2.bR on a GDS (make tm2-wide-space).

TM2.bR: the space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, is at
least 5.0 um. The kit's deck checks it as the separation between all TopMetal2 and its wide parts, which
misses two wide lines side by side (each line's edge lies on the wide layer as well), such as the chip's two
core rings. Here every TopMetal2 space under 5.0 um with a projection over 50.0 um is a miss when either
edge of it lies on a part wider than 5.0 um, as the rule's text says. The kit's inductor layer is not read:
the design has none.

Usage: klayout -b -r scripts/check_tm2_wide.py -rd gds=FILE -rd topcell=NAME [-rd expect=N]
  expect: the bad case; it passes only when exactly N spaces are flagged.
Prints TM2BR PASS or TM2BR FAIL, and exits non-zero on a fail, a missing cell or an empty TopMetal2.
"""
import sys

import klayout.db as db

WIDE = 5.0
SPACE = 5.0
RUN = 50.0


def finish(ok, message):
    print(f"TM2BR {'PASS' if ok else 'FAIL'} {topcell}: {message}", flush=True)
    sys.exit(0 if ok else 1)


layout = db.Layout()
layout.read(gds)
cell = layout.cell(topcell)
if cell is None:
    finish(False, f"{gds} has no cell {topcell}")
dbu = layout.dbu
metal = db.Region(cell.begin_shapes_rec(layout.layer(134, 0))).merged()
if metal.is_empty():
    finish(False, f"{gds} has no TopMetal2 (134/0) under {topcell}")
half = round(WIDE / 2 / dbu)
wide = metal.sized(-half).sized(half) & metal
spaces = metal.space_check(round(SPACE / dbu), False, db.Metrics.Euclidian, None, round(RUN / dbu) + 1, None)
misses = []
for pair in spaces.each():
    first = db.Edges([pair.first])
    second = db.Edges([pair.second])
    if first.interacting(wide).is_empty() and second.interacting(wide).is_empty():
        continue
    misses.append(pair)
print(f"tm2-wide-space {topcell}: {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDE} um, "
      f"{spaces.count()} spaces under {SPACE} um over a run of more than {RUN} um", flush=True)
for pair in misses:
    box = pair.bbox()
    print(f"tm2-wide-space {topcell}: space {pair.distance() * dbu:.2f} um over a run of "
          f"{max(pair.first.length(), pair.second.length()) * dbu:.1f} um, centred at "
          f"({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})", flush=True)
if "expect" in globals() and expect != "":
    if len(misses) != int(expect):
        finish(False, f"{len(misses)} spaces flagged, not the bad case's {expect}")
    finish(True, f"the bad case flags its {expect} spaces")
if misses:
    finish(False, f"{len(misses)} spaces under {SPACE} um beside a line wider than {WIDE} um over more than {RUN} um")
finish(True, f"no space under {SPACE} um beside a line wider than {WIDE} um over more than {RUN} um")
