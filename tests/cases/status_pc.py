"""The program counter in the status word, at known addresses on every core. Each core
runs status_pc.fasm from its own origins and is stopped by a halt word, by a halt word
that ends a loop body, by a halt command, by the sideband and by a restart held by the
sideband, and reports once while it waits on a half and once in a one-word loop that is
running. Later stops cover a program write to the words held behind a halt word, a fifth
loop word, a halt word as a one-word loop body, a halt word at 511, a status and a halt in
one command, and a restart from the START_PC written while the sideband held the core.

The testbench drives the sideband, so the stream carries cues for it: control packets
that name no core, which the router drops. A cue's body is the cue word with its action
and core, then a status word and the mask of its bits that are compared. Before it acts
on a cue, the testbench waits until the words before it are taken and every status
packet that it expects has come out."""

import os

from streamlib import (CLEAR_ERRORS, HALT, KIND_CONTROL, REG_START_PC, REG_XAGU_A, RESTART, RUN, STATUS,
                       Stream, agu_a, load_program)

RESULTS_ONLY = True

# one origin for each core, so that every bit of the field is seen high and low, and one for
# the loop stops, clear of the main program and of the words around address 0
ORIGINS = [3, 166, 301, 468]
NESTS = [67, 230, 365, 20]

CUE_WORD = 0x5E5C0000
CUE_STATUS, CUE_RUNNING, CUE_HALTED, CUE_HOLD, CUE_FREE, CUE_ERRORS = range(1, 7)

# status word fields
RUNNING, HALTED, HALT_REQUESTED = 1, 2, 4
X0_FULL, X1_FULL, Y0_FULL = 1 << 4, 1 << 5, 1 << 6
LOOP_ERROR = 1 << 12

# push and push_last, with R at zero since nothing here packs
PUSH_LAST = (1 << 5) | (1 << 4)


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
        words, table = load_program(os.path.join(folder, "status_pc.fasm"), ORIGIN=ORIGINS[core],
                                    NEST=NESTS[core])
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
        # A halt command ahead of the restart makes no difference to the held core, and makes
        # the model take START_PC in every schedule, even where its cues come early.
        stream.cmd(mask, HALT)
        stream.regs(mask, REG_START_PC, [labels[core]["again"]])
        stream.cmd(mask, RUN | RESTART)
        status(core, held, labels[core]["again"])
        # START_PC written while the sideband still holds the restarted core is taken, since the
        # core is halted, but moves neither the field nor the start, which the status at stalled
        # below shows.
        stream.regs(mask, REG_START_PC, [labels[core]["wrap"]])
        status(core, held, labels[core]["again"])

    # Status while the core waits on Y0, then while it runs its second one-word loop, and at
    # its last halt word. Fetch reaches spin_again only past the wait, so the second status
    # word is taken from a core that is running the loop, not from one that is stalled.
    for core in range(cores):
        mask = 1 << core
        cue(CUE_FREE, core)
        cue(CUE_RUNNING, core)
        status(core, RUNNING | X1_FULL, labels[core]["stalled"])
        # status and halt in one command: the word is taken when the packet is sent, after the
        # halt has acted
        stream.cmd(mask, STATUS | HALT)
        cue(CUE_STATUS, core, HALTED | X1_FULL | (labels[core]["stalled"] << 16), 0xFFFFFFFF)
        stream.cmd(mask, RUN)
        cue(CUE_RUNNING, core)
        stream.data(mask, "y", 0, [0x5E5E0200 | core])
        status(core, RUNNING | X1_FULL | Y0_FULL, labels[core]["spin_again"])
        cue(CUE_HALTED, core)
        status(core, HALTED | X1_FULL | Y0_FULL, labels[core]["last"] + 2)

    # Program write to the two words behind the halt word at last. The word in F2 was read
    # before the write and the word at the fetch address is read after it, so only the second
    # new halt word runs.
    both = HALTED | X1_FULL | Y0_FULL
    for core in range(cores):
        mask = 1 << core
        table = labels[core]
        stream.program(mask, {table["last"] + 1: programs[core][table["patch"]],
                              table["last"] + 2: programs[core][table["patch"] + 1]})
        status(core, both, table["last"] + 2)
        stream.cmd(mask, RUN)
        cue(CUE_RUNNING, core)
        cue(CUE_HALTED, core)
        status(core, both, table["last"] + 4)

    # fifth loop word, which sets error LOOP and reads like a halt word
    for core in range(cores):
        mask = 1 << core
        table = labels[core]
        stream.regs(mask, REG_START_PC, [table["nest"]])
        cue(CUE_ERRORS, core, 1)
        stream.cmd(mask, RUN | RESTART)
        cue(CUE_STATUS, core, both | LOOP_ERROR | ((table["fifth"] + 2) << 16), 0xFFFFFFFF)
        cue(CUE_HALTED, core)
        stream.cmd(mask, CLEAR_ERRORS | STATUS)
        cue(CUE_STATUS, core, both | ((table["fifth"] + 2) << 16), 0xFFFFFFFF)
        cue(CUE_ERRORS, core, 0)

    # halt word as the body of a one-word loop of three passes
    for offset in (0, 1, 2):
        for core in range(cores):
            stream.cmd(1 << core, RUN)
            cue(CUE_RUNNING, core)
            cue(CUE_HALTED, core)
            status(core, both, labels[core]["halt_body"] + offset)

    # halt word at 511, then the run on from address 0
    for core in range(cores):
        mask = 1 << core
        table = labels[core]
        stream.regs(mask, REG_START_PC, [table["wrap"]])
        stream.cmd(mask, RUN | RESTART)
        cue(CUE_RUNNING, core)
        cue(CUE_HALTED, core)
        status(core, both, 1)
        stream.cmd(mask, RUN)
        cue(CUE_RUNNING, core)
        cue(CUE_HALTED, core)
        status(core, both, table["wrap_last"] + 2)

    # START_PC written while the sideband holds a restarted core is taken, and the restart after
    # the next one starts from it, at wrap, where a push now tells it apart in the results. X
    # register 1 starts in the empty X0, so that a core that the sideband did not hold would
    # wait at wait, and a write of START_PC would be dropped as one to a running core. The halt
    # commands change nothing on halted cores and keep the model's early schedules in step.
    three = both | X0_FULL
    for core in range(cores):
        mask = 1 << core
        table = labels[core]
        stream.cmd(mask, HALT)
        stream.regs(mask, REG_START_PC, [table["wait"]])
        stream.regs(mask, REG_XAGU_A + 1, [agu_a(0)])
        cue(CUE_HOLD, core)
        stream.cmd(mask, RUN | RESTART)
        stream.regs(mask, REG_START_PC, [table["wrap"]])
        status(core, RUNNING | HALTED | HALT_REQUESTED | both, table["wait"])
        cue(CUE_FREE, core)
        cue(CUE_RUNNING, core)
        stream.data(mask, "x", 0, [0x5E5E0300 | core])
        cue(CUE_HALTED, core)
        status(core, three, table["spin"] + 3)
        stream.cmd(mask, HALT)
        stream.program(mask, {table["wrap"]: PUSH_LAST})
        stream.cmd(mask, RUN | RESTART)
        cue(CUE_RUNNING, core)
        cue(CUE_HALTED, core)
        status(core, three, 1)
    return stream, []
