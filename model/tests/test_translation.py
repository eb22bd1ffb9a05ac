# ============================================================================
# test_translation.py
# Checks, faults and run formation of the model
# ============================================================================

import random

import pytest

from conftest import KEY, PD, TABLE_BASE, VA_BASE
from mtt_model import (
    FAULT_BOUNDS,
    FAULT_DOMAIN,
    FAULT_HOST_READ,
    FAULT_KEY,
    FAULT_NONE,
    FAULT_NOT_PRESENT,
    FAULT_RIGHTS,
    MASK64,
    Descriptor,
    HostMemory,
    Request,
    Run,
    TranslationModel,
    descriptor_address,
    page_entry,
)

PAGE = 4096


def request(va, length, key=KEY, pd=PD, access=0x1, tag=0x2A):
    return Request(key, va, length, pd, access, tag)


def fault_run(code, offset=0, first=True):
    return Run(offset=offset, tag=0x2A, access=0x1, fault=code, first=first, last=True)


# ---------------------------------------------------------------- hits

def test_hit_within_one_line(model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_2340_0000)

    va = VA_BASE + 0x123
    first = model.translate([request(va, 3 * PAGE)])
    assert first == [Run(0x0000_0001_2340_0123, 3 * PAGE, 0, 0x2A, 0x1, FAULT_NONE, 3, True, True)]
    assert [read.kind for read in model.issued] == ["descriptor", "line"]

    again = model.translate([request(va, 3 * PAGE)])
    assert again == first
    assert len(model.issued) == 2
    assert model.counters["requests"] == 2
    assert model.counters["runs"] == 2


def test_run_carries_across_lines(model, region):
    space = region()
    space.map_contiguous(0, 24, 0x0000_0004_0000_0000)

    runs = model.translate([request(VA_BASE + 6 * PAGE, 4 * PAGE)])
    assert [read.kind for read in model.issued] == ["descriptor", "line", "line"]
    assert runs == [Run(0x0000_0004_0000_6000, 4 * PAGE, 0, 0x2A, 0x1, FAULT_NONE, 3, True, True)]


def test_merge_stops_at_eight_pages(model, region):
    space = region()
    space.map_contiguous(0, 24, 0x0000_0004_0000_0000)

    runs = model.translate([request(VA_BASE + 0x800, 20 * PAGE - 0x800)])
    assert [(run.offset, run.length, run.pages) for run in runs] == [
        (0, 8 * PAGE - 0x800, 7),
        (8 * PAGE - 0x800, 8 * PAGE, 7),
        (16 * PAGE - 0x800, 4 * PAGE, 3),
    ]
    assert [run.address for run in runs] == [0x0000_0004_0000_0800, 0x0000_0004_0000_8000, 0x0000_0004_0001_0000]
    assert [(run.first, run.last) for run in runs] == [(True, False), (False, False), (False, True)]


def test_break_on_gap_and_present_bit_ignored_bits(model, region):
    space = region(shift=13)
    size = 1 << 13
    # bits s-1 to 1 of an entry are ignored
    entries = [0x10_0000 | 1, (0x10_0000 + size) | 0x1FFF, 0x40_0000 | 1]
    space.memory.write_entries(space.array, 0, entries)

    runs = model.translate([request(VA_BASE, 3 * size)])
    assert [(run.address, run.length, run.pages) for run in runs] == [(0x10_0000, 2 * size, 1), (0x40_0000, size, 0)]


def test_one_megabyte_request(model, region):
    space = region()
    space.map_contiguous(0, 264, 0x0000_0008_0000_0000)

    va = VA_BASE + 7 * PAGE + 0xFFF
    runs = model.translate([request(va, (1 << 20) - 1)])
    assert sum(run.length for run in runs) == (1 << 20) - 1
    assert len([read for read in model.issued if read.kind == "line"]) == 33
    assert runs[0].first and runs[-1].last
    assert all(run.offset == sum(earlier.length for earlier in runs[:index]) for index, run in enumerate(runs))


# ---------------------------------------------------------------- check faults

@pytest.mark.parametrize("change, code", [
    ({"valid": False}, FAULT_KEY),
    ({"key": KEY ^ 0x1}, FAULT_KEY),
    ({"shift": 11}, FAULT_KEY),
    ({"shift": 31}, FAULT_KEY),
    ({"shift": 44}, FAULT_KEY),
    ({"pd": PD + 1}, FAULT_DOMAIN),
    ({"rights": 0xE}, FAULT_RIGHTS),
    ({"length": 0x1000}, FAULT_BOUNDS),
])
def test_check_fault(memory, model, region, change, code):
    space = region()
    fields = dict(vars(space.descriptor))
    fields.update(change)
    memory.write_descriptor(TABLE_BASE, Descriptor(**fields), key=KEY)

    runs = model.translate([request(VA_BASE + 0x800, 0x900)])
    assert runs == [fault_run(code)]
    assert [read.kind for read in model.issued] == ["descriptor"]


def test_checks_in_order(model, region):
    region(pd=PD + 1, rights=0x0, length=0x10)
    assert model.translate([request(VA_BASE + 0x100, 0x100, access=0x3)]) == [Run(tag=0x2A, access=0x3, fault=FAULT_DOMAIN, first=True, last=True)]


def test_key_mismatch_fetches_once(model, region):
    region(key=KEY ^ 0x01)

    assert model.translate([request(VA_BASE, 16)]) == [fault_run(FAULT_KEY)]
    assert model.counters["desc_miss"] == 1
    assert model.translate([request(VA_BASE, 16)]) == [fault_run(FAULT_KEY)]
    assert model.counters["desc_miss"] == 2
    assert model.translate([request(VA_BASE, 0, key=KEY ^ 0x01)]) == [fault_run(FAULT_NONE)]
    assert model.counters["desc_miss"] == 2


# ---------------------------------------------------------------- late faults

def test_not_present_after_earlier_run(model, region):
    space = region()
    space.map_contiguous(0, 16, 0x0000_0001_0000_0000)
    space.map(11, [0x0000_0001_0000_B000], present=False)

    runs = model.translate([request(VA_BASE + 0x10, 14 * PAGE)])
    assert [(run.fault, run.offset, run.length, run.first, run.last) for run in runs] == [
        (FAULT_NONE, 0, 8 * PAGE - 0x10, True, False),
        (FAULT_NONE, 8 * PAGE - 0x10, 3 * PAGE, False, False),
        (FAULT_NOT_PRESENT, 11 * PAGE - 0x10, 0, False, True),
    ]
    assert runs[2].address == 0 and runs[2].pages == 0


def test_not_present_first_page(model, region):
    space = region()
    space.map(0, [0x0000_0001_0000_0000], present=False)

    assert model.translate([request(VA_BASE + 0x20, 0x100)]) == [fault_run(FAULT_NOT_PRESENT)]


def test_line_read_error(memory, model, region):
    space = region()
    space.map_contiguous(0, 24, 0x0000_0001_0000_0000)
    memory.fail(space.line_address(8))

    runs = model.translate([request(VA_BASE + 5 * PAGE + 0x40, 12 * PAGE)])
    assert [(run.fault, run.offset, run.length, run.first, run.last) for run in runs] == [
        (FAULT_NONE, 0, 3 * PAGE - 0x40, True, False),
        (FAULT_HOST_READ, 3 * PAGE - 0x40, 0, False, True),
    ]
    assert len([read for read in model.issued if read.kind == "line"]) == 3


def test_descriptor_read_error(memory, model, region):
    region()
    memory.fail(descriptor_address(TABLE_BASE, KEY))

    assert model.translate([request(VA_BASE, 64)]) == [fault_run(FAULT_HOST_READ)]
    assert model.descriptors[(KEY >> 8) & 0xFF] is None
    assert model.translate([request(VA_BASE, 0)]) == [fault_run(FAULT_NONE)]


def test_failed_descriptor_read_keeps_entry(memory, model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)
    sharer = KEY ^ 0x0001_0000
    memory.write_descriptor(TABLE_BASE, Descriptor(VA_BASE, 1 << 20, space.array, sharer, PD))
    model.translate([request(VA_BASE, 0, key=sharer)])

    memory.fail(descriptor_address(TABLE_BASE, KEY))
    assert model.translate([request(VA_BASE, 64)]) == [fault_run(FAULT_HOST_READ)]
    assert model.descriptors[(KEY >> 8) & 0xFF].key == sharer
    assert model.translate([request(VA_BASE, 0, key=sharer)]) == [fault_run(FAULT_NONE)]
    assert model.counters["desc_miss"] == 2

    runs = model.translate([request(VA_BASE + 0x10, 64)])
    assert runs == [Run(0x0000_0001_0000_0010, 64, 0, 0x2A, 0x1, FAULT_NONE, 0, True, True)]
    assert model.counters["desc_miss"] == 3
    model.translate([request(VA_BASE, 64)])
    assert model.counters["desc_miss"] == 3


# ---------------------------------------------------------------- zero length and 64-bit limits

@pytest.mark.parametrize("start, code", [
    (0, FAULT_NONE),
    (0x7FFF, FAULT_NONE),
    (0x8000, FAULT_NONE),
    (0x8001, FAULT_BOUNDS),
    (-1, FAULT_BOUNDS),
])
def test_zero_length_at_bounds(model, region, start, code):
    region(length=0x8000)

    assert model.translate([request(VA_BASE + start, 0)]) == [fault_run(code)]
    assert [read.kind for read in model.issued] == ["descriptor"]


@pytest.mark.parametrize("va, length, code", [
    ((1 << 64) - PAGE, PAGE, FAULT_NONE),
    ((1 << 64) - 1, 1, FAULT_NONE),
    ((1 << 64) - 1, 2, FAULT_BOUNDS),
    ((1 << 64) - PAGE, (1 << 20) - 1, FAULT_BOUNDS),
    ((1 << 64) - 1, 0, FAULT_NONE),
    ((1 << 64) - (1 << 20) - 1, 16, FAULT_BOUNDS),
])
def test_region_at_top_of_va(model, region, va, length, code):
    space = region(va_base=(1 << 64) - (1 << 20), length=1 << 20)
    space.map_contiguous(0, 256, 0x0000_0002_0000_0000)

    runs = model.translate([request(va, length)])
    assert runs[-1].last
    assert runs[-1].fault == code
    if code == FAULT_NONE:
        assert sum(run.length for run in runs) == length


def test_region_length_near_two_to_64(model, region):
    space = region(va_base=0, length=MASK64)
    space.map(MASK64 >> 12, [0x0000_0003_0000_0000])

    assert model.translate([request(MASK64, 1)]) == [fault_run(FAULT_BOUNDS)]
    assert model.translate([request(MASK64, 2)]) == [fault_run(FAULT_BOUNDS)]
    runs = model.translate([request(MASK64 - 1, 1)])
    assert runs == [Run(0x0000_0003_0000_0FFE, 1, 0, 0x2A, 0x1, FAULT_NONE, 0, True, True)]


def test_physical_top_does_not_wrap(model, region):
    space = region(shift=30, length=1 << 32)
    space.map(0, [(1 << 64) - (1 << 30), 0])

    runs = model.translate([request(VA_BASE + (1 << 30) - 16, 32)])
    assert [(run.address, run.length) for run in runs] == [((1 << 64) - 16, 16), (0, 16)]


@pytest.mark.parametrize("shift", [12, 21, 30])
def test_physical_top_across_line_boundary(model, region, shift):
    size = 1 << shift
    space = region(shift=shift, length=16 << shift)
    space.map(5, [(1 << 64) - 3 * size, (1 << 64) - 2 * size, (1 << 64) - size, 0, size])

    runs = model.translate([request(VA_BASE + 8 * size - 0x40, 0x80)])
    assert [(run.address, run.length, run.offset, run.pages) for run in runs] == [
        ((1 << 64) - 0x40, 0x40, 0, 0),
        (0, 0x40, 0x40, 0),
    ]
    assert [(run.first, run.last) for run in runs] == [(True, False), (False, True)]


def test_eight_pages_end_at_physical_top(model, region):
    space = region(length=16 * PAGE)
    space.map_contiguous(8, 8, (1 << 64) - 8 * PAGE)

    runs = model.translate([request(VA_BASE + 8 * PAGE + 0x123, 8 * PAGE - 0x123)])
    assert runs == [Run((1 << 64) - 8 * PAGE + 0x123, 8 * PAGE - 0x123, 0, 0x2A, 0x1, FAULT_NONE, 7, True, True)]
    assert runs[0].address + runs[0].length == 1 << 64


# ---------------------------------------------------------------- counters

def test_counters_wrap_without_status(model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)
    for name in model.counters:
        model.counters[name] = 0xFFFF_FFFF

    model.translate([request(VA_BASE, 64)])
    assert model.counters == {"requests": 0, "runs": 0, "desc_miss": 0, "line_miss": 0,
                              "joins": 0xFFFF_FFFF, "faults": 0xFFFF_FFFF}
    assert model.fault_status == 0
    model.translate([request(VA_BASE, 64)])
    assert model.counters["requests"] == 1


# ---------------------------------------------------------------- against a direct walk

def direct_walk(memory, request_in):
    base = TABLE_BASE
    descriptor = Descriptor.decode(memory.read_block(descriptor_address(base, request_in.key)))
    tag, access = request_in.tag, request_in.access
    if not descriptor.usable_for(request_in.key):
        return [Run(tag=tag, access=access, fault=FAULT_KEY, first=True, last=True)]
    if request_in.pd != descriptor.pd:
        return [Run(tag=tag, access=access, fault=FAULT_DOMAIN, first=True, last=True)]
    if request_in.access & ~descriptor.rights:
        return [Run(tag=tag, access=access, fault=FAULT_RIGHTS, first=True, last=True)]

    start = request_in.va - descriptor.va_base
    end = start + request_in.length - 1
    limit_ok = 0 <= start <= descriptor.length if request_in.length == 0 else 0 <= start and end < descriptor.length
    if not limit_ok:
        return [Run(tag=tag, access=access, fault=FAULT_BOUNDS, first=True, last=True)]
    if request_in.length == 0:
        return [Run(tag=tag, access=access, first=True, last=True)]

    size = 1 << descriptor.shift
    pieces = []
    for page in range(start // size, end // size + 1):
        entry = memory.read_u64((descriptor.array & ~63) + page * 8)
        low = max(page * size, start)
        high = min(page * size + size - 1, end)
        pieces.append((entry & 1, entry - entry % size, low - page * size, high - low + 1, low - start))

    runs = []
    group = []
    for present, physical, inside, length, offset in pieces:
        if not present:
            break
        if group and (len(group) == 8 or physical != group[-1][0] + size):
            runs.append(group)
            group = []
        group.append((physical, inside, length, offset))
    if group:
        runs.append(group)

    result = [
        Run(group[0][0] + group[0][1], sum(piece[2] for piece in group), group[0][3], tag, access, FAULT_NONE,
            len(group) - 1, index == 0, False)
        for index, group in enumerate(runs)
    ]
    missing = [piece for piece in pieces if not piece[0]]
    if missing:
        result.append(Run(offset=missing[0][4], tag=tag, access=access, fault=FAULT_NOT_PRESENT, first=not result, last=True))
    else:
        result[-1] = Run(**{**vars(result[-1]), "last": True})
    return result


def test_random_requests_match_direct_walk():
    generator = random.Random(7)
    memory = HostMemory()
    keys = [0x0000_0100 * i + 0x11 for i in range(1, 6)] + [0x0000_A000 + 0x11]
    for index, key in enumerate(keys):
        shift = generator.choice([12, 13, 16, 21])
        array = 0x0000_0040_0000_0000 + index * 0x1_0000 + 0x40 * generator.randrange(4)
        descriptor = Descriptor(0x1000_0000 * (index + 1), 300 << shift, array, key, pd=index, rights=0x7, shift=shift)
        memory.write_descriptor(TABLE_BASE, descriptor)
        physical = generator.randrange(1 << 20) << shift
        for page in range(300):
            if generator.random() < 0.3:
                physical = generator.randrange(1 << 20) << shift
            else:
                physical += 1 << shift
            memory.write_u64((array & ~63) + page * 8, page_entry(physical, generator.random() > 0.01))

    requests = []
    for tag in range(400):
        index = generator.randrange(len(keys))
        shift = Descriptor.decode(memory.read_block(descriptor_address(TABLE_BASE, keys[index]))).shift
        va = 0x1000_0000 * (index + 1) + generator.randrange(-64, (300 << shift) + 64)
        length = generator.choice([0, 1, 64, 4096, 20000, generator.randrange(1 << 20)])
        access = generator.choice([0x1, 0x2, 0x3, 0x4, 0x6, 0x8])
        requests.append(Request(keys[index], va, length, generator.choice([index] * 7 + [9]), access, tag))

    model = TranslationModel(memory, TABLE_BASE)
    runs = model.translate(requests, order=generator)
    expected = [run for one in requests for run in direct_walk(memory, one)]
    assert runs == expected
    assert model.idle
