import random
import sys
import unittest
from pathlib import Path
from unittest import mock

sys.path.insert(0, str(Path(__file__).resolve().parent))

import schedule
from schedule import (ScheduleError, check_coverage, make_op, schedule_op, stream_waits,
                      truncations)
from slu_model import Line, Op, register_writes, requested_lines


def gathered_registers(sched, memory):
    """Registers as the staging buffer would hold them, from window selects."""
    op = sched.op
    registers = {}
    for position, line in enumerate(sched.lines):
        previous = memory[line.address - 1].data if position else bytes([0xee] * 64)
        window = previous + memory[line.address].data
        for word in line.words:
            index = op.vd + word.field * op.regs_per_field + word.index // 8
            register = registers.setdefault(index, {})
            for b, select in word.selects:
                register[(word.index % 8) * 8 + b] = window[select]
    return registers


def random_memory(op, rng):
    return {line: Line(0, rng.randbytes(64)) for line in requested_lines(op)}


class Counts(unittest.TestCase):

    def test_three_fields_of_bytes(self):
        # Aligned nf = 3, eew = 1: lines complete 6, 9 and 9 words.
        sched = schedule_op(make_op(3, 0, 0, 0))
        self.assertEqual([len(line.words) for line in sched.lines], [6, 9, 9])
        self.assertEqual([line.cycles for line in sched.lines], [1, 2, 2])

    def test_two_fields_tile_the_columns(self):
        sched = schedule_op(make_op(2, 0, 0, 0))
        self.assertEqual(sched.skews, [4, 0])
        self.assertEqual([line.cycles for line in sched.lines], [1, 1])
        self.assertEqual(sorted(word.column for word in sched.lines[1].words), list(range(8)))

    def test_partial_last_word_is_flushed(self):
        # nf = 3, eew = 1, vl = 10: each field ends with a two-byte word.
        sched = schedule_op(make_op(3, 0, 0, 0, vl=10))
        words = sorted((word.field, word.index, len(word.selects)) for word in sched.lines[0].words)
        self.assertEqual(words, [(0, 0, 8), (0, 1, 2), (1, 0, 8), (1, 1, 2), (2, 0, 8), (2, 1, 2)])

    def test_nothing_below_vstart(self):
        sched = schedule_op(make_op(2, 0, 0, 0, vl=64, vstart=40))
        self.assertEqual(min(word.index for line in sched.lines for word in line.words), 5)


class Data(unittest.TestCase):

    def test_gathered_words_match_the_reference(self):
        rng = random.Random(5)
        for _ in range(300):
            nf = rng.randrange(2, 9)
            eew = rng.randrange(4)
            emul = rng.choice([e for e in range(3) if nf << e <= 8])
            vlmax = (64 << emul) >> eew
            vl = rng.randrange(1, vlmax + 1)
            vstart = rng.choice([0, rng.randrange(vl)])
            op = Op(0, 0x7000 + rng.randrange(0, 64, 1 << eew), nf, eew, emul, vl, vstart, 0, 0)
            memory = random_memory(op, rng)
            cases = [(schedule_op(op), op.vl)]
            cases += [(schedule_op(op, 8, position, vend), vend)
                      for position, vend in truncations(op)]
            for sched, vend in cases:
                registers = gathered_registers(sched, memory)
                for write in register_writes(op, vend, memory):
                    for j in range(64):
                        if write.be >> j & 1:
                            self.assertEqual(registers[write.index][j], write.data >> 8 * j & 0xff,
                                             f"{op} vend {vend} register {write.index} byte {j}")


class Checks(unittest.TestCase):

    def test_wrong_window_index_is_caught(self):
        def shifted(op, f, w, b, offset):
            return (8 * w * op.nf + f * op.width - offset + (b // op.width) * op.segment
                    + b % op.width) % 128

        with mock.patch.object(schedule, "window_index", shifted):
            with self.assertRaises(ScheduleError):
                schedule_op(make_op(3, 0, 0, 5))

    def test_missing_word_is_caught(self):
        sched = schedule_op(make_op(5, 1, 0, 6))
        del sched.lines[2].words[3]
        with self.assertRaises(ScheduleError):
            check_coverage(sched)

    def test_pair_boundary(self):
        # nf = 3, eew = 1, offset 18, vl = 33 ends on a three-cycle line.
        older = schedule_op(make_op(3, 0, 0, 18, vl=33))
        younger = schedule_op(make_op(3, 3, 0, 0, vl=8))
        self.assertEqual(older.lines[-1].cycles, 3)
        arrivals = [0] * (len(older.lines) - 1) + [50] + [51 + n for n in range(len(younger.lines))]
        self.assertEqual(stream_waits([older, younger], arrivals), [7, 8])


if __name__ == "__main__":
    unittest.main()
