"""Stalls on an empty half and on a full output queue at every word of a loop."""

import os

from streamlib import REG_START_PC, RESTART, RUN, Stream, agu_a, load_program, random_words

SEGMENTS = 7


def build(cores, folder):
    stream = Stream(cores)
    program, _ = load_program(os.path.join(folder, "stalls.fasm"))
    stream.program(stream.all, program)
    stream.regs(stream.all, REG_START_PC, [0, 0])
    stream.agus(stream.all, xa=(agu_a(0, 1), 0, 0, 0))
    stream.cmd(stream.all, RUN | RESTART)
    # one broadcast feeds every core, so the cores wait on the same packets
    for segment in range(SEGMENTS):
        for half in (0, 1):
            stream.data(stream.all, "x", 256 * half, random_words(10 * segment + half, 256))
    return stream, []
