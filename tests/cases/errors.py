"""Error cases, each stream from reset. Four streams rotate the roles of errors0, errors1
and errors2.fasm over the cores, and in the last every core drops a program packet around
a sideband halt."""

import os

from streamlib import (CLEAR_ERRORS, HALT, KIND_CONTROL, KIND_PROGRAM, KIND_X, KIND_Y,
                       REG_START_PC, RESTART, RUN, STATUS, Stream, agu_a, header, load_program,
                       random_words)

VARIANTS = ["", "rotated1", "rotated2", "rotated3", "sideband"]

# the testbench raises sb_halt_req on the named cores in the middle of a program packet here
SIDEBAND_ADDRESS = 448


def build(cores, folder, variant=""):
    if cores < 3:
        raise ValueError("the errors case needs three cores")
    if variant == "sideband":
        return build_sideband(cores, folder)
    rotation = VARIANTS.index(variant)
    stream = Stream(cores)

    def program(name):
        return load_program(os.path.join(folder, name))[0]

    core0, core1, core2 = (1 << ((role + rotation) % cores) for role in range(3))

    # fresh halted cores: HALTED on the first, LENGTH on the third
    stream.data(core0, "x", 0, random_words(1, 8))
    stream.data(core0, "x", 256, random_words(2, 1))
    stream.data(core0, "x", 0, random_words(3, 8))

    errors2 = program("errors2.fasm")
    stream.raw([header(KIND_X, core2, 0, 8)] + random_words(4, 5))
    stream.raw([header(KIND_X, core2, 256, 4)] + random_words(5, 7))
    stream.raw([header(KIND_Y, core2, 0, 16)])
    first = errors2.pop(0)
    stream.raw([header(KIND_PROGRAM, core2, 0, 3), first & 0xffffffff, first >> 32, 0x12345678])
    if cores < 4:
        stream.raw([header(KIND_X, 8, 0, 4)] + random_words(6, 4))

    # a mask of no core drops the packet without a report, tlast on the header or later
    stream.raw([header(KIND_PROGRAM, 0, 0, 2)] + random_words(9, 4))
    stream.raw([header(KIND_CONTROL, 0, 0, 1)])

    # start every core
    for mask, words, xa, ya in (
            (core0, program("errors0.fasm"), (agu_a(0, 1), agu_a(250, 1), 0, 0), (0, 0, 0, 0)),
            (core1, program("errors1.fasm"), (0, 0, 0, 0), (0, 0, 0, 0)),
            (core2, errors2, (agu_a(0, 1), agu_a(256, 1), 0, 0), (agu_a(0), agu_a(256), 0, 0))):
        stream.program(mask, words)
        stream.regs(mask, REG_START_PC, [0, 0])
        stream.agus(mask, xa=xa, ya=ya)
        stream.cmd(mask, RUN | RESTART)

    # first core: barrier, RANGE on a running core, barrier, halt, RANGE on the halted core
    stream.data(core0, "x", 256, [0x5e5e0002])
    stream.data(core0, "x", 250, random_words(7, 10))
    stream.data(core0, "x", 0, [0x5e5e0003])
    stream.cmd(core0, HALT)
    ending, _ = load_program(os.path.join(folder, "errors0.fasm"))
    stream.program(core0, {510: ending[8], 511: 2 << 62, 512: 0, 513: 0})
    stream.raw([header(KIND_CONTROL, core0, 3, 1), 0])
    stream.raw([header(KIND_CONTROL, core0, 23, 2), 0, 0])
    stream.regs(core0, REG_START_PC, [510])
    stream.cmd(core0, RUN | RESTART)

    # third core: barrier, configuration while running, barrier, clear errors and status
    stream.data(core2, "x", 0, [0x5e5e0004])
    stream.regs(core2, REG_START_PC, [5, 0])
    stream.data(core2, "y", 256, random_words(8, 4))
    stream.data(core2, "y", 256, [0x5e5e0005])
    stream.cmd(core2, CLEAR_ERRORS | STATUS)
    return stream, []


def build_sideband(cores, folder):
    """Every core waits on an empty X1 when a program packet for the words it is about to
    run arrives. The packet is dropped whole, error RUNNING, although the core halts
    before its end, so the core then runs its old words."""
    stream = Stream(cores)
    program, labels = load_program(os.path.join(folder, "errors3.fasm"), REPLACE=0)
    stream.program(stream.all, program)
    stream.regs(stream.all, REG_START_PC, [labels["start"], 0])
    stream.agus(stream.all, xa=(0, agu_a(256), 0, 0))
    stream.cmd(stream.all, RUN | RESTART)

    replacement, _ = load_program(os.path.join(folder, "errors3.fasm"), REPLACE=1)
    stream.program(stream.all, {address: word for address, word in replacement.items()
                                if SIDEBAND_ADDRESS <= address < labels["tail"]})
    stream.data(stream.all, "x", 256, random_words(10, 1))
    return stream, []
