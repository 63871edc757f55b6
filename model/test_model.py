"""Assembler encodings against the control word table, and programs and streams that the
model must refuse."""

import os
import subprocess
import sys
import tempfile
import unittest

import fasm
import streamlib

MODEL = os.environ.get("FLUORITE_MODEL",
                       os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build",
                                    "model", "fluorite_model"))


class Encoding(unittest.TestCase):

    def word(self, text, address=0):
        words, _ = fasm.assemble(".org %d\n%s\n" % (address, text))
        return words[address]

    def test_loop(self):
        word = self.word("loop 9, 256", address=3)
        self.assertEqual(word >> 62, 1)
        self.assertEqual((word >> 56) & 63, 4)
        self.assertEqual((word >> 48) & 255, 255)

    def test_halt(self):
        self.assertEqual(self.word("halt"), 2 << 62)

    def test_agu(self):
        word = self.word("x read1 ar2 jump | y write ar3 reload")
        self.assertEqual((word >> 42) & 63, (2 << 4) | (2 << 2) | 2)
        self.assertEqual((word >> 36) & 63, (3 << 4) | (3 << 2) | 3)

    def test_mac_and_switch(self):
        word = self.word("mac0 sub a1 | mac1 load a3 | sw 15")
        self.assertEqual((word >> 33) & 7, (3 << 1) | 1)
        self.assertEqual((word >> 30) & 7, (1 << 1) | 1)
        self.assertEqual((word >> 26) & 15, 15)

    def test_alu(self):
        word = self.word("alu absd a2 a1 l8 sat")
        self.assertEqual((word >> 15) & 0x7ff, (5 << 7) | (2 << 5) | (1 << 3) | (3 << 1) | 1)

    def test_pack_push_half(self):
        word = self.word("pack16 2 16 | push last | release y1")
        self.assertEqual(word, (1 << 13) | (2 << 11) | (16 << 6) | (1 << 5) | (1 << 4) | (1 << 2) | 3)

    def test_errors(self):
        with self.assertRaises(fasm.AsmError):
            self.word("mac0 add a2")
        with self.assertRaises(fasm.AsmError):
            self.word("loop 1, 2", address=0)
        with self.assertRaises(fasm.AsmError):
            self.word("x read0 ar0 step | x read1 ar1")


class Refusals(unittest.TestCase):

    def run_model(self, stream):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "stream.hex")
            stream.write(path, "test_model.py")
            result = subprocess.run([MODEL, "--cores", "1", "--schedules", "4", path,
                                     os.path.join(folder, "expect.hex")],
                                    capture_output=True, text=True)
        return result.returncode, result.stderr

    def program_stream(self, source, data=()):
        words, _ = fasm.assemble(source)
        stream = streamlib.Stream(1)
        stream.program(1, words)
        stream.agus(1, xa=(streamlib.agu_a(0, 1), streamlib.agu_a(256), 0, 0))
        for memory, address, values in data:
            stream.data(1, memory, address, values)
        stream.cmd(1, streamlib.RUN | streamlib.RESTART)
        return stream

    def test_valid_program_runs(self):
        code, error = self.run_model(self.program_stream(
            "x read0 ar0 | alu loadx a0\nnop\nalu add a1 a0 | pack32 a1 0 | push last\nhalt",
            [("x", 0, [5])]))
        self.assertEqual(code, 0, error)

    def test_alu_reads_accumulator_too_early(self):
        code, error = self.run_model(self.program_stream(
            "x read0 ar0 | alu loadx a0\nalu add a1 a0\nhalt", [("x", 0, [5])]))
        self.assertEqual(code, 1)
        self.assertIn("shadow rule", error)

    def test_memory_write_of_r_too_early(self):
        code, error = self.run_model(self.program_stream(
            "claim y0\npack32 a0 0\nnop\nnop\nnop\ny write ar0\nhalt"))
        self.assertEqual(code, 1)
        self.assertIn("shadow rule", error)

    def test_inner_body_ends_late(self):
        code, error = self.run_model(self.program_stream(
            "loop 4, 2\nnop\nloop 6, 2\nnop\nnop\nnop\nnop\nhalt"))
        self.assertEqual(code, 1)
        self.assertIn("ends after the body around it", error)

    def test_deadlock(self):
        stream = self.program_stream("x read0 ar1\nhalt", [("x", 0, [1])])
        stream.data(1, "x", 0, [2])
        code, error = self.run_model(stream)
        self.assertEqual(code, 1)
        self.assertIn("deadlock", error)

    def test_claim_racing_a_packet(self):
        stream = self.program_stream(
            "claim x0\nx read0 ar0 | alu loadx a0 | pack32 a0 0 | push last\n"
            "release x0\nx read0 ar0 | alu loadx a0 | pack32 a0 0 | push last\nhalt")
        stream.data(1, "x", 0, [7])
        code, error = self.run_model(stream)
        self.assertEqual(code, 1)
        self.assertRegex(error, "depends on timing|differ")


class StatusWord(unittest.TestCase):
    """The fetch address in bits 24:16 of a halted core's status word. Each status packet here
    is taken from a halted core in every schedule, so none is don't-care."""

    # halted, X0 full, error HALTED
    HALTED = 0x212

    def statuses(self, stream):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "stream.hex")
            stream.write(path, "test_model.py")
            result = subprocess.run([MODEL, "--cores", "1", "--schedules", "4", path,
                                     os.path.join(folder, "expect.hex")],
                                    capture_output=True, text=True)
            self.assertEqual(result.returncode, 0, result.stderr)
            packets = streamlib.read_expect(os.path.join(folder, "expect.hex"))[0]
        return [(kind, body, dontcare) for kind, body, dontcare in packets
                if kind == streamlib.OUT_STATUS]

    def halted_stream(self, source, start_pc=0, value=1):
        """A second packet for the full X0 waits while the core runs and is dropped once it
        has halted, with error HALTED."""
        words, _ = fasm.assemble(source)
        stream = streamlib.Stream(1)
        stream.data(1, "x", 0, [value])
        stream.program(1, words)
        stream.regs(1, streamlib.REG_START_PC, [start_pc])
        stream.cmd(1, streamlib.RUN | streamlib.RESTART)
        stream.data(1, "x", 0, [2])
        return stream

    def halted_status(self, source, start_pc=0, value=1):
        (_, body, dontcare), = self.statuses(self.halted_stream(source, start_pc, value))
        self.assertFalse(dontcare)
        return body[0]

    def test_after_reset(self):
        stream = streamlib.Stream(1)
        stream.cmd(1, streamlib.STATUS)
        self.assertEqual(self.statuses(stream), [(streamlib.OUT_STATUS, [0x00000002], False)])

    def test_halt_word(self):
        self.assertEqual(self.halted_status(".org 100\nnop\nnop\nhalt\nnop\nnop\nnop", 100),
                         (104 << 16) | self.HALTED)

    def test_halt_word_ending_a_body(self):
        self.assertEqual(self.halted_status("loop 4, 3\nnop\nnop\nnop\nhalt\nnop\nnop"),
                         (3 << 16) | self.HALTED)

    def test_halt_word_as_a_one_word_body(self):
        self.assertEqual(self.halted_status("loop 2, 3\nnop\nhalt\nnop\nnop"),
                         (2 << 16) | self.HALTED)

    def test_fifth_loop_word(self):
        # error LOOP gives the status packet as the core halts
        words, _ = fasm.assemble("".join("loop 10, 2\nnop\n" for _ in range(5)) + "nop\nhalt")
        stream = streamlib.Stream(1)
        stream.program(1, words)
        stream.cmd(1, streamlib.RUN | streamlib.RESTART)
        self.assertEqual(self.statuses(stream),
                         [(streamlib.OUT_STATUS, [(10 << 16) | 0x1002], False)])

    def test_saturation(self):
        # SAT (bit 25) after a pack that clamps, and not after one that fits
        program = "x read0 ar0 | alu loadx a0\nnop\npack8 0 0\nhalt"
        stopped = (5 << 16) | self.HALTED
        self.assertEqual(self.halted_status(program, value=127), stopped)
        self.assertEqual(self.halted_status(program, value=128), stopped | (1 << 25))
        self.assertEqual(self.halted_status(program, value=-128), stopped)
        self.assertEqual(self.halted_status(program, value=-129), stopped | (1 << 25))

    def test_saturation_cleared(self):
        # The lazy schedule sends its one status packet at the end, after the clear, and the
        # eager one before it, so the packet is don't-care and the lazy word is read.
        stream = self.halted_stream("x read0 ar0 | alu loadx a0\nnop\npack16 0 0\nhalt", value=1 << 20)
        stream.cmd(1, streamlib.CLEAR_ERRORS)
        (_, body, dontcare), = self.statuses(stream)
        self.assertTrue(dontcare)
        self.assertEqual(body[0], (5 << 16) | 0x012)


class Sideband(unittest.TestCase):
    """Cues in the stream hold and free a core as sb_halt_req does."""

    def cue(self, stream, action):
        stream.packet(streamlib.KIND_CONTROL, 0, 0, [0x5E5C0000 | (action << 8), 0, 0])

    def test_start_pc_written_while_held(self):
        # The restart leaves the held core halted, so the START_PC written after it is taken, and
        # the next restart starts at 20, whose push is the only result.
        words, _ = fasm.assemble("nop\nhalt\n.org 20\npush last\nhalt")
        stream = streamlib.Stream(1)
        stream.program(1, words)
        self.cue(stream, 4)
        stream.cmd(1, streamlib.RUN | streamlib.RESTART)
        stream.regs(1, streamlib.REG_START_PC, [20])
        self.cue(stream, 5)
        stream.cmd(1, streamlib.RUN | streamlib.RESTART)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "stream.hex")
            stream.write(path, "test_model.py")
            result = subprocess.run([MODEL, "--cores", "1", "--schedules", "4", path,
                                     os.path.join(folder, "expect.hex")],
                                    capture_output=True, text=True)
            self.assertEqual(result.returncode, 0, result.stderr)
            packets = streamlib.read_expect(os.path.join(folder, "expect.hex"))
        self.assertEqual(streamlib.result_words(packets, 0), [0])
        self.assertEqual([kind for kind, _, _ in packets[0]], [streamlib.OUT_RESULT])


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=1).result
    sys.exit(0 if result.wasSuccessful() else 1)
