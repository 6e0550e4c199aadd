import math
import random
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import icefisher_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BASE = model.REG_STATION_BASE


def station_writes(station, cfg, gri, offset, spacing=128, ninth=800, c_ns=16384, c_ew=0):
    base = BASE + 8 * station
    return [
        (base + model.ST_CFG, cfg),
        (base + model.ST_GRI, gri),
        (base + model.ST_OFFSET, offset),
        (base + model.ST_SPACING, ninth << 16 | spacing),
        (base + model.ST_CONSTRAINT_NS, c_ns),
        (base + model.ST_CONSTRAINT_EW, c_ew),
    ]


ENABLE_RX = (model.REG_CTRL, 0x000C_0631)  # RX_ENABLE, STACK_SHIFT 3, MU_SHIFT 6, TRACK_POINT 12


def events(receiver, kind):
    return [(e.sample, e.station, e.detail) for e in receiver.events if e.kind == kind]


# DECIMATOR
def test_decim_impulse_response_is_the_coefficient_list():
    text = (ROOT / "rtl" / "icefisher_decim_coef.svh").read_text()
    listed = [int(sign + digits) for sign, digits in re.findall(r"(-?)16'sd(\d+)", text)]
    generated = listed[::-1]
    assert len(generated) == 40
    response = [None] * 40
    for position in range(10):
        samples = [0] * 60
        samples[position] = 1 << model.DECIM_SHIFT
        for m, y in enumerate(model.decimate(samples)):
            k = 10 * m + 9 - position
            if 0 <= k < 40:
                response[k] = y
            else:
                assert y == 0
    assert response == generated == model.DECIM_COEF
    assert sum(generated) == 1 << 18


def test_decim_by_hand():
    # y[m] takes x[10m+9] down to x[10m-30]; an impulse at x[0] meets taps 9, 19, 29, 39
    assert model.decimate([2047] + [0] * 49) == [152, 1254, 246, -22, 0]
    # floor, not truncation: -2445*2048/32768 = -152.8 -> -153
    assert model.decimate([-2048] + [0] * 49) == [-153, -1256, -247, 21, 0]
    # DC gain 8 once the 40 taps are filled
    assert model.decimate([2047] * 60)[3:] == [16376] * 3
    assert model.decimate([-2048] * 60)[3:] == [-16384] * 3
    # saturation, reachable only with inputs beyond 12 bits
    assert model.decimate([5000] * 60)[-1] == 32767
    assert model.decimate([-5000] * 60)[-1] == -32768
    # no output before x[9], and only complete groups of ten
    assert model.decimate([1] * 9) == []
    assert len(model.decimate([1] * 39)) == 3


# PHASE CODES
def test_phase_codes_match_the_signal_specification_table():
    table = {
        (True, 0): [+1, +1, -1, -1, +1, -1, +1, -1, +1],
        (True, 1): [+1, -1, -1, +1, +1, +1, +1, +1, -1],
        (False, 0): [+1, +1, +1, +1, +1, -1, -1, +1],
        (False, 1): [+1, -1, +1, -1, +1, +1, -1, -1],
    }
    for (master, code_set), signs in table.items():
        got = [model.phase_sign(master, code_set, j) for j in range(len(signs))]
        assert got == signs
    # a secondary with nine pulses borrows the master's ninth entry
    assert model.phase_sign(False, 0, 8) == +1
    assert model.phase_sign(False, 1, 8) == -1


# SCHEDULE
def test_schedule_timeline_across_the_phase_wrap():
    # GRI 300, OFFSET 590: set B starts at phi 290, set A at phi 590, and the
    # A group's second window runs through the wrap of phi at 600.
    writes = station_writes(3, 0x21, 300, 590, spacing=130) + [ENABLE_RX]
    receiver = model.Receiver(writes)
    samples = 1150
    receiver.run_decimated(list(range(samples)), [-m for m in range(samples)])
    starts = [(m, d["set"]) for m, s, d in events(receiver, "start")]
    assert starts == [(290, 1), (590, 0), (890, 1)]
    records = events(receiver, "record")
    assert [m for m, s, d in records] == [547, 847, 1147]
    # secondary B is + -, A is + +; the first window overwrites whatever the bank held
    assert records[0][2]["ns"] == [-130] * 128
    assert records[0][2]["ew"] == [130] * 128
    assert records[1][2]["ns"] == [1310 + 2 * p for p in range(128)]
    assert records[2][2]["ns"] == [-130] * 128


def test_schedule_master_group_of_nine():
    writes = station_writes(0, 0x93, 2000, 10, spacing=128, ninth=200) + [ENABLE_RX]
    receiver = model.Receiver(writes)
    receiver.run_decimated([1] * 1350, [0] * 1350)
    starts = receiver.events[0].detail
    assert starts["set"] == 0
    record = events(receiver, "record")
    assert [m for m, s, d in record] == [10 + 7 * 128 + 200 + 127]
    # master A: + + - - + - + - + sums to 1 on every point
    assert record[0][2]["ns"] == [1] * 128


def test_offset_moves_wrap_at_twice_the_gri():
    # OFFSET 599 moved by +1 becomes 0; the moved group starts one sample later
    writes = station_writes(1, 0x11, 300, 599) + [ENABLE_RX]
    receiver = model.Receiver(writes)
    zeros = [0] * 1000
    for m in range(500):
        receiver.step(m, 0, 0)
    assert receiver.stations[1].pending_move == 0
    receiver.stations[1].pending_move = 1
    for m in range(500, 1000):
        receiver.step(m, zeros[m], zeros[m])
    starts = [(m, d["set"], d["offset"], d["moved"]) for m, s, d in events(receiver, "start")]
    # with no signal the tracker keeps pos = 1536 - 128 after the move and asks for -1,
    # which wraps the offset back to 599
    assert starts == [(299, 1, 599, 0), (600, 0, 0, 1), (899, 1, 599, -1)]

    # OFFSET 0 moved by -1 becomes 599; the moved group starts one sample earlier
    writes = station_writes(1, 0x11, 300, 0) + [ENABLE_RX]
    receiver = model.Receiver(writes)
    for m in range(200):
        receiver.step(m, 0, 0)
    receiver.stations[1].pending_move = -1
    for m in range(200, 700):
        receiver.step(m, 0, 0)
    starts = [(m, d["set"], d["offset"], d["moved"]) for m, s, d in events(receiver, "start")]
    assert starts == [(0, 0, 0, 0), (299, 1, 599, -1), (600, 0, 0, 1)]
    records = [d for m, s, d in events(receiver, "record")]
    # the record carries O = the moved offset and pos = 1536 + 128
    assert model.unpack_record(records[1]["record"])["toa"] == 599 * 128 + 1664


def test_queue_order_is_group_end_then_station():
    writes = (station_writes(4, 0x11, 1000, 0) + station_writes(2, 0x11, 1000, 10)
              + station_writes(6, 0x11, 1000, 0) + [ENABLE_RX])
    receiver = model.Receiver(writes)
    receiver.run_decimated([0] * 200, [0] * 200)
    assert [s for m, s, d in events(receiver, "record")] == [4, 6, 2]
    assert [r >> 60 for r in receiver.records] == [4, 6, 2]


def test_ninth_window_goes_by_station_number():
    # station 0 opens last, yet station 8 is the ninth in station order
    writes = []
    for s in range(9):
        writes += station_writes(s, 0x11, 1000, 20 if s == 0 else 5)
    writes += station_writes(9, 0x11, 1000, 140) + [ENABLE_RX]
    receiver = model.Receiver(writes)
    receiver.run_decimated([0] * 300, [0] * 300)
    assert events(receiver, "overflow") == [(20, 8, {"window": 0, "point": 15})]
    assert [s for m, s, d in events(receiver, "invalid")] == [8]
    assert sorted(s for m, s, d in events(receiver, "record")) == [0, 1, 2, 3, 4, 5, 6, 7, 9]
    assert receiver.overflow_count == 1


def test_invalid_group_takes_no_slot():
    # station 8 is ninth at sample 20 and its group turns invalid; its window is still open when
    # station 9 opens at sample 130 beside seven valid windows, and station 9 is stacked
    offsets = {0: 20, 1: 0, 8: 5, 9: 130}
    writes = []
    for s in range(10):
        writes += station_writes(s, 0x11, 1000, offsets.get(s, 5))
    receiver = model.Receiver(writes + [ENABLE_RX])
    receiver.run_decimated([0] * 300, [0] * 300)
    assert [s for m, s, d in events(receiver, "invalid")] == [8]
    assert sorted(s for m, s, d in events(receiver, "record")) == [0, 1, 2, 3, 4, 5, 6, 7, 9]
    assert receiver.overflow_count == 1


def test_busy_station_skips_its_group():
    # eight stations end on one sample; station 7 waits behind seven passes
    # when its set B group is due three samples later
    writes = []
    for s in range(8):
        writes += station_writes(s, 0x11, 130 if s == 7 else 1000, 8)
    receiver = model.Receiver(writes + [ENABLE_RX])
    receiver.run_decimated([0] * 300, [0] * 300)
    assert events(receiver, "skip") == [(138, 7, {"set": 1})]
    assert receiver.skip_count == 1
    assert [m for m, s, d in events(receiver, "start") if s == 7] == [8, 268]

    # alone, the same station's fate depends on its pass length: refused
    receiver = model.Receiver(station_writes(0, 0x11, 128, 0) + [ENABLE_RX])
    with pytest.raises(model.AmbiguousTiming):
        receiver.run_decimated([0] * 300, [0] * 300)


def test_constraint_write_restarts_the_next_group_from_defaults():
    writes = station_writes(0, 0x11, 150, 8) + [ENABLE_RX]
    timed = [(3700, BASE + model.ST_CONSTRAINT_NS, 0x0000_2000)]
    receiver = model.Receiver(writes, timed)
    receiver.run_decimated([0] * 760, [0] * 760)
    records = [(m, d["defaults"], model.unpack_record(d["record"])["group_count"])
               for m, s, d in events(receiver, "record")]
    # the write lands in the group starting at 308; the group at 458 restarts
    assert records == [(135, True, 1), (285, False, 2), (435, False, 3), (585, True, 1), (735, False, 2)]
    assert receiver.stations[0].constraint == (0x2000, 0, 0, 0)

    # a write whose landing could meet a group boundary is refused
    timed = [(3030, BASE + model.ST_CONSTRAINT_NS, 0x0000_2000)]
    receiver = model.Receiver(writes, timed)
    with pytest.raises(model.AmbiguousTiming):
        receiver.run_decimated([0] * 760, [0] * 760)


# STEERING ENGINE
def test_one_lms_step_by_hand():
    ns = [0] * 128
    ew = [0] * 128
    ns[10] = 100
    ns[64] = 8192
    ew[64] = 4096
    ew[65] = 4096
    ew[66] = 4096
    c = (16384, 0, 0, 0)
    result = model.steer_pass(ns, ew, c, c, stack_shift=0, mu_shift=0)
    # point 64: x = (8192, 0, 4096, 0), y = p = 8192, v = (0, 0, 4096, 0),
    #   d2 = 8192 * 4096 >> 14 = 2048
    # point 65: still the initial weights, x = (0, 8192, 4096, 4096), y = 0
    # point 66: W2 = -2048, x = (0, 0, 4096, 4096), y = -2048 * 4096 >> 14 = -512,
    #   p = 0, d2 = d3 = -512 * 4096 >> 14 = -128
    # point 68: W = (16384, 0, -1920, 128)
    expected = [0] * 128
    expected[10] = 100
    expected[64] = 8192
    expected[66] = -512
    assert result.y == expected
    assert result.weights == (16384, 0, -1920, 128)
    assert result.stats == (8192 + 512, 8192)

    # MU_SHIFT 1 halves the step: d2 = 1024 at point 64
    result = model.steer_pass(ns, ew, c, c, stack_shift=0, mu_shift=1)
    assert result.y[66] == -256
    assert result.weights[2] == -1024 + 32


def test_stack_shift_floors_and_saturates():
    ns = [0] * 128
    ns[0] = -9
    ns[1] = 0x7FFF_FFFF
    ns[2] = -(1 << 31)
    c = (16384, 0, 0, 0)
    result = model.steer_pass(ns, [0] * 128, c, c, stack_shift=3, mu_shift=6)
    assert result.y[:3] == [-2, 32767, -32768]


# STEERING ENGINE ON A STEADY SIGNAL
# Loran pulses along fixed loop directions with noise. The stack holds eight times the ADC codes,
# so STACK_SHIFT 3 gives back codes.
STACK_GAIN = 8
PULSE_START = -0.32  # samples; the standard zero crossing falls at 11.68


def pulse(n, start):
    t = (n - start) * 2.5
    if t <= 0:
        return 0.0
    return (t / 65) ** 2 * math.exp(2 - 2 * t / 65) * math.sin(2 * math.pi * t / 10)


def steady_stacks(rng, ground, ground_angle, noise, sky=0.0, sky_angle=0.0, sky_delay=0):
    ns = []
    ew = []
    for n in range(128):
        g = ground * pulse(n, PULSE_START)
        k = sky * pulse(n, PULSE_START + sky_delay)
        ns.append(round(STACK_GAIN * (g * math.cos(ground_angle) + k * math.cos(sky_angle) + rng.gauss(0, noise))))
        ew.append(round(STACK_GAIN * (g * math.sin(ground_angle) + k * math.sin(sky_angle) + rng.gauss(0, noise))))
    return ns, ew


def fixed_output(ns, ew, w):
    a_ns = [model.sat16(word >> 3) for word in ns]
    a_ew = [model.sat16(word >> 3) for word in ew]
    out = []
    for n in range(128):
        x = (a_ns[n], a_ns[n - 1] if n else 0, a_ew[n], a_ew[n - 1] if n else 0)
        out.append(model.sat16(sum(w[i] * x[i] for i in range(4)) >> 14))
    return out


def late_energy(y):
    return sum(value * value for value in y[model.LATE_START:])


def steady_crossing(y):
    for n in range(10, 15):
        if y[n - 1] < 0 <= y[n]:
            return n - 1 + -y[n - 1] / (y[n] - y[n - 1])
    return None


@pytest.mark.parametrize("angle", [math.pi / 4, 0.0], ids=["c45", "c_ns"])
@pytest.mark.parametrize("mu_shift", [4, 8])
def test_lms_holds_unit_gain_and_crossing_on_a_steady_groundwave(angle, mu_shift):
    c = (round(16384 * math.cos(angle)), 0, round(16384 * math.sin(angle)), 0)
    norm = sum(value * value for value in c)
    rng = random.Random(29)
    w = c
    gains = []
    crossings = []
    for _ in range(300):
        ns, ew = steady_stacks(rng, 1200, angle, 40)
        result = model.steer_pass(ns, ew, w, c, stack_shift=3, mu_shift=mu_shift)
        w = result.weights
        gains.append(sum(w[i] * c[i] for i in range(4)) / norm)
        crossings.append(steady_crossing(result.y))
    worst = max(abs(gain - 1) for gain in gains)
    assert None not in crossings
    drift = sum(crossings[-20:]) / 20 - sum(crossings[:20]) / 20
    print(f"C {c}, MU_SHIFT {mu_shift}: final gain {gains[-1]:.4f}, largest deviation {worst:.4f}, "
          f"W {w}, crossing drift {drift:.3f} samples")
    assert worst <= 0.03, f"gain C.W/|C|^2 left 1 by {worst:.4f}, final {gains[-1]:.4f}"
    assert abs(drift) < 0.1, f"steady crossing moved {drift:.3f} samples"


@pytest.mark.parametrize("angle", [0.0, math.pi / 4], ids=["c_ns", "c45"])
@pytest.mark.parametrize("mu_shift", [3, 4, 5, 6])
def test_lms_reduces_late_skywave_energy(angle, mu_shift):
    c = (round(16384 * math.cos(angle)), 0, round(16384 * math.sin(angle)), 0)
    rng = random.Random(29)
    w = c
    engine = 0
    fixed = 0
    passes = 150

    def stacks():
        return steady_stacks(rng, 1000, angle, 10, sky=1500, sky_angle=angle + 1.2, sky_delay=70)

    for index in range(passes):
        ns, ew = stacks()
        result = model.steer_pass(ns, ew, w, c, stack_shift=3, mu_shift=mu_shift)
        w = result.weights
        if index >= passes - 10:
            engine += late_energy(result.y)
            fixed += late_energy(fixed_output(ns, ew, c))
    final = 0
    final_fixed = 0
    for _ in range(10):
        ns, ew = stacks()
        final += late_energy(fixed_output(ns, ew, w))
        final_fixed += late_energy(fixed_output(ns, ew, c))
    engine_db = 10 * math.log10(engine / fixed)
    final_db = 10 * math.log10(final / final_fixed)
    print(f"C {c}, MU_SHIFT {mu_shift}: W {w}, late energy against W = C: y {engine_db:.2f} dB, "
          f"final weights {final_db:.2f} dB")
    assert engine < fixed, f"late-window energy of y is {engine_db:.2f} dB against W = C"
    assert final < final_fixed, f"late-window energy with the final weights is {final_db:.2f} dB against W = C"


# TRACKER
def test_tracker_steps_by_hand():
    y = [0] * 128
    y[10], y[11], y[12], y[13] = 200, 100, -300, 500
    # pred = 1536, k = 12: n = 11 and 12 fail, n = 13 holds; q = 128*300//800 = 48
    first = model.track_step(model.TrackState(), y, station=5, code_set=1, moved=0, offset=100,
                             track_point=12, defaults=True)
    assert first.state == model.TrackState(pos=1548, rate=3, lock_count=1, locked=False, group_count=1)
    assert (first.found, first.error, first.move) == (True, 48, 0)
    assert first.record == 0x5A00_0100_380C_0320

    # moved +1 shifts pos back a sample; e = 1184 - 1423 = -239 floors to -60 and -15
    y2 = [0] * 128
    y2[9], y2[10] = -50, 150
    second = model.track_step(first.state, y2, 5, 0, moved=1, offset=101, track_point=12, defaults=False)
    assert second.state == model.TrackState(pos=1363, rate=-12, lock_count=0, locked=False, group_count=2)
    assert (second.error, second.move) == (-239, -1)
    assert model.unpack_record(second.record)["quality"] == 200

    # nothing found: pos = pred, lock lost, quality 0
    third = model.track_step(second.state, [0] * 128, 5, 1, moved=-1, offset=100, track_point=12,
                             defaults=False)
    assert third.state == model.TrackState(pos=1479, rate=-12, lock_count=0, locked=False, group_count=3)
    fields = model.unpack_record(third.record)
    assert (fields["found"], fields["quality"], fields["toa"]) == (0, 0, 100 * 128 + 1479)


def test_tracker_locks_on_the_fourth_good_crossing():
    y = [0] * 128
    y[10], y[11], y[12], y[13] = 200, 100, -300, 500
    state = model.TrackState()
    trail = []
    for step in range(4):
        result = model.track_step(state, y, 0, 0, 0, 0, 12, defaults=step == 0)
        state = result.state
        trail.append((result.error, state.pos, state.rate, state.lock_count, state.locked))
    assert trail == [
        (48, 1548, 3, 1, False),
        (33, 1559, 5, 2, False),
        (20, 1569, 6, 3, False),
        (9, 1577, 6, 4, True),
    ]


def test_tracker_search_order_and_q_limit():
    y = [0] * 128
    y[8], y[9] = -1, 5  # crossing at n = 9, outside k-1..k+2 for k = 12
    y[10], y[11] = -4, 0  # crossing at n = 11, searched first
    y[12], y[13] = -2, 2  # crossing at n = 13
    result = model.track_step(model.TrackState(), y, 0, 0, 0, 0, 12, defaults=True)
    # n = 11: y[11] = 0 gives q = 128, held at 127
    assert result.error == 10 * 128 + 127 - 1536
    assert model.unpack_record(result.record)["quality"] == 4


def pulse_stream(crossings, length, amplitude):
    # Each pulse ends 56 samples after its start, so no late point adapts the weights and y
    # is the NS stack >> 3 with the crossing where the pulse put it.
    ns = [0] * length
    for crossing in crossings:
        start = crossing - 12
        first = math.floor(start)
        for m in range(max(0, first), min(length, first + 57)):
            ns[m] = round(STACK_GAIN * amplitude * pulse(m, start))
    return ns


@pytest.mark.parametrize("direction", [1, -1], ids=["later", "earlier"])
def test_group_from_defaults_after_a_move_keeps_the_nominal_pos(direction):
    # A pulse 12 + 1.02 samples into the window (12 - 1.02 for an earlier one) pulls the tracker
    # until it moves the offset. A host write of another register then makes the next group
    # cfg_new, and that group carries the move while its crossing sits 0.02 sample from point 12.
    gri = 300
    offset = 50
    groups = 10
    crossings = [offset + g * gri + 12 + 1.02 * direction for g in range(groups)]
    ns = pulse_stream(crossings, groups * gri, 1500)
    writes = station_writes(0, 0x11, gri, offset) + [ENABLE_RX]

    receiver = model.Receiver(writes)
    receiver.run_decimated(ns, [0] * len(ns))
    moves = events(receiver, "move")
    assert moves and moves[0][2]["move"] == direction
    moved_at = moves[0][0]

    timed = [((moved_at + 50) * model.DECIM_FACTOR, BASE + model.ST_CONSTRAINT_NS, 16384)]
    receiver = model.Receiver(writes, timed)
    receiver.run_decimated(ns, [0] * len(ns))
    assert events(receiver, "move")[0][0] == moved_at
    started, group = [(m, d) for m, s, d in events(receiver, "start") if m > moved_at][0]
    moved_offset = offset + direction
    assert (group["offset"], group["cfg_new"], group["moved"]) == (moved_offset, True, direction)

    record = [d for m, s, d in events(receiver, "record") if m > started][0]
    fields = model.unpack_record(record["record"])
    assert record["defaults"] and fields["found"] and fields["group_count"] == 1
    truth = (crossings[0] - offset - direction) * 128
    pos = fields["toa"] - moved_offset * 128
    print(f"move {direction:+d}, pass from defaults: pos {pos}, crossing {truth:.1f}")
    assert abs(pos - truth) <= 13, f"pos {pos} is {pos - truth:.1f} from the crossing at {truth:.1f}"


def test_record_fields():
    record = model.pack_record(15, 1, True, True, 0xBEEF, 0x123456, 0xCAFE)
    assert record == 0xFEBEEF123456CAFE
    assert model.unpack_record(record) == {
        "station": 15, "set": 1, "locked": 1, "found": 1,
        "group_count": 0xBEEF, "toa": 0x123456, "quality": 0xCAFE,
    }


# GENERATED CASES
CASE_NAMES = sorted(p.name for p in CASES.iterdir() if (p / "records.hex").exists()) if CASES.exists() else []


@pytest.mark.parametrize("case", CASE_NAMES)
def test_committed_case_matches_the_model(case):
    receiver = model.run_case(CASES / case)
    assert receiver.records == model.read_records(CASES / case)
    assert receiver.records
