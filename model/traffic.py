import random

from model.arithmetic import context_part
from model.channel import Channel, LoopSettings, preset
from model.sarabande_cr import (
    KIND_READ,
    KIND_WAIT,
    KIND_WRITE,
    SLICES,
    Line,
    Op,
    context_address,
    enable_address,
    reacq_address,
)
from model.cr_slice import SUBCARRIERS


class Traffic:
    """Stimulus lines and register operations of one case, built in order."""

    def __init__(self, name, settings=None, **channel_options):
        self.channel = Channel(name, **channel_options)
        self.settings = settings or LoopSettings()
        self.rng = random.Random(f"{name}-software")
        self.next_sc = [(3 * s) % SUBCARRIERS for s in range(SLICES)]
        self.lines = []
        self.carried = []         # per line, per slice (leaf index, block) or None
        self.ops = {}

    @property
    def here(self):
        return len(self.lines)

    # STIMULUS

    def blocks(self, count):
        """Full load in strict rotation."""
        for _ in range(count):
            owners = list(self.next_sc)
            self.next_sc = [(sc + 1) % SUBCARRIERS for sc in owners]
            self.line(owners)

    def line(self, owners, labels=None):
        """One valid line. Slice s carries the next block of leaf owners[s] under index labels[s]."""
        labels = labels or owners
        lanes = []
        carried = []
        for s in range(SLICES):
            leaf = self.channel.leaf(s, owners[s])
            carried.append((8 * s + owners[s], leaf.next_block))
            data, pilot = leaf.take()
            lanes.append((labels[s], pilot, data))
        self.lines.append(Line(1, lanes))
        self.carried.append(carried)

    def gap(self, count):
        for _ in range(count):
            self.lines.append(Line(0, self.channel.idle_lanes()))
            self.carried.append(None)

    # REGISTER OPERATIONS

    def op(self, kind, addr=0, data=0):
        self.ops.setdefault(self.here, []).append(Op(kind, addr, data))

    def read(self, addr, enabled_only=False):
        self.ops.setdefault(self.here, []).append(Op(KIND_READ, addr, 0, expect=True, enabled_only=enabled_only))

    def wait(self, cycles):
        self.op(KIND_WAIT, 0, cycles)

    def write_word(self, s, w, word, parts=range(6)):
        for d in parts:
            self.op(KIND_WRITE, context_address(s, w, d), context_part(word, d))

    def provision(self, subcarriers, reacq=()):
        """Preset the shadow words of the given subcarriers and enable them."""
        enables = [0] * SLICES
        for n in subcarriers:
            s, sc = divmod(n, SUBCARRIERS)
            self.write_shadow(n)
            enables[s] |= 1 << sc
        reacq_bits = [0] * SLICES
        for n in reacq:
            reacq_bits[n // SUBCARRIERS] |= 1 << (n % SUBCARRIERS)
        for s in range(SLICES):
            if reacq_bits[s]:
                self.op(KIND_WRITE, reacq_address(s), reacq_bits[s])
        for s in range(SLICES):
            if enables[s]:
                self.op(KIND_WRITE, enable_address(s), enables[s])
        return enables

    def write_shadow(self, n, block=None, parts=range(6)):
        s, sc = divmod(n, SUBCARRIERS)
        leaf = self.channel.leaf(s, sc)
        start = leaf.next_block if block is None else block
        word = preset(leaf, start, self.settings, self.rng).pack()
        self.write_word(s, sc + 8, word, parts)
        return word
