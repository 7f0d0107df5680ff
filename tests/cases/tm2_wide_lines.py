# Generator of the TopMetal2 check's test layout (run by make tm2-wide-space-bad; not a layout of the design).
# Pairs of TopMetal2 lines, 100 um long unless said otherwise, against the kit's rule TM2.bR (5.0 um beside a
# line wider than 5.0 um over a run of more than 50 um):
#   x = 0     two lines 8 um wide and 3.0 um apart, like the chip's two core rings: a miss;
#   x = 200   a line 4 um wide 3.0 um from a line 8 um wide: a miss;
#   x = 400   two lines 8 um wide and 5.0 um apart: within the rule;
#   x = 600   two lines 8 um wide and 3.0 um apart over 40 um only: within the rule;
#   x = 800   two lines 4 um wide and 3.0 um apart: within the rule, neither being wide.
# The minimum space TM2.b (2.0 um) passes them all. The check must flag exactly the first two.
# Usage: klayout -zz -r tests/cases/tm2_wide_lines.py -rd out=FILE.gds
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_wide_lines")
topmetal2 = layout.layer(134, 0)
for x, width_1, width_2, space, length in ((0.0, 8.0, 8.0, 3.0, 100.0), (200.0, 4.0, 8.0, 3.0, 100.0),
                                           (400.0, 8.0, 8.0, 5.0, 100.0), (600.0, 8.0, 8.0, 3.0, 40.0),
                                           (800.0, 4.0, 4.0, 3.0, 100.0)):
    top.shapes(topmetal2).insert(db.DBox(x, 0.0, x + length, width_1))
    top.shapes(topmetal2).insert(db.DBox(x, width_1 + space, x + length, width_1 + space + width_2))
layout.write(out)
