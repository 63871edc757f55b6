"""Programs whose results must not change when the testbench halts cores: cores 0 and 1
loop over streamed halves, core 2 is halted and reprogrammed back to back, then stops on a
halt word and on a fifth nested loop and is resumed each time. The testbench compares the
result words of each core, so status packets may fall anywhere."""

import os

from streamlib import (CLEAR_ERRORS, REG_START_PC, RESTART, RUN, Phase, Stream, agu_a,
                       load_program, random_words, run_phases)

RESULTS_ONLY = True
HALVES = 8


def build(cores, folder):
    stream = Stream(cores)
    looping, _ = load_program(os.path.join(folder, "stream.fasm"), HALVES=HALVES)
    streamers = list(range(cores - 1)) if cores > 1 else []
    last = cores - 1

    mask = sum(1 << c for c in streamers)
    if mask:
        stream.program(mask, looping)
        stream.regs(mask, REG_START_PC, [0, 0])
        stream.agus(mask, xa=(agu_a(0, 1), 0, 0, 0), ya=(agu_a(0), 0, 0, 0))
        stream.data(mask, "y", 0, [0x00010001])
        stream.cmd(mask, RUN | RESTART)

    def resume(stream, core_mask):
        # waits while the core runs and is dropped once it has halted
        for _ in range(2):
            stream.data(core_mask, "x", 256, [0x5e5e0006])
            stream.cmd(core_mask, CLEAR_ERRORS | RUN)

    queue = load_program(os.path.join(folder, "units_queue.fasm"))[0]
    resumed = load_program(os.path.join(folder, "halts_resume.fasm"))[0]
    phases = [[] for _ in range(cores)]
    phases[last] = [
        Phase(queue, xa=(agu_a(0, 1), 0, 0, 0), data=[("x", 0, random_words(70, 256))]),
        Phase(resumed, xa=(agu_a(0, 1), 0, 0, 0),
              data=[("x", 0, random_words(71, 256)), ("x", 256, random_words(72, 4))],
              events=resume),
    ]
    run_phases(stream, phases)

    for half in range(HALVES):
        for c in streamers:
            stream.data(1 << c, "x", 256 * (half % 2), random_words(100 * c + half, 256))
    return stream, []
