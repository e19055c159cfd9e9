"""Slot layout, table descriptors and the SDRAM address map."""
from dataclasses import dataclass

CHANNELS = 4
SLOT_BYTES = 72
ELEMENTS = 64
SLOTS_PER_PAGE = 28
SDRAM_BANKS = 4
SDRAM_ROWS = 8192
CHANNEL_SLOTS = SDRAM_BANKS * SDRAM_ROWS * SLOTS_PER_PAGE
GLOBAL_SLOTS = CHANNELS * CHANNEL_SLOTS
TABLES = 64


@dataclass(frozen=True)
class Location:
    channel: int
    slot: int
    page: int
    bank: int
    row: int
    column: int


def locate(g):
    if not 0 <= g < GLOBAL_SLOTS:
        raise ValueError(f"global slot {g} is beyond the device")
    slot = g // CHANNELS
    page = slot // SLOTS_PER_PAGE
    return Location(channel=g % CHANNELS, slot=slot, page=page,
                    bank=page % SDRAM_BANKS, row=page // SDRAM_BANKS,
                    column=18 * (slot % SLOTS_PER_PAGE))


def global_slot(channel, slot):
    return slot * CHANNELS + channel


def pack_slot(elements, scale):
    if len(elements) != ELEMENTS:
        raise ValueError("a slot holds 64 elements")
    if not 0 <= scale <= 255 or any(not -128 <= e <= 127 for e in elements):
        raise ValueError("element or scale out of range")
    return bytes(e & 0xFF for e in elements) + bytes([scale]) + bytes(7)


def unpack_slot(data):
    if len(data) != SLOT_BYTES or any(data[65:]):
        raise ValueError("malformed slot")
    elements = [b - 256 if b >= 128 else b for b in data[:ELEMENTS]]
    return elements, data[64]


def slot_words(data):
    """Slot as 18 little-endian 32-bit SDRAM words."""
    return [int.from_bytes(data[4 * w:4 * w + 4], "little") for w in range(18)]


@dataclass
class Descriptor:
    enable: bool = False
    base: int = 0
    count: int = 0


def resolve(descriptor, row, reserved=0):
    """Global slot of an in-range lookup, or None when it is out of range."""
    if descriptor is None or not descriptor.enable or reserved:
        return None
    if row >= descriptor.count:
        return None
    # Compare the untruncated sum so that a base near the top of the 22-bit
    # range can never wrap round into another table.
    g = descriptor.base + row
    if g >= GLOBAL_SLOTS:
        return None
    return g
