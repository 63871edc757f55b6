"""Load and start every core straight after reset, by broadcast, then a second
broadcast of program, data and control to the halted cores."""

import os

from streamlib import (HALT, REG_START_PC, RESTART, RUN, SYNC_WORD, Stream, agu_a,
                       load_program, random_words)


def build(cores, folder):
    stream = Stream(cores)
    first, _ = load_program(os.path.join(folder, "stream.fasm"), HALVES=2)
    second, _ = load_program(os.path.join(folder, "units_queue.fasm"))
    second = {address + 256: word for address, word in second.items()}

    # straight after reset
    stream.program(stream.all, first)
    stream.regs(stream.all, REG_START_PC, [0, 0])
    stream.agus(stream.all, xa=(agu_a(0, 1), 0, 0, 0), ya=(agu_a(0), 0, 0, 0))
    stream.data(stream.all, "y", 0, [0x00010001])
    stream.data(stream.all, "y", 256, [SYNC_WORD])
    stream.data(stream.all, "x", 0, random_words(1, 256))
    stream.cmd(stream.all, RUN | RESTART)
    for c in range(cores):
        stream.data(1 << c, "x", 256, random_words(10 + c, 256))

    # every core has released Y1 once this broadcast goes through
    stream.data(stream.all, "y", 256, [SYNC_WORD])

    stream.cmd(stream.all, HALT)
    stream.program(stream.all, second)
    stream.regs(stream.all, REG_START_PC, [256, 0])
    stream.agus(stream.all, xa=(agu_a(0, 1), 0, 0, 0))
    stream.cmd(stream.all, RUN | RESTART)
    stream.data(stream.all, "x", 0, random_words(2, 256))
    stream.data(stream.all, "y", 256, [SYNC_WORD])
    return stream, []
