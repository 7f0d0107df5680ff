import os

import odb

db = odb.dbDatabase.create()
if odb.read_db(db, os.environ["INPUT_DB"]) is None:
    raise SystemExit(f"patch_report: cannot read {os.environ['INPUT_DB']}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def escaped(name):
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


lines = []

# USED SPARES
# Each spare's cluster, place and the farthest pin that its output drives, in Manhattan distance.
for line in open(os.environ["SPARES_USED"]):
    if line.startswith("#") or not line.strip():
        continue
    spare, instance, cell, cluster = line.split()
    inst = block.findInst(escaped(instance))
    if inst is None:
        raise SystemExit(f"patch_report: no instance {instance}")
    x, y = centre(inst)
    farthest, load = 0.0, "-"
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for sink in iterm.getNet().getITerms():
            if sink.getInst().getName() == inst.getName():
                continue
            sx, sy = centre(sink.getInst())
            if abs(sx - x) + abs(sy - y) > farthest:
                farthest = abs(sx - x) + abs(sy - y)
                load = f"{sink.getInst().getName()}/{sink.getMTerm().getName()}".replace("\\", "")
    lines.append(f"spare {spare} {instance} {cell} {cluster} at {x:.2f} {y:.2f} drives {load} at {farthest:.1f} um")

# CHANGED NETS
total = 0.0
names = [name for name in open(os.environ["CHANGED_NETS"]).read().split("\n") if name]
for name in names:
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"patch_report: no net {name}")
    wire = net.getWire()
    length = wire.getLength() / dbu if wire else 0.0
    total += length
    lines.append(f"net {name.replace(chr(92), '')} {length:.1f} um")
lines.append(f"nets {len(names)} routed {total:.1f} um")
with open(os.environ["REPORT"], "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
