"""FRL source side: packets, character blocks, lane scrambler, characters."""

from . import rs

LANES = 4
GROUPS_PER_BLOCK = 127
DATA_GROUPS_PER_BLOCK = 125
BLOCKS_PER_SUPER_BLOCK = 4
GROUPS_PER_SUPER_BLOCK = 1 + BLOCKS_PER_SUPER_BLOCK * GROUPS_PER_BLOCK
PAYLOAD_CHARACTERS = BLOCKS_PER_SUPER_BLOCK * DATA_GROUPS_PER_BLOCK * LANES

HEADER_DATA = 0b01
HEADER_CONTROL = 0b10
SR = 0xA55A
SSB = 0x5AA5

GAP, VIDEO, ISLAND, LINE = 0, 1, 2, 3


def scrambler_seed(lane):
    return 0xFFFF - lane


def scrambler_key(state):
    """Key of one 16-bit payload and the state after its 16 steps."""
    key = 0
    for bit in range(16):
        msb = (state >> 15) & 1
        key |= msb << bit
        feedback = msb ^ ((state >> 4) & 1) ^ ((state >> 3) & 1) ^ ((state >> 2) & 1)
        state = ((state << 1) & 0xFFFF) | feedback
    return key, state


def lane_keys(lane, count):
    state = scrambler_seed(lane)
    keys = []
    for _ in range(count):
        key, state = scrambler_key(state)
        keys.append(key)
    return keys


def character(header, payload):
    return (payload << 2) | header


def header_char(kind, length):
    return (kind << 12) | length


def gap_packet(length):
    return [header_char(GAP, length)] + [0] * (length - 1)


def video_packet(data):
    if len(data) % 2:
        raise ValueError("video packets carry whole characters")
    payload = [data[i] | (data[i + 1] << 8) for i in range(0, len(data), 2)]
    return [header_char(VIDEO, len(payload) + 1)] + payload


def line_packet(line, frame_start, active, hsync_high, vsync_high):
    word = (line & 0xFFF) | (frame_start << 12) | (active << 13) \
        | (hsync_high << 14) | (vsync_high << 15)
    return [header_char(LINE, 4), word, 0, 0]


def island_packet(line, position, packet_bytes):
    if len(packet_bytes) != 31:
        raise ValueError("an island carries 31 bytes")
    data = list(packet_bytes) + [0]
    payload = [data[i] | (data[i + 1] << 8) for i in range(0, 32, 2)]
    return [header_char(ISLAND, 19), line & 0xFFF, position & 0x1FFF] + payload


def group_word(characters):
    word = 0
    for lane, payload in enumerate(characters):
        word |= payload << (16 * lane)
    return word


def group_bytes(word):
    return [(word >> (8 * b)) & 0xFF for b in range(8)]


def bytes_word(data):
    word = 0
    for b, value in enumerate(data):
        word |= value << (8 * b)
    return word


def encode_block(data_groups):
    """Two parity groups for 125 data groups of 64 bits."""
    if len(data_groups) != DATA_GROUPS_PER_BLOCK:
        raise ValueError("a block holds 125 data groups")
    data = []
    for word in data_groups:
        data.extend(group_bytes(word))
    parity = []
    for codeword in range(4):
        parity.append(rs.encode(data[codeword::4]))
    tail = []
    for symbol in range(4):
        for codeword in range(4):
            tail.append(parity[codeword][symbol])
    return [bytes_word(tail[0:8]), bytes_word(tail[8:16])]


def block_codewords(groups):
    """The four codewords of a block of 127 groups."""
    data = []
    for word in groups:
        data.extend(group_bytes(word))
    return [data[codeword::4] for codeword in range(4)]


def super_block(payload, scramblers, reset):
    """Lane characters of one super block.

    payload holds the 2,000 packet characters; scramblers holds the four lane
    states and is updated. Returns the groups before scrambling and, for each
    lane, its 509 characters of 18 bits.
    """
    if len(payload) != PAYLOAD_CHARACTERS:
        raise ValueError("a super block carries 2,000 characters")
    groups = []
    for block in range(BLOCKS_PER_SUPER_BLOCK):
        data_groups = []
        for group in range(DATA_GROUPS_PER_BLOCK):
            first = (block * DATA_GROUPS_PER_BLOCK + group) * LANES
            data_groups.append(group_word(payload[first:first + LANES]))
        groups.extend(data_groups + encode_block(data_groups))
    if reset:
        for lane in range(LANES):
            scramblers[lane] = scrambler_seed(lane)
    start = SR if reset else SSB
    lanes = [[character(HEADER_CONTROL, start)] for _ in range(LANES)]
    for word in groups:
        for lane in range(LANES):
            key, scramblers[lane] = scrambler_key(scramblers[lane])
            plain = (word >> (16 * lane)) & 0xFFFF
            lanes[lane].append(character(HEADER_DATA, plain ^ key))
    return groups, lanes


def lane_bits(characters):
    bits = []
    for value in characters:
        bits.extend((value >> i) & 1 for i in range(18))
    return bits


def lane_slices(bits):
    """12-bit slices, earliest bit in the LSB."""
    slices = []
    for first in range(0, len(bits) - 11, 12):
        slices.append(sum(bit << i for i, bit in enumerate(bits[first:first + 12])))
    return slices


def receive_super_block(lanes, scramblers):
    """Inverse of super_block for aligned lanes: groups after descrambling."""
    groups = []
    for lane in range(LANES):
        header = lanes[lane][0] & 3
        payload = lanes[lane][0] >> 2
        if header != HEADER_CONTROL or payload not in (SR, SSB):
            raise ValueError("super block without a start character")
        if payload == SR:
            scramblers[lane] = scrambler_seed(lane)
    for index in range(1, GROUPS_PER_SUPER_BLOCK):
        word = 0
        for lane in range(LANES):
            key, scramblers[lane] = scrambler_key(scramblers[lane])
            word |= (((lanes[lane][index] >> 2) ^ key) & 0xFFFF) << (16 * lane)
        groups.append(word)
    return groups


def parse_packets(payload):
    """Split 2,000 packet characters into (kind, characters) tuples."""
    packets = []
    position = 0
    while position < len(payload):
        kind = payload[position] >> 12
        length = payload[position] & 0xFFF
        if length < 4 or position + length > len(payload) or kind > LINE:
            raise ValueError("packet error at character %d" % position)
        packets.append((kind, payload[position:position + length]))
        position += length
    return packets
