from model.routing import DOWNSTREAM_PORTS, UPSTREAM, BridgeRegisters
from model.tlp import (
    ATOMIC_KINDS, PME_TO_ACK, READ_KINDS, ROUTE_GATHERED, STATUS_SUCCESS, STATUS_UNSUPPORTED, Kind, bits,
    completion, message,
)

CLASS_CODE = 0x060400
DEVICE_ID = 0x0000  # parameter defaults of the top
VENDOR_ID = 0x0000
COUNTER_MODULUS = 1 << 16
BYTE_COUNT_MODULUS = 1 << 12   # 4096 bytes are sent as 0
FUNCTIONS = (0, 1, 2, 3)
PREFETCH_64BIT = 0x00010001  # bits 3:0 and 19:16 read 0001

# REGISTER OFFSETS
ID = 0x00
CLASS = 0x08
BUS_NUMBERS = 0x18
MEMORY_WINDOW = 0x20
PREFETCH_WINDOW = 0x24
PREFETCH_BASE_UPPER = 0x28
PREFETCH_LIMIT_UPPER = 0x2C
UNROUTABLE_01 = 0x40
UNROUTABLE_23 = 0x44

# Writable bits per bridge register; everything else ignores writes.
WRITABLE = {
    BUS_NUMBERS: 0x00FFFF00,
    MEMORY_WINDOW: 0xFFF0FFF0,
    PREFETCH_WINDOW: 0xFFF0FFF0,
    PREFETCH_BASE_UPPER: 0xFFFFFFFF,
    PREFETCH_LIMIT_UPPER: 0xFFFFFFFF,
}

REGISTERS = (ID, CLASS, BUS_NUMBERS, MEMORY_WINDOW, PREFETCH_WINDOW, PREFETCH_BASE_UPPER,
             PREFETCH_LIMIT_UPPER, UNROUTABLE_01, UNROUTABLE_23)


def byte_mask(byte_enables):
    return sum(0xFF << (8 * byte) for byte in range(4) if byte_enables >> byte & 1)


def enabled_bytes(byte_enables):
    return [byte for byte in range(4) if byte_enables >> byte & 1]


def read_byte_count(request):
    first = enabled_bytes(request.first_byte_enables)
    if request.length == 1:
        return first[-1] - first[0] + 1 if first else 1
    last = enabled_bytes(request.last_byte_enables)
    if not first or not last:
        raise ValueError("a read longer than 1 DW needs both byte enable fields")
    return (4 * request.length - first[0] - (3 - last[-1])) % BYTE_COUNT_MODULUS


def read_lower_address(request):
    first = enabled_bytes(request.first_byte_enables)
    return bits(request.address, 6, 2) << 2 | (first[0] if first else 0)


def atomic_byte_count(request):
    operand_bytes = 2 if request.kind == Kind.CAS else 4
    return request.length * operand_bytes % BYTE_COUNT_MODULUS


class ConfigSpace:
    """Registers, captured bus number, unroutable counters and PME_TO_Ack gathering."""

    def __init__(self, device_id=DEVICE_ID, vendor_id=VENDOR_ID):
        self.device_id = device_id & 0xFFFF
        self.vendor_id = vendor_id & 0xFFFF
        self.reset()

    def reset(self):
        self.bridges = {port: BridgeRegisters() for port in DOWNSTREAM_PORTS}
        self.captured_bus = 0
        self.unroutable = [0, 0, 0, 0]
        self.pme_arrived = set()

    # REGISTERS
    def read(self, function, offset):
        if offset == ID:
            return self.device_id << 16 | self.vendor_id
        if offset == CLASS:
            return CLASS_CODE << 8
        if function == 0:
            if offset == UNROUTABLE_01:
                return self.unroutable[1] << 16 | self.unroutable[0]
            if offset == UNROUTABLE_23:
                return self.unroutable[3] << 16 | self.unroutable[2]
            return 0
        bridge = self.bridges[function]
        if offset == BUS_NUMBERS:
            return bridge.subordinate << 16 | bridge.secondary << 8
        if offset == MEMORY_WINDOW:
            return bridge.memory_limit << 20 | bridge.memory_base << 4
        if offset == PREFETCH_WINDOW:
            return (bits(bridge.prefetch_limit, 11, 0) << 20 | bits(bridge.prefetch_base, 11, 0) << 4
                    | PREFETCH_64BIT)
        if offset == PREFETCH_BASE_UPPER:
            return bits(bridge.prefetch_base, 43, 12)
        if offset == PREFETCH_LIMIT_UPPER:
            return bits(bridge.prefetch_limit, 43, 12)
        return 0

    def write(self, function, offset, data, byte_enables):
        if function == 0 or offset not in WRITABLE:
            return
        mask = byte_mask(byte_enables) & WRITABLE[offset]
        value = (self.read(function, offset) & ~mask | data & mask) & 0xFFFFFFFF
        bridge = self.bridges[function]
        if offset == BUS_NUMBERS:
            bridge.secondary = bits(value, 15, 8)
            bridge.subordinate = bits(value, 23, 16)
        elif offset == MEMORY_WINDOW:
            bridge.memory_base = bits(value, 15, 4)
            bridge.memory_limit = bits(value, 31, 20)
        elif offset == PREFETCH_WINDOW:
            bridge.prefetch_base = bits(bridge.prefetch_base, 43, 12) << 12 | bits(value, 15, 4)
            bridge.prefetch_limit = bits(bridge.prefetch_limit, 43, 12) << 12 | bits(value, 31, 20)
        elif offset == PREFETCH_BASE_UPPER:
            bridge.prefetch_base = value << 12 | bits(bridge.prefetch_base, 11, 0)
        elif offset == PREFETCH_LIMIT_UPPER:
            bridge.prefetch_limit = value << 12 | bits(bridge.prefetch_limit, 11, 0)

    def count_unroutable(self, port):
        self.unroutable[port] = (self.unroutable[port] + 1) % COUNTER_MODULUS

    # COMPLETIONS
    def _completion(self, request, function, status, data=None, byte_count=4, lower_address=0, locked=False):
        return completion(
            requester=request.requester_id,
            tag=request.tag,
            completer=self.captured_bus << 8 | function,
            status=status,
            byte_count=byte_count,
            lower_address=lower_address,
            payload=() if data is None else (data,),
            tc=request.tc,
            attr=request.attr,
            locked=locked,
        )

    def unsupported_request(self, request, port):
        if request.kind in READ_KINDS:
            return self._completion(request, port, STATUS_UNSUPPORTED, byte_count=read_byte_count(request),
                                    lower_address=read_lower_address(request),
                                    locked=request.kind == Kind.MRDLK)
        if request.kind in ATOMIC_KINDS:
            return self._completion(request, port, STATUS_UNSUPPORTED, byte_count=atomic_byte_count(request))
        return self._completion(request, port, STATUS_UNSUPPORTED)

    def serves(self, request):
        return (request.config_device == 0
                and request.config_function in FUNCTIONS
                and request.length_field == 1
                and not (request.kind == Kind.CFGWR0 and request.ep))

    def type0_request(self, request):
        """Completion for a Type 0 configuration request taken from port 0."""
        if request.kind == Kind.CFGWR0:
            self.captured_bus = request.target_bus
        if not self.serves(request):
            return self.unsupported_request(request, UPSTREAM)
        function = request.config_function
        offset = request.config_offset
        if request.kind == Kind.CFGWR0:
            self.write(function, offset, request.payload[0], request.first_byte_enables)
            return self._completion(request, function, STATUS_SUCCESS)
        return self._completion(request, function, STATUS_SUCCESS, self.read(function, offset))

    # MESSAGES
    def gather_pme_to_ack(self, port):
        self.pme_arrived.add(port)
        if self.pme_arrived != set(DOWNSTREAM_PORTS):
            return None
        self.pme_arrived = set()
        return message(ROUTE_GATHERED, PME_TO_ACK, requester=self.captured_bus << 8)
