"""Frames, CRC, PRBS-31, lane map, seeds, scripts and error records of Dojran-LEX."""

from dataclasses import dataclass

# Frame types
IDLE = 0
READ_REQUEST = 1
WRITE_REQUEST = 2
READ_COMPLETION = 3
WRITE_COMPLETION = 4
START = 5
SEQUENCED = (READ_REQUEST, WRITE_REQUEST, READ_COMPLETION, WRITE_COMPLETION)

# Error record codes
DATA = 1
TAG = 2
ORDER = 3
WDATA = 4

# Script opcodes
OP_END = 0
OP_READ = 1
OP_WRITE = 2
OP_LOOP = 3

CRC_POLY = 0x04C11DB7
CRC_BITS = 480
SEED_STEP = 0x4A8BE922
SEQ_MOD = 4096

FRAME_MASK = (1 << 512) - 1
BEAT_MASK = (1 << 256) - 1


class FrameError(Exception):
    pass


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# CRC-32 over the frame bits in transmission order

def crc32_bits(bits):
    crc = 0xFFFFFFFF
    for bit in bits:
        feedback = ((crc >> 31) & 1) ^ (bit & 1)
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc ^ 0xFFFFFFFF


def frame_crc(frame):
    return crc32_bits(field(frame, i, 1) for i in range(CRC_BITS))


def seal(frame):
    body = frame & ((1 << CRC_BITS) - 1)
    return body | (frame_crc(body) << CRC_BITS)


def crc_ok(frame):
    return field(frame, CRC_BITS, 32) == frame_crc(frame)


# PRBS-31, x^31 + x^28 + 1: the Fibonacci generator of Pseudo-random Binary Sequence (PRBS)
# Generator, section Design, with the most significant bit of the register as the output

def prbs_bits(seed, count):
    state = seed & 0x7FFFFFFF
    for _ in range(count):
        out = (state >> 30) & 1
        feedback = out ^ ((state >> 27) & 1)
        state = ((state << 1) & 0x7FFFFFFF) | feedback
        yield out


def prbs(seed, width=256):
    value = 0
    for i, bit in enumerate(prbs_bits(seed, width)):
        value |= bit << i
    return value


def or_fold(difference):
    folded = 0
    for word in range(8):
        folded |= field(difference, 32 * word, 32)
    return folded


# Header and frame

@dataclass
class Header:
    type: int = IDLE
    nak: int = 0
    seen: int = 0
    seq: int = 0
    ack: int = 0
    tag: int = 0
    gen: int = 0
    thread: int = 0
    addr: int = 0
    seed: int = 0

    def pack(self):
        return (
            (self.type & 0x7)
            | (self.nak & 1) << 3
            | (self.seen & 1) << 4
            | (self.seq & 0xFFF) << 8
            | (self.ack & 0xFFF) << 20
            | (self.tag & 0xFF) << 32
            | (self.gen & 0xF) << 40
            | (self.thread & 0xF) << 44
            | (self.addr & 0xFFFFFFFFFFFF) << 48
            | (self.seed & 0x7FFFFFFF) << 96
        )

    @classmethod
    def unpack(cls, value):
        return cls(
            type=field(value, 0, 3),
            nak=field(value, 3, 1),
            seen=field(value, 4, 1),
            seq=field(value, 8, 12),
            ack=field(value, 20, 12),
            tag=field(value, 32, 8),
            gen=field(value, 40, 4),
            thread=field(value, 44, 4),
            addr=field(value, 48, 48),
            seed=field(value, 96, 31),
        )


def payload_of(header):
    if header.type in (WRITE_REQUEST, READ_COMPLETION):
        return prbs(header.seed)
    return 0


def make_frame(header, payload=None):
    if payload is None:
        payload = payload_of(header)
    return seal(header.pack() | (payload & BEAT_MASK) << 128)


def frame_header(frame):
    return Header.unpack(field(frame, 0, 128))


def frame_payload(frame):
    return field(frame, 128, 256)


def split_beats(frame):
    return frame & BEAT_MASK, (frame >> 256) & BEAT_MASK


def join_beats(beat0, beat1):
    return (beat0 & BEAT_MASK) | (beat1 & BEAT_MASK) << 256


def check_frame(frame):
    """Raise FrameError unless the frame is well formed as the interface defines it."""
    if not crc_ok(frame):
        raise FrameError("CRC error")
    header = frame_header(frame)
    if field(frame, 5, 3) or field(frame, 127, 1) or field(frame, 384, 96):
        raise FrameError("reserved bits set")
    if header.type in (6, 7):
        return header
    if header.type not in SEQUENCED and header.seq:
        raise FrameError("sequence number in an unsequenced frame")
    if frame_payload(frame) != payload_of(header):
        raise FrameError("payload differs from PRBS-31 of the seed")
    return header


# Lane order: byte k of a beat travels on lane k mod 8

def phy_bit_source(phy_bit):
    lane, slot, bit = phy_bit // 32, (phy_bit // 8) % 4, phy_bit % 8
    return 8 * (8 * slot + lane) + bit


def to_phy(beat):
    phy = 0
    for phy_bit in range(256):
        phy |= field(beat, phy_bit_source(phy_bit), 1) << phy_bit
    return phy


def from_phy(phy):
    beat = 0
    for phy_bit in range(256):
        beat |= field(phy, phy_bit, 1) << phy_bit_source(phy_bit)
    return beat


# Seed sequence of a run

def seeds(seed_register, count):
    seed = (seed_register | 1) & 0x7FFFFFFF
    for _ in range(count):
        yield seed
        seed = (seed + SEED_STEP) & 0x7FFFFFFF


# Script words

def script_word(op, count=0, stride=0, line=0):
    return (op & 3) << 62 | (count & 0xFFFF) << 46 | (stride & 0x3F) << 40 | (line & ((1 << 40) - 1))


def loop_word(passes, target):
    return OP_LOOP << 62 | (passes & 0xFFFF) << 46 | (target & 0xFF)


def run_script(words, start, limit=100000):
    """Yield (request type, byte address) in issue order for one thread."""
    pc = start & 0xFF
    loop_active = False
    loop_left = 0
    issued = 0
    while issued < limit:
        word = words[pc]
        op = field(word, 62, 2)
        count = field(word, 46, 16)
        if op == OP_END:
            return
        if op == OP_LOOP:
            if not loop_active:
                loop_active = True
                loop_left = count
            if loop_left:
                loop_left -= 1
                pc = field(word, 0, 8)
            else:
                loop_active = False
                pc = (pc + 1) & 0xFF
            continue
        stride = field(word, 40, 6)
        line = field(word, 0, 40)
        kind = READ_REQUEST if op == OP_READ else WRITE_REQUEST
        for step in range(count + 1):
            yield kind, ((line + step * stride) & ((1 << 40) - 1)) << 6
            issued += 1
        pc = (pc + 1) & 0xFF


# Error records

def error_record(code, thread, tag, gen, seq, detail=0):
    return (
        (code & 0xF) << 60
        | (thread & 0xF) << 56
        | (tag & 0xFF) << 48
        | (gen & 0xF) << 44
        | (seq & 0xFFF) << 32
        | (detail & 0xFFFFFFFF)
    )
