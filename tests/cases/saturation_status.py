"""The saturation flag in status packets that the model writes. Every core packs one value,
which clamps on the even cores and fits on the odd ones, and stops on a halt word. A second
packet for its full X0 waits while it runs and is dropped once it has halted, with error
HALTED, so the status packet is taken from a halted core in every schedule."""

import fasm
from streamlib import OUT_STATUS, RESTART, RUN, Stream

PROGRAM = "x read0 ar0 | alu loadx a0\nnop\npack16 0 0\nhalt"

# halted, X0 full, error HALTED, program counter 5
STOPPED = 0x00050212
SAT = 1 << 25


def build(cores, folder):
    stream = Stream(cores)
    words, _ = fasm.assemble(PROGRAM)
    values = [40000 if core % 2 == 0 else -32768 for core in range(cores)]
    for core in range(cores):
        stream.data(1 << core, "x", 0, [values[core]])
    stream.program(stream.all, words)
    stream.agus(stream.all)
    stream.cmd(stream.all, RUN | RESTART)
    for core in range(cores):
        stream.data(1 << core, "x", 0, [0x5E5E0001])

    def check_status(packets, trace):
        problems = []
        for core in range(cores):
            want = STOPPED | (SAT if core % 2 == 0 else 0)
            got = [(body, dontcare) for kind, body, dontcare in packets.get(core, [])
                   if kind == OUT_STATUS]
            if got != [([want], False)]:
                problems.append("core %d: status packets %s, expected one of %08x" % (core, got, want))
        return problems

    return stream, [check_status]
