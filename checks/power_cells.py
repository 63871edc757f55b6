#!/usr/bin/env python3
"""Cell models from Liberty with their internal wires folded into the expressions that use them."""

import re
import sys

# Each wire that Yosys names _N_ and drives by one assign is replaced by its expression. The
# simulator traces every signal of every cell instance, and these wires made up a third of the
# netlist's signals and most of its tracing time. A wire in an event control or a reg stays.
INTERNAL = re.compile(r"\b_\d+_\b")


def fold(module):
    lines = module.splitlines()
    drivers = {}
    kept = set(re.findall(r"\breg (_\d+_);", module))
    for line in lines:
        match = re.match(r"\s*assign (_\d+_) = (.*);$", line)
        if match:
            drivers[match.group(1)] = match.group(2)
        if "@(" in line:
            kept.update(INTERNAL.findall(line))
    folded = {name: expression for name, expression in drivers.items() if name not in kept}

    def expand(text, depth=0):
        if depth > 100:
            raise ValueError("assigns form a loop")
        return INTERNAL.sub(lambda match: f"({expand(folded[match.group(0)], depth + 1)})"
                            if match.group(0) in folded else match.group(0), text)

    output = []
    for line in lines:
        match = re.match(r"\s*(?:assign|wire) (_\d+_)\b", line)
        if match and match.group(1) in folded:
            continue
        output.append(expand(line))
    text = "\n".join(output) + "\n"
    left = set(INTERNAL.findall(text)) & set(folded)
    if left:
        raise ValueError(f"{sorted(left)[0]} still used")
    return text


def main():
    source, target = sys.argv[1:3]
    with open(source) as models:
        modules = re.findall(r"^module .*?^endmodule\n", models.read(), re.S | re.M)
    if not modules:
        print(f"FAIL cell models: no modules in {source}", file=sys.stderr)
        return 1
    try:
        text = "".join(fold(module) for module in modules)
    except ValueError as error:
        print(f"FAIL cell models: {error}", file=sys.stderr)
        return 1
    with open(target, "w") as models:
        models.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
