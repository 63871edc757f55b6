"""The program counter in the status word, at known addresses on every core. Each core
runs status_pc.fasm from its own origin and is stopped by a halt word, by a halt word
that ends a loop body, by a halt command, by the sideband and by a restart held by the
sideband, and reports once while it waits on a half and once in a one-word loop that is
running.

The testbench drives the sideband, so the stream carries cues for it: control packets
that name no core, which the router drops. A cue's body is the cue word with its action
and core, then a status word and the mask of its bits that are compared. Before it acts
on a cue, the testbench waits until the words before it are taken and every status
packet that it expects has come out."""

import os

from streamlib import (HALT, KIND_CONTROL, REG_START_PC, RESTART, RUN, STATUS, Stream, agu_a,
                       load_program)

RESULTS_ONLY = True

# one origin for each core, so that every bit of the field is seen high and low
ORIGINS = [3, 166, 301, 468]

CUE_WORD = 0x5E5C0000
CUE_STATUS, CUE_RUNNING, CUE_HALTED, CUE_HOLD, CUE_FREE = range(1, 6)

# status word fields
RUNNING, HALTED, HALT_REQUESTED = 1, 2, 4
X1_FULL, Y0_FULL = 1 << 5, 1 << 6


def build(cores, folder):
    stream = Stream(cores)

    def cue(action, core, data=0, care=0):
        stream.packet(KIND_CONTROL, 0, 0, [CUE_WORD | (action << 8) | core, data, care])

    def status(core, bits, pc):
        stream.cmd(1 << core, STATUS)
        cue(CUE_STATUS, core, bits | (pc << 16), 0xFFFFFFFF)

    programs = []
    labels = []
    for core in range(cores):
        words, table = load_program(os.path.join(folder, "status_pc.fasm"), ORIGIN=ORIGINS[core])
        programs.append(words)
        labels.append(table)

    # after reset
    for core in range(cores):
        status(core, HALTED, 0)

    # halt word in straight-line code, then a program write that must not move fetch
    for core in range(cores):
        mask = 1 << core
        table = labels[core]
        stream.program(mask, programs[core])
        stream.regs(mask, REG_START_PC, [table["start"], 0])
        stream.agus(mask, xa=(0, agu_a(256), 0, 0), ya=(agu_a(0), 0, 0, 0))
        stream.cmd(mask, RUN | RESTART)
        cue(CUE_RUNNING, core)
        cue(CUE_HALTED, core)
        stream.program(mask, {table["spare"]: 0})
        status(core, HALTED, table["first"] + 2)

    # halt word at the end of a body, with a pass to go and on the last pass
    for pc_of in (lambda table: table["body"] + 1, lambda table: table["body_end"] + 2):
        for core in range(cores):
            stream.cmd(1 << core, RUN)
            cue(CUE_RUNNING, core)
            cue(CUE_HALTED, core)
            status(core, HALTED, pc_of(labels[core]))

    # halt command in the running one-word loop
    for core in range(cores):
        mask = 1 << core
        stream.cmd(mask, RUN)
        cue(CUE_RUNNING, core)
        stream.data(mask, "x", 256, [0x5E5E0100 | core])
        stream.cmd(mask, HALT)
        cue(CUE_HALTED, core)
        status(core, HALTED | X1_FULL, labels[core]["spin"])

    # the sideband in the same loop, then a restart that it holds at START_PC
    for core in range(cores):
        mask = 1 << core
        held = RUNNING | HALTED | HALT_REQUESTED | X1_FULL
        stream.cmd(mask, RUN)
        cue(CUE_RUNNING, core)
        cue(CUE_HOLD, core)
        cue(CUE_HALTED, core)
        status(core, held, labels[core]["spin"])
        # A halt command ahead of the restart makes no difference to the held core. The model
        # has no sideband, and takes START_PC in every schedule only from a halted core.
        stream.cmd(mask, HALT)
        stream.regs(mask, REG_START_PC, [labels[core]["again"]])
        stream.cmd(mask, RUN | RESTART)
        status(core, held, labels[core]["again"])

    # Status while the core waits on Y0, then while it runs its second one-word loop, and at
    # its last halt word. Fetch reaches spin_again only past the wait, so the second status
    # word is taken from a core that is running the loop, not from one that is stalled.
    for core in range(cores):
        mask = 1 << core
        cue(CUE_FREE, core)
        cue(CUE_RUNNING, core)
        status(core, RUNNING | X1_FULL, labels[core]["stalled"])
        stream.data(mask, "y", 0, [0x5E5E0200 | core])
        status(core, RUNNING | X1_FULL | Y0_FULL, labels[core]["spin_again"])
        cue(CUE_HALTED, core)
        status(core, HALTED | X1_FULL | Y0_FULL, labels[core]["last"] + 2)
    return stream, []
