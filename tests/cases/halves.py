"""Claim and release of every half with core writes, the loader waiting on a claimed half,
and packets of one word."""

import os

from streamlib import REG_START_PC, RESTART, RUN, Stream, agu_a, load_program, random_words


def build(cores, folder):
    stream = Stream(cores)
    program, _ = load_program(os.path.join(folder, "halves.fasm"))
    stream.program(stream.all, program)
    stream.regs(stream.all, REG_START_PC, [0, 0])
    stream.agus(stream.all, xa=(agu_a(0, 1), agu_a(300, 1), agu_a(256, 1), agu_a(44, 1)),
                ya=(0, agu_a(256, 1), agu_a(0, 1), 0))
    for c in range(cores):
        stream.data(1 << c, "x", 0, random_words(10 + c, 32))
    stream.cmd(stream.all, RUN | RESTART)
    for c in range(cores):
        mask = 1 << c
        stream.data(mask, "x", 0, random_words(20 + c, 32))
        stream.data(mask, "y", 256, random_words(30 + c, 8))
        stream.data(mask, "x", 0, random_words(40 + c, 32))
    for c in range(cores):
        mask = 1 << c
        stream.data(mask, "x", 256, random_words(50 + c, 32))
        stream.data(mask, "x", 256, random_words(55 + c, 32))
        stream.data(mask, "y", 0, random_words(60 + c, 8))
        stream.data(mask, "x", 256, random_words(70 + c, 32))
    for c in range(cores):
        mask = 1 << c
        for memory, address, seed in (("x", 44, 80), ("x", 300, 81), ("y", 0, 82), ("y", 256, 83)):
            stream.data(mask, memory, address, random_words(seed + 10 * c, 1))
    return stream, []
