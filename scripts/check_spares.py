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
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
TIE_LOADS = 8
CLUSTERS = {
    "pcr_core": [f"spare_c{column:02d}r{row}" for row in range(4) for column in range(14)]
    + ["spare_c04r3b", "spare_c11r2b", "spare_c03r2b", "spare_c01r1b", "spare_c06r1b", "spare_c07r3b"],
    "pcr_chip": [f"spare_c{column}r{row}" for row in range(2) for column in range(3)],
}
REACH = 150.0
PORT_REACH = 180.0
PLACE_REACH = 200.0  # flow/spares.tcl places a cluster's cells within 200 um of its point
GRID = 100.0
LIST_HEADER = ["spare", "instance", "cell", "cluster"]
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")
SIGNAL_PADS = ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT")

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


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def plain(name):
    return name.replace("\\", "")


# USED SPARES
# An empty SPARES_USED counts as unset: without a list every spare must still be tied and open, so a
# missing list can only add findings. The list may give an instance without the database's escapes
# (u_spi_regs/lock_lost_q for u_spi_regs\/lock_lost_q), so names are compared without backslashes.
used = {}
list_path = os.environ.get("SPARES_USED", "")
if list_path:
    if not os.path.isfile(list_path):
        print(f"SPARES FAIL no list of used spares {list_path}")
        sys.exit(1)
    with open(list_path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields == LIST_HEADER:
                continue
            parts = fields[0].split("_")
            if len(fields) != 4 or len(parts) != 4 or parts[0] != "spare" or not parts[3].isdigit():
                fail(f"{list_path} line {number}: cannot parse '{line.strip()}'")
                continue
            spare, instance, cell, cluster = fields
            kind = parts[2]
            if spare in used:
                fail(f"{spare}: listed twice")
                continue
            if kind not in MIX or int(parts[3]) >= MIX[kind][1] or f"spare_{parts[1]}" not in CLUSTERS[design]:
                fail(f"{spare}: listed, but no such spare in the plan")
                continue
            if cluster != f"spare_{parts[1]}":
                fail(f"{spare}: listed in cluster {cluster}")
            if cell != MIX[kind][0]:
                fail(f"{spare}: listed as {cell} where the plan has {MIX[kind][0]}")
            used[spare] = {"instance": instance, "cell": cell, "cluster": f"spare_{parts[1]}", "kind": kind}
    print(f"used spares: {len(used)} listed in {list_path}")

by_instance = {}
for spare, entry in sorted(used.items()):
    instance = plain(entry["instance"])
    if instance in by_instance:
        fail(f"{spare}: instance {instance} listed for {by_instance[instance]} too")
        continue
    by_instance[instance] = spare


def listed(inst):
    return plain(inst.getName()) in by_instance


# CLUSTERS AND MIX
clusters = {}
logic = []
for inst in block.getInsts():
    name = inst.getName()
    if listed(inst):
        entry = used[by_instance[plain(name)]]
        entry["inst"] = inst
        clusters.setdefault(entry["cluster"], []).append(inst)
        continue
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

for spare, entry in sorted(used.items()):
    instance = entry["instance"]
    if "inst" not in entry:
        fail(f"{spare}: no instance {instance}")
        continue
    if entry["inst"].getMaster().getName() != entry["cell"]:
        fail(f"{spare}: {instance} is {entry['inst'].getMaster().getName()}, listed as {entry['cell']}")
    if instance != spare and block.findInst(spare) is not None:
        fail(f"{spare}: renamed to {instance}, but {spare} is still there")

expected = CLUSTERS[design]
for cluster in sorted(set(expected) - set(clusters)):
    fail(f"{cluster}: cluster missing")
for cluster in sorted(set(clusters) - set(expected)):
    fail(f"{cluster}: cluster not in the plan")

spare_count = 0
tie_count = 0
unused = {kind: [] for kind in MIX}
for cluster, cells in sorted(clusters.items()):
    found = {}
    for inst in cells:
        if listed(inst):
            continue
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
        unused[kind].append(inst)
        spare_count += 1
    for kind, (master, count) in MIX.items():
        taken = sum(1 for entry in used.values() if entry["cluster"] == cluster and entry["kind"] == kind)
        if found.get(kind, 0) != count - taken:
            fail(f"{cluster}: {found.get(kind, 0)} unused {kind} where the plan less {taken} used has {count - taken}")

# TIES, OPEN OUTPUTS, SCAN AND CLOCK
for cluster, cells in sorted(clusters.items()):
    members = {inst.getName() for inst in cells}
    for inst in cells:
        name = inst.getName()
        if listed(inst):
            continue
        kind = name.split("_")[2]
        if inst.getPlacementStatus() not in ("PLACED", "LOCKED", "FIRM"):
            fail(f"{name}: not placed ({inst.getPlacementStatus()})")
        if not inst.isDoNotTouch():
            fail(f"{name}: not kept from the flow's repairs (dont_touch unset)")
        signs = []
        for iterm in signal_pins(inst):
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
                    others = [load for load in loads if load.getInst().getName() not in members]
                    if others or net.getBTerms():
                        fail(f"{name}: tie net {net.getName()} reaches outside its cluster")
                elif net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                    fail(f"{name}/{pin}: output drives {net.getName()}")
                    signs.append(f"{pin} drives {net.getName()}")
                continue
            if net is None:
                fail(f"{name}/{pin}: input floating")
                continue
            source = driver(net)
            level = "tiehi" if pin == "RESET_B" else "tielo"
            if source is None or not source.getInst().getName().startswith(f"{cluster}_{level}_"):
                fail(f"{name}/{pin}: on {net.getName()}, not tied from its cluster's {level}")
            if source is not None and source.getInst().getMaster().getName() not in TIE_MASTERS:
                signs.append(f"{pin} from {pin_name(source)}")
            if net.getSigType() == "CLOCK":
                fail(f"{name}/{pin}: on clock net {net.getName()}")
            if pin == "SCD" and any(load.getInst().getName() not in members for load in net.getITerms()):
                fail(f"{name}/SCD: on a net shared with other cells")
        if signs and kind not in TIES:
            fail(f"{name}: used but not listed ({', '.join(signs)})")

# USED SPARE CONNECTIONS
# A used spare's input may stay on its tie where the change needs no other value, so its inputs are
# reported rather than judged. It must drive at least one load, and must not have moved.
for spare, entry in sorted(used.items()):
    inst = entry.get("inst")
    if inst is None:
        continue
    instance = entry["instance"]
    if inst.getPlacementStatus() not in ("PLACED", "LOCKED", "FIRM"):
        fail(f"{spare}: {instance} not placed ({inst.getPlacementStatus()})")
    others = [center(cell) for cell in clusters.get(entry["cluster"], []) if not listed(cell)]
    if others:
        middle = (sum(p[0] for p in others) / len(others), sum(p[1] for p in others) / len(others))
        x, y = center(inst)
        distance = math.hypot(x - middle[0], y - middle[1])
        if distance > PLACE_REACH:
            fail(f"{spare}: {instance} {distance:.0f} um from its cluster's centre, over {PLACE_REACH:.0f}")
    inputs = []
    outputs = []
    loads_total = 0
    for iterm in signal_pins(inst):
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.isOutputSignal():
            loads = [pin_name(load) for load in net.getITerms() if pin_name(load) != pin_name(iterm)] if net else []
            loads += [f"port {port.getName()}" for port in net.getBTerms()] if net else []
            loads_total += len(loads)
            shown = ", ".join(loads[:3]) + (f" and {len(loads) - 3} more" if len(loads) > 3 else "")
            outputs.append(f"{pin} to {shown}" if loads else f"{pin} open")
            continue
        if net is None:
            fail(f"{spare}: {instance}/{pin} input floating")
            inputs.append(f"{pin} floating")
            continue
        source = driver(net)
        if source is None:
            inputs.append(f"{pin} on {net.getName()} with no single driver")
        elif source.getInst().getMaster().getName() in TIE_MASTERS:
            inputs.append(f"{pin} from tie {source.getInst().getName()}")
        else:
            inputs.append(f"{pin} from {pin_name(source)}")
    print(f"used {spare} as {instance}: {', '.join(inputs)}; {', '.join(outputs)}")
    if loads_total == 0:
        fail(f"{spare}: {instance} drives nothing")

# COVERAGE
# A cluster's centre counts its used cells too, since a metal-only change leaves every cell in place.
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


# DISTANCE TO AN UNUSED SPARE OF EACH KIND
# A cluster's cells spread up to 157 um from its centre, so each kind is measured to its own cells. The
# spares go into buckets of GRID um, searched ring by ring around each logic cell. The search stops once
# the rings left lie farther than the nearest spare found, or once a spare lies nearer than the farthest
# distance so far, since that cell can no longer be the farthest. The signal pads count as logic here,
# since the chip's spares carry a fix between the pads and the block.
def nearest(buckets, x, y, enough):
    column = math.floor(x / GRID)
    row = math.floor(y / GRID)
    best = math.inf
    ring = 0
    while True:
        for index_x in range(column - ring, column + ring + 1):
            edge = abs(index_x - column) == ring
            for index_y in range(row - ring, row + ring + 1) if edge else (row - ring, row + ring):
                for spare_x, spare_y in buckets.get((index_x, index_y), ()):
                    best = min(best, math.hypot(spare_x - x, spare_y - y))
        if best <= ring * GRID or best <= enough:
            return best
        ring += 1


logic_points = [(inst.getName(), center(inst)) for inst in logic
                if inst.getMaster().getType().startswith("CORE") or inst.getMaster().getType() in SIGNAL_PADS]
if not logic_points:
    fail("no logic cells to measure the distance to each kind of spare")
print(f"distance to each kind of spare from {len(logic_points)} logic and signal pad cells")
for kind, (master, count) in MIX.items():
    if not logic_points:
        break
    if not unused[kind]:
        print(f"farthest from an unused {kind}: none left")
        continue
    buckets = {}
    for inst in unused[kind]:
        x, y = center(inst)
        buckets.setdefault((math.floor(x / GRID), math.floor(y / GRID)), []).append((x, y))
    farthest = (0.0, "")
    for name, (x, y) in logic_points:
        distance = nearest(buckets, x, y, farthest[0])
        if distance > farthest[0]:
            farthest = (distance, name)
    print(f"farthest from an unused {kind}: {farthest[0]:.1f} um ({farthest[1]}), "
          f"{len(unused[kind])} unused {master}")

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
            elif listed(inst):
                kind = "logic"
            elif inst.getName().startswith("spare_"):
                kind = "tie" if inst.getName().split("_")[2] in TIES else "spare"
            else:
                kind = "logic"
            stream.write(f"{kind} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")

print(f"clusters {len(clusters)}, spare cells {spare_count} unused and {len(used)} used, "
      f"tie cells {tie_count}, logic cells {len(logic)}")
if failures:
    print(f"check_spares: FAIL, {len(failures)} findings")
    sys.exit(1)
print(f"check_spares: PASS {design}")
sys.exit(0)
