import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import icefisher_model as model  # noqa: E402

# A group that starts this close to the MBIST entry or exit may or may not open in the chip, so its
# records are not predicted.
MARGIN_SAMPLES = 1


class MbistReceiver(model.Receiver):
    """The reference receiver with one MBIST run: from the sample of START no window opens and every
    open group is abandoned; after the run every station starts from defaults at its next group."""

    def __init__(self, writes, timed, start_sample, done_sample):
        super().__init__(writes, timed)
        self.start_sample = start_sample
        self.done_sample = done_sample
        self.resumed = []       # (group start, record) of groups that start after the run
        self.unsure = []        # (station, group start) too close to the entry or the exit

    def step(self, sample, dec_ns, dec_ew):
        if sample == self.start_sample:
            for station in self.stations:
                station.group = None
        if sample == self.done_sample + 1:
            for station in self.stations:
                station.steer_valid = False
                station.track_valid = False
                station.busy_until = None
                # the chip drains the engine before the run, so a tracker move is applied by now
                if station.pending_move:
                    self.apply_move(station, sample)
                station.unreported_move = 0
        super().step(sample, dec_ns, dec_ew)

    def start_boundary(self, station, sample, code_set):
        for edge in (self.start_sample, self.done_sample):
            if abs(sample - edge) <= MARGIN_SAMPLES:
                self.unsure.append((station.number, sample))
        if self.start_sample <= sample <= self.done_sample:
            return
        super().start_boundary(station, sample, code_set)

    def run_pass(self, station, group, sample):
        count = len(self.records)
        super().run_pass(station, group, sample)
        if group.start > self.done_sample and len(self.records) > count:
            self.resumed.append((group.start, self.records[-1]))


def expected_after(case, pairs, start_pair, done_pair):
    """Records that the groups starting after an MBIST run send, for a case streamed up to pairs."""
    writes, timed = model.parse_regs(open(os.path.join(case, "regs.hex")).read().splitlines())
    stream = model.parse_adc(open(os.path.join(case, "adc.hex")).read().splitlines())[:pairs]
    receiver = MbistReceiver(writes, timed, start_pair // model.DECIM_FACTOR, done_pair // model.DECIM_FACTOR)
    receiver.run(stream)
    return [record for _, record in receiver.resumed], receiver.unsure


def describe(record):
    fields = model.unpack_record(record)
    return (f"station {fields['station']} set {fields['set']} group {fields['group_count']} "
            f"toa 0x{fields['toa']:06x} quality 0x{fields['quality']:04x}"
            f"{' locked' if fields['locked'] else ''}{' found' if fields['found'] else ''}")
