#!/usr/bin/env python3
"""Idle and partial-load standard-cell power against full load at each corner, with the breakdown of each run."""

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
CLOCK_GATE_CELL = re.compile(r"^sg13g2_slgcp_")

# Names of the corners in the reports
CORNER_NAMES = {"typ": "typical"}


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
        if len(fields) != 9 or fields[2] not in GROUPS:
            raise Failure(f"{path}: unreadable line {line[:120]}")
        try:
            power = [float(value) for value in fields[3:7]]
        except ValueError:
            raise Failure(f"{path}: unreadable line {line[:120]}")
        instances.append({
            "name": fields[0].replace("\\", ""),
            "cell": fields[1],
            "group": fields[2],
            "power": power,
            "loads": [load.replace("\\", "") for load in fields[7].split()],
            "clocks": fields[8].split(),
        })
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


# Every library that an analysis read must be of one voltage and temperature
def read_libraries(path):
    conditions = set()
    for line in read_lines(path):
        words = line.split()
        try:
            if len(words) != 3:
                raise ValueError
            conditions.add((float(words[1]), float(words[2])))
        except ValueError:
            raise Failure(f"{path}: unreadable line {line.strip()}")
    if not conditions:
        raise Failure(f"{path}: no libraries")
    if len(conditions) > 1:
        found = ", ".join(f"{voltage:.2f} V {temperature:.0f} C" for voltage, temperature in sorted(conditions))
        raise Failure(f"libraries of more than one corner ({found})")
    return conditions.pop()


# The SPEF that an analysis read and its extraction: the views' SPEF of a corner with its capacitance
# scale, or the flow's own
def read_extraction(path):
    lines = read_lines(path)
    fields = lines[0].split("\t") if len(lines) == 1 else []
    words = fields[1].split() if len(fields) == 2 else []
    if words != ["flow"] and (len(words) != 3 or words[0] != "views"):
        raise Failure(f"{path}: no extraction named")
    return fields[0], tuple(words)


def extraction_text(extraction):
    spef, words = extraction
    if words[0] == "flow":
        return f"{spef}, the flow's own extraction (vias at a tenth of the technology LEF's resistance, no corner scaling)"
    return (f"{spef}, the views' extraction of the {corner_name(words[1])} corner with sign-off's RC scaling "
            f"(capacitance x{words[2]}, vias at the technology LEF's resistance)")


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


def corner_name(corner):
    return CORNER_NAMES.get(corner, corner)


def corner_label(corner, conditions):
    return f"{corner_name(corner)} corner ({conditions[0]:.2f} V, {conditions[1]:.0f} C)"


# The clock network by clock and by its place: the tree from the clock port down to the gates or the
# registers, the gates themselves and the tree below them. Registers are split the same way by the
# tree that clocks them.
def clock_network(instances):
    driver = {}
    by_name = {instance["name"]: instance for instance in instances}
    for instance in instances:
        if instance["group"] == "clock":
            for load in instance["loads"]:
                driver.setdefault(load, instance["name"])
    gated = {}

    # Whether the clock leaving a cell has passed a gate, cached along the way up
    def gated_output(name):
        chain = []
        current = name
        while current is not None and current not in gated and not CLOCK_GATE_CELL.match(by_name[current]["cell"]):
            chain.append(current)
            current = driver.get(current)
            if current in chain:
                current = None
        result = gated[current] if current in gated else current is not None
        for link in chain:
            gated[link] = result
        return result

    def below_gate(name):
        return name in driver and gated_output(driver[name])

    network = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    registers = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance in instances:
        clock = " and ".join(instance["clocks"]) or "no clock"
        if instance["group"] == "clock":
            if CLOCK_GATE_CELL.match(instance["cell"]):
                place = "clock gates"
            elif below_gate(instance["name"]):
                place = "tree below the gates"
            else:
                place = "tree from the port"
            entry = network[(clock, place)]
        elif instance["group"] == "sequential":
            entry = registers[(clock, "behind a gate" if below_gate(instance["name"]) else "ungated")]
        else:
            continue
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += instance["power"][index]
    return network, registers


def component_lines(title, parts, total):
    lines = [f"{title:<44}  Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share"]
    for key in sorted(parts):
        count, internal, switching, leakage, whole = parts[key]
        lines.append(f"{key[0] + ', ' + key[1]:<44}  {count:>5}  {milliwatts(internal):>13}  "
                     f"{milliwatts(switching):>14}  {milliwatts(leakage):>12}  {milliwatts(whole):>10}  "
                     f"{100 * whole / total:4.1f}%")
    return lines


def breakdown(run, corner, result):
    instances = result["instances"]
    owner = owners(instances)
    total = result["cells"]
    lines = [f"Power breakdown of the {run} run, window {result['window'][0]} to {result['window'][1]} ns, "
             f"{corner_label(corner, result['conditions'])}",
             f"Parasitics: {extraction_text(result['extraction'])}", ""]

    lines.append("Power group      Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)")
    for group in GROUPS:
        values = result["groups"][group]
        lines.append(f"{group:<15}  {milliwatts(values[0]):>13}  {milliwatts(values[1]):>14}  "
                     f"{milliwatts(values[2]):>12}  {milliwatts(values[3]):>10}")
    lines.append("")

    network, registers = clock_network(instances)
    lines += component_lines("Clock network", network, total)
    lines.append("")
    lines += component_lines("Registers by the tree that clocks them", registers, total)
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


def measure(run, folder, corner):
    label = f"{run} at the {corner_name(corner)} corner"
    try:
        conditions = read_libraries(f"{folder}/{corner}/libraries.txt")
        groups = read_groups(f"{folder}/{corner}/power.rpt")
        annotated, pins = read_annotation(f"{folder}/{corner}/annotation.rpt")
        if annotated < MIN_ANNOTATED * pins:
            raise Failure(f"activity on {annotated} of {pins} pins, under {MIN_ANNOTATED:.0%}")
        instances = read_instances(f"{folder}/{corner}/instances.tsv")

        # The instance table must add up to report_power's groups
        for group in GROUPS:
            listed = sum(instance["power"][3] for instance in instances if instance["group"] == group)
            reported = groups[group][3]
            if abs(listed - reported) > max(0.01 * reported, 1e-6):
                raise Failure(f"{group} instances add up to {listed:.6g} W, report_power gives {reported:.6g} W")

        cells = groups["total"][3] - groups["macro"][3] - groups["pad"][3]
        if cells <= 0:
            raise Failure("no standard-cell power")
        window = read_window(f"{folder}/window.txt")
        extraction = read_extraction(f"{folder}/{corner}/extraction.txt")
        if extraction[1][0] == "views" and extraction[1][1] != corner:
            raise Failure(f"parasitics of the {corner_name(extraction[1][1])} corner, {extraction[0]}")
    except Failure as failure:
        raise Failure(f"{label}: {failure}")
    return {"window": window, "groups": groups, "cells": cells, "macro": groups["macro"][3],
            "pins": (annotated, pins), "instances": instances, "conditions": conditions,
            "extraction": extraction}


# Internal, switching and leakage power of the standard cells and of the memories
def components(result):
    groups = result["groups"]
    cells = [groups["total"][index] - groups["macro"][index] - groups["pad"][index] for index in range(4)]
    return cells, groups["macro"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, help="corner folder, in the order of the table")
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--breakdown", required=True, help="file name with CORNER and RUN in place of those")
    parser.add_argument("--pending", nargs=2, metavar=("FILE", "PREFIX"),
                        help="list of open items, and the prefix of this layout's keys in it (PREFIX:RUN/CORNER)")
    arguments = parser.parse_args()
    corners = arguments.corner

    try:
        folders = dict(arguments.run)
        for run in TARGETS:
            if run not in folders:
                raise Failure(f"no {run} run given")
        results = {corner: {run: measure(run, folders[run], corner) for run in TARGETS} for corner in corners}
        for corner in corners:
            found = {results[corner][run]["conditions"] for run in TARGETS}
            if len(found) > 1:
                raise Failure(f"the runs at the {corner_name(corner)} corner read libraries of different corners")
            if len({results[corner][run]["extraction"] for run in TARGETS}) > 1:
                raise Failure(f"the runs at the {corner_name(corner)} corner read different parasitics")
        if len({results[corner]["workload"]["conditions"] for corner in corners}) < len(corners):
            raise Failure("two corners read libraries of the same voltage and temperature")
    except Failure as failure:
        print(f"FAIL power ratios: {failure}", file=sys.stderr)
        return 1

    labels = {corner: corner_label(corner, results[corner]["workload"]["conditions"]) for corner in corners}
    misses = []
    lines = ["Ratio of standard-cell power to full load", ""]
    lines += [f"Parasitics, {corner_name(corner)} corner: {extraction_text(results[corner]['workload']['extraction'])}"
              for corner in corners]
    lines += ["",
              f"{'':<8}  {'':<23}  {'':<12}" + "".join(f"    {labels[corner]:<34}" for corner in corners),
              f"{'Run':<8}  {'Window (ns)':<23}  {'Target':<12}" + "    Cells (mW)  Memories (mW)  Ratio" * len(corners),
              f"{'-' * 8}  {'-' * 23}  {'-' * 12}" + f"    {'-' * 10}  {'-' * 13}  {'-' * 5}" * len(corners)]
    for run, target in TARGETS.items():
        window = results[corners[0]][run]["window"]
        goal = "full load" if target is None else f"at most {target:.2f}"
        line = f"{run:<8}  {window[0]:>10.1f} to {window[1]:<9.1f}  {goal:<12}"
        for corner in corners:
            result = results[corner][run]
            ratio = result["cells"] / results[corner]["workload"]["cells"]
            line += f"    {milliwatts(result['cells']):>10}  {milliwatts(result['macro']):>13}  {ratio:5.3f}"
            if target is not None and ratio > target:
                misses.append((f"{run}/{corner}",
                               f"{run} at the {corner_name(corner)} corner: {ratio:.5f} of full load, above {target:.2f}"))
        lines.append(line)
    lines.append("")

    lines.append("Power by component (mW)")
    lines.append("")
    lines.append(f"{'':<8}  {'':<7}  {'Standard cells':<46}  Memories")
    lines.append(f"{'Run':<8}  {'Corner':<7}  " + "Internal  Switching  Leakage    Total     " * 2)
    lines.append(f"{'-' * 8}  {'-' * 7}  " + f"{'-' * 8}  {'-' * 9}  {'-' * 7}  {'-' * 7}     " * 2)
    for run in TARGETS:
        for corner in corners:
            cells, memories = components(results[corner][run])
            line = f"{run:<8}  {corner:<7}  "
            for values in (cells, memories):
                line += f"{milliwatts(values[0]):>8}  {milliwatts(values[1]):>9}  {milliwatts(values[2]):>7}  " \
                        f"{milliwatts(values[3]):>7}     "
            lines.append(line.rstrip())
    lines.append("")

    lines.append("Supply current of the full-load run, its average power over the supply voltage. The block has "
                 "one supply pair, so the current that VDD delivers returns through VSS.")
    lines.append("")
    lines.append(f"{'Corner':<7}  {'Part':<26}  Power (mW)  VDD (mA)  VSS (mA)")
    lines.append(f"{'-' * 7}  {'-' * 26}  ----------  --------  --------")
    for corner in corners:
        result = results[corner]["workload"]
        voltage = result["conditions"][0]
        groups = result["groups"]
        parts = [("clock network", groups["clock"][3]),
                 ("registers and logic", groups["sequential"][3] + groups["combinational"][3]),
                 ("standard cells", result["cells"]),
                 ("memories", result["macro"]),
                 ("total", result["cells"] + result["macro"])]
        for part, watts in parts:
            current = f"{watts / voltage * 1000:.3f}"
            lines.append(f"{corner:<7}  {part:<26}  {milliwatts(watts):>10}  {current:>8}  {current:>8}")
    lines.append("")

    lines.append("Cells is the standard cells' power (clock, sequential and combinational groups) with extracted "
                 "parasitics. Memories is the SRAM macros' own power, which the ratio leaves out.")
    lines.append("Activity annotated: " + ", ".join(
        f"{run} {results[corners[0]][run]['pins'][0]} of {results[corners[0]][run]['pins'][1]} pins"
        for run in TARGETS))

    # A miss listed as open stays in the table and the verdict, and one listed but met fails
    listed = set()
    if arguments.pending:
        path, prefix = arguments.pending
        try:
            with open(path) as listing:
                keys = {line.split()[0] for line in listing if line.strip()}
        except OSError as error:
            print(f"FAIL power ratios: {path}: {error.strerror}", file=sys.stderr)
            return 1
        listed = {key[len(prefix) + 1:] for key in keys if key.startswith(prefix + ":")}
    missed = {key for key, _ in misses}
    failing = [text for key, text in misses if key not in listed]
    stale = sorted(listed - missed)
    if failing or stale:
        verdict = "FAIL " + "; ".join(failing + [f"{arguments.pending[1]}:{key} is listed as open but met"
                                                 for key in stale])
    elif misses:
        verdict = "OPEN " + "; ".join(f"{text} (listed as {arguments.pending[1]}:{key})" for key, text in misses)
    else:
        verdict = "PASS"
    lines.append(verdict)

    lines = [line.rstrip() for line in lines]
    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    for corner in corners:
        for run in TARGETS:
            with open(arguments.breakdown.replace("CORNER", corner).replace("RUN", run), "w") as report:
                report.write("\n".join(breakdown(run, corner, results[corner][run])) + "\n")
    print("\n".join(lines))
    return 1 if verdict.startswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
