"""Copy of a list of used spare cells with one used cell left out, or one unused cell of the layout added."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("listing")
parser.add_argument("netlist", help="the layout's netlist, for the names of the unused spares")
parser.add_argument("copy")
edits = parser.add_mutually_exclusive_group(required=True)
edits.add_argument("--drop", metavar="MASTER", help="the first listed cell whose master matches MASTER goes")
edits.add_argument("--add", metavar="MASTER", help="the first unlisted spare whose master matches MASTER joins")
arguments = parser.parse_args()

with open(arguments.listing) as source:
    lines = source.read().splitlines()
listed = [line.split("\t")[0] for line in lines if not line.startswith("#")]

if arguments.drop:
    matches = [line for line in lines if not line.startswith("#") and re.search(arguments.drop, line.split("\t")[1])]
    if not matches:
        sys.exit(f"no listed cell of {arguments.drop} in {arguments.listing}")
    lines.remove(matches[0])
    name = matches[0].split("\t")[0]
    print(f"{arguments.copy}: {name} left out")
else:
    with open(arguments.netlist) as source:
        spares = re.findall(r"^\s*(sg13g2_\w+)\s+(spare_\d+_\d+_\d+_\w+)\s*\(", source.read(), re.MULTILINE)
    unused = [(master, name) for master, name in sorted(spares, key=lambda spare: spare[1])
              if name not in listed and re.search(arguments.add, master)]
    if not unused:
        sys.exit(f"no unlisted spare of {arguments.add} in {arguments.netlist}")
    master, name = unused[0]
    lines.append(f"{name}\t{master}\tnot used by the change")
    print(f"{arguments.copy}: {name} added")

with open(arguments.copy, "w") as copy:
    copy.write("\n".join(lines) + "\n")
