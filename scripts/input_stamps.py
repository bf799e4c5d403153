#!/usr/bin/env python3
# Stage input stamps

import fcntl
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RECORD = Path("build/stage_stamps.txt")
OLD_RECORD = Path("build/input_stamps.txt")
LOCK = Path("build/stage_stamps.lock")
HEADER = "# stage input stamps, format 1"
FLOWS = ("SLICE_FLOW", "TOP_FLOW")
UNKNOWN = "-"

# Every committed file is dated 2000-01-01 UTC at the start of a run, and a
# stage to be redone a day earlier, so that make rebuilds it and, through the
# new date of its result, every stage after it
INPUT_DATE = 946684800 * 10**9
STALE_DATE = INPUT_DATE - 86400 * 10**9

BLOB = re.compile(r"[0-9a-f]{40}")
RULE = re.compile(r"([^\s#:][^:]*?)::?(?:\s+(.*))?")
ASSIGNMENT = re.compile(r"(?:(?:export|override|private|unexport)\s+)*[^\s:=#]+\s*(?:=|:=|::=|:::=|\+=|\?=|!=)(?:\s|$)")


class StampError(Exception):
    pass


def run(command, what, stdin=None, codes=(0,)):
    result = subprocess.run(command, input=stdin, capture_output=True, text=True)
    if result.returncode not in codes:
        raise StampError(f"{what} exited with {result.returncode}: {result.stderr.strip()[-1500:]}")
    return result.stdout


def mtime(path):
    return os.stat(path).st_mtime_ns


def parse_database(text, what):
    """Return make's working folder and the normal prerequisites of each file it knows."""
    lines = text.splitlines()
    curdir = next((line[len("CURDIR := "):] for line in lines if line.startswith("CURDIR := ")), None)
    if curdir is None or "# Files" not in lines or "# files hash-table stats:" not in lines:
        raise StampError(f"{what}: the data base has no CURDIR or no file section")
    start = lines.index("# Files")
    end = lines.index("# files hash-table stats:")

    rules = {}
    for number in range(start + 1, end):
        line = lines[number]
        if not line or line.startswith("#") or line.startswith("\t"):
            continue
        match = RULE.fullmatch(line)
        if not match:
            raise StampError(f"{what}: cannot parse line {number + 1} of the data base: {line}")
        target, prerequisites = match.group(1), match.group(2) or ""
        if ASSIGNMENT.match(prerequisites):
            continue
        # Order-only prerequisites follow a bar and never make a target stale
        rules.setdefault(target, []).extend(prerequisites.split(" | ")[0].split())
    return curdir, rules


def repository_path(name, curdir):
    relative = os.path.relpath(os.path.normpath(os.path.join(curdir, name)), ROOT)
    return None if relative.startswith("..") else relative


def flow_commands():
    """Return the project's make command and the ORFS sub-makes as flow/slice.mk and flow/top.mk call them."""
    printed = run(["make", "-s", "--no-print-directory", "--eval=stamps-print-%: ; $(info $($*))"]
                  + [f"stamps-print-{name}" for name in FLOWS], "make (flow commands)")
    commands = printed.splitlines()
    if len(commands) != len(FLOWS) or not all(command.split() and os.path.basename(command.split()[0]) in ("make", "gmake")
                                                for command in commands):
        raise StampError(f"cannot read the flow commands {', '.join(FLOWS)} from the Makefile: {printed!r}")
    return [("Makefile", "make --no-print-directory")] + list(zip(FLOWS, commands))


def derive_stages(tracked):
    """Return each result under build/ with the committed files among its direct prerequisites."""
    stages = {}
    for what, command in flow_commands():
        text = run(["bash", "-c", command + " -pq --eval=.stamps-none: .stamps-none"],
                   f"{what} data base (make -pq)", codes=(0, 1))
        curdir, rules = parse_database(text, what)
        found = []
        for target, prerequisites in rules.items():
            result = repository_path(target, curdir)
            if result is None or not result.startswith("build/"):
                continue
            inputs = {path for path in (repository_path(name, curdir) for name in prerequisites) if path in tracked}
            if inputs:
                stages.setdefault(result, set()).update(inputs)
                found.append(result)
        if not found:
            raise StampError(f"{what}: no result under build/ has a committed prerequisite")
        if what in FLOWS and not any(result.endswith("/1_1_yosys_canonicalize.rtlil") for result in found):
            raise StampError(f"{what}: synthesis has no committed prerequisite, so the data base was misread")
    for result, inputs in stages.items():
        if any(char.isspace() for char in result + "".join(inputs)):
            raise StampError(f"{result}: a path with white space cannot be recorded")
    return stages


def blobs(paths):
    present = sorted(path for path in paths if os.path.isfile(path))
    if not present:
        return {}
    hashes = run(["git", "hash-object", "--stdin-paths"], "git hash-object", stdin="\n".join(present) + "\n").split()
    if len(hashes) != len(present) or not all(BLOB.fullmatch(blob) for blob in hashes):
        raise StampError("git hash-object gave an unexpected answer")
    return dict(zip(present, hashes))


def load_record():
    """Return {result: [date, {input: blob}]} from the record, or None where there is none."""
    if not RECORD.exists():
        return None
    lines = RECORD.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        raise StampError(f"{RECORD}: first line is not '{HEADER}'; remove the file to redo every stage")
    entries = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(" ")
        if len(fields) != 4 or not fields[1].isdigit() or not (fields[2] == UNKNOWN or BLOB.fullmatch(fields[2])):
            raise StampError(f"{RECORD} line {number}: cannot read '{line}'")
        result, date, blob, path = fields
        entry = entries.setdefault(result, [int(date), {}])
        if entry[0] != int(date):
            raise StampError(f"{RECORD} line {number}: {result} has two dates")
        entry[1][path] = blob
    return entries


def write_record(entries):
    lines = [HEADER]
    for result in sorted(entries):
        date, inputs = entries[result]
        lines += [f"{result} {date} {inputs[path]} {path}" for path in sorted(inputs)]
    temporary = RECORD.with_suffix(f".{os.getpid()}")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(RECORD)


def seed(stages):
    """Return per-stage entries made from the per-file record of the earlier scheme."""
    noted = {}
    for number, line in enumerate(OLD_RECORD.read_text().splitlines(), 1):
        fields = line.split(" ", 2)
        if len(fields) != 3 or not BLOB.fullmatch(fields[0]) or not fields[1].isdigit():
            raise StampError(f"{OLD_RECORD} line {number}: cannot read '{line}'")
        noted[fields[2]] = (fields[0], int(fields[1]) * 10**9)

    # A result newer than the noted date (whole seconds) of each of its inputs
    # was built from the noted content, since that scheme dated each unchanged
    # file back to the date first noted for its content. Such a stage gets that
    # content as its record and is kept where it is still the current one, so
    # an up-to-date build folder is not rebuilt. Any other stage gets no entry
    # and is redone.
    entries = {}
    for result, inputs in stages.items():
        if not os.path.exists(result) or not all(path in noted for path in inputs):
            continue
        date = mtime(result)
        if all(date >= noted[path][1] + 10**9 for path in inputs):
            entries[result] = [date, {path: noted[path][0] for path in inputs}]
    return entries


def restore(tracked, stages):
    entries = load_record()
    if entries is None:
        entries = {}
        if OLD_RECORD.exists():
            entries = seed(stages)
            print(f"input_stamps: seeded {len(entries)} of {len(stages)} stages from the per-file record {OLD_RECORD}")

    # Compare each built stage with its record
    current = blobs(set().union(*stages.values()))
    stale = {}
    missing = 0
    for result in sorted(stages):
        if not os.path.exists(result):
            missing += 1
            continue
        entry = entries.get(result)
        if entry is None:
            stale[result] = "no record"
        elif entry[0] != mtime(result):
            stale[result] = "built outside a recorded run"
        else:
            changed = [path for path in sorted(stages[result]) if entry[1].get(path) != current.get(path)]
            if changed:
                stale[result] = "changed " + " ".join(changed)

    # Date the inputs, then the stages to redo
    for path in tracked:
        if os.path.isfile(path):
            os.utime(path, ns=(INPUT_DATE, INPUT_DATE))
    for result, reason in stale.items():
        os.utime(result, ns=(STALE_DATE, STALE_DATE))
        print(f"input_stamps: redo {result} ({reason})")

    write_record({result: entry for result, entry in entries.items() if result in stages})
    if OLD_RECORD.exists():
        OLD_RECORD.unlink()
    kept = len(stages) - len(stale) - missing
    print(f"input_stamps: {len(stages)} stages with committed inputs, {kept} kept, {len(stale)} to redo, {missing} not built")


def record(stages):
    entries = load_record()
    if entries is None:
        raise StampError(f"no {RECORD}; restore writes it at the start of a run")

    # Note each stage built since the last record. An input still dated from
    # the restore held the same content all through the run, so that is the
    # content the stage read. An input edited during the run may have been
    # read before or after the edit, so it is noted as unknown and the stage
    # is redone by the next run.
    built = {}
    for result in sorted(stages):
        if not os.path.exists(result):
            entries.pop(result, None)
            continue
        date = mtime(result)
        if result not in entries or entries[result][0] != date:
            built[result] = date
    certain = {result: {path for path in stages[result]
                        if date > INPUT_DATE and os.path.isfile(path) and mtime(path) <= INPUT_DATE}
               for result, date in built.items()}
    current = blobs(set().union(*certain.values()))
    unknown = 0
    for result, date in built.items():
        entries[result] = [date, {path: current[path] if path in certain[result] else UNKNOWN
                                  for path in stages[result]}]
        if len(certain[result]) < len(stages[result]):
            unknown += 1
    entries = {result: entry for result, entry in entries.items() if result in stages}
    write_record(entries)
    print(f"input_stamps: noted {len(built)} stages, {unknown} of them left to redo, {len(entries)} in {RECORD}")


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in ("restore", "record"):
        print(f"usage: {sys.argv[0]} restore|record", file=sys.stderr)
        return 2
    os.chdir(ROOT)
    try:
        tracked = set(run(["git", "ls-files", "-z"], "git ls-files").split("\0")) - {""}
        stages = derive_stages(tracked)
        Path("build").mkdir(exist_ok=True)
        with open(LOCK, "w") as lock:
            # The two lanes of make signoff record side by side
            fcntl.flock(lock, fcntl.LOCK_EX)
            if sys.argv[1] == "restore":
                restore(tracked, stages)
            else:
                record(stages)
    except (StampError, OSError) as error:
        print(f"input_stamps: FAILED: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
