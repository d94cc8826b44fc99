from dataclasses import dataclass

# SIZES
CANDIDATES = 32
LINKS = 4
SECTORS = 4
CHANNELS = 512
ENTRIES = 256
TIME_BITS = 21
TIME_MODULUS = 1 << TIME_BITS
TIME_MASK = TIME_MODULUS - 1
HALF_TIME = 1 << (TIME_BITS - 1)

# WORD TYPES
TYPE_HIT = 0
TYPE_MARKER = 1
TYPE_HEADER = 2
TYPE_DATA = 3

# TARGETS
TARGET_OFFSET = 0
TARGET_MASK = 1
TARGET_SECTOR_REGISTER = 2
TARGET_RING_TABLE = 8
TARGET_TOP_REGISTER = 9

DATA_WORDS = {
    TARGET_OFFSET: 1,
    TARGET_MASK: 2,
    TARGET_SECTOR_REGISTER: 1,
    TARGET_RING_TABLE: 3,
    TARGET_TOP_REGISTER: 1,
}
TOP_TARGETS = (TARGET_RING_TABLE, TARGET_TOP_REGISTER)

# REGISTERS
REGISTER_LINK_ENABLE = 0
REGISTER_WATCHDOG_LIMIT = 1
REGISTER_ESTIMATE_STEP = 2
REGISTER_PAGE = 0
REGISTER_THRESHOLD = 1
REGISTER_VOTE_THRESHOLD = 2


def time_before(a, b):
    return 0 < (b - a) % TIME_MODULUS < HALF_TIME


def time_add(a, b):
    return (a + b) & TIME_MASK


# ENCODE
def encode_hit(channel, time):
    if not 0 <= channel < CHANNELS:
        raise ValueError(f"channel {channel} out of range")
    return (TYPE_HIT << 30) | (channel << 21) | (time & TIME_MASK)


def encode_marker(time, start=False):
    return (TYPE_MARKER << 30) | (int(bool(start)) << 29) | (time & TIME_MASK)


def encode_start(time):
    return encode_marker(time, start=True)


def encode_header(target, address):
    if not 0 <= target < 16 or not 0 <= address < 1024:
        raise ValueError(f"header target {target} address {address} out of range")
    return (TYPE_HEADER << 30) | (target << 26) | (address << 16)


def encode_data(payload):
    if not 0 <= payload < 1 << 16:
        raise ValueError(f"payload {payload} wider than 16 bits")
    return (TYPE_DATA << 30) | payload


# DECODE
@dataclass(frozen=True)
class Word:
    kind: int
    channel: int = 0
    time: int = 0
    start: bool = False
    target: int = 0
    address: int = 0
    payload: int = 0


def decode_word(word):
    kind = (word >> 30) & 3
    if kind == TYPE_HIT:
        return Word(kind, channel=(word >> 21) & 0x1FF, time=word & TIME_MASK)
    if kind == TYPE_MARKER:
        return Word(kind, time=word & TIME_MASK, start=bool((word >> 29) & 1))
    if kind == TYPE_HEADER:
        return Word(kind, target=(word >> 26) & 0xF, address=(word >> 16) & 0x3FF)
    return Word(kind, payload=word & 0xFFFF)


# PACKETS
def packet(target, address, payload):
    words = [encode_header(target, address)]
    for i in range(DATA_WORDS[target]):
        words.append(encode_data((payload >> (16 * i)) & 0xFFFF))
    return words


def offset_packet(channel, offset):
    return packet(TARGET_OFFSET, channel, offset)


def mask_packet(channel, mask):
    return packet(TARGET_MASK, channel, mask)


def sector_register_packet(register, value):
    return packet(TARGET_SECTOR_REGISTER, register, value)


def ring_entry_packet(entry, centre_x, centre_y, radius):
    return packet(TARGET_RING_TABLE, entry, ring_entry(centre_x, centre_y, radius))


def top_register_packet(register, value):
    return packet(TARGET_TOP_REGISTER, register, value)


def ring_entry(centre_x, centre_y, radius):
    return (radius << 32) | (centre_y << 16) | centre_x


def with_separators(packets, time):
    """Join packets into one link stream, each followed by a marker at time."""
    words = []
    for words_of_packet in packets:
        words.extend(words_of_packet)
        words.append(encode_marker(time))
    return words


# CONFIGURATION BUS TO THE TOP
def pack_cfg(target, address, payload):
    return (target << 58) | (address << 48) | payload


def unpack_cfg(value):
    return (value >> 58) & 0xF, (value >> 48) & 0x3FF, value & ((1 << 48) - 1)


# TABLE BANKS
def bank_contents(table):
    """Split a 512-channel table into its even and odd banks of 256 entries."""
    return list(table[0::2]), list(table[1::2])
