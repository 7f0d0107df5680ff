#!/usr/bin/env python3
"""Lists the margins that moved between two runs by more than a tolerance.

    margin_moves.py signoff BEFORE/report.json AFTER/report.json
    margin_moves.py flat BEFORE_summary.txt AFTER_summary.txt

'signoff' compares the items of two sign-off reports whose text starts with a figure in ns or ps (slack,
skew, slew): each item that moved by more than 5 ps, and each item found in one report only. 'flat'
compares two files of flat timing summaries as scripts/flat_timing.tcl writes them, one section a
'## ' heading, as runs/release-1.4-flat.txt holds them: every figure that moved by more than 5 ps, and
each lockup latch named for the largest time borrowed that changed.
A file that yields no figure, or a figure that is not a number where the other file has one, stops the
script with an error, so that a changed report format is never read as 'nothing moved'.
"""
import json
import re
import sys

TOLERANCE_NS = 0.005
FIGURE = re.compile(r'^(-?[0-9.]+(?:e[-+]?\d+)?) (ns|ps)\b')
MODES = ('func', 'bist', 'shift', 'capture')
VALUE = re.compile(r'^(-?[0-9]+\.[0-9]+|none)$')


def signoff_items(path):
    with open(path) as handle:
        report = json.load(handle)
    items = {}
    for check, result in report['checks'].items():
        for item in result.get('items', []):
            match = FIGURE.match(item['text'])
            if match:
                value = float(match.group(1)) / (1000.0 if match.group(2) == 'ps' else 1.0)
                items[(check, item['name'])] = (value, item['text'])
    if not items:
        sys.exit(f'margin_moves: no item with a figure in ns or ps in {path}')
    return items


def flat_figures(path):
    sections = {}
    current = None
    table = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('## '):
                current = line[3:].split(':')[0].strip()
                sections[current] = {}
                table = None
                continue
            fields = line.split()
            if current is None or not fields:
                continue
            if fields[0] == 'mode' and len(fields) > 2:
                table = fields[2]
                continue
            if fields[0] not in MODES:
                continue
            if table == 'setup_wns' and len(fields) == 6:
                names, values, key = ('setup_wns', 'setup_tns', 'hold_wns', 'hold_tns'), fields[2:], fields[:2]
            elif table == 'port' and len(fields) == 9:
                names = ('setup flat', 'setup core', 'setup chip', 'hold flat', 'hold core', 'hold chip')
                values, key = fields[3:], fields[:3]
            elif table == 'port' and len(fields) == 7:
                # The one-sided analysis times the flat chip and the core alone, without the chip on views.
                names, values, key = ('setup flat', 'setup core', 'hold flat', 'hold core'), fields[3:], fields[:3]
            elif table == 'level' and len(fields) == 7:
                names, values, key = ('flop', 'borrow', 'leaving', 'latch'), fields[3:], fields[:3]
            else:
                sys.exit(f'margin_moves: unparsed line in {path}: {line.rstrip()}')
            for name, value in zip(names, values):
                if name != 'latch' and not VALUE.match(value):
                    sys.exit(f'margin_moves: unparsed line in {path}: {line.rstrip()}')
                sections[current][tuple(key) + (name,)] = value
    if not any(sections.values()):
        sys.exit(f'margin_moves: no flat summary line in {path}')
    return sections


def number(text):
    return None if text == 'none' else float(text)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ('signoff', 'flat'):
        sys.exit(__doc__)
    kind, before_path, after_path = sys.argv[1:]
    moved = 0
    if kind == 'signoff':
        before, after = signoff_items(before_path), signoff_items(after_path)
        for key in sorted(set(before) | set(after)):
            if key not in after or key not in before:
                side = 'before' if key not in after else 'after'
                print(f'only {side:6} {key[0]:10} {key[1]:50} {(before.get(key) or after.get(key))[1][:60]}')
                continue
            (x, _), (y, text) = before[key], after[key]
            if abs(x - y) > TOLERANCE_NS:
                moved += 1
                print(f'moved {key[0]:10} {key[1]:50} {x:+.3f} -> {y:+.3f} ns  {text.split(", ", 1)[-1][:70]}')
    else:
        before, after = flat_figures(before_path), flat_figures(after_path)
        for section in before:
            if section not in after:
                print(f'only before: section {section}')
                continue
            for key, text in before[section].items():
                if key not in after[section]:
                    print(f'only before: {section}: {" ".join(key)}')
                    continue
                if key[-1] == 'latch':
                    if text != after[section][key]:
                        print(f'latch {section:26} {" ".join(key[:-1]):32} {text} -> {after[section][key]}')
                    continue
                x, y = number(text), number(after[section][key])
                if (x is None) != (y is None):
                    sys.exit(f'margin_moves: {section}: {" ".join(key)} is {text} before and '
                             f'{after[section][key]} after')
                if x is not None and abs(x - y) > TOLERANCE_NS:
                    moved += 1
                    print(f'moved {section:26} {" ".join(key):32} {x:+.3f} -> {y:+.3f} ns')
        for section in after:
            if section not in before:
                print(f'only after: section {section}')
    print(f'{moved} figures moved by more than 5 ps')


if __name__ == '__main__':
    main()
