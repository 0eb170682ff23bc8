"""Known-answer and consistency checks of the reference model; exits non-zero on a failure.

Usage: python3 -m model.selftest [--break]

--break feeds a wrong known answer to the first check, to show that the script fails.
"""

import sys

from . import lex

failures = []


def check(name, condition):
    if not condition:
        failures.append(name)
        print("FAIL", name)


def expect_error(name, function, *args):
    try:
        function(*args)
    except lex.FrameError:
        return
    failures.append(name)
    print("FAIL", name, "(bad input accepted)")


def prbs_checks(broken):
    # Seed 1: the single one reaches s[30] after 30 shifts, and the feedback
    # from s[27] at step 27 enters bit 0 too late to reach the output by step 31
    payload = lex.prbs(0x00000001)
    expected_bit30 = 0 if broken else 1
    check("prbs seed 1 bits 0 to 29 are 0", payload & ((1 << 30) - 1) == 0)
    check("prbs seed 1 bit 30", (payload >> 30) & 1 == expected_bit30)
    check("prbs seed 1 bit 31 is 0", (payload >> 31) & 1 == 0)

    # Payload bit 0 is seed[30]
    check("prbs bit 0 is seed bit 30", lex.prbs(0x40000000) & 1 == 1)
    check("prbs bit 0 of seed 0x3FFFFFFF", lex.prbs(0x3FFFFFFF) & 1 == 0)

    # s[k+1] shifts in s[30] ^ s[27], so out[i+31] = out[i] ^ out[i+3]
    for seed in (0x00000001, 0x55555555, 0x7FFFFFFF, 0x4A8BE923):
        bits = list(lex.prbs_bits(seed, 256))
        check("prbs recurrence, seed %#x" % seed,
              all(bits[i + 31] == bits[i] ^ bits[i + 3] for i in range(256 - 31)))
        first = [(seed >> (30 - i)) & 1 for i in range(31)]
        check("prbs first 31 bits are the seed, MSB first, seed %#x" % seed, bits[:31] == first)

    check("prbs of seed 0 is 0", lex.prbs(0) == 0)


def crc_checks():
    # Empty input: all ones inverted
    check("crc of no bits", lex.crc32_bits([]) == 0)

    # One 0 bit: c[31] ^ 0 = 1, so c = 0xFFFFFFFE ^ 0x04C11DB7 = 0xFB3EE249, inverted 0x04C11DB6
    check("crc of a single 0 bit", lex.crc32_bits([0]) == 0x04C11DB6)

    # One 1 bit: c[31] ^ 1 = 0, so c = 0xFFFFFFFE, inverted 0x00000001
    check("crc of a single 1 bit", lex.crc32_bits([1]) == 0x00000001)

    # Fed most significant bit first, this is the usual CRC-32/BZIP2 check value
    text = b"123456789"
    bits = [(byte >> (7 - i)) & 1 for byte in text for i in range(8)]
    check("crc check value of 123456789", lex.crc32_bits(bits) == 0xFC891918)

    # Affine in the data: crc(a ^ b) = crc(a) ^ crc(b) ^ crc(0)
    a = lex.prbs(0x1234567) | lex.prbs(0x7654321) << 256
    b = lex.prbs(0x0ABCDEF) << 100
    mask = (1 << lex.CRC_BITS) - 1
    a &= mask
    b &= mask
    check("crc linearity",
          lex.frame_crc(a ^ b) == lex.frame_crc(a) ^ lex.frame_crc(b) ^ lex.frame_crc(0))

    # Frame bit 0 is the first bit into the register: a one there alone gives
    # the CRC of [1] followed by 479 zeros
    check("crc bit order", lex.frame_crc(1) == lex.crc32_bits([1] + [0] * 479))

    # The CRC sits in beat 1 bits 255:224 with c[31] in bit 255
    sealed = lex.seal(0)
    check("crc placement", sealed >> 480 == lex.frame_crc(0) and sealed >> 511 == lex.frame_crc(0) >> 31)


def frame_checks():
    header = lex.Header(type=lex.WRITE_REQUEST, seq=0x123, ack=0xFFF, tag=0xA5, gen=9, thread=6,
                        addr=0x0000DEADBE40, seed=0x4A8BE923)
    frame = lex.make_frame(header)
    check("header round trip", lex.frame_header(frame) == header)
    check("header field positions",
          frame & 0x7 == 2 and (frame >> 8) & 0xFFF == 0x123 and (frame >> 20) & 0xFFF == 0xFFF
          and (frame >> 32) & 0xFF == 0xA5 and (frame >> 40) & 0xF == 9 and (frame >> 44) & 0xF == 6
          and (frame >> 48) & ((1 << 48) - 1) == 0xDEADBE40 and (frame >> 96) & 0x7FFFFFFF == 0x4A8BE923)
    check("payload bit 0 in beat 0 bit 128", (frame >> 128) & 1 == lex.prbs(header.seed) & 1)
    check("payload bit 128 in beat 1 bit 0", (frame >> 256) & 1 == (lex.prbs(header.seed) >> 128) & 1)
    check("good frame passes", lex.check_frame(frame) == header)

    # Each check must reject a bad input
    expect_error("one flipped payload bit is a CRC error", lex.check_frame, frame ^ (1 << 300))
    expect_error("one flipped CRC bit is a CRC error", lex.check_frame, frame ^ (1 << 511))
    expect_error("wrong payload with a good CRC", lex.check_frame, lex.seal(frame ^ (1 << 200)))
    expect_error("reserved beat 1 bit", lex.check_frame, lex.seal(frame | (1 << 400)))
    expect_error("reserved header bit", lex.check_frame, lex.seal(frame | (1 << 127)))


def lane_checks():
    # Examples of the interface: beat bit 8 is PHY bit 32, beat bit 64 is PHY bit 8
    check("lane map beat bit 8", lex.to_phy(1 << 8) == 1 << 32)
    check("lane map beat bit 64", lex.to_phy(1 << 64) == 1 << 8)
    check("lane map beat bit 0", lex.to_phy(1) == 1)
    # Byte 9 is lane 1, slot 1: PHY bits 40 to 47
    check("lane map byte 9", lex.to_phy(0xFF << 72) == 0xFF << 40)
    sources = sorted(lex.phy_bit_source(i) for i in range(256))
    check("lane map is a permutation", sources == list(range(256)))
    value = lex.prbs(0x2468ACF)
    check("lane map round trip", lex.from_phy(lex.to_phy(value)) == value)


def seed_checks():
    check("first seed sets bit 0", list(lex.seeds(0x10, 2)) == [0x11, 0x11 + 0x4A8BE922])
    check("seed wraps modulo 2^31", list(lex.seeds(0x7FFFFFFF, 2))[1] == 0x4A8BE921)
    check("every seed is odd", all(s & 1 for s in lex.seeds(0x2A, 1000)))


def script_checks():
    word = lex.script_word(lex.OP_READ, count=3, stride=2, line=0x123)
    check("read word encoding", word == (1 << 62) | (3 << 46) | (2 << 40) | 0x123)
    check("loop word encoding", lex.loop_word(5, 0x40) == (3 << 62) | (5 << 46) | 0x40)

    words = [0] * 256
    words[0] = lex.script_word(lex.OP_WRITE, count=1, stride=1, line=(1 << 40) - 1)
    words[1] = lex.loop_word(passes=1, target=0)
    lines = [(k, a >> 6) for k, a in lex.run_script(words, 0)]
    check("script wraps the line address and loops once",
          lines == [(lex.WRITE_REQUEST, (1 << 40) - 1), (lex.WRITE_REQUEST, 0)] * 2)

    words = [0] * 256
    words[255] = lex.script_word(lex.OP_READ, count=0, line=7)
    words[0] = lex.script_word(lex.OP_READ, count=0, line=8)
    lines = [a >> 6 for _, a in lex.run_script(words, 255)]
    check("script wraps from word 255 to word 0", lines == [7, 8])


def record_checks():
    record = lex.error_record(lex.TAG, 3, 0x45, 7, 0x123)
    check("TAG record encoding", record == 0x2345712300000000)
    difference = (0x80000000 << 224) | 0x1 | (0x10 << 96)
    check("or fold of eight words", lex.or_fold(difference) == 0x80000011)


def main(argv):
    broken = "--break" in argv[1:]
    prbs_checks(broken)
    crc_checks()
    frame_checks()
    lane_checks()
    seed_checks()
    script_checks()
    record_checks()
    if failures:
        print("model selftest: %d failed" % len(failures))
        return 1
    print("model selftest: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
