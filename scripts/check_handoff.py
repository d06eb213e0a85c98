#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys

from handoff_manifest import CORNERS, LEVELS, digest, views

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class Check:
    def __init__(self):
        self.failures = 0

    def ok(self, text):
        print(f"ok {text}")

    def fail(self, text):
        print(f"FAIL {text}")
        self.failures += 1


def check_manifest(check, folder):
    path = os.path.join(folder, "manifest.csv")
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        check.fail(f"manifest: {path} cannot be read ({error.strerror or error})")
        return
    listed = {row.get("file"): row for row in rows}
    for level in LEVELS:
        expected = [name for name, *_ in views(level)]
        absent = [name for name in expected if name not in listed]
        if absent:
            check.fail(f"manifest: {len(absent)} views of {level} not listed, first {absent[0]}")
            continue
        wrong = []
        for name in expected:
            row = listed[name]
            file = os.path.join(folder, name)
            if not row.get("run") or not row.get("commit"):
                wrong.append(f"{name} (no run or commit)")
            elif row.get("level") != level:
                wrong.append(f"{name} (level {row.get('level')})")
            elif not os.path.isfile(file):
                wrong.append(f"{name} (missing)")
            elif str(os.path.getsize(file)) != row.get("bytes") or digest(file) != row.get("sha256"):
                wrong.append(f"{name} (size or sha256 differs)")
        if wrong:
            check.fail(f"manifest: {len(wrong)} files of {level} do not match, first {wrong[0]}")
        else:
            check.ok(f"manifest: {len(expected)} files of {level} match their size and sha256, run {listed[expected[0]]['run']}, commit {listed[expected[0]]['commit']}")
    unknown = sorted(set(listed) - {name for level in LEVELS for name, *_ in views(level)})
    if unknown:
        check.fail(f"manifest: lists files that are no view, first {unknown[0]}")


# Runs one OpenROAD session and passes its ok and FAIL lines on. A session
# that crashes, times out or stops before its last line fails.
def session(check, name, script, environment, log, threads, timeout):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", os.path.join(SCRIPTS, script)]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        check.fail(f"{name}: no result after {timeout} s, see {log}")
        return
    except OSError as error:
        check.fail(f"{name}: openroad cannot be run ({error.strerror or error})")
        return
    with open(log, errors="replace") as stream:
        lines = [line.rstrip("\n") for line in stream]
    finished = False
    for line in lines:
        if line.startswith("ok "):
            check.ok(line[3:])
        elif line.startswith("FAIL "):
            check.fail(line[5:])
        elif line == "done":
            finished = True
    if not finished:
        check.fail(f"{name}: stopped before its end (exit {result.returncode}), see {log}")
    elif result.returncode != 0 and not any(line.startswith("FAIL ") for line in lines):
        check.fail(f"{name}: exit {result.returncode} without a FAIL line, see {log}")


def read_pins(path):
    pins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: '{line.strip()}' is not a name and a direction")
            pins[fields[0]] = fields[1]
    return pins


def compare_ports(check, level, lef_path, netlist_path):
    for path in (lef_path, netlist_path):
        if not os.path.isfile(path):
            check.fail(f"{level} ports: no pin list {path}, since its session stopped")
            return
    try:
        lef = read_pins(lef_path)
        netlist = read_pins(netlist_path)
    except (OSError, ValueError) as error:
        check.fail(f"{level} ports: {error}")
        return
    if not lef or not netlist:
        check.fail(f"{level} ports: empty pin list")
        return
    missing = sorted(set(lef) - set(netlist))
    extra = sorted(set(netlist) - set(lef))
    flipped = sorted(name for name in set(lef) & set(netlist) if lef[name] != netlist[name])
    if missing:
        check.fail(f"{level} {level}.v: {len(missing)} LEF pins not among the netlist's ports, first {missing[0]}")
    if extra:
        check.fail(f"{level} {level}.v: {len(extra)} netlist ports not in the LEF, first {extra[0]}")
    if flipped:
        check.fail(f"{level} {level}.v: {len(flipped)} ports with another direction than in the LEF, first {flipped[0]}")
    if not (missing or extra or flipped):
        check.ok(f"{level} {level}.v: {len(netlist)} ports match the LEF pins in name and direction")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--work", default="build/checks/handoff")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--memory-lef", action="append", default=[])
    parser.add_argument("--memory-lib", action="append", default=[])
    parser.add_argument("--cell-lib", action="append", default=[], help="CORNER=FILE")
    args = parser.parse_args()

    check = Check()
    cell_libs = {}
    for entry in args.cell_lib:
        corner, _, path = entry.partition("=")
        cell_libs.setdefault(corner, []).append(path)
    inputs = [args.tech_lef] + args.cell_lef + args.memory_lef + args.memory_lib + [path for paths in cell_libs.values() for path in paths]
    unreadable = [path for path in inputs if not os.path.isfile(path)]
    if unreadable or not args.cell_lef or not args.memory_lef or "SS" not in cell_libs:
        check.fail(f"kit views missing: {' '.join(unreadable) or 'cell LEF, memory LEF or SS Liberty not given'}")
        print("FAIL")
        return 1

    os.makedirs(args.work, exist_ok=True)
    check_manifest(check, args.dir)

    for level in LEVELS:
        lef_pins = os.path.join(args.work, f"{level}_lef_pins.txt")
        netlist_ports = os.path.join(args.work, f"{level}_netlist_ports.txt")
        for path in (lef_pins, netlist_ports):
            if os.path.exists(path):
                os.remove(path)
        session(check, f"{level} views", "check_handoff_views.tcl", {
            "CHECK_LEVEL": level, "CHECK_DIR": args.dir, "CHECK_TECH_LEF": args.tech_lef,
            "CHECK_CORNERS": " ".join(CORNERS), "CHECK_PINS": lef_pins,
            "CHECK_STRAP_LAYERS": "M8 M9" if level == "hpe_top" else "",
        }, os.path.join(args.work, f"{level}_views.log"), args.threads, args.timeout)

        # The top links against the partition's hand-off views, the partition against the SRAMs.
        if level == "hpe_top":
            lefs = [os.path.join(args.dir, "hpe_part.lef")]
            libs = [os.path.join(args.dir, "hpe_part_SS.lib")]
        else:
            lefs = args.memory_lef
            libs = args.memory_lib
        session(check, f"{level} netlist", "check_handoff_netlist.tcl", {
            "CHECK_LEVEL": level, "CHECK_DIR": args.dir, "CHECK_PORTS": netlist_ports,
            "CHECK_LEFS": " ".join([args.tech_lef] + args.cell_lef + lefs),
            "CHECK_LIBS": " ".join(cell_libs["SS"] + libs),
        }, os.path.join(args.work, f"{level}_netlist.log"), args.threads, args.timeout)
        compare_ports(check, level, lef_pins, netlist_ports)

    print("PASS" if check.failures == 0 else "FAIL")
    return 0 if check.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
