"""Directed programs for every unit, run by every core in phases, each phase sent to all
cores as broadcasts."""

import os
import random

from streamlib import (BITREV, CORNER_WORDS, HALT, LANES16, LINEAR, MODULO, MUL8, PACK_UNSIGNED,
                       Q15, REG_START_PC, RESTART, RUN, SYNC_WORD, UNSIGNED, Phase, Stream, agu_a,
                       agu_b, load_program, random_words, run_phases)

MAC_MODES = [
    0, UNSIGNED | PACK_UNSIGNED, Q15, UNSIGNED | Q15, MUL8, MUL8 | UNSIGNED,
    MUL8 | LANES16, MUL8 | LANES16 | UNSIGNED | Q15, MUL8 | Q15 | PACK_UNSIGNED, LANES16,
]


def operands(seed, count):
    generator = random.Random(seed)
    words = list(CORNER_WORDS)
    while len(words) < count:
        words.append(generator.getrandbits(32))
    generator.shuffle(words)
    return words[:count]


def build(cores, folder):
    stream = Stream(cores)

    def program(name):
        return load_program(os.path.join(folder, name))[0]

    phases = []
    # words 0 to 95 (X) and 0 to 63 (Y) feed the switch patterns, X 96 to 99 and Y 80 to 83 the packing
    for n, mode in enumerate(MAC_MODES):
        x = operands(10 + n, 100)
        y = operands(20 + n, 84)
        x[96:100] = [0x7fffffff, 0x80000000, 0x00017fff, 0xfffe8001]
        y[80:84] = [0x12345678, 0xff00ff80, 0x7f7f0080, 0x80000001]
        phases.append(Phase(program("units_mac.fasm"), mode=mode,
                            xa=(agu_a(0, 1), agu_a(96, 1), 0, 0),
                            ya=(agu_a(0, 1), agu_a(80, 1), 0, 0),
                            data=[("x", 0, x), ("y", 0, y)]))

    # up to 304 X and 152 Y operand words, then the words for the 40-bit constants
    for n, name in enumerate(("units_alu2.fasm", "units_alu1.fasm")):
        x = operands(30 + n, 320)
        y = operands(40 + n, 160)
        x[319] = 0x7fffffff
        y[159] = 0x80000001
        phases.append(Phase(program(name),
                            xa=(agu_a(0, 1), agu_a(319), 0, 0),
                            ya=(agu_a(0, 1), agu_a(159), 0, 0),
                            yb=(agu_b(255, MODULO), 0, 0, 0),
                            data=[("x", 0, x[:256]), ("x", 256, x[256:]), ("y", 0, y)]))

    # words 0 to 2 feed the SAD and both MAC tests, word 8 the 40-bit constants
    x = [0xffffffff, 0x7fff7fff, 0x80808000] + [0] * 5 + [0x7fffffff]
    y = [0x00000000, 0x7fff7fff, 0x80808000] + [0] * 5 + [0x80000001]
    for mode in (Q15, MUL8 | LANES16, MUL8 | LANES16 | Q15):
        phases.append(Phase(program("units_saturate.fasm"), mode=mode,
                            xa=(agu_a(0, 1), agu_a(8), 0, 0),
                            ya=(agu_a(0, 1), agu_a(8), 0, 0),
                            data=[("x", 0, x), ("y", 0, y)]))

    xmem = [0xa0000000 | a for a in range(512)]
    ymem = [0xb0000000 | a for a in range(512)]
    phases.append(Phase(program("units_agu.fasm"),
                        xa=(agu_a(500, 5, -200), agu_a(16, 3, -4), agu_a(0x130, 8, 4),
                            agu_a(2, -1, 256)),
                        xb=(agu_b(0, LINEAR), agu_b(9, MODULO), agu_b(15, BITREV), agu_b(0, 3)),
                        ya=(agu_a(100, 5, -5), agu_a(0, 0x100, 0x80), agu_a(0x1a5, 0x80, 0x10),
                            agu_a(256, -3, 100)),
                        yb=(agu_b(4, MODULO), agu_b(511, BITREV), agu_b(0xf0, BITREV),
                            agu_b(255, MODULO)),
                        data=[("x", 0, xmem[:256]), ("x", 256, xmem[256:]),
                              ("y", 0, ymem[:256]), ("y", 256, ymem[256:])]))

    # the same words, now with the halves claimed, under other modes for every register
    phases.append(Phase(program("units_agu2.fasm"),
                        xa=(agu_a(0x0c4, 0x008, 0x040), agu_a(300, -7, 100), agu_a(200, 5, -11),
                            agu_a(0x105, 0x080, 0x004)),
                        xb=(agu_b(0x1fb, BITREV), agu_b(0, LINEAR), agu_b(36, MODULO),
                            agu_b(0x0fc, BITREV)),
                        ya=(agu_a(10, 3, -20), agu_a(256, 13, -37), agu_a(400, 1, 50),
                            agu_a(0x0aa, 0x100, 0x001)),
                        yb=(agu_b(0, LINEAR), agu_b(99, MODULO), agu_b(0, 3), agu_b(0x155, BITREV))))
    phases.append(Phase(program("units_agu2.fasm"),
                        xa=(agu_a(50, 3, -14), agu_a(0x180, 0x040, 0x001), agu_a(511, 1, -256),
                            agu_a(300, 37, -100)),
                        xb=(agu_b(13, MODULO), agu_b(0x07f, BITREV), agu_b(0, LINEAR),
                            agu_b(204, MODULO)),
                        ya=(agu_a(0x00f, 0x100, 0x010), agu_a(5, -1, 7), agu_a(128, 9, -40),
                            agu_a(0, 2, 3)),
                        yb=(agu_b(0x1f0, BITREV), agu_b(0, LINEAR), agu_b(63, MODULO),
                            agu_b(0, LINEAR))))

    # 269 X words for the ticks, then the 1 * 1 operands
    x = operands(50, 288)
    x[280] = 0x00010001
    phases.append(Phase(program("units_seq.fasm"),
                        xa=(agu_a(0, 1), agu_a(280), 0, 0), ya=(0, agu_a(10), 0, 0),
                        data=[("x", 0, x[:256]), ("x", 256, x[256:]),
                              ("y", 0, [0x00010001] * 16)]))

    phases.append(Phase(program("units_queue.fasm"), xa=(agu_a(0, 1), 0, 0, 0),
                        data=[("x", 0, operands(60, 112))]))

    # The set-up for the first restart comes after a long packet, so that the core has long
    # stopped on its halt word when it arrives. The halt command for the second follows the
    # sync word that the core lets in just before its word that waits for X1.
    restart_program, labels = load_program(os.path.join(folder, "units_restart.fasm"))

    def restart_events(stream, mask):
        stream.data(mask, "y", 256, [SYNC_WORD])
        stream.data(mask, "x", 0, random_words(81, 64))
        stream.regs(mask, REG_START_PC, [labels["resume"]])
        stream.cmd(mask, RUN | RESTART)
        stream.data(mask, "y", 0, random_words(82, 8))
        stream.data(mask, "y", 256, [SYNC_WORD])
        stream.cmd(mask, HALT)
        stream.data(mask, "x", 256, random_words(83, 1))
        stream.regs(mask, REG_START_PC, [labels["again"]])
        stream.cmd(mask, RUN | RESTART)
        stream.data(mask, "y", 0, random_words(84, 8))

    phases.append(Phase(restart_program, xa=(0, agu_a(256), 0, 0), ya=(agu_a(0), 0, 0, 0),
                        data=[("y", 0, random_words(80, 8))], events=restart_events))

    run_phases(stream, [phases], [stream.all])
    return stream, []
