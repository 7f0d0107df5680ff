import sys
from collections import defaultdict

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
UNITS = {"PF": 1.0, "FF": 1e-3}


def fail(message):
    print(f"SPEF CAP FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def records(path):
    """Yields (net key, kind, fields) for each line inside a *D_NET, after the header and name map."""
    section = "header"
    net = None
    part = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*D_NET":
                if net is not None:
                    fail(f"{path}:{number}: *D_NET inside the *D_NET of {net}")
                if len(fields) != 3:
                    fail(f"{path}:{number}: unparsed line '{line.strip()}'")
                net = fields[1]
                part = None
                section = "net"
                yield net, "net", fields
                continue
            if section == "net":
                if keyword in ("*CONN", "*CAP", "*RES"):
                    part = keyword
                elif keyword == "*END":
                    yield net, "end", fields
                    net = None
                    section = "between"
                elif part == "*CONN" and keyword in ("*I", "*P") and len(fields) >= 3:
                    yield net, "pin", fields
                elif part == "*CAP" and len(fields) == 3:
                    yield net, "ground", fields
                elif part == "*CAP" and len(fields) == 4:
                    yield net, "coupling", fields
                elif part == "*RES" and len(fields) == 4:
                    pass
                else:
                    fail(f"{path}:{number}: unparsed line '{line.strip()}'")
                continue
            if section == "between":
                fail(f"{path}:{number}: unparsed line '{line.strip()}' between nets")
            if keyword in HEADER:
                section = "header"
                yield None, "header", fields
            elif keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
            elif section == "*NAME_MAP" and len(fields) == 2 and keyword.startswith("*"):
                yield None, "map", fields
            elif section == "*PORTS" and len(fields) >= 2:
                pass
            else:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    if net is not None:
        fail(f"{path}: the *D_NET of {net} has no *END")


def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: capacitance '{text}' is no number")


def net_caps(path, wanted):
    names = {}
    scale = None
    keys = {}
    nodes = defaultdict(set)

    # NETS AND THEIR PINS
    for net, kind, fields in records(path):
        if kind == "header" and fields[0] == "*C_UNIT":
            if len(fields) != 3 or fields[2].upper() not in UNITS:
                fail(f"{path}: unparsed *C_UNIT line '{' '.join(fields)}'")
            scale = number(fields[1], path) * UNITS[fields[2].upper()]
        elif kind == "map":
            names[fields[0]] = fields[1]
        elif kind == "net":
            name = plain(names.get(net, net))
            if name in wanted:
                keys[net] = name
        elif kind == "pin" and net in keys:
            nodes[keys[net]].add(resolve(names, fields[1]))
    if scale is None:
        fail(f"{path} has no *C_UNIT line")
    missing = [name for name in wanted if name not in keys.values()]
    if missing:
        fail(f"{path} has no *D_NET for {' '.join(missing)}")
    owner = {}
    for key, name in keys.items():
        owner[name] = (plain(names.get(key, key)), nodes[name])

    def owned(name, node):
        own_name, pins = owner[name]
        return node in pins or node.rpartition(":")[0] == own_name

    # CAPACITANCES
    ground = defaultdict(float)
    own = defaultdict(lambda: defaultdict(list))
    other = defaultdict(lambda: defaultdict(list))
    for net, kind, fields in records(path):
        if kind == "ground" and net in keys:
            ground[keys[net]] += number(fields[2], path)
        elif kind == "coupling":
            first = resolve(names, fields[1])
            second = resolve(names, fields[2])
            value = number(fields[3], path)
            for name in wanted:
                if not (owned(name, first) or owned(name, second)):
                    continue
                listing = own if keys.get(net) == name else other
                listing[name][frozenset((first, second))].append(value)

    results = []
    for name in wanted:
        coupling = 0.0
        other_only = 0.0
        other_only_count = 0
        pairs = set(own[name]) | set(other[name])
        for pair in pairs:
            mine = sorted(own[name].get(pair, []))
            theirs = sorted(other[name].get(pair, []))
            if mine and theirs:
                if len(mine) != len(theirs) or any(abs(a - b) > 1e-9 * max(abs(a), abs(b), 1e-30) for a, b in zip(mine, theirs)):
                    fail(f"{path}: coupling {' '.join(sorted(pair))} of {name} is listed as {mine} under it and {theirs} under the other net")
                coupling += sum(mine)
            elif mine:
                coupling += sum(mine)
            else:
                coupling += sum(theirs)
                other_only += sum(theirs)
                other_only_count += len(theirs)
        listed_elsewhere = sum(len(values) for values in other[name].values())
        results.append((name, scale * (ground[name] + coupling), scale * ground[name], scale * (coupling - other_only),
                        scale * other_only, listed_elsewhere, other_only_count))
    return results


def resolve(names, node):
    head, colon, tail = node.partition(":")
    return plain(names.get(head, head)) + colon + tail


def main():
    if len(sys.argv) < 3:
        fail("usage: spef_net_cap.py FILE NET...")
    path = sys.argv[1]
    wanted = [plain(name) for name in sys.argv[2:]]
    for name, total, ground, coupling, other_only, listed_elsewhere, other_only_count in net_caps(path, wanted):
        print(f"net {name} total {total:.9g} ground {ground:.9g} coupling {coupling:.9g} "
              f"coupling_elsewhere_only {other_only:.9g} listed_elsewhere {listed_elsewhere} "
              f"elsewhere_only {other_only_count}")


if __name__ == "__main__":
    main()
