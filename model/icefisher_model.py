import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import decim_coefficients  # noqa: E402

# SIZES
STATIONS = 16
WINDOW_POINTS = 128
LATE_START = 64
MAX_WINDOWS = 8
STEER_LMS_DELAY = 2

DECIM_FACTOR = 10
DECIM_SHIFT = 15
DECIM_COEF = decim_coefficients.design()

# REGISTER MAP
REG_CTRL = 0x01
REG_IRQ_ENABLE = 0x06
REG_PPS_PERIOD = 0x0A
REG_LOCK_MASK = 0x0B
REG_STATION_BASE = 0x80
ST_CFG, ST_GRI, ST_OFFSET, ST_SPACING, ST_CONSTRAINT_NS, ST_CONSTRAINT_EW = range(6)

# Pseudo addresses in regs.hex: FE waits for an ADC pair, FF ends the list.
WAIT_ADDR = 0xFE
END_LINE = 0xFFFFFFFFFF

# Phase codes, pulse 1 first, from the Loran-C signal specification.
PHASE_CODES = {
    (True, 0): "++--+-+-+",
    (True, 1): "+--+++++-",
    (False, 0): "+++++--+",
    (False, 1): "+-+-++--",
}

# TIMING BOUNDS (sys_clk cycles)
# The records do not depend on cycle timing except through the busy rule, the
# moment a tracker move becomes visible and the moment a timed write lands.
# Every such event is checked against these bounds and the model refuses a
# stimulus whose outcome would depend on where inside them the chip falls.
CYCLES_PER_SAMPLE = 1000.0 / 3.0  # 2.5 us at 7.5 ns
SAMPLE_PROCESS_MAX = 120.0  # sched has taken its decision this long after dec_valid
STACK_DONE_MAX = CYCLES_PER_SAMPLE  # a group end is queued before the next sample
PASS_INTERVAL_MIN = 200.0  # start to start, at six multipliers 256
PASS_INTERVAL_MAX = 1000.0  # start to start, at two multipliers 640 plus stalls
PASS_DONE_MIN = 128.0  # one bank read per point
TRACK_DONE_MAX = 500.0  # tracker update after the last point of a pass
MOVE_APPLY_MAX = 18.0  # a tracker move reaches the offsets after the tracker ends
WRITE_SAMPLES_MAX = 20  # timed SPI writes land within 20 samples (50 us) of their ADC pair
RECORD_CYCLES = 72  # 18 out_clk cycles of 4 sys_clk cycles


class AmbiguousTiming(Exception):
    pass


# ARITHMETIC
def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return sat(value, 16)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed16(value):
    return wrap(value, 16)


def phase_sign(master, code_set, window):
    # a ninth pulse always takes the master table's ninth entry
    if window == 8:
        code = PHASE_CODES[(True, code_set)][8]
    else:
        code = PHASE_CODES[(bool(master), code_set)][window]
    return 1 if code == "+" else -1


# DECIMATOR
def decimate(samples):
    outputs = []
    for m in range(len(samples) // DECIM_FACTOR):
        newest = DECIM_FACTOR * m + DECIM_FACTOR - 1
        total = 0
        for k, coef in enumerate(DECIM_COEF):
            i = newest - k
            if i >= 0:
                total += coef * samples[i]
        outputs.append(sat16(total >> DECIM_SHIFT))
    return outputs


# STEERING ENGINE
# Weights carry FRACTION_BITS below their 16-bit value, kept in wmem's fourth word, so that small
# updates are not lost. The output uses the 16-bit value.
FRACTION_BITS = 14


@dataclass
class PassResult:
    y: list
    weights: tuple
    stats: tuple
    loaded_defaults: bool
    fractions: tuple = (0, 0, 0, 0)


def round_shift(value, shift):
    """value / 2^shift rounded to nearest, halves up, as the engine does it."""
    if shift == 0:
        return value
    return (value >> shift) + ((value >> (shift - 1)) & 1)


def hold_gain(weights, constraint):
    """Pass-end correction that puts C.W back on |C|^2 (unit gain, 1.0 = 16384)."""
    gain_sum = sum(constraint[i] * weights[i] for i in range(4))
    error = sat16((gain_sum + (1 << 13) - (1 << 28)) >> 14)
    return [sat16(weights[i] - round_shift(error * constraint[i], 14)) for i in range(4)]


def steer_pass(ns_words, ew_words, weights, constraint, stack_shift, mu_shift, fractions=(0, 0, 0, 0)):
    a_ns = [sat16(wrap(word, 32) >> stack_shift) for word in ns_words]
    a_ew = [sat16(wrap(word, 32) >> stack_shift) for word in ew_words]
    # full-precision weights, 1.0 = 2^28
    w = [(weights[i] << FRACTION_BITS) + fractions[i] for i in range(4)]
    c = list(constraint)
    updates = {}
    y_out = []
    out_energy = 0
    ref_energy = 0

    def apply(point):
        for i in range(4):
            w[i] = sat(w[i] - updates[point][i], 16 + FRACTION_BITS)

    for n in range(WINDOW_POINTS):
        # an update lands STEER_LMS_DELAY points after its own point
        if n - STEER_LMS_DELAY >= LATE_START:
            apply(n - STEER_LMS_DELAY)
        previous_ns = a_ns[n - 1] if n else 0
        previous_ew = a_ew[n - 1] if n else 0
        x = (a_ns[n], previous_ns, a_ew[n], previous_ew)
        y = sat16(sum((w[i] >> FRACTION_BITS) * x[i] for i in range(4)) >> 14)
        y_out.append(y)
        if n >= LATE_START:
            p = sat16(sum(c[i] * x[i] for i in range(4)) >> 14)
            v = [sat16(x[i] - ((p * c[i]) >> 14)) for i in range(4)]
            updates[n] = [round_shift(y * v[i], mu_shift) for i in range(4)]
            out_energy = min(out_energy + abs(y), (1 << 32) - 1)
            ref_energy = min(ref_energy + abs(p), (1 << 32) - 1)

    for point in range(WINDOW_POINTS - STEER_LMS_DELAY, WINDOW_POINTS):
        if point >= LATE_START:
            apply(point)
    mask = (1 << FRACTION_BITS) - 1
    top = hold_gain([value >> FRACTION_BITS for value in w], c)
    return PassResult(y_out, tuple(top), (out_energy, ref_energy), False,
                      tuple(value & mask for value in w))


# TRACKER
@dataclass
class TrackState:
    pos: int = 0
    rate: int = 0
    lock_count: int = 0
    locked: bool = False
    group_count: int = 0


@dataclass
class TrackResult:
    state: TrackState
    move: int
    found: bool
    record: int
    error: int


def pack_record(station, code_set, locked, found, group_count, toa, quality):
    return (
        (station & 0xF) << 60
        | (code_set & 1) << 59
        | int(locked) << 58
        | int(found) << 57
        | (group_count & 0xFFFF) << 40
        | (toa & 0xFFFFFF) << 16
        | (quality & 0xFFFF)
    )


def unpack_record(record):
    return {
        "station": record >> 60 & 0xF,
        "set": record >> 59 & 1,
        "locked": record >> 58 & 1,
        "found": record >> 57 & 1,
        "group_count": record >> 40 & 0xFFFF,
        "toa": record >> 16 & 0xFFFFFF,
        "quality": record & 0xFFFF,
    }


def track_step(state, y, station, code_set, moved, offset, track_point, defaults):
    nominal = track_point * 128
    if defaults:
        # the window already sits at the moved offset
        pos = nominal
        state = TrackState(pos=nominal)
    else:
        pos = state.pos - moved * 128
    rate = state.rate
    lock_count = state.lock_count

    pred = pos + rate
    k = pred >> 7
    crossing = None
    for n in (k - 1, k, k + 1, k + 2):
        if 1 <= n <= WINDOW_POINTS - 1 and y[n - 1] < 0 and y[n] >= 0:
            crossing = n
            break

    if crossing is not None:
        n = crossing
        q = min(127, (128 * -y[n - 1]) // (y[n] - y[n - 1]))
        meas = (n - 1) * 128 + q
        error = meas - pred
        pos = pred + (error >> 2)
        rate = rate + (error >> 4)
        lock_count = min(lock_count + 1, 255) if abs(error) < 64 else 0
        locked = lock_count >= 4
        quality = min(65535, abs(y[n - 1]) + abs(y[n]))
    else:
        error = 0
        pos = pred
        lock_count = 0
        locked = False
        quality = 0
    pos = sat16(pos)
    rate = sat16(rate)

    if pos - nominal >= 128:
        move = 1
    elif pos - nominal <= -128:
        move = -1
    else:
        move = 0

    group_count = (state.group_count + 1) & 0xFFFF
    toa = (offset * 128 + pos) & 0xFFFFFF
    new_state = TrackState(pos, rate, lock_count, locked, group_count)
    record = pack_record(station, code_set, locked, crossing is not None, group_count, toa, quality)
    return TrackResult(new_state, move, crossing is not None, record, error)


# CONFIGURATION
@dataclass
class StationConfig:
    enable: bool = False
    master: bool = False
    pulses: int = 8
    gri: int = 39840
    offset: int = 0
    spacing: int = 400
    ninth_spacing: int = 800
    constraint: tuple = (16384, 0, 0, 0)

    def write(self, index, data):
        if index == ST_CFG:
            pulses = data >> 4 & 0xF
            self.enable = bool(data & 1)
            self.master = bool(data >> 1 & 1)
            self.pulses = min(9, max(1, pulses))
        elif index == ST_GRI:
            self.gri = data & 0xFFFF
        elif index == ST_OFFSET:
            self.offset = data & 0x1FFFF
        elif index == ST_SPACING:
            self.spacing = max(128, data & 0xFFFF)
            self.ninth_spacing = max(128, data >> 16 & 0xFFFF)
        elif index == ST_CONSTRAINT_NS:
            self.constraint = (signed16(data), signed16(data >> 16)) + self.constraint[2:]
        elif index == ST_CONSTRAINT_EW:
            self.constraint = self.constraint[:2] + (signed16(data), signed16(data >> 16))

    def window_starts(self, start):
        starts = [start + j * self.spacing for j in range(min(self.pulses, 8))]
        if self.pulses == 9:
            starts.append(start + 7 * self.spacing + self.ninth_spacing)
        return starts

    def check(self, station):
        if self.enable and not 1 <= self.gri <= 0xFFFF:
            raise ValueError("station %d: GRI %d out of range" % (station, self.gri))
        if self.enable and self.offset >= 2 * self.gri:
            raise ValueError("station %d: OFFSET %d not below 2*GRI" % (station, self.offset))


@dataclass
class Control:
    rx_enable: bool = False
    rx_reset: bool = False
    stack_shift: int = 3
    mu_shift: int = 6
    track_point: int = 12

    def write(self, data):
        self.rx_enable = bool(data & 1)
        self.rx_reset = bool(data >> 1 & 1)
        self.stack_shift = data >> 4 & 0xF
        self.mu_shift = data >> 8 & 0xF
        self.track_point = data >> 16 & 0x7F


# SCHEDULE STATE
@dataclass
class Group:
    station: int
    master: bool
    code_set: int
    start: int
    windows: list
    cfg_new: bool
    moved: int
    offset: int
    valid: bool = True

    @property
    def end(self):
        return self.windows[-1] + WINDOW_POINTS - 1


@dataclass
class Station:
    number: int
    active: StationConfig = field(default_factory=StationConfig)
    shadow: StationConfig = field(default_factory=StationConfig)
    written: bool = False  # host wrote a station register since the last boundary
    offset_written: bool = False
    pending_new: bool = False  # cfg_new not yet carried by a queued group
    unreported_move: int = 0  # applied move not yet carried by a queued group
    phase: int = 0
    group: Group = None
    busy_until: tuple = None  # (earliest, latest) tracker completion, cycles
    pending_move: int = 0  # tracker request, visible once busy_until has passed
    steer_valid: bool = False
    track_valid: bool = False
    weights: tuple = (0, 0, 0, 0)
    fractions: tuple = (0, 0, 0, 0)
    constraint: tuple = (0, 0, 0, 0)
    stats: tuple = (0, 0)
    track: TrackState = field(default_factory=TrackState)
    stack_ns: list = field(default_factory=lambda: [0] * WINDOW_POINTS)
    stack_ew: list = field(default_factory=lambda: [0] * WINDOW_POINTS)


@dataclass
class Event:
    sample: int
    station: int
    kind: str
    detail: dict = field(default_factory=dict)


# RECEIVER
class Receiver:
    def __init__(self, writes, timed_writes=()):
        self.control = Control()
        self.stations = [Station(s) for s in range(STATIONS)]
        self.events = []
        self.records = []
        self.overflow_count = 0
        self.skip_count = 0
        self.stack_updates_max = 0
        self.engine_start = (float("-inf"), float("-inf"))
        self.last_done = 0.0
        self.default_loads = []  # (station, earliest, latest) cycles
        for address, data in writes:
            self.write(address, data)
        if not self.control.rx_enable or self.control.rx_reset:
            raise ValueError("the receive path must be enabled before the stream starts")
        self.timed = sorted(timed_writes, key=lambda item: item[0])
        self.write_windows = []  # (station, first sample, last sample)

    # HOST WRITES
    def write(self, address, data, sample=None):
        if address >= REG_STATION_BASE:
            station = self.stations[(address - REG_STATION_BASE) // 8]
            index = (address - REG_STATION_BASE) % 8
            if index > ST_CONSTRAINT_EW:
                return
            if sample is not None and not station.active.enable:
                raise AmbiguousTiming("a write to disabled station %d during the stream" % station.number)
            station.shadow.write(index, data)
            station.written = True
            if index == ST_OFFSET:
                station.offset_written = True
        elif address == REG_CTRL:
            if sample is not None:
                raise AmbiguousTiming("CTRL writes during the stream are not modelled")
            self.control.write(data)
        elif address in (REG_IRQ_ENABLE, REG_LOCK_MASK, REG_PPS_PERIOD):
            pass
        else:
            raise ValueError("write to register 0x%02X is not modelled" % address)

    @staticmethod
    def time(sample):
        return sample * CYCLES_PER_SAMPLE

    def log(self, sample, station, kind, **detail):
        self.events.append(Event(sample, station, kind, detail))

    # BUSY STATE
    def busy_state(self, station, sample):
        if station.busy_until is None:
            return "free"
        earliest, latest = station.busy_until
        now = self.time(sample)
        if now + SAMPLE_PROCESS_MAX < earliest:
            return "busy"
        if now > latest:
            station.busy_until = None
            return "free"
        return "unsure"

    # SCHEDULE, ONE STATION
    def boundary(self, config, phase, move):
        period = 2 * config.gri
        offset = (config.offset + move) % period
        if phase == offset:
            return 0, offset
        if phase == (offset + config.gri) % period:
            return 1, offset
        return None, offset

    def schedule_station(self, station, sample):
        if not station.active.enable:
            station.active = replace(station.shadow)
            station.active.check(station.number)
            station.pending_new |= station.written
            station.written = False
            station.offset_written = False
            station.pending_move = 0
            if not station.active.enable:
                return
            station.phase = 0

        state = self.busy_state(station, sample)
        if state == "free" and station.pending_move:
            self.apply_move(station, sample)
        code_set, offset = self.boundary(station.active, station.phase, 0)
        if state == "unsure":
            other = self.boundary(station.active, station.phase, station.pending_move)[0]
            if code_set is not None or other is not None:
                raise AmbiguousTiming("station %d: group boundary at sample %d while its pass may still run"
                                      % (station.number, sample))
        for number, first, last in self.write_windows:
            if number == station.number and first <= sample <= last and code_set is not None:
                raise AmbiguousTiming("station %d: group boundary at sample %d inside a timed write"
                                      % (station.number, sample))

        if code_set is not None:
            self.start_boundary(station, sample, code_set)

        period = 2 * station.active.gri
        station.phase = station.phase + 1 if station.phase + 1 < period else 0

    def apply_move(self, station, sample):
        # a host OFFSET written since the last boundary wins over a tracker move
        move = station.pending_move
        station.pending_move = 0
        if station.offset_written:
            self.log(sample, station.number, "move dropped", move=move)
            return
        station.active.offset = (station.active.offset + move) % (2 * station.active.gri)
        station.shadow.offset = (station.shadow.offset + move) % (2 * station.shadow.gri)
        station.unreported_move = move
        self.log(sample, station.number, "move", move=move, offset=station.active.offset)

    def start_boundary(self, station, sample, code_set):
        # a busy boundary is skipped and copies nothing
        if station.group is not None or station.busy_until is not None:
            self.skip_count += 1
            self.log(sample, station.number, "skip", set=code_set)
            return
        config = station.active
        if station.written:
            new = replace(station.shadow)
            new.check(station.number)
            station.active = config = new
            station.pending_new = True
            if station.offset_written:
                station.unreported_move = 0
            station.written = False
            station.offset_written = False
            if not config.enable:
                self.log(sample, station.number, "disable")
                return
            # the start test is made again with the copied offset and GRI
            code_set = self.boundary(config, station.phase, 0)[0]
        if code_set is None:
            return

        station.group = Group(
            station=station.number,
            master=config.master,
            code_set=code_set,
            start=sample,
            windows=config.window_starts(sample),
            cfg_new=station.pending_new,
            moved=station.unreported_move,
            offset=config.offset,
        )
        self.log(sample, station.number, "start", set=code_set, offset=config.offset,
                 cfg_new=station.pending_new, moved=station.unreported_move)

    # ONE DECIMATED SAMPLE
    def step(self, sample, dec_ns, dec_ew):
        while self.timed and self.timed[0][0] // DECIM_FACTOR < sample:
            pair, address, data = self.timed.pop(0)
            first = pair // DECIM_FACTOR
            if address >= REG_STATION_BASE:
                number = (address - REG_STATION_BASE) // 8
                self.write_windows.append((number, first, first + WRITE_SAMPLES_MAX + 1))
                self.check_default_loads(number, first)
            self.write(address, data, sample)

        for station in self.stations:
            self.schedule_station(station, sample)

        updates = 0
        open_windows = 0
        ended = []
        for station in self.stations:
            group = station.group
            if group is None:
                continue
            for j, start in enumerate(group.windows):
                if start <= sample < start + WINDOW_POINTS:
                    point = sample - start
                    # an invalid group stacks nothing more and takes no slot
                    if not group.valid:
                        continue
                    open_windows += 1
                    if open_windows > MAX_WINDOWS:
                        open_windows -= 1
                        group.valid = False
                        self.overflow_count += 1
                        self.log(sample, station.number, "overflow", window=j, point=point)
                    else:
                        sign = phase_sign(group.master, group.code_set, j)
                        first = j == 0
                        station.stack_ns[point] = wrap((0 if first else station.stack_ns[point])
                                                       + sign * dec_ns, 32)
                        station.stack_ew[point] = wrap((0 if first else station.stack_ew[point])
                                                       + sign * dec_ew, 32)
                        updates += 1
            if sample == group.end:
                ended.append(station)
        self.stack_updates_max = max(self.stack_updates_max, updates)

        for station in ended:
            group = station.group
            station.group = None
            if not group.valid:
                self.log(sample, station.number, "invalid", set=group.code_set)
                continue
            station.pending_new = False
            station.unreported_move = 0
            self.run_pass(station, group, sample)

    # ENGINE AND TRACKER
    def check_default_loads(self, number, first_sample):
        first = self.time(first_sample)
        last = self.time(first_sample + WRITE_SAMPLES_MAX + 1)
        for station, earliest, latest in self.default_loads:
            if station == number and earliest <= last and latest >= first:
                raise AmbiguousTiming("station %d: timed write may meet a pass that loads defaults" % number)

    def run_pass(self, station, group, sample):
        queued = (self.time(sample), self.time(sample) + STACK_DONE_MAX)
        start = (max(queued[0], self.engine_start[0] + PASS_INTERVAL_MIN),
                 max(queued[1], self.engine_start[1] + PASS_INTERVAL_MAX))
        self.engine_start = start
        done = (start[0] + PASS_DONE_MIN, start[1] + PASS_INTERVAL_MAX + TRACK_DONE_MAX + MOVE_APPLY_MAX)
        station.busy_until = done
        self.last_done = max(self.last_done, done[1])

        defaults = group.cfg_new or not station.steer_valid
        if defaults:
            self.default_loads.append((station.number, queued[0], start[1]))
            for number, first, last in self.write_windows:
                if number == station.number and self.time(first) <= start[1] and self.time(last) >= queued[0]:
                    raise AmbiguousTiming("station %d: pass loads defaults inside a timed write" % number)
            constraint = station.shadow.constraint
            weights = constraint
            fractions = (0, 0, 0, 0)
        else:
            constraint = station.constraint
            weights = station.weights
            fractions = station.fractions
        control = self.control
        result = steer_pass(station.stack_ns, station.stack_ew, weights, constraint,
                            control.stack_shift, control.mu_shift, fractions)
        station.weights = result.weights
        station.fractions = result.fractions
        station.constraint = tuple(constraint)
        station.stats = result.stats
        station.steer_valid = True

        track_defaults = group.cfg_new or not station.track_valid
        tracked = track_step(station.track, result.y, station.number, group.code_set, group.moved,
                             group.offset, control.track_point, track_defaults)
        station.track = tracked.state
        station.track_valid = True
        station.pending_move = tracked.move
        self.records.append(tracked.record)
        self.log(sample, station.number, "record", set=group.code_set, defaults=defaults,
                 weights=result.weights, error=tracked.error, found=tracked.found,
                 move=tracked.move, record=tracked.record, y=result.y,
                 ns=list(station.stack_ns), ew=list(station.stack_ew))

    # WHOLE STREAM
    def run(self, pairs):
        dec_ns = decimate([pair[0] for pair in pairs])
        dec_ew = decimate([pair[1] for pair in pairs])
        return self.run_decimated(dec_ns, dec_ew)

    def run_decimated(self, dec_ns, dec_ew):
        for sample in range(len(dec_ns)):
            self.step(sample, dec_ns[sample], dec_ew[sample])
        self.samples = len(dec_ns)
        return self.records


# CASE FILES
def parse_regs(lines):
    writes = []
    timed = []
    wait_pair = None
    for line in lines:
        line = line.strip()
        if not line:
            continue
        word = int(line, 16)
        if word == END_LINE:
            break
        address = word >> 32 & 0xFF
        data = word & 0xFFFFFFFF
        if address == WAIT_ADDR:
            wait_pair = data
        elif wait_pair is None:
            writes.append((address, data))
        else:
            timed.append((wait_pair, address, data))
    return writes, timed


def parse_adc(lines):
    words = [int(line, 16) for line in lines if line.strip()]
    if words[0] != 0:
        raise ValueError("adc.hex must start with the line 000000")
    return [(wrap(word >> 12, 12), wrap(word, 12)) for word in words[1:]]


def run_case(directory):
    directory = Path(directory)
    writes, timed = parse_regs(directory.joinpath("regs.hex").read_text().splitlines())
    pairs = parse_adc(directory.joinpath("adc.hex").read_text().splitlines())
    receiver = Receiver(writes, timed)
    receiver.run(pairs)
    return receiver


def read_records(directory):
    words = [int(line, 16) for line in Path(directory).joinpath("records.hex").read_text().split()]
    if words[0] != len(words) - 1:
        raise ValueError("records.hex count %d does not match %d records" % (words[0], len(words) - 1))
    return words[1:]


if __name__ == "__main__":
    for case in sys.argv[1:]:
        receiver = run_case(case)
        expected = read_records(case)
        status = "match" if receiver.records == expected else "MISMATCH"
        print("%s: %d records, %s" % (case, len(receiver.records), status))
