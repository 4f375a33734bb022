#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from slu_model import LINE_BYTES, Op, check_op, requested_lines

WORD_BYTES = 8
COLUMNS = 8
WINDOW_BYTES = 2 * LINE_BYTES
CARRY_BYTES = LINE_BYTES

# Line pipeline stages, in cycles from the response
RDA = 2
SBW = 5


@dataclass
class Word:
    field: int
    index: int
    line: int           # position of the line in the operation
    cycle: int          # reader cycle on that line, 0 = first
    column: int
    selects: list       # (byte, window index) for every enabled byte


@dataclass
class LineSchedule:
    address: int
    cycles: int
    words: list = field(default_factory=list)


@dataclass
class Schedule:
    op: Op
    vend: int
    skews: list
    lines: list

    @property
    def cycles(self):
        return sum(line.cycles for line in self.lines)

    def longest_offset(self):
        return max((word.cycle for line in self.lines for word in line.words), default=0)

    def carry_bytes(self):
        """Most enabled bytes that one word takes from the previous line."""
        return max((sum(index < LINE_BYTES for _, index in word.selects)
                    for line in self.lines for word in line.words), default=0)

    def reach_bytes(self):
        """How far back into the previous line any word reaches."""
        return max((LINE_BYTES - index for line in self.lines for word in line.words
                    for _, index in word.selects if index < LINE_BYTES), default=0)


class ScheduleError(Exception):
    pass


# WORD LIMITS

def complete_words(op, vend, line_end):
    """Per field, the count of complete words once the reader has passed line_end."""
    width = op.width
    quotient, remainder = divmod(line_end, op.segment)
    counts = []
    for f in range(op.nf):
        elements = quotient + (1 if remainder >= (f + 1) * width else 0)
        if elements >= vend:
            counts.append(-(-vend * width // WORD_BYTES))
        else:
            counts.append(elements * width // WORD_BYTES)
    return counts


def window_index(op, f, w, b, offset):
    """Window index of byte b of word w of field f, as the crossbar selects it."""
    width = op.width
    return (WORD_BYTES * w * op.nf + f * width - offset + LINE_BYTES
            + (b // width) * op.segment + b % width) % WINDOW_BYTES


# SCHEDULE OF ONE OPERATION

def schedule_op(op, slots_per_cycle=8, fault_line=None, vend=None):
    """Cycle schedule of one operation on the reader.

    fault_line is the position of the lowest faulting line among the
    requested lines, and vend the first faulting segment, for a truncated
    operation. The reader stops at that line.
    """
    check_op(op)
    if vend is None:
        vend = op.vl
    lines = requested_lines(op)
    if fault_line is not None:
        lines = lines[:fault_line + 1]
    w_lo = op.vstart * op.width // WORD_BYTES

    next_word = [w_lo] * op.nf
    skews = None
    result = []
    for position, line in enumerate(lines):
        offset = line * LINE_BYTES - op.addr
        faulting = position == fault_line
        # The reader learns vend only when it meets the faulting line.
        if faulting:
            counts = [-(-vend * op.width // WORD_BYTES)] * op.nf
        else:
            counts = complete_words(op, op.vl, offset + LINE_BYTES)

        if skews is None:
            skews = [((COLUMNS * f) // op.nf - counts[f]) % COLUMNS for f in range(op.nf)]

        pending = []
        for f in range(op.nf):
            pending.append(list(range(next_word[f], max(next_word[f], counts[f]))))
            next_word[f] = max(next_word[f], counts[f])

        line_schedule = LineSchedule(line, 0)
        while True:
            used = set()
            taken = 0
            for f in range(op.nf):
                count = min(len(pending[f]), slots_per_cycle - taken)
                if count == 0:
                    continue
                columns = [(w % COLUMNS + skews[f]) % COLUMNS for w in pending[f][:count]]
                if used.intersection(columns):
                    continue
                used.update(columns)
                taken += count
                for w, column in zip(pending[f][:count], columns):
                    selects = check_word(op, vend, f, w, position, line, faulting)
                    line_schedule.words.append(
                        Word(f, w, position, line_schedule.cycles, column, selects))
                pending[f] = pending[f][count:]
            line_schedule.cycles += 1
            if not any(pending):
                break
        result.append(line_schedule)

    schedule = Schedule(op, vend, skews or [], result)
    check_coverage(schedule)
    return schedule


# CHECKS

def check_word(op, vend, f, w, position, line, faulting):
    """Check every enabled byte of a word against its memory address."""
    width = op.width
    offset = line * LINE_BYTES - op.addr
    window_base = (line - 1) * LINE_BYTES
    selects = []
    for b in range(WORD_BYTES):
        e = (WORD_BYTES * w + b) // width
        if not op.vstart <= e < vend:
            continue
        address = op.addr + e * op.segment + f * width + b % width
        index = window_index(op, f, w, b, offset)
        if address - window_base != index:
            raise ScheduleError(f"{op}: field {f} word {w} byte {b} at window "
                                f"{index}, memory is at {address - window_base}")
        if index < LINE_BYTES and position == 0:
            raise ScheduleError(f"{op}: field {f} word {w} uses the window register "
                                f"on the first line")
        if index >= LINE_BYTES and faulting:
            raise ScheduleError(f"{op}: field {f} word {w} uses the faulting line")
        selects.append((b, index))
    return selects


def check_coverage(schedule):
    op = schedule.op
    vend = schedule.vend
    emitted = {}
    for line in schedule.lines:
        for word in line.words:
            key = (word.field, word.index)
            if key in emitted:
                raise ScheduleError(f"{op}: field {word.field} word {word.index} emitted twice")
            emitted[key] = word
    if vend <= op.vstart:
        return
    w_lo = op.vstart * op.width // WORD_BYTES
    w_end = -(-vend * op.width // WORD_BYTES)
    for f in range(op.nf):
        for w in range(w_lo, w_end):
            if (f, w) not in emitted:
                raise ScheduleError(f"{op}: field {f} word {w} never emitted")
    for line in schedule.lines:
        by_cycle = {}
        for word in line.words:
            by_cycle.setdefault(word.cycle, []).append(word.column)
        for cycle, used in by_cycle.items():
            if len(used) != len(set(used)):
                raise ScheduleError(f"{op}: a column is written twice in cycle {cycle}")


# STREAM TIMING

def stream_waits(schedules, arrivals):
    """Longest response-to-staging-write wait of each operation's words.

    arrivals gives the response cycle of every line in reader order. The wait
    of a line's words counts from the later of its response and the cycle
    after the previous line of the same operation was read.
    """
    waits = []
    reader_free = 0
    position = 0
    for schedule in schedules:
        longest = 0
        previous_read = None
        for line in schedule.lines:
            response = arrivals[position]
            position += 1
            first = max(response + RDA, reader_free)
            start = response if previous_read is None else max(response, previous_read + 1)
            for word in line.words:
                longest = max(longest, first + word.cycle + SBW - RDA - start)
            reader_free = first + line.cycles
            previous_read = reader_free - 1
        waits.append(longest)
    return waits


# SHAPES

def full_shapes():
    for nf in range(2, 9):
        for eew in range(4):
            for emul in range(3):
                if nf << emul > 8:
                    continue
                for offset in range(0, LINE_BYTES, 1 << eew):
                    yield nf, eew, emul, offset


def make_op(nf, eew, emul, offset, vl=None, vstart=0):
    if vl is None:
        vl = (LINE_BYTES << emul) >> eew
    return Op(0, 0x10000 + offset, nf, eew, emul, vl, vstart, 0, 0)


def tail_ops():
    """Every shorter vl at EMUL 1, and restarts with vstart above 0."""
    for nf, eew, emul, offset in full_shapes():
        if emul:
            continue
        vlmax = LINE_BYTES >> eew
        for vl in range(1, vlmax):
            yield make_op(nf, eew, emul, offset, vl)
        for vl in sorted({2, 3, 9, 10, vlmax // 2 + 1, vlmax - 1, vlmax}):
            if vl > vlmax:
                continue
            for vstart in sorted({1, vl // 2, vl - 1} - {0}):
                yield make_op(nf, eew, emul, offset, vl, vstart)


def truncations(op):
    """The operation cut by a fault at each of its lines after the first."""
    lines = requested_lines(op)
    for position in range(1, len(lines)):
        offset = lines[position] * LINE_BYTES - op.addr
        vend = max(op.vstart, max(offset, 0) // op.segment)
        yield position, vend


# REPORT

@dataclass
class Figures:
    ops: int = 0
    lines: int = 0
    cycles: int = 0
    slow_lines: int = 0
    worst_line: int = 0
    worst_offset: int = 0
    worst_offset_schedule: Schedule = None
    carry: int = 0
    reach: int = 0

    def add(self, schedule):
        self.ops += 1
        self.lines += len(schedule.lines)
        self.cycles += schedule.cycles
        self.slow_lines += sum(line.cycles > 1 for line in schedule.lines)
        self.worst_line = max([self.worst_line] + [line.cycles for line in schedule.lines])
        offset = schedule.longest_offset()
        if offset > self.worst_offset or self.worst_offset_schedule is None:
            self.worst_offset = offset
            self.worst_offset_schedule = schedule
        self.carry = max(self.carry, schedule.carry_bytes())
        self.reach = max(self.reach, schedule.reach_bytes())

    @property
    def rate(self):
        return self.cycles / self.lines if self.lines else 0.0

    @property
    def wait(self):
        return SBW + self.worst_offset


def describe(schedule):
    op = schedule.op
    text = (f"nf {op.nf} E {op.width} EMUL {op.regs_per_field} offset {op.addr % LINE_BYTES} "
            f"vl {op.vl} vstart {op.vstart}")
    if schedule.vend != op.vl:
        text += f" cut to {schedule.vend} at line {len(schedule.lines) - 1}"
    return text


def report(slots_per_cycle, limit):
    full = {nf: Figures() for nf in range(2, 9)}
    tails = {nf: Figures() for nf in range(2, 9)}
    cut = {nf: Figures() for nf in range(2, 9)}
    last_lag = (0, None)
    first_offset = (0, None)

    def boundary(schedule):
        nonlocal last_lag, first_offset
        if not schedule.lines:
            return
        lag = schedule.lines[-1].cycles - 1
        if lag > last_lag[0] or last_lag[1] is None:
            last_lag = (lag, schedule)
        offset = max((w.cycle for w in schedule.lines[0].words), default=0)
        if offset > first_offset[0] or first_offset[1] is None:
            first_offset = (offset, schedule)

    for nf, eew, emul, offset in full_shapes():
        op = make_op(nf, eew, emul, offset)
        schedule = schedule_op(op, slots_per_cycle)
        full[nf].add(schedule)
        boundary(schedule)
        for position, vend in truncations(op):
            truncated = schedule_op(op, slots_per_cycle, position, vend)
            cut[nf].add(truncated)
            boundary(truncated)
    for op in tail_ops():
        schedule = schedule_op(op, slots_per_cycle)
        tails[op.nf].add(schedule)
        boundary(schedule)

    out = [f"XBAR_SLICES = {slots_per_cycle // 2}, {slots_per_cycle} words a cycle", ""]
    out.append("full-length operations, every E, EMUL and line offset")
    out.append(" nf  shapes  lines  cycles/line  lines>1  worst line  longest wait  carry")
    for nf, figures in full.items():
        out.append(f"{nf:3} {figures.ops:7} {figures.lines:6} {figures.rate:12.3f} "
                   f"{figures.slow_lines:8} {figures.worst_line:11} {figures.wait:13} "
                   f"{figures.carry:6}")
    out.append("")
    out.append("tails, restarts (vstart > 0) and truncation at every later line")
    out.append(" nf  shapes  worst line  longest wait  longest wait's shape")
    for nf in range(2, 9):
        for name, figures in (("tail", tails[nf]), ("cut", cut[nf])):
            out.append(f"{nf:3} {figures.ops:7} {figures.worst_line:11} {figures.wait:13}"
                       f"  {name}: {describe(figures.worst_offset_schedule)}")
    out.append("")

    every = list(full.values()) + list(tails.values()) + list(cut.values())
    wait = max(figures.wait for figures in every)
    carry = max(figures.carry for figures in every)
    reach = max(figures.reach for figures in every)
    stalls = {nf: full[nf].slow_lines for nf in (2, 4, 8)}
    pair = SBW + last_lag[0] + first_offset[0]
    older = last_lag[1]
    younger = first_offset[1]
    late = 100
    arrivals = [0] * (len(older.lines) - 1) + [late]
    arrivals += [late + 1 + n for n in range(len(younger.lines))]
    simulated = stream_waits([older, younger], arrivals)[1]
    stream, stream_cycles, stream_lines = full_stream(slots_per_cycle)
    def verdict(value):
        return f"limit {limit}, {'holds' if value <= limit else 'exceeded'}"

    out.append("full registers of nf 2, 4, 8, lines over one cycle: "
               + ", ".join(str(count) for count in stalls.values()))
    out.append(f"longest wait on a line: {wait} cycles ({verdict(wait)})")
    out.append(f"back-to-back, older last line holds the reader {last_lag[0]} extra cycles")
    out.append(f"  ({describe(older)})")
    out.append(f"back-to-back, younger first line needs {first_offset[0] + 1} reader cycles")
    out.append(f"  ({describe(younger)})")
    out.append(f"back-to-back, younger first line waits {pair} cycles from its response, "
               f"{simulated} in simulation ({verdict(max(pair, simulated))})")
    out.append(f"stream of {len(stream)} full operations of nf 2, 4, 8 at one response a cycle: "
               f"{stream_lines} lines in {stream_cycles} cycles, longest wait {max(stream)}")
    out.append(f"carry: window register {CARRY_BYTES} bytes, a word takes at most {carry} "
               f"bytes of the previous line, reaching {reach} bytes back")
    return out, max(wait, pair), stalls


def full_stream(slots_per_cycle):
    schedules = [schedule_op(make_op(nf, eew, emul, offset), slots_per_cycle)
                 for nf, eew, emul, offset in full_shapes()
                 if nf in (2, 4, 8) and offset % 8 == 0]
    lines = sum(len(schedule.lines) for schedule in schedules)
    waits = stream_waits(schedules, list(range(lines)))
    cycles = sum(schedule.cycles for schedule in schedules)
    return waits, cycles, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slices", type=int, nargs="+", default=[4, 2],
                        help="XBAR_SLICES values, the first is the one checked")
    args = parser.parse_args()

    failed = False
    for slices in args.slices:
        lines, wait, stalls = report(2 * slices, 8)
        print("\n".join(lines))
        print()
        if slices == args.slices[0] and (wait > 8 or any(stalls.values())):
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
