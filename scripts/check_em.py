#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
from collections import defaultdict

# Shapes that share a node with a segment may end that far from it, in um.
SNAP = 0.01
VIA_REACH = 5.0


def fail(message):
    print(f"EM FAIL {message}")
    sys.exit(1)


def read_limits(lef):
    """Layer order, type and DCCURRENTDENSITY AVERAGE of the technology LEF."""
    layers = []
    kinds = {}
    limits = {}
    current = None
    with open(lef) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = words[1]
                layers.append(current)
            elif current and words[0] == "END" and words[1:] == [current]:
                current = None
            elif current and words[0] == "TYPE":
                kinds[current] = words[1].rstrip(";")
            elif current and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[current] = float(words[2].rstrip(";"))
    if not limits:
        fail(f"{lef} gives no DCCURRENTDENSITY")
    return layers, kinds, limits


def read_geometry(db, file):
    """Supply wires and vias of the database, dumped by check_em.tcl."""
    environment = dict(os.environ, EM_DB=db, EM_GEOMETRY=file)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_em.tcl")
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script], env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(file):
        fail(f"cannot read the grid of {db}: {result.stdout[-500:]} {result.stderr[-500:]}")
    wires = defaultdict(list)
    vias = defaultdict(list)
    pins = defaultdict(list)
    with open(file) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "wire" and len(words) == 7:
                wires[(words[1], words[2])].append(tuple(map(float, words[3:7])))
            elif words[0] == "pin" and len(words) == 7:
                pins[(words[1], words[2])].append(tuple(map(float, words[3:7])))
            elif words[0] == "via" and len(words) == 8:
                vias[(words[1], words[2])].append(tuple(map(float, words[3:7])) + (int(words[7]),))
            else:
                fail(f"{file}: unparsed line '{line.strip()}'")
    return wires, vias, pins


class Index:
    """Boxes bucketed by x, for lookups of points and segments."""

    def __init__(self, boxes, bucket=20.0):
        self.bucket = bucket
        self.cells = defaultdict(list)
        for number, box in enumerate(boxes):
            for column in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
                self.cells[column].append(number)
        self.boxes = boxes

    def nearest(self, x, y, reach):
        best = None
        for column in range(int((x - reach) // self.bucket), int((x + reach) // self.bucket) + 1):
            for number in self.cells.get(column, []):
                box = self.boxes[number]
                distance = max(box[0] - x, x - box[2], 0) + max(box[1] - y, y - box[3], 0)
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, number)
        return [] if best is None else [best[1]]

    def containing(self, x0, y0, x1, y1):
        found = []
        for number in self.cells.get(int(min(x0, x1) // self.bucket), []):
            box = self.boxes[number]
            if (box[0] - SNAP <= min(x0, x1) and max(x0, x1) <= box[2] + SNAP
                    and box[1] - SNAP <= min(y0, y1) and max(y0, y1) <= box[3] + SNAP):
                found.append(number)
        return found


def main():
    parser = argparse.ArgumentParser(description="DC electromigration of the supply grid from the drop analysis' currents")
    parser.add_argument("--db", required=True)
    parser.add_argument("--currents", required=True, help="folder with NET.current.csv in amperes")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True, help="folder for the geometry and the report")
    parser.add_argument("--name", required=True)
    parser.add_argument("--without", nargs="*", default=[], help="supply nets that the drop analysis leaves out")
    options = parser.parse_args()

    for path in (options.db, options.currents, options.lef):
        if not os.path.exists(path):
            fail(f"missing {path}")
    os.makedirs(options.out, exist_ok=True)
    layers, kinds, limits = read_limits(options.lef)
    wires, vias, pins = read_geometry(options.db, os.path.join(options.out, f"{options.name}_grid.txt"))

    nets = sorted(({net for net, _ in wires} | {net for net, _ in vias}) - set(options.without))
    files = {net: os.path.join(options.currents, f"{net}.current.csv") for net in nets}
    missing = [net for net, file in files.items() if not os.path.exists(file)]
    if not nets or missing:
        fail(f"no currents for {' '.join(missing) or 'any supply net'} in {options.currents}")

    # worst[layer] = (ratio, current_ma, size, where)
    worst = {}
    counts = defaultdict(int)
    skipped = defaultdict(int)
    pin_current = defaultdict(float)
    unmatched = []
    for net in nets:
        wire_index = {layer: Index(boxes) for (name, layer), boxes in wires.items() if name == net}
        via_index = {layer: Index(boxes) for (name, layer), boxes in vias.items() if name == net}
        pin_index = {layer: Index(boxes) for (name, layer), boxes in pins.items() if name == net}
        via_current = defaultdict(float)
        with open(files[net]) as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header is None or len(header) != 7 or header[-1] != "Current":
                fail(f"{files[net]}: unexpected header {header}")
            for row in rows:
                try:
                    lower, x0, y0, upper, x1, y1, amperes = row[0], *map(float, row[1:3]), row[3], *map(float, row[4:7])
                except (ValueError, TypeError):
                    fail(f"{files[net]}: unparsed line {row}")
                milliamperes = abs(amperes) * 1e3
                for layer in (lower, upper):
                    if layer not in kinds:
                        fail(f"{files[net]}: layer {layer} is not in {options.lef}")
                if lower == upper:
                    horizontal = abs(y0 - y1) < 1e-6
                    vertical = abs(x0 - x1) < 1e-6
                    if horizontal and vertical:
                        skipped["zero length"] += 1
                        continue
                    if not (horizontal or vertical):
                        # From a cell's or macro's pin node to the rail: inside the pin, not the grid.
                        skipped["pin joint"] += 1
                        continue
                    index = wire_index.get(lower)
                    found = index.containing(x0, y0, x1, y1) if index else []
                    if not found:
                        inside = pin_index.get(lower)
                        # The solver's nodes in a cell pin may lie a little past the pin's box.
                        if inside and (inside.containing(x0, y0, x0, y0) or inside.containing(x1, y1, x1, y1)):
                            skipped["instance pin"] += 1
                            pin_current[lower] = max(pin_current[lower], milliamperes)
                            continue
                        unmatched.append(f"{net} {lower} ({x0}, {y0}) to ({x1}, {y1})")
                        continue
                    if lower not in limits:
                        fail(f"{lower} carries supply current but has no DCCURRENTDENSITY")
                    # The longest shape along the segment is the stripe it runs in.
                    boxes = [index.boxes[number] for number in found]
                    along = (lambda box: box[2] - box[0]) if horizontal else (lambda box: box[3] - box[1])
                    box = max(boxes, key=along)
                    width = box[3] - box[1] if horizontal else box[2] - box[0]
                    ratio = milliamperes / width / limits[lower]
                    counts[lower] += 1
                    if ratio > worst.get(lower, (-1,))[0]:
                        worst[lower] = (ratio, milliamperes, width, f"{net} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
                else:
                    if lower not in layers or upper not in layers or abs(layers.index(lower) - layers.index(upper)) != 2:
                        fail(f"{files[net]}: a via from {lower} to {upper} crosses no single cut layer")
                    cut = layers[(layers.index(lower) + layers.index(upper)) // 2]
                    if cut not in limits:
                        fail(f"{cut} carries supply current but has no DCCURRENTDENSITY")
                    index = via_index.get(cut)
                    found = []
                    if index:
                        found = index.containing(x0, y0, x0, y0) or index.containing(x1, y1, x1, y1)
                    if index and not found:
                        # At a macro's pin the solver puts the lower node on the pin, up to a few um off the via.
                        found = index.nearest(x1, y1, VIA_REACH)
                    if not found:
                        unmatched.append(f"{net} {cut} at ({x0}, {y0})")
                        continue
                    # Resistors that meet in one array share its cuts.
                    via_current[(cut, found[0])] += milliamperes
        for (cut, number), milliamperes in via_current.items():
            box = vias[(net, cut)][number]
            ratio = milliamperes / box[4] / limits[cut]
            counts[cut] += 1
            if ratio > worst.get(cut, (-1,))[0]:
                worst[cut] = (ratio, milliamperes, box[4], f"{net} ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})")

    lines = [f"{'layer':<10} {'items':>7} {'limit':>6} {'worst':>8} {'current mA':>11} {'size':>8}  where"]
    for layer in layers:
        if layer not in worst:
            continue
        ratio, milliamperes, size, where = worst[layer]
        unit = "cuts" if kinds.get(layer) == "CUT" else "um"
        lines.append(f"{layer:<10} {counts[layer]:>7} {limits[layer]:>6g} {ratio:>8.4f} {milliamperes:>11.4f} "
                     f"{size:>5g} {unit:<4} {where}")
    for reason, count in sorted(skipped.items()):
        lines.append(f"not judged: {count} segments of {reason}")
    for net in options.without:
        lines.append(f"not judged: {net}, which has no currents")
    for layer, milliamperes in sorted(pin_current.items()):
        lines.append(f"not judged: instance pins on {layer}, at most {milliamperes:.4f} mA")
    failures = [f"{layer} at {worst[layer][0]:.3f} of its limit ({worst[layer][3]})"
                for layer in worst if worst[layer][0] > 1.0]
    if unmatched:
        failures.append(f"{len(unmatched)} segments on no supply shape, first {unmatched[0]}")
    verdict = f"EM FAIL {options.name}: " + "; ".join(failures) if failures else f"EM PASS {options.name}"
    lines.append(verdict)
    with open(os.path.join(options.out, f"{options.name}_em.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
