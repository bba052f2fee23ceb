import pytest

from model import tlp as t
from model.config_space import ConfigSpace
from model.routing import BridgeRegisters

DEVICE_ID = 0x5A01
VENDOR_ID = 0x1D0F


@pytest.fixture
def space():
    return ConfigSpace(DEVICE_ID, VENDOR_ID)


@pytest.mark.parametrize("function", [0, 1, 2, 3])
def test_constants(space, function):
    assert space.read(function, 0x00) == 0x5A011D0F
    assert space.read(function, 0x08) == 0x06040000


@pytest.mark.parametrize("function", [0, 1, 2, 3])
def test_identifiers_default_to_zero(function):
    assert ConfigSpace().read(function, 0x00) == 0x00000000


def test_reset_values(space):
    for function in (1, 2, 3):
        assert space.read(function, 0x18) == 0x0000FF00
        assert space.read(function, 0x20) == 0x0000FFF0
        assert space.read(function, 0x24) == 0x0001FFF1
        assert space.read(function, 0x28) == 0xFFFFFFFF
        assert space.read(function, 0x2C) == 0x00000000
    assert space.read(0, 0x40) == 0
    assert space.read(0, 0x44) == 0
    assert space.captured_bus == 0


def test_reset_restores_empty_values(space):
    space.write(2, 0x18, 0x00060500, 0xF)
    space.write(2, 0x28, 0x00000001, 0xF)
    space.count_unroutable(2)
    space.captured_bus = 0x40
    space.reset()
    assert space.read(2, 0x18) == 0x0000FF00
    assert space.read(2, 0x28) == 0xFFFFFFFF
    assert space.read(0, 0x44) == 0
    assert space.captured_bus == 0


@pytest.mark.parametrize("offset", [0x04, 0x0C, 0x10, 0x1C, 0x3C, 0x48, 0xFC, 0x100, 0xFFC])
def test_unlisted_registers_read_zero_and_ignore_writes(space, offset):
    for function in (0, 1, 2, 3):
        space.write(function, offset, 0xFFFFFFFF, 0xF)
        assert space.read(function, offset) == 0


def test_bus_numbers_with_byte_enables(space):
    space.write(1, 0x18, 0xFFAABBCC, 0xF)
    assert space.read(1, 0x18) == 0x00AABB00
    assert space.bridges[1].secondary == 0xBB
    assert space.bridges[1].subordinate == 0xAA

    space.write(1, 0x18, 0x00110000, 0x4)
    assert space.read(1, 0x18) == 0x0011BB00
    space.write(1, 0x18, 0x00002200, 0x1)
    assert space.read(1, 0x18) == 0x0011BB00
    space.write(1, 0x18, 0x00002200, 0x2)
    assert space.read(1, 0x18) == 0x00112200
    space.write(1, 0x18, 0x12345678, 0x0)
    assert space.read(1, 0x18) == 0x00112200
    assert space.read(2, 0x18) == 0x0000FF00


def test_memory_window_byte_enables(space):
    space.write(2, 0x20, 0xFFFFFFFF, 0xF)
    assert space.read(2, 0x20) == 0xFFF0FFF0
    space.write(2, 0x20, 0x00000000, 0x1)   # base bits 23:20 only
    assert space.read(2, 0x20) == 0xFFF0FF00
    space.write(2, 0x20, 0x00000000, 0x4)   # limit bits 23:20 only
    assert space.read(2, 0x20) == 0xFF00FF00
    assert space.bridges[2].memory_base == 0xFF0
    assert space.bridges[2].memory_limit == 0xFF0


def test_prefetchable_window_and_upper_halves(space):
    space.write(3, 0x24, 0x123F4560, 0xF)
    assert space.read(3, 0x24) == 0x12314561
    space.write(3, 0x28, 0x00000004, 0xF)
    space.write(3, 0x2C, 0x80000009, 0xF)
    assert space.bridges[3].prefetch_base == 0x4_456
    assert space.bridges[3].prefetch_limit == 0x80000009_123
    space.write(3, 0x2C, 0xAA00BB00, 0xA)   # bytes 1 and 3
    assert space.read(3, 0x2C) == 0xAA00BB09
    space.write(3, 0x24, 0x0000FFF0, 0x3)
    assert space.read(3, 0x24) == 0x1231FFF1


def test_function0_ignores_bridge_writes(space):
    space.write(0, 0x18, 0x00030200, 0xF)
    space.write(0, 0x20, 0x00F000F0, 0xF)
    assert space.read(0, 0x18) == 0
    assert space.read(0, 0x20) == 0
    assert all(bridge == BridgeRegisters() for bridge in space.bridges.values())


def test_read_only_registers_ignore_writes(space):
    for function in (0, 1, 2, 3):
        space.write(function, 0x00, 0, 0xF)
        space.write(function, 0x08, 0, 0xF)
        assert space.read(function, 0x00) == 0x5A011D0F
        assert space.read(function, 0x08) == 0x06040000
    space.write(0, 0x40, 0xFFFFFFFF, 0xF)
    assert space.read(0, 0x40) == 0


def test_counters_and_wrap(space):
    for _ in range(3):
        space.count_unroutable(0)
    space.count_unroutable(3)
    assert space.read(0, 0x40) == 0x00000003
    assert space.read(0, 0x44) == 0x00010000
    space.unroutable[1] = 0xFFFF
    space.count_unroutable(1)
    assert space.read(0, 0x40) == 0x00000003


def test_read_completion_fields(space):
    space.write(2, 0x18, 0x00060500, 0xF)
    request = t.config_request(0x01, 0, 2, 0x18, requester=0x0010, tag=0x155, tc=3, attr=0b101)
    done = space.type0_request(request)
    assert done.header[:3] == (0x4A3C1001, 0x00020004, 0x00105500)
    assert done.payload == (0x00060500,)


def test_write_completion_and_captured_bus(space):
    request = t.config_request(0x07, 0, 1, 0x18, write=True, data=0x00090800, requester=0x0000, tag=0x12)
    done = space.type0_request(request)
    assert space.captured_bus == 0x07
    assert done.header[:3] == (0x0A000000, 0x07010004, 0x00001200)
    assert done.payload == ()
    assert space.read(1, 0x18) == 0x00090800


def test_every_write_reports_its_own_bus(space):
    for bus, function, byte_enables in ((0x10, 0, 0xF), (0x20, 3, 0x0), (0x30, 2, 0x1), (0x00, 1, 0xF)):
        done = space.type0_request(t.config_request(bus, 0, function, 0x3C, write=True, first_be=byte_enables))
        assert done.header[1] >> 16 == bus << 8 | function
        assert space.captured_bus == bus


def test_poisoned_write_is_not_applied(space):
    space.write(1, 0x20, 0x12301200, 0xF)
    done = space.type0_request(t.config_request(0x05, 0, 1, 0x20, write=True, data=0x45604560, ep=1,
                                                requester=0x0000, tag=0x33))
    assert space.read(1, 0x20) == 0x12301200
    assert space.captured_bus == 0x05
    assert done.header[:3] == (0x0A000000, 0x05002004, 0x00003300)
    assert done.ep == 0


def test_poisoned_read_is_served(space):
    done = space.type0_request(t.config_request(0x05, 0, 0, 0x08, ep=1))
    assert t.bits(done.header[1], 15, 13) == t.STATUS_SUCCESS
    assert done.payload == (0x06040000,)


def test_read_does_not_capture_bus(space):
    space.type0_request(t.config_request(0x09, 0, 0, 0x00))
    assert space.captured_bus == 0


def test_byte_enables_ignored_on_reads(space):
    done = space.type0_request(t.config_request(0, 0, 0, 0x08, first_be=0x1))
    assert done.payload == (0x06040000,)


@pytest.mark.parametrize("request_", [
    t.config_request(0x2B, 1, 0, 0x00),
    t.config_request(0x2B, 31, 0, 0x00),
    t.config_request(0x2B, 0, 4, 0x00),
    t.config_request(0x2B, 0, 7, 0x00),
    t.config_request(0x2B, 0, 0, 0x00, length=2),
    t.config_request(0x2B, 0, 0, 0x00, length=1024),
    t.config_request(0x2B, 0, 1, 0x18, write=True, data=0x00030200, length=2),
    t.config_request(0x2B, 2, 1, 0x18, write=True, data=0x00030200),
    t.config_request(0x2B, 0, 6, 0x18, write=True, data=0x00030200),
])
def test_unsupported_configuration(space, request_):
    space.captured_bus = 0x11
    done = space.type0_request(request_)
    assert t.bits(done.header[1], 15, 13) == t.STATUS_UNSUPPORTED
    assert done.dw0 == 0x0A000000
    assert t.bits(done.header[1], 11, 0) == 4
    assert t.bits(done.header[1], 23, 16) == 0   # device 0, function of port 0
    assert space.read(1, 0x18) == 0x0000FF00
    # Unsupported writes capture the bus too, before the completion is made.
    expected_bus = 0x2B if request_.kind == t.Kind.CFGWR0 else 0x11
    assert space.captured_bus == expected_bus
    assert t.bits(done.header[1], 31, 24) == expected_bus


def test_unsupported_request_function_is_receiving_port(space):
    space.captured_bus = 0x21
    request = t.memory_request(0x9000_0000, requester=0x0540, tag=0x301, tc=7, attr=0b010)
    done = space.unsupported_request(request, 3)
    assert done.header[:3] == (0x0AF82000, 0x21032004, 0x05400100)


def test_pme_to_ack_gathering(space):
    space.captured_bus = 0x11
    assert space.gather_pme_to_ack(1) is None
    assert space.gather_pme_to_ack(2) is None
    assert space.gather_pme_to_ack(2) is None
    acknowledge = space.gather_pme_to_ack(3)
    assert acknowledge.header == (0x35000000, 0x1100001B, 0, 0)
    assert acknowledge.beats() == [0x1100001B_35000000]
    assert space.gather_pme_to_ack(3) is None
    assert space.gather_pme_to_ack(1) is None
    assert space.gather_pme_to_ack(2) is not None


# UNSUPPORTED REQUEST BYTE COUNT AND LOWER ADDRESS
def read_request(address, length=1, first_be=0xF, last_be=None, locked=False):
    request = t.memory_request(address, length=length, first_be=first_be, last_be=last_be)
    if locked:
        request = request.with_dw0(request.dw0 | 1 << 24)
    return request


def count_and_address(done):
    return t.bits(done.header[1], 11, 0), t.bits(done.header[2], 6, 0)


@pytest.mark.parametrize("first_be, byte_count, low_bits", [
    (0b1111, 4, 0), (0b1001, 4, 0), (0b1101, 4, 0), (0b1011, 4, 0),
    (0b0111, 3, 0), (0b0101, 3, 0), (0b1110, 3, 1), (0b1010, 3, 1),
    (0b0011, 2, 0), (0b0110, 2, 1), (0b1100, 2, 2),
    (0b0001, 1, 0), (0b0010, 1, 1), (0b0100, 1, 2), (0b1000, 1, 3), (0b0000, 1, 0),
])
def test_one_dw_read_byte_count(space, first_be, byte_count, low_bits):
    done = space.unsupported_request(read_request(0x0000_1254, first_be=first_be, last_be=0), 0)
    assert count_and_address(done) == (byte_count, 0x54 | low_bits)


def test_unsupported_read_example(space):
    space.captured_bus = 0x03
    done = space.unsupported_request(t.memory_request(0x1234, first_be=0b0001, requester=0x0010, tag=0x21), 0)
    assert done.header[:3] == (0x0A000000, 0x03002001, 0x00102134)


@pytest.mark.parametrize("length, first_be, last_be, byte_count", [
    (64, 0xF, 0xF, 256),
    (2, 0xF, 0xF, 8),
    (3, 0b1100, 0b0011, 8),
    (2, 0b1000, 0b0001, 2),
    (32, 0b1110, 0b0111, 126),
    (0, 0xF, 0xF, 0),           # 1024 DW, 4096 bytes sent as 0
    (0, 0b1000, 0b0001, 4090),
])
def test_longer_read_byte_count(space, length, first_be, last_be, byte_count):
    done = space.unsupported_request(read_request(0x0000_2040, length, first_be, last_be), 0)
    assert done.header[1] & 0xFFF == byte_count


def test_four_dw_read_lower_address_from_dw3(space):
    request = read_request(0x9_0000_1268, first_be=0b0100, last_be=0)
    assert request.four_dw
    done = space.unsupported_request(request, 0)
    assert count_and_address(done) == (1, 0x6A)


def test_locked_read_gets_locked_completion(space):
    request = read_request(0x0000_3014, length=2, first_be=0b1110, last_be=0b0111, locked=True)
    assert request.kind == t.Kind.MRDLK
    done = space.unsupported_request(request, 2)
    assert done.kind == t.Kind.CPLLK
    assert done.dw0 == 0x0B000000
    assert t.bits(done.header[1], 15, 13) == t.STATUS_UNSUPPORTED
    assert t.bits(done.header[1], 23, 16) == 2
    assert count_and_address(done) == (6, 0x15)


@pytest.mark.parametrize("type_, length, byte_count", [
    (0b01100, 2, 8), (0b01100, 1, 4), (0b01101, 1, 4), (0b01101, 2, 8), (0b01110, 4, 8), (0b01110, 8, 16),
])
def test_atomic_byte_count(space, type_, length, byte_count):
    done = space.unsupported_request(t.atomic_request(0x0000_4054, type_, length=length), 1)
    assert done.kind == t.Kind.CPL
    assert count_and_address(done) == (byte_count, 0)


@pytest.mark.parametrize("request_", [
    t.raw(0x02000001, 0x00000001, 0x0000_1234),                     # IORd
    t.raw(0x42000001, 0x00000003, 0x0000_1234, payload=(5,)),      # IOWr
    t.config_request(0x01, 1, 0, 0x08, first_be=0x1),
    t.config_request(0x01, 0, 0, 0x08, write=True, first_be=0x2, ep=1),
])
def test_other_unsupported_keep_four_and_zero(space, request_):
    done = space.unsupported_request(request_, 0)
    assert count_and_address(done) == (4, 0)
    assert done.kind == t.Kind.CPL
