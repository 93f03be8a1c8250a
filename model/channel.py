import math
import random
from dataclasses import dataclass

from model.arithmetic import FREQ_MASK, PHASE_MASK, Context, pack_block

LEVELS = (-96, -32, 32, 96)
PILOT_POINT = (96, 96)
PILOT_SPACING = 8
SYMBOL_RATE = 531.25e6


def clamp8(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


class Leaf:
    """One leaf laser: the symbol stream of one subcarrier as the equalizer hands it on."""

    def __init__(self, seed, offset_turns, linewidth_hz, noise, pilot_offset):
        # Walk, data and noise draw from their own generators, so a look at
        # the truth ahead of time never changes the symbols.
        self.walk_rng = random.Random(f"{seed}-walk")
        self.data_rng = random.Random(f"{seed}-data")
        self.noise_rng = random.Random(f"{seed}-noise")
        self.offset = offset_turns                # turn per symbol
        self.phase0 = self.walk_rng.random()
        self.walk_sigma = math.sqrt(2 * math.pi * linewidth_hz / SYMBOL_RATE) / (2 * math.pi)
        self.noise = noise
        self.pilot_offset = pilot_offset
        self.walk = [0.0]
        self.next_block = 0
        self.sent = []                            # transmitted levels per block
        self.slips = {}                           # block -> quarter turns added from that block on
        self.hits = {}                            # block -> extra turn on that block only
        self.bursts = {}                          # block -> noise sigma on that block
        self.gains = {}                           # block -> amplitude factor on that block

    def is_pilot(self, block):
        return (block + self.pilot_offset) % PILOT_SPACING == 0

    def slip_turns(self, block):
        return sum(q for start, q in self.slips.items() if block >= start) / 4.0

    def truth(self, symbol):
        """Carrier phase in turns seen by a symbol, slips included."""
        while len(self.walk) <= symbol:
            self.walk.append(self.walk[-1] + self.walk_rng.gauss(0.0, self.walk_sigma))
        return self.phase0 + self.offset * symbol + self.walk[symbol] + self.slip_turns(symbol // 4)

    def take(self):
        block = self.next_block
        self.next_block += 1
        pilot = self.is_pilot(block)
        sigma = self.bursts.get(block, self.noise)
        gain = self.gains.get(block, 1.0)
        lanes = []
        levels = []
        for j in range(4):
            theta = 2 * math.pi * (self.truth(4 * block + j) + self.hits.get(block, 0.0))
            c, s = math.cos(theta), math.sin(theta)
            lane = []
            for _ in range(2):
                if pilot and j == 0:
                    d_i, d_q = PILOT_POINT
                else:
                    d_i, d_q = self.data_rng.choice(LEVELS), self.data_rng.choice(LEVELS)
                levels += [d_i, d_q]
                lane.append(clamp8(gain * (d_i * c - d_q * s) + self.noise_rng.gauss(0.0, sigma)))
                lane.append(clamp8(gain * (d_i * s + d_q * c) + self.noise_rng.gauss(0.0, sigma)))
            lanes.append(tuple(lane))
        self.sent.append(levels)
        return pack_block(lanes), int(pilot)


class Channel:
    """Sixty-four leaves, subcarrier n = 8 * slice + local index."""

    def __init__(self, name, offset_range=0.003, linewidth_hz=20e3, noise=4.0):
        rng = random.Random(f"{name}-channel")
        self.leaves = []
        for n in range(64):
            offset = rng.uniform(-offset_range, offset_range)
            self.leaves.append(Leaf(f"{name}-leaf-{n}", offset, linewidth_hz, noise, (5 * n) % PILOT_SPACING))
        self.garbage = random.Random(f"{name}-garbage")

    def leaf(self, s, sc):
        return self.leaves[8 * s + sc]

    def idle_lanes(self):
        """Lanes of a line with in_valid low: arbitrary values the design must ignore."""
        rng = self.garbage
        return [(rng.randrange(8), rng.randrange(2), rng.getrandbits(128)) for _ in range(8)]


# SOFTWARE PRESET

@dataclass
class LoopSettings:
    kp: int = 9
    ki: int = 10
    lock_enter: int = 64
    lock_exit: int = 128
    metric: int = 0x20000
    phase_error: float = 2.0 / 360     # turn, bound of the preset's phase error
    offset_error: float = 2e-5         # turn per symbol, bound of the preset's frequency error


def preset(leaf, block, settings, rng):
    """Shadow word with a phase and frequency close to the leaf's carrier at a given block."""
    phase = leaf.truth(4 * block) + rng.uniform(-settings.phase_error, settings.phase_error)
    offset = leaf.offset + rng.uniform(-settings.offset_error, settings.offset_error)
    return Context(
        phase=int(math.floor(phase * (1 << 24))) & PHASE_MASK,
        freq=int(round(offset * (1 << 32))) & FREQ_MASK,
        kp=settings.kp,
        ki=settings.ki,
        lock_enter=settings.lock_enter,
        lock_exit=settings.lock_exit,
        metric=settings.metric,
    )
