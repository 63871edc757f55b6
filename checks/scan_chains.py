#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, traced from each scan_in bit to its scan_out bit."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (\\\S+)                                   # escaped identifier
  | ([A-Za-z_][A-Za-z0-9_$]*)                 # identifier
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)   # sized constant
  | (\d+)                                     # number
  | ([()\[\]{},.;:=#])                        # punctuation
  | (\S)                                      # anything else
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

# Register name of the first stage in both synchronizer modules
FIRST_STAGE = r"(^|\.)stage1(\W|$)"


class NetlistError(Exception):
    pass


# Cell models

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.function = None
        self.constant = None

    @property
    def is_scan_flop(self):
        return {"SCD", "SCE", "CLK"} <= set(self.inputs) and "Q" in self.outputs

    @property
    def is_clock_gate(self):
        return "GCLK" in self.outputs and "CLK" in self.inputs

    @property
    def is_sequential(self):
        clocks = {"CLK", "GATE", "GATE_N"}
        return bool(clocks & set(self.inputs)) and not self.is_clock_gate


def read_cells(paths):
    """Pin directions of every module in the models, and which cells are plain buffers, inverters or ties."""
    cells = {}
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.MULTILINE)
    primitive = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*([\w']+)\s*\)\s*;", re.MULTILINE)
    for path in paths:
        text = COMMENTS.sub("", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            cell = Cell(match.group(1))
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(2), flags=re.DOTALL)
            for direction, names in declaration.findall(body):
                names = [name.strip() for name in names.split(",") if name.strip()]
                (cell.inputs if direction == "input" else cell.outputs).extend(names)
            gates = primitive.findall(body)
            others = re.findall(r"^\s*(?!input|output|reg|wire|buf|not)(\w+)\s*\(", body, re.MULTILINE)
            if len(gates) == 1 and not others and len(cell.outputs) == 1:
                kind, output, source = gates[0]
                if output == cell.outputs[0] and source in ("1'b0", "1'b1") and not cell.inputs:
                    cell.constant = source
                elif output == cell.outputs[0] and cell.inputs == [source]:
                    cell.function = kind
            cells[cell.name] = cell
    return cells


# Netlist

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.alias = {}
        self.drivers = {}
        self.sinks = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def statements(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark, other = match.groups()
        if other:
            raise NetlistError(f"unexpected character {other!r} at offset {match.start()}")
        token = escaped[1:] if escaped else (word or constant or number or mark)
        kind = "name" if (escaped or word) else "const" if constant else "num" if number else "mark"
        tokens.append((kind, token))
        if mark == ";" or word == "endmodule":
            yield tokens
            tokens = []
    if any(kind != "mark" for kind, _ in tokens):
        raise NetlistError("netlist ends inside a statement")


def parse_expression(tokens, position):
    """One connection: a net, a bit of a net, a constant or a concatenation; returns the bits, MSB first."""
    kind, token = tokens[position]
    if token == ")" and kind == "mark":
        return [], position
    if token == "{" and kind == "mark":
        bits = []
        position += 1
        while True:
            part, position = parse_expression(tokens, position)
            bits.extend(part)
            kind, token = tokens[position]
            position += 1
            if token == "}":
                return bits, position
            if token != ",":
                raise NetlistError(f"unparsed concatenation near {token!r}")
    if kind == "const":
        value = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", token)
        width = int(value.group(1) or 32)
        if value.group(2) in "bB" and len(value.group(3)) == width:
            return [f"1'b{bit}" for bit in value.group(3)], position + 1
        number = int(value.group(3), {"b": 2, "o": 8, "d": 10, "h": 16}[value.group(2).lower()])
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))], position + 1
    if kind != "name":
        raise NetlistError(f"unparsed connection near {token!r}")
    name = token
    position += 1
    if tokens[position][1] == "[":
        index = tokens[position + 1][1]
        if tokens[position + 2][1] != "]":
            raise NetlistError(f"part select {name}[{index}...] is not read")
        return [f"{name}[{index}]"], position + 3
    return [name], position


def read_netlist(path, cells):
    netlist = Netlist()
    text = COMMENTS.sub("", open(path).read())
    for tokens in statements(text):
        head = tokens[0][1]
        if head == "module":
            if netlist.module is not None:
                raise NetlistError(f"second module {tokens[1][1]}: the netlist must be flat")
            netlist.module = tokens[1][1]
        elif head == "endmodule":
            continue
        elif head in ("input", "output", "inout"):
            words = [token for kind, token in tokens[1:] if kind != "mark"]
            bits = None
            if tokens[1][1] == "[":
                msb, lsb = int(tokens[2][1]), int(tokens[4][1])
                bits = range(min(msb, lsb), max(msb, lsb) + 1)
                words = words[2:]
            for name in words:
                netlist.widths[name] = len(bits) if bits else 1
                for bit in (bits if bits else [None]):
                    port = name if bit is None else f"{name}[{bit}]"
                    netlist.ports[port] = head
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            equal = [token for _, token in tokens].index("=")
            left, _ = parse_expression(tokens, 1)
            right, _ = parse_expression(tokens, equal + 1)
            if len(left) != 1 or len(right) != 1:
                raise NetlistError(f"assign of more than one bit to {left}")
            netlist.alias[left[0]] = right[0]
        elif tokens[0][0] == "name" and tokens[1][0] == "name" and tokens[2][1] == "(":
            if head not in cells:
                raise NetlistError(f"instance {tokens[1][1]} of {head}, which no cell model defines")
            instance = Instance(cells[head], tokens[1][1])
            position = 3
            while tokens[position][1] != ")":
                if tokens[position][1] != "." or tokens[position + 2][1] != "(":
                    raise NetlistError(f"instance {instance.name}: connections must be named")
                pin = tokens[position + 1][1]
                bits, position = parse_expression(tokens, position + 3)
                if tokens[position][1] != ")":
                    raise NetlistError(f"instance {instance.name}: unparsed connection of {pin}")
                position += 1
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                elif bits:
                    for index, bit in enumerate(reversed(bits)):
                        instance.pins[f"{pin}[{index}]"] = bit
                if tokens[position][1] == ",":
                    position += 1
            netlist.instances.append(instance)
        else:
            raise NetlistError("unparsed statement: " + " ".join(token for _, token in tokens[:8]))
    if netlist.module is None:
        raise NetlistError("no module in the netlist")

    # drivers and loads of every net
    for port, direction in netlist.ports.items():
        net = netlist.net(port)
        if direction == "input":
            netlist.drivers[net] = ("port", port)
        else:
            netlist.sinks.setdefault(net, []).append(("port", port))
    for instance in netlist.instances:
        for pin, net in instance.pins.items():
            net = instance.pins[pin] = netlist.net(net)
            base = pin.split("[")[0]
            if base in instance.cell.outputs:
                if net in netlist.drivers:
                    raise NetlistError(f"net {net} has two drivers: {netlist.drivers[net]} and {instance.name}/{pin}")
                netlist.drivers[net] = (instance, pin)
            else:
                netlist.sinks.setdefault(net, []).append((instance, pin))
    return netlist


# Tracing

def through_buffers(netlist, net):
    """Nets reached from net through buffers and inverters, each with its inversion."""
    reached = [(net, False)]
    queue = [(net, False)]
    seen = {net}
    while queue:
        net, inverted = queue.pop()
        for instance, pin in netlist.sinks.get(net, []):
            if instance == "port" or instance.cell.function is None:
                continue
            output = instance.pins.get(instance.cell.outputs[0])
            if output is None or output in seen:
                continue
            seen.add(output)
            flipped = inverted ^ (instance.cell.function == "not")
            reached.append((output, flipped))
            queue.append((output, flipped))
    return reached


def scan_successors(netlist, net):
    """Scan data pins and scan outputs fed by net through buffers and inverters."""
    found = []
    for reached, inverted in through_buffers(netlist, net):
        for instance, pin in netlist.sinks.get(reached, []):
            if instance == "port" and pin.startswith("scan_out["):
                found.append(("port", pin, inverted))
            elif pin == "SCD" and instance.cell.is_scan_flop:
                found.append((instance, pin, inverted))
    return found


def source(netlist, net, steps, clock_gates):
    """Walks back from net through buffers, inverters and, when asked, clock gates."""
    inverted = False
    for _ in range(steps):
        driver = netlist.drivers.get(net)
        if net in ("1'b0", "1'b1"):
            return ("constant", net), inverted
        if driver is None:
            return ("undriven", net), inverted
        instance, pin = driver
        if instance == "port":
            return ("port", pin), inverted
        cell = instance.cell
        if cell.constant is not None:
            return ("constant", cell.constant), inverted
        if cell.function is not None:
            inverted ^= cell.function == "not"
            net = instance.pins.get(cell.inputs[0])
        elif clock_gates and cell.is_clock_gate:
            net = instance.pins.get("CLK")
        else:
            return ("cell", instance), inverted
        if net is None:
            return ("undriven", f"{instance.name}/{cell.inputs[0]}"), inverted
    return ("deep", net), inverted


def read_spares_used(path):
    """Spare cells that a change used, as the ECO stage lists them: a header line, then instance, master
    and role on each line."""
    used = {}
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise NetlistError(f"{path} does not begin with its header line")
    for line in lines:
        if line.startswith("#"):
            continue
        match = re.fullmatch(r"(spare_\S+)\t(sg13g2_\w+)\t(.+)", line)
        if match is None or match.group(1) in used:
            raise NetlistError(f"unparsed or repeated line in {path}: {line!r}")
        used[match.group(1)] = match.group(2)
    return used


def trace(netlist, first_stage=FIRST_STAGE, used=None):
    failures = []
    used = used or {}
    chains = netlist.widths.get("scan_in", 0)
    if chains == 0 or netlist.widths.get("scan_out") != chains:
        raise NetlistError("scan_in and scan_out are missing or differ in width")

    # Unused spare flops belong to no chain, with every input tied off. A used one, which the list must
    # name, is a scan flop like any other.
    names = {instance.name: instance for instance in netlist.instances}
    for name, master in used.items():
        if name not in names:
            failures.append(f"{name} is listed as used but is not in the netlist")
        elif names[name].cell.name != master:
            failures.append(f"{name} is listed as {master} but is {names[name].cell.name}")

    def is_spare(instance):
        return instance.name.startswith("spare_") and instance.name not in used

    spares = [instance for instance in netlist.instances if instance.cell.is_sequential and is_spare(instance)]
    for spare in spares:
        for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"):
            origin, _ = source(netlist, spare.pins.get(pin), 64, clock_gates=False)
            if origin[0] != "constant":
                failures.append(f"spare flop {spare.name} has {pin} on a signal, not tied off")
    for name in used:
        if name in names and names[name].cell.is_sequential:
            origin, _ = source(netlist, names[name].pins.get("CLK"), 64, clock_gates=False)
            if origin[0] == "constant":
                failures.append(f"spare flop {name} is listed as used but has its clock tied off")
    flops = [instance for instance in netlist.instances if instance.cell.is_scan_flop and not is_spare(instance)]
    plain = [instance for instance in netlist.instances
             if instance.cell.is_sequential and not instance.cell.is_scan_flop and not is_spare(instance)]
    for instance in plain[:5]:
        failures.append(f"{instance.name} ({instance.cell.name}) is not a scan flop")
    if len(plain) > 5:
        failures.append(f"{len(plain) - 5} more registers are not scan flops")

    # clock of every scan flop, through clock buffers and clock gates
    clock_of = {}
    for flop in flops:
        origin, inverted = source(netlist, flop.pins.get("CLK"), 64, clock_gates=True)
        if origin[0] != "port":
            what = origin[1].name + " (" + origin[1].cell.name + ")" if origin[0] == "cell" else origin[1]
            failures.append(f"clock of {flop.name} does not reach a port: it stops at {origin[0]} {what}")
            clock_of[flop.name] = "unknown"
        else:
            clock_of[flop.name] = origin[1] + (" inverted" if inverted else "")

    # synchronizer first stages, by name or because their data comes from the other clock
    def first_stage_reason(flop):
        if re.search(first_stage, flop.name):
            return "named as a synchronizer's first stage"
        origin, _ = source(netlist, flop.pins.get("D"), 64, clock_gates=False)
        if origin[0] == "cell" and origin[1].cell.is_sequential:
            other = clock_of.get(origin[1].name)
            if other and other != clock_of[flop.name]:
                return f"its data comes from {origin[1].name} on {other}"
        if origin[0] == "constant":
            reset, _ = source(netlist, flop.pins.get("RESET_B"), 64, clock_gates=False)
            if reset[0] == "port":
                return f"its data is constant and its reset is the port {reset[1]}"
        return None

    # each chain, scan_in to scan_out
    chain_of = {}
    results = []
    for chain in range(chains):
        members = []
        inverted = False
        net = netlist.net(f"scan_in[{chain}]")
        where = f"scan_in[{chain}]"
        end = None
        while True:
            found = scan_successors(netlist, net)
            if not found:
                failures.append(f"chain {chain} breaks after {where}: it reaches no scan data pin and no scan_out")
                break
            if len(found) > 1:
                names = ", ".join(f"{item[0].name}/{item[1]}" if item[0] != "port" else item[1] for item in found[:4])
                failures.append(f"chain {chain} forks after {where}: it reaches {names}")
                break
            target, pin, flipped = found[0]
            inverted ^= flipped
            if target == "port":
                if pin != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends on {pin} after {where}")
                else:
                    end = pin
                break
            if target.name in chain_of:
                earlier = chain_of[target.name]
                if earlier == chain:
                    failures.append(f"chain {chain} loops back to {target.name}")
                else:
                    failures.append(f"chain {chain} reaches {target.name} a second time, after chain {earlier}")
                break
            chain_of[target.name] = chain
            members.append(target)
            where = target.name
            net = target.pins.get("Q")
            if net is None:
                failures.append(f"chain {chain} breaks at {target.name}: its Q is unconnected")
                break
        clocks = sorted({clock_of.get(flop.name, "unknown") for flop in members})
        if len(clocks) > 1:
            failures.append(f"chain {chain} mixes clocks: {', '.join(clocks)}")
        if members and end:
            reason = first_stage_reason(members[-1])
            if reason:
                failures.append(f"chain {chain} ends on {members[-1].name}, a synchronizer's first stage: {reason}")
        results.append({
            "chain": chain,
            "length": len(members),
            "complete": end is not None,
            "inverted": inverted,
            "clock": clocks[0] if len(clocks) == 1 else "mixed" if clocks else "none",
            "last": members[-1].name if members else f"scan_in[{chain}]",
            "members": members,
        })

    left = [flop.name for flop in flops if flop.name not in chain_of]
    if left:
        failures.append(f"{len(left)} scan flops are on no chain, for example {left[0]}")
    return results, failures, len(flops), len(spares)


def read_periods(sdc):
    periods = {}
    for line in open(sdc):
        match = re.match(r"\s*create_clock\s+.*-name\s+(\S+)\s+.*-period\s+([\d.]+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    for clock in ("core_clk", "stream_clk"):
        if clock not in periods:
            raise NetlistError(f"{sdc} gives no period for {clock}")
    return periods


def write_package(path, results, netlist, periods):
    lengths = ", ".join(str(item["length"]) for item in results)
    inverted = ", ".join(str(int(item["inverted"])) for item in results)
    clocks = ", ".join(f'"{item["clock"]}"' for item in results)
    with open(path, "w") as package:
        package.write("package scan_chains_pkg;\n")
        package.write(f"  localparam int NUM_CORES = {netlist.widths['sb_halted']};\n")
        package.write(f"  localparam int CHAINS = {len(results)};\n")
        package.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")
        package.write(f"  localparam string CHAIN_CLOCK [CHAINS] = '{{{clocks}}};\n")
        package.write(f"  localparam int LONGEST = {max(item['length'] for item in results)};\n")
        package.write(f"  localparam real CORE_PERIOD = {periods['core_clk']};\n")
        package.write(f"  localparam real STREAM_PERIOD = {periods['stream_clk']};\n")
        package.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--sdc", required=True, help="shift constraints, for the clock periods")
    parser.add_argument("--package", required=True, help="SystemVerilog package written for the testbench")
    parser.add_argument("--report", required=True, help="table of the chains")
    parser.add_argument("--first-stage", default=FIRST_STAGE,
                        help="pattern of the instance names of synchronizer first stages")
    parser.add_argument("--spares-used", help="list of the spare cells that a change used")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.models)
        netlist = read_netlist(arguments.netlist, cells)
        periods = read_periods(arguments.sdc)
        used = read_spares_used(arguments.spares_used) if arguments.spares_used else {}
        results, failures, flops, spares = trace(netlist, arguments.first_stage, used)
    except (NetlistError, OSError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    with open(arguments.report, "w") as report:
        for item in results:
            state = "complete" if item["complete"] else "broken"
            report.write(f"chain {item['chain']:2d}  {item['length']:5d} flops  {item['clock']:10s}  {state}  "
                         f"{'inverting' if item['inverted'] else 'not inverting'}  last {item['last']}\n")
    lengths = [item["length"] for item in results]
    chained = {flop.name for item in results for flop in item["members"]}
    used_flops = [name for name in used if name in chained]
    print(f"SCAN traced {len(results)} chains through {sum(lengths)} of {flops} scan flops, "
          f"{min(lengths)} to {max(lengths)} flops a chain ({arguments.report}); {spares} spare flops tied off"
          f" and on no chain, {len(used_flops)} used spare flops on chains")
    for failure in failures:
        print(f"SCAN FAIL: {failure}")
    if failures:
        return 1
    write_package(arguments.package, results, netlist, periods)
    return 0


if __name__ == "__main__":
    sys.exit(main())
