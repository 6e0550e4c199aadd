import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import icefisher_model as model  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# SIGNAL
CARRIER_MHZ = 0.1
ADC_PERIOD_US = 0.25
SAMPLE_US = 2.5
PULSE_US = 600.0
# Decimated sample m is centred on ADC pair 10m - 10.5 (the filter's group delay).
SAMPLE_DELAY_US = 10.5 * ADC_PERIOD_US
CROSSING_US = 30.0


def envelope(t):
    # standard Loran pulse, peak 1 at 65 us
    return (t / 65.0) ** 2 * math.exp(2.0 - 2.0 * t / 65.0)


@dataclass
class Transmitter:
    station: int
    master: bool = False
    pulses: int = 1
    gri: int = 400
    offset: int = 8
    spacing: int = 128
    ninth_spacing: int = 800
    amplitude: float = 400.0  # groundwave peak, ADC counts
    bearing: float = 30.0  # degrees from north
    sky_ratio: float = 0.5
    sky_delay: float = 50.0  # us
    sky_bearing: float = 110.0
    sky_phase: float = 0.0  # radians
    crossing: float = 12.4  # window point of the standard zero crossing
    drift: float = 0.0  # window points per GRI

    def constraint(self):
        angle = math.radians(self.bearing)
        c0 = round(16384 * math.cos(angle))
        c2 = round(16384 * math.sin(angle))
        return (c0, 0, c2, 0)

    def window_starts(self, start):
        starts = [start + j * self.spacing for j in range(min(self.pulses, 8))]
        if self.pulses == 9:
            starts.append(start + 7 * self.spacing + self.ninth_spacing)
        return starts

    def emissions(self, samples):
        # every pulse of every group from before the stream to its end
        out = []
        k = -2
        while True:
            start = self.offset + k * self.gri
            if start > samples:
                break
            code_set = k % 2
            delay = self.drift * start / self.gri
            for j, window in enumerate(self.window_starts(start)):
                sign = model.phase_sign(self.master, code_set, j)
                t0 = SAMPLE_US * (window + self.crossing + delay) - SAMPLE_DELAY_US - CROSSING_US
                out.append((t0, sign))
            k += 1
        return out


def synthesize(transmitters, pairs, noise, seed):
    ns = [0.0] * pairs
    ew = [0.0] * pairs
    omega = 2.0 * math.pi * CARRIER_MHZ
    for tx in transmitters:
        ground = (math.cos(math.radians(tx.bearing)), math.sin(math.radians(tx.bearing)))
        sky = (math.cos(math.radians(tx.sky_bearing)), math.sin(math.radians(tx.sky_bearing)))
        for t0, sign in tx.emissions(pairs // model.DECIM_FACTOR):
            first = max(0, math.ceil(t0 / ADC_PERIOD_US))
            last = min(pairs, int((t0 + PULSE_US + tx.sky_delay) / ADC_PERIOD_US) + 1)
            for i in range(first, last):
                t = i * ADC_PERIOD_US - t0
                wave = 0.0
                if 0.0 < t < PULSE_US:
                    wave = envelope(t) * math.sin(omega * t)
                ts = t - tx.sky_delay
                skywave = 0.0
                if 0.0 < ts < PULSE_US:
                    skywave = tx.sky_ratio * envelope(ts) * math.sin(omega * ts + tx.sky_phase)
                a = sign * tx.amplitude
                ns[i] += a * (ground[0] * wave + sky[0] * skywave)
                ew[i] += a * (ground[1] * wave + sky[1] * skywave)
    rng = random.Random(seed)
    out = []
    for i in range(pairs):
        a = max(-2048, min(2047, round(ns[i] + rng.gauss(0.0, noise))))
        b = max(-2048, min(2047, round(ew[i] + rng.gauss(0.0, noise))))
        out.append((a, b))
    return out


# REGISTER WRITES
RESET_VALUES = {
    model.ST_OFFSET: 0,
    model.ST_SPACING: 800 << 16 | 400,
    model.ST_CONSTRAINT_NS: 16384,
    model.ST_CONSTRAINT_EW: 0,
}


def station_writes(tx):
    # registers left at their reset value are not written
    base = model.REG_STATION_BASE + 8 * tx.station
    c = tx.constraint()
    values = [
        (model.ST_CFG, 1 | int(tx.master) << 1 | tx.pulses << 4),
        (model.ST_GRI, tx.gri),
        (model.ST_OFFSET, tx.offset),
        (model.ST_SPACING, tx.ninth_spacing << 16 | tx.spacing),
        (model.ST_CONSTRAINT_NS, (c[1] & 0xFFFF) << 16 | (c[0] & 0xFFFF)),
        (model.ST_CONSTRAINT_EW, (c[3] & 0xFFFF) << 16 | (c[2] & 0xFFFF)),
    ]
    return [(base + index, data) for index, data in values if RESET_VALUES.get(index) != data]


def ctrl_word(stack_shift, mu_shift, track_point):
    return 1 | stack_shift << 4 | mu_shift << 8 | track_point << 16


@dataclass
class Case:
    name: str
    transmitters: list
    samples: int
    seed: int
    stack_shift: int = 3
    mu_shift: int = 6
    track_point: int = 12
    noise: float = 4.0
    timed_writes: list = field(default_factory=list)  # (pair, address, data)

    def writes(self):
        out = []
        for tx in self.transmitters:
            out += station_writes(tx)
        out.append((model.REG_CTRL, ctrl_word(self.stack_shift, self.mu_shift, self.track_point)))
        return out

    def regs_lines(self):
        lines = ["%010X" % (address << 32 | data) for address, data in self.writes()]
        pair = None
        for when, address, data in self.timed_writes:
            if when != pair:
                lines.append("%010X" % (model.WAIT_ADDR << 32 | when))
                pair = when
            lines.append("%010X" % (address << 32 | data))
        lines.append("%010X" % model.END_LINE)
        return lines


# CASES
def workload():
    # Eight lanes. The first wave shares one window at the start of each lane
    # and the second follows with two windows, so eight windows are open on
    # every sample but the short gaps between rounds. Stations 0/8 and 1/9
    # share a bank in the first wave, 6/14 and 7/15 in the second, and each
    # wave's passes read banks that the other wave is updating.
    gri = 392
    start = 8
    first_wave = (0, 1, 2, 3, 4, 5, 8, 9)
    bearings = [10, 35, 60, 85, 120, 150, 170, 200, 225, 250, 275, 300, 320, 340, 355, 20]
    transmitters = []
    for s in range(16):
        wave = 0 if s in first_wave else 1
        transmitters.append(Transmitter(
            station=s,
            master=s in (0, 8),
            pulses=1 + wave,
            gri=gri,
            offset=start + 128 * wave,
            amplitude=330.0 + 30.0 * (s % 8),
            bearing=bearings[s],
            sky_ratio=0.4 + 0.05 * (s % 5),
            sky_delay=40.0 + 2.5 * (s % 9),
            sky_bearing=bearings[s] + 70.0 + 10.0 * (s % 4),
            sky_phase=0.7 * s,
            crossing=11.2 + 0.3 * (s % 8),
        ))
    samples = start + 2 * gri + 384 + 24
    return Case("workload", transmitters, samples, seed=101, stack_shift=0, mu_shift=1, noise=6.0)


def overlap9():
    # Stations 8 and 9 first run alone (set B), then meet a cluster of eight.
    transmitters = []
    for s in (0, 1, 2, 4, 5, 6):
        transmitters.append(Transmitter(station=s, pulses=2, gri=1000, offset=300, bearing=20 * s,
                                        crossing=11.5 + 0.2 * s, amplitude=200.0, sky_phase=0.5 * s))
    transmitters.append(Transmitter(station=7, pulses=1, gri=1000, offset=300, bearing=140,
                                    crossing=12.9, amplitude=200.0))
    transmitters.append(Transmitter(station=3, master=True, pulses=1, gri=1000, offset=340, bearing=70,
                                    crossing=12.2, amplitude=220.0))
    transmitters.append(Transmitter(station=8, master=True, pulses=2, gri=300, offset=308, bearing=200,
                                    crossing=12.0, amplitude=500.0, sky_delay=45.0))
    transmitters.append(Transmitter(station=9, pulses=1, gri=300, offset=438, bearing=250,
                                    crossing=11.8, amplitude=450.0, sky_delay=58.0))
    return Case("overlap9", transmitters, 890, seed=202, stack_shift=1, mu_shift=3)


def drift():
    # Station 5 arrives 0.4 sample later every GRI and station 11 0.4 sample
    # earlier, so their windows move by +1 and -1; station 2 stays put.
    later = Transmitter(station=5, master=True, pulses=1, gri=134, offset=8, bearing=40,
                        crossing=12.6, drift=0.4, amplitude=900.0, sky_ratio=0.3)
    steady = Transmitter(station=2, pulses=1, gri=134, offset=110, bearing=300,
                         crossing=12.3, amplitude=700.0, sky_ratio=0.45, sky_delay=55.0)
    earlier = Transmitter(station=11, pulses=1, gri=140, offset=40, bearing=200,
                          crossing=11.3, drift=-0.4, amplitude=800.0, sky_ratio=0.35, sky_delay=42.0)
    return Case("drift", [later, steady, earlier], 8 + 6 * 134 + 20, seed=303, stack_shift=1, mu_shift=4)


def ninth_pulse():
    # Masters and secondaries with nine pulses; stations 1 and 3 start with set B.
    gri = 1400
    transmitters = [
        Transmitter(station=0, master=True, pulses=9, gri=gri, offset=8, ninth_spacing=200,
                    bearing=15, crossing=12.2, amplitude=480.0),
        Transmitter(station=1, master=True, pulses=9, gri=gri, offset=gri + 40, ninth_spacing=128,
                    bearing=95, crossing=11.9, amplitude=420.0, sky_delay=44.0),
        Transmitter(station=2, pulses=9, gri=gri, offset=80, ninth_spacing=160,
                    bearing=170, crossing=12.6, amplitude=450.0, sky_delay=52.0),
        Transmitter(station=3, pulses=9, gri=gri, offset=gri + 100, ninth_spacing=180,
                    bearing=250, crossing=12.0, amplitude=390.0, sky_delay=60.0),
    ]
    return Case("ninth_pulse", transmitters, 100 + 7 * 128 + 180 + 128 + 20, seed=404, mu_shift=5)


def queue_race():
    # Station 7 ends last of eight and its next group (GRI 130) is due three
    # samples later, while it still waits for the engine.
    transmitters = []
    for s in range(16):
        wave = s // 8
        transmitters.append(Transmitter(
            station=s,
            master=s == 0,
            pulses=1,
            gri=130 if s == 7 else 260,
            offset=8 + 128 * wave,
            amplitude=250.0 + 10.0 * s,
            bearing=22.5 * s,
            sky_bearing=22.5 * s + 90.0,
            crossing=11.3 + 0.15 * s,
            sky_phase=0.3 * s,
        ))
    return Case("queue_race", transmitters, 680, seed=505, stack_shift=0, mu_shift=2)


def cfg_midgroup():
    # Constraint writes in the middle of a group of each station. Station 1
    # gets its own value again, which still restarts it from defaults.
    first = Transmitter(station=0, master=True, pulses=1, gri=150, offset=8, bearing=30,
                        crossing=12.3, amplitude=800.0)
    second = Transmitter(station=1, pulses=2, gri=270, offset=20, bearing=120,
                         crossing=11.8, amplitude=700.0, sky_delay=48.0)
    case = Case("cfg_midgroup", [first, second], 836, seed=606, stack_shift=1, mu_shift=2)
    rotated = Transmitter(station=0, bearing=70).constraint()
    same = second.constraint()
    base = model.REG_STATION_BASE
    case.timed_writes = [
        (3400, base + model.ST_CONSTRAINT_NS, (rotated[1] & 0xFFFF) << 16 | (rotated[0] & 0xFFFF)),
        (3400, base + model.ST_CONSTRAINT_EW, (rotated[3] & 0xFFFF) << 16 | (rotated[2] & 0xFFFF)),
        (3400, base + 8 + model.ST_CONSTRAINT_EW, (same[3] & 0xFFFF) << 16 | (same[2] & 0xFFFF)),
    ]
    return case


CASES = [workload, overlap9, drift, ninth_pulse, queue_race, cfg_midgroup]


# OUTPUT
def build(case):
    pairs = case.samples * model.DECIM_FACTOR
    stream = synthesize(case.transmitters, pairs, case.noise, case.seed)
    receiver = model.Receiver(case.writes(), case.timed_writes)
    receiver.run(stream)
    return stream, receiver


def summary(case, stream, receiver):
    kinds = {}
    for event in receiver.events:
        kinds[event.kind] = kinds.get(event.kind, 0) + 1
    stream_cycles = len(stream) * 100 / 3
    drain = receiver.last_done - receiver.time(receiver.samples) + model.RECORD_CYCLES * 8
    return ("%-13s %6d pairs %5d samples %8.0f stream cycles, records out %6.0f cycles after the last pair,"
            " %3d records, events %s" % (case.name, len(stream), receiver.samples, stream_cycles,
                                         max(0.0, drain), len(receiver.records), kinds))


def write_case(case, stream, receiver):
    directory = CASES_DIR / case.name
    directory.mkdir(parents=True, exist_ok=True)
    directory.joinpath("regs.hex").write_text("\n".join(case.regs_lines()) + "\n")
    adc = ["000000"] + ["%03X%03X" % (ns & 0xFFF, ew & 0xFFF) for ns, ew in stream]
    directory.joinpath("adc.hex").write_text("\n".join(adc) + "\n")
    records = ["%016X" % len(receiver.records)] + ["%016X" % r for r in receiver.records]
    directory.joinpath("records.hex").write_text("\n".join(records) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--dry-run", action="store_true")
    args = parser.parse_args()
    for make in CASES:
        case = make()
        if args.cases and case.name not in args.cases:
            continue
        stream, receiver = build(case)
        print(summary(case, stream, receiver))
        if not args.dry_run:
            write_case(case, stream, receiver)


if __name__ == "__main__":
    main()
