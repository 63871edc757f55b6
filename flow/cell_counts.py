#!/usr/bin/env python3
"""Standard cells per core and outside the cores in a flat netlist, and the total at other core counts."""
import re
import sys


def liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as library:
            for line in library:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
    return areas


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_counts.py NETLIST LIBERTY...")
    areas = liberty_areas(sys.argv[2:])
    cells = {}
    memories = {}
    instance = re.compile(r'^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($')
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master not in areas:
                sys.exit(f"no Liberty area for {master} ({name})")
            core = re.match(r'\\?g_core\[(\d+)\]\.u_core\.', name)
            region = f"core {core.group(1)}" if core else "outside"
            if master.startswith("RM_IHPSG13"):
                memories[region] = memories.get(region, 0) + 1
                continue
            count, area = cells.get(region, (0, 0.0))
            cells[region] = (count + 1, area + areas[master])
    if not cells:
        sys.exit("no cells found")

    cores = sorted(region for region in cells if region != "outside")
    outside = cells.get("outside", (0, 0.0))
    print(f"{'region':10} {'cells':>8} {'area_um2':>11} {'memories':>8}")
    for region in cores + ["outside"]:
        count, area = cells.get(region, (0, 0.0))
        print(f"{region:10} {count:8d} {area:11.0f} {memories.get(region, 0):8d}")
    total = sum(count for count, _ in cells.values())
    total_area = sum(area for _, area in cells.values())
    print(f"{'total':10} {total:8d} {total_area:11.0f} {sum(memories.values()):8d}")

    if cores:
        per_core = sum(cells[region][0] for region in cores) / len(cores)
        print()
        print("estimate: outside + NUM_CORES x mean core")
        for number in (2, 3, 4):
            estimate = outside[0] + number * per_core
            print(f"NUM_CORES {number}: {estimate:8.0f} cells, {estimate - 100000:+8.0f} from 100,000")


if __name__ == "__main__":
    main()
