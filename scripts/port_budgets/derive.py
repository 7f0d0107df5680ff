"""Port budgets of pcr_core behind the pad ring, from flat timing (scripts/port_budgets/derive.py).

Reads the meas_*.tsv files that scripts/port_budgets/measure.tcl writes for the flat run and for the core
alone in each mode and corner, and prints the budget tables that constraints/pcr_core/mission.sdc,
func.sdc and test.sdc hold. For each port, clock edge and data edge, the budget that makes the core alone
read the flat slack is the budget of the core run plus (core slack - flat slack) for a setup check, minus
it for hold: the difference is the pad ring's delay that the core's SDC did not hold, the pad into the
block's real pin load, the chip's wire and the clock pad's edge. The worst over a bus is kept, and the
slot-metric outputs are given pin by pin.

usage: python3 scripts/port_budgets/derive.py MEAS_DIR [SDC_DIR]
The difference is taken from the budgets that the core runs used: those of the SDC in SDC_DIR (the
per-corner tables that sign-off reads), or with no SDC_DIR the budgets of route-9 and route-10 in BASE
below, from which the tables in the SDC were first derived.
"""
import collections, glob, os, re, sys

# Budgets of the core runs that were measured: event inputs one window over both edges in func and
# bist, the slot-metric outputs {(capture edge, data edge): (max, min)} by corner in func, and the
# tester's 10 ns at the block's pins in shift and capture.
BASE_EVENT = (5.686, -0.185)
BASE_METRIC = {
    'slow':    {('rise', 'rise'): (5.614, -1.444), ('rise', 'fall'): (5.337, -1.684), ('fall', 'rise'): (3.626, -1.167), ('fall', 'fall'): (3.349, -1.407)},
    'typical': {('rise', 'rise'): (5.295, -1.271), ('rise', 'fall'): (4.920, -1.604), ('fall', 'rise'): (3.678, -0.895), ('fall', 'fall'): (3.303, -1.229)},
    'fast':    {('rise', 'rise'): (5.103, -1.189), ('rise', 'fall'): (4.743, -1.513), ('fall', 'rise'): (3.686, -0.829), ('fall', 'fall'): (3.325, -1.152)},
}
BASE_TEST = (10.0, 0.0)
OTHER = {'rise': 'fall', 'fall': 'rise'}
CORNERS = ('slow', 'typical', 'fast')
FOUR = (('rise', 'rise'), ('rise', 'fall'), ('fall', 'rise'), ('fall', 'fall'))


def base(mode, corner, port, launch, capture, data, side):
    """Budgets of route-9 and route-10."""
    i = 0 if side == 'max' else 1
    if mode in ('func', 'bist') and port.startswith('ev'):
        return BASE_EVENT[i]
    if mode == 'func' and port.startswith('sm'):
        return BASE_METRIC[corner][(capture, data)][i]
    if mode in ('shift', 'capture'):
        return BASE_TEST[i]
    return None


def sdc_base(sdc_dir):
    """Budgets of the per-corner tables in SDC_DIR, as sign-off applies them."""
    def text(name):
        return open(os.path.join(sdc_dir, name)).read()

    def table(source, name):
        found = re.search(r'set %s \[dict create \\\n(.*?)\]\n' % name, source, re.S)
        if not found:
            sys.exit('derive: no %s table in %s' % (name, sdc_dir))
        rows = {}
        for line in found.group(1).splitlines():
            corner, values = re.match(r'\s*(\w+)\s+\{(.*)\}', line).groups()
            rows[corner] = values.split()
        return rows
    event = table(text('mission.sdc'), 'event_budget')
    test_in = table(text('test.sdc'), 'test_input_budget')
    test_out = table(text('test.sdc'), 'test_output_budget')
    pins = collections.defaultdict(dict)
    found = re.search(r'set metric_pin_budget \{\n(.*?)\n\}', text('func.sdc'), re.S)
    if not found:
        sys.exit('derive: no metric_pin_budget in %s' % sdc_dir)
    for line in found.group(1).splitlines():
        pin, corner, values = re.match(r'\s*\{(\S+)\}\s+(\w+)\s+\{(.*)\}', line).groups()
        pins[pin][corner] = values.split()

    def lookup(values, step, key):
        for at in range(0, len(values), step):
            if tuple(values[at:at + step - 2]) == key:
                return float(values[at + step - 2]), float(values[at + step - 1])
        sys.exit('derive: no %s in %s' % (' '.join(key), ' '.join(values)))

    def get(mode, corner, port, launch, capture, data, side):
        i = 0 if side == 'max' else 1
        if mode in ('func', 'bist') and port.startswith('ev'):
            return lookup(event[corner], 4, (launch, data))[i]
        if mode == 'func' and port.startswith('sm'):
            return lookup(pins[port][corner], 4, (capture, data))[i]
        if mode in ('shift', 'capture') and port.startswith('ev'):
            window = lookup(test_in[corner], 3, (data,))
            return window[0] if side == 'max' else min(window[1], 0.0)
        if mode in ('shift', 'capture') and port.startswith('sm'):
            return lookup(test_out[corner], 3, (data,))[0] if side == 'max' else 0.0
        return None
    return get


def main(meas_dir, base):
    files = sorted(glob.glob(os.path.join(meas_dir, 'meas_*.tsv')))
    if not files:
        sys.exit('derive: no meas_*.tsv in %s' % meas_dir)
    rows = collections.defaultdict(dict)
    for name in files:
        for number, line in enumerate(open(name), 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 11:
                sys.exit('derive: %s line %d: %d fields, not 11' % (name, number, len(fields)))
            mode, corner, level, port, launch_clock, launch, data, capture_clock, capture, side, slack = fields
            rows[(mode, corner, port, launch, data, capture_clock, capture, side)][level] = float(slack)
    budgets = collections.defaultdict(dict)
    pins = collections.defaultdict(dict)

    def put(table, key, side, value):
        old = table[key].get(side)
        table[key][side] = value if old is None else (max(old, value) if side == 'max' else min(old, value))

    pairs = 0
    for (mode, corner, port, launch, data, capture_clock, capture, side), levels in sorted(rows.items()):
        if capture_clock == 'none' or mode == 'bist':
            continue
        if 'flat' not in levels or 'core' not in levels:
            sys.exit('derive: %s %s %s has no %s run' % (mode, corner, port, 'flat' if 'flat' not in levels else 'core'))
        now = base(mode, corner, port, launch, capture, data, side)
        if now is None:
            continue
        difference = levels['core'] - levels['flat']
        value = now + difference if side == 'max' else now - difference
        pairs += 1
        if port.startswith('ev') and mode == 'func':
            # setup against the other clock edge, hold against the launching one
            if (side == 'max') == (capture == OTHER[launch]):
                put(budgets, ('event', corner, launch, data), side, value)
        elif port.startswith('ev'):
            # the tester launches on the rising edge; hold only to rising-edge registers
            if side == 'max' or capture == 'rise':
                put(budgets, ('test_in', corner, launch, data), side, value)
        elif mode == 'func':
            # by capture edge: setup of the byte from the other edge, hold of the byte from this one
            if (side == 'max') == (launch == OTHER[capture]):
                put(budgets, ('metric', corner, capture, data), side, value)
                put(pins, (port, corner, capture, data), side, value)
        else:
            put(budgets, ('test_out', corner, capture, data), side, value)
    print('# %d port classes from %d files in %s' % (pairs, len(files), meas_dir))

    def window(table, key):
        if 'max' not in table[key] or 'min' not in table[key]:
            sys.exit('derive: no %s' % ' '.join(key))
        return '%.3f %.3f' % (table[key]['max'], table[key]['min'])

    print('set event_budget [dict create \\')
    print(' \\\n'.join('  %-7s {%s}' % (c, ' '.join('%s %s %s' % (ce, de, window(budgets, ('event', c, ce, de))) for ce, de in FOUR)) for c in CORNERS) + ']')
    print('set metric_pin_budget {')
    ports = sorted({key[0] for key in pins}, key=lambda p: (p != 'sm_valid', p))
    for port in ports:
        for c in CORNERS:
            print('  {%s} %-7s {%s}' % (port, c, ' '.join('%s %s %s' % (ce, de, window(pins, (port, c, ce, de))) for ce, de in FOUR)))
    print('}')
    for kind in ('test_in', 'test_out'):
        name = 'test_input_budget' if kind == 'test_in' else 'test_output_budget'
        print('set %s [dict create \\' % name)
        print(' \\\n'.join('  %-7s {%s}' % (c, ' '.join('%s %s' % (de, window(budgets, (kind, c, 'rise', de))) for de in ('rise', 'fall'))) for c in CORNERS) + ']')


if __name__ == '__main__':
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    main(sys.argv[1], sdc_base(sys.argv[2]) if len(sys.argv) == 3 else base)
