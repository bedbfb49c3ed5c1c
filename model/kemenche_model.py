import math
import random
import zlib
from collections import deque
from fractions import Fraction

import numpy as np

OTU_COLUMNS = 4080
OTU_BYTES = 16320
FRAME_WORDS = 510
LANE_CYCLE = 2040
SPREAD_LIMIT = 48
LOCK_LOSS_MARKERS = 5
LANE_CLOCK_MHZ = Fraction("436.8")
CORE_PERIOD_NS = 0.8888

# framer timers
SLOW_FRAME_NS = Fraction("1167.70")
FRAME_PERIOD_RESET = 1314
FRAME_PERIOD_RANGE = range(1024, 4096)
FRAME_START_WAIT_PERIODS = 2
LOF_PERIODS = 24
SLOT_COLUMNS = 3800
SLOT_AREA_BYTES = 15200
SLOTS = 80
ENTITIES_PER_FRAME = 190
FULL_PERIOD = 80
CM_MAX = 0x3FFF
ODU_COLUMNS_STANDARD = 3824
ODU_COLUMNS_COMPRESSED = 480
ODU_OVERHEAD_COLUMNS = 16
MAX_PAYLOAD_INFORMATION = 9600
PT_GFP = 0x05
MIN_PAYLOAD_INFORMATION = 8
NUM_QUEUES = 4
PAGES = 256
PAGE_BYTES = 128
WORD_BYTES = 16
MAX_PACKET_PAGES = 75
OUTPUT_BUFFER_WORDS = 5

FAS = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
CORE_HEADER_MASK = bytes([0xB6, 0xAB, 0x31, 0xE0])

LCR_IDLE = 0
LCR_ADD = 1
LCR_REMOVE = 2
LCR_NORM = 3

IDLE = 0
ADD = 1
SWITCH_UP = 2
WAIT_RAMP_UP = 3
RAMP_UP = 4
WAIT_IDLE = 5
RAMP_DOWN = 6
WAIT_REMOVE = 7
REMOVE = 8
SWITCH_DOWN = 9
STATE_NAMES = ["IDLE", "ADD", "SWITCH_UP", "WAIT_RAMP_UP", "RAMP_UP", "WAIT_IDLE",
               "RAMP_DOWN", "WAIT_REMOVE", "REMOVE", "SWITCH_DOWN"]

# row 3, column 16 (JC3) closes the overhead that the demapper decodes
OVERHEAD_DONE_BYTE = 2 * OTU_COLUMNS + 15


# core and lane time, kept exact so that timer lengths compare to the cycle

def exact(value):
    return value if isinstance(value, Fraction) else Fraction(str(value))


def lane_frame_ns(lane_ppm=0):
    return FRAME_WORDS * 1000 / (LANE_CLOCK_MHZ * (1 + exact(lane_ppm) / 1000000))


# one OTU4 frame of 510 lane words, measured in core cycles
def lane_frame_cycles(core_period_ns=CORE_PERIOD_NS, lane_ppm=0):
    return lane_frame_ns(lane_ppm) / exact(core_period_ns)


# FRAME_CYCLES for a core period: no timed period is shorter than a frame with the lanes slow
def frame_period_cycles(core_period_ns=CORE_PERIOD_NS):
    return math.ceil(SLOW_FRAME_NS / exact(core_period_ns))


# check sequences, all most significant bit first

def crc8(data, generator=0x0D):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ generator) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def _crc16_table():
    table = []
    for value in range(256):
        crc = value << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
        table.append(crc)
    return table


CRC16_TABLE = _crc16_table()


def crc16(data):
    crc = 0
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC16_TABLE[(crc >> 8) ^ byte]
    return crc


BIT_REVERSE = bytes(int(f"{value:08b}"[::-1], 2) for value in range(256))


def crc32_gfp(data):
    # The pFCS runs bit 7 first, while zlib's CRC-32 runs bit 0 first. Preset and final
    # inversion are all ones in both, so reversing the bits of the input and of the
    # result turns one into the other.
    reflected = zlib.crc32(bytes(data).translate(BIT_REVERSE))
    return int(f"{reflected:032b}"[::-1], 2)


def crc32_gfp_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 31) ^ (byte >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc ^ 0xFFFFFFFF


# justification control

def jc_bytes(cm):
    jc1 = (cm >> 6) & 0xFF
    jc2 = (cm & 0x3F) << 2
    return [jc1, jc2, crc8([jc1, jc2])]


def jc_syndrome(jc1, jc2, jc3):
    return crc8([jc1, jc2]) ^ jc3


def single_bit_syndromes():
    table = {}
    for bit in range(24):
        error = 1 << (23 - bit)
        table[jc_syndrome(error >> 16, (error >> 8) & 0xFF, error & 0xFF)] = bit
    return table


JC_SYNDROMES = single_bit_syndromes()


def decode_jc(jc1, jc2, jc3, pserver):
    syndrome = jc_syndrome(jc1, jc2, jc3)
    status = "ok"
    if syndrome:
        bit = JC_SYNDROMES.get(syndrome)
        if bit is None:
            return None, "uncorrectable"
        word = ((jc1 << 16) | (jc2 << 8) | jc3) ^ (1 << (23 - bit))
        jc1 = word >> 16
        jc2 = (word >> 8) & 0xFF
        status = "corrected"
    cm = (jc1 << 6) | (jc2 >> 2)
    if cm > pserver:
        return None, "uncorrectable"
    return cm, status


def lcr_bytes(ctrl, tpid, tsgs=0):
    rc1 = (ctrl << 6) | (tpid >> 1)
    rc2 = ((tpid & 1) << 7) | (tsgs << 6)
    return [rc1, rc2, crc8([rc1, rc2])]


def bwr_bytes(bwr_ind, fields=0):
    bw1 = (fields << 4) | (bwr_ind << 3)
    return [bw1, 0, crc8([bw1, 0])]


# scramblers

def otu_scrambler_key():
    bits = np.ones((OTU_BYTES - 6) * 8, dtype=np.uint8)
    for n in range(16, bits.size):
        bits[n] = bits[n - 1] ^ bits[n - 3] ^ bits[n - 12] ^ bits[n - 16]
    key = np.zeros(OTU_BYTES, dtype=np.uint8)
    key[6:] = np.packbits(bits)
    return key


OTU_KEY = otu_scrambler_key()


def scramble_x43(data, state):
    # Each bit row of 43 depends only on the row above, so the recurrence is a running
    # XOR down the columns, started from the last 43 bits sent.
    bits = np.unpackbits(np.frombuffer(bytes(data), dtype=np.uint8))
    rows = -(-bits.size // 43)
    padded = np.zeros(rows * 43, dtype=np.uint8)
    padded[:bits.size] = bits
    out = (np.bitwise_xor.accumulate(padded.reshape(rows, 43), axis=0) ^ state).reshape(-1)[:bits.size]
    return np.packbits(out).tobytes(), np.concatenate([state, out])[-43:]


def descramble_x43(data, state):
    bits = np.unpackbits(np.frombuffer(bytes(data), dtype=np.uint8))
    history = np.concatenate([state, bits])
    return np.packbits(bits ^ history[:bits.size]).tobytes(), history[-43:]


# packets

def make_packet(number, length, priority=None):
    header = bytes(range(0x02, 0x08)) + bytes(range(0x40, 0x46))
    if priority is not None:
        header += bytes([0x81, 0x00, (priority << 5) | ((number >> 8) & 0x0F), number & 0xFF])
    header += b"\x08\x00" + (number & 0xFFFFFFFF).to_bytes(4, "big")
    filler = random.Random(number).randbytes(max(0, length - 4 - len(header)))
    frame = header + filler
    return frame + zlib.crc32(frame).to_bytes(4, "little")


def packet_number(packet):
    offset = 18 if packet[12:14] == b"\x81\x00" else 14
    return int.from_bytes(packet[offset:offset + 4], "big")


def packet_queue(packet, num_queues):
    priority = packet[14] >> 5 if len(packet) > 14 and packet[12:14] == b"\x81\x00" else 0
    return priority * num_queues // 8


class GfpFrame:
    def __init__(self, payload=b"", pti=0, upi=0x01, pfi=False, exi=0, control_length=0,
                 bad_chec=False, bad_thec=False, bad_pfcs=False):
        self.payload = bytes(payload)
        self.pti = pti
        self.upi = upi
        self.pfi = pfi
        self.exi = exi
        self.control_length = control_length
        self.bad_chec = bad_chec
        self.bad_thec = bad_thec
        self.bad_pfcs = bad_pfcs
        self.sent_frame = None

    def is_packet(self):
        return (self.control_length == 0 and self.pti == 0 and self.exi == 0 and self.upi == 0x01
                and len(self.payload) <= MAX_PAYLOAD_INFORMATION)

    def must_arrive(self):
        return self.is_packet() and not (self.bad_chec or self.bad_thec or self.bad_pfcs)


def management_frame(length):
    return GfpFrame(bytes((7 * i + 3) & 0xFF for i in range(length)), pti=4)


# source: GFP-F

def core_header(pli, corrupt=False):
    hec = crc16(pli.to_bytes(2, "big")) ^ (0x0100 if corrupt else 0)
    plain = pli.to_bytes(2, "big") + hec.to_bytes(2, "big")
    return bytes(a ^ b for a, b in zip(plain, CORE_HEADER_MASK))


IDLE_HEADER = core_header(0)


def payload_area(frame):
    if frame.control_length:
        return bytes(frame.control_length)
    type_high = (frame.pti << 5) | (int(frame.pfi) << 4) | frame.exi
    thec = crc16([type_high, frame.upi]) ^ (0x0004 if frame.bad_thec else 0)
    area = bytes([type_high, frame.upi]) + thec.to_bytes(2, "big") + frame.payload
    if frame.pfi:
        fcs = crc32_gfp(frame.payload) ^ (0x8000 if frame.bad_pfcs else 0)
        area += fcs.to_bytes(4, "big")
    return area


class GfpSource:
    def __init__(self):
        self.frames = deque()
        self.sent = []
        self.buffer = bytearray()
        self.state = np.zeros(43, dtype=np.uint8)
        self.clock = 0
        self.idle_frames = 0

    def take(self, count):
        while len(self.buffer) < count:
            if not self.frames:
                idle = -(-(count - len(self.buffer)) // 4)
                self.buffer += IDLE_HEADER * idle
                self.idle_frames += idle
                break
            frame = self.frames.popleft()
            area = payload_area(frame)
            scrambled, self.state = scramble_x43(area, self.state)
            self.buffer += core_header(len(area), frame.bad_chec) + scrambled
            frame.sent_frame = self.clock
            self.sent.append(frame)
        out = bytes(self.buffer[:count])
        del self.buffer[:count]
        return out


# source: ODUflex

class OduSource:
    def __init__(self, gfp, columns):
        self.gfp = gfp
        self.columns = columns
        self.buffer = bytearray()
        self.mfas = 0
        self.bwr_ind = 0
        self.bwr_fields = 0
        self.payload_type = PT_GFP
        self.fas_error_frames = 0
        self.bwr_error_frames = 0
        self.frames = 0

    def build_frame(self):
        columns = self.columns
        frame = np.zeros((4, columns), dtype=np.uint8)
        frame[0, :6] = list(FAS)
        if self.fas_error_frames:
            frame[0, 0] = 0xF7
            self.fas_error_frames -= 1
        frame[0, 6] = self.mfas
        bwr = bwr_bytes(self.bwr_ind, self.bwr_fields)
        if self.bwr_error_frames:
            bwr[2] ^= 0x01
            self.bwr_error_frames -= 1
        frame[:3, 14] = bwr
        # the payload type goes into every frame, so either reading of the PSI finds it
        frame[3, 14] = self.payload_type
        payload = self.gfp.take(4 * (columns - ODU_OVERHEAD_COLUMNS))
        frame[:, ODU_OVERHEAD_COLUMNS:] = np.frombuffer(payload, dtype=np.uint8).reshape(4, -1)
        self.buffer += frame.tobytes()
        self.mfas = (self.mfas + 1) & 0xFF
        self.frames += 1

    def take(self, count):
        while len(self.buffer) < count:
            self.build_frame()
        out = bytes(self.buffer[:count])
        del self.buffer[:count]
        return out


# source: GMP into OTU4 and the lanes

def slot_positions():
    k = np.arange(SLOT_AREA_BYTES)
    return OTU_COLUMNS * (k // SLOT_COLUMNS) + 16 + k % SLOT_COLUMNS


SLOT_POSITIONS = slot_positions()


def mask_slots(mask):
    return [i for i in range(SLOTS) if (mask >> i) & 1]


def slot_mask(first, last):
    return sum(1 << (slot - 1) for slot in range(first, last + 1))


def highest_slot(mask):
    return mask.bit_length()


def data_entities(frame_in_period, cm, period):
    entity = frame_in_period * ENTITIES_PER_FRAME + np.arange(1, ENTITIES_PER_FRAME + 1, dtype=np.int64)
    return (entity * cm) % (ENTITIES_PER_FRAME * period) < cm


def data_byte_indices(frame_in_period, cm, period, mask):
    offsets = np.array(mask_slots(mask), dtype=np.int64)
    entities = np.nonzero(data_entities(frame_in_period, cm, period))[0]
    return (80 * entities[:, None] + offsets[None, :]).reshape(-1)


def frame_to_lanes(frame, mfas):
    words = frame.reshape(FRAME_WORDS, 4, 8)
    return [words[:, (lane - mfas) % 4, :] for lane in range(4)]


class OtuSource:
    def __init__(self, period, mask, rate, first_mfas=0, first_omfi=0, seed=1):
        self.gfp = GfpSource()
        self.odu = OduSource(self.gfp, ODU_COLUMNS_COMPRESSED if period < FULL_PERIOD else ODU_COLUMNS_STANDARD)
        self.period = period
        self.mask = mask
        self.mask_next = mask
        self.rate = rate
        self.fraction = 0.0
        self.mfas = first_mfas
        self.frame_in_period = first_omfi % period
        self.cm_next = self.cm_for_rate()
        self.cm = self.cm_next
        self.lcr_ctrl = LCR_IDLE
        self.tpid = 0x15
        self.tsgs = 0
        self.jc_flip = 0
        self.lcr_flip = 0
        self.fas_error_frames = 0
        self.resize_step = None
        self.resize_periods = 0
        self.frame_count = 0
        self.periods = 0
        self.rng = np.random.default_rng(seed)
        self.trace = {}
        self.prepare_overhead()

    def cm_for_rate(self):
        slots = bin(self.mask_next).count("1")
        if slots == 0:
            return 0
        entities = self.rate * self.period / slots + self.fraction
        value = int(entities)
        if value > ENTITIES_PER_FRAME * self.period:
            value = ENTITIES_PER_FRAME * self.period
            entities = value
        self.fraction = entities - value
        return value

    def prepare_overhead(self):
        jc = jc_bytes(self.cm_next)
        for row in range(3):
            jc[row] ^= (self.jc_flip >> (16 - 8 * row)) & 0xFF
        self.jc_flip = 0
        self.jc = jc
        self.rc = lcr_bytes(self.lcr_ctrl, self.tpid, self.tsgs)
        self.rc[2] ^= self.lcr_flip
        self.lcr_flip = 0

    def start_resize(self, to_mask):
        self.resize_from = (self.mask_next, self.rate)
        self.resize_to = (to_mask, self.rate * bin(to_mask).count("1") / bin(self.mask_next).count("1"))
        self.resize_step = 0

    def resize_schedule(self):
        step = self.resize_step
        self.resize_step += 1
        self.resize_periods += 1
        (low_mask, low_rate), (high_mask, high_rate) = self.resize_from, self.resize_to
        if step == 0:
            self.lcr_ctrl = LCR_ADD
        elif step == 1:
            self.lcr_ctrl = LCR_NORM
            self.mask_next = high_mask
        elif step == 2:
            self.odu.bwr_ind = 1
        elif 3 <= step <= 8:
            self.rate = low_rate + (high_rate - low_rate) * (step - 2) / 6
        elif step == 9:
            self.odu.bwr_ind = 0
        elif step == 10:
            self.lcr_ctrl = LCR_IDLE
        elif step == 11:
            self.odu.bwr_ind = 1
        elif 12 <= step <= 17:
            self.rate = high_rate + (low_rate - high_rate) * (step - 11) / 6
        elif step == 18:
            self.odu.bwr_ind = 0
        elif step == 20:
            self.lcr_ctrl = LCR_REMOVE
        elif step == 21:
            self.lcr_ctrl = LCR_NORM
            self.mask_next = low_mask
        elif step == 22:
            self.lcr_ctrl = LCR_IDLE
            self.resize_step = None

    def start_period(self):
        self.mask = self.mask_next
        self.cm = self.cm_next
        self.periods += 1
        if self.resize_step is not None:
            self.resize_schedule()
        self.cm_next = self.cm_for_rate()
        self.prepare_overhead()

    def build_frame(self):
        if self.frame_in_period == 0:
            self.start_period()
        self.gfp.clock = self.frame_count
        frame = np.zeros(OTU_BYTES, dtype=np.uint8)
        frame[:6] = list(FAS)
        if self.fas_error_frames:
            frame[1] = 0xF7
            self.fas_error_frames -= 1
        frame[6] = self.mfas & 0xFF

        # tributary slot overhead
        if self.period < FULL_PERIOD or self.frame_in_period == highest_slot(self.mask) - 1:
            for row in range(3):
                frame[OTU_COLUMNS * row + 14] = self.rc[row]
                frame[OTU_COLUMNS * row + 15] = self.jc[row]
        frame[OTU_COLUMNS * 3 + 15] = self.frame_in_period

        # slot area, stuff and idle slots carry noise
        slot_area = self.rng.integers(0, 256, SLOT_AREA_BYTES, dtype=np.uint8)
        indices = data_byte_indices(self.frame_in_period, self.cm, self.period, self.mask)
        slot_area[indices] = np.frombuffer(self.odu.take(indices.size), dtype=np.uint8)
        frame[SLOT_POSITIONS] = slot_area
        for row in range(4):
            start = OTU_COLUMNS * row + 3824
            frame[start:start + 256] = self.rng.integers(0, 256, 256, dtype=np.uint8)

        frame ^= OTU_KEY
        self.trace[self.frame_count] = (self.mfas & 0xFF, self.mask, self.cm)
        lanes = frame_to_lanes(frame, self.mfas)
        self.frame_count += 1
        self.mfas += 1
        self.frame_in_period = (self.frame_in_period + 1) % self.period
        return lanes

    def lanes(self, frames):
        parts = [self.build_frame() for _ in range(frames)]
        return [np.concatenate([part[lane] for part in parts]) for lane in range(4)]


def delay_lanes(lanes, skews):
    return [np.concatenate([np.zeros((skew, 8), dtype=np.uint8), lane])[:len(lane)]
            for lane, skew in zip(lanes, skews)]


def lane_word_values(lane):
    return np.ascontiguousarray(lane).view(">u8").reshape(-1)


# sink: lanes

def lane_number(marker_byte):
    return (~int(marker_byte)) & 3


def is_marker(lane, position, index):
    return (0 <= position < len(lane) and bytes(lane[position, :6]) == FAS
            and lane_number(lane[position, 6]) == index)


def lock_lane(lane, index, begin=0):
    markers = np.nonzero(np.all(lane[begin:, :6] == np.frombuffer(FAS, dtype=np.uint8), axis=1))[0] + begin
    marker_set = set(markers.tolist())
    order_alarm = False
    for position in markers:
        if lane_number(lane[position, 6]) != index:
            order_alarm = True
            continue
        expected = int(position) + LANE_CYCLE
        if expected in marker_set and lane_number(lane[expected, 6]) == index:
            return expected, order_alarm
    return None, order_alarm


class Deskew:
    # The lane data never slips, so the phase of every lane is fixed by its markers and only
    # the lock of each lane and the points where the deskew reads change. Slot s holds frame
    # word 0 of every lane at base + 510 s.
    def __init__(self, lanes):
        self.lanes = lanes
        self.length = min(len(lane) for lane in lanes)
        self.order_alarm = [False] * 4
        self.lock_lost = [False] * 4
        self.locked_at = [None] * 4
        self.misses = [0] * 4
        self.base = None
        self.reading = False
        self.stopped_at = None
        self.realignments = 0
        self.spread = None

    def lock(self):
        for index, lane in enumerate(self.lanes):
            self.locked_at[index], self.order_alarm[index] = lock_lane(lane, index)
        if None in self.locked_at:
            return False

        # phase 0 is 510 L words before each marker of lane L
        phase = [position - FRAME_WORDS * index for index, position in enumerate(self.locked_at)]
        reference = max(phase)
        self.base = [value + LANE_CYCLE * round((reference - value) / LANE_CYCLE) for value in phase]
        self.spread = max(self.base) - min(self.base)
        return self.spread <= SPREAD_LIMIT

    def slots(self):
        first = -(-max(-value for value in self.base) // FRAME_WORDS)
        last = (self.length - max(self.base)) // FRAME_WORDS
        return range(first, last)

    def position(self, slot):
        return min(self.base) + FRAME_WORDS * slot

    def stop(self, slot):
        if self.reading:
            self.reading = False
            self.stopped_at = slot
            self.realignments += 1

    def can_start(self, slot):
        # each lane starts at a phase 0 after the one at or before its lock, and the deskew
        # reads once all four write
        if slot % 4 or (self.stopped_at is not None and slot <= self.stopped_at):
            return False
        return all(locked is not None and base + FRAME_WORDS * slot > locked
                   for base, locked in zip(self.base, self.locked_at))

    def check_markers(self, slot):
        index = slot % 4
        position = self.base[index] + FRAME_WORDS * slot
        locked = self.locked_at[index]
        if locked is None or position <= locked:
            return
        if is_marker(self.lanes[index], position, index):
            self.misses[index] = 0
            return
        self.misses[index] += 1
        if self.misses[index] >= LOCK_LOSS_MARKERS:
            self.misses[index] = 0
            self.lock_lost[index] = True
            self.locked_at[index], alarm = lock_lane(self.lanes[index], index, position + 1)
            self.order_alarm[index] |= alarm
            self.stop(slot)

    def read(self, slot):
        self.check_markers(slot)
        if not self.reading and self.can_start(slot):
            self.reading = True
        if not self.reading:
            return None
        words = np.zeros((FRAME_WORDS, 4, 8), dtype=np.uint8)
        for j in range(4):
            lane = (j + slot) % 4
            first = self.base[lane] + FRAME_WORDS * slot
            words[:, j, :] = self.lanes[lane][first:first + FRAME_WORDS]
        return words.reshape(-1)


# sink: OTU4 framer

def omfi_increment(value, period):
    return 0 if value + 1 >= period else value + 1


# a received value of P or more has no successor
def omfi_successor(value, period):
    if value >= period:
        return None
    return 0 if value + 1 == period else value + 1


class OtuFramer:
    def __init__(self, period, frame_period=FRAME_PERIOD_RESET):
        self.period = period
        self.frame_period = frame_period
        self.wait_cycles = FRAME_START_WAIT_PERIODS * frame_period
        self.lof_cycles = LOF_PERIODS * frame_period
        self.oof = True
        self.lof = True
        self.oom = False
        self.fas_run = 0
        self.oom_run = 0
        self.last_start = None
        self.changed = 0
        self.expected_omfi = 0
        self.follow_omfi = None
        self.position = True
        self.last_mfas = 0
        self.oof_count = 0
        self.lof_count = 0
        self.oom_count = 0
        self.events = []

    def set_oof(self, value, time):
        if value != self.oof:
            self.oof = value
            self.changed = time
            self.events.append((time, "OOF" if value else "in frame"))
            if value:
                self.oof_count += 1
                self.position = False

    # After a loss of alignment no frame is in frame until the expected OMFI has taken a received value.
    def lose_alignment(self):
        self.position = False

    # timers that run whether frames arrive or not
    def advance(self, time):
        if not self.oof and self.last_start is not None and time - self.last_start > self.wait_cycles:
            self.set_oof(True, self.last_start + self.wait_cycles)
            self.fas_run = 0
        if self.oof != self.lof and time >= self.changed + self.lof_cycles:
            self.lof = self.oof
            self.events.append((self.changed + self.lof_cycles, "LOF" if self.lof else "LOF cleared"))
            if self.lof:
                self.lof_count += 1

    def frame(self, data, time):
        self.advance(time)
        self.last_start = time
        realign = False
        fas_error = bytes(data[:6]) != FAS
        if self.oof and not fas_error:
            self.fas_run += 1
            if self.fas_run == 2:
                self.fas_run = 0
                self.set_oof(False, time)
        elif not self.oof and fas_error:
            self.fas_run += 1
            if self.fas_run == 5:
                self.fas_run = 0
                self.set_oof(True, time)
                realign = True
        else:
            self.fas_run = 0

        # The expected OMFI runs on by itself and follows the received one after two in sequence.
        plain = data ^ OTU_KEY
        omfi = self.expected_omfi
        in_frame = not self.oof and self.position
        self.expected_omfi = omfi_increment(omfi, self.period)
        received = int(plain[OTU_COLUMNS * 3 + 15])
        omfi_in_sequence = self.follow_omfi is not None and received == self.follow_omfi
        self.follow_omfi = omfi_successor(received, self.period)
        if omfi_in_sequence and self.follow_omfi is not None:
            self.expected_omfi = self.follow_omfi
            if not self.oof:
                self.position = True
        mfas = int(plain[6])
        errored = mfas != (self.last_mfas + 1) & 0xFF or not omfi_in_sequence
        self.last_mfas = mfas

        if in_frame:
            if self.oom == errored:
                self.oom_run = 0
            elif self.oom and self.oom_run == 1:
                self.oom = False
                self.oom_run = 0
            elif not self.oom and self.oom_run == 4:
                self.oom = True
                self.oom_run = 0
                self.oom_count += 1
            else:
                self.oom_run += 1
        return (plain if in_frame else None), omfi, realign


# sink: resize controller

class ResizeController:
    def __init__(self, tpid=0x15, cm_step_max=32):
        self.state = IDLE
        self.tpid = tpid
        self.ts_mask_new = 0
        self.cm_step_max = cm_step_max
        self.pending_mask = None
        self.history = []
        self.predicted = 0
        self.counters = dict(RESIZE_ALARM=0, LCR_CRC_ERRORS=0, BWR_CRC_ERRORS=0, RESIZE_COUNT=0, CM_ALARM=0)
        self.states_seen = {IDLE}
        self.unexpected = []

    def repeated_lcr(self):
        if self.state in (IDLE, RAMP_DOWN, WAIT_REMOVE):
            return LCR_IDLE
        if self.state == ADD:
            return LCR_ADD
        if self.state == REMOVE:
            return LCR_REMOVE
        return LCR_NORM

    def set_state(self, state):
        self.state = state
        self.states_seen.add(state)

    def alarm(self, message):
        self.counters["RESIZE_ALARM"] += 1
        self.unexpected.append((STATE_NAMES[self.state], message))
        self.set_state(IDLE)

    def lcr(self, ctrl):
        if ctrl == self.repeated_lcr():
            return False
        if self.state == IDLE and ctrl == LCR_ADD:
            self.set_state(ADD)
        elif self.state == WAIT_IDLE and ctrl == LCR_IDLE:
            self.set_state(IDLE)
        elif self.state == WAIT_REMOVE and ctrl == LCR_REMOVE:
            self.set_state(REMOVE)
        elif self.state in (ADD, REMOVE) and ctrl == LCR_NORM:
            self.pending_mask = self.ts_mask_new
            self.set_state(SWITCH_UP if self.state == ADD else SWITCH_DOWN)
            return True
        else:
            self.alarm(f"LCR {ctrl}")
        return False

    def bwr(self, bw1, bw2, bw3):
        if crc8([bw1, bw2]) != bw3:
            self.counters["BWR_CRC_ERRORS"] += 1
            return
        indication = (bw1 >> 3) & 1
        if indication == (self.state in (RAMP_UP, RAMP_DOWN)):
            return
        if self.state == IDLE and indication:
            self.set_state(RAMP_DOWN)
        elif self.state == WAIT_RAMP_UP and indication:
            self.set_state(RAMP_UP)
        elif self.state == RAMP_UP and not indication:
            self.set_state(WAIT_IDLE)
        elif self.state == RAMP_DOWN and not indication:
            self.set_state(WAIT_REMOVE)
        else:
            self.alarm(f"BWR_IND {indication}")

    def overhead(self, rc, cm):
        switching = False
        if crc8(rc[:2]) != rc[2]:
            self.counters["LCR_CRC_ERRORS"] += 1
        elif ((rc[0] & 0x3F) << 1) | (rc[1] >> 7) == self.tpid:
            switching = self.lcr(rc[0] >> 6)
        self.sample(cm, switching)

    # A switch restarts the loop, and the Cm that comes with the NORM is its first sample.
    def sample(self, cm, restart):
        if restart:
            self.history = [cm]
        else:
            if len(self.history) == 2 and abs(cm - self.predicted) > self.cm_step_max:
                self.counters["CM_ALARM"] += 1
            self.history = (self.history + [cm])[-2:]
        if len(self.history) == 2:
            self.predicted = min(max(2 * self.history[1] - self.history[0], 0), CM_MAX)
        else:
            self.predicted = self.history[-1]

    def boundary(self):
        mask = self.pending_mask
        if mask is not None:
            self.pending_mask = None
            self.counters["RESIZE_COUNT"] += 1
            if self.state == SWITCH_UP:
                self.set_state(WAIT_RAMP_UP)
            elif self.state == SWITCH_DOWN:
                self.set_state(WAIT_IDLE)
        return mask


# sink: GMP demapper

class GmpDemapper:
    def __init__(self, period, mask, resize):
        self.period = period
        self.mask = mask
        self.resize = resize
        self.cm = 0
        self.cm_next = None
        self.counters = dict(JC_CORRECTED=0, JC_UNCORRECTABLE=0, PERIOD_COUNT=0)

    def frame(self, plain, omfi):
        if omfi == 0:
            self.counters["PERIOD_COUNT"] += 1
            if self.cm_next is not None:
                self.cm = self.cm_next
                self.cm_next = None
            mask = self.resize.boundary()
            if mask is not None:
                self.mask = mask
        used = (self.mask, self.cm)

        slot_area = plain[SLOT_POSITIONS]
        indices = data_byte_indices(omfi, self.cm, self.period, self.mask)
        split = int(np.searchsorted(SLOT_POSITIONS[indices], OVERHEAD_DONE_BYTE))
        data = slot_area[indices].tobytes()

        overhead = None
        jc_frame = self.period - 1 if self.period < FULL_PERIOD else highest_slot(self.mask) - 1
        if omfi == jc_frame:
            rows = [OTU_COLUMNS * row for row in range(3)]
            overhead = ([int(plain[base + 14]) for base in rows], [int(plain[base + 15]) for base in rows])
        return data[:split], overhead, data[split:], used

    def decode(self, overhead):
        rc, jc = overhead
        cm, status = decode_jc(*jc, ENTITIES_PER_FRAME * self.period)
        if status == "corrected":
            self.counters["JC_CORRECTED"] += 1
        elif status == "uncorrectable":
            self.counters["JC_UNCORRECTABLE"] += 1
            cm = self.resize.predicted
        self.cm_next = cm
        self.resize.overhead(rc, cm)


# sink: ODUflex deframer

class OduDeframer:
    def __init__(self, columns, gfp, resize, pt_every_frame=False):
        self.columns = columns
        self.frame_length = 4 * columns
        self.gfp = gfp
        self.resize = resize
        self.pt_every_frame = pt_every_frame
        self.pending = bytearray()
        self.in_frame = False
        self.position = 0
        self.overhead = bytearray()
        self.errored = 0
        self.mfas = 0
        self.bwr = [0, 0, 0]
        self.payload_type = 0
        self.pt_mismatch = False
        self.pt_seen = set()
        self.counters = dict(ODU_OOF_COUNT=0)
        self.frames = 0

    def lose(self):
        self.pending.clear()
        self.overhead.clear()
        if self.in_frame:
            self.in_frame = False
            self.counters["ODU_OOF_COUNT"] += 1
        self.gfp.lose()

    def push(self, data):
        self.pending += data
        while self.pending:
            if not self.in_frame:
                if not self.hunt():
                    return
            else:
                self.step()

    def hunt(self):
        start = 0
        while True:
            found = self.pending.find(FAS, start)
            if found < 0:
                del self.pending[:max(0, len(self.pending) - 5)]
                return False
            second = found + self.frame_length
            if second + 6 > len(self.pending):
                del self.pending[:found]
                return False
            if self.pending[second:second + 6] == FAS:
                del self.pending[:second]
                self.in_frame = True
                self.position = 0
                self.errored = 0
                self.overhead.clear()
                return True
            start = found + 1

    def step(self):
        row, column = divmod(self.position, self.columns)
        if column < ODU_OVERHEAD_COLUMNS:
            count = min(ODU_OVERHEAD_COLUMNS - column, len(self.pending))
            self.overhead += self.pending[:count]
            del self.pending[:count]
            self.position += count
            if len(self.overhead) == ODU_OVERHEAD_COLUMNS:
                overhead = bytes(self.overhead)
                self.overhead.clear()
                self.row_overhead(row, overhead)
        else:
            count = min(self.columns - column, len(self.pending))
            data = bytes(self.pending[:count])
            del self.pending[:count]
            self.position = (self.position + count) % self.frame_length
            self.gfp.push(data)

    def row_overhead(self, row, overhead):
        if row == 0:
            self.frames += 1
            if overhead[:6] != FAS:
                self.errored += 1
                if self.errored >= 5:
                    self.in_frame = False
                    self.counters["ODU_OOF_COUNT"] += 1
                    self.gfp.lose()
                    return
            else:
                self.errored = 0
            self.mfas = overhead[6]
        if row < 3:
            self.bwr[row] = overhead[14]
        if row == 2:
            self.resize.bwr(*self.bwr)
        if row == 3 and (self.pt_every_frame or self.mfas == 0):
            self.payload_type = overhead[14]
            self.pt_mismatch = overhead[14] != PT_GFP
            self.pt_seen.add(overhead[14])


# sink: GFP-F delineator

HUNT = 0
PRESYNC = 1
SYNC = 2


def header_pli(buffer, position):
    header = bytes(a ^ b for a, b in zip(buffer[position:position + 4], CORE_HEADER_MASK))
    pli = (header[0] << 8) | header[1]
    if crc16(header[:2]) != ((header[2] << 8) | header[3]):
        return None
    return pli


class GfpDelineator:
    def __init__(self, num_queues=NUM_QUEUES):
        self.num_queues = num_queues
        self.state = HUNT
        self.buffer = bytearray()
        self.offset = 0
        self.scan = 0
        self.head = 0
        self.found = 0
        self.frame_length = None
        self.history = np.zeros(43, dtype=np.uint8)
        self.packets = []
        self.packet_end = None
        self.counters = dict(GFP_CHEC_ERRORS=0, GFP_THEC_ERRORS=0, GFP_PFCS_ERRORS=0, GFP_TYPE_DROPS=0,
                             GFP_MGMT_FRAMES=0, GFP_SYNC_LOSS=0, GFP_PACKETS=0, ERROR_DROPS=0)

    # pay_in_frame falls
    def lose(self):
        received = self.offset + len(self.buffer)
        if self.state == SYNC:
            self.counters["GFP_SYNC_LOSS"] += 1
            if self.packet_end is not None and received - self.packet_end < 3:
                # a packet that ended in the last three bytes is still cut in the pipeline
                self.packets.pop()
                self.counters["GFP_PACKETS"] -= 1
                self.counters["ERROR_DROPS"] += 1
            elif self.frame_length is not None:
                start = self.head + 4
                area, self.history = descramble_x43(self.buffer[start:start + self.frame_length], self.history)
                if self.packet_started(area):
                    self.counters["ERROR_DROPS"] += 1
        elif self.state == PRESYNC and self.frame_length is not None:
            start = self.head + 4
            _, self.history = descramble_x43(self.buffer[start:start + self.frame_length], self.history)
        self.state = HUNT
        self.offset = received
        self.buffer.clear()
        self.scan = 0
        self.head = 0
        self.found = 0
        self.frame_length = None
        self.packet_end = None

    def packet_started(self, area):
        if len(area) <= 4 or crc16(area[:2]) != int.from_bytes(area[2:4], "big"):
            return False
        pfi = (area[0] >> 4) & 1
        size = self.frame_length - 4 - 4 * pfi
        return (area[0] & 0xEF) == 0 and area[1] == 0x01 and MIN_PAYLOAD_INFORMATION <= size <= MAX_PAYLOAD_INFORMATION

    def push(self, data):
        self.buffer += data
        while self.advance():
            pass
        consumed = self.scan if self.state == HUNT else self.head
        del self.buffer[:consumed]
        self.offset += consumed
        self.scan -= consumed
        self.found -= consumed
        self.head -= consumed

    def advance(self):
        if self.state == HUNT:
            for position in range(self.scan, len(self.buffer) - 3):
                pli = header_pli(self.buffer, position)
                if pli is not None:
                    self.state = PRESYNC
                    self.found = position
                    self.head = position
                    self.frame_length = None
                    return True
            self.scan = max(self.scan, len(self.buffer) - 3)
            return False

        if self.frame_length is None:
            if len(self.buffer) < self.head + 4:
                return False
            pli = header_pli(self.buffer, self.head)
            if pli is None:
                # the hunt resumes after the errored header, in PRESYNC as in SYNC
                self.counters["GFP_CHEC_ERRORS"] += 1
                if self.state == SYNC:
                    self.counters["GFP_SYNC_LOSS"] += 1
                self.scan = self.head + 1
                self.state = HUNT
                return True
            if self.head != self.found and self.state == PRESYNC:
                self.state = SYNC
            self.frame_length = pli
        end = self.head + 4 + self.frame_length
        if len(self.buffer) < end:
            return False
        if self.frame_length:
            area, self.history = descramble_x43(self.buffer[self.head + 4:end], self.history)
            if self.state == SYNC and self.frame(area):
                self.packet_end = self.offset + end
        self.head = end
        self.frame_length = None
        return True

    def frame(self, area):
        counters = self.counters
        if len(area) < 4:
            counters["GFP_TYPE_DROPS"] += 1
            return False
        if crc16(area[:2]) != int.from_bytes(area[2:4], "big"):
            counters["GFP_THEC_ERRORS"] += 1
            return False
        pti = area[0] >> 5
        pfi = (area[0] >> 4) & 1
        exi = area[0] & 0x0F
        upi = area[1]
        information = area[4:]
        if pti == 4:
            counters["GFP_MGMT_FRAMES"] += 1
            return False
        if pti != 0 or exi != 0 or upi != 0x01:
            counters["GFP_TYPE_DROPS"] += 1
            return False
        size = len(information) - 4 * pfi
        if size < MIN_PAYLOAD_INFORMATION or size > MAX_PAYLOAD_INFORMATION:
            counters["GFP_TYPE_DROPS"] += 1
            return False
        if pfi:
            information, fcs = information[:-4], information[-4:]
            if crc32_gfp(information) != int.from_bytes(fcs, "big"):
                counters["GFP_PFCS_ERRORS"] += 1
                return False
        counters["GFP_PACKETS"] += 1
        self.packets.append((packet_queue(information, self.num_queues), information))
        return True


# queue buffer and reader, word by word and without cycles

class PacketBuffer:
    def __init__(self, num_queues=NUM_QUEUES):
        self.num_queues = num_queues
        self.free = PAGES
        self.page_limit = [PAGES] * num_queues
        self.pages = [0] * num_queues
        self.packets = [0] * num_queues
        self.queues = [deque() for _ in range(num_queues)]
        self.prefetched = None
        self.reading = None
        self.words_read = 0
        self.output = deque()
        self.sent = []
        self.counters = dict(ERROR_DROPS=0, NO_PAGE_DROPS=0)
        self.queue_counters = [dict(RX_PACKETS=0, DROP_PACKETS=0, TX_PACKETS=0) for _ in range(num_queues)]

    # pages are taken as the words arrive, so the first reason met decides the counter
    def store(self, packet, error=False):
        queue = packet_queue(packet, self.num_queues)
        needed = -(-len(packet) // PAGE_BYTES)
        for page in range(1, needed + 1):
            if page > MAX_PACKET_PAGES or page > self.free:
                self.counters["NO_PAGE_DROPS"] += 1
                return False
            if self.pages[queue] + page > self.page_limit[queue]:
                self.queue_counters[queue]["DROP_PACKETS"] += 1
                return False
        if error:
            self.counters["ERROR_DROPS"] += 1
            return False
        self.free -= needed
        self.pages[queue] += needed
        self.packets[queue] += 1
        self.queue_counters[queue]["RX_PACKETS"] += 1
        self.queues[queue].append(packet)
        self.serve()
        return True

    # The reader commits to a packet when it takes its descriptor, and does so whenever the
    # prefetch register is free, also while pkt_ready is 0.
    def serve(self):
        while True:
            if self.prefetched is None:
                for queue in reversed(range(self.num_queues)):
                    if self.queues[queue]:
                        self.prefetched = (queue, self.queues[queue].popleft())
                        break
            if self.reading is None:
                if self.prefetched is None:
                    return
                self.reading, self.prefetched = self.prefetched, None
                self.words_read = 0
                continue
            if len(self.output) >= OUTPUT_BUFFER_WORDS:
                return
            queue, packet = self.reading
            words = -(-len(packet) // WORD_BYTES)
            self.words_read += 1
            last = self.words_read == words
            if last or self.words_read % (PAGE_BYTES // WORD_BYTES) == 0:
                self.free += 1
                self.pages[queue] -= 1
            self.output.append((queue, packet, last))
            if last:
                self.reading = None

    def transfer(self, words=1):
        for _ in range(words):
            if not self.output:
                break
            queue, packet, last = self.output.popleft()
            if last:
                self.packets[queue] -= 1
                self.queue_counters[queue]["TX_PACKETS"] += 1
                self.sent.append(packet)
            self.serve()

    def drain(self):
        while self.output:
            self.transfer()


# sink: the whole path from lanes to packets

class Sink:
    # Time counts core cycles of core_period_ns. frame_period is the value that FRAME_CYCLES
    # holds, by default the one for that period.
    def __init__(self, period, mask, num_queues=NUM_QUEUES, tpid=0x15, cm_step_max=32, pt_every_frame=False,
                 core_period_ns=CORE_PERIOD_NS, frame_period=None, lane_ppm=0):
        if frame_period is None:
            frame_period = frame_period_cycles(core_period_ns)
        if frame_period not in FRAME_PERIOD_RANGE:
            raise ValueError(f"FRAME_CYCLES {frame_period} is outside {FRAME_PERIOD_RANGE.start} to "
                             f"{FRAME_PERIOD_RANGE.stop - 1}")
        self.core_period_ns = exact(core_period_ns)
        self.lane_frame = lane_frame_cycles(core_period_ns, lane_ppm)
        self.framer = OtuFramer(period, frame_period)
        self.resize = ResizeController(tpid, cm_step_max)
        self.resize.ts_mask_new = mask
        self.gmp = GmpDemapper(period, mask, self.resize)
        self.gfp = GfpDelineator(num_queues)
        columns = ODU_COLUMNS_COMPRESSED if period < FULL_PERIOD else ODU_COLUMNS_STANDARD
        self.odu = OduDeframer(columns, self.gfp, self.resize, pt_every_frame)
        self.deskew = None
        self.trace = []
        self.position = None
        self.lane_starts = None

    # The deframer leaves SYNC when the deskew drops alignment or the framer is out of frame.
    def gap(self):
        self.odu.lose()

    def frame(self, words, time):
        plain, omfi, realign = self.framer.frame(words, time)
        if realign:
            self.deskew.stop(self.slot)
        if plain is None:
            self.gap()
            return
        before, overhead, after, used = self.gmp.frame(plain, omfi)
        self.odu.push(before)
        if overhead is not None:
            self.gmp.decode(overhead)
        self.odu.push(after)
        self.trace.append((int(plain[6]), used[0], used[1], self.resize.state))

    def run(self, lanes, hook=None):
        self.deskew = Deskew(lanes)
        self.lane_starts = self.deskew.locked_at
        if not self.deskew.lock():
            return False
        self.lane_starts = self.deskew.base
        for self.slot in self.deskew.slots():
            # position counts source frames, time core cycles
            self.position = self.deskew.position(self.slot) // FRAME_WORDS
            time = (max(self.deskew.base) + FRAME_WORDS * self.slot) * self.lane_frame / FRAME_WORDS
            words = self.deskew.read(self.slot)
            if words is None:
                self.framer.advance(time)
                if self.framer.last_start is not None:
                    self.framer.lose_alignment()
                self.gap()
            else:
                self.frame(words, time)
            if hook:
                hook(self)
        return True

    def counters(self):
        result = {}
        for part in (self.resize, self.gmp, self.odu, self.gfp):
            result.update(part.counters)
        result.update(OOF_COUNT=self.framer.oof_count, LOF_COUNT=self.framer.lof_count, OOM_COUNT=self.framer.oom_count,
                      REALIGN_COUNT=self.deskew.realignments if self.deskew else 0)
        return result
