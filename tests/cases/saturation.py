"""The sticky saturation flag SAT in bit 25 of the status word. A 64-tap FIR without a clamp
leaves it clear on every core. Probes then pack known accumulator values at every width,
signed and unsigned, on each side of each limit, with one slot at a time over its limit and
with the rounding carrying a value over it. A core that packs in every word meets a clear
errors command in the same cycle as a clamp, a clear while a clamping pack waits in W, the
sideband, a run, a halt and a restart that discards the waiting pack. Last, core_rst_n
falls while every core packs, and the first pack after it sets the flag again.

As in the status_pc case, the stream carries cues for the testbench, and every status word
is given by a cue and compared in full, the program counter aside where the core runs."""

import importlib.util
import os

import fasm
from streamlib import (CLEAR_ERRORS, HALT, KIND_CONTROL, MODULO, PACK_UNSIGNED, Q15, REG_MODE,
                       REG_START_PC, RESTART, RUN, STATUS, UNSIGNED, Stream, agu_a, agu_b,
                       load_program, result_words)

RESULTS_ONLY = True

FIR_BLOCKS = 2
ORIGIN = 64

CUE_WORD = 0x5E5C0000
CUE_STATUS, CUE_RUNNING, CUE_HALTED, CUE_HOLD, CUE_FREE, CUE_ERRORS, CUE_RESET = range(1, 8)

# status word fields
RUNNING, HALTED, HALT_REQUESTED = 1, 2, 4
X0_FULL, Y0_FULL = 1 << 4, 1 << 6
SAT = 1 << 25
RUNNING_CARE = 0xFFFFFFFF & ~(511 << 16)

PACK_16, PACK_8, PACK_32 = 1, 2, 3
WIDTH = {PACK_16: 16, PACK_8: 8, PACK_32: 32}
NAME = {PACK_16: "pack16", PACK_8: "pack8", PACK_32: "pack32"}


def signed32(value):
    value &= 0xffffffff
    return value - (1 << 32) if value & 0x80000000 else value


def lanes(low, high):
    """An accumulator whose 16-bit lanes are low and high."""
    return signed32((low & 0xffff) | ((high & 0xffff) << 16))


def probe(op, src, shift, mode, values, saturates):
    return {"op": op, "src": src, "shift": shift, "mode": mode, "values": list(values),
            "saturates": saturates}


def slots(op, src, values, mode):
    if op == PACK_16:
        pairs = [(0, 2), (1, 3), (0, 1), (2, 3)][src]
        return [values[pairs[0]], values[pairs[1]]]
    if op == PACK_8 and src in (1, 2):
        low, high = (0, 2) if src == 1 else (1, 3)
        taken = []
        for accumulator in (low, high):
            for lane in (0, 1):
                bits = (values[accumulator] >> (16 * lane)) & 0xffff
                taken.append(bits if mode & UNSIGNED or bits < 0x8000 else bits - 0x10000)
        return taken
    if op == PACK_8:
        return list(values)
    return [values[src]]


def clamps(item):
    """Pack reference: round half up, then the target range, for every slot in use."""
    width = WIDTH[item["op"]]
    shift = item["shift"]
    for value in slots(item["op"], item["src"], item["values"], item["mode"]):
        rounded = (value + (1 << (shift - 1))) >> shift if shift else value
        if item["mode"] & PACK_UNSIGNED:
            low, high = 0, (1 << width) - 1
        else:
            low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
        if not low <= rounded <= high:
            return True
    return False


def three_words(value):
    """Three signed 32-bit words that add up to value."""
    words = []
    for _ in range(2):
        word = max(-(1 << 31), min((1 << 31) - 1, value))
        words.append(word)
        value -= word
    if not -(1 << 31) <= value < (1 << 31):
        raise ValueError("accumulator value out of reach of three words")
    return words + [value]


def probes():
    limit31 = 1 << 31
    items = []

    # each width, signed then unsigned, on both sides of both limits
    for op, src in ((PACK_32, 0), (PACK_16, 0), (PACK_8, 0)):
        top = (1 << (WIDTH[op] - 1)) - 1
        for value, saturates in ((top, False), (top + 1, True), (-top - 1, False), (-top - 2, True)):
            items.append(probe(op, src, 0, 0, [value, 0, 0, 0], saturates))
        full = (1 << WIDTH[op]) - 1
        for value, saturates in ((full, False), (full + 1, True), (0, False), (-1, True)):
            items.append(probe(op, src, 0, PACK_UNSIGNED, [value, 0, 0, 0], saturates))

    # one slot alone over its limit, the others inside theirs
    for slot in range(4):
        values = [100, -100, 27, -28]
        values[slot] = 200 if slot % 2 == 0 else -200
        items.append(probe(PACK_8, 3, 0, 0, values, True))
    items.append(probe(PACK_16, 0, 0, 0, [-32768, 0, 40000, 0], True))
    items.append(probe(PACK_16, 1, 0, 0, [0, -40000, 0, 32767], True))
    items.append(probe(PACK_16, 2, 0, PACK_UNSIGNED, [65535, 65536, 0, 0], True))
    items.append(probe(PACK_16, 3, 0, PACK_UNSIGNED, [0, 0, 70000, 5], True))
    items.append(probe(PACK_8, 1, 0, 0, [lanes(5, 128), 0, lanes(-128, 127), 0], True))
    items.append(probe(PACK_8, 1, 0, 0, [lanes(-129, 0), 0, lanes(0, 0), 0], True))
    items.append(probe(PACK_8, 2, 0, UNSIGNED, [0, lanes(0, 127), 0, lanes(0xff80, 0)], True))
    both_unsigned = UNSIGNED | PACK_UNSIGNED
    items.append(probe(PACK_8, 2, 0, both_unsigned, [0, lanes(255, 0), 0, lanes(0, 256)], True))
    items.append(probe(PACK_8, 2, 0, both_unsigned, [0, lanes(255, 0), 0, lanes(0xffff, 0)], True))
    items.append(probe(PACK_8, 1, 0, 0, [lanes(127, -128), 0, lanes(-128, 127), 0], False))
    for src in (1, 2, 3):
        values = [limit31, limit31, limit31, limit31]
        values[src] = limit31 - 1
        items.append(probe(PACK_32, src, 0, 0, values, False))
        values[src] = -limit31 - 1
        items.append(probe(PACK_32, src, 0, 0, values, True))

    # the rounded value decides
    items.append(probe(PACK_16, 2, 4, 0, [524279, 0, 0, 0], False))
    items.append(probe(PACK_16, 2, 4, 0, [524280, 0, 0, 0], True))
    items.append(probe(PACK_8, 0, 1, 0, [-257, 0, 0, 0], False))
    items.append(probe(PACK_8, 0, 1, 0, [-258, 0, 0, 0], True))
    items.append(probe(PACK_32, 0, 1, 0, [2 * limit31 - 2, 0, 0, 0], False))
    items.append(probe(PACK_32, 0, 1, 0, [2 * limit31 - 1, 0, 0, 0], True))
    return items


def pack_word(item, address):
    text = ".org %d\n%s %d %d\n" % (address, NAME[item["op"]], item["src"], item["shift"])
    words, _ = fasm.assemble(text)
    return words[address]


def load_workload(folder):
    path = os.path.join(folder, "workload.py")
    spec = importlib.util.spec_from_file_location("saturation_workload", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def build(cores, folder):
    stream = Stream(cores)
    workload = load_workload(folder)
    every = stream.all

    fir, _ = load_program(os.path.join(folder, "fir.fasm"), BLOCKS=FIR_BLOCKS)
    fir_halt = max(fir)
    own, table = load_program(os.path.join(folder, "saturation.fasm"), FIR_HALT=fir_halt,
                              ORIGIN=ORIGIN)
    program = dict(fir)
    program.update(own)

    def cue(action, core=0, data=0, care=0):
        stream.packet(KIND_CONTROL, 0, 0, [CUE_WORD | (action << 8) | core, data, care])

    # the status word that each core should give, kept as the stream goes on
    state = [{"bits": HALTED, "pc": 0, "sat": False} for _ in range(cores)]

    def expected(core):
        return state[core]["bits"] | (state[core]["pc"] << 16) | (SAT if state[core]["sat"] else 0)

    def status(core, care=0xFFFFFFFF):
        stream.cmd(1 << core, STATUS)
        cue(CUE_STATUS, core, expected(core) & care, care)

    # after reset
    for core in range(cores):
        status(core)

    # FIR on every core, with low-pass taps and samples small enough that no output clamps
    taps = [workload.coefficients(core % 2) for core in range(cores)]
    signal = [[value // 4 for value in workload.samples(core, 512 * (FIR_BLOCKS + 1))]
              for core in range(cores)]
    pairs = [workload.pack_pairs(values) for values in signal]
    stream.program(every, program)
    stream.regs(every, REG_START_PC, [0, Q15])
    stream.agus(every, xa=(agu_a(workload.FIRST_PAIR, -1, 33), 0, 0, 0),
                ya=(agu_a(0, 1, 0), 0, 0, 0), yb=(agu_b(31, MODULO), 0, 0, 0))
    for core in range(cores):
        stream.data(1 << core, "y", 0, workload.pack_pairs(taps[core]))
    for half in range(FIR_BLOCKS + 1):
        if half == 2:
            stream.cmd(every, RUN | RESTART)
        for core in range(cores):
            stream.data(1 << core, "x", 256 * (half % 2), pairs[core][256 * half:256 * half + 256])
    for core in range(cores):
        stream.data(1 << core, "y", 0, [0x5E5E0001])
    for core in range(cores):
        cue(CUE_HALTED, core)
        state[core]["bits"] = HALTED | X0_FULL | Y0_FULL
        state[core]["pc"] = table["fir_end"] + 2
        status(core)

    # The model's eager schedule can bring the words below while the FIR's last words are in
    # flight. The halt keeps them from being dropped there, and changes nothing on a halted core.
    stream.cmd(every, HALT)

    # probes read X1 from 256
    stream.regs(every, REG_START_PC, [table["probe"], 0])
    stream.agus(every, xa=(agu_a(256, 1), 0, 0, 0))
    check_word = [program[table["check"]]] * cores
    mode = [0] * cores

    # Each run starts with a halt, which a halted core ignores, so that the model's eager
    # schedule takes the words after it even where the last run is still in flight there.
    def run_probe(core, item):
        mask = 1 << core
        stream.cmd(mask, HALT)
        word = pack_word(item, table["check"])
        if check_word[core] != word:
            stream.program(mask, {table["check"]: word})
            check_word[core] = word
        if mode[core] != item["mode"]:
            stream.regs(mask, REG_MODE, [item["mode"]])
            mode[core] = item["mode"]
        columns = [three_words(value) for value in item["values"]]
        stream.data(mask, "x", 256, [columns[n % 4][n // 4] for n in range(12)])
        stream.cmd(mask, RUN | RESTART)
        cue(CUE_RUNNING, core)
        cue(CUE_HALTED, core)
        state[core]["pc"] = table["probe_end"] + 2
        state[core]["sat"] = state[core]["sat"] or item["saturates"]

    for number, item in enumerate(probes()):
        if clamps(item) != item["saturates"]:
            raise ValueError("probe %d: the pack reference disagrees with the expected flag" % number)
        core = number % cores
        run_probe(core, item)
        status(core)
        if item["saturates"]:
            # the other cores keep their flags clear
            other = (core + 1) % cores
            status(other)
            stream.cmd(1 << core, CLEAR_ERRORS)
            state[core]["sat"] = False
            if number < cores:
                status(core)

    # A restart, a run and a halt leave SAT as it is. Every core ends with A0 near 3 x 2^31, out
    # of every pack's range.
    big = probe(PACK_32, 0, 0, 0, [(6 << 30) - 3, 0, 0, 0], True)
    for core in range(cores):
        run_probe(core, big)
        stream.cmd(1 << core, HALT)
        stream.regs(1 << core, REG_START_PC, [table["quiet"]])
        stream.cmd(1 << core, RUN | RESTART)
        cue(CUE_RUNNING, core)
        cue(CUE_HALTED, core)
        state[core]["pc"] = table["quiet_end"] + 2
        status(core)
        stream.cmd(1 << core, HALT)
        stream.regs(1 << core, REG_START_PC, [table["spin"]])

    # Core 1 packs in every word. A clear errors command with the halt acts at the edge of a
    # clamping pack and leaves SAT set, and a clear while the core stays halted clears it,
    # because the pack waiting in W has not completed. The sideband then holds a run, and SAT comes
    # back only once the core moves.
    core = 1 % cores
    mask = 1 << core
    stream.cmd(mask, CLEAR_ERRORS)
    state[core]["sat"] = False
    status(core)
    stream.cmd(mask, RUN | RESTART)
    cue(CUE_RUNNING, core)
    state[core].update(bits=RUNNING | X0_FULL | Y0_FULL, sat=True)
    status(core, RUNNING_CARE)
    stream.cmd(mask, HALT | CLEAR_ERRORS)
    cue(CUE_HALTED, core)
    state[core]["bits"] = HALTED | X0_FULL | Y0_FULL
    status(core, RUNNING_CARE)
    stream.cmd(mask, CLEAR_ERRORS)
    state[core]["sat"] = False
    status(core, RUNNING_CARE)
    cue(CUE_HOLD, core)
    stream.cmd(mask, RUN)
    state[core]["bits"] = RUNNING | HALTED | HALT_REQUESTED | X0_FULL | Y0_FULL
    status(core, RUNNING_CARE)
    cue(CUE_FREE, core)
    cue(CUE_RUNNING, core)
    state[core].update(bits=RUNNING | X0_FULL | Y0_FULL, sat=True)
    status(core, RUNNING_CARE)
    stream.cmd(mask, HALT)
    cue(CUE_HALTED, core)
    state[core]["bits"] = HALTED | X0_FULL | Y0_FULL
    status(core, RUNNING_CARE)

    # a restart discards the clamping pack that waits in W, so it never sets SAT
    stream.cmd(mask, CLEAR_ERRORS)
    state[core]["sat"] = False
    stream.regs(mask, REG_START_PC, [table["quiet"]])
    stream.cmd(mask, RUN | RESTART)
    cue(CUE_RUNNING, core)
    cue(CUE_HALTED, core)
    state[core]["pc"] = table["quiet_end"] + 2
    status(core)

    # core_rst_n while every core packs in every word clears SAT, and the status command right
    # after it finds it clear
    stream.regs(every, REG_START_PC, [table["spin"]])
    stream.cmd(every, RUN | RESTART)
    for core in range(cores):
        cue(CUE_RUNNING, core)
    cue(CUE_RESET)
    for core in range(cores):
        state[core] = {"bits": HALTED, "pc": 0, "sat": False}
        status(core)

    # The first pack after the reset sets SAT on core 0 alone. The halt reaches cores that the
    # model keeps running, since it has no reset; the registers are at zero and are written
    # again.
    stream.cmd(every, HALT)
    stream.regs(1, REG_START_PC, [table["probe"], 0])
    mode[0] = 0
    stream.agus(1, xa=(agu_a(256, 1), 0, 0, 0))
    run_probe(0, big)
    for core in range(cores):
        status(core)

    def check_fir(packets, trace):
        problems = []
        for core in range(cores):
            for n in range(2 * workload.FIRST_PAIR, 2 * workload.FIRST_PAIR + 512 * FIR_BLOCKS):
                total = sum(taps[core][j] * signal[core][n - j] for j in range(workload.TAPS))
                if not -32768 <= (2 * total + (1 << 15)) >> 16 <= 32767:
                    problems.append("core %d: FIR output %d clamps" % (core, n))
                    break
            want = workload.reference(taps[core], signal[core], 256 * FIR_BLOCKS)
            if result_words(packets, core) != want:
                problems.append("core %d: FIR results differ from direct convolution" % core)
        return problems

    return stream, [check_fir]
