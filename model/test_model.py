import argparse
import itertools
import os
import random
import sys
import time
from fractions import Fraction

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kemenche_model as km

ALL_SLOTS = km.slot_mask(1, 80)
TEN_SLOTS = km.slot_mask(1, 10)
SKEWS = [0, 13, 27, 40]

# Lane 0 locks on its own phase-0 marker and starts at the next one, four frames later, so
# every test's frames are counted from there.
LEAD = 4


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


# harness

class Run:
    def __init__(self, period, mask, rate, first_omfi=0, seed=7, **sink_options):
        self.source = km.OtuSource(period, mask, rate, first_mfas=201, first_omfi=(first_omfi - LEAD) % period,
                                   seed=seed)
        self.sink = km.Sink(period, mask, **sink_options)
        self.rng = random.Random(seed)
        self.number = 0
        self.events = {}

    def packets(self, count, sizes=(64, 1518)):
        for _ in range(count):
            priority = self.rng.choice([None, 0, 1, 2, 3, 4, 5, 6, 7])
            length = self.rng.randint(*sizes)
            self.source.gfp.frames.append(km.GfpFrame(km.make_packet(self.number, length, priority)))
            self.number += 1

    def at(self, frame, action):
        self.events.setdefault(frame + LEAD, []).append(action)

    def run(self, frames, skews=SKEWS, hook=None):
        frames += LEAD
        parts = []
        for index in range(frames):
            for action in self.events.get(index, []):
                action()
            parts.append(self.source.build_frame())
            if index == frames - 4:
                expect(not self.source.gfp.frames, f"{len(self.source.gfp.frames)} packets still queued near the end")
        lanes = [np.concatenate([part[lane] for part in parts]) for lane in range(4)]
        lanes = km.delay_lanes(lanes, skews)
        expect(self.sink.run(lanes, hook), f"lanes never locked (phase 0 at {self.sink.lane_starts})")
        return self.sink.counters()

    def compare(self, may_drop=(), corrupted_allowed=False):
        sent = [frame for frame in self.source.gfp.sent if frame.is_packet()]
        received = [packet for _, packet in self.sink.gfp.packets]
        position = {frame.payload: index for index, frame in enumerate(sent)}
        lost = []
        cursor = 0
        self.corrupted = 0
        for packet in received:
            index = position.get(packet)
            if index is None and corrupted_allowed:
                self.corrupted += 1
                continue
            expect(index is not None, f"a packet of {len(packet)} bytes arrived that was never sent")
            expect(index >= cursor, f"packet {km.packet_number(packet)} arrived out of order")
            lost += sent[cursor:index]
            cursor = index + 1
        lost += sent[cursor:]
        missing = [frame for frame in lost if frame.must_arrive()
                   and not any(first + LEAD <= frame.sent_frame <= last + LEAD for first, last in may_drop)]
        expect(not missing, f"{len(missing)} packets lost, first {km.packet_number(missing[0].payload)}"
               f" sent in frame {missing[0].sent_frame}" if missing else "")
        return len(received), len(lost)

    def check_trace(self):
        by_mfas = {mfas: (mask, cm) for mfas, mask, cm in self.source.trace.values()}
        checked = 0
        started = False
        for mfas, mask, cm, _ in self.sink.trace:
            started = started or cm != 0
            if not started:
                continue
            expect((mask, cm) == by_mfas[mfas], f"frame with MFAS {mfas}: sink uses slots {km.mask_slots(mask)[-1] + 1}"
                   f" and Cm {cm}, source {km.mask_slots(by_mfas[mfas][0])[-1] + 1} and {by_mfas[mfas][1]}")
            checked += 1
        expect(checked > 0, "the sink never demapped a frame")
        return checked


def summary(counters, names):
    return ", ".join(f"{name} {counters[name]}" for name in names)


# known values

def test_known_values():
    syndromes = km.single_bit_syndromes()
    expect(len(syndromes) == 24 and 0 not in syndromes, f"only {len(syndromes)} distinct single-bit JC syndromes")
    for first, second in itertools.combinations(range(24), 2):
        error = (1 << (23 - first)) ^ (1 << (23 - second))
        syndrome = km.jc_syndrome(error >> 16, (error >> 8) & 0xFF, error & 0xFF)
        expect(syndrome not in syndromes, f"JC bits {first} and {second} alias a single-bit error")
    key = km.OTU_KEY[6:14].tobytes()
    expect(key[:2] == b"\xff\xff", f"OTU scrambler starts {key.hex()}")
    expect(km.IDLE_HEADER == bytes([0xB6, 0xAB, 0x31, 0xE0]), f"idle core header {km.IDLE_HEADER.hex()}")
    expect(km.crc16(b"123456789") == 0x31C3, "CRC-16 check value")
    expect(km.crc32_gfp(b"123456789") == 0xFC891918, "pFCS check value")
    data = random.Random(3).randbytes(777)
    expect(km.crc32_gfp(data) == km.crc32_gfp_bitwise(data), "pFCS table and bitwise forms differ")
    state = np.zeros(43, dtype=np.uint8)
    whole, _ = km.scramble_x43(data, state)
    first, middle = km.scramble_x43(data[:100], state)
    second, _ = km.scramble_x43(data[100:], middle)
    expect(first + second == whole, "x^43 + 1 scrambler state not carried between frames")
    plain, _ = km.descramble_x43(whole, state)
    expect(plain == data, "x^43 + 1 descrambler does not invert the scrambler")

    # FRAME_CYCLES rule and range
    slow = km.lane_frame_ns(-100)
    expect(slow <= km.SLOW_FRAME_NS < slow + Fraction("0.01"),
           f"the rule's frame of {float(km.SLOW_FRAME_NS)} ns is not the frame of lanes 100 ppm slow, {float(slow):.3f} ns")
    grades = [km.frame_period_cycles(period) for period in (0.8888, 0.8)]
    expect(grades == [km.FRAME_PERIOD_RESET, 1460], f"FRAME_CYCLES {grades} at 888.8 and 800 ps")
    for value, taken in ((1023, False), (1024, True), (4095, True), (4096, False)):
        try:
            km.Sink(1, TEN_SLOTS, frame_period=value)
            expect(taken, f"FRAME_CYCLES {value} taken")
        except ValueError:
            expect(not taken, f"FRAME_CYCLES {value} refused")
    return (f"single-bit syndromes {' '.join(f'{s:02X}' for s in sorted(syndromes))}; "
            f"OTU key {' '.join(f'{b:02X}' for b in key)}; idle header {km.IDLE_HEADER.hex(' ').upper()}; "
            f"FRAME_CYCLES {grades[0]} and {grades[1]}")


# round trips

def test_80_slots_standard():
    # the first frame in frame is the JC frame (OMFI 79), so the sink has Cm from the next period on
    run = Run(80, ALL_SLOTS, 15196.96, first_omfi=69)
    run.at(13, lambda: run.packets(1500))
    counters = run.run(100)
    received, lost = run.compare()
    frames = run.check_trace()
    expect(counters["PERIOD_COUNT"] == 2, f"PERIOD_COUNT {counters['PERIOD_COUNT']}")
    expect(received == 1500 and lost == 0, f"{received} of 1500 packets")
    cm = [run.source.trace[frame + LEAD][2] for frame in (11, 91)]
    return f"{received} packets, {frames} frames demapped, Cm {cm[0]} then {cm[1]}"


def test_10_slots_standard():
    # JC frame is OMFI 9, so Cm is known from the period after the first one seen in frame, and
    # an ODUflex frame takes 8 OTU4 frames at this rate
    run = Run(80, TEN_SLOTS, 1899.62, first_omfi=79)
    run.at(104, lambda: run.packets(150))
    counters = run.run(180)
    received, lost = run.compare()
    frames = run.check_trace()
    expect(received == 150 and lost == 0, f"{received} of 150 packets")
    return f"{received} packets, {frames} frames demapped, {summary(counters, ['PERIOD_COUNT'])}"


def test_resize_compressed():
    run = Run(1, TEN_SLOTS, 1899.62)
    run.sink.resize.ts_mask_new = ALL_SLOTS
    run.at(12, lambda: run.packets(160, (64, 600)))
    run.at(16, lambda: run.source.start_resize(ALL_SLOTS))
    run.at(30, lambda: run.packets(100, (64, 600)))
    marks = {}

    def registers(sink):
        state = sink.resize.state
        frame = len(sink.trace)
        if state == km.RAMP_UP:
            sink.resize.ts_mask_new = TEN_SLOTS
        if state == km.ADD and "add" not in marks:
            marks["add"] = frame
        if state == km.REMOVE:
            marks["remove"] = frame
        if state == km.IDLE and "remove" in marks and "end" not in marks:
            marks["end"] = frame

    counters = run.run(60, hook=registers)
    received, lost = run.compare()
    frames = run.check_trace()
    periods = marks.get("end", 0) - marks.get("add", 0) + 1
    expect(run.source.resize_periods == 23, f"the source schedule took {run.source.resize_periods} periods")
    expect(periods == 23, f"the sink went from ADD back to IDLE in {periods} periods")
    expect(lost == 0, f"{lost} packets lost")
    expect(counters["RESIZE_COUNT"] == 2, f"RESIZE_COUNT {counters['RESIZE_COUNT']}")
    for name in ("RESIZE_ALARM", "CM_ALARM", "JC_UNCORRECTABLE", "LCR_CRC_ERRORS", "BWR_CRC_ERRORS", "ODU_OOF_COUNT",
                 "GFP_SYNC_LOSS"):
        expect(counters[name] == 0, f"{name} {counters[name]} ({run.sink.resize.unexpected})")
    expect(run.sink.resize.states_seen == set(range(10)), f"states seen {sorted(run.sink.resize.states_seen)}")
    expect(run.sink.gmp.mask == TEN_SLOTS, "the slot set did not return to 10 slots")
    cm = [entry[2] for entry in run.sink.trace]
    return f"{received} packets, {periods} periods from ADD to IDLE, {frames} frames checked, Cm {min(cm[5:])} to {max(cm)}"


def test_jc_errors():
    # Cm alternates between 185 and 186, so the extrapolated Cm of an uncorrectable JC is wrong by 2
    run = Run(1, TEN_SLOTS, 1855.0)
    run.at(12, lambda: run.packets(240, (64, 600)))

    def flip(bits):
        def action():
            run.source.jc_flip = bits
        return action

    run.at(22, flip(1 << 13))
    run.at(30, flip((1 << 20) | (1 << 9)))
    counters = run.run(70)
    # Without a pFCS nothing in the block can see a packet that the shift corrupted, so such
    # packets may arrive and are counted here.
    received, lost = run.compare(may_drop=[(27, 42)], corrupted_allowed=True)
    expect(counters["JC_CORRECTED"] == 1, f"JC_CORRECTED {counters['JC_CORRECTED']}")
    expect(counters["JC_UNCORRECTABLE"] == 1, f"JC_UNCORRECTABLE {counters['JC_UNCORRECTABLE']}")
    expect(counters["ODU_OOF_COUNT"] >= 1, "the ODUflex deframer kept its frame after a wrong Cm")
    expect(counters["GFP_SYNC_LOSS"] >= 1, "the delineator stayed in SYNC after a wrong Cm")
    expect(run.sink.gfp.state == km.SYNC and run.sink.odu.in_frame, "alignment not regained")
    expect(counters["CM_ALARM"] == 0, f"CM_ALARM {counters['CM_ALARM']}")
    return f"{received} packets, {lost} lost and {run.corrupted} corrupted around the uncorrectable JC, " + summary(
        counters, ["JC_CORRECTED", "JC_UNCORRECTABLE", "ODU_OOF_COUNT", "GFP_SYNC_LOSS", "ERROR_DROPS"])


def test_gfp_errors():
    run = Run(1, ALL_SLOTS, 15196.96)
    frames = run.source.gfp.frames
    run.at(12, lambda: run.packets(20))

    def special():
        number = 900000
        cases = [dict(bad_thec=True), dict(pfi=True), dict(pfi=True, bad_pfcs=True), dict(pfi=True, length=64),
                 "management", dict(upi=0x02), dict(length=9601), dict(length=9600), "control", dict()]
        for case in cases:
            if case == "management":
                frames.append(km.management_frame(40))
            elif case == "control":
                frames.append(km.GfpFrame(control_length=2))
            else:
                length = case.pop("length", 300)
                frames.append(km.GfpFrame(km.make_packet(number, length, 5), **case))
            number += 1
        run.packets(20)

    def bad_chec():
        frames.append(km.GfpFrame(km.make_packet(900100, 200, 4), bad_chec=True))
        run.packets(40)

    def odu_loss():
        run.source.odu.fas_error_frames = 6
        run.packets(120)

    run.at(14, special)
    run.at(18, bad_chec)
    run.at(22, odu_loss)
    counters = run.run(34)
    received, lost = run.compare(may_drop=[(18, 18), (22, 23)])
    expected = dict(GFP_THEC_ERRORS=1, GFP_PFCS_ERRORS=1, GFP_MGMT_FRAMES=1, GFP_TYPE_DROPS=3, GFP_SYNC_LOSS=2,
                    ODU_OOF_COUNT=1)
    for name, value in expected.items():
        expect(counters[name] == value, f"{name} {counters[name]}, expected {value}")
    expect(counters["GFP_CHEC_ERRORS"] >= 1, "no cHEC error counted")
    return f"{received} packets, " + summary(counters, list(expected) + ["GFP_CHEC_ERRORS", "ERROR_DROPS"])


def test_otu_oof():
    # an OOF of the framer realigns the lanes, and the deframer must cut the packet in flight
    run = Run(1, ALL_SLOTS, 15196.96)
    run.at(12, lambda: run.packets(60, (1500, 1500)))

    def fas_errors():
        run.source.fas_error_frames = 6
        run.packets(80, (1500, 1500))

    run.at(20, fas_errors)
    counters = run.run(40)
    received, lost = run.compare(may_drop=[(19, 34)])
    for name, value in dict(OOF_COUNT=1, REALIGN_COUNT=1, ODU_OOF_COUNT=1, LOF_COUNT=0).items():
        expect(counters[name] == value, f"{name} {counters[name]}, expected {value}")
    expect(counters["ERROR_DROPS"] >= 1, "no packet cut by the OOF")
    expect(run.sink.gfp.state == km.SYNC and not run.sink.framer.oof, "alignment not regained")
    return f"{received} packets, {lost} lost, " + summary(counters, ["OOF_COUNT", "REALIGN_COUNT", "ODU_OOF_COUNT",
                                                                    "GFP_SYNC_LOSS", "ERROR_DROPS"])


def frames(sink, cycles):
    return float(cycles / sink.lane_frame)


# A timer of n periods lasts n frames at the least, and the rounding up of FRAME_CYCLES adds
# less than one core cycle to each period.
def expect_periods(sink, cycles, periods, name):
    longest = periods * (km.SLOW_FRAME_NS / sink.core_period_ns + 1)
    expect(periods * sink.lane_frame <= cycles < longest,
           f"{name} after {frames(sink, cycles):.4f} frames ({float(cycles):.1f} cycles), expected {periods} to "
           f"{frames(sink, longest):.4f} frames at {float(sink.core_period_ns)} ns")


def grade_figures(sink):
    return (f"FRAME_CYCLES {sink.framer.frame_period}, a frame {float(sink.lane_frame):.2f} cycles at "
            f"{float(sink.core_period_ns)} ns")


def lof_run(**sink_options):
    # 32 errored FAS: the lanes lose lock and frames stop, so LOF must come by time alone
    run = Run(1, ALL_SLOTS, 15196.96, **sink_options)
    run.at(36, lambda: run.packets(40))
    # LOF from the reset clears about 24 frames after the first frame in frame
    run.at(44, lambda: setattr(run.source, "fas_error_frames", 32))
    run.at(116, lambda: run.packets(40))
    counters = run.run(128)
    received, lost = run.compare(may_drop=[(43, 100)])
    events = run.sink.framer.events
    times = {name: [time for time, event in events if event == name]
             for name in ("OOF", "in frame", "LOF", "LOF cleared")}
    expect(all(run.sink.deskew.lock_lost), f"loss of lock {run.sink.deskew.lock_lost}")
    expect(len(times["LOF"]) == 1 and len(times["LOF cleared"]) == 2, f"framer events {events}")
    declared = times["LOF"][0] - max(time for time in times["OOF"] if time < times["LOF"][0])
    cleared = [end - max(time for time in times["in frame"] if time < end) for end in times["LOF cleared"]]
    return run, counters, received, declared, cleared


def test_lof(core_period_ns):
    def test():
        run, counters, received, declared, cleared = lof_run(core_period_ns=core_period_ns)
        sink = run.sink
        expect(declared == cleared[0] == cleared[1] == 24 * sink.framer.frame_period,
               f"LOF {float(declared):.0f} and {float(cleared[0]):.0f} cycles after OOF changed")
        if core_period_ns == km.CORE_PERIOD_NS:
            expect(sink.framer.frame_period == km.FRAME_PERIOD_RESET and declared == 31536,
                   f"LOF {float(declared):.0f} cycles after OOF with FRAME_CYCLES {sink.framer.frame_period}, "
                   f"expected 31536 with the reset value")
        expect_periods(sink, declared, 24, "LOF")
        for length in cleared:
            expect_periods(sink, length, 24, "LOF cleared")
        expect(not sink.framer.lof and sink.gfp.state == km.SYNC, "alignment not regained after LOF")
        return (f"{received} packets, LOF {float(declared):.0f} cycles ({frames(sink, declared):.4f} frames) after OOF "
                f"and cleared as long after, {grade_figures(sink)}, "
                + summary(counters, ["OOF_COUNT", "REALIGN_COUNT", "ODU_OOF_COUNT", "ERROR_DROPS"]))
    return test


def test_lof_reset_value():
    # the 1.25 GHz grade before software writes FRAME_CYCLES
    run, counters, received, declared, cleared = lof_run(core_period_ns=0.8, frame_period=km.FRAME_PERIOD_RESET)
    sink = run.sink
    lengths = [round(frames(sink, cycles), 1) for cycles in [declared] + cleared]
    expect(declared == 31536 and lengths == [21.6] * 3,
           f"LOF {float(declared):.0f} cycles after OOF, LOF and its clearing after {lengths} frames")
    wait = round(frames(sink, sink.framer.wait_cycles), 2)
    expect(sink.framer.wait_cycles == 2628 and wait == 1.8, f"frame start wait {sink.framer.wait_cycles} cycles")
    return (f"LOF {float(declared):.0f} cycles, {frames(sink, declared):.2f} frames, frame start wait "
            f"{sink.framer.wait_cycles} cycles, {frames(sink, sink.framer.wait_cycles):.2f} frames at 0.8 ns")


def wait_run(**sink_options):
    # Two realignments once LOF has cleared: the lanes start again at the next phase 0, two
    # frames on at slot 2 mod 4 and four at 0 mod 4. Only the longer gap may time out.
    run = Run(1, ALL_SLOTS, 15196.96, **sink_options)
    run.at(12, lambda: run.packets(60, (64, 600)))
    starts = set()
    requests = []

    def realign(sink):
        starts.add(sink.framer.last_start)
        if sink.framer.lof or len(requests) == 2 or sink.slot % 4 != (2 if not requests else 0):
            return
        if sink.slot >= LEAD + (36 if not requests else 44):
            requests.append(sink.slot)
            sink.deskew.stop(sink.slot)

    counters = run.run(60, hook=realign)
    expect(len(requests) == 2, f"realignments requested at slots {requests}")
    times = sorted(start for start in starts if start is not None)
    gaps = [round(frames(run.sink, later - earlier), 2) for earlier, later in zip(times, times[1:])]
    gaps = [gap for gap in gaps if gap > 1]
    expect(gaps == [2, 4], f"gaps of {gaps} frames between frame starts, expected 2 and 4")
    events = [(round(float(time)), event) for time, event in run.sink.framer.events]
    for name, value in dict(OOF_COUNT=1, REALIGN_COUNT=2, LOF_COUNT=0).items():
        expect(counters[name] == value, f"{name} {counters[name]}, expected {value} (framer events {events})")
    oof = next(time for time, event in run.sink.framer.events if event == "OOF")
    waited = oof - max(start for start in starts if start is not None and start < oof)
    expect(not run.sink.framer.oof and run.sink.gfp.state == km.SYNC, "alignment not regained after the gaps")
    return run, counters, waited


def test_frame_start_wait(core_period_ns):
    def test():
        run, counters, waited = wait_run(core_period_ns=core_period_ns)
        sink = run.sink
        expect(waited == 2 * sink.framer.frame_period, f"OOF {float(waited):.1f} cycles after the last frame start "
               f"with FRAME_CYCLES {sink.framer.frame_period}")
        if core_period_ns == km.CORE_PERIOD_NS:
            expect(waited == 2628, f"OOF {float(waited):.1f} cycles after the last frame start, expected 2628 "
                   f"with the reset value")
        expect_periods(sink, waited, 2, "OOF")
        return (f"no OOF over a 2-frame gap, OOF {float(waited):.0f} cycles ({frames(sink, waited):.4f} frames) "
                f"into a 4-frame gap, {grade_figures(sink)}, " + summary(counters, ["OOF_COUNT", "REALIGN_COUNT"]))
    return test


def test_timers_at_lane_limits():
    # both grades and the 1.0 and 1.3 GHz probes, lanes 100 ppm slow and fast
    results = []
    for core_period_ns in (0.8888, 0.8, 1.0, 0.76923):
        for lane_ppm in (-100, 100):
            options = dict(core_period_ns=core_period_ns, lane_ppm=lane_ppm)
            lof, _, _, declared, cleared = lof_run(**options)
            for length in [declared] + cleared:
                expect_periods(lof.sink, length, 24, f"LOF event at {lane_ppm} ppm")
            gaps, _, waited = wait_run(**options)
            expect_periods(gaps.sink, waited, 2, f"OOF at {lane_ppm} ppm")
            results.append(f"{frames(lof.sink, declared):.4f}/{frames(gaps.sink, waited):.4f}")
        results[-2:] = [f"{core_period_ns} ns {results[-2]} to {results[-1]}"]
    return "LOF/OOF in frames, lanes slow to fast: " + ", ".join(results)


def test_buffer():
    low = [km.make_packet(number, 64) for number in range(257)]
    buffer = km.PacketBuffer()
    for packet in low:
        expect(buffer.store(packet), f"packet {km.packet_number(packet)} dropped with pages free")
    expect(buffer.free == 0, f"FREE_PAGES {buffer.free} after 257 packets of 64 bytes")
    expect(not buffer.store(km.make_packet(300, 64)) and buffer.counters["NO_PAGE_DROPS"] == 1, "258th packet stored")
    buffer.drain()
    expect(buffer.sent == low, "the stored packets did not leave in order")

    # a packet of the highest queue follows the three that the reader has taken
    buffer = km.PacketBuffer()
    for packet in low[:10]:
        buffer.store(packet)
    urgent = km.make_packet(400, 64, priority=7)
    buffer.store(urgent)
    buffer.drain()
    expect(buffer.sent.index(urgent) == 3, f"the queue 3 packet left as number {buffer.sent.index(urgent) + 1}")
    expect(buffer.free == km.PAGES and sum(buffer.packets) == 0, "pages or packets left after draining")
    limit = km.PacketBuffer()
    limit.page_limit[0] = 2
    stored = sum(limit.store(packet) for packet in low[:3])
    expect(stored == 3 and limit.queue_counters[0]["DROP_PACKETS"] == 0,
           "the reader's buffer did not relieve the page limit")
    return "257 packets of 64 bytes fill 256 pages, the queue 3 packet leaves fourth"


TESTS = [
    ("known values", test_known_values),
    ("80 slots, P = 80", test_80_slots_standard),
    ("10 slots, P = 80", test_10_slots_standard),
    ("resize 10 to 80 to 10 slots, P = 1", test_resize_compressed),
    ("JC errors, P = 1", test_jc_errors),
    ("GFP errors, P = 1", test_gfp_errors),
    ("OTU4 OOF in long packets, P = 1", test_otu_oof),
    ("LOF by time at 888.8 ps, P = 1", test_lof(0.8888)),
    ("LOF by time at 800 ps, P = 1", test_lof(0.8)),
    ("LOF at 800 ps with FRAME_CYCLES at its reset value, P = 1", test_lof_reset_value),
    ("frame start wait at 888.8 ps, P = 1", test_frame_start_wait(0.8888)),
    ("frame start wait at 800 ps, P = 1", test_frame_start_wait(0.8)),
    ("framer timers at both grades and the probes, lanes at their limits, P = 1", test_timers_at_lane_limits),
    ("packet buffer and reader", test_buffer),
]


# deliberate model faults, to see the self-check fail

def fault_mfas_not_inverted():
    km.lane_number = lambda marker_byte: int(marker_byte) & 3


def fault_jc_generator():
    km.jc_syndrome = lambda jc1, jc2, jc3: km.crc8([jc1, jc2], generator=0x07) ^ jc3


def fault_oof_not_cut():
    km.Sink.gap = lambda sink: None


def fault_period_at_reset():
    km.frame_period_cycles = lambda core_period_ns=km.CORE_PERIOD_NS: km.FRAME_PERIOD_RESET


def fault_period_one_long():
    framer = km.OtuFramer

    def longer(period, frame_period=km.FRAME_PERIOD_RESET):
        return framer(period, frame_period + 1)

    km.OtuFramer = longer


FAULTS = {
    "oof-not-cut": fault_oof_not_cut,
    "mfas-not-inverted": fault_mfas_not_inverted,
    "jc-generator": fault_jc_generator,
    "period-at-reset": fault_period_at_reset,
    "period-one-long": fault_period_one_long,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="break the sink on purpose; the self-check must then fail")
    parser.add_argument("--only", help="run the tests whose name contains this text")
    arguments = parser.parse_args()
    if arguments.fault:
        FAULTS[arguments.fault]()
        print(f"model fault inserted: {arguments.fault}")

    failures = 0
    for name, test in TESTS:
        if arguments.only and arguments.only not in name:
            continue
        start = time.time()
        try:
            result = test()
            print(f"PASS {name}: {result} ({time.time() - start:.1f} s)")
        except CheckFailed as error:
            failures += 1
            print(f"FAIL {name}: {error}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print("model self-check " + ("passed" if failures == 0 else f"failed, {failures} tests"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
