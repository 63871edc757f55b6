#!/usr/bin/env python3
"""Measurement windows of the testbench runs, and the netlist's activity over exactly that window."""

import argparse
import re
import sys

WINDOWS = {
    "workload": ("steady_start_ns", "steady_end_ns"),
    "partial": ("partial_start_ns", "partial_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}

# FIGURE and POWER WINDOW lines carry 0.1 ns
TOLERANCE_NS = 0.11

# A traced nanosecond costs the simulator about as much as this many untraced ones, which sets the
# segment lengths
TRACE_COST = 3.5

NET_LINE = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")


class Failure(Exception):
    pass


def read_log(path):
    try:
        with open(path) as log:
            return log.read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")


def window(run, path):
    lines = read_log(path)
    if any("BENCH FAIL" in line for line in lines) or "BENCH PASS" not in (line.strip() for line in lines):
        raise Failure(f"{path}: the run did not end with BENCH PASS")
    found = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = float(words[2])
    start_name, end_name = WINDOWS[run]
    for name in (start_name, end_name):
        if name not in found:
            raise Failure(f"{path}: no FIGURE {name} line")
    start, end = found[start_name], found[end_name]
    if end <= start:
        raise Failure(f"{path}: empty window {start} to {end} ns")
    return start, end


# Each segment is simulated untraced up to its start and traced to its end, in a run of its own.
# Later segments are made shorter so that the runs take about as long, and every inner boundary
# falls on an odd picosecond, where no core clock edge lies.
def segments(start, end, count):
    def bounds(cost):
        points = [start]
        for _ in range(count):
            points.append(points[-1] + (cost - points[-1]) / TRACE_COST)
        return points

    low, high = start, start + TRACE_COST * (end - start)
    for _ in range(100):
        middle = (low + high) / 2
        if bounds(middle)[-1] < end:
            low = middle
        else:
            high = middle
    points = bounds(high)
    inner = [round(point) + 0.001 for point in points[1:-1]]
    return list(zip([start] + inner, inner + [end]))


def same(first, second):
    return abs(first - second) <= TOLERANCE_NS


def check_segment(saif_path, log_path, start_ns, end_ns):
    lines = read_log(log_path)
    for line in lines:
        if "ERROR" in line or "BENCH FAIL" in line or re.search(r"failures [1-9]|rule breaks [1-9]", line):
            raise Failure(f"{log_path}: {line.strip()}")
    starts = [line.split()[3] for line in lines if line.startswith("POWER WINDOW start")]
    if len(starts) != 1 or not same(float(starts[0]), start_ns):
        raise Failure(f"{log_path}: tracing did not start at {start_ns} ns")
    end_ps = None
    try:
        with open(saif_path) as saif:
            for line in saif:
                if line.startswith("(DURATION "):
                    end_ps = int(line.split()[1].rstrip(")"))
                    break
    except OSError as error:
        raise Failure(f"{saif_path}: {error.strerror}")
    if end_ps is None:
        raise Failure(f"{saif_path}: no DURATION")
    if not same(end_ps / 1000, end_ns):
        raise Failure(f"{saif_path}: activity ends at {end_ps / 1000:.3f} ns, the segment at {end_ns} ns")
    return end_ps


# The simulator counts from the first $dumpvars but books the time before it as T0, and counts a rise
# there for every net that is high at that point. Both are taken out of each segment, the second
# exactly for nets that stay high and within one transition for the others. The segments come from
# one build, so their files match line by line. Only the design's own scope is kept, since the
# packages are written as further top-level instances.
def merge(scope, target, traces):
    sources = [open(path) for path, _, _ in traces]
    starts = [round(start_ns * 1000) for _, start_ns, _ in traces]
    ends = [end_ps for _, _, end_ps in traces]
    lengths = [end - start for start, end in zip(starts, ends)]
    duration = sum(lengths)
    path = []
    nets = 0
    with open(target, "w") as saif:
        for number, lines in enumerate(zip(*sources), 1):
            line = lines[0]
            words = line.split()
            if words[:1] == ["(INSTANCE"]:
                path.append(words[1])
            elif words == ["(NET"]:
                path.append("")
            match = NET_LINE.match(line)
            if not match:
                if any(other != line for other in lines[1:]) and not line.startswith("(DURATION "):
                    raise Failure(f"the segments differ at line {number}: {line.strip()}")
                if not path:
                    if line.startswith("(DURATION "):
                        line = f"(DURATION {duration})\n"
                    if words != [")"]:
                        saif.write(line)
                elif path[:len(scope)] == scope:
                    saif.write(line)
                if words == [")"] and path:
                    path.pop()
                continue
            if path[:len(scope)] != scope:
                continue
            high_total = 0
            toggle_total = 0
            for other, start_ps, end_ps, length in zip(lines, starts, ends, lengths):
                part = NET_LINE.match(other)
                if not part or part.group(1) != match.group(1):
                    raise Failure(f"the segments differ at line {number}: {other.strip()}")
                low, high, toggles = int(part.group(2)), int(part.group(3)), int(part.group(7))
                if int(part.group(4)) or int(part.group(5)):
                    raise Failure(f"{part.group(1).strip()} is floating or unknown at line {number}")
                if low + high != end_ps or low < start_ps:
                    raise Failure(f"{part.group(1).strip()} covers {low + high} ps, not a trace from {start_ps} ps")
                if high == length and toggles == 1:
                    toggles = 0
                high_total += high
                toggle_total += toggles
            saif.write(f"{match.group(1)}(T0 {duration - high_total}) (T1 {high_total}) (TZ 0) (TX 0) (TB 0) "
                       f"(TC {toggle_total}))\n")
            nets += 1
        saif.write(")\n")
    if any(source.readline() for source in sources):
        raise Failure("the segments differ in length")
    for source in sources:
        source.close()
    if not nets:
        raise Failure(f"no nets under {'/'.join(scope)}")
    return nets, duration


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    segment = commands.add_parser("segment", help="plusargs of one traced segment")
    segment.add_argument("run", choices=WINDOWS)
    segment.add_argument("reference_log")
    segment.add_argument("index", type=int)
    segment.add_argument("count", type=int)

    merging = commands.add_parser("merge", help="check the runs and merge the segments' activity")
    merging.add_argument("run", choices=WINDOWS)
    merging.add_argument("reference_log")
    merging.add_argument("netlist_log")
    merging.add_argument("scope")
    merging.add_argument("target")
    merging.add_argument("traces", nargs="+", help="activity files of the segments in order")

    arguments = parser.parse_args()
    try:
        expected = window(arguments.run, arguments.reference_log)
        if arguments.command == "segment":
            if not 1 <= arguments.index <= arguments.count:
                raise Failure(f"segment {arguments.index} of {arguments.count}")
            start, end = segments(*expected, arguments.count)[arguments.index - 1]
            print(f"+test={arguments.run} +power_from_ns={start:.3f} +power_to_ns={end:.3f}")
            return 0

        netlist = window(arguments.run, arguments.netlist_log)
        if not same(expected[0], netlist[0]) or not same(expected[1], netlist[1]):
            raise Failure(f"{arguments.netlist_log}: window {netlist[0]} to {netlist[1]} ns, "
                          f"the reference run's {expected[0]} to {expected[1]} ns")
        bounds = segments(*expected, len(arguments.traces))
        traces = []
        for trace, (start, end) in zip(arguments.traces, bounds):
            end_ps = check_segment(trace, re.sub(r"\.saif$", ".log", trace), start, end)
            traces.append((trace, start, end_ps))
        nets, duration = merge(arguments.scope.split("/"), arguments.target, traces)
        print(f"window {expected[0]} {expected[1]}")
        print(f"nets {nets} over {duration / 1000:.3f} ns in {len(traces)} segments")
        return 0
    except Failure as failure:
        print(f"FAIL power activity: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
