"""Finds the nets of release 1.5's block that the LOCK_LOST patch reads, by their logic function.

Usage: patch_nets.py LIBERTY NETLIST OUT

Every combinational net in the fan-out of the chosen register outputs is simulated over all of their
values, and each net whose function equals a wanted term is listed under that term's name. A term that
no net carries, or a register or pin that is missing, fails the script.
"""
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


# LIBERTY
def liberty_functions(path):
    functions, cell, pin = {}, None, None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
    return {cell: pins for cell, pins in functions.items() if pins and not any("IQ" in f for f in pins.values())}


# NETLIST
def read_netlist(path):
    instances = []
    text = open(path).read()
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    if not instances:
        raise SystemExit(f"patch_nets: no cells read from {path}")
    return instances


class Bits:
    __slots__ = ("value",)
    mask = 0

    def __init__(self, value):
        self.value = value

    def __and__(self, other):
        return Bits(self.value & other.value)

    def __or__(self, other):
        return Bits(self.value | other.value)

    def __xor__(self, other):
        return Bits(self.value ^ other.value)

    def __invert__(self):
        return Bits(self.value ^ Bits.mask)


def main():
    functions = liberty_functions(sys.argv[1])
    instances = read_netlist(sys.argv[2])
    registers = {name.split("$")[0]: pins for cell, name, pins in instances if re.match(r"sg13g2_s?df", cell)}

    def register_output(name):
        if name not in registers:
            raise SystemExit(f"patch_nets: no register {name}")
        return registers[name]["Q"]

    # VARIABLES
    command = [f"u_spi_regs/commit_command_q[{bit}]" for bit in range(8)]
    address = [f"u_spi_regs/read_addr_q[{bit}]" for bit in range(7)]
    names = ["u_spi_regs/commit_q", "u_spi_regs/read_pending_q"] + command + address
    Bits.mask = (1 << (1 << len(names))) - 1
    values, variables = {}, {}
    for index, name in enumerate(names):
        column = 0
        for pattern in range(1 << len(names)):
            if pattern >> index & 1:
                column |= 1 << pattern
        variables[name] = values[register_output(name)] = Bits(column)

    # SIMULATION
    waiting = [(cell, name, pins) for cell, name, pins in instances if cell in functions]
    progress = True
    while progress:
        progress, rest = False, []
        for cell, name, pins in waiting:
            inputs = {pin: net for pin, net in pins.items() if pin not in functions[cell]}
            if inputs and all(net in values for net in inputs.values()):
                scope = {pin: values[net] for pin, net in inputs.items()}
                for pin, function in functions[cell].items():
                    if pin in pins:
                        values[pins[pin]] = eval(function, {}, scope)
                progress = True
            else:
                rest.append((cell, name, pins))
        waiting = rest

    # TERMS
    def every(terms):
        result = Bits(Bits.mask)
        for term in terms:
            result = result & term
        return result

    c = [variables[name] for name in command]
    a = [variables[name] for name in address]
    commit_write = variables["u_spi_regs/commit_q"] & ~c[7]
    terms = {
        "write_upper": every([commit_write, ~c[6], ~c[5], ~c[4]]),
        "command_middle": ~c[3] & ~c[2],
        "command_low_n": ~(c[1] & c[0]),
        "read_status": every([~a[6], ~a[5], ~a[4], ~a[3], ~a[2], a[1], a[0]]),
        "read_pending": variables["u_spi_regs/read_pending_q"],
    }

    lines = []
    for term, function in terms.items():
        nets = sorted(net for net, value in values.items() if value.value == function.value)
        if not nets:
            raise SystemExit(f"patch_nets: no net carries {term}")
        lines.append(f"{term} {' '.join(nets)}")

    # PINS
    read_data = registers.get("u_spi_regs/read_data_q[10]")
    if read_data is None:
        raise SystemExit("patch_nets: no register u_spi_regs/read_data_q[10]")
    lines.append(f"read_data_10 {read_data['D']}")
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(f"patch_nets: {line}" for line in lines))


if __name__ == "__main__":
    main()
