"""Checks the reference model against facts that do not depend on it.

Run from the project root as python3 -m model.selftest.
"""

import random
import sys

from . import frl, rs, steering, tmds

failures = []
checks = [0]


def check(condition, message):
    checks[0] += 1
    if not condition:
        failures.append(message)


def lfsr_period(step, seed):
    state = step(seed)
    count = 1
    while state != seed:
        state = step(state)
        count += 1
    return count


def lfsr_step(state):
    msb = (state >> 15) & 1
    feedback = msb ^ ((state >> 4) & 1) ^ ((state >> 3) & 1) ^ ((state >> 2) & 1)
    return ((state << 1) & 0xFFFF) | feedback


def polynomial_remainder(value, divisor, degree):
    for bit in range(value.bit_length() - 1, degree - 1, -1):
        if (value >> bit) & 1:
            value ^= divisor << (bit - degree)
    return value


def test_field():
    check(len(set(rs.EXP[:255])) == 255, "alpha = 2 is not primitive for 0x11D")
    check(rs.generator_from_roots() == rs.GENERATOR, "g(x) is not (x-1)(x-a)(x-a^2)(x-a^3)")
    for a in range(1, 256):
        check(rs.mul(a, rs.div(1, a)) == 1, "no inverse for %d" % a)


def test_reed_solomon(generator):
    for trial in range(300):
        message = [generator.randrange(256) for _ in range(rs.DATA_LENGTH)]
        codeword = message + rs.encode(message)
        check(rs.syndromes(codeword) == [0] * 4, "syndromes of a codeword are not zero")
        received = list(codeword)
        count = trial % 3
        for symbol in generator.sample(range(rs.CODE_LENGTH), count):
            received[symbol] ^= generator.randrange(1, 256)
        decoded, corrections = rs.decode(received)
        check(decoded == codeword and len(corrections) == count, "two errors not corrected")
    for first in range(0, rs.CODE_LENGTH - 2, 23):
        values = rs.detected_triple(first, first)
        message = [generator.randrange(256) for _ in range(rs.DATA_LENGTH)]
        received = message + rs.encode(message)
        for offset, value in enumerate(values):
            received[first + offset] ^= value
        check(rs.decode(received)[1] is None, "a chosen triple was corrected")


def test_blocks(generator):
    data = [generator.getrandbits(64) for _ in range(frl.DATA_GROUPS_PER_BLOCK)]
    groups = data + frl.encode_block(data)
    for codeword in frl.block_codewords(groups):
        check(len(codeword) == rs.CODE_LENGTH, "codeword length")
        check(rs.syndromes(codeword) == [0] * 4, "block codeword syndromes are not zero")


def test_super_block(generator):
    packets = []
    packets += frl.line_packet(5, 0, 1, 1, 1)
    packets += frl.island_packet(5, 64, [generator.randrange(256) for _ in range(31)])
    packets += frl.video_packet([generator.randrange(256) for _ in range(600)])
    packets += frl.gap_packet(frl.PAYLOAD_CHARACTERS - len(packets))
    for reset in (True, False):
        sender = [0x1234 + lane for lane in range(4)]
        receiver = list(sender)
        groups, lanes = frl.super_block(packets, sender, reset)
        check(all(len(lane) == frl.GROUPS_PER_SUPER_BLOCK for lane in lanes), "lane length")
        received = frl.receive_super_block(lanes, receiver)
        check(received == groups, "descrambled groups differ")
        check(sender == receiver, "scrambler states differ")
        payload = []
        for block in range(4):
            for word in received[block * 127:block * 127 + 125]:
                payload.extend((word >> (16 * lane)) & 0xFFFF for lane in range(4))
        check(payload == packets, "packet characters differ")
        kinds = [kind for kind, _ in frl.parse_packets(payload)]
        check(kinds == [frl.LINE, frl.ISLAND, frl.VIDEO, frl.GAP], "packet kinds")
    bits = frl.lane_bits(lanes[0])
    check(len(frl.lane_slices(bits)) * 12 == len(bits) - len(bits) % 12, "slices")
    check(lfsr_period(lfsr_step, 0xFFFF) == 65535, "scrambler LFSR is not of maximal length")


def test_tmds(generator):
    for disparity in range(-8, 9, 2):
        for value in range(256):
            code, _ = tmds.encode_video(value, disparity)
            check(tmds.decode_video(code) == value, "decode(encode(%d)) differs" % value)
    for _ in range(200):
        disparity = 0
        balance = 0
        for _ in range(64):
            code, disparity = tmds.encode_video(generator.randrange(256), disparity)
            balance += 2 * tmds.ones(code, 10) - 10
            check(abs(disparity) <= 8, "running disparity out of bounds")
        check(balance == disparity, "disparity does not track the line balance")
    symbols = list(tmds.CONTROL.values()) + tmds.TERC4
    check(len(set(symbols)) == 20, "control and TERC4 characters are not distinct")
    check(tmds.TERC4[8] == tmds.VIDEO_GUARD[0], "video guard band is not TERC4 code 8")


def test_mute(generator):
    for scramble in (False, True):
        pixels = [generator.getrandbits(24) for _ in range(64)]
        seeds = [generator.getrandbits(16) | 1 for _ in range(3)]
        after = []
        for muted in (False, True):
            states = list(seeds)
            disparities = [0, 0, 0]
            characters = tmds.active_video(pixels, states, disparities, scramble, muted)
            after.append(states)
            shown = tmds.shown_pixels(characters, list(seeds), scramble)
            check(shown == ([0] * 64 if muted else pixels), "muted line does not show black")
            for channel in range(3):
                balance = sum(2 * tmds.ones(codes[channel], 10) - 10 for codes in characters)
                check(balance == disparities[channel], "muted line disparity does not track its balance")
        check(after[0] == after[1], "mute moves the scrambler")


def test_bch(generator):
    divisor = 0b111000001
    for bits in (24, 56):
        for _ in range(100):
            data = generator.getrandbits(bits)
            parity = tmds.bch_parity(data, bits)
            sequence = [(data >> index) & 1 for index in range(bits)]
            sequence += [(parity >> index) & 1 for index in range(8)]
            polynomial = sum(bit << (len(sequence) - 1 - index) for index, bit in enumerate(sequence))
            check(polynomial_remainder(polynomial, divisor, 8) == 0,
                  "BCH codeword is not a multiple of 1 + x^6 + x^7 + x^8")
    packet = [0] * 31
    nibbles = tmds.island_nibbles(packet, [0] * 32, [0] * 32)
    check(nibbles[0] == (0, 0, 0) and all(n == (8, 0, 0) for n in nibbles[1:]), "null packet")


def test_steering():
    loop = steering.Steering()
    check(loop.sample(4096) == steering.NOMINAL, "no error must give the nominal word")
    check(loop.sample(4196) > steering.NOMINAL, "a high fill must raise the word")
    check(steering.Steering().sample(8191) == steering.WORD_MAX, "clamp high")
    check(steering.Steering(p_shift=8).sample(0) == steering.WORD_MIN, "clamp low")
    check(abs(steering.frequency_mhz(steering.NOMINAL) - 297.0) < 1e-9, "nominal word")


def main():
    generator = random.Random(2024)
    test_field()
    test_reed_solomon(generator)
    test_blocks(generator)
    test_super_block(generator)
    test_tmds(generator)
    test_mute(generator)
    test_bch(generator)
    test_steering()
    for message in failures:
        print("FAIL", message)
    print("selftest: %d passed, %d failed" % (checks[0] - len(failures), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
