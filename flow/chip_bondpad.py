import re
import sys

# The platform's bond pad comes with a LEF and a GDS only. Sign-off reads every macro through a Liberty view and a
# model as well, so both are written from the LEF: its signal pins, no arcs, no power.
lef, out_dir = sys.argv[1], sys.argv[2]
text = open(lef).read()
name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups())
# A LEF pin without a DIRECTION is an input.
pins = {}
for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)END\s+\1", text, re.M | re.S):
    if "USE SIGNAL" in body:
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pins[pin] = direction.group(1).lower() if direction else "input"

liberty = [
    f"library ({name}) {{",
    "  delay_model : table_lookup;",
    '  time_unit : "1ns";',
    '  voltage_unit : "1V";',
    '  current_unit : "1mA";',
    "  capacitive_load_unit (1, pf);",
    '  leakage_power_unit : "1nW";',
    '  pulling_resistance_unit : "1kohm";',
    "  nom_process : 1;",
    "  nom_voltage : 1.2;",
    "  nom_temperature : 25;",
    f"  cell ({name}) {{",
    f"    area : {width * height:g};",
    "    dont_use : true;",
    "    dont_touch : true;",
]
for pin, direction in pins.items():
    liberty += [f"    pin ({pin}) {{", f"      direction : {direction};", "      capacitance : 0;", "    }"]
liberty += ["  }", "}"]
open(f"{out_dir}/{name}.lib", "w").write("\n".join(liberty) + "\n")

ports = ", ".join(f"{direction} wire {pin}" for pin, direction in pins.items())
open(f"{out_dir}/{name}.v", "w").write(f"module {name} ({ports});\nendmodule\n")
