# ============================================================================
# formats.py
# Requests, runs, descriptors and host memory
# ============================================================================

from dataclasses import dataclass

MASK64 = (1 << 64) - 1
LINE_BYTES = 64
ENTRIES_PER_LINE = 8

FAULT_NONE = 0
FAULT_KEY = 1
FAULT_BOUNDS = 2
FAULT_RIGHTS = 3
FAULT_DOMAIN = 4
FAULT_NOT_PRESENT = 5
FAULT_HOST_READ = 6

CMD_INV_KEY = 1
CMD_INV_DESC = 2
CMD_INV_LINES = 3

SHIFT_MIN = 12
SHIFT_MAX = 30


@dataclass(frozen=True)
class Request:
    key: int
    va: int
    length: int
    pd: int = 0
    access: int = 0
    tag: int = 0


@dataclass(frozen=True)
class Run:
    address: int = 0
    length: int = 0
    offset: int = 0
    tag: int = 0
    access: int = 0
    fault: int = FAULT_NONE
    # entries merged less one, as on run_pages
    pages: int = 0
    first: bool = False
    last: bool = False


@dataclass(frozen=True)
class Descriptor:
    va_base: int
    length: int
    array: int
    key: int
    pd: int = 0
    rights: int = 0xF
    shift: int = 12
    valid: bool = True

    def encode(self):
        control = (self.pd & 0xFFF) | (self.rights & 0xF) << 12 | (self.shift & 0x3F) << 16 | int(self.valid) << 31
        block = (self.va_base & MASK64).to_bytes(8, "little")
        block += (self.length & MASK64).to_bytes(8, "little")
        block += (self.array & MASK64).to_bytes(8, "little")
        block += (self.key & 0xFFFFFFFF).to_bytes(4, "little")
        block += control.to_bytes(4, "little")
        return block + bytes(LINE_BYTES - len(block))

    @classmethod
    def decode(cls, block):
        control = int.from_bytes(block[28:32], "little")
        return cls(
            va_base=int.from_bytes(block[0:8], "little"),
            length=int.from_bytes(block[8:16], "little"),
            array=int.from_bytes(block[16:24], "little"),
            key=int.from_bytes(block[24:28], "little"),
            pd=control & 0xFFF,
            rights=(control >> 12) & 0xF,
            shift=(control >> 16) & 0x3F,
            valid=bool(control >> 31),
        )

    def usable_for(self, key):
        return self.valid and self.key == key and SHIFT_MIN <= self.shift <= SHIFT_MAX


def page_entry(address, present=True):
    return (address & MASK64 & ~1) | int(present)


def descriptor_address(table_base, key):
    return ((table_base & ~0x3F) + (key >> 8) * LINE_BYTES) & MASK64


class HostMemory:

    def __init__(self):
        self.blocks = {}
        self.failures = {}

    def read_block(self, address):
        return bytes(self.blocks.get(address & ~0x3F & MASK64, bytes(LINE_BYTES)))

    def write_block(self, address, data):
        assert len(data) == LINE_BYTES
        self.blocks[address & ~0x3F & MASK64] = bytes(data)

    def write_u64(self, address, value):
        base = address & ~0x3F
        block = bytearray(self.read_block(base))
        offset = address - base
        block[offset:offset + 8] = (value & MASK64).to_bytes(8, "little")
        self.write_block(base, block)

    def read_u64(self, address):
        base = address & ~0x3F
        offset = address - base
        return int.from_bytes(self.read_block(base)[offset:offset + 8], "little")

    def write_descriptor(self, table_base, descriptor, key=None):
        slot_key = descriptor.key if key is None else key
        self.write_block(descriptor_address(table_base, slot_key), descriptor.encode())

    def write_entries(self, array, first_index, entries):
        for index, entry in enumerate(entries, first_index):
            self.write_u64((array & ~0x3F) + index * 8, entry)

    # A count of None makes every later read of the block fail.
    def fail(self, address, count=1):
        self.failures[address & ~0x3F & MASK64] = count

    def take_failure(self, address):
        block = address & ~0x3F & MASK64
        if block not in self.failures:
            return False
        count = self.failures[block]
        if count is not None:
            if count <= 1:
                del self.failures[block]
            else:
                self.failures[block] = count - 1
        return True
