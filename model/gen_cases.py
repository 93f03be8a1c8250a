import argparse
import pathlib
import random
import sys
from collections import Counter
from dataclasses import dataclass, field, replace
from unittest import mock

from model import sarabande_cr
from model.arithmetic import (
    WORD_MASK,
    Context,
    context_part,
    cosine,
    lane_phases,
    pack_block,
    quarter_turn_block,
    rotate,
    sat,
    sine,
    table_index,
    unpack_block,
    write_context_part,
)
from model.cr_slice import FILTER_STAGE, FLAG_COLLISION, SUBCARRIERS, WRITE_BACK_STAGE, CaseError, CrSlice
from model.sarabande_cr import (
    BLOCKS,
    FLAGS,
    KIND_END,
    KIND_READ,
    KIND_RESET,
    KIND_WAIT,
    KIND_WRITE,
    LATENCY,
    LOCK_LOSSES,
    LOCKED,
    PILOTS,
    SLICES,
    SLIPS,
    Op,
    context_address,
    enable_address,
    reacq_address,
    run_case,
    stats_address,
)
from model.channel import preset
from model.traffic import Traffic

ALL = range(64)
SETTLE_LINES = 400         # presets lock within about 50 blocks of a subcarrier
PAUSE_WAIT = 100
CLOCK_ON = 0x0004
HIT_TURNS = 20.0 / 360
PILOT_REACH = 48           # cycles from block P-6 to pilot P in continuous traffic
OVERDRIVE = 1.37           # outer level 96 arrives at about 131
BYPASS_DISTANCE = FILTER_STAGE - WRITE_BACK_STAGE + 1

# The testbench presents a launched access in a traffic pause and resumes the
# traffic launch_resume_cycles later without waiting for reg_ack. The model
# takes no part in these kinds.
KIND_LAUNCH_WRITE = 5
KIND_LAUNCH_READ = 6

# Subcarriers of slice 0 whose lock loss meets a steal, and the access launched
# at each: (kind, word offset, part).
STEAL_TARGETS = [2, 5, 7]
STEAL_ACCESSES = [(KIND_LAUNCH_READ, 0, 3), (KIND_LAUNCH_WRITE, 8, 0), (KIND_LAUNCH_WRITE, 0, 1)]

# The pause ends 2 lines before the block that loses lock. With that lead,
# every access of the reacq case takes its own block for resume delays of 1
# to 5 cycles, so 3 leaves two cycles of margin on both sides.
STEAL_LEAD_LINES = 2
LAUNCH_RESUME_CYCLES = 3

# Slice and subcarrier of the sw_access case whose last block before a stop
# meets a shadow write, and of the read at full load after it. The write is
# flushed from the steal register for resume delays of 2 to 7 cycles and the
# read meets its own block from 2 cycles on, so the case uses 4. Outside that
# range the write is done directly, which no port shows.
FLUSH_TARGET = (1, 4)
SECOND_STEAL_TARGET = (1, 6)
FLUSH_RESUME_CYCLES = 4


@dataclass
class Case:
    name: str
    purpose: str
    traffic: Traffic
    figures: dict = field(default_factory=dict)
    background: tuple = None                    # (line, Op) done while traffic runs
    check: object = None                        # run -> bool, the stimulus does its job
    targets: list = field(default_factory=list)
    run: object = None
    extra: dict = field(default_factory=dict)   # file name -> content


# HELPERS

def subcarriers(slices, local=range(SUBCARRIERS)):
    return [8 * s + sc for s in slices for sc in local]


def read_statistics(traffic, slices=range(SLICES)):
    for s in slices:
        for offset in (BLOCKS, PILOTS, SLIPS, LOCK_LOSSES, FLAGS):
            traffic.read(stats_address(s, offset))
        traffic.read(stats_address(s, LOCKED), enabled_only=True)


def read_word(traffic, s, w, parts=range(6)):
    for d in parts:
        traffic.read(context_address(s, w, d))


def shadow_word(traffic, n):
    """The shadow word of subcarrier n as the case's writes so far leave it."""
    s, sc = divmod(n, SUBCARRIERS)
    addresses = {context_address(s, sc + 8, d): d for d in range(6)}
    word = 0
    for line in sorted(traffic.ops):
        for op in traffic.ops[line]:
            if op.kind == KIND_WRITE and op.addr in addresses:
                word = write_context_part(word, addresses[op.addr], op.data)
    return word


def mark_shadow(traffic, n, rng):
    """Fill the reserved bits, power_sum and slips of a shadow word with a pattern.

    The traffic alone never reaches the upper bits of power_sum and slips, so
    bit 27 of power_sum and bits 11 and 6 of slips are always set. Ones then
    pass through the write-back adders, the merge of a software write and the
    steal register.
    """
    s, sc = divmod(n, SUBCARRIERS)
    context = Context.unpack(shadow_word(traffic, n))
    context.reserved_0 = rng.getrandbits(8)
    context.reserved_1 = rng.getrandbits(11)
    context.reserved_2 = rng.getrandbits(8)
    context.power_sum = rng.getrandbits(32) | 0x0800_0000
    context.slips = rng.getrandbits(16) | 0x0840
    traffic.write_word(s, sc + 8, context.pack(), parts=[0, 3, 4, 5])


def never_lock(traffic, n):
    """A lock_enter of 0 keeps a subcarrier unlocked and leaves its loop as it was."""
    s, sc = divmod(n, SUBCARRIERS)
    context = Context.unpack(shadow_word(traffic, n))
    context.lock_enter = 0
    traffic.write_word(s, sc + 8, context.pack(), parts=[2])


def clear_statistics(traffic, slices=range(SLICES)):
    for s in slices:
        for offset in (BLOCKS, PILOTS, SLIPS, LOCK_LOSSES):
            traffic.op(KIND_WRITE, stats_address(s, offset), 0)
        traffic.op(KIND_WRITE, stats_address(s, FLAGS), 0x1F)


def closing_reads(traffic, slices=range(SLICES)):
    traffic.wait(PAUSE_WAIT)
    traffic.read(CLOCK_ON)
    read_statistics(traffic, slices)


def slip_after(traffic, n, offset_blocks, q, position=None):
    """Inject a quarter-turn slip into leaf n some blocks ahead, or at a position of a pilot interval."""
    leaf = traffic.channel.leaves[n]
    block = leaf.next_block + offset_blocks
    if position is not None:
        pilot = block + 6
        while not leaf.is_pilot(pilot):
            pilot += 1
        block = pilot - 6 + position
    leaf.slips[block] = q
    return block


def block_number(traffic, line):
    return sum(1 for item in traffic.lines[:line] if item.valid)


def flags_of(run, s):
    return run.model.slices[s].flags


def interval_start(traffic, s, sc, first_line):
    """Line and block of the first block P-6 of a subcarrier at or after a line, in strict rotation from here."""
    leaf = traffic.channel.leaf(s, sc)
    line = traffic.here + (sc - traffic.next_sc[s]) % SUBCARRIERS
    block = leaf.next_block
    while line < first_line or not leaf.is_pilot(block + 6):
        line += SUBCARRIERS
        block += 1
    return line, block


def slips_across_gap(traffic, slices, gap, lead=60):
    """Slip one subcarrier of each slice at block P-6, then stop in_valid for some cycles between P-6 and P."""
    gap_line = traffic.here + lead
    targets = []
    for q, s in enumerate(slices, 1):
        starts = [interval_start(traffic, s, sc, gap_line - PILOT_REACH) + (sc,) for sc in range(SUBCARRIERS)]
        line, block, sc = min(starts)
        if line >= gap_line:
            raise SystemExit(f"slice {s} has no block P-6 in the {PILOT_REACH} lines before the gap")
        traffic.channel.leaf(s, sc).slips[block] = q
        targets.append((line, s, q))
    traffic.blocks(gap_line - traffic.here)
    traffic.gap(gap)
    return gap_line, [(block_number(traffic, line), s, q, gap) for line, s, q in targets]


# CASES

def workload(hit=True):
    traffic = Traffic("workload")
    traffic.provision(ALL)
    rng = random.Random("workload-marks")
    for n in ALL:
        mark_shadow(traffic, n, rng)
    for s in range(SLICES):
        never_lock(traffic, 8 * s + (3 * s + 5) % SUBCARRIERS)
    slips = ((3, 120, 1), (17, 150, 3), (30, 170, 2), (44, 200, 1), (51, 230, 3), (62, 260, 1))
    for n, offset, q in slips:
        slip_after(traffic, n, offset, q)
    probe_slice, probe_sc = 2, 5

    # Every other block of the other leaves arrives overdriven from block 52
    # to 290. The rotators clamp at both rails, and the loops hold because
    # each overdriven block is followed by a nominal one.
    nominal = {n for n, _, _ in slips} | {8 * probe_slice + probe_sc}
    for n in sorted(set(ALL) - nominal):
        for block in range(52, 292, 2):
            traffic.channel.leaves[n].gains[block] = OVERDRIVE
    traffic.blocks(SETTLE_LINES + 1400)

    # One block of the probe subcarrier, neither a pilot nor followed by one,
    # is hit by a 20 degree phase error.
    leaf = traffic.channel.leaf(probe_slice, probe_sc)
    while traffic.next_sc[probe_slice] != probe_sc or leaf.is_pilot(leaf.next_block) \
            or leaf.is_pilot(leaf.next_block + 1):
        traffic.blocks(1)
    hit_line = traffic.here
    if hit:
        leaf.hits[leaf.next_block] = HIT_TURNS
    traffic.blocks(3000 - traffic.here)
    closing_reads(traffic)
    for s in range(SLICES):
        for sc in range(SUBCARRIERS):
            read_word(traffic, s, sc, range(6) if s == 0 else [0, 3, 4, 5])

    case = Case("workload", "All 64 subcarriers at full load with pilots, slips, overdriven blocks that saturate "
                "the rotators and a one-block phase hit. Every shadow word carries patterns in its reserved "
                "bits, power_sum and slips, which are read back from the active words at the end, and one "
                "subcarrier of each slice never locks.", traffic)
    case.figures.update(
        loop_probe_block=block_number(traffic, hit_line),
        loop_probe_slice=probe_slice,
        loop_probe_sc=probe_sc,
        loop_update_cycles=16,
        latency_cycles=LATENCY,
        symbols_per_cycle=32,
    )
    return case


def idle():
    traffic = Traffic("idle")
    traffic.wait(200)
    traffic.read(CLOCK_ON)
    traffic.blocks(600)
    closing_reads(traffic)
    return Case("idle", "No subcarrier provisioned, inputs toggling with in_valid high: every lane zero.", traffic)


def gap_break():
    traffic = Traffic("gap_break")
    traffic.provision(ALL)
    traffic.blocks(SETTLE_LINES)
    traffic.gap(3)
    traffic.blocks(150)

    # A 5-cycle gap, then slice s resumes s mod 6 subcarriers further on. A jump
    # of at most the gap length keeps every subcarrier 8 cycles apart.
    traffic.gap(5)
    for s in range(SLICES):
        traffic.next_sc[s] = (traffic.next_sc[s] + s % 6) % SUBCARRIERS
    traffic.blocks(150)
    traffic.gap(1)
    traffic.blocks(250)
    closing_reads(traffic)

    # The first block of a subcarrier after a gap takes its error power from
    # the correction table, which only metric and power_sum show.
    for s in range(SLICES):
        for sc in range(SUBCARRIERS):
            read_word(traffic, s, sc, [3, 4])
    case = Case("gap_break", "In_valid gaps of 3, 5 and 1 cycles, the second with a rotation break in slices 1 to 5 and 7. "
                "Metric and power_sum of every subcarrier are read at the end.", traffic)
    case.check = lambda run: not any(flags_of(run, s) & FLAG_COLLISION for s in range(SLICES))
    return case


def slip_positions():
    traffic = Traffic("slip_positions")
    traffic.provision(ALL)
    traffic.blocks(SETTLE_LINES)
    for n in ALL:
        s, sc = divmod(n, SUBCARRIERS)
        slip_after(traffic, n, 10 + 8 * (s % 2), 1 + (s + sc) % 3, position=sc)
    traffic.blocks(500)
    closing_reads(traffic)
    return Case("slip_positions", "A slip at each of the 8 positions P-6 to P+1 of a pilot interval in every slice, q of 1 to 3.", traffic)


def idle_slice():
    traffic = Traffic("idle_slice")
    idle_s = 5
    traffic.provision(subcarriers([0, 1, 2, 3, 4, 6, 7]) + [8 * idle_s + 3])
    traffic.blocks(SETTLE_LINES)

    # disable the last subcarrier with blocks in flight
    traffic.op(KIND_WRITE, enable_address(idle_s), 0)
    traffic.wait(200)
    traffic.read(CLOCK_ON)
    read_word(traffic, idle_s, 3)
    read_statistics(traffic, [idle_s])
    traffic.blocks(300)

    traffic.wait(PAUSE_WAIT)
    traffic.read(CLOCK_ON)
    read_statistics(traffic, [idle_s])
    traffic.provision([8 * idle_s + 6])
    traffic.blocks(500)
    closing_reads(traffic)
    case = Case("idle_slice", "Slice 5 loses its last subcarrier in mid-traffic, stays idle, then gets another.", traffic)
    case.figures.update(idle_slice=idle_s)
    return case


def sw_access(steals=None):
    traffic = Traffic("sw_access")
    enabled = subcarriers([0, 1, 2, 3]) + subcarriers([6], range(7))
    traffic.provision(enabled)
    traffic.blocks(SETTLE_LINES)

    # A shadow write meets the last block of its subcarrier before in_valid
    # drops. The write takes the write port, so the block's write-back waits
    # in the steal register and is flushed to the active word with the
    # traffic stopped.
    s, sc = FLUSH_TARGET
    while traffic.next_sc[s] != (sc - STEAL_LEAD_LINES) % SUBCARRIERS:
        traffic.blocks(1)
    flush_line = traffic.here + STEAL_LEAD_LINES
    traffic.blocks(STEAL_LEAD_LINES + 1)

    # then reach another subcarrier of the slice, and the flushed one
    traffic.read(context_address(1, 2, 2))
    traffic.op(KIND_WRITE, context_address(1, 4, 5), 0x005A0003)
    traffic.wait(PAUSE_WAIT)
    read_word(traffic, 1, 4)
    read_word(traffic, 1, 12)
    for s, w in ((0, 0), (2, 7), (3, 5), (6, 6)):
        read_word(traffic, s, w)
    read_statistics(traffic, [0, 1, 2, 3, 6])

    # active words of an enabled and a disabled subcarrier
    leaf = traffic.channel.leaf(2, 3)
    traffic.op(KIND_WRITE, context_address(2, 3, 1), round((leaf.offset + 1e-4) * 2 ** 32) & 0xFFFFFFFF)
    traffic.op(KIND_WRITE, context_address(6, 7, 0), 0x12345678)
    traffic.op(KIND_WRITE, context_address(6, 7, 3), 0x0ABCDEF0)
    read_word(traffic, 2, 3, [1])
    read_word(traffic, 6, 7, [0, 3, 6, 7])
    clear_statistics(traffic, [0, 1])
    read_statistics(traffic, [0, 1])
    traffic.read(enable_address(6))
    traffic.read(0x0000)
    traffic.op(KIND_WRITE, 0x00F0, 0xFFFFFFFF)
    traffic.read(0x00F0)
    traffic.blocks(100)

    # A read at full load after the flush needs the steal register again.
    s, sc = SECOND_STEAL_TARGET
    while traffic.next_sc[s] != (sc - STEAL_LEAD_LINES) % SUBCARRIERS:
        traffic.blocks(1)
    second_line = traffic.here + STEAL_LEAD_LINES
    traffic.blocks(400 - (traffic.here - second_line))

    for line, count, op in (steals or {}).values():
        traffic.ops[line - STEAL_LEAD_LINES] = [Op(KIND_WAIT, 0, PAUSE_WAIT), op]

    traffic.wait(PAUSE_WAIT)
    read_word(traffic, 2, 3)
    read_word(traffic, 1, 4, [5])
    read_word(traffic, 6, 7, [0, 3])
    traffic.blocks(200)
    closing_reads(traffic)
    case = Case("sw_access", "Context and statistics access with traffic stopped, a shadow write that meets the last "
                "block before in_valid drops, so that the block's write-back is flushed from the steal register, "
                "a read at full load after it, and a frequency write.", traffic)
    case.figures.update(flush_line=flush_line, second_steal_line=second_line)
    return case


def pilot_gap(edge_gaps=(1, 2)):
    traffic = Traffic("pilot_gap")
    traffic.provision(subcarriers([0, 3, 4, 6]))
    traffic.blocks(SETTLE_LINES)

    s, sc = 3, 2
    leaf = traffic.channel.leaf(s, sc)
    slip_block = slip_after(traffic, 8 * s + sc, 4, 1, position=0)
    pilot_block = slip_block + 6
    while leaf.next_block < pilot_block or traffic.next_sc[s] != sc:
        traffic.blocks(1)
    gap_line = traffic.here
    traffic.gap(48)
    traffic.blocks(300)

    # Pilot P at 49 and at 50 cycles after block P-6
    boundary_line, boundary = slips_across_gap(traffic, [0, 4, 6], edge_gaps[0])
    traffic.blocks(200)
    late_line, late = slips_across_gap(traffic, [0, 3, 4], edge_gaps[1])
    traffic.blocks(200)
    crowded_line = crowded_pilots(traffic, [0, 3, 4, 6])
    traffic.blocks(200)
    closing_reads(traffic, [0, 3, 4, 6])

    case = Case("pilot_gap", "A 48-cycle gap between blocks P-1 and P of slice 3 subcarrier 2, after a slip at P-6. "
                "Then slips at block P-6 in three slices with a 1-cycle gap before P, so that P arrives 49 cycles "
                "after P-6 and still turns it, and in three slices with a 2-cycle gap, so that P-6 leaves unturned. "
                "Last, every subcarrier of the four slices gets pilot markers on blocks P+3 to P+5, so that "
                "some blocks see a decision two intervals ahead of their own.", traffic)
    case.figures.update(gap_line=gap_line, slip_slice=s, slip_sc=sc, boundary_gap_line=boundary_line,
                        late_gap_line=late_line, crowded_line=crowded_line)
    case.targets = boundary + late
    return case


def crowded_pilots(traffic, slices):
    """Pilot markers on blocks P+3, P+4 and P+5 of every subcarrier of some slices, after one pilot P each."""
    marked = {}
    for s in slices:
        for sc in range(SUBCARRIERS):
            leaf = traffic.channel.leaf(s, sc)
            pilot = leaf.next_block + 1
            while not leaf.is_pilot(pilot):
                pilot += 1
            marked[8 * s + sc] = range(pilot + 3, pilot + 6)
    first_line = traffic.here
    while any(traffic.channel.leaves[n].next_block < blocks.stop for n, blocks in marked.items()):
        traffic.blocks(1)
        for s in slices:
            n, block = traffic.carried[-1][s]
            if block in marked[n]:
                label, _, data = traffic.lines[-1].lanes[s]
                traffic.lines[-1].lanes[s] = (label, 1, data)
    return first_line


def collision():
    traffic = Traffic("collision")
    traffic.provision(subcarriers([1, 2, 5]))
    traffic.blocks(SETTLE_LINES)

    # slice 2 restarts its rotation after index 5
    while traffic.next_sc[2] != 6:
        traffic.blocks(1)
    restart_line = traffic.here
    traffic.next_sc[2] = 0
    traffic.blocks(300)
    traffic.wait(PAUSE_WAIT)
    for w in range(8):
        read_word(traffic, 2, w, [0, 1, 3])
    traffic.blocks(200)
    closing_reads(traffic, [1, 2, 5])
    case = Case("collision", "Slice 2 restarts its index (0 to 5, then 0): six collision blocks, context intact.", traffic)
    case.figures.update(restart_line=restart_line)
    return case


def reacq(reload_blocks=None, steals=None):
    traffic = Traffic("reacq")
    traffic.provision(subcarriers([1, 4, 6]) + subcarriers([0]), reacq=[8 * 1 + 2, 8 * 4 + 7] + STEAL_TARGETS)
    traffic.blocks(SETTLE_LINES)

    # fresh shadow phase and frequency for the predicted reload block
    targets = [8 * 1 + 2, 8 * 4 + 7] + STEAL_TARGETS
    traffic.wait(PAUSE_WAIT)
    for n in targets:
        block = (reload_blocks or {}).get(n)
        traffic.write_shadow(n, block, parts=[0, 1])
    burst_start = traffic.channel.leaves[targets[0]].next_block + 4
    bursts = {n: (burst_start, 6) for n in targets[:2] + [8 * 6 + 1]}
    for step, n in enumerate(STEAL_TARGETS, 1):
        bursts[n] = (burst_start + 15 * step, 8)
    for n, (start, length) in bursts.items():
        leaf = traffic.channel.leaves[n]
        for block in range(start, start + length):
            leaf.bursts[block] = 40.0
    traffic.blocks(700)

    # Each access of slice 0 is launched in a pause just before the block that
    # loses lock, so that it takes that block's write-back.
    for n, (line, count, op) in (steals or {}).items():
        traffic.ops[line - STEAL_LEAD_LINES] = [Op(KIND_WAIT, 0, PAUSE_WAIT), op]

    closing_reads(traffic, [0, 1, 4, 6])
    for s, w in ((1, 2), (4, 7), (6, 1), (1, 10), (0, 2), (0, 5), (0, 7), (0, 13)):
        read_word(traffic, s, w)
    case = Case("reacq", "Noise bursts cause lock losses; slice 1 sc 2 and slice 4 sc 7 reload their shadow words, "
                "slice 6 sc 1 does not. Slice 0 sc 2, 5 and 7 lose lock while a software access takes the same "
                "write-back (a read of the active word, a write to the shadow word, a write to the active word), "
                "so their reloads come one block later.", traffic)
    case.targets = targets
    return case


def stuck_index():
    traffic = Traffic("stuck_index")
    traffic.provision(subcarriers([3, 5]))
    traffic.blocks(SETTLE_LINES)
    while traffic.next_sc[3] != 1:
        traffic.blocks(1)
    stuck_line = traffic.here
    for _ in range(240):
        owners = list(traffic.next_sc)
        traffic.next_sc = [(sc + 1) % SUBCARRIERS for sc in owners]
        labels = list(owners)
        labels[3] = 0
        traffic.line(owners, labels)
    traffic.blocks(400)
    traffic.wait(PAUSE_WAIT)
    read_word(traffic, 3, 0, [0, 1, 3])
    traffic.blocks(100)
    closing_reads(traffic, [3, 5])
    case = Case("stuck_index", "In_sc of slice 3 stuck at 0 for 240 cycles with in_valid high.", traffic)
    case.background = (stuck_line + 16, Op(KIND_READ, context_address(3, 5, 2), 0, expect=True))
    case.figures.update(stuck_line=stuck_line, stuck_lines=240, stuck_slice=3)
    return case


def reset_traffic(dsp_reset=False):
    traffic = Traffic("reset_traffic")
    traffic.provision(ALL, reacq=[8 * 6 + 4])
    traffic.blocks(SETTLE_LINES + 50)
    reset_line = traffic.here
    if dsp_reset:
        traffic.op(KIND_RESET)

    # Room for the testbench's own accesses around the reset before the
    # re-provisioning pause starts.
    traffic.blocks(500)
    provision_line = traffic.here

    # Disable first, so that a run with a cfg_clk reset instead of a clk_dsp
    # reset reaches the same state before the subcarriers are enabled again.
    for s in range(SLICES):
        traffic.op(KIND_WRITE, enable_address(s), 0)
    traffic.wait(PAUSE_WAIT)
    clear_statistics(traffic)
    for n in ALL:
        traffic.write_shadow(n, parts=[0, 1])
    traffic.wait(200)
    for s in range(SLICES):
        traffic.op(KIND_WRITE, reacq_address(s), 0x10 if s == 6 else 0)
    for s in range(SLICES):
        traffic.op(KIND_WRITE, enable_address(s), 0xFF)
    traffic.blocks(500)
    closing_reads(traffic)
    case = Case("reset_traffic", "Plain traffic for the reset runs: a reset at reset_line, re-provisioning at provision_line.", traffic)
    case.figures.update(
        reset_line=reset_line,
        provision_line=provision_line,
        dont_care_from=block_number(traffic, reset_line - LATENCY - 8),
        dont_care_to=block_number(traffic, provision_line) - 1,
    )
    return case


# OUTPUT FILES

def stim_word(line):
    valid = line.valid
    pilots = sc_bits = data = 0
    for s, (sc, pilot, lane_data) in enumerate(line.lanes):
        pilots |= (pilot & 1) << s
        sc_bits |= (sc & 7) << (3 * s)
        data |= lane_data << (128 * s)
    return (valid << 1056) | (pilots << 1048) | (sc_bits << 1024) | data


def expect_word(outputs):
    pilots = sc_bits = data = 0
    for s, (lane_data, sc, pilot) in enumerate(outputs):
        pilots |= pilot << s
        sc_bits |= sc << (3 * s)
        data |= lane_data << (128 * s)
    return (pilots << 1048) | (sc_bits << 1024) | data


def op_words(ops):
    words = []
    for line in sorted(ops):
        for op in ops[line]:
            if op.kind == KIND_RESET:
                continue
            words.append((line << 64) | (op.kind << 60) | ((op.addr & 0xFFFF) << 32) | (op.data & 0xFFFFFFFF))
    words.append(KIND_END << 60)
    return words


def write_case(case, root):
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    lines = case.traffic.lines
    (folder / "stim.hex").write_text("".join(f"{stim_word(line):0265x}\n" for line in lines))
    (folder / "expect.hex").write_text("".join(f"{expect_word(o):0264x}\n" for o in case.run.outputs))
    (folder / "ops.hex").write_text("".join(f"{word:024x}\n" for word in op_words(case.traffic.ops)))
    figures = dict(lines=len(lines), valid_blocks=len(case.run.outputs))
    figures.update(case.figures)
    if case.background is not None:
        line, op = case.background
        figures.update(background_line=line, background_kind=op.kind, background_addr=op.addr,
                       background_data=op.data)
    (folder / "figures.txt").write_text("".join(f"{name} {value}\n" for name, value in figures.items()))
    for name, content in case.extra.items():
        (folder / name).write_text(content)
    (folder / "README").write_text(
        f"Generated by model/gen_cases.py (make cases); do not edit. {case.purpose}\n")


# MODEL PROBES

class RotationProbe(CrSlice):
    """Counts the rotator results before the clamp by lane, polarization and component."""

    def __init__(self, index):
        super().__init__(index)
        self.sums = Counter()

    def loop_block(self, time, sc, pilot, data):
        state = self.context(sc + 8 if self.reload[sc] else sc)
        for j, (phi, lane) in enumerate(zip(lane_phases(state), unpack_block(data))):
            a = table_index(phi)
            c = cosine(a)
            s = sine(a)
            for polarization in range(2):
                x_i, x_q = lane[2 * polarization:2 * polarization + 2]
                y_i = (x_i * c + x_q * s + 128) >> 8
                y_q = (x_q * c - x_i * s + 128) >> 8
                if rotate(x_i, x_q, c, s) != (sat(y_i), sat(y_q)):
                    raise SystemExit("rotation probe: the sums before the clamp do not match the model")
                self.sums[j, polarization, 0, y_i] += 1
                self.sums[j, polarization, 1, y_q] += 1
        return super().loop_block(time, sc, pilot, data)


class ZeroTablePower(CrSlice):
    """The slice with the power entry of the correction table read as zero. The bypass is kept."""

    def loop_block(self, time, sc, pilot, data):
        last = self.last_loop_time[sc]
        pending = self.pending[sc]
        if pending is not None and time - last > BYPASS_DISTANCE:
            self.pending[sc] = replace(pending, power=0)
        return super().loop_block(time, sc, pilot, data)


class TwoBitTags(CrSlice):
    """The slice with interval tags kept modulo 2 in the symbol queue and the decision table."""

    def loop_block(self, time, sc, pilot, data):
        output = super().loop_block(time, sc, pilot, data)
        self.in_flight[-1].tag &= 1
        if pilot:
            decisions = self.tracking[sc].decisions
            held, tag, q = decisions[-1]
            decisions[-1] = (held, tag & 1, q)
        return output


class StealingSlice(CrSlice):
    """The slice with the specification's steal rules for accesses that meet a loop block.

    The model has no steal register, so an access in accesses, keyed by
    (slice, subcarrier, loop block count), takes the write-back of that loop
    block here. A reload that the same write-back sets waits one block, as
    the rule of review case S2 gives, unless hold_reload is off.
    """

    accesses = {}
    hold_reload = True

    def __init__(self, index):
        super().__init__(index)
        self.loop_count = [0] * SUBCARRIERS
        self.held = [False] * SUBCARRIERS

    def loop_block(self, time, sc, pilot, data):
        count = self.loop_count[sc]
        self.loop_count[sc] += 1
        access = self.accesses.get((self.index, sc, count))
        if access is not None and self.reload[sc]:
            raise CaseError(f"slice {self.index} sc {sc}: a steal starts with a reload pending")
        held = self.held[sc]
        self.held[sc] = False
        output = super().loop_block(time, sc, pilot, data)
        if held:
            self.reload[sc] = True
        if access is not None:
            self.steal(sc, access)
            if self.reload[sc] and self.hold_reload:
                self.reload[sc] = False
                self.held[sc] = True
        return output

    def steal(self, sc, op):
        w, d = divmod(op.addr - context_address(self.index, 0, 0), 0x20)
        d //= 4
        if w % SUBCARRIERS != sc or d > 5:
            raise CaseError(f"slice {self.index}: access {op.addr:04x} does not belong to sc {sc}")
        if op.kind == KIND_LAUNCH_WRITE:
            self.store(w, write_context_part(0, d, op.data), (0xFFFFFFFF << (32 * d)) & WORD_MASK)
        else:
            op.data = context_part(self.words[w], d)
            op.expect = False


def run_with(slice_class, case):
    with mock.patch.object(sarabande_cr, "CrSlice", slice_class):
        return run_case(case.traffic.lines, case.traffic.ops, case.background)


def read_results(run):
    return [(op.addr, op.data) for line in sorted(run.ops) for op in run.ops[line] if op.kind == KIND_READ]


# CASE RUNS

def finish(case, trace=False):
    case.run = run_case(case.traffic.lines, case.traffic.ops, case.background, trace=trace)
    if case.check is not None and not case.check(case.run):
        raise SystemExit(f"{case.name}: the stimulus does not do what the case is for")
    return case


def finish_workload():
    case = finish(workload())
    plain = workload(hit=False)
    reference = run_case(plain.traffic.lines, plain.traffic.ops).outputs
    probe_slice = case.figures["loop_probe_slice"]
    first = case.figures["loop_probe_block"]
    probe_lines = []
    for step, changed in ((0, True), (8, False), (16, True)):
        block = first + step
        with_hit = case.run.outputs[block]
        without = reference[block]
        if (with_hit[probe_slice] != without[probe_slice]) != changed:
            raise SystemExit(f"workload: probe block {block} does not change as the loop schedule says")
        if any(with_hit[s] != without[s] for s in range(SLICES) if s != probe_slice):
            raise SystemExit("workload: the phase hit reached another slice")
        probe_lines.append(f"{expect_word(without):0264x}\n")
    case.extra["loop_probe.hex"] = "".join(probe_lines)

    # Every component of every rotator must reach the first value past each
    # rail, where a single wrong bit in a clamp compare changes the output.
    probe = run_with(RotationProbe, workload())
    if probe.outputs != case.run.outputs:
        raise SystemExit("workload: the rotation probe changes the outputs")
    for s, unit in enumerate(probe.model.slices):
        for j in range(4):
            for polarization in range(2):
                for component in range(2):
                    for value in (-128, 128):
                        if not unit.sums[j, polarization, component, value]:
                            raise SystemExit(f"workload: slice {s} lane {j} polarization {polarization} "
                                             f"component {component} never sums to {value} before the clamp")
    return case


def finish_pilot_gap():
    """Block P-6 is turned by a pilot 49 cycles later and not by one 50 cycles later, and nothing else moves."""
    case = finish(pilot_gap())
    reference = finish(pilot_gap(edge_gaps=(0, 0))).run.outputs
    swapped = finish(pilot_gap(edge_gaps=(2, 1)))

    # Against continuous traffic, where every P-6 is turned, exactly the blocks
    # behind a 2-cycle gap change, and by their own slip.
    for run in (case, swapped):
        if [target[:3] for target in run.targets] != [target[:3] for target in case.targets]:
            raise SystemExit("pilot_gap: the slip targets move with the gap lengths")
        outputs = run.run.outputs
        unturned = {(block, s): q for block, s, q, gap in run.targets if gap == 2}
        changed = {(block, s) for block in range(len(outputs)) for s in range(SLICES)
                   if outputs[block][s] != reference[block][s]}
        if changed != set(unturned):
            raise SystemExit(f"pilot_gap: blocks {sorted(changed)} change, blocks {sorted(unturned)} should")
        for (block, s), q in unturned.items():
            if pack_block(quarter_turn_block(unpack_block(outputs[block][s][0]), q)) != reference[block][s][0]:
                raise SystemExit(f"pilot_gap: block {block} of slice {s} differs from its turned block by more than its slip")

    # With tags kept modulo 2, a block two intervals behind takes a crowded pilot's decision.
    short_tags = run_with(TwoBitTags, pilot_gap()).outputs
    for s in (0, 3, 4, 6):
        if all(ours[s] == theirs[s] for ours, theirs in zip(case.run.outputs, short_tags)):
            raise SystemExit(f"pilot_gap: slice {s} looks the same with tags kept modulo 2")
    return case


def loop_count(case, s, sc, line):
    """How many loop blocks of a subcarrier come before the one carried at a line."""
    times = [record[0] for record in case.run.model.slices[s].trace if record[1] == sc]
    return times.index(case.run.times[line])


def finish_sw_access():
    """Place the two launched accesses on the blocks that the first run finds at their lines."""
    first = finish_stealing(sw_access(), {})
    steals = {}
    flush_s, flush_sc = FLUSH_TARGET
    line = first.figures["flush_line"]
    n = 8 * flush_s + flush_sc
    shadow = context_part(shadow_word(first.traffic, n), 0) ^ 0xA5A5A5A5
    steals[n] = (line, loop_count(first, flush_s, flush_sc, line),
                 Op(KIND_LAUNCH_WRITE, context_address(flush_s, flush_sc + 8, 0), shadow))
    second_s, second_sc = SECOND_STEAL_TARGET
    line = first.figures["second_steal_line"]
    steals[8 * second_s + second_sc] = (line, loop_count(first, second_s, second_sc, line),
                                        Op(KIND_LAUNCH_READ, context_address(second_s, second_sc, 3), 0, expect=True))
    case = finish_stealing(sw_access(steals), steals)
    case.figures["launch_resume_cycles"] = FLUSH_RESUME_CYCLES
    return case


def finish_reacq():
    """Find the reload blocks, then preset the shadow words for exactly those blocks.

    For the steal targets of slice 0 the first run also gives the block that
    loses lock. The second run launches an access at it, which holds the
    reload for one block, so the shadow word is preset for the block after.
    """
    first = finish_stealing(reacq(), {})
    reload_blocks = find_reloads(first)
    steals = {}
    for n, access in zip(STEAL_TARGETS, STEAL_ACCESSES):
        s, sc = divmod(n, SUBCARRIERS)
        lost = reload_blocks[n] - 1
        line = next(index for index, carried in enumerate(first.traffic.carried)
                    if carried and carried[s] == (n, lost))
        count = [record[0] for record in first.run.model.slices[s].trace if record[1] == sc].index(first.run.times[line])
        if not lost_lock(first, n, count):
            raise SystemExit(f"reacq: subcarrier {n} reloads without a lock loss just before")
        steals[n] = (line, count, steal_op(first, n, lost, count, *access))
        reload_blocks[n] += 1

    case = finish_stealing(reacq(reload_blocks, steals), steals)
    if find_reloads(case) != reload_blocks:
        raise SystemExit("reacq: the reload moved when the shadow words changed")
    for n, (line, count, op) in steals.items():
        if not lost_lock(case, n, count):
            raise SystemExit(f"reacq: subcarrier {n} no longer loses lock at its launched access")

    # Without the hold the reloads come one block earlier, and slice 0 shows it.
    copies = {n: (line, count, replace(op)) for n, (line, count, op) in steals.items()}
    loose = finish_stealing(reacq(reload_blocks, copies), copies, hold_reload=False)
    if [outputs[0] for outputs in loose.run.outputs] == [outputs[0] for outputs in case.run.outputs]:
        raise SystemExit("reacq: slice 0 looks the same whether or not a reload waits for the steal")

    for n in sorted(reload_blocks):
        s = n // SUBCARRIERS
        line = next(index for index, carried in enumerate(case.traffic.carried)
                    if carried and carried[s] == (n, reload_blocks[n]))
        case.figures[f"reload_line_{n}"] = line
    for n, (line, count, op) in steals.items():
        case.figures[f"steal_line_{n}"] = line
    case.figures["launch_resume_cycles"] = LAUNCH_RESUME_CYCLES
    return case


def find_reloads(case):
    reloads = {}
    times = case.run.times
    for n in case.targets:
        s, sc = divmod(n, SUBCARRIERS)
        for time, block_sc, reload, _, _ in case.run.model.slices[s].trace:
            line = times.index(time) if time in times else None
            if block_sc == sc and reload and line is not None and line > SETTLE_LINES:
                reloads[n] = case.traffic.carried[line][s][1]
                break
        else:
            raise SystemExit(f"reacq: subcarrier {n} never reloads")
    return reloads


def lost_lock(case, n, count):
    s, sc = divmod(n, SUBCARRIERS)
    records = [record for record in case.run.model.slices[s].trace if record[1] == sc]
    return count > 0 and records[count - 1][4].locked and not records[count][4].locked


def steal_op(case, n, block, count, kind, word, part):
    """The launched access of a steal target. Each write changes what the loop or the reload reads next."""
    s, sc = divmod(n, SUBCARRIERS)
    addr = context_address(s, sc + word, part)
    if kind == KIND_LAUNCH_READ:
        return Op(kind, addr, 0, expect=True)
    if word == 8:
        leaf = case.traffic.channel.leaf(s, sc)
        exact = replace(case.traffic.settings, phase_error=0.0, offset_error=0.0)
        word = preset(leaf, block + 2, exact, random.Random(n)).pack()
        return Op(kind, addr, context_part(word, part))

    # A frequency step of 1/256 turn per symbol turns lane 3 of the next block by about 4 degrees.
    records = [record for record in case.run.model.slices[s].trace if record[1] == sc]
    return Op(kind, addr, (context_part(records[count][4].pack(), part) + (1 << 24)) & 0xFFFFFFFF)


def finish_stealing(case, steals, hold_reload=True):
    accesses = {(n // SUBCARRIERS, n % SUBCARRIERS, count): op for n, (line, count, op) in steals.items()}
    with mock.patch.object(StealingSlice, "accesses", accesses), \
            mock.patch.object(StealingSlice, "hold_reload", hold_reload), \
            mock.patch.object(sarabande_cr, "CrSlice", StealingSlice):
        case = finish(case, trace=True)
    for op in accesses.values():
        if op.expect:
            raise SystemExit(f"{case.name}: the launched access to {op.addr:04x} never met its block")
    return case


def finish_gap_break():
    """In every slice, the metric and power_sum reads differ when the table power entry reads zero."""
    case = finish(gap_break())
    ours = read_results(case.run)
    zeroed = read_results(run_with(ZeroTablePower, gap_break()))
    if [addr for addr, _ in ours] != [addr for addr, _ in zeroed]:
        raise SystemExit("gap_break: the two runs read different addresses")
    changed = {addr for (addr, data), (_, other) in zip(ours, zeroed) if data != other}
    for s in range(SLICES):
        for part in (3, 4):
            if not changed & {context_address(s, sc, part) for sc in range(SUBCARRIERS)}:
                raise SystemExit(f"gap_break: no part {part} read of slice {s} depends on the table power entry")
    return case


def finish_reset_traffic():
    """The case follows a cfg_clk reset (nothing changes); a clk_dsp reset must give the same after the window."""
    case = finish(reset_traffic())
    other = finish(reset_traffic(dsp_reset=True))
    last = case.figures["dont_care_to"]
    if case.run.outputs[last + 1:] != other.run.outputs[last + 1:]:
        raise SystemExit("reset_traffic: the two reset runs differ after the dont-care window")
    mine = [op.data for line in sorted(case.traffic.ops) for op in case.traffic.ops[line] if op.kind != KIND_RESET]
    theirs = [op.data for line in sorted(other.traffic.ops) for op in other.traffic.ops[line] if op.kind != KIND_RESET]
    if mine != theirs:
        raise SystemExit("reset_traffic: register results differ between the two reset runs")
    return case


BUILDERS = {
    "workload": finish_workload,
    "idle": lambda: finish(idle()),
    "gap_break": finish_gap_break,
    "slip_positions": lambda: finish(slip_positions()),
    "idle_slice": lambda: finish(idle_slice()),
    "sw_access": finish_sw_access,
    "pilot_gap": finish_pilot_gap,
    "collision": lambda: finish(collision()),
    "reacq": finish_reacq,
    "stuck_index": lambda: finish(stuck_index()),
    "reset_traffic": finish_reset_traffic,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default="tests/cases", help="case root folder")
    parser.add_argument("--only", nargs="*", choices=sorted(BUILDERS), help="cases to write")
    args = parser.parse_args()
    root = pathlib.Path(args.out)
    for name in args.only or BUILDERS:
        case = BUILDERS[name]()
        write_case(case, root)
        print(f"{name}: {len(case.traffic.lines)} lines, {len(case.run.outputs)} blocks, "
              f"{sum(len(ops) for ops in case.traffic.ops.values())} ops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
