from model.arithmetic import (
    SINE_TABLE,
    Context,
    Correction,
    cosine,
    decide,
    pack_block,
    process_block,
    rotate,
    sine,
    table_index,
    turn_back,
    unpack_block,
    write_back,
)
from model.channel import LoopSettings
from model.cr_slice import FLAG_COLLISION, FLAG_EARLY_EXIT, CrSlice
from model.sarabande_cr import run_case
from model.traffic import Traffic


def loop_slice(words):
    unit = CrSlice(0)
    for w, context in words.items():
        unit.store(w, context.pack())
    unit.enable = 0x01
    unit.reload = [False] * 8
    return unit


# ARITHMETIC

def test_sine_table():
    assert len(SINE_TABLE) == 257
    assert SINE_TABLE[0] == 0
    assert SINE_TABLE[1] == 2
    assert SINE_TABLE[128] == 180
    assert SINE_TABLE[256] == 255
    assert sine(300) == SINE_TABLE[212]
    assert sine(512) == 0
    assert sine(700) == -SINE_TABLE[188]
    assert cosine(0) == 255
    assert cosine(512) == -255
    assert cosine(768) == 0


def test_table_index_rounds():
    assert table_index(1 << 22) == 256
    assert table_index((1 << 13) - 1) == 0
    assert table_index(1 << 13) == 1
    assert table_index((1 << 24) - 1) == 0


def test_rotation():
    assert rotate(96, 0, cosine(256), sine(256)) == (0, -96)
    assert rotate(96, -32, 255, 0) == (96, -32)
    assert rotate(-32, -96, 255, 0) == (-32, -96)
    assert rotate(127, 127, 180, 180) == (127, 0)


def test_decisions():
    assert [decide(v) for v in (127, 64, 63, 0, -1, -64, -65, -127)] == [3, 3, 1, 1, -1, -1, -3, -3]


def test_block_error_and_power():
    data = pack_block([(32, 8, 32, 8)] * 4)
    result = process_block(Context(kp=9, ki=10), data, pilot=0)
    assert result.symbols == [(32, 8, 32, 8)] * 4
    assert result.err == -192
    assert result.power == 4608
    assert result.correction.prop == 0xFE8000
    assert result.correction.integ == 0xFFFD0000


def test_pilot_quadrant():
    turned = pack_block([(-96, 96, -96, 96)] + [(32, 32, 32, 32)] * 3)
    result = process_block(Context(), turned, pilot=1)
    assert (result.pilot_q, result.pilot_disagree) == (1, False)
    assert turn_back(-96, 96, 1) == (96, 96)
    split = pack_block([(96, 96, -96, 96)] + [(32, 32, 32, 32)] * 3)
    result = process_block(Context(), split, pilot=1)
    assert (result.pilot_q, result.pilot_disagree) == (0, True)


def test_write_back():
    state = Context(phase=0x000100, freq=0x00001000, metric=0x1000, lock_enter=17, lock_exit=40)
    updated = write_back(state, Correction(prop=0x10, integ=0x20, power=300, q=1))
    assert updated.phase == 0x400150
    assert updated.freq == 0x00001020
    assert updated.metric == 4140
    assert updated.locked == 1
    assert updated.power_sum == 300
    assert updated.slips == 1
    assert (updated.kp, updated.lock_enter, updated.lock_exit) == (0, 17, 40)

    wrapped = write_back(Context(phase=0xFFFFF0, freq=0xFFFFFF00, metric=0xFFFFF), Correction(power=16384))
    assert wrapped.phase == 0xFFFFEC
    assert wrapped.metric == 0xF4000
    assert write_back(Context(metric=0xFFFFF), Correction(power=0x10000)).metric == 0xFFFFF

    held = write_back(Context(metric=40 * 256 + 600, locked=1, lock_exit=40), Correction())
    assert held.locked == 1
    lost = write_back(Context(metric=41 * 256 + 700, locked=1, lock_exit=40), Correction())
    assert lost.locked == 0


def test_context_fields():
    context = Context(phase=0xABCDEF, freq=0x89ABCDEF, kp=9, ki=10, lock_enter=0x123, lock_exit=0x456,
                      metric=0xFEDCB, locked=1, power_sum=0x01234567, slips=0xBEEF, reserved_2=0x5A)
    word = context.pack()
    assert word & 0xFFFFFF == 0xABCDEF
    assert (word >> 64) & 0xFFFFFFFF == 0x456123A9
    assert (word >> 96) & 0x1FFFFF == 0x1FEDCB
    assert word >> 160 == 0x5ABEEF
    assert Context.unpack(word) == context


# SLICE SCHEDULE

def test_correction_reaches_block_after_next():
    unit = loop_slice({0: Context(kp=9, ki=10)})
    tilted = pack_block([(32, 8, 32, 8)] * 4)
    unit.take(0, 1, 0, 0, tilted)
    assert Context.unpack(unit.words[0]).phase == 0
    unit.take(8, 1, 0, 0, tilted)
    state = Context.unpack(unit.words[0])
    assert (state.phase, state.freq) == (0xFE8000, 0xFFFD0000)


def test_collision_window():
    unit = loop_slice({0: Context()})
    block = pack_block([(96, 96, 96, 96)] * 4)
    assert unit.take(0, 1, 0, 0, block)[0] is None
    assert unit.take(7, 1, 0, 0, block) == [0, 0, 0]
    assert unit.flags & FLAG_COLLISION
    assert unit.take(8, 1, 0, 0, block)[0] is None
    assert unit.blocks == 2


def test_decision_visible_for_49_cycles():
    plain = pack_block([(96, 96, 96, 96)] * 4)
    turned_pilot = pack_block([(-96, 96, -96, 96)] + [(96, 96, 96, 96)] * 3)
    for delay, turned in ((49, True), (50, False)):
        unit = loop_slice({0: Context()})
        unit.take(0, 1, 0, 1, plain)
        unit.take(8, 1, 0, 0, plain)
        early = unit.take(16, 1, 0, 0, plain)
        for time in range(24, 64, 8):
            unit.take(time, 1, 0, 0, plain)
        unit.take(16 + delay, 1, 0, 1, turned_pilot)
        unit.settle(10 ** 6)
        assert unpack_block(early[0])[0] == ((96, -96, 96, -96) if turned else (96, 96, 96, 96))
        assert bool(unit.flags & FLAG_EARLY_EXIT) != turned


# LOOP

def test_loop_locks_on_clean_signal():
    traffic = Traffic("self-test", LoopSettings(), linewidth_hz=0.0, noise=0.0)
    traffic.provision(range(64))
    traffic.blocks(600)
    run = run_case(traffic.lines, traffic.ops)
    assert all(unit.lock_state == [1] * 8 for unit in run.model.slices)
    assert all(unit.flags & 0x0F == 0 for unit in run.model.slices)

    errors = 0
    for line, outputs in zip(traffic.lines[-200:], run.outputs[-200:]):
        for s, (data, sc, pilot) in enumerate(outputs):
            assert (sc, pilot) == line.lanes[s][:2]
    for index in range(len(traffic.lines) - 200, len(traffic.lines)):
        for s, (n, block) in enumerate(traffic.carried[index]):
            sent = traffic.channel.leaves[n].sent[block]
            got = [32 * decide(v) for lane in unpack_block(run.outputs[index][s][0]) for v in lane]
            errors += sent != got
    assert errors == 0


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
