#!/usr/bin/env python3
"""Nets of release 2.0's routed netlist that ECO 2 joins, found by their function, for each core."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import netlist_values  # noqa: E402

PACK_NONE, PACK_16, PACK_8, PACK_32 = range(4)
WIDE = (1 << 40) - 1
FANOUT_LIMIT = 8


# The packing network's slots and clamp decision, as the RTL's pack_net computes them
def lane(value, unsigned):
    value &= 0xFFFF
    if not unsigned and value >> 15 & 1:
        value |= WIDE ^ 0xFFFF
    return value


def round_shift(value, shift):
    signed = value - (1 << 40) if value >> 39 & 1 else value
    shifted = (signed >> shift) & WIDE
    padded = (value << 1) & 0xFFFFFFFF
    return (shifted + (padded >> shift & 1)) & WIDE


def fits(value, op, unsigned):
    low = {PACK_8: 8, PACK_16: 16}.get(op, 32)
    if unsigned:
        return value >> low == 0
    top = value >> (low - 1)
    return top == 0 or top == (1 << (41 - low)) - 1


def slots(op, source, accumulators, unsigned):
    a = accumulators
    if op == PACK_16:
        return list({0: (a[0], a[2]), 1: (a[1], a[3]), 2: (a[0], a[1]), 3: (a[2], a[3])}[source]) + [0, 0]
    if op == PACK_8:
        if source in (1, 2):
            first, second = (a[0], a[2]) if source == 1 else (a[1], a[3])
            return [lane(first, unsigned), lane(first >> 16, unsigned),
                    lane(second, unsigned), lane(second >> 16, unsigned)]
        return list(a)
    if op == PACK_32:
        return [a[source], 0, 0, 0]
    return [0, 0, 0, 0]


def accumulator(generator):
    """A value of random width, sign-extended half of the time, so that slots both fit and clamp."""
    width = generator.choice([4, 7, 8, 9, 12, 15, 16, 17, 20, 24, 31, 32, 33, 36, 40])
    value = generator.getrandbits(width)
    if generator.random() < 0.5 and value >> (width - 1) & 1:
        value |= WIDE ^ ((1 << width) - 1)
    return value & WIDE


def boundary(generator, op, shift):
    """A value that rounds to a limit of the pack's width, signed or unsigned, or one past it, with
    or without a rounding carry; for byte packs of lanes, two such 16-bit lanes."""
    width = {PACK_8: 8, PACK_16: 16}.get(op, 32)

    def near_limit(bits):
        limit = generator.choice([(1 << (width - 1)) - 1, 1 << (width - 1), -(1 << (width - 1)),
                                  -(1 << (width - 1)) - 1, (1 << width) - 1, 1 << width, 0, -1])
        rounded = limit + generator.choice([-1, 0, 1])
        half = 1 << (shift - 1) if shift else 0
        below = generator.choice([0, half - 1 if half else 0, half, (1 << shift) - 1 if shift else 0])
        return ((rounded << shift) + below) & ((1 << bits) - 1)

    if op == PACK_8 and generator.random() < 0.5:
        return (near_limit(16) << 16 | near_limit(16)) & WIDE
    value = near_limit(40)
    return value


def bus(prefix, width):
    return [f"{prefix}[{bit}]" for bit in range(width)]


def roomy(netlist, nets):
    """Nets with room under the kit's fanout limit for one more load. A delay cell's output is left out,
    since it is there to make a path slow."""
    return sorted(net for net in nets if len(netlist.loads.get(net, [])) < FANOUT_LIMIT
                  and not netlist.drivers[net][0].startswith("sg13g2_dly"))


def pick(netlist, core, same, label):
    """The net with room for one more load, the core's own logic first, then the fewest loads."""
    ranked = sorted(roomy(netlist, same), key=lambda net: (not net.startswith(f"g_core[{core}]"),
                                                          len(netlist.loads.get(net, [])), net))
    if not ranked:
        raise SystemExit(f"FAIL core {core}: no net with room for a load carries {label}")
    return ranked[0]


def find_core(netlist, core, generator):
    core_prefix = f"g_core[{core}].u_core."
    states = netlist.states
    found = {}

    # Clamp decision of each slot
    write = [generator.getrandbits(13) for _ in range(states)]
    flush = [int(generator.random() < 0.1) for _ in range(states)]
    unsigned = [generator.getrandbits(1) for _ in range(states)]
    pack_unsigned = [generator.getrandbits(1) for _ in range(states)]

    # Half the states hold values whose rounded form lands on a limit of their pack or one past it
    accumulators = [[accumulator(generator) for _ in range(states)] for _ in range(4)]
    for state in range(0, states, 2):
        op = write[state] >> 11 & 3
        shift = write[state] >> 4 & 31
        for index in range(4):
            accumulators[index][state] = boundary(generator, op, shift)
    for index, name in enumerate(("u_mac0.acc0", "u_mac0.acc1", "u_mac1.acc0", "u_mac1.acc1")):
        netlist.set_words(bus(core_prefix + name, 40), accumulators[index])
    netlist.set_words(bus(core_prefix + "w_write", 13), write)
    netlist.set_words([core_prefix + "u_core_regs.flush"], flush)
    netlist.set_words([core_prefix + "w_unsigned"], unsigned)
    netlist.set_words([core_prefix + "w_pack_unsigned"], pack_unsigned)
    expected = [[0] * states for _ in range(4)]
    for state in range(states):
        op = PACK_NONE if flush[state] else write[state] >> 11 & 3
        values = slots(op, write[state] >> 9 & 3, [a[state] for a in accumulators], unsigned[state])
        shift = write[state] >> 4 & 31
        for slot in range(4):
            expected[slot][state] = fits(round_shift(values[slot], shift), op, pack_unsigned[state])
    for slot in range(4):
        word = netlist.words_of(expected[slot])
        if word in (0, netlist.mask):
            raise SystemExit(f"FAIL core {core}: slot {slot} never clamps or never fits in the random states")
        # Every net of either sense with room for a load; the stage chooses among them by slack
        same, complement = netlist.nets_matching(word, core_prefix)
        found[f"fits{slot}"] = roomy(netlist, same)
        found[f"clamps{slot}"] = roomy(netlist, complement)
        if not found[f"fits{slot}"] and not found[f"clamps{slot}"]:
            raise SystemExit(f"FAIL core {core}: no net with room for a load carries slot {slot}'s fit")

    # Hold term of the error flags: held low, no flag keeps its value; held high, every flag that is
    # set stays set. The clear command is too rare in random states to find the net by its values.
    flags = {}
    for name, (master, pins) in netlist.instances.items():
        if name.startswith(f"{core_prefix}u_core_regs.error_flags[") and "D" in pins:
            flags[pins["D"]] = pins["Q"]
    if len(flags) != 5:
        raise SystemExit(f"FAIL core {core}: {len(flags)} error flag registers, 5 expected")
    candidates = set(netlist.drivers)
    for data in flags:
        candidates &= set(cone(netlist, data, 3))
    holding = []
    for net in sorted(candidates):
        if hold_term(netlist, net, flags):
            holding.append(net)
    if len(holding) != 1:
        raise SystemExit(f"FAIL core {core}: {len(holding)} nets act as the error flags' hold term: {holding}")
    found["clear_n"] = holding[0]

    # Status word bit 25 as the queue offers it: zero for a status word, the head entry's bit otherwise
    head = [generator.getrandbits(4) for _ in range(states)]
    offer = [generator.getrandbits(1) for _ in range(states)]
    netlist.set_words(bus(core_prefix + "u_emit_queue.head", 4), head)
    netlist.set_words([core_prefix + "u_emit_queue.offer_status"], offer)
    entries = []
    for entry in range(16):
        bits = [generator.getrandbits(1) for _ in range(states)]
        netlist.set_words([f"{core_prefix}u_emit_queue.g_entry[{entry}].data[25]"], bits)
        entries.append(bits)
    expected = [0 if offer[state] else entries[head[state]][state] for state in range(states)]
    same, _ = netlist.nets_matching(netlist.words_of(expected), core_prefix)
    found["word25"] = pick(netlist, core, same, "status word bit 25")
    return found


def hold_term(netlist, net, flags):
    result = True
    for forced in (0, netlist.mask):
        netlist.set(net, forced)
        for data, output in flags.items():
            netlist.set(output, 0)
            low = netlist.value(data)
            netlist.set(output, netlist.mask)
            high = netlist.value(data)
            netlist.release(output)
            if (forced == 0 and low != high) or (forced and high != netlist.mask):
                result = False
        netlist.release(net)
    return result


def cone(netlist, net, depth):
    """Nets within depth cells ahead of a net."""
    nets = [net]
    frontier = [net]
    for _ in range(depth):
        following = []
        for item in frontier:
            driver = netlist.drivers.get(item)
            if driver is None:
                continue
            for pin, source in netlist.instances[driver[1]][1].items():
                if pin != driver[2]:
                    following.append(source)
        nets.extend(following)
        frontier = following
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("output", help="Tcl file that sets eco_nets(CORE,ROLE) to a list of nets")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--states", type=int, default=4096)
    arguments = parser.parse_args()

    netlist = netlist_values.Netlist(arguments.netlist, arguments.liberty, arguments.states)
    lines = []
    for core in range(arguments.cores):
        generator = netlist.random
        found = find_core(netlist, core, generator)
        for role, nets in sorted(found.items()):
            nets = nets if isinstance(nets, list) else [nets]
            print(f"core {core} {role}: {' '.join(nets)}")
            lines.append(f"set eco_nets({core},{role}) {{{' '.join('{' + net + '}' for net in nets)}}}")
    with open(arguments.output, "w") as output:
        output.write("# Written by eco/sat_flag/nets.py from the release's routed netlist\n")
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
