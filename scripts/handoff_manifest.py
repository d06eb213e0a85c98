#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

LEVELS = ("hpe_part", "hpe_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
FIELDS = ("file", "level", "view", "corner", "mode", "run", "commit", "source", "bytes", "sha256")

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
SOURCES = {
    "hpe_part": {"odb": "build/hpe_part/final.odb", "gds": "build/hpe_part/final.gds",
                 "v": "build/hpe_part/final.v", "spef": "build/hpe_part/final.spef"},
    "hpe_top": {"odb": "build/hpe_top/final.odb", "gds": "build/hpe_top/final.gds",
                "v": "build/hpe_top/final.v", "spef": "build/hpe_top/eco.spef"},
}


def views(level):
    source = SOURCES[level]
    rows = [
        (f"{level}.gds", "gds", "", "", source["gds"]),
        (f"{level}.lef", "lef", "", "", source["odb"]),
        (f"{level}.v", "netlist", "", "", source["v"]),
        (f"{level}.pg.v", "netlist with supplies", "", "", source["odb"]),
        (f"{level}.spef", "spef", " ".join(CORNERS), "", source["spef"]),
    ]
    rows += [(f"{level}_{corner}.lib", "liberty", corner, "func", source["odb"]) for corner in CORNERS]
    rows += [(f"{level}_{mode}.sdc", "sdc", "", mode, source["odb"]) for mode in MODES]
    return rows


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise RuntimeError(f"git rev-parse failed: {head.stderr.strip()}")
    changed = subprocess.run(["git", "status", "--porcelain", ], capture_output=True, text=True)
    if changed.returncode != 0:
        raise RuntimeError(f"git status failed: {changed.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if changed.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN")
    args = parser.parse_args()

    runs = {}
    for entry in args.run:
        level, _, name = entry.partition("=")
        if level not in LEVELS:
            print(f"handoff_manifest: unknown level in --run {entry}", file=sys.stderr)
            return 1
        if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9._-]*", name):
            print(f"handoff_manifest: no run name for {level}, give HANDOFF_RUN_{'PART' if level == 'hpe_part' else 'TOP'}=NAME (the run of record, as the hand-off note gives it)", file=sys.stderr)
            return 1
        runs[level] = name
    missing_runs = [level for level in LEVELS if level not in runs]
    if missing_runs:
        print(f"handoff_manifest: no run name for {' '.join(missing_runs)}", file=sys.stderr)
        return 1

    try:
        revision = commit()
    except (OSError, RuntimeError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    rows = []
    missing = []
    for level in LEVELS:
        for name, view, corner, mode, source in views(level):
            path = os.path.join(args.dir, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(path)
                continue
            rows.append({"file": name, "level": level, "view": view, "corner": corner, "mode": mode,
                         "run": runs[level], "commit": revision, "source": source,
                         "bytes": os.path.getsize(path), "sha256": digest(path)})
    if missing:
        print(f"handoff_manifest: missing or empty: {' '.join(missing)}", file=sys.stderr)
        return 1

    with open(args.out + ".partial", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    os.replace(args.out + ".partial", args.out)

    for row in rows:
        print(f"{row['file']:<20} {row['level']:<9} {row['view']:<22} {row['corner'] or row['mode'] or '-':<9} {row['bytes']:>11,}")
    print(f"handoff: {len(rows)} files in {args.dir}, runs {runs['hpe_part']} and {runs['hpe_top']}, commit {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
