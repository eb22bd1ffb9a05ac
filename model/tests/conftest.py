# ============================================================================
# conftest.py
# Regions and models for the model tests
# ============================================================================

import pytest

from mtt_model import Descriptor, HostMemory, TranslationModel, page_entry

TABLE_BASE = 0x0000_0010_0000_0000
ARRAY = 0x0000_0020_0000_0000
KEY = 0x0003_2107
VA_BASE = 0x0000_7F00_0000_0000
PD = 0x05A


class Region:

    def __init__(self, memory, key, va_base, length, shift, array, pd, rights):
        self.memory = memory
        self.descriptor = Descriptor(va_base, length, array, key, pd, rights, shift)
        self.shift = shift
        self.array = array
        memory.write_descriptor(TABLE_BASE, self.descriptor)

    def map(self, first_page, physical_pages, present=True):
        entries = [page_entry(address, present) for address in physical_pages]
        self.memory.write_entries(self.array, first_page, entries)

    def map_contiguous(self, first_page, count, physical):
        size = 1 << self.shift
        self.map(first_page, [physical + i * size for i in range(count)])

    def line_address(self, page):
        return (self.array & ~0x3F) + (page >> 3) * 64


@pytest.fixture
def memory():
    return HostMemory()


@pytest.fixture
def model(memory):
    return TranslationModel(memory, TABLE_BASE)


@pytest.fixture
def region(memory):
    def build(key=KEY, va_base=VA_BASE, length=1 << 30, shift=12, array=ARRAY, pd=PD, rights=0xF):
        return Region(memory, key, va_base, length, shift, array, pd, rights)
    return build
