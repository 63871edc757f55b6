"""Every core streams results while the testbench holds and toggles m_axis_tready."""

import os

from streamlib import REG_START_PC, RESTART, RUN, Stream, agu_a, load_program, random_words

HALVES = 6


def build(cores, folder):
    stream = Stream(cores)
    program, _ = load_program(os.path.join(folder, "stream.fasm"), HALVES=HALVES)
    stream.program(stream.all, program)
    stream.regs(stream.all, REG_START_PC, [0, 0])
    stream.agus(stream.all, xa=(agu_a(0, 1), 0, 0, 0), ya=(agu_a(0), 0, 0, 0))
    stream.data(stream.all, "y", 0, [0x00010001])
    stream.cmd(stream.all, RUN | RESTART)
    for half in range(HALVES):
        for c in range(cores):
            stream.data(1 << c, "x", 256 * (half % 2), random_words(100 * c + half, 256))
    return stream, []
