import re
import sys

# The abstract's obstruction is the bounding box of every shape, so the via stacks under the block's edge
# straps push it 0.63 um past the outline and over the edge pins. On the pins' own routing layers it is clipped
# back to the outline, which the router needs to reach the pins from outside.
CLIPPED = {"Metal2", "Metal3", "Metal4"}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())


def clip(match):
    lines = []
    layer = None
    for line in match.group(0).splitlines():
        layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if layer_match:
            layer = layer_match.group(1)
        rect = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)", line)
        if rect and layer in CLIPPED:
            x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
            x0, y0, x1, y1 = max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height)
            line = f"{rect.group(1)}{x0:g} {y0:g} {x1:g} {y1:g}{rect.group(6)}"
        lines.append(line)
    return "\n".join(lines)


text, count = re.subn(r"^\s*OBS\b.*?^\s*END\b", clip, text, flags=re.M | re.S)
if count != 1:
    sys.exit(f"{source}: expected one OBS section, found {count}")
open(target, "w").write(text)
