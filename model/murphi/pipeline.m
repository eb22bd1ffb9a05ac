-- ============================================================================
-- pipeline.m
-- Lookup and slot table pipeline, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  NUM_SLOTS             : 2;
  NUM_SETS              : 2;
  LINES_PER_SET         : 2;
  NUM_TAGS              : 2;
  IN_FLIGHT             : NUM_SLOTS + 2;

-- ---------------------------------------------------------------- variants
-- The design has every rule below switched on. The make target switches one
-- off in a copy of this file and expects the named check to fail.
  CLAIM_BYPASS          : true;
  PRESENCE_BYPASS       : true;
  ERROR_BYPASS          : true;
  STALL_REREAD          : true;

-- ---------------------------------------------------------------- types
type
  SlotIndex   : 0..NUM_SLOTS-1;
  SlotCount   : 0..NUM_SLOTS;
  SetIndex    : scalarset(NUM_SETS);
  Way         : scalarset(LINES_PER_SET);
  Tag         : scalarset(NUM_TAGS);
  -- segments ahead of this one, counted from the next release
  Order       : 0..IN_FLIGHT;

  Line : record
    set           : SetIndex;
    way           : Way;
  end;

  SlotState   : enum { PRESENT, ISSUE, FETCH, JOIN, FAULT };

  Slot : record
    state         : SlotState;
    line          : Line;
    tag           : Tag;
    owner         : SlotIndex;
    order         : Order;
    read          : boolean;
  end;

  -- cycle 4 register
  Segment : record
    valid         : boolean;
    line          : Line;
    order         : Order;
  end;

  -- cycle 5 register, with the tag RAM read made in the previous cycle
  Lookup : record
    valid         : boolean;
    line          : Line;
    order         : Order;
    tag_read      : boolean;
    tag_hit       : boolean;
  end;

  TagEntry : record
    valid         : boolean;
    line          : Line;
  end;

  HostRead : record
    valid         : boolean;
    line          : Line;
  end;

  LastAllocation : record
    valid         : boolean;
    slot          : SlotIndex;
  end;

-- ---------------------------------------------------------------- state
var
  slots           : array[SlotIndex] of Slot;
  head            : SlotIndex;
  count           : SlotCount;
  s4              : Segment;
  s5              : Lookup;

  tag_ram         : array[SetIndex] of TagEntry;
  bank            : array[SetIndex] of Line;

  owed            : array[Tag] of boolean;
  fabric          : array[Tag] of HostRead;

  next_order      : Order;
  last_allocation : LastAllocation;
  resets_allowed  : boolean;

-- ---------------------------------------------------------------- helpers
function age(i : SlotIndex) : SlotIndex;
begin
  return (i + NUM_SLOTS - head) % NUM_SLOTS;
end;

function is_open(i : SlotIndex) : boolean;
begin
  return age(i) < count;
end;

function on_set(i : SlotIndex; s : SetIndex) : boolean;
begin
  return is_open(i) & slots[i].line.set = s;
end;

function older_on_set(i : SlotIndex) : boolean;
begin
  return exists j : SlotIndex do
    on_set(j, slots[i].line.set) & age(j) < age(i)
  end;
end;

-- A slot allocated in the previous cycle is hidden only when the claim
-- bypass is switched off.
function visible_claim(j : SlotIndex; s : SetIndex) : boolean;
begin
  if !CLAIM_BYPASS & last_allocation.valid then
    if last_allocation.slot = j then
      return false;
    endif;
  endif;
  return on_set(j, s);
end;

function has_claim(s : SetIndex) : boolean;
begin
  return exists j : SlotIndex do visible_claim(j, s) end;
end;

-- Newest visible open slot on the set. Call only when has_claim holds.
function claim_of(s : SetIndex) : SlotIndex;
var
  newest : SlotIndex;
begin
  for k : SlotIndex do
    if k < count then
      if visible_claim((head + k) % NUM_SLOTS, s) then
        newest := (head + k) % NUM_SLOTS;
      endif;
    endif;
  endfor;
  return newest;
end;

function tag_ram_hit(line : Line) : boolean;
begin
  return tag_ram[line.set].valid & tag_ram[line.set].line = line;
end;

-- The fetch that a waiting slot depends on.
function fetch_owner(i : SlotIndex) : SlotIndex;
begin
  if slots[i].state = JOIN then
    return slots[i].owner;
  endif;
  return i;
end;

function no_tag_owed() : boolean;
begin
  return forall t : Tag do !owed[t] end;
end;

procedure empty_core();
begin
  for i : SlotIndex do
    undefine slots[i];
  endfor;
  head := 0;
  count := 0;
  s4.valid := false;
  undefine s4.line;
  undefine s4.order;
  s5.valid := false;
  undefine s5.line;
  undefine s5.order;
  undefine s5.tag_read;
  undefine s5.tag_hit;
  for s : SetIndex do
    tag_ram[s].valid := false;
    undefine tag_ram[s].line;
  endfor;
  next_order := 0;
  last_allocation.valid := false;
  undefine last_allocation.slot;
end;

-- Orders count down by one at every release, so equal histories give equal
-- states and the order check costs no states.
procedure renumber();
begin
  for i : SlotIndex do
    if is_open(i) then
      slots[i].order := slots[i].order - 1;
    endif;
  endfor;
  if s5.valid then
    s5.order := s5.order - 1;
  endif;
  if s4.valid then
    s4.order := s4.order - 1;
  endif;
  next_order := next_order - 1;
end;

-- ---------------------------------------------------------------- one clock cycle
-- Every decision reads the registers as they stood at the start of the cycle.
-- The only same-cycle values used are the return's bypasses into cycle 5.
procedure clock(arrive : boolean; arrival : Line; returning : boolean; t : Tag; err : boolean);
var
  found         : boolean;
  o             : SlotIndex;
  fill          : boolean;
  failed        : boolean;

  release       : boolean;
  candidate     : SlotIndex;
  has_candidate : boolean;
  do_read       : boolean;

  issuer        : SlotIndex;
  do_issue      : boolean;
  issue_tag     : Tag;
  free_tag      : boolean;

  decide        : boolean;
  new_slot      : Slot;
  tail          : SlotIndex;
  s             : SetIndex;
  c             : SlotIndex;
  claim_state   : SlotState;
  hit           : boolean;

  s5_free       : boolean;
  s4_moves      : boolean;
begin
  -- return decode
  found := false;
  if returning then
    assert owed[t] "return on a tag that is not owed";
    for j : SlotIndex do
      if is_open(j) & slots[j].state = FETCH then
        if slots[j].tag = t then
          found := true;
          o := j;
        endif;
      endif;
    endfor;
  endif;
  fill := found & !err;
  failed := found & err;
  cover "return discarded, no slot waits on its tag" returning & !found;

  -- head capture and line bank address
  -- The slot behind the head drives the bank address in the cycle the head is
  -- captured, so one slot can release every cycle.
  release := count > 0 & slots[head].read;
  has_candidate := false;
  if count > 0 & !slots[head].read then
    candidate := head;
    has_candidate := true;
  elsif release & count > 1 then
    candidate := (head + 1) % NUM_SLOTS;
    has_candidate := true;
  endif;
  do_read := false;
  if has_candidate then
    if slots[candidate].state = FAULT then
      do_read := true;
    elsif slots[candidate].state = PRESENT & fill then
      cover "head read displaced by a fill" true;
    elsif slots[candidate].state = PRESENT then
      do_read := true;
      assert !isundefined(bank[slots[candidate].line.set].set) "present slot reads an unwritten bank";
      assert bank[slots[candidate].line.set] = slots[candidate].line "present slot reads another line";
    endif;
  endif;

  -- host-read request, oldest eligible slot first
  do_issue := false;
  for k : SlotIndex do
    if !do_issue & k < count then
      issuer := (head + k) % NUM_SLOTS;
      if slots[issuer].state = ISSUE & !older_on_set(issuer) then
        do_issue := true;
      endif;
    endif;
  endfor;
  if do_issue then
    -- Free tags are interchangeable, so taking the first one loses nothing.
    free_tag := false;
    for u : Tag do
      if !free_tag & !owed[u] then
        issue_tag := u;
        free_tag := true;
      endif;
    endfor;
    cover "read waits for a free tag" !free_tag;
    do_issue := free_tag;
  endif;

  -- cycle 5 outcome
  decide := false;
  if s5.valid then
    decide := count < NUM_SLOTS & s5.tag_read;
  endif;
  if decide then
    s := s5.line.set;
    new_slot.line := s5.line;
    new_slot.order := s5.order;
    new_slot.read := false;

    if !has_claim(s) then
      hit := s5.tag_hit;
      if fill & slots[o].line.set = s then
        hit := slots[o].line = s5.line;
      endif;
      new_slot.state := hit ? PRESENT : ISSUE;
    else
      c := claim_of(s);
      claim_state := slots[c].state;
      if last_allocation.valid then
        if c = last_allocation.slot then
          cover "claim allocated a cycle earlier, same line" slots[c].line = s5.line;
          cover "claim allocated a cycle earlier, other line" slots[c].line != s5.line;
          cover "claim allocated a cycle earlier overrules a tag hit"
            slots[c].line != s5.line & s5.tag_hit;
        endif;
      endif;
      if found & (claim_state = FETCH | claim_state = JOIN) then
        if fetch_owner(c) = o then
          if fill & PRESENCE_BYPASS then
            cover "claim made present by a fill in cycle 5" slots[c].line = s5.line;
            claim_state := PRESENT;
          elsif failed & ERROR_BYPASS then
            cover "claim failed by an error in cycle 5" slots[c].line = s5.line;
            claim_state := FAULT;
          endif;
        endif;
      endif;

      if slots[c].line != s5.line then
        new_slot.state := ISSUE;
      else
        switch claim_state
        case PRESENT:
          new_slot.state := PRESENT;
        case ISSUE, FETCH, JOIN:
          cover "join on a slot waiting to issue" claim_state = ISSUE;
          new_slot.state := JOIN;
          new_slot.owner := fetch_owner(c);
        case FAULT:
          new_slot.state := ISSUE;
        endswitch;
      endif;
    endif;
  endif;

  -- cycle 4 advance
  s5_free := !s5.valid | decide;
  s4_moves := s4.valid & s5_free & !fill;
  cover "lookup read displaced by a fill" s4.valid & s5_free & fill;
  cover "lookup stalled on a full table" s5.valid & count = NUM_SLOTS;

  -- ------------------------------------------------------------ register updates

  -- return
  if returning then
    owed[t] := false;
    if fill then
      s := slots[o].line.set;
      for j : SlotIndex do
        if on_set(j, s) & slots[j].state = PRESENT & !slots[j].read then
          assert slots[j].line = slots[o].line "fill overwrites a bank that an open present slot needs";
        endif;
      endfor;
      bank[s] := fabric[t].line;
      tag_ram[s].valid := true;
      tag_ram[s].line := slots[o].line;
    endif;
    if found then
      cover "error faults a joined slot"
        failed & exists j : SlotIndex do is_open(j) & slots[j].state = JOIN & slots[j].owner = o end;
      for j : SlotIndex do
        if is_open(j) then
          if (slots[j].state = FETCH | slots[j].state = JOIN) & fetch_owner(j) = o then
            slots[j].state := fill ? PRESENT : FAULT;
            undefine slots[j].tag;
            undefine slots[j].owner;
          endif;
        endif;
      endfor;
    endif;
    fabric[t].valid := false;
    undefine fabric[t].line;
  endif;

  -- head read
  if do_read then
    slots[candidate].read := true;
  endif;

  -- host-read request
  if do_issue then
    assert !fabric[issue_tag].valid "fabric: read on a tag that is still outstanding";
    owed[issue_tag] := true;
    fabric[issue_tag].valid := true;
    fabric[issue_tag].line := slots[issuer].line;
    slots[issuer].state := FETCH;
    slots[issuer].tag := issue_tag;
  endif;

  -- allocation and release
  tail := (head + count) % NUM_SLOTS;
  last_allocation.valid := false;
  undefine last_allocation.slot;
  if decide then
    slots[tail] := new_slot;
    count := count + 1;
    last_allocation.valid := true;
    last_allocation.slot := tail;
  endif;
  if release then
    assert slots[head].order = 0 "release out of allocation order";
    undefine slots[head];
    count := count - 1;
    head := (head + 1) % NUM_SLOTS;
  endif;
  if count = 0 then
    head := 0;
  endif;

  -- cycle 5 register
  if decide then
    s5.valid := false;
    undefine s5.line;
    undefine s5.order;
    undefine s5.tag_read;
    undefine s5.tag_hit;
  elsif s5.valid & STALL_REREAD then
    s5.tag_read := !fill;
    if fill then
      undefine s5.tag_hit;
    else
      s5.tag_hit := tag_ram_hit(s5.line);
    endif;
  endif;
  if s4_moves then
    s5.valid := true;
    s5.line := s4.line;
    s5.order := s4.order;
    s5.tag_read := true;
    s5.tag_hit := tag_ram_hit(s4.line);
    s4.valid := false;
    undefine s4.line;
    undefine s4.order;
  endif;

  -- cycle 4 register
  if arrive & !s4.valid then
    s4.valid := true;
    s4.line := arrival;
    s4.order := next_order;
    next_order := next_order + 1;
  endif;

  if release then
    renumber();
  endif;
end;

-- ---------------------------------------------------------------- start
startstate "power on"
begin
  empty_core();
  for s : SetIndex do
    undefine bank[s];
  endfor;
  for t : Tag do
    owed[t] := false;
    fabric[t].valid := false;
    undefine fabric[t].line;
  endfor;
  resets_allowed := true;
end;

-- ---------------------------------------------------------------- cycles
ruleset s : SetIndex; w : Way; t : Tag; err : boolean do
  rule "segment and return"
    fabric[t].valid
  ==>
  var
    arrival : Line;
  begin
    arrival.set := s;
    arrival.way := w;
    clock(true, arrival, true, t, err);
  end;
end;

ruleset s : SetIndex; w : Way do
  rule "segment"
    true
  ==>
  var
    arrival : Line;
    t       : Tag;
  begin
    arrival.set := s;
    arrival.way := w;
    clock(true, arrival, false, t, false);
  end;
end;

ruleset t : Tag; err : boolean do
  rule "return"
    fabric[t].valid
  ==>
  var
    arrival : Line;
  begin
    clock(false, arrival, true, t, err);
  end;
end;

rule "idle"
  true
==>
var
  arrival : Line;
  t       : Tag;
begin
  clock(false, arrival, false, t, false);
end;

-- ---------------------------------------------------------------- resets
-- The sweep after a reset is folded into the reset cycle. Returns that arrive
-- during the sweep find no slot and are discarded either way.
rule "core reset"
  resets_allowed
==>
begin
  empty_core();
end;

rule "core and fabric reset"
  resets_allowed
==>
begin
  empty_core();
  for t : Tag do
    owed[t] := false;
    fabric[t].valid := false;
    undefine fabric[t].line;
  endfor;
end;

-- Every state reached with resets allowed is also reached with them stopped,
-- so the drain check below is made on the copy that cannot reset.
rule "resets stop"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- ---------------------------------------------------------------- properties
invariant "one fetch in flight per set"
  forall i : SlotIndex do forall j : SlotIndex do
    (i != j & is_open(i) & is_open(j) & slots[i].state = FETCH & slots[j].state = FETCH)
      -> slots[i].line.set != slots[j].line.set
  end end;

invariant "waiting slot has a live fetch"
  forall i : SlotIndex do
    (is_open(i) & slots[i].state = JOIN
      -> is_open(slots[i].owner) & age(slots[i].owner) < age(i)
         & (slots[slots[i].owner].state = ISSUE | slots[slots[i].owner].state = FETCH)
         & slots[slots[i].owner].line = slots[i].line)
    &
    (is_open(i) & slots[i].state = FETCH
      -> owed[slots[i].tag] & fabric[slots[i].tag].valid
         & fabric[slots[i].tag].line = slots[i].line)
  end;

liveness "every segment drains"
  count = 0 & !s4.valid & !s5.valid & no_tag_owed() & !resets_allowed;
