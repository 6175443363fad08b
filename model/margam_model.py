"""Reference model of Margam-AEMB."""

from fractions import Fraction

import numpy as np

FORMAT_L16 = 0
FORMAT_L24 = 1
FORMAT_AM824 = 2
SAMPLE_BYTES = {FORMAT_L16: 2, FORMAT_L24: 3, FORMAT_AM824: 4}

CHANNELS = 64
PAIRS = 32
SLOT_FRAMES = 64
RATE = 48000
NS_PER_SECOND = 1_000_000_000

DATA_DID = {1: 0xE7, 2: 0xE6, 3: 0xE5, 4: 0xE4}
CONTROL_DID = {1: 0xE3, 2: 0xE2, 3: 0xE1, 4: 0xE0}
ADF = (0x000, 0x3FF, 0x3FF)

# g(x) = x^6 + x^5 + x^3 + x^2 + x + 1, coefficients from x^6 down to x^0
ECC_GENERATOR = (1, 1, 0, 1, 1, 1, 1)


# ANCILLARY WORDS

def parity8(value):
    return bin(value & 0xFF).count("1") & 1


def anc_word(value):
    value &= 0xFF
    b8 = parity8(value)
    return value | (b8 << 8) | ((b8 ^ 1) << 9)


def checksum(words):
    total = sum(word & 0x1FF for word in words) & 0x1FF
    b8 = (total >> 8) & 1
    return total | ((b8 ^ 1) << 9)


# BCH ECC

def ecc_shift_register(bytes24):
    """Six ECC bytes for the 24 protected words, all eight bit planes at once."""
    r = [0] * 6
    for value in bytes24:
        f = (value & 0xFF) ^ r[0]
        r = [r[1] ^ f, r[2], r[3] ^ f, r[4] ^ f, r[5] ^ f, f]
    return r


def ecc_syndrome(bytes30):
    """Remainder of each bit plane's 30-bit code word divided by g(x), as 8 bytes of 6 bits."""
    planes = np.array([[(value >> bit) & 1 for value in bytes30] for bit in range(8)], dtype=np.uint8)
    generator = np.array(ECC_GENERATOR, dtype=np.uint8)
    syndromes = []
    for plane in planes:
        remainder = plane.copy()
        for k in range(len(remainder) - 6):
            if remainder[k]:
                remainder[k:k + 7] ^= generator
        syndromes.append(int("".join(str(bit) for bit in remainder[-6:]), 2))
    return syndromes


# SUBFRAMES AND PAYLOAD

def subframe_word(audio, timestamp, b=0, c=0, u=0, v=0):
    tag = (timestamp >> 6) & 0xF
    return ((audio & 0xFFFFFF) << 8) | (tag << 4) | (b << 3) | (c << 2) | (u << 1) | v


def split_subframe(word):
    return {
        "audio": (word >> 8) & 0xFFFFFF,
        "tag": (word >> 4) & 0xF,
        "b": (word >> 3) & 1,
        "c": (word >> 2) & 1,
        "u": (word >> 1) & 1,
        "v": word & 1,
    }


def decode_sample(fmt, data, timestamp):
    if fmt == FORMAT_L16:
        return subframe_word(int.from_bytes(data[:2], "big") << 8, timestamp)
    if fmt == FORMAT_L24:
        return subframe_word(int.from_bytes(data[:3], "big"), timestamp)
    if fmt == FORMAT_AM824:
        label = data[0]
        block_start = 1 if (label >> 4) & 3 == 3 else 0
        return subframe_word(int.from_bytes(data[1:4], "big"), timestamp,
                             block_start, (label >> 2) & 1, (label >> 1) & 1, label & 1)
    raise ValueError("reserved format")


def payload_malformed(fmt, payload_bytes, channel_base, channel_count):
    """True when the flow entry and payload length break classification rule 3.

    The format is reserved, the channels run past 64, or the payload is not a
    whole number of sample sets (none at all included).
    """
    if fmt not in SAMPLE_BYTES:
        return True
    if channel_base + channel_count > CHANNELS:
        return True
    set_bytes = SAMPLE_BYTES[fmt] * channel_count
    return payload_bytes == 0 or payload_bytes % set_bytes != 0


def decode_payload(fmt, payload, channel_base, channel_count, rtp_timestamp):
    """List of sample sets, each a list of subframe words by channel."""
    if payload_malformed(fmt, len(payload), channel_base, channel_count):
        raise ValueError("malformed frame")
    size = SAMPLE_BYTES[fmt]
    set_bytes = size * channel_count
    sets = []
    for s in range(len(payload) // set_bytes):
        timestamp = (rtp_timestamp + s) & 0xFFFFFFFF
        row = []
        for c in range(channel_count):
            start = s * set_bytes + c * size
            row.append(decode_sample(fmt, payload[start:start + size], timestamp))
        sets.append(row)
    return sets


def fifo_header(rtp_timestamp, payload_bytes, flow, fmt, channel_base, channel_count):
    return ((rtp_timestamp & 0xFFFFFFFF)
            | (payload_bytes & 0x7FF) << 32
            | (flow & 7) << 43
            | (fmt & 3) << 46
            | (channel_base & 0x3F) << 48
            | ((channel_count - 1) & 0x3F) << 54)


def fifo_payload_words(payload):
    padded = bytes(payload) + bytes(-len(payload) % 8)
    return [int.from_bytes(padded[k:k + 8], "big") for k in range(0, len(padded), 8)]


def slot(channel_base, channel, timestamp):
    """Jitter-buffer slot of one sample of an accepted frame."""
    buffer_channel = channel_base + channel
    if buffer_channel >= CHANNELS:
        raise ValueError("channel past 64, so the frame is malformed")
    pair = buffer_channel // 2
    return {
        "pair": pair,
        "half": buffer_channel % 2,
        "bank": pair // 4,
        "address": ((pair % 4) << 6) | (timestamp % SLOT_FRAMES),
    }


# MEDIA CLOCK

def media_count(seconds, nanoseconds):
    return (seconds * RATE + nanoseconds * RATE // NS_PER_SECOND) & 0xFFFFFFFF


def instant_ns(index_in_second):
    """Nanosecond of the second at which count index_in_second (0 to 48000) starts."""
    return -(-index_in_second * NS_PER_SECOND // RATE)


def next_instant_ns(nanoseconds):
    """Nanosecond of the next instant after this time, 1e9 meaning the next second."""
    return instant_ns(nanoseconds * RATE // NS_PER_SECOND + 1)


def media_update(count, seconds, nanoseconds):
    """What the media clock does at one PTP time while valid: hold, tick or step."""
    aligned = media_count(seconds, nanoseconds)
    ahead = (aligned - count) & 0xFFFFFFFF
    if ahead == 0:
        return "hold", count
    if ahead == 1:
        return "tick", aligned
    return "step", aligned


# ST 299-1 PACKETS

def channel_words(audio, z, v, u, c):
    p = (bin(audio & 0xFFFFFF).count("1") + v + u + c) & 1
    return [
        ((audio & 0xF) << 4) | (z << 3),
        (audio >> 4) & 0xFF,
        (audio >> 12) & 0xFF,
        ((audio >> 20) & 0xF) | (v << 4) | (u << 5) | (c << 6) | (p << 7),
    ]


def data_packet(group, dbn, clk, mpf, subframes):
    """31 words of one audio data packet.

    Each subframe uses the buffer layout with B read as Z. Z is forced to 0 on
    CH2 and CH4, and the tag is not used.
    """
    udw = [clk & 0xFF, ((clk >> 8) & 0xF) | (mpf << 4) | (((clk >> 12) & 1) << 5)]
    for index, word in enumerate(subframes):
        fields = split_subframe(word)
        z = fields["b"] if index % 2 == 0 else 0
        udw += channel_words(fields["audio"], z, fields["v"], fields["u"], fields["c"])
    protected = [0x00, 0xFF, 0xFF, DATA_DID[group], dbn, 24] + udw
    udw += ecc_shift_register(protected)
    words = list(ADF) + [anc_word(DATA_DID[group]), anc_word(dbn), anc_word(24)]
    words += [anc_word(value) for value in udw]
    words.append(checksum(words[3:]))
    return words


def control_packet(group):
    # AF, RATE (48 kHz, asx and asy set), ACT, six delay words, two reserved words
    udw = [0x00, 0x11, 0x0F, 0, 0, 0, 0, 0, 0, 0, 0]
    words = list(ADF) + [anc_word(CONTROL_DID[group]), anc_word(0), anc_word(len(udw))]
    words += [anc_word(value) for value in udw]
    words.append(checksum(words[3:]))
    return words


def check_data_packet(words):
    """List of faults found in a 31-word data packet, empty when it is sound."""
    faults = []
    if len(words) != 31:
        return ["length %d" % len(words)]
    if tuple(words[:3]) != ADF:
        faults.append("ADF")
    for index in range(3, 30):
        if words[index] != anc_word(words[index]):
            faults.append("parity of word %d" % index)
    if words[30] != checksum(words[3:30]):
        faults.append("checksum")
    protected = [0x00, 0xFF, 0xFF] + [word & 0xFF for word in words[3:30]]
    if any(ecc_syndrome(protected)):
        faults.append("ECC syndrome")
    for channel in range(4):
        x = [word & 0xFF for word in words[8 + 4 * channel:12 + 4 * channel]]
        if (bin(x[0] & 0xF0).count("1") + bin(x[1]).count("1") + bin(x[2]).count("1")
                + bin(x[3]).count("1")) & 1:
            faults.append("AES3 parity of CH%d" % (channel + 1))
    return faults


# EXPECTED EMBEDDED SAMPLES

class Flow:
    """A flow as the model sees it: placement and a payload function.

    sample(channel, timestamp) gives the subframe word that the flow carries
    for that channel and timestamp, in buffer layout.
    """

    def __init__(self, channel_base, channel_count, sample):
        self.channel_base = channel_base
        self.channel_count = channel_count
        self.sample = sample


class Link:
    def __init__(self, offset, pair_map, channel_status, cs_from_payload=False):
        self.offset = offset
        self.pair_map = list(pair_map)
        self.channel_status = int(channel_status)
        self.cs_from_payload = cs_from_payload


def flow_of_channel(flows, buffer_channel):
    """The flow that writes a buffer channel. With overlapping flows the last one listed wins."""
    owner = None
    for flow in flows:
        if flow.channel_base <= buffer_channel < flow.channel_base + flow.channel_count:
            owner = flow
    return owner


def expected_channel(link, channel, count, flows, newest=None):
    """Audio, Z, V, U and C of link channel 0 to 15 at the instant of count.

    newest maps a flow to its newest written timestamp. When it is None every
    flow is taken to be current, so only mapping decides between data and
    silence.
    """
    timestamp = (count - link.offset) & 0xFFFFFFFF
    buffer_channel = 2 * link.pair_map[channel // 2] + channel % 2
    flow = flow_of_channel(flows, buffer_channel)
    playable = flow is not None
    if playable and newest is not None:
        latest = newest.get(flow)
        playable = latest is not None and ((latest - timestamp) & 0xFFFFFFFF) < SLOT_FRAMES

    position = timestamp % 192
    c = (link.channel_status >> position) & 1
    block_start = 1 if position == 0 else 0
    if not playable:
        audio, u, v = 0, 0, 1
    else:
        fields = split_subframe(flow.sample(buffer_channel - flow.channel_base, timestamp))
        audio, u, v = fields["audio"], fields["u"], fields["v"]
        if link.cs_from_payload:
            c, block_start = fields["c"], fields["b"]
    z = block_start if channel % 2 == 0 else 0
    return {"audio": audio, "z": z, "v": v, "u": u, "c": c, "silent": not playable}


def expected_data_packet(link, group, count, flows, dbn, clk, mpf, newest=None):
    subframes = []
    for k in range(4):
        ch = expected_channel(link, 4 * (group - 1) + k, count, flows, newest)
        subframes.append((ch["audio"] << 8) | (ch["z"] << 3) | (ch["c"] << 2) | (ch["u"] << 1) | ch["v"])
    return data_packet(group, dbn, clk, mpf, subframes)


# LINE PLACEMENT

VIDEO_FORMATS = [
    # name, frame rate, lines, words per line, active words, interlaced
    ("1080i50", Fraction(25), 1125, 2640, 1920, True),
    ("1080i59.94", Fraction(30000, 1001), 1125, 2200, 1920, True),
    ("1080i60", Fraction(30), 1125, 2200, 1920, True),
    ("1080p50", Fraction(50), 1125, 2640, 1920, False),
    ("1080p59.94", Fraction(60000, 1001), 1125, 2200, 1920, False),
    ("1080p60", Fraction(60), 1125, 2200, 1920, False),
    ("720p50", Fraction(50), 750, 1980, 1280, False),
    ("720p59.94", Fraction(60000, 1001), 750, 1650, 1280, False),
    ("720p60", Fraction(60), 750, 1650, 1280, False),
]


def hanc_words(words_per_line, active_words):
    """C-stream or Y-stream HANC words of one line: EAV, LN, CRC and SAV take 12."""
    return words_per_line - active_words - 12


def no_data_line(line, interlaced):
    return line == 8 or (interlaced and line == 570)


def place_sets(frame_rate, lines, interlaced, frames, sets_per_line=2):
    """Apply the placement rule to sample instants from time 0.

    Returns, per line from the first, the list of (count, mpf) it carries,
    and the counts dropped as missed. Line k of the result starts at the
    EAV k line periods after time 0 and carries line 1 of the frame at k = 0.
    """
    line_period = 1 / (frame_rate * lines)
    total = frames * lines
    own = [[] for _ in range(total + 1)]
    count = 0
    while True:
        line = int(Fraction(count, RATE) / line_period) + 1
        if line >= total:
            break
        own[line].append(count)
        count += 1

    carried = []
    placed = []
    missed = []
    for index in range(total):
        capacity = 0 if no_data_line(index % lines + 1, interlaced) else sets_per_line
        sent = [(n, 1) for n in carried[:capacity]]
        missed += carried[capacity:]
        room = capacity - len(sent)
        sent += [(n, 0) for n in own[index][:room]]
        carried = own[index][room:]
        placed.append(sent)
    return placed, missed


def format_table(frames=100):
    rows = []
    for name, frame_rate, lines, words, active, interlaced in VIDEO_FORMATS:
        placed, missed = place_sets(frame_rate, lines, interlaced, frames)
        late = sum(mpf for line in placed for _, mpf in line)
        rows.append((name, words, hanc_words(words, active), float(RATE / (frame_rate * lines)),
                     max(len(line) for line in placed), late / frames, len(missed)))
    return rows


def self_check():
    sample = subframe_word(0x9ABCDE, 0, b=1, c=1)
    words = data_packet(1, 1, 0x1ABC, 1, [sample, sample ^ 0x100, 0xFFFFFF00, 0])
    assert not check_data_packet(words), check_data_packet(words)
    for index in range(3, 30):
        for bit in range(8):
            corrupted = list(words)
            corrupted[index] = anc_word((corrupted[index] ^ (1 << bit)) & 0xFF)
            corrupted[30] = checksum(corrupted[3:30])
            assert "ECC syndrome" in check_data_packet(corrupted), (index, bit)
    assert media_count(0, instant_ns(1)) == 1
    assert media_count(0, instant_ns(1) - 1) == 0
    assert hanc_words(2200, 1920) == 268
    assert not payload_malformed(FORMAT_L24, 6 * 48, 8, 16)
    assert payload_malformed(FORMAT_L24, 6 * 48 + 3, 8, 16)
    assert payload_malformed(FORMAT_L24, 0, 8, 16)
    assert payload_malformed(FORMAT_AM824, 6 * 32, 60, 8)
    assert not payload_malformed(FORMAT_AM824, 6 * 32, 56, 8)
    assert payload_malformed(3, 6 * 32, 0, 8)
    return True


if __name__ == "__main__":
    self_check()
    print("self-check passed")
    print("%-11s %6s %5s %8s %9s %9s %7s" % ("format", "words", "HANC", "sets/ln", "max/line", "mpf/frame", "missed"))
    for row in format_table():
        print("%-11s %6d %5d %8.3f %9d %9.1f %7d" % row)
