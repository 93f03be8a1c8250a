from dataclasses import dataclass, field

from model.arithmetic import WORD_MASK, context_part, write_context_part
from model.cr_slice import CaseError, CrSlice

SLICES = 8
LATENCY = 62
ID_VALUE = 0x53430100
MIN_PAUSE_WAIT = 64

KIND_WRITE = 1
KIND_READ = 2
KIND_READ_SET = 3
KIND_WAIT = 4
KIND_END = 15
KIND_RESET = -1         # clk_dsp reset, done by the testbench itself and never written to ops.hex


# REGISTER MAP

def stats_address(s, offset):
    return 0x0100 + 0x20 * s + offset


BLOCKS, PILOTS, SLIPS, LOCK_LOSSES, FLAGS, LOCKED = 0x00, 0x04, 0x08, 0x0C, 0x10, 0x14


def enable_address(s):
    return 0x1000 + 0x400 * s


def reacq_address(s):
    return 0x1004 + 0x400 * s


def context_address(s, w, d):
    return 0x1200 + 0x400 * s + 0x20 * w + 4 * d


@dataclass
class Op:
    kind: int
    addr: int = 0
    data: int = 0
    expect: bool = False        # read data still to be filled in by the model
    enabled_only: bool = False  # check only the bits of enabled subcarriers (kind 3)


@dataclass
class Line:
    valid: int
    lanes: list                  # per slice (sc, pilot, data)


@dataclass
class CaseRun:
    outputs: list = field(default_factory=list)     # per valid line, per slice [data, sc, pilot]
    ops: dict = field(default_factory=dict)          # line -> [Op]
    times: list = field(default_factory=list)        # stage-0 cycle of every line


class SarabandeCr:
    def __init__(self):
        self.slices = [CrSlice(s) for s in range(SLICES)]
        self.time = 0

    # TRAFFIC

    def feed(self, line):
        outputs = []
        for s, (sc, pilot, data) in enumerate(line.lanes):
            outputs.append(self.slices[s].take(self.time, line.valid, sc, pilot, data))
        self.time += 1
        return outputs if line.valid else None

    def settle(self):
        for s in self.slices:
            s.settle(self.time + 10 ** 6)

    # REGISTER PORT

    def decode(self, addr):
        addr &= 0xFFFC
        if 0x1000 <= addr < 0x1000 + 0x400 * SLICES:
            s, offset = divmod(addr - 0x1000, 0x400)
            return "slice", s, offset
        if 0x0100 <= addr < 0x0100 + 0x20 * SLICES:
            s, offset = divmod(addr - 0x0100, 0x20)
            return "stats", s, offset
        return "top", 0, addr

    def read(self, addr, now):
        area, s, offset = self.decode(addr)
        if area == "top":
            if offset == 0x0000:
                return ID_VALUE
            if offset == 0x0004:
                return sum(self.slices[k].clock_on(now) << k for k in range(SLICES))
            return 0
        unit = self.slices[s]
        if area == "stats":
            if offset not in (BLOCKS, PILOTS, SLIPS, LOCK_LOSSES, FLAGS, LOCKED):
                return 0
            unit.require_idle(now, "statistics read")
            if offset == LOCKED:
                return sum(bit << k for k, bit in enumerate(unit.lock_state))
            return {
                BLOCKS: unit.blocks,
                PILOTS: unit.pilots,
                SLIPS: unit.slips,
                LOCK_LOSSES: unit.lock_losses,
                FLAGS: unit.flags,
            }[offset] & 0xFFFFFFFF
        unit.command(now)
        if offset == 0x000:
            return unit.enable
        if offset == 0x004:
            return unit.reacq
        if offset >= 0x200:
            w, d = divmod(offset - 0x200, 0x20)
            d //= 4
            if d > 5:
                return 0
            unit.require_settled_word(now, w, d)
            bits = (0xFFFFFFFF << (32 * d)) & WORD_MASK
            if unit.known[w] & bits != bits:
                raise CaseError(f"slice {s} context word {w} part {d} read before it was written")
            return context_part(unit.words[w], d)
        return 0

    def write(self, addr, value, now):
        area, s, offset = self.decode(addr)
        if area == "top":
            return
        unit = self.slices[s]
        if area == "stats":
            if offset in (BLOCKS, PILOTS, SLIPS, LOCK_LOSSES, FLAGS):
                unit.require_idle(now, "statistics write")
            if offset == BLOCKS:
                unit.blocks = 0
            elif offset == PILOTS:
                unit.pilots = 0
            elif offset == SLIPS:
                unit.slips = 0
            elif offset == LOCK_LOSSES:
                unit.lock_losses = 0
            elif offset == FLAGS:
                unit.flags &= ~value & 0x1F
            return
        if offset == 0x000:
            unit.write_enable(now, value)
        elif offset == 0x004:
            unit.reacq = value & 0xFF
        elif offset >= 0x200:
            w, d = divmod(offset - 0x200, 0x20)
            d //= 4
            if d <= 5:
                mask = (0xFFFFFFFF << (32 * d)) & WORD_MASK
                unit.store(w, write_context_part(0, d, value), mask)
        unit.command(now)

    def pause(self, ops, mid_traffic):
        """Do the register operations of one traffic pause."""
        self.settle()
        now = self.time
        waited = 0
        for op in ops:
            if op.kind == KIND_WAIT:
                now += op.data
                waited += op.data
            elif op.kind == KIND_RESET:
                for unit in self.slices:
                    unit.clk_dsp_reset(now)
            elif op.kind == KIND_WRITE:
                self.write(op.addr, op.data, now)
            elif op.kind in (KIND_READ, KIND_READ_SET):
                value = self.read(op.addr, now)
                enable = self.slices[self.decode(op.addr)[1]].enable
                if op.expect and op.enabled_only and value & ~enable:
                    op.kind = KIND_READ_SET
                    op.data = value & enable
                    op.expect = False
                elif op.expect:
                    op.data = value
                    op.expect = False
                elif op.kind == KIND_READ and value != op.data:
                    raise CaseError(f"read 0x{op.addr:04x}: model gives 0x{value:08x}, case expects 0x{op.data:08x}")
                elif op.kind == KIND_READ_SET and value & op.data != op.data:
                    raise CaseError(f"read 0x{op.addr:04x}: model gives 0x{value:08x}, bits 0x{op.data:08x} not all set")
            now += 1
        reset = any(op.kind == KIND_RESET for op in ops)
        if mid_traffic and not reset and waited < MIN_PAUSE_WAIT:
            raise CaseError(f"traffic pause at cycle {self.time} waits only {waited} cycles")
        self.time = now


def run_case(lines, ops, background=None, trace=False):
    """Run a case. ops maps a line number to the list of Ops done before that line.

    background is an optional (line, Op) access done by the testbench while
    traffic runs. It must give the same result wherever it lands between its
    start and the next pause, which is checked here.
    """
    top = SarabandeCr()
    if trace:
        for unit in top.slices:
            unit.trace = []
    run = CaseRun(ops=ops)
    started = None
    for index in range(len(lines) + 1):
        if index in ops:
            if started is not None:
                finish_background(top, background, started)
                started = None
            top.pause(ops[index], mid_traffic=0 < index < len(lines))
        if index == len(lines):
            break
        if background is not None and background[0] == index:
            started = start_background(top, background[1])
        run.times.append(top.time)
        outputs = top.feed(lines[index])
        if outputs is not None:
            run.outputs.append(outputs)
    top.settle()
    if started is not None:
        raise CaseError("background access never followed by a pause")
    run.model = top
    return run


RESERVED_IN_PART = {0: 0xFF000000, 1: 0, 2: 0, 3: 0xFFE00000, 4: 0, 5: 0x00FF0000}


def background_target(top, op):
    area, s, offset = top.decode(op.addr)
    if area != "slice" or offset < 0x200:
        raise CaseError("background access must address a context part")
    w, d = divmod(offset - 0x200, 0x20)
    return top.slices[s], w, d // 4


def start_background(top, op):
    unit, w, d = background_target(top, op)
    return context_part(unit.words[w], d)


def finish_background(top, background, before):
    op = background[1]
    unit, w, d = background_target(top, op)
    after = context_part(unit.words[w], d)
    if after != before:
        raise CaseError(f"background access to word {w} part {d}: the loop changed it during the access")
    if op.kind == KIND_WRITE:
        if (op.data ^ before) & ~RESERVED_IN_PART[d] & 0xFFFFFFFF:
            raise CaseError("background write must change reserved bits only")
        unit.store(w, write_context_part(0, d, op.data), (0xFFFFFFFF << (32 * d)) & WORD_MASK)
    elif op.expect:
        op.data = after
        op.expect = False
    elif op.data != after:
        raise CaseError("background read differs from the model")
