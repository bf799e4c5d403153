#!/usr/bin/env python3
"""Write an RST table of each slice port's worst flat-timing slack, before and after.

Reads two slice_ports.csv files written by scripts/flat_timing.py (each port's worst
setup and hold slack over the four slice copies, both modes and both corners) and
prints one row per port with both figures side by side. A port missing from either
file, or a file without the expected columns, stops the script with an error.
"""

import argparse
import csv
import sys

COLUMNS = ("port", "direction", "bits", "setup_ps", "setup_worst_at", "hold_ps", "hold_worst_at")


def read(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [c for c in COLUMNS if c not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"{path}: missing columns {', '.join(missing)}")
        return {row["port"]: row for row in reader}


def figure(value):
    return value if value else "untimed"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    if set(before) != set(after):
        sys.exit(f"the files list different ports: {sorted(set(before) ^ set(after))}")
    rows = [("port", "dir", "setup before", "setup after", "hold before", "hold after")]
    for port in sorted(before):
        b, a = before[port], after[port]
        rows.append((port, b["direction"][:3], figure(b["setup_ps"]), figure(a["setup_ps"]),
                     figure(b["hold_ps"]), figure(a["hold_ps"])))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
