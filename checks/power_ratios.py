#!/usr/bin/env python3
"""Idle and partial-load standard-cell power against full load, with the breakdown of each run."""

import argparse
import re
import sys
from collections import defaultdict

# Runs in the order of the table, with the largest ratio to full load that each may reach
TARGETS = {"workload": None, "partial": 0.40, "idle": 0.15}
MIN_ANNOTATED = 0.95
GROUPS = ("clock", "sequential", "combinational", "macro")
UNITS = ("u_packet_router", "u_output_merge", "u_stream_fifo")
TOP_COUNT = 20

# Instances that the layout adds at the top take names of these kinds
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|memory_clock_buffer_)")
SEQUENTIAL_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")


class Failure(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")


def read_groups(path):
    groups = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[words[0].lower()] = [float(word) for word in words[1:5]]
            except ValueError:
                raise Failure(f"{path}: unreadable line {line.strip()}")
    if set(groups) != {"sequential", "combinational", "clock", "macro", "pad", "total"}:
        raise Failure(f"{path}: power groups missing, found {sorted(groups)}")
    return groups


# Only activity from the simulation counts, not defaults or other sources
def read_annotation(path):
    counts = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if "saif" not in counts or "unannotated" not in counts:
        raise Failure(f"{path}: no annotation counts")
    return counts["saif"], sum(counts.values())


def read_window(path):
    lines = read_lines(path)
    words = lines[0].split() if lines else []
    if len(words) != 3 or words[0] != "window":
        raise Failure(f"{path}: no window line")
    return float(words[1]), float(words[2])


def read_instances(path):
    instances = []
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) != 8 or fields[2] not in GROUPS:
            raise Failure(f"{path}: unreadable line {line[:120]}")
        instances.append({
            "name": fields[0].replace("\\", ""),
            "cell": fields[1],
            "group": fields[2],
            "power": [float(value) for value in fields[3:7]],
            "loads": [load.replace("\\", "") for load in fields[7].split()],
        })
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def unit_of(name):
    first = name.split(".")[0]
    if first.startswith("g_core[") or first in UNITS:
        return first
    return "rest"


# A cell at the top of the hierarchy (the clock tree and buffers that the layout added, and the stream
# FIFO's logic, which synthesis flattens) counts with the unit that all its loads belong to, and as
# shared where they belong to several.
def owners(instances):
    by_name = {instance["name"]: instance for instance in instances}
    found = {}

    def owner(name, seen):
        if name in found:
            return found[name]
        instance = by_name.get(name)
        if instance is None or "." in name or not instance["loads"] or name in seen:
            result = unit_of(name)
        else:
            seen.add(name)
            units = {owner(load, seen) for load in instance["loads"]}
            result = units.pop() if len(units) == 1 else "shared"
        found[name] = result
        return result

    sys.setrecursionlimit(100000)
    return {instance["name"]: owner(instance["name"], set()) for instance in instances}


def group_key(instance, owner):
    name = instance["name"]
    if instance["cell"].startswith("sg13g2_tie"):
        return "tie cells"
    if "." not in name:
        if CLOCK_TREE.match(name):
            return f"clock tree buffers for {owner}"
        if re.match(r"^_\d+_$", name):
            return "top-level logic"
        if not SEQUENTIAL_CELL.match(instance["cell"]):
            return f"layout buffers for {owner}"
    match = re.match(r"^(.*)\.(_\d+_)$", name)
    if match:
        return f"{match.group(1)} logic"
    match = re.match(r"^(.*?)(\[\d+\])*(\$_\w+)?$", name)
    if match and match.group(1):
        return match.group(1)
    return name


def milliwatts(watts):
    return f"{watts * 1000:.3f}"


def breakdown(run, result):
    instances = result["instances"]
    owner = owners(instances)
    total = result["cells"]
    lines = [f"Power breakdown of the {run} run, window {result['window'][0]} to {result['window'][1]} ns, "
             f"typical corner", ""]

    lines.append("Power group      Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)")
    for group in GROUPS:
        values = result["groups"][group]
        lines.append(f"{group:<15}  {milliwatts(values[0]):>13}  {milliwatts(values[1]):>14}  "
                     f"{milliwatts(values[2]):>12}  {milliwatts(values[3]):>10}")
    lines.append("")

    for title, unit in (("Hierarchy (cell names)", lambda item: unit_of(item["name"])),
                        ("Hierarchy (top-level cells counted with the units they drive)",
                         lambda item: owner[item["name"]])):
        sums = defaultdict(lambda: defaultdict(float))
        counts = defaultdict(lambda: defaultdict(int))
        for instance in instances:
            if instance["group"] == "macro":
                continue
            key = unit(instance)
            sums[key][instance["group"]] += instance["power"][3]
            counts[key]["cells"] += 1
            if instance["group"] == "sequential":
                counts[key]["flops"] += 1
        lines.append(title)
        lines.append("Unit                              Cells  Flops  Clock (mW)  Sequential (mW)  "
                     "Combinational (mW)  Total (mW)  Share")
        order = sorted(key for key in sums if key.startswith("g_core[")) + \
            [key for key in UNITS + ("shared", "rest") if key in sums]
        for key in order:
            part = sums[key]
            whole = sum(part.values())
            lines.append(f"{key:<32}  {counts[key]['cells']:>5}  {counts[key]['flops']:>5}  "
                         f"{milliwatts(part['clock']):>10}  {milliwatts(part['sequential']):>15}  "
                         f"{milliwatts(part['combinational']):>18}  {milliwatts(whole):>10}  "
                         f"{100 * whole / total:4.1f}%")
        lines.append("")

    cells = [instance for instance in instances if instance["group"] != "macro"]
    grouped = defaultdict(lambda: [0.0, 0, ""])
    for instance in cells:
        entry = grouped[group_key(instance, owner[instance["name"]])]
        entry[0] += instance["power"][3]
        entry[1] += 1
        entry[2] = instance["group"] if entry[2] in ("", instance["group"]) else "mixed"
    lines.append(f"Top {TOP_COUNT} instance groups                                          Cells  Group          "
                 "Total (mW)")
    for key, (power, count, group) in sorted(grouped.items(), key=lambda item: -item[1][0])[:TOP_COUNT]:
        lines.append(f"{key:<64}  {count:>5}  {group:<13}  {milliwatts(power):>10}")
    lines.append("")

    lines.append(f"Top {TOP_COUNT} instances                                   Cell                 Group          "
                 "Total (mW)")
    for instance in sorted(cells, key=lambda item: -item["power"][3])[:TOP_COUNT]:
        lines.append(f"{instance['name']:<52}  {instance['cell']:<19}  {instance['group']:<13}  "
                     f"{milliwatts(instance['power'][3]):>10}")
    return lines


def measure(run, folder):
    groups = read_groups(f"{folder}/power.rpt")
    annotated, pins = read_annotation(f"{folder}/annotation.rpt")
    if annotated < MIN_ANNOTATED * pins:
        raise Failure(f"{run}: activity on {annotated} of {pins} pins, under {MIN_ANNOTATED:.0%}")
    instances = read_instances(f"{folder}/instances.tsv")

    # The instance table must add up to report_power's groups
    for group in GROUPS:
        listed = sum(instance["power"][3] for instance in instances if instance["group"] == group)
        reported = groups[group][3]
        if abs(listed - reported) > max(0.01 * reported, 1e-6):
            raise Failure(f"{run}: {group} instances add up to {listed:.6g} W, report_power gives {reported:.6g} W")

    cells = groups["total"][3] - groups["macro"][3] - groups["pad"][3]
    if cells <= 0:
        raise Failure(f"{run}: no standard-cell power")
    return {"window": read_window(f"{folder}/window.txt"), "groups": groups, "cells": cells,
            "macro": groups["macro"][3], "pins": (annotated, pins), "instances": instances}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--breakdown", required=True, help="file name with RUN in place of the run")
    arguments = parser.parse_args()

    try:
        folders = dict(arguments.run)
        for run in TARGETS:
            if run not in folders:
                raise Failure(f"no {run} run given")
        results = {run: measure(run, folders[run]) for run in TARGETS}
    except Failure as failure:
        print(f"FAIL power ratios: {failure}", file=sys.stderr)
        return 1

    full = results["workload"]["cells"]
    misses = []
    lines = ["Run       Window (ns)              Cells (mW)  Memories (mW)  Ratio to full load  Target",
             "--------  -----------------------  ----------  -------------  ------------------  ------------"]
    for run, target in TARGETS.items():
        result = results[run]
        ratio = result["cells"] / full
        window = f"{result['window'][0]:.1f} to {result['window'][1]:.1f}"
        goal = "full load" if target is None else f"at most {target:.2f}"
        lines.append(f"{run:<8}  {window:<23}  {milliwatts(result['cells']):>10}  {milliwatts(result['macro']):>13}  "
                     f"{ratio:>18.3f}  {goal}")
        if target is not None and ratio > target:
            misses.append(f"{run} at {ratio:.3f} of full load, above {target:.2f}")
    lines.append("")
    lines.append("Cells is the standard cells' power (clock, sequential and combinational groups) at the "
                 "typical corner with extracted parasitics. Memories is the SRAM macros' own power, which "
                 "the ratio leaves out.")
    lines.append("Activity annotated: " + ", ".join(
        f"{run} {results[run]['pins'][0]} of {results[run]['pins'][1]} pins" for run in TARGETS))
    lines.append("PASS" if not misses else "FAIL " + "; ".join(misses))

    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    for run in TARGETS:
        with open(arguments.breakdown.replace("RUN", run), "w") as report:
            report.write("\n".join(breakdown(run, results[run])) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
