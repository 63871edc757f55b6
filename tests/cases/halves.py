"""Claim and release of halves with core writes, and the loader waiting on a claimed half."""

import os

from streamlib import REG_START_PC, RESTART, RUN, Stream, agu_a, load_program, random_words


def build(cores, folder):
    stream = Stream(cores)
    program, _ = load_program(os.path.join(folder, "halves.fasm"))
    stream.program(stream.all, program)
    stream.regs(stream.all, REG_START_PC, [0, 0])
    stream.agus(stream.all, xa=(agu_a(0, 1), agu_a(300, 1), 0, 0),
                ya=(0, agu_a(256, 1), 0, 0))
    for c in range(cores):
        stream.data(1 << c, "x", 0, random_words(10 + c, 32))
    stream.cmd(stream.all, RUN | RESTART)
    for c in range(cores):
        mask = 1 << c
        stream.data(mask, "x", 0, random_words(20 + c, 32))
        stream.data(mask, "y", 256, random_words(30 + c, 8))
        stream.data(mask, "x", 0, random_words(40 + c, 32))
    return stream, []
