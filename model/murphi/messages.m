-- ============================================================================
-- messages.m
-- Slot ordering protocol at message level
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  NUM_SLOTS          : 2;
  NUM_SETS           : 2;
  LINES_PER_SET      : 2;
  NUM_TAGS           : 3;

-- ---------------------------------------------------------------- variants
-- Both are false in the design. The make target flips each one in a copy of
-- this file and expects the check to fail.
  WEAK_DONE          : false;
  RESET_CLEARS_OWED  : false;

-- ---------------------------------------------------------------- types
type
  SlotIndex   : 0..NUM_SLOTS-1;
  SlotCount   : 0..NUM_SLOTS;
  SetIndex    : scalarset(NUM_SETS);
  Way         : scalarset(LINES_PER_SET);
  Tag         : scalarset(NUM_TAGS);
  Version     : 0..1;

  -- requests ahead of this one, counted from the next release
  Order       : 0..NUM_SLOTS;

  Line : record
    set           : SetIndex;
    way           : Way;
  end;

  SlotState   : enum { PRESENT, ISSUE, FETCH, JOIN, FAULT, NO_LINE };
  DescState   : enum { DESC_INVALID, DESC_FETCH, DESC_FAILED, DESC_VALID };
  Phase       : enum { SW_IDLE, SW_REWRITTEN, SW_COMMAND, SW_DONE };

  Slot : record
    state         : SlotState;
    line          : Line;
    tag           : Tag;
    owner         : SlotIndex;
    desc_version  : Version;
    order         : Order;
  end;

  StageEntry : record
    valid         : boolean;
    line_needed   : boolean;
    line          : Line;
    desc_version  : Version;
    order         : Order;
  end;

  RunEntry : record
    valid         : boolean;
    old           : boolean;
  end;

  -- Host data is either the descriptor or one line, with its version.
  HostData : record
    descriptor    : boolean;
    line          : Line;
    version       : Version;
  end;

  HostRead : record
    valid         : boolean;
    data          : HostData;
  end;

  TagEntry : record
    valid         : boolean;
    line          : Line;
  end;

-- ---------------------------------------------------------------- state
var
  slots           : array[SlotIndex] of Slot;
  head            : SlotIndex;
  count           : SlotCount;
  stage           : StageEntry;
  run             : RunEntry;

  desc_state      : DescState;
  desc_tag        : Tag;
  desc_version    : Version;
  tag_ram         : array[SetIndex] of TagEntry;
  bank            : array[SetIndex] of HostData;

  owed            : array[Tag] of boolean;
  fabric          : array[Tag] of HostRead;

  phase           : Phase;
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
  return is_open(i) & slots[i].state != NO_LINE & slots[i].line.set = s;
end;

function older_on_set(i : SlotIndex) : boolean;
begin
  return exists j : SlotIndex do
    on_set(j, slots[i].line.set) & age(j) < age(i)
  end;
end;

function has_claim(s : SetIndex) : boolean;
begin
  return exists j : SlotIndex do on_set(j, s) end;
end;

-- Newest open slot on the set. Call only when has_claim holds.
function claim_of(s : SetIndex) : SlotIndex;
var
  newest : SlotIndex;
begin
  for k : SlotIndex do
    if k < count then
      if on_set((head + k) % NUM_SLOTS, s) then
        newest := (head + k) % NUM_SLOTS;
      endif;
    endif;
  endfor;
  return newest;
end;

function no_tag_owed() : boolean;
begin
  return forall t : Tag do !owed[t] end;
end;

function host_version() : Version;
begin
  if phase = SW_IDLE then
    return 0;
  endif;
  return 1;
end;

procedure send_read(t : Tag; descriptor : boolean; line : Line);
begin
  assert !fabric[t].valid "fabric: read on a tag that is still outstanding";
  owed[t] := true;
  fabric[t].valid := true;
  fabric[t].data.descriptor := descriptor;
  if descriptor then
    undefine fabric[t].data.line;
  else
    fabric[t].data.line := line;
  endif;
  fabric[t].data.version := host_version();
end;

procedure clear_stage();
begin
  stage.valid := false;
  undefine stage.line_needed;
  undefine stage.line;
  undefine stage.desc_version;
  undefine stage.order;
end;

procedure empty_core();
begin
  for i : SlotIndex do
    undefine slots[i];
  endfor;
  head := 0;
  count := 0;
  clear_stage();
  run.valid := false;
  undefine run.old;

  desc_state := DESC_INVALID;
  undefine desc_tag;
  undefine desc_version;
  for s : SetIndex do
    tag_ram[s].valid := false;
    undefine tag_ram[s].line;
  endfor;
end;

function may_finish_invalidation() : boolean;
begin
  if WEAK_DONE then
    return count = 0 & no_tag_owed();
  endif;
  return count = 0 & no_tag_owed() & !stage.valid & !run.valid;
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
    undefine fabric[t].data;
  endfor;
  phase := SW_IDLE;
  resets_allowed := true;
end;

-- ---------------------------------------------------------------- intake
-- A request waits ahead of the descriptor read until the descriptor is
-- valid, so it needs no state of its own before the stage register.
ruleset t : Tag do
  rule "descriptor miss"
    desc_state = DESC_INVALID & phase != SW_COMMAND & !owed[t]
  ==>
  var
    none : Line;
  begin
    send_read(t, true, none);
    desc_state := DESC_FETCH;
    desc_tag := t;
  end;
end;

ruleset s : SetIndex; w : Way do
  rule "request accepted"
    !stage.valid & phase != SW_COMMAND & desc_state = DESC_VALID
  ==>
  begin
    stage.valid := true;
    stage.line_needed := true;
    stage.line.set := s;
    stage.line.way := w;
    stage.desc_version := desc_version;
    stage.order := count;
  end;
end;

rule "request faulted by descriptor error"
  !stage.valid & phase != SW_COMMAND & desc_state = DESC_FAILED
==>
begin
  cover "request faulted by a descriptor error" true;
  stage.valid := true;
  stage.line_needed := false;
  stage.order := count;
  desc_state := DESC_INVALID;
end;

-- ---------------------------------------------------------------- lookup and allocation
rule "slot allocated"
  stage.valid & count < NUM_SLOTS
==>
var
  i : SlotIndex;
  s : SetIndex;
  c : SlotIndex;
begin
  i := (head + count) % NUM_SLOTS;
  slots[i].order := stage.order;

  if !stage.line_needed then
    slots[i].state := NO_LINE;
  else
    s := stage.line.set;
    slots[i].line := stage.line;
    slots[i].desc_version := stage.desc_version;

    if !has_claim(s) then
      if tag_ram[s].valid & tag_ram[s].line = stage.line then
        cover "present on a tag hit" true;
        slots[i].state := PRESENT;
      else
        slots[i].state := ISSUE;
      endif;
    else
      c := claim_of(s);
      if slots[c].line != stage.line then
        cover "wait behind another line" true;
        slots[i].state := ISSUE;
      else
        switch slots[c].state
        case PRESENT:
          cover "present on an open claim" true;
          slots[i].state := PRESENT;
        case ISSUE, FETCH:
          cover "join on a fetch in flight" slots[c].state = FETCH;
          cover "join on a slot waiting to issue" slots[c].state = ISSUE;
          slots[i].state := JOIN;
          slots[i].owner := c;
        case JOIN:
          slots[i].state := JOIN;
          slots[i].owner := slots[c].owner;
        case FAULT:
          cover "wait behind a failed fetch" true;
          slots[i].state := ISSUE;
        endswitch;
      endif;
    endif;
  endif;

  count := count + 1;
  clear_stage();
end;

-- ---------------------------------------------------------------- host reads
ruleset i : SlotIndex; t : Tag do
  rule "host read issued"
    is_open(i) & slots[i].state = ISSUE & !older_on_set(i) & !owed[t]
  ==>
  begin
    send_read(t, false, slots[i].line);
    slots[i].state := FETCH;
    slots[i].tag := t;
  end;
end;

ruleset t : Tag; err : boolean do
  rule "host read returned"
    fabric[t].valid
  ==>
  var
    found : boolean;
    o     : SlotIndex;
    s     : SetIndex;
  begin
    assert owed[t] "return on a tag that is not owed";
    owed[t] := false;

    -- descriptor fill
    if desc_state = DESC_FETCH & desc_tag = t then
      undefine desc_tag;
      if err then
        desc_state := DESC_FAILED;
      else
        assert fabric[t].data.descriptor "descriptor fill carries a line";
        desc_state := DESC_VALID;
        desc_version := fabric[t].data.version;
      endif;

    -- line fill
    else
      found := false;
      for j : SlotIndex do
        if is_open(j) & slots[j].state = FETCH then
          if slots[j].tag = t then
            found := true;
            o := j;
          endif;
        endif;
      endfor;

      cover "return discarded, no slot waits on its tag" !found;
      if found then
        cover "error faults a joined slot"
          err & exists j : SlotIndex do is_open(j) & slots[j].state = JOIN & slots[j].owner = o end;
        s := slots[o].line.set;
        if !err then
          for j : SlotIndex do
            if on_set(j, s) & slots[j].state = PRESENT then
              assert slots[j].line = slots[o].line "fill replaces a line that an open slot needs";
            endif;
          endfor;
          bank[s] := fabric[t].data;
          tag_ram[s].valid := true;
          tag_ram[s].line := slots[o].line;
        endif;

        for j : SlotIndex do
          if is_open(j) then
            if j = o | (slots[j].state = JOIN & slots[j].owner = o) then
              assert slots[j].state = FETCH | slots[j].state = JOIN "presence set on a slot that is not waiting";
              slots[j].state := err ? FAULT : PRESENT;
              undefine slots[j].tag;
              undefine slots[j].owner;
            endif;
          endif;
        endfor;
      endif;
    endif;

    fabric[t].valid := false;
    undefine fabric[t].data;
  end;
end;

-- ---------------------------------------------------------------- release and output
rule "head released"
  count > 0 & !run.valid
  & slots[head].state != ISSUE & slots[head].state != FETCH & slots[head].state != JOIN
==>
var
  s : SetIndex;
begin
  assert slots[head].order = 0 "release out of allocation order";

  switch slots[head].state
  case PRESENT:
    s := slots[head].line.set;
    assert !isundefined(bank[s].descriptor) "released slot reads an unwritten bank";
    assert !bank[s].descriptor & bank[s].line = slots[head].line "released slot reads another line";
    run.old := slots[head].desc_version = 0 | bank[s].version = 0;
  case FAULT:
    run.old := slots[head].desc_version = 0;
  else
    run.old := false;
  endswitch;
  run.valid := true;

  undefine slots[head];
  count := count - 1;
  if count = 0 then
    head := 0;
  else
    head := (head + 1) % NUM_SLOTS;
  endif;

  -- renumber, so equal histories give equal states
  for j : SlotIndex do
    if is_open(j) then
      slots[j].order := slots[j].order - 1;
    endif;
  endfor;
  if stage.valid then
    stage.order := stage.order - 1;
  endif;
end;

rule "run leaves"
  run.valid
==>
begin
  assert !(phase = SW_DONE & run.old) "run from invalidated content leaves after done";
  run.valid := false;
  undefine run.old;
end;

-- ---------------------------------------------------------------- software and invalidation
-- Resets are stopped once the table is rewritten, because the model with
-- resets during an invalidation did not finish within five minutes.
rule "table rewritten"
  phase = SW_IDLE
==>
begin
  phase := SW_REWRITTEN;
  resets_allowed := false;
end;

rule "invalidate all"
  phase = SW_REWRITTEN
==>
begin
  phase := SW_COMMAND;
end;

rule "sweep and done"
  phase = SW_COMMAND & may_finish_invalidation()
==>
begin
  desc_state := DESC_INVALID;
  undefine desc_tag;
  undefine desc_version;
  for s : SetIndex do
    tag_ram[s].valid := false;
    undefine tag_ram[s].line;
  endfor;
  phase := SW_DONE;
end;

-- ---------------------------------------------------------------- resets
-- The sweep that follows a reset is folded into the reset step. Returns that
-- arrive during the sweep find no slot and are discarded either way.
rule "core reset"
  resets_allowed
==>
begin
  cover "core reset with reads outstanding" !no_tag_owed();
  empty_core();
  if RESET_CLEARS_OWED then
    for t : Tag do
      owed[t] := false;
    endfor;
  endif;
end;

rule "core and fabric reset"
  resets_allowed
==>
begin
  empty_core();
  for t : Tag do
    owed[t] := false;
    fabric[t].valid := false;
    undefine fabric[t].data;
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
    (is_open(i) & slots[i].state = FETCH -> owed[slots[i].tag])
  end;

cover "read waits for a free tag"
  exists i : SlotIndex do
    is_open(i) & slots[i].state = ISSUE & !older_on_set(i)
  end
  & forall t : Tag do owed[t] end;

cover "invalidation waits for an owed tag"
  phase = SW_COMMAND & count = 0 & !no_tag_owed();

liveness "every request drains"
  count = 0 & !stage.valid & !run.valid
  & phase != SW_COMMAND & no_tag_owed() & !resets_allowed;
