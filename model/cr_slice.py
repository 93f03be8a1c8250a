from dataclasses import dataclass, field

from model.arithmetic import (
    WORD_MASK,
    Context,
    Correction,
    pack_block,
    process_block,
    quarter_turn_block,
    write_back,
)

SUBCARRIERS = 8
WRITE_BACK_STAGE = 5
FILTER_STAGE = 12
DECISION_STAGE = 9
CORRECTION_STAGE = 58
COLLISION_WINDOW = 8

# Flags that need a time margin the register port cannot promise are
# refused here, so a case never expects a figure that depends on crossing delay.
SETTLE_CYCLES = 100

FLAG_ROTATION = 1 << 0
FLAG_COLLISION = 1 << 1
FLAG_PILOT_SPACING = 1 << 2
FLAG_PILOT_DISAGREE = 1 << 3
FLAG_EARLY_EXIT = 1 << 4


class CaseError(Exception):
    """A case asks for an outcome that depends on timing the model does not fix."""


@dataclass
class LoopBlock:
    time: int
    sc: int
    tag: int
    symbols: list
    output: list            # [data, sc, pilot] of this slice in the output line


@dataclass
class PilotTracking:
    count: int = 0
    position: int = 7
    seen: bool = False
    decisions: list = field(default_factory=list)   # (time held, tag, q)


class CrSlice:
    def __init__(self, index):
        self.index = index
        self.words = [0] * 16
        self.known = [0] * 16          # bit mask of context bits with a defined value
        self.enable = 0
        self.reacq = 0
        self.disabled_since = 0
        self.last_command = -SETTLE_CYCLES
        self.clock_stopped = False
        self.last_block_time = None
        self.trace = None               # list of loop block records when tracing
        self.reset_datapath()

    def reset_datapath(self):
        self.reload = [False] * SUBCARRIERS
        self.pending = [None] * SUBCARRIERS
        self.last_loop_time = [None] * SUBCARRIERS
        self.last_loop_reload = [False] * SUBCARRIERS
        self.tracking = [PilotTracking() for _ in range(SUBCARRIERS)]
        self.previous_sc = None
        self.in_flight = []
        self.blocks = 0
        self.pilots = 0
        self.slips = 0
        self.lock_losses = 0
        self.flags = 0
        self.lock_state = [0] * SUBCARRIERS

    # CONTEXT STORE

    def context(self, word_index):
        if self.known[word_index] != WORD_MASK:
            raise CaseError(f"slice {self.index} context word {word_index} read before it was defined")
        return Context.unpack(self.words[word_index])

    def store(self, word_index, value, mask=WORD_MASK):
        self.words[word_index] = (self.words[word_index] & ~mask) | (value & mask)
        self.known[word_index] |= mask

    # STAGE 0

    def take(self, time, valid, sc, pilot, data):
        """Feed the slice's lanes of one input line. Returns [data, sc, pilot] of its output."""
        self.resolve(time - (CORRECTION_STAGE - DECISION_STAGE))
        self.watch_clock(time)
        if not valid or not self.enable:
            return None if not valid else [0, 0, 0]
        self.last_block_time = time

        if self.previous_sc is not None and sc != (self.previous_sc + 1) % SUBCARRIERS:
            self.flags |= FLAG_ROTATION
        self.previous_sc = sc

        if not (self.enable >> sc) & 1:
            return [0, sc, pilot]
        last = self.last_loop_time[sc]
        if last is not None and time - last < COLLISION_WINDOW:
            self.flags |= FLAG_COLLISION
            return [0, sc, pilot]
        return self.loop_block(time, sc, pilot, data)

    def loop_block(self, time, sc, pilot, data):
        self.blocks += 1
        self.pilots += pilot
        self.last_loop_time[sc] = time

        reload = self.reload[sc]
        self.last_loop_reload[sc] = reload
        state = self.context(sc + 8 if reload else sc)
        result = process_block(state, data, pilot)

        # write-back at stage 4/5 with the previous block's correction
        correction = self.pending[sc]
        if reload or correction is None:
            correction = Correction()
        self.reload[sc] = False
        updated = write_back(state, correction)
        self.store(sc, updated.pack())
        self.lock_state[sc] = updated.locked
        if state.locked and not updated.locked:
            self.lock_losses += 1
            if (self.reacq >> sc) & 1:
                self.reload[sc] = True
        self.pending[sc] = result.correction
        if self.trace is not None:
            self.trace.append((time, sc, reload, result.err, updated))

        # pilot tracking and decision table
        tracking = self.tracking[sc]
        if pilot:
            if tracking.position != 7 and tracking.seen:
                self.flags |= FLAG_PILOT_SPACING
            tracking.position = 0
            tracking.count = (tracking.count + 1) % 4
            tracking.seen = True
        else:
            tracking.position = min(tracking.position + 1, 7)
        tag = tracking.count if tracking.position <= 1 else (tracking.count + 1) % 4
        if pilot:
            if result.pilot_disagree:
                self.flags |= FLAG_PILOT_DISAGREE
            if result.pilot_q:
                self.slips += 1
            tracking.decisions.append((time + DECISION_STAGE, tag, result.pilot_q))

        output = [None, sc, pilot]
        self.in_flight.append(LoopBlock(time, sc, tag, result.symbols, output))
        return output

    # STAGE 58

    def resolve(self, before):
        """Turn every loop block that started before the given cycle by its interval's decision."""
        remaining = []
        for block in self.in_flight:
            if block.time >= before:
                remaining.append(block)
                continue
            check_time = block.time + CORRECTION_STAGE
            entry = None
            for held, tag, q in reversed(self.tracking[block.sc].decisions):
                if held <= check_time:
                    entry = (tag, q)
                    break
            if entry is not None and entry[0] == block.tag:
                block.output[0] = pack_block(quarter_turn_block(block.symbols, entry[1]))
            else:
                self.flags |= FLAG_EARLY_EXIT
                block.output[0] = pack_block(block.symbols)
        self.in_flight = remaining
        for tracking in self.tracking:
            tracking.decisions = tracking.decisions[-16:]

    def settle(self, now):
        """Called in a traffic pause: every block in flight has left when a wait covers it."""
        self.resolve(now + 1)

    # SLICE CLOCK

    def require_idle(self, now, what):
        if self.last_block_time is not None and now - self.last_block_time < SETTLE_CYCLES:
            raise CaseError(f"slice {self.index}: {what} with blocks in flight (wait first)")

    def watch_clock(self, now):
        if not self.enable and now - max(self.disabled_since, self.last_command) >= SETTLE_CYCLES:
            self.clock_stopped = True

    def require_settled_word(self, now, w, d):
        """A context read may not race a write-back, except for fields the write-back keeps."""
        if w >= SUBCARRIERS:
            return
        last = self.last_loop_time[w]
        if last is None or now - last >= 2 * COLLISION_WINDOW:
            return
        if d == 2 and not self.last_loop_reload[w]:
            return
        raise CaseError(f"slice {self.index}: read of word {w} part {d} may race its write-back")

    def clock_on(self, now):
        if self.enable:
            return 1
        self.watch_clock(now)
        if self.clock_stopped and now - max(self.disabled_since, self.last_command) >= SETTLE_CYCLES:
            return 0
        raise CaseError(f"slice {self.index}: CLOCK_ON read during the drain")

    # SOFTWARE

    def command(self, now):
        self.watch_clock(now)
        self.last_command = now

    def write_enable(self, now, value):
        value &= 0xFF
        rising = value & ~self.enable
        self.watch_clock(now)
        if rising and not self.enable:
            if self.clock_stopped:
                self.previous_sc = None
            elif self.previous_sc is not None:
                raise CaseError(f"slice {self.index}: enable while the slice clock may be stopping")
            self.clock_stopped = False
        for sc in range(SUBCARRIERS):
            if (rising >> sc) & 1:
                self.require_idle(now, "enable")
                self.reload[sc] = True
                self.pending[sc] = None
                self.tracking[sc] = PilotTracking()
        if self.enable and not value:
            self.disabled_since = now
        self.enable = value

    def clk_dsp_reset(self, now):
        for sc in range(SUBCARRIERS):
            if self.last_loop_time[sc] is not None:
                self.known[sc] = 0
        self.enable = 0
        self.reacq = 0
        self.disabled_since = now
        self.clock_stopped = False
        self.last_block_time = None
        self.reset_datapath()
