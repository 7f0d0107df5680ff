#!/usr/bin/env python3
import csv
import pathlib
import sys

source, target, factor = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), float(sys.argv[3])
target.mkdir(parents=True, exist_ok=True)
files = sorted(source.glob("*.current.csv"))
if not files:
    sys.exit(f"no currents in {source}")
for file in files:
    with open(file) as stream, open(target / file.name, "w", newline="") as scaled:
        rows = csv.reader(stream)
        writer = csv.writer(scaled)
        writer.writerow(next(rows))
        for row in rows:
            writer.writerow(row[:6] + [f"{float(row[6]) * factor:.4e}"])
