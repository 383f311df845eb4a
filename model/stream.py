from dataclasses import dataclass, field

SYNC_BYTE = 0xA5
TYPE_FRAME = 1
TYPE_CONFIG = 2
TYPE_STRIPE = 3
TYPE_BLOCK = 4

SECTION_SHIFT = 0
SECTION_OFFSET = 1
SECTION_CHANNEL = 2
SECTION_CONTROL = 3
SECTION_WORDS = {SECTION_SHIFT: 1, SECTION_OFFSET: 3, SECTION_CHANNEL: 4, SECTION_CONTROL: 1}
SECTIONS = (SECTION_SHIFT, SECTION_OFFSET, SECTION_CHANNEL, SECTION_CONTROL)

MASK64 = (1 << 64) - 1


@dataclass
class Config:
    shifts: list = field(default_factory=lambda: [0] * 10)
    offsets: list = field(default_factory=lambda: [0] * 10)
    a: list = field(default_factory=lambda: [0] * 4)
    b: list = field(default_factory=lambda: [0] * 4)
    c: list = field(default_factory=lambda: [0] * 4)
    black: list = field(default_factory=lambda: [0] * 4)
    virus: int = 0
    column_phase: int = 0
    row_phase: int = 0
    ceiling: int = 0

    def copy(self):
        return Config(list(self.shifts), list(self.offsets), list(self.a), list(self.b),
                      list(self.c), list(self.black), self.virus, self.column_phase, self.row_phase,
                      self.ceiling)


# header word

def header(packet_type, length, fields=0, sync=SYNC_BYTE):
    return (sync << 56) | ((packet_type & 0xF) << 52) | ((length & 0xF) << 48) | (fields & ((1 << 48) - 1))


def header_sync(word):
    return (word >> 56) & 0xFF


def header_type(word):
    return (word >> 52) & 0xF


def header_length(word):
    return (word >> 48) & 0xF


def header_fields(word):
    return word & ((1 << 48) - 1)


def block_fields(word):
    """band, index, planes of a code-block header."""
    return word & 0xF, (word >> 4) & 0x7, (word >> 8) & 0xF


# packets, each a list of words

def frame_packet(stripes):
    return [header(TYPE_FRAME, 0, stripes & 0xFFFF)]


def stripe_packet(count=34):
    return [header(TYPE_STRIPE, 0, count & 0xFF)]


def block_packet(band, index, planes, payload):
    fields = (band & 0xF) | ((index & 0x7) << 4) | ((planes & 0xF) << 8)
    return [header(TYPE_BLOCK, len(payload), fields)] + list(payload)


def section_payload(config, section):
    if section == SECTION_SHIFT:
        word = 0
        for band, shift in enumerate(config.shifts):
            word |= (shift & 0xF) << (4 * band)
        return [word]
    if section == SECTION_OFFSET:
        words = [0, 0, 0]
        for band, offset in enumerate(config.offsets):
            words[band // 4] |= (offset & 0xFFFF) << (16 * (band % 4))
        return words
    if section == SECTION_CHANNEL:
        return [(config.a[k] & 0xFFFF) | ((config.b[k] & 0xFFFF) << 16)
                | ((config.c[k] & 0xFFFF) << 32) | ((config.black[k] & 0xFFFF) << 48)
                for k in range(4)]
    return [(config.virus & 1) | ((config.column_phase & 1) << 1) | ((config.row_phase & 1) << 2)
            | ((config.ceiling & 1) << 3)]


def config_packet(config, section):
    payload = section_payload(config, section)
    return [header(TYPE_CONFIG, len(payload), section)] + payload


def config_packets(config, sections=SECTIONS):
    return [config_packet(config, section) for section in sections]


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def apply_section(config, section, payload):
    """Write one section's payload words into config, as the configuration set does."""
    if section == SECTION_SHIFT:
        config.shifts = [(payload[0] >> (4 * band)) & 0xF for band in range(10)]
    elif section == SECTION_OFFSET:
        config.offsets = [(payload[band // 4] >> (16 * (band % 4))) & 0xFFFF for band in range(10)]
    elif section == SECTION_CHANNEL:
        config.a = [payload[k] & 0xFFFF for k in range(4)]
        config.b = [_signed16((payload[k] >> 16) & 0xFFFF) for k in range(4)]
        config.c = [_signed16((payload[k] >> 32) & 0xFFFF) for k in range(4)]
        config.black = [(payload[k] >> 48) & 0xFFFF for k in range(4)]
    else:
        config.virus = payload[0] & 1
        config.column_phase = (payload[0] >> 1) & 1
        config.row_phase = (payload[0] >> 2) & 1
        config.ceiling = (payload[0] >> 3) & 1


# beats

def beats(packet):
    """AXI beats (tdata, tlast) of one packet."""
    return [(word & MASK64, index == len(packet) - 1) for index, word in enumerate(packet)]


def stream_beats(packets):
    result = []
    for packet in packets:
        result.extend(beats(packet))
    return result


def stripe_packets(blocks):
    """Packets of one stripe from its 34 code-blocks, each (band, index, planes, payload)."""
    packets = [stripe_packet(len(blocks))]
    for band, index, planes, payload in blocks:
        packets.append(block_packet(band, index, planes, payload))
    return packets


def frame_packets(stripes, config=None, sections=SECTIONS):
    """A frame: its configuration packets (if any), the frame header and its stripes."""
    packets = []
    if config is not None:
        packets.extend(config_packets(config, sections))
    packets.append(frame_packet(len(stripes)))
    for blocks in stripes:
        packets.extend(stripe_packets(blocks))
    return packets
