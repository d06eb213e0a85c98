#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

WITHDRAWN = {"fakeram_256x128"}  # withdrawn by the memory release
REQUIRED = ("fakeram_256x64", "fakeram7_128x64")  # HPE_PART_MEMORIES in flow/common.mk


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    name = macros[0]
    width, height = (float(v) for v in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())
    pins = {}
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[re.sub(r"\[\d+\]$", "", pin)] = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
    return {"name": name, "macros": macros, "width_um": width, "height_um": height, "pins": pins}


def read_lib(path):
    text = open(path).read()
    cells = re.findall(r"^\s*cell\s*\(\s*(\S+?)\s*\)", text, re.M)
    name = cells[0]
    area = float(re.search(r"^\s*area\s*:\s*(\S+)\s*;", text, re.M).group(1))
    pins = {}
    for match in re.finditer(r"^\s*(?:pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text, re.M):
        depth, position, own = 1, match.end(), []
        while depth:
            character = text[position]
            depth += {"{": 1, "}": -1}.get(character, 0)
            if depth == 1:
                own.append(character)
            position += 1
        direction = re.search(r"direction\s*:\s*(\w+)", "".join(own))
        pins[match.group(1)] = direction.group(1).lower()
    return {"name": name, "cells": cells, "area_um2": area, "pins": pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/memories")
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    memories = []
    errors = []
    for entry in sorted(os.listdir(lef_dir)):
        if not re.match(r"fakeram.*\.lef$", entry):
            continue
        name = entry[:-4]
        if name in WITHDRAWN:
            print(f"memory_list: {name} left out (withdrawn)")
            continue
        lef_path = os.path.join(lef_dir, entry)
        lib_path = os.path.join(lib_dir, name + ".lib")
        if not os.path.isfile(lib_path):
            errors.append(f"{name}: no Liberty view at {lib_path}")
            continue
        lef = read_lef(lef_path)
        lib = read_lib(lib_path)
        if lef["name"] != name or lib["name"] != name:
            errors.append(f"{name}: LEF names {lef['name']}, Liberty names {lib['name']}")
        if lef["pins"] != lib["pins"]:
            errors.append(f"{name}: LEF and Liberty signal pins differ")
        for declared in sorted(WITHDRAWN & set(lef["macros"] + lib["cells"])):
            errors.append(f"{name}: its views declare the withdrawn {declared}")
        memories.append({
            "name": name,
            "lef": lef_path,
            "lib": lib_path,
            "width_um": lef["width_um"],
            "height_um": lef["height_um"],
            "area_um2": round(lef["width_um"] * lef["height_um"], 4),
            "pins": sorted(lef["pins"]),
        })
    listed = {memory["name"] for memory in memories}
    for name in REQUIRED:
        if name not in listed:
            errors.append(f"{name}: needed by the partition and not in the kit under {lef_dir}")
    if errors:
        for error in errors:
            print("memory_list: " + error, file=sys.stderr)
        return 1
    if not memories:
        print(f"memory_list: no fakeram views under {lef_dir}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "memories.json"), "w") as stream:
        json.dump({"withdrawn": sorted(WITHDRAWN), "memories": memories}, stream, indent=2)
        stream.write("\n")

    flow_home = os.environ.get("FLOW_HOME", "")
    def portable(path):
        if flow_home and path.startswith(flow_home.rstrip("/") + "/"):
            return "$(FLOW_HOME)" + path[len(flow_home.rstrip("/")):]
        return path

    with open(os.path.join(args.out, "memories.mk"), "w") as stream:
        stream.write("# Written by scripts/memory_list.py\n")
        stream.write("MEMORY_NAMES := " + " ".join(m["name"] for m in memories) + "\n")
        for memory in memories:
            stream.write(f"MEMORY_LEF.{memory['name']} := {portable(memory['lef'])}\n")
            stream.write(f"MEMORY_LIB.{memory['name']} := {portable(memory['lib'])}\n")
    print(f"memory_list: {len(memories)} memories in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
