"""Set-up of halted cores and no start: nothing comes out."""

import os

from streamlib import MODULO, Q15, REG_START_PC, Stream, agu_a, agu_b, load_program, random_words


def build(cores, folder):
    stream = Stream(cores)
    program, _ = load_program(os.path.join(folder, "fir.fasm"), BLOCKS=2)
    stream.program(stream.all, program)
    stream.regs(stream.all, REG_START_PC, [0, Q15])
    stream.agus(stream.all, xa=(agu_a(32, -1, 33), 0, 0, 0),
                ya=(agu_a(0, 1, 0), 0, 0, 0), yb=(agu_b(31, MODULO), 0, 0, 0))
    for c in range(cores):
        stream.data(1 << c, "y", 0, random_words(c, 32, 0, 0x3fff3fff))
        stream.data(1 << c, "x", 0, random_words(10 + c, 256))

    def check_silent(packets, trace):
        return ["core %d sends packets" % c for c in packets]

    return stream, [check_silent]
