#!/usr/bin/env python3
"""Copies of a netlist with one fault put in, for the failing cases of the scan and reset checks."""

import argparse
import re
import sys

import scan_chains


def instance_span(text, instance):
    head = re.compile(r"^\s*\S+\s+\\?" + re.escape(instance) + r"\s*\(", re.MULTILINE)
    match = head.search(text)
    if match is None:
        raise SystemExit(f"no instance {instance} in the netlist")
    return match.start(), text.index(";", match.end())


def connection(body, pin):
    found = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", body)
    if found is None:
        raise SystemExit(f"no connection on {pin} in: {body[:80]}")
    return found


def reconnect(text, instance, pin, value):
    """Text of the netlist with one pin of one instance on other Verilog text, a net or a constant."""
    start, end = instance_span(text, instance)
    body = text[start:end]
    found = connection(body, pin)
    # an escaped name ends at white space, so one always follows the value
    body = body[:found.start()] + f".{pin}({value.strip()} )" + body[found.end():]
    return text[:start] + body + text[end:], found.group(1).strip()


def middle_of_chain(netlist, chain):
    results, failures, _, _ = scan_chains.trace(netlist)
    if failures:
        raise SystemExit("the netlist fails the chain trace already: " + failures[0])
    members = results[chain]["members"]
    if len(members) < 3:
        raise SystemExit(f"chain {chain} is too short for a fault in its middle")
    return members[len(members) // 2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="scan data pin of the flop in the middle of CHAIN moved to that flop's own data net")
    faults.add_argument("--hold-flop", type=int, metavar="CHAIN",
                        help="scan enable of the flop in the middle of CHAIN tied low")
    faults.add_argument("--move-clock", nargs=2, metavar=("CHAIN", "PORT"),
                        help="clock pin of the flop in the middle of CHAIN moved to the clock port PORT")
    faults.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"),
                        help="one pin of the only instance whose name matches INSTANCE tied to VALUE")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = scan_chains.read_cells(arguments.models)
    netlist = scan_chains.read_netlist(arguments.netlist, cells)

    if arguments.tie:
        pattern, pin, value = arguments.tie
        matches = [instance.name for instance in netlist.instances if re.search(pattern, instance.name)]
        if len(matches) != 1:
            raise SystemExit(f"{pattern} matches {len(matches)} instances, not one")
        text, old = reconnect(text, matches[0], pin, value)
        print(f"{matches[0]}: {pin} tied to {value} (was {old})")

    elif arguments.break_chain is not None:
        flop = middle_of_chain(netlist, arguments.break_chain)
        start, end = instance_span(text, flop.name)
        data = connection(text[start:end], "D").group(1).strip()
        text, old = reconnect(text, flop.name, "SCD", data)
        print(f"chain {arguments.break_chain}: SCD of {flop.name} moved from {old} to {data}")

    elif arguments.hold_flop is not None:
        flop = middle_of_chain(netlist, arguments.hold_flop)
        text, old = reconnect(text, flop.name, "SCE", "1'b0")
        print(f"chain {arguments.hold_flop}: SCE of {flop.name} tied low (was {old})")

    else:
        chain, port = int(arguments.move_clock[0]), arguments.move_clock[1]
        flop = middle_of_chain(netlist, chain)
        text, old = reconnect(text, flop.name, "CLK", port)
        print(f"chain {chain}: CLK of {flop.name} moved from {old} to {port}")

    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
