import re
import sys


def fail(message):
    print(f"coupling_elsewhere.py: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: coupling_elsewhere.py SPEF OUTPUT")
source, target = sys.argv[1:]
try:
    lines = open(source).read().split("\n")
except OSError as error:
    fail(f"cannot read {source}: {error}")

# clock net of a plain name with the most coupling caps in its own section
names = {}
sections = {}
net = None
part = None
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]) and net is None:
        names[fields[0]] = fields[1]
    elif fields[:1] == ["*D_NET"]:
        net = fields[1]
        sections[net] = {"start": index, "coupling": [], "ground": 0.0}
    elif fields[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
        part = fields[0]
    elif fields[:1] == ["*END"]:
        net = None
    elif net is not None and part == "*CAP" and len(fields) == 4:
        sections[net]["coupling"].append(index)
    elif net is not None and part == "*CAP" and len(fields) == 3:
        sections[net]["ground"] += float(fields[2])
clocks = [key for key in sections if re.fullmatch(r"clknet_\w+", names.get(key, key))]
if not clocks:
    fail(f"{source} has no clknet_ net")
chosen = max(clocks, key=lambda key: len(sections[key]["coupling"]))
section = sections[chosen]
if not section["coupling"]:
    fail(f"{names.get(chosen, chosen)} has no coupling caps")

# the net's own listing of its coupling caps left out
dropped = set(section["coupling"])
header = lines[section["start"]].split()
lines[section["start"]] = f"*D_NET {header[1]} {section['ground']:g}"
with open(target, "w") as output:
    output.write("\n".join(line for index, line in enumerate(lines) if index not in dropped))
print(names.get(chosen, chosen))
print(f"{names.get(chosen, chosen)}: {len(dropped)} coupling caps left only under the other nets", file=sys.stderr)
