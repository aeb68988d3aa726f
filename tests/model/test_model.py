#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-test of the reference model
# =============================================================================

import random
import sys
from math import isqrt
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import wfs_model as m


# =============================================================================
# Helpers
# =============================================================================

def digit_sqrt(value, bits=48):
    """Restoring square root, one result bit per step."""
    root = 0
    remainder = 0
    for step in range(bits // 2 - 1, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * step)) & 3)
        trial = (root << 2) | 1
        root <<= 1
        if remainder >= trial:
            remainder -= trial
            root |= 1
    return root


def digit_divide(dividend, divisor, bits=47):
    """Restoring division, one quotient bit per step."""
    quotient = 0
    remainder = 0
    for step in range(bits - 1, -1, -1):
        remainder = (remainder << 1) | ((dividend >> step) & 1)
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
    return quotient


def lagrange_row(phi):
    delay = 1 + phi / 256
    row = []
    for k in range(m.TAPS):
        value = 1.0
        for j in range(m.TAPS):
            if j != k:
                value *= (delay - j) / (k - j)
        row.append(int(round(value * 16384)))
    return tuple(row)


def loaded_renderer(objects):
    """Renderer with a small wall and Lagrange taps, objects set while STOPPED."""
    model = m.Renderer()
    cycle = 0
    for driver in range(m.DRIVERS):
        row, column = driver >> 5, driver & 31
        word = m.pack_driver(driver >> 8, driver & 255, column * 256 - 3968, 0, row * 256 - 3968,
                             0x8000 - 64 * (driver & 7))
        model.accept(word, cycle, cycle)
        cycle += 1
    for phi in range(256):
        model.accept(m.pack_coef(0, phi, lagrange_row(phi), broadcast=True), cycle, cycle)
        cycle += 1
    for obj, place, velocity, gain, bulk in objects:
        model.accept(m.pack_state(obj, place, velocity, gain, bulk), cycle, cycle)
        cycle += 1
    return model, cycle


def fresh_state(position=(0, 0, 0), gain=0x4000, bulk=100):
    state = m.ObjectState()
    state.position = list(position)
    state.target = list(position)
    state.gain = gain
    state.bulk = bulk
    return state


def pend(state, position=None, velocity=(0, 0, 0), gain=None, bulk=None):
    state.next_position = list(position if position is not None else state.target)
    state.next_velocity = list(velocity)
    state.next_gain = state.gain if gain is None else gain
    state.next_bulk = state.bulk if bulk is None else bulk
    state.pending = True
    state.pending_bulk = True


# =============================================================================
# Arithmetic
# =============================================================================

def test_isqrt():
    rng = random.Random(1)
    values = [0, 1, 2, 3, 4, 255, 256, (1 << 48) - 1, ((1 << 40) - 1) << 8]
    values += [k * k for k in (1, 2, 1000, (1 << 24) - 1)]
    values += [k * k - 1 for k in (2, 1000, (1 << 24) - 1)]
    values += [rng.getrandbits(rng.randrange(1, 49)) for _ in range(3000)]
    for value in values:
        root = m.isqrt(value)
        assert root * root <= value < (root + 1) * (root + 1)
        assert digit_sqrt(value) == root, value
        assert root < 1 << 24


def test_pair_distance():
    # 3-4-5 triangle in 1/16 sample units gives r8 = 16 * 5 * 16
    delay, phi, clamped, factor, r8 = m.pair_delay((0, 0, 0), 0, (48, 64, 0, 0x8000))
    assert r8 == 5 * 256 and delay == 5 and phi == 0 and not clamped
    assert factor == min(65535, (64 << 27) // (48 * 48 + 64 * 64))
    delay, phi, clamped, factor, r8 = m.pair_delay((0, -4000, 0), 10, (16, 0, 16, 0x8000))
    square = 16 * 16 * 2 + 4000 * 4000
    assert r8 == isqrt(square << 8)
    assert delay == (r8 - 2560) >> 8 and phi == (r8 - 2560) & 255


def test_division():
    rng = random.Random(2)
    for _ in range(3000):
        dy = rng.randrange(1, 1 << 19)
        square = dy * dy + rng.getrandbits(rng.randrange(1, 40))
        expected = min(65535, (dy << 27) // square)
        assert min(65535, digit_divide(dy << 27, square)) == expected
        factor = m.pair_delay((0, -dy, 0), 0, (isqrt(square - dy * dy), 0, 0, 0x8000))[3]
        assert factor == min(65535, (dy << 27) // (isqrt(square - dy * dy) ** 2 + dy * dy))

    # behind the wall only, and saturation close to a driver
    assert m.pair_delay((0, 100, 0), 0, (0, 0, 0, 0x8000))[3] == 0
    assert m.pair_delay((0, 0, 0), 0, (0, 0, 0, 0x8000))[3] == 0
    assert m.pair_delay((0, -1, 0), 0, (0, 0, 0, 0x8000))[3] == 65535
    assert m.pair_delay((0, -4096, 0), 0, (0, 0, 0, 0x8000))[3] == 32768


def test_saturation():
    assert m.sat24(1 << 23) == (1 << 23) - 1
    assert m.sat24(-(1 << 23) - 1) == -(1 << 23)
    assert m.sat24(12345) == 12345
    assert m.sat27(1 << 26) == (1 << 26) - 1
    assert m.sat27(-(1 << 26) - 5) == -(1 << 26)

    full = [(1 << 23) - 1] * m.TAPS
    assert m.interpolate(full, (16384, 16384, 0, 0)) == (1 << 23) - 1
    assert m.interpolate([-(1 << 23)] * m.TAPS, (16384, 16384, 0, 0)) == -(1 << 23)
    assert m.interpolate([100, 0, 0, 0], (16384, 0, 0, 0)) == 100
    assert m.interpolate([-3, 0, 0, 0], (8192, 0, 0, 0)) == -2
    assert m.apply_gain(-(1 << 23), 65535) == (-(1 << 23) * 65535) >> 15
    assert m.apply_gain(-1, 1) == -1

    # target motion saturates at the 27-bit limits
    state = fresh_state(position=((1 << 26) - 300, 0, 0), gain=0)
    state.velocity = [32767, 0, 0]
    m.promote(state)
    assert state.target[0] == (1 << 26) - 1 and state.position[0] == (1 << 26) - 1


def test_output_saturation():
    bank = m.Bank(0, 5, 0, 0, 11068)
    bank.sums[0] = 1 << 28
    bank.sums[1] = -(1 << 28)
    bank.sums[9] = -7
    beats = m.bank_beats(bank)
    assert m.bits_of(beats[0], 23, 0) == 0x7FFFFF
    assert m.bits_of(beats[0], 47, 24) == 0x800000
    assert m.bits_of(beats[1], 47, 24) == (-7) & 0xFFFFFF


def test_clamp():
    driver = (0, 0, 0, 0x8000)
    for r in (500, 1100):
        source = (0, -16 * r - 7, 0)
        r8 = m.pair_delay(source, 0, driver)[4]
        near = r8 >> 8
        cases = {near + 1: (-1, True), near: (0, False)}
        if near >= m.DMAX + 1:
            cases = {near - m.DMAX: (m.DMAX, False), near - m.DMAX - 1: (m.DMAX + 1, True)}
        for bulk, (raw, clamped) in cases.items():
            delay, phi, flag, factor, _ = m.pair_delay(source, bulk, driver)
            assert flag == clamped, (r, bulk)
            if raw < 0:
                assert (delay, phi) == (0, 0)
            elif raw > m.DMAX:
                assert (delay, phi) == (m.DMAX, 0)
            else:
                assert delay == raw and phi == (r8 - (bulk << 8)) & 255
            assert (m.pair_gain(0x8000, 0x8000, factor, flag) == 0) == flag


def test_clamped_count():
    place = [0, -1200 * 4096, 0]
    model, cycle = loaded_renderer([
        (0, place, (0, 0, 0), 0x4000, 0),
        (1, place, (0, 0, 0), 0x4000, 0),
        (2, place, (0, 0, 0), 0, 0),
    ])
    source = [axis >> 8 for axis in place]
    r8 = [m.pair_delay(source, 0, model.drivers[d >> 8][d & 255])[4] for d in range(m.DRIVERS)]
    far = (max(r8) >> 8) - m.DMAX
    near = (min(r8) >> 8) + 1
    model.objects[0].bulk = far - 1
    model.objects[1].bulk = near
    model.objects[2].bulk = near
    expected = sum(1 for r in r8 if (r >> 8) - (far - 1) > m.DMAX)
    expected += sum(1 for r in r8 if (r >> 8) - near < 0)
    model.accept(m.pack_control(1, 0, 0), cycle + 1, cycle + 1)
    model.finish(1)
    assert expected > 0 and model.banks[0].clamped == expected


# =============================================================================
# Delay line
# =============================================================================

def test_late_rule():
    for frame in (0, 5, 1015, 1020, 1023):
        for shift in range(-10, 12):
            first = (frame + 1 + shift) & 1023
            written = [not m.late_position((first + k) & 1023, frame) for k in range(8)]
            expected = [1 <= shift + 1 + k <= 8 for k in range(8)]
            assert written == expected, (frame, shift)

    # audio while STOPPED is judged against frame 1023
    model = m.Renderer()
    model.accept(m.pack_audio(3, 1020, list(range(1, 9))), 0, 0)
    assert model.delay[3][1020:1024] == [0, 0, 0, 0]
    assert model.delay[3][0:4] == [5, 6, 7, 8]
    assert model.stopped_late == 4


def test_late_count_in_header():
    place = [0, -300 * 4096, 0]
    model, cycle = loaded_renderer([(0, place, (0, 0, 0), 0x4000, 200)])
    model.accept(m.pack_control(1, 0, 100), cycle, cycle)
    start, length = model.enter_frame(0)
    model.accept(m.pack_audio(0, 98, [1] * 8), start + 10, start + 20)
    model.accept(m.pack_audio(0, 105, [2] * 8), start + 8400, start + 8500)
    model.accept(m.pack_invalid(9), start + 8600, start + 8600)
    model.accept(m.pack_control(0, 25, 3), start + 8700, start + 8700)
    model.finish(1)
    bank = model.banks[0]
    assert (bank.late, bank.errors) == (3 + 4, 2)
    beat = m.bank_beats(bank)[0]
    assert m.bits_of(beat, 213, 206) == 7 and m.bits_of(beat, 205, 198) == 2
    assert m.bits_of(beat, 247, 238) == 100 and m.bits_of(beat, 255, 255) == 1


# =============================================================================
# Timebase
# =============================================================================

def test_pattern():
    mask = [0, 1, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 0, 1, 1, 1]
    assert [m.long_frame(k) for k in range(24)] == mask
    assert sum(m.frame_length(k) for k in range(24)) == 265625
    assert sum(mask) == 17


def test_run_and_alignment():
    model, cycle = loaded_renderer([])
    run = cycle + 40
    model.accept(m.pack_control(1, 22, 1022), run, run)
    assert model.zone(run + m.RUN_LEAD - 1) == "lead"
    start, length = model.enter_frame(0)
    assert start == run + m.RUN_LEAD and length == m.frame_length(22)
    model.accept(m.pack_control(1, 9, 500), start + 9000, start + 9100)
    start1, length1 = model.enter_frame(1)
    assert start1 == start + length
    assert (model.banks[1].number, model.banks[1].phase) == (500, 9)
    start2, _ = model.enter_frame(2)
    assert (model.banks[2].number, model.banks[2].phase) == (501, 10)

    # windows where obj_ready is low
    for offset, zone in ((0, "A"), (8191, "A"), (8192, "update"), (8383, "update"),
                         (8384, "B"), (length1 - 65, "B"), (length1 - 64, "end")):
        probe = m.Renderer()
        probe.mode, probe.start, probe.length = "running", start1, length1
        assert probe.zone(start1 + offset) == zone

    try:
        model.accept(m.pack_audio(0, 0, [0] * 8), start2 + 8200, start2 + 8200)
    except m.ModelError:
        pass
    else:
        raise AssertionError("a packet in the update window was accepted")


def test_stop():
    model, cycle = loaded_renderer([])
    model.accept(m.pack_control(1, 0, 40), cycle, cycle)
    start, _ = model.enter_frame(1)
    model.accept(m.pack_control(0, 0, 0), start + 100, start + 100)
    model.advance(start + 30000)
    assert model.mode == "stopped" and model.stop_frame == 41
    assert len(model.banks) == 2 and not model.banks[1].sent


# =============================================================================
# Object state
# =============================================================================

def test_update_zones():
    place = [0, -300 * 4096, 0]
    model, cycle = loaded_renderer([(4, place, (0, 0, 0), 0x4000, 10)])
    model.accept(m.pack_control(1, 0, 0), cycle, cycle)
    start, length = model.enter_frame(0)
    model.accept(m.pack_state(4, place, (0, 0, 0), 0, 10), start + 100, start + 8191)
    start, length = model.enter_frame(1)
    assert 4 not in model.banks[1].audible and 4 in model.banks[0].audible
    model.accept(m.pack_state(4, place, (0, 0, 0), 0x1000, 10), start + 8384, start + length - 65)
    model.enter_frame(2)
    assert 4 not in model.banks[2].audible
    model.enter_frame(3)
    assert 4 in model.banks[3].audible
    try:
        model.accept(m.pack_state(4, place, (0, 0, 0), 0, 10), model.start + 8000, model.start + 8400)
    except m.ModelError:
        pass
    else:
        raise AssertionError("a state update may straddle the update window")


def test_table_zones():
    model, cycle = loaded_renderer([(0, [0, -300 * 4096, 0], (0, 0, 0), 0x4000, 0)])
    model.accept(m.pack_control(1, 0, 0), cycle, cycle)
    start, length = model.enter_frame(0)
    model.accept(m.pack_driver(0, 0, 1, 2, 3, 4), start + 10, start + 10)
    assert model.drivers[0][0] != (1, 2, 3, 4)
    model.accept(m.pack_driver(0, 1, 5, 6, 7, 8), start + 8500, start + 8500)
    model.enter_frame(1)
    assert model.drivers[0][0] == (1, 2, 3, 4) and model.drivers[0][1] != (5, 6, 7, 8)
    model.enter_frame(2)
    assert model.drivers[0][1] == (5, 6, 7, 8)

    start = model.start
    for address in range(m.QUEUE_DEPTH):
        model.accept(m.pack_coef(1, address, (1, 2, 3, 4)), start + 10 + address, start + 100)
    assert model.coefs[1][0] != (1, 2, 3, 4)
    try:
        model.accept(m.pack_coef(1, 9, (1, 2, 3, 4)), start + 50, start + 100)
    except m.ModelError:
        pass
    else:
        raise AssertionError("a ninth table write fitted in the queue")


def test_promotion_target_and_velocity():
    state = fresh_state(position=(1000, 2000, 3000))
    pend(state, position=(1000, 2000 + 1000, 3000 - 100), velocity=(5, 0, 0))
    m.promote(state)
    assert state.target == [1000, 3000, 2900]
    assert state.position == [1000, 2000 + 256, 2900]
    m.promote(state)
    assert state.target == [1005, 3000, 2900]
    assert state.position == [1005, 2000 + 512, 2900]


def test_promotion_jumps_while_muted():
    state = fresh_state(position=(0, 0, 0), gain=0)
    pend(state, position=(5000, -7000, 300), gain=0x2000)
    m.promote(state)
    assert state.position == [5000, -7000, 300] and state.geff() == 0x2000

    state = fresh_state(position=(0, 0, 0), gain=0x2000)
    pend(state, position=(5000, -7000, 300), gain=0)
    m.promote(state)
    assert state.position == [5000, -7000, 300] and state.geff() == 0


def test_last_update_wins():
    model, cycle = loaded_renderer([(6, [0, -300 * 4096, 0], (0, 0, 0), 0x4000, 0)])
    model.accept(m.pack_control(1, 0, 0), cycle, cycle)
    start, _ = model.enter_frame(0)
    model.accept(m.pack_state(6, [0, -310 * 4096, 0], (1, 2, 3), 0x1000, 7), start + 10, start + 10)
    model.accept(m.pack_state(6, [0, -290 * 4096, 0], (4, 5, 6), 0x2000, 0), start + 20, start + 20)
    model.enter_frame(1)
    state = model.objects[6]
    assert state.target == [0, -290 * 4096, 0] and state.velocity == [4, 5, 6]
    assert state.gain == 0x2000 and state.bulk == 0 and not state.pending_bulk


def test_bulk_change_hold():
    state = fresh_state(gain=0x3000, bulk=100)
    pend(state, bulk=120)
    for _ in range(3):
        m.promote(state)
        assert state.pending_bulk and state.bulk == 100 and state.geff() == 0x3000

    # the frame that mutes the object keeps the bulk pending; the next applies it
    pend(state, gain=0, bulk=120)
    m.promote(state)
    assert state.pending_bulk and state.bulk == 100 and state.geff() == 0
    m.promote(state)
    assert not state.pending_bulk and state.bulk == 120 and state.hold == m.HOLD_FRAMES

    # muted objects follow their target at once, up to and including the frame that unmutes
    pend(state, velocity=(1000, 0, 0), gain=0x3000, bulk=120)
    muted = 0
    while state.geff() == 0:
        before = state.position[0]
        m.promote(state)
        muted += 1
    assert muted == m.HOLD_FRAMES and state.bulk == 120
    assert state.position[0] - before == 1000
    before = state.position[0]
    m.promote(state)
    assert state.position[0] - before == m.SLEW_STEP
    state.velocity = [0, 0, 0]
    state.target = list(state.position)

    # a bulk equal to the current one clears the flag without a hold
    pend(state, bulk=120)
    m.promote(state)
    assert not state.pending_bulk and state.hold == 0 and state.geff() == 0x3000


def test_stopped_update_is_direct():
    model = m.Renderer()
    model.objects[2].hold = 5
    model.objects[2].pending = True
    model.accept(m.pack_state(2, [1, 2, 3], (4, 5, 6), 7, 8), 0, 0)
    state = model.objects[2]
    assert state.position == [1, 2, 3] and state.target == [1, 2, 3]
    assert state.hold == 0 and not state.pending and not state.pending_bulk
    assert (state.gain, state.bulk, state.velocity) == (7, 8, [4, 5, 6])


def test_slew_limit():
    rng = random.Random(3)
    driver = (rng.randrange(-4000, 4000), 0, rng.randrange(-4000, 4000), 0x8000)
    for _ in range(300):
        state = fresh_state(position=[rng.randrange(-1 << 22, 1 << 22) for _ in range(3)], gain=0x4000)
        state.position[1] = -abs(state.position[1]) - 4096
        state.target = list(state.position)
        state.velocity = [rng.randrange(-3000, 3000) for _ in range(3)]
        before = m.pair_delay(state.source(), 0, driver)[4]
        m.promote(state)
        after = m.pair_delay(state.source(), 0, driver)[4]
        assert abs(after - before) <= 30


# =============================================================================
# Packets, rendering and output
# =============================================================================

def test_packets():
    rng = random.Random(4)
    junk = rng.getrandbits(256)
    kind, fields = m.decode(m.pack_audio(17, 1001, [-1, 2, -3, 4, 5, 6, 7, -(1 << 23)], junk))
    assert kind == m.TYPE_AUDIO and fields["object"] == 17 and fields["first"] == 1001
    assert fields["samples"][0] == -1 and fields["samples"][7] == -(1 << 23)
    kind, fields = m.decode(m.pack_state(31, [-(1 << 26), 5, -6], (-32768, 7, -8), 65535, 65535, junk))
    assert fields["position"] == [-(1 << 26), 5, -6] and fields["velocity"] == [-32768, 7, -8]
    assert (fields["gain"], fields["bulk"]) == (65535, 65535)
    kind, fields = m.decode(m.pack_driver(3, 255, -32768, 32767, -1, 65535, junk))
    assert (fields["partition"], fields["address"], fields["entry"]) == (3, 255, (-32768, 32767, -1, 65535))
    kind, fields = m.decode(m.pack_coef(2, 77, (-32768, 32767, 0, -1), True, junk))
    assert fields["broadcast"] == 1 and fields["entry"] == (-32768, 32767, 0, -1)
    assert m.decode(m.pack_control(1, 23, 1023, junk))[1] == {"run": 1, "phase": 23, "number": 1023}
    assert m.decode(m.pack_control(1, 24, 5))[0] is None
    for kind in range(5, 16):
        assert m.decode(m.pack_invalid(kind, junk))[0] is None


def test_render_matches_pairs():
    rng = random.Random(5)
    objects = []
    for obj in (0, 9, 31):
        place = [rng.randrange(-600000, 600000), -rng.randrange(1200000, 2400000), rng.randrange(-600000, 600000)]
        objects.append((obj, place, (0, 0, 0), rng.randrange(1, 65536), 0))
    model, cycle = loaded_renderer(objects)
    for obj, place, _, _, _ in objects:
        source = [axis >> 8 for axis in place]
        model.objects[obj].bulk = max(0, (min(m.pair_delay(source, 0, model.drivers[d >> 8][d & 255])[4]
                                              for d in range(m.DRIVERS)) >> 8) - 3)
        model.delay[obj] = [rng.randrange(-(1 << 23), 1 << 23) for _ in range(m.POSITIONS)]
    model.accept(m.pack_control(1, 3, 700), cycle, cycle)
    model.finish(1)

    sums = [0] * m.DRIVERS
    for obj, _, _, _, _ in objects:
        state = model.objects[obj]
        for driver in range(m.DRIVERS):
            entry = model.drivers[driver >> 8][driver & 255]
            delay, phi, clamped, factor, _ = m.pair_delay(state.source(), state.bulk, entry)
            gain = m.pair_gain(state.geff(), entry[3], factor, clamped)
            window = [model.delay[obj][(700 - delay - k) & 1023] for k in range(m.TAPS)]
            sample = m.interpolate(window, model.coefs[driver >> 8][phi])
            sums[driver] += m.apply_gain(sample, gain)
    assert model.banks[0].sums == sums
    assert any(sums)


def test_header_layout():
    bank = m.Bank(0, 0x2A5, 3, 0, 11067)
    bank.clamped, bank.late, bank.errors = 70000, 300, 4
    bank.sums[8 * 5 + 7] = 0x123456
    beats = m.bank_beats(bank, dropped=257)
    assert len(beats) == m.BEATS_PER_FRAME
    assert m.bits_of(beats[0], 255, 255) == 1 and m.bits_of(beats[5], 255, 255) == 0
    assert m.bits_of(beats[5], 254, 248) == 5
    assert m.bits_of(beats[5], 247, 238) == 0x2A5
    assert m.bits_of(beats[5], 237, 222) == 65535
    assert m.bits_of(beats[5], 221, 214) == 1
    assert m.bits_of(beats[5], 213, 206) == 255
    assert m.bits_of(beats[5], 205, 198) == 4
    assert m.bits_of(beats[5], 197, 192) == 0
    assert m.bits_of(beats[5], 191, 168) == 0x123456


def test_drop_rule():
    assert m.dropped_counts([True, False, True, False, False, True]) == [0, 0, 1, 1, 2, 3]
    assert m.dropped_counts([False] * 300)[-1] == 299 & 255

    length = 11067
    available = [length * (j + 1) + 5 for j in range(8)]
    end = length * 10

    whole, _ = m.merge_banks(available, lambda cycle: True, end)
    assert all(whole)

    # 11,000 cycles low from the middle of bank 1: bank 1 is cut short
    low_from = available[1] + 60
    whole, _ = m.merge_banks(available, lambda cycle: not low_from <= cycle < low_from + 11000, end)
    assert whole == [True, False, True, True, True, True, True, True]

    # two whole frames low: the held bank is cut, the next one never starts
    low_from = available[3] + 60
    whole, first = m.merge_banks(available, lambda cycle: not low_from <= cycle < low_from + 2 * length + 100, end)
    assert whole == [True, True, True, False, False, True, True, True]
    assert first[4] is None and first[5] is not None


# =============================================================================
# Runner
# =============================================================================

def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
