"""Result of the strict antenna run (make antenna-strict).

Reads the KLayout report of the strict copy of the kit's antenna deck and its log. Every marker is a miss:
the copy flags a gate whose cumulative metal area over gate area, counted on each layer only from the metal
joined to the gate so far and with no diode or driver that joins it later, reaches the kit's Ant.b limit of
200. A gate that is flagged on several layers is listed once, at the first layer that flags it.

Fails on any marker, and also when the report or the log is missing, the log does not show the last rule
run, the report has an item that cannot be read, or the copy was made without all three of its changes.

Usage: check_antenna_strict.py LYRDB LOG DECK [--expect-gates X,Y ...] [--name NAME]
  --expect-gates: the bad case; it passes only when the flagged gates are exactly those at these x
  coordinates (um, to 0.01 um), which checks the check itself on a layout whose answer is known.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
# The three changes that make the copy strict; each must be in the deck that ran.
DECK_CHANGES = ["put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})"]


def fail(name, message):
    print(f"ANTENNA FAIL {name}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyrdb")
    parser.add_argument("log")
    parser.add_argument("deck")
    parser.add_argument("--expect-gates", default=None)
    parser.add_argument("--name", default="layout")
    args = parser.parse_args()
    name = args.name

    try:
        deck = open(args.deck).read()
        log = open(args.log).read()
    except OSError as error:
        fail(name, str(error))
    for change in DECK_CHANGES:
        if deck.count(change) != 1:
            fail(name, f"the strict deck {args.deck} lacks the change {change!r}")
    if "Executing rule Ant.i" not in log:
        fail(name, f"the log {args.log} does not reach the last rule (Ant.i)")
    try:
        root = ET.parse(args.lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        fail(name, f"report {args.lyrdb}: {error}")
    items = root.find("items")
    if items is None:
        fail(name, f"report {args.lyrdb} has no items section")

    gates = {}
    others = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        polygon = next((value for value in values if value.startswith("polygon: (")), None)
        if polygon is None:
            fail(name, f"item {category} in {cell} has no polygon")
        points = [tuple(float(c) for c in point.split(",")) for point in polygon[len("polygon: ("):-1].split(";")]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        layer_match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not layer_match or layer_match.group(1) not in LAYERS:
            others.append((category, cell, centre))
            continue
        layer = layer_match.group(1)
        ratios = {}
        for value in values:
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if SUMS[layer] not in ratios:
            fail(name, f"item {category} at {centre} has no {SUMS[layer]} value")
        key = (cell, round(centre[0], 3), round(centre[1], 3))
        entry = (LAYERS.index(layer), layer, ratios[SUMS[layer]])
        if key not in gates or entry[0] < gates[key][0]:
            gates[key] = entry

    for (cell, x, y), (_, layer, ratio) in sorted(gates.items(), key=lambda g: -g[1][2]):
        print(f"antenna {name}: gate at ({x:.3f}, {y:.3f}) in {cell}: ratio {ratio:.1f} on {layer}, against 200")
    for category, cell, centre in others:
        print(f"antenna {name}: {category} at ({centre[0]:.3f}, {centre[1]:.3f}) in {cell}")

    if args.expect_gates is not None:
        expected = sorted(round(float(x), 2) for x in args.expect_gates.split(","))
        found = sorted(round(x, 2) for (_, x, _) in gates)
        if found != expected or others:
            fail(name, f"flagged gates at x {found} and {len(others)} other markers, not the gates at x {expected}")
        print(f"ANTENNA PASS {name}: the strict copy flags exactly the gates at x {expected}")
        return
    if gates or others:
        fail(name, f"{len(gates)} gates over the limit, {len(others)} other antenna markers")
    print(f"ANTENNA PASS {name}: no gate reaches the ratio of 200 on any layer, counting each diode and driver "
          f"from the layer that joins it")


if __name__ == "__main__":
    main()
