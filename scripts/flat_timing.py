#!/usr/bin/env python3
# Flat timing runs and tables

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

COPIES = ["u_slice_sw", "u_slice_nw", "u_slice_se", "u_slice_ne"]
ROOT = Path(__file__).resolve().parent.parent
PRINT_LOCK = threading.Lock()


def report(message):
    with PRINT_LOCK:
        print(f"flat timing: {message}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time the top and its four slices flat, in every mode and corner.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--parasitics", choices=["spef", "none"], default="spef")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--slice-spef", default="")
    parser.add_argument("--top-def", default="")
    parser.add_argument("--slice-def", default="")
    parser.add_argument("--sdc", default="constraints/gru_top_{mode}.sdc")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--sta", default="sta")
    return parser.parse_args()


# Name a file as given from the caller's directory, or leave it empty
def absolute(path):
    return os.path.abspath(path) if path else ""


# Index every pin of a layout by its net, with the net's pin count and whether
# the net has a wire. Names drop their backslashes, and the timing session
# drops them too before it looks a pin up.
def write_layout_index(def_path, index_path):
    declared = None
    nets = 0
    statement = []
    with open(def_path, errors="replace") as layout, open(index_path, "w") as index:
        for line in layout:
            if declared is None:
                match = re.match(r"NETS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            tokens = " ".join(statement).replace("\\", "").split()
            statement = []
            if len(tokens) < 3 or tokens[0] != "-":
                raise ValueError(f"{def_path}: unparsed net {' '.join(tokens)[:80]}")
            net = tokens[1]
            pins = []
            position = 2
            while position < len(tokens) and tokens[position] == "(":
                end = tokens.index(")", position) if ")" in tokens[position:] else position
                if end - position < 3:
                    raise ValueError(f"{def_path}: unparsed pin of net {net}")
                instance, terminal = tokens[position + 1:position + 3]
                pins.append(terminal if instance == "PIN" else f"{instance}/{terminal}")
                position = end + 1
            if position < len(tokens) and tokens[position] not in ("+", ";"):
                raise ValueError(f"{def_path}: unparsed net {net} at {tokens[position]}")
            wire = int(any(word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") for word in tokens[position:]))
            for pin in pins:
                index.write(f"{pin}\t{net}\t{wire}\t{len(pins)}\n")
            nets += 1
        else:
            raise ValueError(f"{def_path}: no NETS section, or it does not end")
    if statement or nets != declared:
        raise ValueError(f"{def_path}: {nets} nets read, {declared} declared")
    return nets


def run_session(arguments, mode, corner):
    out_dir = Path(arguments.out).resolve() / mode / corner
    shutil.rmtree(out_dir, ignore_errors=True)
    out_dir.mkdir(parents=True)
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_PARASITICS": arguments.parasitics,
        "FLAT_OUT": str(out_dir),
        "FLAT_LIB_DIR": absolute(arguments.lib_dir),
        "FLAT_TOP_NETLIST": absolute(arguments.top_netlist),
        "FLAT_SLICE_NETLIST": absolute(arguments.slice_netlist),
        "FLAT_TOP_SPEF": absolute(arguments.top_spef),
        "FLAT_SLICE_SPEF": absolute(arguments.slice_spef),
        "FLAT_TOP_LAYOUT": str(Path(arguments.out).resolve() / "layout_top.tsv"),
        "FLAT_SLICE_LAYOUT": str(Path(arguments.out).resolve() / "layout_slice.tsv"),
        "FLAT_SDC": absolute(arguments.sdc.format(mode=mode)),
    })
    command = [arguments.sta, "-no_init", "-exit", str(ROOT / "scripts" / "flat_timing.tcl")]
    report(f"{mode} {corner} started, log {out_dir / 'sta.log'}")
    start = time.time()
    with open(out_dir / "sta.log", "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"could not start {arguments.sta}: {error}\n")
            status = 127
    minutes = (time.time() - start) / 60
    result = read_result(out_dir)
    if status == 0 and result.get("result") == "PASS":
        report(f"{mode} {corner} passed in {minutes:.1f} min, "
               f"setup {result['setup_slack_ps']} ps, hold {result['hold_slack_ps']} ps")
        return True
    lines = (out_dir / "sta.log").read_text(errors="replace").splitlines()
    reasons = [line for line in lines if line.startswith(("FAIL", "Error"))] or lines[-10:]
    report(f"{mode} {corner} FAILED in {minutes:.1f} min (exit {status}):\n    " + "\n    ".join(reasons))
    return False


def read_result(out_dir):
    result = {}
    path = out_dir / "result.txt"
    if path.exists():
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            result[key] = value
    return result


# A run writes its result last, so its tables are whole only when the result exists
def finished(arguments, mode, corner):
    return "result" in read_result(Path(arguments.out) / mode / corner)


def number(text):
    return float(text) if text not in ("", None) else None


def write_summary(arguments, runs):
    fields = ["mode", "corner", "parasitics", "setup_slack_ps", "setup_tns_ps", "setup_failing",
              "hold_slack_ps", "hold_tns_ps", "hold_failing", "unannotated", "open_drivers", "unclocked", "result"]
    with open(Path(arguments.out) / "summary.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=fields)
        writer.writeheader()
        for mode, corner in runs:
            result = read_result(Path(arguments.out) / mode / corner)
            row = {field: result.get(field, "") for field in fields}
            row.update(mode=mode, corner=corner)
            if not row["result"]:
                row["result"] = "DID NOT FINISH"
            writer.writerow(row)
            report(f"{mode:5} {corner:4}  setup {row['setup_slack_ps']:>8} ps  hold {row['hold_slack_ps']:>8} ps  "
                   f"unannotated {row['unannotated']:>3}  open {row['open_drivers']:>4}  unclocked {row['unclocked']:>3}  {row['result']}")


# Keep the worst slack of each slice port over its bits, copies, modes and corners
def write_port_table(arguments, runs):
    worst = {}
    complete = True
    for mode, corner in runs:
        path = Path(arguments.out) / mode / corner / "slice_ports.csv"
        if not finished(arguments, mode, corner):
            complete = False
            continue
        with open(path, newline="") as file:
            for row in csv.DictReader(file):
                port = row["port"].split("[")[0]
                entry = worst.setdefault(port, {"direction": row["direction"], "bits": set()})
                entry["bits"].add(row["port"])
                for check in ("setup", "hold"):
                    for copy in COPIES:
                        value = number(row[f"{check}_{copy}"])
                        if value is None:
                            continue
                        if check not in entry or value < entry[check][0]:
                            entry[check] = (value, f"{mode} {corner} {copy} {row['port']}")
    with open(Path(arguments.out) / "slice_ports.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["port", "direction", "bits", "setup_ps", "setup_worst_at", "hold_ps", "hold_worst_at"])
        for port in sorted(worst):
            entry = worst[port]
            setup = entry.get("setup", ("", ""))
            hold = entry.get("hold", ("", ""))
            writer.writerow([port, entry["direction"], len(entry["bits"]),
                             f"{setup[0]:.1f}" if setup[0] != "" else "", setup[1],
                             f"{hold[0]:.1f}" if hold[0] != "" else "", hold[1]])
    return complete


def write_clock_table(arguments, runs):
    complete = True
    with open(Path(arguments.out) / "clock_alignment.csv", "w", newline="") as file:
        writer = None
        for mode, corner in runs:
            path = Path(arguments.out) / mode / corner / "clock_alignment.csv"
            if not finished(arguments, mode, corner):
                complete = False
                continue
            with open(path, newline="") as part:
                reader = csv.DictReader(part)
                if writer is None:
                    writer = csv.DictWriter(file, fieldnames=["mode", "corner"] + reader.fieldnames)
                    writer.writeheader()
                for row in reader:
                    writer.writerow({"mode": mode, "corner": corner, **row})
    return complete


def main():
    arguments = parse_arguments()
    if arguments.parasitics == "none":
        report("development run without parasitics, every figure is an estimate")
    runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    Path(arguments.out).mkdir(parents=True, exist_ok=True)

    # Index both layouts, which tell a driver with no wire from one whose parasitics are missing
    if arguments.parasitics == "spef":
        for level, def_path in (("top", arguments.top_def), ("slice", arguments.slice_def)):
            index_path = Path(arguments.out) / f"layout_{level}.tsv"
            index_path.unlink(missing_ok=True)
            if not def_path:
                report(f"FAIL, no layout (--{level}-def) is given for the {level}")
                return 1
            try:
                nets = write_layout_index(def_path, index_path)
            except (OSError, ValueError) as error:
                index_path.unlink(missing_ok=True)
                report(f"FAIL, the {level} layout cannot be indexed: {error}")
                return 1
            report(f"{level} layout {def_path}: {nets} nets indexed")

    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        passed = list(pool.map(lambda run: run_session(arguments, *run), runs))
    write_summary(arguments, runs)
    ports_complete = write_port_table(arguments, runs)
    clocks_complete = write_clock_table(arguments, runs)
    report(f"tables in {arguments.out}: summary.csv, slice_ports.csv, clock_alignment.csv")
    if not (ports_complete and clocks_complete):
        report("FAIL, a run did not finish, so the tables leave it out")
        return 1
    if not all(passed):
        report(f"FAIL, {passed.count(False)} of {len(runs)} runs failed")
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
