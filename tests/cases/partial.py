"""Core 0 runs the 8-bit SAD motion search; the other cores stay halted."""

import os
import random

from streamlib import (MODULO, REG_START_PC, RESTART, RUN, Stream, agu_a, agu_b,
                       load_program, result_words)

ROUNDS = 2
ROWS = 31
SENTINEL = 0x7fffffff


def window(seed):
    generator = random.Random(seed)
    return [[generator.randint(0, 255) for _ in range(32)] for _ in range(ROWS)]


def current_block(seed, reference):
    """A block cut from the window with some noise, so one candidate clearly wins."""
    generator = random.Random(seed)
    dy = generator.randint(0, 15)
    dx = generator.choice((0, 16))
    return [[max(0, min(255, reference[dy + r][dx + c] + generator.randint(-6, 6)))
             for c in range(16)] for r in range(16)]


def word_of(values):
    return values[0] | values[1] << 8 | values[2] << 16 | values[3] << 24


def window_words(rows):
    words = [word_of(row[4 * c:4 * c + 4]) for row in rows for c in range(8)]
    words += [0] * (255 - len(words))
    return words + [SENTINEL]


def block_words(block):
    return [word_of(block[r][4 * c:4 * c + 4]) for c in range(4) for r in range(16)]


def search(reference, block):
    sads = []
    for dy in range(16):
        for dx in (0, 16):
            sads.append(sum(abs(reference[dy + r][dx + c] - block[r][c])
                            for r in range(16) for c in range(16)))
    return sads + [min(sads)]


def build(cores, folder):
    stream = Stream(cores)
    program, _ = load_program(os.path.join(folder, "sad.fasm"))
    core = 1

    stream.program(core, program)
    stream.regs(core, REG_START_PC, [0, 0])
    stream.agus(core,
                xa=(agu_a(0, 8, -119), agu_a(256, 8, -119), agu_a(255), agu_a(511)),
                ya=(agu_a(0, 1), agu_a(64, 1), agu_a(256, 1), agu_a(320, 1)),
                yb=[agu_b(63, MODULO)] * 4)

    expected = []
    for round_number in range(ROUNDS):
        windows = [window(100 * round_number + half) for half in (0, 1)]
        blocks = [current_block(100 * round_number + 10 + n, windows[n // 2]) for n in range(4)]
        for half in (0, 1):
            stream.data(core, "x", 256 * half, window_words(windows[half]))
            stream.data(core, "y", 256 * half,
                        block_words(blocks[2 * half]) + block_words(blocks[2 * half + 1]))
            if round_number == 0 and half == 1:
                stream.cmd(core, RUN | RESTART)
        for n in range(4):
            expected += search(windows[n // 2], blocks[n])

    def check_reference(packets, trace):
        got = result_words(packets, 0)
        if got != expected:
            return ["core 0: %d SAD words against %d from the reference search"
                    % (len(got), len(expected))]
        for c in range(1, cores):
            if packets.get(c):
                return ["core %d sends packets but was never started" % c]
        return []

    return stream, [check_reference]
