# Generator of the strict antenna check's test layout (run by make antenna-strict-bad; not a layout of the
# design). Three gates of 0.13 x 0.40 um (0.052 um2), each under a Metal4 line of 30 x 0.5 um (15 um2, a
# cumulative ratio near 300 from Metal4 on, against the kit's limit of 200):
#   bare     no diffusion joins the net: over the limit in the kit's deck and in the strict copy;
#   diode    a diode of 1 um2 joins the net on Metal1, beside the gate: within both;
#   late     the same diode joins the net only through Metal5: the kit's deck counts it from Metal1 and passes
#            the gate, the strict copy counts it from Metal5 and flags Metal4.
# Usage: klayout -zz -r tests/cases/antenna_gates.py -rd out=FILE.gds
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gates")
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0),
          "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0)}
index = {name: layout.layer(*number) for name, number in LAYERS.items()}


def box(name, x0, y0, x1, y1):
    top.shapes(index[name]).insert(db.DBox(x0, y0, x1, y1))


def via(name, x, y, size=0.19):
    box(name, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def stack(x, y, last):
    # Cont to the named metal at one point, with a landing pad on each metal.
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
    for name in order[:order.index(last) + 1]:
        if name.startswith("Via"):
            via(name, x, y)
        else:
            box(name, x - 0.3, y - 0.3, x + 0.3, y + 0.3)


def gate(x0, case):
    # A transistor: Activ 1.0 x 0.40 crossed by GatPoly 0.13 wide, which runs out onto field oxide to a contact.
    box("Activ", x0, 0.0, x0 + 1.0, 0.4)
    box("GatPoly", x0 + 0.435, -0.2, x0 + 0.565, 1.2)
    box("GatPoly", x0 + 0.3, 0.9, x0 + 0.7, 1.4)
    via("Cont", x0 + 0.5, 1.15, 0.16)
    stack(x0 + 0.5, 1.15, "Metal4")
    box("Metal4", x0 + 0.25, 1.15, x0 + 30.25, 1.65)
    if case == "bare":
        return
    # The diode: Activ of 1.0 x 1.0 um without GatPoly or pSD, an n+ diffusion, contacted onto Metal1.
    box("Activ", x0 + 3.0, 3.0, x0 + 4.0, 4.0)
    via("Cont", x0 + 3.5, 3.5, 0.16)
    if case == "diode":
        stack(x0 + 3.5, 3.5, "Metal1")
        box("Metal1", x0 + 0.2, 1.0, x0 + 3.8, 1.3)
        box("Metal1", x0 + 3.2, 1.0, x0 + 3.8, 3.8)
    else:
        stack(x0 + 3.5, 3.5, "Metal5")
        stack(x0 + 10.0, 1.4, "Metal5")
        box("Metal5", x0 + 3.2, 1.1, x0 + 10.3, 3.8)


for number, case in enumerate(["bare", "diode", "late"]):
    gate(number * 50.0, case)
layout.write(out)
