# ============================================================================
# walker.py
# Transaction model of the translation walker
# ============================================================================

from collections import deque
from dataclasses import dataclass, replace
from itertools import islice

from .formats import (
    CMD_INV_DESC,
    CMD_INV_KEY,
    CMD_INV_LINES,
    ENTRIES_PER_LINE,
    FAULT_BOUNDS,
    FAULT_DOMAIN,
    FAULT_HOST_READ,
    FAULT_KEY,
    FAULT_NONE,
    FAULT_NOT_PRESENT,
    FAULT_RIGHTS,
    LINE_BYTES,
    MASK64,
    SHIFT_MAX,
    SHIFT_MIN,
    Descriptor,
    Run,
    descriptor_address,
)

NUM_SLOTS = 20
CACHE_ENTRIES = 256
MAX_MERGE = 8
LINE_MASK = (1 << 58) - 1
COUNTER_MASK = (1 << 32) - 1


@dataclass
class HostRead:
    number: int
    address: int
    kind: str


@dataclass
class OpenRun:
    address: int
    length: int
    offset: int
    pages: int
    physical: int


@dataclass(eq=False)
class Walk:
    request: object
    descriptor: Descriptor = None
    start: int = 0
    end: int = 0
    runs: int = 0
    ended: bool = False
    open_run: OpenRun = None


@dataclass(eq=False)
class Segment:
    walk: Walk
    line: int = None
    entry_first: int = 0
    entry_last: int = 0
    page_first: int = 0
    last: bool = True
    fault: int = FAULT_NONE


@dataclass(eq=False)
class Fetch:
    line: int
    owner: object
    state: str = "waiting"
    entries: list = None


@dataclass(eq=False)
class Slot:
    segment: Segment
    fetch: Fetch = None
    entries: list = None

    def ready(self):
        if self.segment.line is None or self.entries is not None:
            return True
        return self.fetch.state in ("filled", "failed")


def check_fault(request, cached):
    if cached is None or not cached.valid or cached.key != request.key:
        return FAULT_KEY
    if (request.pd & 0xFFF) != cached.pd:
        return FAULT_DOMAIN
    if request.access & ~cached.rights & 0xF:
        return FAULT_RIGHTS

    start = request.va - cached.va_base
    end = request.va + request.length - 1 - cached.va_base
    if request.length == 0:
        inside = 0 <= start <= cached.length
    else:
        inside = start >= 0 and end < cached.length
    return FAULT_NONE if inside else FAULT_BOUNDS


class TranslationModel:

    def __init__(self, memory, table_base=0, slots=NUM_SLOTS):
        self.memory = memory
        self.table_base = table_base & ~0x3F & MASK64
        self.slot_count = slots
        # run_ready low holds every slot, so nothing releases
        self.run_ready = True

        self.descriptors = [None] * CACHE_ENTRIES
        self.tags = [None] * CACHE_ENTRIES
        self.banks = [None] * CACHE_ENTRIES

        self.inbox = deque()
        self.segments = deque()
        self.slots = deque()
        self.reads = {}
        self.issued = []
        self.descriptor_wait = None

        self.runs = []
        self.commands_done = 0
        self.counters = dict.fromkeys(("requests", "runs", "desc_miss", "line_miss", "joins", "faults"), 0)
        self.fault_status = 0
        self.fault_info = None

    # ------------------------------------------------------------ ports

    def accept(self, request):
        self._count("requests")
        self.inbox.append(("request", request))
        self._advance()

    def command(self, operation, key=0):
        self.inbox.append(("command", operation, key))
        self._advance()

    def configure(self, table_base):
        self.inbox.append(("configure", table_base))
        self._advance()

    def outstanding(self):
        return [read for read, _ in sorted(self.reads.values(), key=lambda pair: pair[0].number)]

    def respond(self, number, error=False, data=None):
        read, target = self.reads.pop(number)
        if data is None and not error:
            if self.memory.take_failure(read.address):
                error = True
            else:
                data = self.memory.read_block(read.address)

        # return of a read issued before a core reset
        if target is None:
            return

        if isinstance(target, Walk):
            self._descriptor_return(target, error, data)
        else:
            self._line_return(target, error, data)
        self._advance()

    def drain(self, order="issue"):
        while self.reads:
            pending = self.outstanding()
            if order == "issue":
                read = pending[0]
            elif order == "reverse":
                read = pending[-1]
            else:
                read = order.choice(pending)
            self.respond(read.number)

    def set_run_ready(self, ready):
        self.run_ready = ready
        self._advance()

    def take_runs(self):
        runs = self.runs
        self.runs = []
        return runs

    def translate(self, requests, order="issue"):
        for request in requests:
            self.accept(request)
        self.drain(order)
        return self.take_runs()

    def clear_fault_status(self, mask):
        self.fault_status &= ~mask

    # A core reset ends every request in flight without a further run. A
    # command not yet done is reported done, and needs no second issue,
    # because the sweep after the reset drops every cached descriptor and
    # line. Reads already issued stay owed and their returns are discarded.
    def core_reset(self):
        for item in self.inbox:
            if item[0] == "command":
                self.commands_done += 1
            elif item[0] == "configure":
                self.table_base = item[1] & ~0x3F & MASK64
        self.inbox.clear()
        self.segments.clear()
        self.slots.clear()
        self.descriptor_wait = None
        self.reads = {number: (read, None) for number, (read, _) in self.reads.items()}

        self.descriptors = [None] * CACHE_ENTRIES
        self.tags = [None] * CACHE_ENTRIES
        self.banks = [None] * CACHE_ENTRIES
        self.counters = dict.fromkeys(self.counters, 0)
        self.fault_status = 0
        self.fault_info = None

    @property
    def idle(self):
        return not (self.inbox or self.segments or self.slots or self.reads or self.descriptor_wait)

    # ------------------------------------------------------------ stages

    def _advance(self):
        progress = True
        while progress:
            progress = self._check_stage()
            progress |= self._lookup_stage()
            progress |= self._split_stage()

    def _check_stage(self):
        progress = False
        while self.inbox and self.descriptor_wait is None:
            item = self.inbox[0]
            if item[0] != "request":
                if self.segments or self.slots or self.reads:
                    break
                self.inbox.popleft()
                self._apply(item)
                progress = True
                continue

            self.inbox.popleft()
            progress = True
            request = item[1]
            walk = Walk(request)
            cached = self.descriptors[(request.key >> 8) & 0xFF]
            if cached is not None and cached.valid and cached.key == request.key:
                self._check(walk, cached)
                continue

            # one descriptor miss at a time, and the requests behind it wait
            self.descriptor_wait = walk
            self._count("desc_miss")
            self._issue(descriptor_address(self.table_base, request.key), "descriptor", walk)
        return progress

    def _apply(self, item):
        if item[0] == "configure":
            self.table_base = item[1] & ~0x3F & MASK64
            return

        operation, key = item[1], item[2]
        if operation == CMD_INV_KEY:
            cached = self.descriptors[(key >> 8) & 0xFF]
            if cached is not None and cached.key == key:
                self.descriptors[(key >> 8) & 0xFF] = None
        elif operation == CMD_INV_DESC:
            self.descriptors = [None] * CACHE_ENTRIES
        elif operation == CMD_INV_LINES:
            self.tags = [None] * CACHE_ENTRIES
        self.commands_done += 1

    # A failed read caches nothing and leaves the entry as it was, so the
    # next request on the key misses and reads the descriptor again.
    def _descriptor_return(self, walk, error, data):
        self.descriptor_wait = None
        if error:
            self.segments.append(Segment(walk, fault=FAULT_HOST_READ))
            return

        # A descriptor whose shift is out of range is cached as not valid,
        # because the cached shift field has five bits.
        fetched = Descriptor.decode(data)
        usable = fetched.valid and SHIFT_MIN <= fetched.shift <= SHIFT_MAX
        cached = replace(fetched, valid=usable)
        self.descriptors[(walk.request.key >> 8) & 0xFF] = cached
        self._check(walk, cached)

    def _check(self, walk, cached):
        request = walk.request
        fault = check_fault(request, cached)
        if fault != FAULT_NONE:
            self.segments.append(Segment(walk, fault=fault))
            return

        walk.descriptor = cached
        walk.start = request.va - cached.va_base
        walk.end = request.va + request.length - 1 - cached.va_base
        if request.length == 0:
            self.segments.append(Segment(walk))
            return

        # one segment per page-address line
        shift = cached.shift
        first_page = walk.start >> shift
        last_page = walk.end >> shift
        array_line = cached.array >> 6
        page = first_page
        while page <= last_page:
            line_end = min(last_page, page | (ENTRIES_PER_LINE - 1))
            self.segments.append(Segment(
                walk,
                line=(array_line + (page >> 3)) & LINE_MASK,
                entry_first=page & 7,
                entry_last=line_end & 7,
                page_first=page,
                last=line_end == last_page,
            ))
            page = line_end + 1

    def _lookup_stage(self):
        progress = False
        while self.segments and len(self.slots) < self.slot_count:
            self.slots.append(self._allocate(self.segments.popleft()))
            progress = True
        if progress:
            self._issue_waiting()
        return progress

    def _allocate(self, segment):
        slot = Slot(segment)
        if segment.line is None:
            return slot

        set_index = segment.line & 0xFF
        claim = None
        for older in reversed(self.slots):
            if older.segment.line is not None and older.segment.line & 0xFF == set_index:
                claim = older
                break

        # claim outcomes
        if claim is None:
            if self.tags[set_index] == segment.line:
                slot.entries = self.banks[set_index]
            else:
                slot.fetch = Fetch(segment.line, slot)
        elif claim.segment.line != segment.line:
            slot.fetch = Fetch(segment.line, slot)
        elif claim.entries is not None:
            slot.entries = claim.entries
        elif claim.fetch.state == "filled":
            slot.entries = claim.fetch.entries
        elif claim.fetch.state == "failed":
            slot.fetch = Fetch(segment.line, slot)
        else:
            slot.fetch = claim.fetch
            self._count("joins")
        return slot

    def _issue_waiting(self):
        for index, slot in enumerate(self.slots):
            fetch = slot.fetch
            if fetch is None or fetch.owner is not slot or fetch.state != "waiting":
                continue

            set_index = fetch.line & 0xFF
            blocked = any(
                older.segment.line is not None and older.segment.line & 0xFF == set_index
                for older in islice(self.slots, index)
            )
            if blocked:
                continue

            fetch.state = "issued"
            self._count("line_miss")
            self._issue(fetch.line * LINE_BYTES, "line", fetch)

    def _issue(self, address, kind, target):
        read = HostRead(len(self.issued), address & MASK64, kind)
        self.issued.append(read)
        self.reads[read.number] = (read, target)

    def _line_return(self, fetch, error, data):
        if error:
            fetch.state = "failed"
            return

        entries = [int.from_bytes(data[8 * i:8 * i + 8], "little") for i in range(ENTRIES_PER_LINE)]
        fetch.entries = entries
        fetch.state = "filled"
        self.tags[fetch.line & 0xFF] = fetch.line
        self.banks[fetch.line & 0xFF] = entries

    # ------------------------------------------------------------ splitter

    def _split_stage(self):
        progress = False
        while self.run_ready and self.slots and self.slots[0].ready():
            self._split(self.slots.popleft())
            progress = True
        if progress:
            self._issue_waiting()
        return progress

    def _split(self, slot):
        segment = slot.segment
        walk = segment.walk
        if walk.ended:
            return

        if segment.line is None:
            self._emit(walk, Run(fault=segment.fault, first=True, last=True))
            walk.ended = True
            return

        if slot.entries is None and slot.fetch.state == "failed":
            self._close(walk, last=False)
            self._fault_run(walk, FAULT_HOST_READ, segment.page_first)
            return

        entries = slot.entries if slot.entries is not None else slot.fetch.entries
        shift = walk.descriptor.shift
        page_size = 1 << shift
        for index in range(segment.entry_first, segment.entry_last + 1):
            page = segment.page_first + index - segment.entry_first
            entry = entries[index]
            if not entry & 1:
                self._close(walk, last=False)
                self._fault_run(walk, FAULT_NOT_PRESENT, page)
                return

            physical = entry & ~(page_size - 1) & MASK64
            low = max(page << shift, walk.start)
            high = min(((page + 1) << shift) - 1, walk.end)
            open_run = walk.open_run

            # no wrap: a page at the top of memory never runs on into page 0
            if open_run is not None and open_run.pages < MAX_MERGE and physical == open_run.physical + page_size:
                open_run.length += high - low + 1
                open_run.pages += 1
                open_run.physical = physical
                continue

            self._close(walk, last=False)
            walk.open_run = OpenRun(
                address=physical + low - (page << shift),
                length=high - low + 1,
                offset=low - walk.start,
                pages=1,
                physical=physical,
            )

        if segment.last:
            self._close(walk, last=True)
            walk.ended = True

    def _close(self, walk, last):
        open_run = walk.open_run
        if open_run is None:
            return
        walk.open_run = None
        self._emit(walk, Run(
            address=open_run.address,
            length=open_run.length,
            offset=open_run.offset,
            pages=open_run.pages - 1,
            first=walk.runs == 0,
            last=last,
        ))

    def _fault_run(self, walk, code, page):
        offset = max(page << walk.descriptor.shift, walk.start) - walk.start
        self._emit(walk, Run(offset=offset, fault=code, first=walk.runs == 0, last=True))
        walk.ended = True

    def _emit(self, walk, run):
        run = replace(run, tag=walk.request.tag, access=walk.request.access)
        self.runs.append(run)
        walk.runs += 1
        self._count("runs")
        if run.fault != FAULT_NONE:
            self._count("faults")
            if self.fault_status == 0:
                self.fault_info = (run.fault, run.tag)
            self.fault_status |= 1 << run.fault

    # ------------------------------------------------------------ counters

    # 32 bits, wrapping to 0 with no status
    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK
