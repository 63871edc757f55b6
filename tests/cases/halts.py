"""Programs whose results must not change when the testbench halts cores. The last core is
halted and reprogrammed back to back, then stops on a halt word and on a fifth nested loop
and is resumed each time, while the others loop over streamed halves. Then the roles swap.
The testbench compares the result words of each core, so status packets may fall anywhere."""

import os

from streamlib import (CLEAR_ERRORS, HALT, REG_START_PC, RESTART, RUN, SYNC_WORD, Phase, Stream,
                       agu_a, load_program, random_words, run_phases)

RESULTS_ONLY = True
HALVES = 8


def build(cores, folder):
    stream = Stream(cores)
    looping, _ = load_program(os.path.join(folder, "stream.fasm"), HALVES=HALVES)
    last = cores - 1
    others = (1 << last) - 1

    def start_streaming(mask, running):
        # Y1 stays full while the core streams, so a one-word packet for Y1 waits for its finish
        if running:
            stream.cmd(mask, HALT)
        stream.program(mask, looping)
        stream.regs(mask, REG_START_PC, [0, 0])
        stream.agus(mask, xa=(agu_a(0, 1), 0, 0, 0), ya=(agu_a(0), 0, 0, 0))
        stream.data(mask, "y", 0, [0x00010001])
        if not running:
            stream.data(mask, "y", 256, [SYNC_WORD])
        stream.cmd(mask, RUN | RESTART)

    def stream_halves(streamers, seed):
        for half in range(HALVES):
            for c in streamers:
                stream.data(1 << c, "x", 256 * (half % 2), random_words(seed + 100 * c + half, 256))

    def resume(stream, core_mask):
        # waits while the core runs and is dropped once it has halted
        for _ in range(2):
            stream.data(core_mask, "x", 256, [0x5e5e0006])
            stream.cmd(core_mask, CLEAR_ERRORS | RUN)

    queue = load_program(os.path.join(folder, "units_queue.fasm"))[0]
    resumed = load_program(os.path.join(folder, "halts_resume.fasm"))[0]
    phases = [
        Phase(queue, xa=(agu_a(0, 1), 0, 0, 0), data=[("x", 0, random_words(70, 256))]),
        Phase(resumed, xa=(agu_a(0, 1), 0, 0, 0),
              data=[("x", 0, random_words(71, 256)), ("x", 256, random_words(72, 4))],
              events=resume),
    ]

    if others:
        start_streaming(others, False)
    run_phases(stream, [phases], [1 << last])
    stream_halves(range(last), 0)

    # The last core's Y1 holds the sync word of its last phase. The others halt once their
    # sync words go in, after their finish.
    if others:
        start_streaming(1 << last, True)
        run_phases(stream, [phases], [others], running=True)
        stream_halves([last], 50)
    return stream, []
