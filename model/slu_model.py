from dataclasses import dataclass, field

LINE_BYTES = 64
PAGE_BYTES = 4096
REG_BYTES = 64

STATUS_OK = 0
STATUS_ACCESS_FAULT = 1
STATUS_PAGE_FAULT = 2
STATUS_RESERVED = 3


# STREAM ITEMS

@dataclass(frozen=True)
class Op:
    tag: int
    addr: int
    nf: int
    eew: int            # log2 of the element width in bytes
    emul: int           # log2 of the registers per field
    vl: int
    vstart: int
    vd: int
    fof: int

    @property
    def width(self):
        return 1 << self.eew

    @property
    def regs_per_field(self):
        return 1 << self.emul

    @property
    def segment(self):
        return self.nf * self.width

    @property
    def vlmax(self):
        return self.regs_per_field * REG_BYTES // self.width


@dataclass(frozen=True)
class Config:
    reg: int
    value: int


@dataclass(frozen=True)
class Kill:
    pass


@dataclass(frozen=True)
class Line:
    status: int
    data: bytes


# RESULTS

@dataclass(frozen=True)
class Write:
    index: int
    be: int
    data: int


@dataclass(frozen=True)
class Completion:
    tag: int
    fault: int
    page_fault: int
    second_page: int
    trunc: int
    vl: int


@dataclass
class Outcome:
    op: Op
    vend: int
    completion: Completion = None
    discarded: bool = False
    writes: list = field(default_factory=list)


@dataclass
class Result:
    writes: list
    completions: list
    outcomes: list


# ISSUE RULES

def check_op(op):
    problems = []
    if not 2 <= op.nf <= 8:
        problems.append("nf out of 2..8")
    if not 0 <= op.eew <= 3:
        problems.append("eew out of 0..3")
    if not 0 <= op.emul <= 2:
        problems.append("emul out of 0..2")
    if not 0 <= op.tag < 64:
        problems.append("tag out of 6 bits")
    if not 0 <= op.addr < 1 << 48:
        problems.append("address out of 48 bits")
    if not 0 <= op.vl < 512 or not 0 <= op.vstart < 512:
        problems.append("vl or vstart out of 9 bits")
    if op.fof not in (0, 1):
        problems.append("fof not 0 or 1")
    if problems:
        raise ValueError(f"{op}: " + ", ".join(problems))

    if op.addr % op.width:
        problems.append("base not aligned to the element width")
    if op.nf * op.regs_per_field > 8:
        problems.append("nf * EMUL above 8")
    if op.vd % op.regs_per_field or op.vd + op.nf * op.regs_per_field > 32:
        problems.append("vd not a multiple of EMUL or past v31")
    if op.vl > op.vlmax:
        problems.append("vl above EMUL * 64 / E")
    if problems:
        raise ValueError(f"{op}: " + ", ".join(problems))


# LINE WALK

def requested_lines(op):
    """Line numbers (address / 64) that the operation requests, ascending."""
    if op.vl <= op.vstart:
        return []
    first = (op.addr + op.vstart * op.segment) // LINE_BYTES
    last = (op.addr + op.vl * op.segment - 1) // LINE_BYTES
    return list(range(first, last + 1))


def is_faulting(status, poison):
    if status in (STATUS_ACCESS_FAULT, STATUS_PAGE_FAULT):
        return True
    return poison and status == STATUS_RESERVED


def first_fault(op, memory, poison=False):
    """Return (s_star, line) for the lowest faulting line, or None."""
    for line in requested_lines(op):
        if is_faulting(memory[line].status, poison):
            offset = line * LINE_BYTES - op.addr
            s_star = max(op.vstart, max(offset, 0) // op.segment)
            return s_star, line
    return None


def resolve(op, memory, poison=False):
    """Return (vend, completion, exception) of one operation."""
    if op.vl <= op.vstart:
        return op.vl, Completion(op.tag, 0, 0, 0, 0, op.vl), False

    fault = first_fault(op, memory, poison)
    if fault is None:
        return op.vl, Completion(op.tag, 0, 0, 0, 0, op.vl), False

    s_star, line = fault
    if op.fof and s_star > 0:
        return s_star, Completion(op.tag, 0, 0, 0, 1, s_star), False

    line_addr = line * LINE_BYTES
    page_fault = int(memory[line].status == STATUS_PAGE_FAULT)
    crosses = op.addr + s_star * op.segment < line_addr
    second_page = int(crosses and line_addr % PAGE_BYTES == 0)
    return s_star, Completion(op.tag, 1, page_fault, second_page, 0, s_star), True


# REGISTER WRITES

def read_byte(memory, addr):
    return memory[addr // LINE_BYTES].data[addr % LINE_BYTES]


def element_byte_addr(op, f, e, b):
    return op.addr + e * op.segment + f * op.width + b


def register_writes(op, vend, memory):
    if vend <= op.vstart:
        return []
    width = op.width
    k_lo = op.vstart * width // REG_BYTES
    k_hi = (vend * width - 1) // REG_BYTES
    writes = []
    for k in range(k_lo, k_hi + 1):
        for f in range(op.nf):
            be = 0
            data = 0
            for j in range(REG_BYTES):
                e = (REG_BYTES * k + j) // width
                if op.vstart <= e < vend:
                    value = read_byte(memory, element_byte_addr(op, f, e, j % width))
                    be |= 1 << j
                    data |= value << (8 * j)
            writes.append(Write(op.vd + f * op.regs_per_field + k, be, data))
    return writes


# STREAM

def run(stream, memory, poison=False):
    """Writes and completions of a stream of Op, Config and Kill items.

    After an exception every operation up to the next Kill is discarded.
    A Kill is only allowed there, because the testbench asserts iss_kill
    when it sees that exception's completion.
    """
    writes = []
    completions = []
    outcomes = []
    discarding = False
    for item in stream:
        if isinstance(item, Kill):
            if not discarding:
                raise ValueError("kill without a preceding exception")
            discarding = False
            continue
        if isinstance(item, Config):
            continue

        op = item
        check_op(op)
        if discarding:
            outcomes.append(Outcome(op, op.vstart, discarded=True))
            continue

        vend, completion, exception = resolve(op, memory, poison)
        op_writes = register_writes(op, vend, memory)
        outcomes.append(Outcome(op, vend, completion, writes=op_writes))
        writes.extend(op_writes)
        completions.append(completion)
        discarding = exception
    return Result(writes, completions, outcomes)
