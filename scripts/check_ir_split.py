#!/usr/bin/env python3
# IR drop split between the levels

import json
import sys
from pathlib import Path

LEVELS = ("gru_slice", "gru_top")
SHARES = {"gru_slice": 1.0, "gru_top": 2.0}
TOTAL = 3.0


def worst_drop(folder, level):
    """Return the worst rail drop in percent that sign-off recorded for a level, and its rail items."""
    path = Path(folder) / "report.json"
    print(f"Reading {path}")
    if not path.is_file():
        raise ValueError(f"{path} does not exist; run sign-off on {level} first")
    report = json.loads(path.read_text())
    if report.get("name") != level:
        raise ValueError(f"{path} is a run of {report.get('name')!r}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"the run in {folder} did not include the check ir")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        problems = [item["text"] for item in check.get("items", []) if item.get("status") != "pass"]
        reason = f" ({problems[0]})" if problems else ""
        raise ValueError(f"the run in {folder} recorded no ir_drop_pct{reason}")
    rails = [item for item in check.get("items", []) if item.get("name", "").startswith("drop/")]
    return float(figure), rails


def main(folders):
    failures = 0
    drops = {}

    # Read each level's worst rail
    for level, folder in zip(LEVELS, folders):
        try:
            drops[level], rails = worst_drop(folder, level)
        except (ValueError, OSError, AttributeError, TypeError) as error:
            print(f"FAIL IR drop {level}: could not read it: {error}")
            failures += 1
            continue
        for item in rails:
            print(f"  {level} {item['name']}: {item['text']} ({item['status']} in sign-off)")
        print(f"  {level} worst rail {drops[level]:.3f}%, share {SHARES[level]:g}% (judged by sign-off's own check ir)")

    # Add the levels, since a cell in a slice sees both drops
    if len(drops) == len(LEVELS):
        total = sum(drops.values())
        passed = total <= TOTAL
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict} IR drop split: {drops['gru_slice']:.3f}% in the slice and {drops['gru_top']:.3f}% at the top, "
              f"{total:.3f}% in all (at most {TOTAL:g}%)")
        failures += not passed
    else:
        print("FAIL IR drop split: a level has no figure")
        failures += 1

    if failures:
        print(f"check_ir_split: {failures} checks failed")
        return 1
    print("check_ir_split: all checks passed")
    return 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) not in (0, 2):
        print("usage: check_ir_split.py [SLICE_SIGNOFF_FOLDER TOP_SIGNOFF_FOLDER]")
        sys.exit(2)
    sys.exit(main(arguments or ["build/signoff/gru_slice", "build/signoff/gru_top"]))
