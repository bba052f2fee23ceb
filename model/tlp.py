import zlib
from dataclasses import dataclass, field, replace
from enum import Enum

MASK32 = 0xFFFFFFFF
MAX_EXTENT = 32
NP_MAX_EXTENT = 4

# FLOW CONTROL CLASSES
POSTED = 0
NON_POSTED = 1
COMPLETION = 2

# FMT
FMT_3DW = 0b000
FMT_4DW = 0b001
FMT_3DW_DATA = 0b010
FMT_4DW_DATA = 0b011
FMT_PREFIX = 0b100

# MESSAGE ROUTING SUBFIELD
ROUTE_TO_ROOT = 0b000
ROUTE_BY_ADDRESS = 0b001
ROUTE_BY_ID = 0b010
ROUTE_BROADCAST = 0b011
ROUTE_LOCAL = 0b100
ROUTE_GATHERED = 0b101

# MESSAGE CODES
PME_TURN_OFF = 0x19
PME_TO_ACK = 0x1B

# COMPLETION STATUS
STATUS_SUCCESS = 0b000
STATUS_UNSUPPORTED = 0b001


class Kind(Enum):
    MRD = "MRd"
    MRDLK = "MRdLk"
    MWR = "MWr"
    IORD = "IORd"
    IOWR = "IOWr"
    CFGRD0 = "CfgRd0"
    CFGWR0 = "CfgWr0"
    CFGRD1 = "CfgRd1"
    CFGWR1 = "CfgWr1"
    MSG = "Msg"
    MSGD = "MsgD"
    CPL = "Cpl"
    CPLD = "CplD"
    CPLLK = "CplLk"
    CPLDLK = "CplDLk"
    FETCHADD = "FetchAdd"
    SWAP = "Swap"
    CAS = "CAS"
    PREFIX = "prefix"
    RESERVED = "reserved"


# FMT AND TYPE TABLE
# Encodings outside this table have no class and are routed as unroutable.
_KINDS = {
    (FMT_3DW, 0b00000): Kind.MRD,
    (FMT_4DW, 0b00000): Kind.MRD,
    (FMT_3DW, 0b00001): Kind.MRDLK,
    (FMT_4DW, 0b00001): Kind.MRDLK,
    (FMT_3DW_DATA, 0b00000): Kind.MWR,
    (FMT_4DW_DATA, 0b00000): Kind.MWR,
    (FMT_3DW, 0b00010): Kind.IORD,
    (FMT_3DW_DATA, 0b00010): Kind.IOWR,
    (FMT_3DW, 0b00100): Kind.CFGRD0,
    (FMT_3DW_DATA, 0b00100): Kind.CFGWR0,
    (FMT_3DW, 0b00101): Kind.CFGRD1,
    (FMT_3DW_DATA, 0b00101): Kind.CFGWR1,
    (FMT_3DW, 0b01010): Kind.CPL,
    (FMT_3DW_DATA, 0b01010): Kind.CPLD,
    (FMT_3DW, 0b01011): Kind.CPLLK,
    (FMT_3DW_DATA, 0b01011): Kind.CPLDLK,
    (FMT_3DW_DATA, 0b01100): Kind.FETCHADD,
    (FMT_4DW_DATA, 0b01100): Kind.FETCHADD,
    (FMT_3DW_DATA, 0b01101): Kind.SWAP,
    (FMT_4DW_DATA, 0b01101): Kind.SWAP,
    (FMT_3DW_DATA, 0b01110): Kind.CAS,
    (FMT_4DW_DATA, 0b01110): Kind.CAS,
}
for _routing in range(8):
    _KINDS[(FMT_4DW, 0b10000 | _routing)] = Kind.MSG
    _KINDS[(FMT_4DW_DATA, 0b10000 | _routing)] = Kind.MSGD

_CLASSES = {
    Kind.MWR: POSTED,
    Kind.MSG: POSTED,
    Kind.MSGD: POSTED,
    Kind.MRD: NON_POSTED,
    Kind.MRDLK: NON_POSTED,
    Kind.IORD: NON_POSTED,
    Kind.IOWR: NON_POSTED,
    Kind.CFGRD0: NON_POSTED,
    Kind.CFGWR0: NON_POSTED,
    Kind.CFGRD1: NON_POSTED,
    Kind.CFGWR1: NON_POSTED,
    Kind.FETCHADD: NON_POSTED,
    Kind.SWAP: NON_POSTED,
    Kind.CAS: NON_POSTED,
    Kind.CPL: COMPLETION,
    Kind.CPLD: COMPLETION,
    Kind.CPLLK: COMPLETION,
    Kind.CPLDLK: COMPLETION,
}

MEMORY_KINDS = {Kind.MRD, Kind.MRDLK, Kind.MWR, Kind.FETCHADD, Kind.SWAP, Kind.CAS}
CONFIG_KINDS = {Kind.CFGRD0, Kind.CFGWR0, Kind.CFGRD1, Kind.CFGWR1}
COMPLETION_KINDS = {Kind.CPL, Kind.CPLD, Kind.CPLLK, Kind.CPLDLK}
READ_KINDS = {Kind.MRD, Kind.MRDLK}
ATOMIC_KINDS = {Kind.FETCHADD, Kind.SWAP, Kind.CAS}


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def make_dw0(fmt, type_, length=0, tc=0, attr=0, td=0, ep=0, t9=0, t8=0, ln=0, th=0, at=0):
    return ((fmt & 0x7) << 29
            | (type_ & 0x1F) << 24
            | (t9 & 1) << 23
            | (tc & 0x7) << 20
            | (t8 & 1) << 19
            | ((attr >> 2) & 1) << 18
            | (ln & 1) << 17
            | (th & 1) << 16
            | (td & 1) << 15
            | (ep & 1) << 14
            | (attr & 0x3) << 12
            | (at & 0x3) << 10
            | (length & 0x3FF))


@dataclass(frozen=True)
class Tlp:
    """One TLP as header DWs, payload DWs and digest, in the PCIe field layout."""

    header: tuple = (0, 0, 0, 0)
    payload: tuple = ()
    digest: int = 0
    header_dw3_spare: int = 0  # beat 0 bits 127:96 of a 3-DW header without digest
    label: str = field(default="", compare=False)

    # HEADER FIELDS
    @property
    def dw0(self):
        return self.header[0]

    @property
    def fmt(self):
        return bits(self.dw0, 31, 29)

    @property
    def type(self):
        return bits(self.dw0, 28, 24)

    @property
    def td(self):
        return bits(self.dw0, 15, 15)

    @property
    def ep(self):
        return bits(self.dw0, 14, 14)

    @property
    def tc(self):
        return bits(self.dw0, 22, 20)

    @property
    def attr(self):
        return bits(self.dw0, 18, 18) << 2 | bits(self.dw0, 13, 12)

    @property
    def length_field(self):
        return bits(self.dw0, 9, 0)

    @property
    def length(self):
        return self.length_field or 1024

    # Fmt bits 1:0 give the size of every TLP, those of no class included.
    @property
    def four_dw(self):
        return bits(self.fmt, 0, 0) == 1

    @property
    def has_data(self):
        return bits(self.fmt, 1, 1) == 1

    @property
    def kind(self):
        if self.fmt == FMT_PREFIX:
            return Kind.PREFIX
        return _KINDS.get((self.fmt, self.type), Kind.RESERVED)

    @property
    def credit_class(self):
        return _CLASSES.get(self.kind)

    @property
    def requester_id(self):
        return bits(self.header[1], 31, 16)

    @property
    def tag(self):
        tag_dw = self.header[2] if self.kind in COMPLETION_KINDS else self.header[1]
        return bits(self.dw0, 23, 23) << 9 | bits(self.dw0, 19, 19) << 8 | bits(tag_dw, 15, 8)

    @property
    def first_byte_enables(self):
        return bits(self.header[1], 3, 0)

    @property
    def last_byte_enables(self):
        return bits(self.header[1], 7, 4)

    @property
    def message_code(self):
        return bits(self.header[1], 7, 0)

    @property
    def message_routing(self):
        return bits(self.type, 2, 0)

    @property
    def address(self):
        if self.four_dw:
            return (self.header[2] & MASK32) << 32 | (self.header[3] & 0xFFFFFFFC)
        return self.header[2] & 0xFFFFFFFC

    @property
    def target_bus(self):
        return bits(self.header[2], 31, 24)

    @property
    def config_device(self):
        return bits(self.header[2], 23, 19)

    @property
    def config_function(self):
        return bits(self.header[2], 18, 16)

    @property
    def config_offset(self):
        return bits(self.header[2], 11, 8) << 8 | bits(self.header[2], 7, 2) << 2

    @property
    def completion_status(self):
        return bits(self.header[1], 15, 13)

    # SIZE AND CREDITS
    @property
    def extent(self):
        if self.has_data:
            return 1 + ceil_div(self.length + self.td, 4)
        if self.four_dw:
            return 1 + self.td
        return 1

    @property
    def data_credits(self):
        return ceil_div(self.length, 4) if self.has_data else 0

    # BEATS
    def trailer_dws(self):
        dws = list(self.payload)
        if self.td and (self.has_data or self.four_dw):
            dws.append(self.digest)
        return dws

    def beats(self):
        if self.four_dw:
            dw3 = self.header[3]
        elif self.td and not self.has_data:
            dw3 = self.digest
        else:
            dw3 = self.header_dw3_spare
        header_beat = (self.header[0] & MASK32
                       | (self.header[1] & MASK32) << 32
                       | (self.header[2] & MASK32) << 64
                       | (dw3 & MASK32) << 96)
        beats = [header_beat]
        trailer = self.trailer_dws()
        for start in range(0, len(trailer), 4):
            beat = 0
            for index, dw in enumerate(trailer[start:start + 4]):
                beat |= (dw & MASK32) << (32 * index)
            beats.append(beat)
        return beats

    @classmethod
    def from_beats(cls, beats):
        header_beat = beats[0]
        dws = [bits(header_beat, 32 * i + 31, 32 * i) for i in range(4)]
        probe = cls(header=tuple(dws))
        trailer = []
        for beat in beats[1:]:
            trailer += [bits(beat, 32 * i + 31, 32 * i) for i in range(4)]
        payload = tuple(trailer[:probe.length]) if probe.has_data else ()
        digest = 0
        spare = 0
        if probe.td and (probe.has_data or probe.four_dw):
            digest = trailer[len(payload)]
        elif probe.td:
            digest = dws[3]
        if not probe.four_dw and not (probe.td and not probe.has_data):
            spare = dws[3]
        header = tuple(dws) if probe.four_dw else (dws[0], dws[1], dws[2], 0)
        return cls(header=header, payload=payload, digest=digest, header_dw3_spare=spare)

    # VARIANTS
    def with_dw0(self, dw0):
        return replace(self, header=(dw0 & MASK32,) + tuple(self.header[1:]))

    def to_type0(self):
        return self.with_dw0(self.dw0 & ~(1 << 24))

    def describe(self):
        text = f"{self.kind.value}"
        if self.kind in MEMORY_KINDS:
            text += f" addr=0x{self.address:x}"
        if self.kind in COMPLETION_KINDS or self.kind in CONFIG_KINDS:
            text += f" bus=0x{self.target_bus:02x}"
        if self.has_data:
            text += f" len={self.length}"
        return text


def placeholder_digest(header, payload):
    # The block never checks ECRC, so any stable value serves as a digest.
    data = b"".join((dw & MASK32).to_bytes(4, "little") for dw in list(header) + list(payload))
    return zlib.crc32(data)


def _finish(dw0, dw1, dw2, dw3, payload, td, label):
    spare = 0
    if not bits(dw0, 29, 29):
        spare, dw3 = dw3, 0
    header = (dw0 & MASK32, dw1 & MASK32, dw2 & MASK32, dw3 & MASK32)
    payload = tuple(dw & MASK32 for dw in payload)
    digest = placeholder_digest(header, payload) if td else 0
    if td and not payload and not bits(dw0, 29, 29):
        spare = 0
    return Tlp(header=header, payload=payload, digest=digest, header_dw3_spare=spare & MASK32, label=label)


def _payload_or_pattern(payload, length, seed):
    if payload is not None:
        if len(payload) != length:
            raise ValueError("payload does not match Length")
        return payload
    return [(seed * 0x01000193 + index * 0x9E3779B1) & MASK32 for index in range(length)]


# BUILDERS
def memory_request(address, write=False, length=1, requester=0x0100, tag=0, first_be=0xF, last_be=None,
                   payload=None, tc=0, attr=0, td=0, ep=0, four_dw=None, label=""):
    if four_dw is None:
        four_dw = address >= 1 << 32
    if last_be is None:
        last_be = 0 if length == 1 else 0xF
    fmt = (FMT_4DW if four_dw else FMT_3DW) | (0b010 if write else 0)
    dw0 = make_dw0(fmt, 0b00000, length=length % 1024, tc=tc, attr=attr, td=td, ep=ep,
                   t9=tag >> 9, t8=tag >> 8)
    dw1 = requester << 16 | (tag & 0xFF) << 8 | (last_be & 0xF) << 4 | (first_be & 0xF)
    if four_dw:
        dw2, dw3 = address >> 32, address & 0xFFFFFFFC
    else:
        dw2, dw3 = address & 0xFFFFFFFC, 0
    data = _payload_or_pattern(payload, length, address ^ tag) if write else []
    return _finish(dw0, dw1, dw2, dw3, data, td, label)


def atomic_request(address, type_, length=1, requester=0x0100, tag=0, payload=None, td=0, four_dw=None, label=""):
    if four_dw is None:
        four_dw = address >= 1 << 32
    fmt = FMT_4DW_DATA if four_dw else FMT_3DW_DATA
    dw0 = make_dw0(fmt, type_, length=length, td=td, t9=tag >> 9, t8=tag >> 8)
    dw1 = requester << 16 | (tag & 0xFF) << 8 | 0xF
    if four_dw:
        dw2, dw3 = address >> 32, address & 0xFFFFFFFC
    else:
        dw2, dw3 = address & 0xFFFFFFFC, 0
    return _finish(dw0, dw1, dw2, dw3, _payload_or_pattern(payload, length, address), td, label)


def config_request(bus, device, function, offset, write=False, type1=False, data=0, requester=0x0000,
                   tag=0, first_be=0xF, length=1, tc=0, attr=0, td=0, ep=0, label=""):
    fmt = FMT_3DW_DATA if write else FMT_3DW
    type_ = 0b00101 if type1 else 0b00100
    dw0 = make_dw0(fmt, type_, length=length % 1024, tc=tc, attr=attr, td=td, ep=ep, t9=tag >> 9, t8=tag >> 8)
    dw1 = requester << 16 | (tag & 0xFF) << 8 | (first_be & 0xF)
    dw2 = (bus & 0xFF) << 24 | (device & 0x1F) << 19 | (function & 0x7) << 16 | (offset & 0xFFC)
    payload = ([data] + [0] * (length - 1)) if write else []
    return _finish(dw0, dw1, dw2, 0, payload, td, label)


def completion(requester, tag, completer=0x0000, status=STATUS_SUCCESS, byte_count=4, lower_address=0,
               payload=(), tc=0, attr=0, td=0, ep=0, locked=False, label=""):
    fmt = FMT_3DW_DATA if payload else FMT_3DW
    type_ = 0b01011 if locked else 0b01010
    dw0 = make_dw0(fmt, type_, length=len(payload) % 1024, tc=tc, attr=attr, td=td, ep=ep,
                   t9=tag >> 9, t8=tag >> 8)
    dw1 = completer << 16 | (status & 0x7) << 13 | (byte_count & 0xFFF)
    dw2 = requester << 16 | (tag & 0xFF) << 8 | (lower_address & 0x7F)
    return _finish(dw0, dw1, dw2, 0, payload, td, label)


def message(routing, code, requester=0x0000, tag=0, dw2=0, dw3=0, payload=(), td=0, label=""):
    fmt = FMT_4DW_DATA if payload else FMT_4DW
    dw0 = make_dw0(fmt, 0b10000 | routing, length=len(payload) % 1024, td=td)
    dw1 = requester << 16 | (tag & 0xFF) << 8 | (code & 0xFF)
    return _finish(dw0, dw1, dw2, dw3, payload, td, label)


def raw(dw0, dw1=0, dw2=0, dw3=0, payload=(), label=""):
    return _finish(dw0, dw1, dw2, dw3, payload, bits(dw0, 15, 15), label)
