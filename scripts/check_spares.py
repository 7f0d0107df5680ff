import math
import os
import sys

import odb

# PLAN
MIX = {
    "inv": ("sg13g2_inv_2", 2),
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2": ("sg13g2_nor2_1", 2),
    "mux2": ("sg13g2_mux2_1", 1),
    "ao21": ("sg13g2_a21o_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "buf2": ("sg13g2_buf_2", 1),
    "buf8": ("sg13g2_buf_8", 1),
    "dfrbp": ("sg13g2_dfrbp_1", 1),
    "sdfrbp": ("sg13g2_sdfrbp_1", 1),
}
TIES = {"tielo": ("sg13g2_tielo", "L_LO"), "tiehi": ("sg13g2_tiehi", "L_HI")}
TIE_LOADS = 8
CLUSTERS = {
    "pcr_core": [f"spare_c{column:02d}r{row}" for row in range(4) for column in range(14)]
    + ["spare_c04r3b", "spare_c11r2b", "spare_c03r2b", "spare_c01r1b", "spare_c06r1b", "spare_c07r3b"],
    "pcr_chip": [f"spare_c{column}r{row}" for row in range(2) for column in range(3)],
}
REACH = 150.0
PORT_REACH = 180.0
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")

failures = []


def fail(message):
    failures.append(message)
    print(f"SPARES FAIL {message}")


design = os.environ["DESIGN"]
if design not in CLUSTERS:
    print(f"SPARES FAIL unknown design {design}")
    sys.exit(1)
if not os.path.isfile(os.environ["ODB"]):
    print(f"SPARES FAIL no database {os.environ['ODB']}")
    sys.exit(1)
db = odb.dbDatabase.create()
if odb.read_db(db, os.environ["ODB"]) is None:
    print(f"SPARES FAIL cannot read {os.environ['ODB']}")
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


# CLUSTERS AND MIX
clusters = {}
logic = []
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_"):
        parts = name.split("_")
        if len(parts) != 4:
            fail(f"{name}: name is not spare_<cluster>_<kind>_<index>")
            continue
        clusters.setdefault(f"spare_{parts[1]}", []).append(inst)
        continue
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(PHYSICAL) or inst.getName().startswith("u_core"):
        continue
    logic.append(inst)

expected = CLUSTERS[design]
for cluster in sorted(set(expected) - set(clusters)):
    fail(f"{cluster}: cluster missing")
for cluster in sorted(set(clusters) - set(expected)):
    fail(f"{cluster}: cluster not in the plan")

spare_count = 0
tie_count = 0
for cluster, cells in sorted(clusters.items()):
    found = {}
    for inst in cells:
        kind = inst.getName().split("_")[2]
        master = inst.getMaster().getName()
        if kind in TIES:
            if master != TIES[kind][0]:
                fail(f"{inst.getName()}: {master} is no {TIES[kind][0]}")
            tie_count += 1
            continue
        if kind not in MIX:
            fail(f"{inst.getName()}: kind {kind} not in the mix")
            continue
        if master != MIX[kind][0]:
            fail(f"{inst.getName()}: {master} where the plan has {MIX[kind][0]}")
        found[kind] = found.get(kind, 0) + 1
        spare_count += 1
    for kind, (master, count) in MIX.items():
        if found.get(kind, 0) != count:
            fail(f"{cluster}: {found.get(kind, 0)} {kind} where the plan has {count}")

# TIES, OPEN OUTPUTS, SCAN AND CLOCK
for cluster, cells in sorted(clusters.items()):
    for inst in cells:
        name = inst.getName()
        kind = name.split("_")[2]
        if inst.getPlacementStatus() not in ("PLACED", "LOCKED", "FIRM"):
            fail(f"{name}: not placed ({inst.getPlacementStatus()})")
        if not inst.isDoNotTouch():
            fail(f"{name}: not kept from the flow's repairs (dont_touch unset)")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.isOutputSignal():
                if kind in TIES:
                    if net is None:
                        fail(f"{name}/{pin}: tie drives nothing")
                        continue
                    loads = [load for load in net.getITerms() if load.isInputSignal()]
                    if len(loads) > TIE_LOADS:
                        fail(f"{name}: {len(loads)} loads, over {TIE_LOADS}")
                    others = [load for load in loads if not load.getInst().getName().startswith(cluster + "_")]
                    if others or net.getBTerms():
                        fail(f"{name}: tie net {net.getName()} reaches outside its cluster")
                elif net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                    fail(f"{name}/{pin}: output drives {net.getName()}")
                continue
            if net is None:
                fail(f"{name}/{pin}: input floating")
                continue
            source = driver(net)
            level = "tiehi" if pin == "RESET_B" else "tielo"
            if source is None or not source.getInst().getName().startswith(f"{cluster}_{level}_"):
                fail(f"{name}/{pin}: on {net.getName()}, not tied from its cluster's {level}")
            if net.getSigType() == "CLOCK":
                fail(f"{name}/{pin}: on clock net {net.getName()}")
            if pin == "SCD" and any(not load.getInst().getName().startswith("spare_") for load in net.getITerms()):
                fail(f"{name}/SCD: on a net shared with other cells")

# COVERAGE
if design == "pcr_core":
    centers = {}
    spread = 0.0
    for cluster, cells in clusters.items():
        points = [center(inst) for inst in cells]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        centers[cluster] = middle
        spread = max(spread, max(math.hypot(p[0] - middle[0], p[1] - middle[1]) for p in points))
    if not centers or not logic:
        fail("no clusters or no logic cells to measure coverage")
    else:
        farthest = (0.0, "")
        over = 0
        for inst in logic:
            x, y = center(inst)
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centers.values())
            limit = PORT_REACH if inst.getName().startswith("port_buffer_") else REACH
            if distance > REACH:
                over += 1
            if distance > limit:
                fail(f"{inst.getName()}: {distance:.0f} um from the nearest cluster, over {limit:.0f}")
            if distance > farthest[0]:
                farthest = (distance, inst.getName())
        print(f"coverage: {len(logic)} logic cells, farthest {farthest[0]:.1f} um ({farthest[1]}), "
              f"{over} over {REACH:.0f} um (port buffers may reach {PORT_REACH:.0f}), widest cluster {spread:.1f} um")

# PICTURE BOXES
if os.environ.get("BOXES"):
    with open(os.environ["BOXES"], "w") as stream:
        die = block.getDieArea()
        stream.write(f"outline {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getName().startswith(PHYSICAL):
                continue
            box = inst.getBBox()
            if master.isBlock():
                kind = "macro"
            elif inst.getName().startswith("spare_"):
                kind = "tie" if inst.getName().split("_")[2] in TIES else "spare"
            else:
                kind = "logic"
            stream.write(f"{kind} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")

print(f"clusters {len(clusters)}, spare cells {spare_count}, tie cells {tie_count}, logic cells {len(logic)}")
if failures:
    print(f"check_spares: FAIL, {len(failures)} findings")
    sys.exit(1)
print(f"check_spares: PASS {design}")
sys.exit(0)
