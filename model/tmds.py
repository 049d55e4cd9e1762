"""TMDS side: video code with running disparity, control, guard bands,
TERC4, data-island BCH parity and the channel scrambler."""

CONTROL = {0b00: 0b1101010100, 0b01: 0b0010101011,
           0b10: 0b0101010100, 0b11: 0b1010101011}

TERC4 = [0b1010011100, 0b1001100011, 0b1011100100, 0b1011100010,
         0b0101110001, 0b0100011110, 0b0110001110, 0b0100111100,
         0b1011001100, 0b0100111001, 0b0110011100, 0b1011000110,
         0b1010001110, 0b1001110001, 0b0101100011, 0b1011000011]

VIDEO_GUARD = (0b1011001100, 0b0100110011, 0b1011001100)
ISLAND_GUARD = 0b0100110011


def ones(value, width=8):
    return bin(value & ((1 << width) - 1)).count("1")


def encode_video(data, disparity):
    """One DVI character and the running disparity after it."""
    count = ones(data)
    use_xnor = count > 4 or (count == 4 and (data & 1) == 0)
    q_m = data & 1
    for bit in range(1, 8):
        previous = (q_m >> (bit - 1)) & 1
        current = (data >> bit) & 1
        value = (1 - (previous ^ current)) if use_xnor else (previous ^ current)
        q_m |= value << bit
    if not use_xnor:
        q_m |= 1 << 8
    q_m8 = (q_m >> 8) & 1
    ones_q = ones(q_m)
    zeros_q = 8 - ones_q
    low = q_m & 0xFF
    if disparity == 0 or ones_q == zeros_q:
        if q_m8:
            code = (0 << 9) | (1 << 8) | low
            disparity += ones_q - zeros_q
        else:
            code = (1 << 9) | (0 << 8) | (~low & 0xFF)
            disparity += zeros_q - ones_q
    elif (disparity > 0 and ones_q > zeros_q) or (disparity < 0 and zeros_q > ones_q):
        code = (1 << 9) | (q_m8 << 8) | (~low & 0xFF)
        disparity += 2 * q_m8 + zeros_q - ones_q
    else:
        code = (0 << 9) | (q_m8 << 8) | low
        disparity += -2 * (1 - q_m8) + ones_q - zeros_q
    return code, disparity


def decode_video(code):
    low = code & 0xFF
    if (code >> 9) & 1:
        low ^= 0xFF
    data = low & 1
    for bit in range(1, 8):
        previous = (low >> (bit - 1)) & 1
        current = (low >> bit) & 1
        value = previous ^ current
        if not (code >> 8) & 1:
            value ^= 1
        data |= value << bit
    return data


def encode_pair(first, second, disparity):
    """Two characters of one channel in one pix cycle, first in the low bits."""
    code0, disparity = encode_video(first, disparity)
    code1, disparity = encode_video(second, disparity)
    return code0 | (code1 << 10), disparity


def bch_parity(data, bits):
    """BCH parity with generator 1 + x^6 + x^7 + x^8, data LSB first."""
    parity = 0
    for bit in range(bits):
        feedback = (parity ^ (data >> bit)) & 1
        parity >>= 1
        if feedback:
            parity ^= 0x83
    return parity


def header_parity(header_bytes):
    return bch_parity(header_bytes[0] | (header_bytes[1] << 8) | (header_bytes[2] << 16), 24)


def subpacket_parity(subpacket_bytes):
    data = 0
    for index, value in enumerate(subpacket_bytes):
        data |= value << (8 * index)
    return bch_parity(data, 56)


def island_nibbles(packet_bytes, hsync, vsync):
    """TERC4 data of the 32 packet characters, one (ch0, ch1, ch2) per character.

    hsync and vsync are lists of 32 levels, one per character.
    """
    header = list(packet_bytes[0:3])
    header_word = header[0] | (header[1] << 8) | (header[2] << 16)
    header_word |= header_parity(header) << 24
    subpackets = []
    for index in range(4):
        data = packet_bytes[3 + 7 * index:10 + 7 * index]
        word = 0
        for offset, value in enumerate(data):
            word |= value << (8 * offset)
        word |= subpacket_parity(data) << 56
        subpackets.append(word)
    nibbles = []
    for character in range(32):
        channel0 = hsync[character] | (vsync[character] << 1) \
            | (((header_word >> character) & 1) << 2) | ((character != 0) << 3)
        channel1 = 0
        channel2 = 0
        for index, word in enumerate(subpackets):
            channel1 |= ((word >> (2 * character)) & 1) << index
            channel2 |= ((word >> (2 * character + 1)) & 1) << index
        nibbles.append((channel0, channel1, channel2))
    return nibbles


def scrambler_seed(channel):
    return 0xFFFF - channel


def scrambler_key(state):
    """Eight-bit key of one character and the state after eight steps."""
    key = 0
    for bit in range(8):
        msb = (state >> 15) & 1
        key |= msb << bit
        feedback = msb ^ ((state >> 4) & 1) ^ ((state >> 3) & 1) ^ ((state >> 2) & 1)
        state = ((state << 1) & 0xFFFF) | feedback
    return key, state


def channel_keys(channel, count):
    state = scrambler_seed(channel)
    keys = []
    for _ in range(count):
        key, state = scrambler_key(state)
        keys.append(key)
    return keys


def active_video(pixels, states, disparities, scramble, muted=False):
    """Characters of one line's active video, one (ch0, ch1, ch2) per pixel.

    pixels holds 24-bit values, blue in bits 7:0. states and disparities hold
    the three channels' scrambler states and running disparities and are
    updated. A muted line sends every pixel as the black pixel of an
    underrun, which is scrambled and encoded like any other.
    """
    characters = []
    for pixel in pixels:
        value = 0 if muted else pixel
        codes = []
        for channel in range(3):
            key, states[channel] = scrambler_key(states[channel])
            data = (value >> (8 * channel)) & 0xFF
            if scramble:
                data ^= key
            code, disparities[channel] = encode_video(data, disparities[channel])
            codes.append(code)
        characters.append(tuple(codes))
    return characters


def shown_pixels(characters, states, scramble):
    """Pixels that a sink recovers from active video characters."""
    pixels = []
    for codes in characters:
        value = 0
        for channel in range(3):
            key, states[channel] = scrambler_key(states[channel])
            data = decode_video(codes[channel])
            if scramble:
                data ^= key
            value |= data << (8 * channel)
        pixels.append(value)
    return pixels
