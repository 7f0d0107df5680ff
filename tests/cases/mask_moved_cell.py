import sys

import pya

# Run as: klayout -b -r tests/cases/mask_moved_cell.py -rd gds=IN.gds -rd out=OUT.gds
# Moves the logic cell of the top cell nearest its center one site (0.48 um) to the right and prints
# "moved CELL". Physical cells are passed over, so that the moved cell carries transistors.

SITE = 480
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

logic = [instance for instance in top.each_inst()
         if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith(PHYSICAL)
         and not instance.is_regular_array()]
if not logic:
    print(f"mask_moved_cell: {gds} places no logic cell in {top.name}", flush=True)
    sys.exit(1)
center = top.bbox().center()


def distance(instance):
    offset = instance.trans.disp - pya.Vector(center)
    return (offset.x ** 2 + offset.y ** 2, offset.x, offset.y)


moved = min(logic, key=distance)
before = moved.trans.disp
moved.transform(pya.Trans(SITE, 0))

layout.write(out)
print(f"moved {moved.cell.name} from ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um "
      f"to ({moved.trans.disp.x * layout.dbu:.3f}, {moved.trans.disp.y * layout.dbu:.3f}) um", flush=True)
