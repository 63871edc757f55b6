"""Full-load 64-tap FIR on every core, X halves streamed in ping-pong."""

import math
import os
import random

from streamlib import (MODULO, Q15, REG_START_PC, RESTART, RUN, Stream, agu_a, agu_b,
                       load_program, result_words)

BLOCKS = 4
FIRST_PAIR = 32
TAPS = 64


def coefficients(core):
    """Q15 taps: a windowed-sinc low-pass per core, and a high-gain set that saturates."""
    if core % 3 == 2:
        generator = random.Random(1000 + core)
        return [generator.randint(-9000, 9000) for _ in range(TAPS)]
    cutoff = 0.12 + 0.1 * core
    taps = []
    for n in range(TAPS):
        x = n - (TAPS - 1) / 2
        sinc = 2 * cutoff if x == 0 else math.sin(2 * math.pi * cutoff * x) / (math.pi * x)
        window = 0.54 - 0.46 * math.cos(2 * math.pi * n / (TAPS - 1))
        taps.append(int(round(sinc * window * 32768 * 0.95)))
    return taps


def samples(core, count):
    generator = random.Random(77 + core)
    return [generator.randint(-32768, 32767) for _ in range(count)]


def pack_pairs(values):
    return [(values[2 * n] & 0xffff) | ((values[2 * n + 1] & 0xffff) << 16)
            for n in range(len(values) // 2)]


def reference(taps, signal, pairs):
    """Direct convolution in integers with the Q15 product and the pack's rounding."""
    words = []
    for m in range(FIRST_PAIR, FIRST_PAIR + pairs):
        out = []
        for n in (2 * m, 2 * m + 1):
            total = sum(taps[j] * signal[n - j] for j in range(TAPS))
            value = (2 * total + (1 << 15)) >> 16
            out.append(max(-32768, min(32767, value)))
        words.append((out[0] & 0xffff) | ((out[1] & 0xffff) << 16))
    return words


def build(cores, folder):
    stream = Stream(cores)
    program, _ = load_program(os.path.join(folder, "fir.fasm"), BLOCKS=BLOCKS)
    halves = BLOCKS + 1
    signal = [samples(c, 512 * halves) for c in range(cores)]
    words = [pack_pairs(s) for s in signal]

    stream.program(stream.all, program)
    stream.regs(stream.all, REG_START_PC, [0, Q15])
    stream.agus(stream.all, xa=(agu_a(FIRST_PAIR, -1, 33), 0, 0, 0),
                ya=(agu_a(0, 1, 0), 0, 0, 0), yb=(agu_b(31, MODULO), 0, 0, 0))
    for c in range(cores):
        taps = coefficients(c)
        stream.data(1 << c, "y", 0, pack_pairs(taps))
    for half in (0, 1):
        for c in range(cores):
            stream.data(1 << c, "x", 256 * half, words[c][256 * half:256 * half + 256])
    stream.cmd(stream.all, RUN | RESTART)
    for half in range(2, halves):
        for c in range(cores):
            stream.data(1 << c, "x", 256 * (half % 2), words[c][256 * half:256 * half + 256])

    def check_reference(packets, trace):
        problems = []
        pairs = 256 * BLOCKS
        for c in range(cores):
            got = result_words(packets, c)
            want = reference(coefficients(c), signal[c], pairs)
            if got != want:
                bad = next(n for n in range(min(len(got), len(want))) if got[n] != want[n]) \
                    if len(got) == len(want) else -1
                problems.append("core %d: %d result words against %d from direct convolution, "
                                "first difference at %d" % (c, len(got), len(want), bad))
        return problems

    def check_cycles(packets, trace):
        """64 words per output pair: every whole block after the first takes 16384 cycles."""
        pushes = {}
        with open(trace) as source:
            for line in source:
                fields = line.split()
                if fields[0] == "push":
                    pushes.setdefault(int(fields[1]), []).append(int(fields[3]))
        problems = []
        for c in range(cores):
            ends = [pushes[c][256 * (b + 1) - 1] for b in range(BLOCKS)]
            for b in range(1, BLOCKS):
                per_sample = (ends[b] - ends[b - 1]) / 512
                if per_sample != 32:
                    problems.append("core %d block %d: %.3f cycles per sample" % (c, b, per_sample))
            print("  core %d: %.3f cycles per output sample over blocks 1 to %d"
                  % (c, (ends[-1] - ends[0]) / (512 * (BLOCKS - 1)), BLOCKS - 1))
        return problems

    return stream, [check_reference, check_cycles]
