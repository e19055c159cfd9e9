import pytest

from model import slots
from model.slots import Descriptor, Location


def test_sizes():
    assert slots.CHANNEL_SLOTS == 917504
    assert slots.GLOBAL_SLOTS == 3670016


@pytest.mark.parametrize("g, location", [
    (0, Location(0, 0, 0, 0, 0, 0)),
    (5, Location(1, 1, 0, 0, 0, 18)),
    (4 * 27 + 3, Location(3, 27, 0, 0, 0, 486)),
    (4 * 28, Location(0, 28, 1, 1, 0, 0)),
    (4 * 28 * 4 + 2, Location(2, 112, 4, 0, 1, 0)),
    (3670015, Location(3, 917503, 32767, 3, 8191, 486)),
])
def test_address_map(g, location):
    assert slots.locate(g) == location
    assert slots.global_slot(location.channel, location.slot) == g


def test_address_map_rejects_beyond_device():
    with pytest.raises(ValueError):
        slots.locate(3670016)


def test_slot_packing():
    elements = list(range(-32, 32))
    data = slots.pack_slot(elements, 255)
    assert len(data) == 72 and data[64] == 255 and data[0] == 0xE0
    assert slots.unpack_slot(data) == (elements, 255)
    words = slots.slot_words(data)
    assert len(words) == 18 and words[0] == 0xE3E2E1E0 and words[16] == 255
    with pytest.raises(ValueError):
        slots.unpack_slot(data[:71] + b"\x01")


def test_bounds():
    table = Descriptor(enable=True, base=1000, count=10)
    assert slots.resolve(table, 0) == 1000
    assert slots.resolve(table, 9) == 1009
    assert slots.resolve(table, 10) is None
    assert slots.resolve(table, 0, reserved=1) is None
    assert slots.resolve(Descriptor(enable=False, base=1000, count=10), 0) is None
    near_top = Descriptor(enable=True, base=3670010, count=100)
    assert slots.resolve(near_top, 5) == 3670015
    assert slots.resolve(near_top, 6) is None
    wrapping = Descriptor(enable=True, base=0x3FFFFF, count=0x3FFFFF)
    assert slots.resolve(wrapping, 2) is None
