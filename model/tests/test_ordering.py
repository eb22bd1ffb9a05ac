# ============================================================================
# test_ordering.py
# Joins, conflicts, read errors and commands of the model
# ============================================================================

from conftest import KEY, PD, TABLE_BASE, VA_BASE
from mtt_model import (
    CMD_INV_DESC,
    CMD_INV_KEY,
    CMD_INV_LINES,
    FAULT_HOST_READ,
    FAULT_NONE,
    FAULT_RIGHTS,
    NUM_SLOTS,
    Descriptor,
    Request,
    descriptor_address,
)

PAGE = 4096
SET_STRIDE = 256 * 8


def request(page, pages=1, tag=0, key=KEY, length=None):
    size = pages * PAGE if length is None else length
    return Request(key, VA_BASE + page * PAGE, size, PD, 0x1, tag)


def line_reads(model):
    return [read for read in model.outstanding() if read.kind == "line"]


def respond_descriptor(model):
    (read,) = [read for read in model.outstanding() if read.kind == "descriptor"]
    model.respond(read.number)


# ---------------------------------------------------------------- joins and order

def test_join_issues_one_read(model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)

    model.accept(request(0, 2, tag=1))
    model.accept(request(2, 2, tag=2))
    assert [read.kind for read in model.outstanding()] == ["descriptor"]

    respond_descriptor(model)
    assert len(line_reads(model)) == 1
    assert model.counters["joins"] == 1

    model.drain()
    runs = model.take_runs()
    assert [(run.tag, run.address, run.fault) for run in runs] == [
        (1, 0x0000_0001_0000_0000, FAULT_NONE),
        (2, 0x0000_0001_0000_2000, FAULT_NONE),
    ]


def test_present_claim_is_not_a_join(model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)
    model.set_run_ready(False)

    model.accept(request(0, tag=1))
    model.drain()
    model.accept(request(1, tag=2))
    assert model.counters["joins"] == 0
    assert model.counters["line_miss"] == 1

    model.set_run_ready(True)
    assert [run.tag for run in model.take_runs()] == [1, 2]


def test_runs_in_request_order_for_any_return_order(model, region):
    space = region()
    space.map_contiguous(0, 64, 0x0000_0001_0000_0000)

    requests = [request(8 * index + 3, 2, tag=index) for index in range(6)]
    runs = model.translate(requests, order="reverse")
    assert [run.tag for run in runs] == list(range(6))
    assert all(run.first and run.last for run in runs)


def test_slot_count_bounds_reads_in_flight(model, region):
    space = region()
    space.map_contiguous(0, 264, 0x0000_0001_0000_0000)

    model.accept(request(0, length=(1 << 20) - 1))
    most = 0
    while model.reads:
        most = max(most, len(line_reads(model)))
        model.respond(model.outstanding()[-1].number)
    assert most == NUM_SLOTS
    assert model.counters["line_miss"] == 32
    assert sum(run.length for run in model.take_runs()) == (1 << 20) - 1


def test_one_descriptor_miss_at_a_time(memory, model, region):
    region()
    other = KEY + 0x100
    memory.write_descriptor(TABLE_BASE, Descriptor(VA_BASE, 1 << 20, 0x4000, other, PD))

    model.accept(request(0, length=0, tag=1))
    model.accept(request(0, length=0, tag=2, key=other))
    assert len(model.outstanding()) == 1
    respond_descriptor(model)
    assert len(model.outstanding()) == 1
    respond_descriptor(model)
    assert [run.tag for run in model.take_runs()] == [1, 2]


# ---------------------------------------------------------------- conflicts on one set

def test_conflict_waits_for_older_slot(model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)
    space.map_contiguous(SET_STRIDE, 8, 0x0000_0002_0000_0000)
    model.set_run_ready(False)

    model.accept(request(0, tag=1))
    model.accept(request(SET_STRIDE, tag=2))
    respond_descriptor(model)
    (first,) = line_reads(model)
    model.respond(first.number)
    assert line_reads(model) == []

    model.set_run_ready(True)
    (second,) = line_reads(model)
    assert second.address == space.line_address(SET_STRIDE)
    model.drain()
    assert [(run.tag, run.address) for run in model.take_runs()] == [
        (1, 0x0000_0001_0000_0000),
        (2, 0x0000_0002_0000_0000),
    ]

    model.translate([request(0, tag=3)])
    assert model.counters["line_miss"] == 3


# ---------------------------------------------------------------- read errors

def test_error_return_faults_owner_and_joiners(model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)

    model.accept(request(1, 2, tag=1))
    model.accept(request(4, 1, tag=2))
    respond_descriptor(model)
    (read,) = line_reads(model)
    model.respond(read.number, error=True)

    runs = model.take_runs()
    assert [(run.tag, run.fault, run.offset, run.first, run.last) for run in runs] == [
        (1, FAULT_HOST_READ, 0, True, True),
        (2, FAULT_HOST_READ, 0, True, True),
    ]
    assert model.fault_status == 1 << FAULT_HOST_READ
    assert model.fault_info == (FAULT_HOST_READ, 1)

    runs = model.translate([request(4, 1, tag=3)])
    assert [(run.tag, run.fault) for run in runs] == [(3, FAULT_NONE)]
    assert model.counters["line_miss"] == 2


def test_failed_claim_waits_then_reads_again(model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)
    model.set_run_ready(False)

    model.accept(request(0, tag=1))
    respond_descriptor(model)
    (read,) = line_reads(model)
    model.respond(read.number, error=True)

    model.accept(request(0, tag=2))
    assert line_reads(model) == []
    assert model.counters["joins"] == 0

    model.set_run_ready(True)
    assert len(line_reads(model)) == 1
    model.drain()
    assert [(run.tag, run.fault) for run in model.take_runs()] == [(1, FAULT_HOST_READ), (2, FAULT_NONE)]


def test_request_behind_failed_descriptor_reads_again(memory, model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)
    memory.fail(descriptor_address(TABLE_BASE, KEY))

    model.accept(request(0, tag=1))
    model.accept(request(1, tag=2))
    respond_descriptor(model)
    respond_descriptor(model)
    model.drain()
    assert [(run.tag, run.fault) for run in model.take_runs()] == [(1, FAULT_HOST_READ), (2, FAULT_NONE)]
    assert model.counters["desc_miss"] == 2


def test_error_in_middle_of_joined_request(memory, model, region):
    space = region()
    space.map_contiguous(0, 24, 0x0000_0001_0000_0000)
    memory.fail(space.line_address(8))

    runs = model.translate([request(6, 4, tag=1), request(9, 1, tag=2), request(12, 1, tag=3)])
    assert [(run.tag, run.fault, run.offset) for run in runs] == [
        (1, FAULT_NONE, 0),
        (1, FAULT_HOST_READ, 2 * PAGE),
        (2, FAULT_HOST_READ, 0),
        (3, FAULT_HOST_READ, 0),
    ]
    assert model.counters["joins"] == 2


# ---------------------------------------------------------------- commands

def test_invalidate_lines(memory, model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)
    assert model.translate([request(0)])[0].address == 0x0000_0001_0000_0000

    space.map(0, [0x0000_0005_0000_0000])
    assert model.translate([request(0)])[0].address == 0x0000_0001_0000_0000

    model.command(CMD_INV_LINES)
    assert model.commands_done == 1
    assert model.translate([request(0)])[0].address == 0x0000_0005_0000_0000
    assert model.counters["line_miss"] == 2
    assert model.counters["desc_miss"] == 1


def test_invalidate_key_and_descriptors(memory, model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)
    model.translate([request(0)])

    memory.write_descriptor(TABLE_BASE, Descriptor(VA_BASE, 1 << 30, space.array, KEY, PD, rights=0x2))
    assert model.translate([request(0)])[0].fault == FAULT_NONE

    model.command(CMD_INV_KEY, KEY)
    assert model.translate([request(0)])[0].fault == FAULT_RIGHTS
    assert model.counters["desc_miss"] == 2

    memory.write_descriptor(TABLE_BASE, space.descriptor)
    model.command(CMD_INV_DESC)
    assert model.translate([request(0)])[0].fault == FAULT_NONE
    assert model.counters["desc_miss"] == 3


def test_invalidate_key_keeps_a_key_sharing_the_entry(model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)
    model.translate([request(0)])

    model.command(CMD_INV_KEY, KEY ^ 0x0001_0000)
    assert model.translate([request(0)])[0].fault == FAULT_NONE
    assert model.counters["desc_miss"] == 1

    model.command(CMD_INV_KEY, KEY)
    assert model.translate([request(0)])[0].fault == FAULT_NONE
    assert model.counters["desc_miss"] == 2


def test_command_waits_for_requests_in_flight(model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)

    model.accept(request(0, tag=1))
    model.command(CMD_INV_LINES)
    model.accept(request(1, tag=2))
    respond_descriptor(model)
    assert model.commands_done == 0
    assert model.counters["joins"] == 0

    (read,) = line_reads(model)
    model.respond(read.number)
    assert model.commands_done == 1
    assert len(line_reads(model)) == 1
    model.drain()
    assert [run.tag for run in model.take_runs()] == [1, 2]
    assert model.counters["line_miss"] == 2


def test_core_reset_ends_command_as_done(memory, model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)
    model.translate([request(0)])

    space.map(0, [0x0000_0005_0000_0000])
    memory.write_descriptor(TABLE_BASE, Descriptor(VA_BASE, 1 << 30, space.array, KEY, PD, rights=0x3))
    model.set_run_ready(False)
    model.accept(request(1, tag=1))
    model.command(CMD_INV_LINES)
    model.drain()
    assert model.commands_done == 0

    model.core_reset()
    model.set_run_ready(True)
    assert model.commands_done == 1
    assert model.take_runs() == []
    assert model.counters == dict.fromkeys(model.counters, 0)
    assert model.fault_status == 0 and model.fault_info is None

    runs = model.translate([request(0, tag=2)])
    assert [(run.tag, run.address, run.fault) for run in runs] == [(2, 0x0000_0005_0000_0000, FAULT_NONE)]
    assert model.counters["desc_miss"] == 1
    assert model.counters["line_miss"] == 1


def test_core_reset_discards_owed_returns(model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)

    model.accept(request(0, tag=1))
    respond_descriptor(model)
    (read,) = line_reads(model)
    model.core_reset()
    assert model.outstanding() == [read]

    model.respond(read.number)
    assert model.take_runs() == []
    assert model.tags == [None] * 256
    assert model.idle


def test_new_table_base_after_requests_in_flight(memory, model, region):
    space = region()
    space.map_contiguous(0, 8, 0x0000_0001_0000_0000)
    new_base = 0x0000_0030_0000_0000
    memory.write_descriptor(new_base, space.descriptor)

    model.accept(request(0, tag=1))
    model.configure(new_base)
    model.command(CMD_INV_DESC)
    model.accept(request(0, tag=2))
    model.drain()

    descriptor_reads = [read.address for read in model.issued if read.kind == "descriptor"]
    assert descriptor_reads == [descriptor_address(TABLE_BASE, KEY), descriptor_address(new_base, KEY)]
    assert [run.fault for run in model.take_runs()] == [FAULT_NONE, FAULT_NONE]


def test_fault_status_keeps_first_fault(memory, model, region):
    space = region()
    space.map(0, [0x0000_0001_0000_0000], present=False)

    model.translate([request(0, tag=7), Request(KEY, VA_BASE, 16, PD + 1, 0x1, 8)])
    assert model.fault_status == (1 << 5) | (1 << 4)
    assert model.fault_info == (5, 7)
    assert model.counters["faults"] == 2

    model.clear_fault_status(0x7E)
    model.translate([Request(KEY, VA_BASE, 16, PD + 1, 0x1, 9)])
    assert model.fault_info == (4, 9)
