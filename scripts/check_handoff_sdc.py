#!/usr/bin/env python3
"""Check that each hand-off SDC holds the test inputs of its mode.

Usage: check_handoff_sdc.py HANDOFF_DIR

Mode func holds test_mode and scan_en at 0 and mode shift holds them at 1, as
the signed-off timing of each mode does. A written SDC that is missing, that
sets either port to another value, or that leaves either free fails.
"""

import re
import sys
from pathlib import Path

LEVELS = ("gru_slice", "gru_top")
MODES = {"func": "0", "shift": "1"}
PORTS = ("test_mode", "scan_en")
CASE = re.compile(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\s\}\]]+)\}?\]\s*$")


def check(path, value):
    found = {}
    for line in path.read_text().splitlines():
        match = CASE.match(line.strip())
        if match and match.group(2) in PORTS:
            found.setdefault(match.group(2), []).append(match.group(1))
    faults = []
    for port in PORTS:
        values = found.get(port, [])
        if not values:
            faults.append(f"{port} has no set_case_analysis")
        elif values != [value]:
            faults.append(f"{port} held at {', '.join(values)}, expected {value}")
    return faults


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 2
    handoff = Path(sys.argv[1])
    failed = 0
    for level in LEVELS:
        for mode, value in MODES.items():
            path = handoff / level / f"{level}_{mode}.sdc"
            if not path.is_file():
                print(f"check_handoff_sdc: FAIL {path}: missing")
                failed += 1
                continue
            faults = check(path, value)
            if faults:
                print(f"check_handoff_sdc: FAIL {path}: {'; '.join(faults)}")
                failed += 1
            else:
                print(f"check_handoff_sdc: pass {path}: test_mode and scan_en held at {value}")
    if failed:
        print(f"check_handoff_sdc: {failed} of {len(LEVELS) * len(MODES)} files failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
