-- The ring holds the longest delay plus one burst, the smallest size at which
-- a write burst can meet a pending read of the slot it overwrites.
const
  ROWS: 2;
  DELAY: 2;
  RING: 4;
  BURST: 2;
  BUFFER: 2;
  WRITES: 2;
  BEATS: 1;
  COUNT: 8;

  -- The model runs in three parts, which run.sh selects to keep each within its time limit.
  -- Part 0 has one reset or disable and read errors, with one read and two prefetch entries.
  -- Part 1 has two write errors, the second only while the range is open, with two reads and
  -- two entries. Part 2 has one write error with two reads and three entries, the fewest with
  -- which a read can follow an empty output while an earlier read is outstanding.
  PART: 0;
  EVENTS: (PART = 0 ? 1 : 0);
  ERRORS: (PART = 0 ? 0 : 3 - PART);
  READS: (PART = 0 ? 1 : 2);
  PREFETCH: (PART = 2 ? 3 : 2);

  -- one entry against the rtl's eight, so that a full queue holds back an empty output
  JUMPS: 1;

type
  count_t: 0..COUNT-1;
  address_t: 0..RING-1;
  pointer_t: 0..2*BUFFER-1;
  prefetch_pointer_t: 0..2*PREFETCH-1;
  length_t: 1..BURST;
  fill_t: 0..ROWS-1;

  -- tag and fresh are bookkeeping of the checker, not hardware
  slot_t: record
    tag: count_t;
    fresh: boolean;
  end;

  cause_t: enum {DATA, BEFORE_START, READ_ERROR, WRITE_ERROR};

  entry_t: record
    slot: slot_t;
    poison: boolean;
    cause: cause_t;
    output: count_t;
  end;

  stored_t: record
    slot: slot_t;
    unread: boolean;
  end;

  write_address_t: record
    address: address_t;
    length: length_t;
  end;

  write_beat_t: record
    slot: slot_t;
    strobe: boolean;
    last: boolean;
  end;

  read_beat_t: record
    slot: slot_t;
    failed: boolean;
    output: count_t;
  end;

  jump_record_t: record
    entry: prefetch_pointer_t;
    ahead: 0..READS-1;
  end;

  -- A pointer that is cleared changes several bits at once, so its synchronized view can
  -- show any value for a few cycles. The view has one register stage more than the flag
  -- that changes with the clear, so no such value shows before that flag has been seen
  -- (hidden). A clear by the handshake has settled when the flag falls again, a clear by
  -- a memory side reset when the lost flag falls.
  jump_t: enum {STEADY, SETTLING, ANY};

  view_t: record
    value: prefetch_pointer_t;
    jump: jump_t;
    hidden: boolean;
  end;

  core_state_t: enum {CORE_REQUEST, CORE_RETRY, CORE_RELEASE, CORE_OFF, CORE_SYNC, CORE_RUN};
  mem_state_t: enum {MEM_RUN, MEM_DRAIN, MEM_DONE, MEM_LOST};

var
  -- software
  enable: boolean;
  quiet: boolean;
  events: 0..EVENTS;

  -- core side
  core_state: core_state_t;
  request: boolean;
  shadow_enable: boolean;
  done_view: boolean;
  lost_view: boolean;
  combine: array [0..BUFFER-1] of slot_t;
  combine_write: pointer_t;
  combine_read_view: view_t;
  prefetch_read: prefetch_pointer_t;
  prefetch_write_view: view_t;
  next_slot: count_t;
  expected_output: count_t;
  expected_fill: fill_t;

  -- memory side
  mem_state: mem_state_t;
  done: boolean;
  lost: boolean;
  request_view: boolean;
  armed: boolean;
  combine_write_view: view_t;
  combine_read: pointer_t;
  prefetch: array [0..PREFETCH-1] of entry_t;
  prefetch_write: prefetch_pointer_t;
  prefetch_read_view: view_t;
  prefetch_reserve: prefetch_pointer_t;
  read_position: prefetch_pointer_t;
  gap: boolean;
  jumps: array [0..JUMPS-1] of jump_record_t;
  jump_count: 0..JUMPS;
  poison_pending: boolean;
  poison_position: prefetch_pointer_t;
  poison_output: count_t;
  next_write: count_t;
  burst_left: 0..BURST;
  pending: array [0..WRITES-1] of length_t;
  pending_count: 0..WRITES;
  acknowledged: count_t;
  error_valid: boolean;
  error_first: count_t;
  error_last: count_t;
  error_unread: 0..COUNT-1;
  reads_beyond: 0..COUNT-1;
  issued: boolean;
  issued_next: boolean;
  next_output: count_t;
  fill: fill_t;
  reads: 0..READS;
  released: count_t;
  write_errors: 0..ERRORS;

  -- axi channels
  aw: array [0..WRITES-1] of write_address_t;
  aw_count: 0..WRITES;
  w: array [0..BEATS-1] of write_beat_t;
  w_count: 0..BEATS;
  b: array [0..WRITES-1] of boolean;
  b_count: 0..WRITES;
  ar: array [0..READS-1] of count_t;
  ar_count: 0..READS;
  r: array [0..READS-1] of read_beat_t;
  r_count: 0..READS;

  -- dram controller
  current_valid: boolean;
  current_first: address_t;
  current_address: address_t;
  current_length: length_t;
  current_left: length_t;
  dram: array [address_t] of stored_t;
  write_error_seen: boolean;

  -- the unreadable range as the interface states it, kept by the checker
  stated_valid: boolean;
  stated_first: count_t;
  stated_last: count_t;

function wrap(x: 0..4*COUNT): count_t;
begin
  return x % COUNT;
end;

function later(a: count_t; b: count_t): boolean;
var d: count_t;
begin
  d := (a + COUNT - b) % COUNT;
  return d > 0 & d < COUNT / 2;
end;

function before_start(n: count_t; f: fill_t): boolean;
begin
  return f + n % ROWS < ROWS - 1;
end;

function source(n: count_t): count_t;
begin
  return (n + COUNT - (ROWS - 1 - n % ROWS) * ROWS) % COUNT;
end;

function used(write: pointer_t; read: pointer_t): 0..2*BUFFER-1;
begin
  return (write + 2*BUFFER - read) % (2*BUFFER);
end;

function prefetch_used(write: prefetch_pointer_t; read: prefetch_pointer_t): 0..2*PREFETCH-1;
begin
  return (write + 2*PREFETCH - read) % (2*PREFETCH);
end;

function output_of(s: count_t): count_t;
begin
  return (s + (ROWS - 1 - s % ROWS) * ROWS) % COUNT;
end;

function stated_in(s: count_t): boolean;
begin
  return stated_valid & !later(stated_first, s) & !later(s, stated_last);
end;

-- every slot of the stated range has had its output issued
function stated_issued(): boolean;
var s: count_t;
begin
  for k: 0..COUNT-1 do
    if k <= (stated_last + COUNT - stated_first) % COUNT then
      s := wrap(stated_first + k);
      if !later(next_output, output_of(s)) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Issued slots of the stated range are never read again, so the checker drops them from its
-- front to keep the range short enough to compare.
procedure stated_trim();
var s: count_t;
begin
  for k: 0..COUNT-1 do
    s := wrap(stated_first + k);
    if k <= (stated_last + COUNT - stated_first) % COUNT & !later(next_output, output_of(s)) then
      stated_first := s;
      return;
    end;
  end;
end;

-- checker: a prefetch entry is written only once the core side has taken its last value
procedure store_entry(i: prefetch_pointer_t; poison: boolean; cause: cause_t; output: count_t);
begin
  if !isundefined(prefetch[i % PREFETCH].output) then
    error "prefetch entry overwritten before it was read";
  end;
  prefetch[i % PREFETCH].poison := poison;
  prefetch[i % PREFETCH].cause := cause;
  prefetch[i % PREFETCH].output := output;
end;

-- checker bookkeeping: everything stored before a clear is stale
procedure stale(var slot: slot_t);
begin
  slot.tag := 0;
  slot.fresh := false;
end;

procedure invalidate();
begin
  undefine combine;
  undefine prefetch;
  for i: 0..BEATS-1 do
    if i < w_count & w[i].strobe then
      stale(w[i].slot);
    end;
  end;
  for i: 0..READS-1 do
    if i < r_count & !r[i].failed then
      stale(r[i].slot);
    end;
  end;
  for a: address_t do
    stale(dram[a].slot);
    dram[a].unread := false;
  end;
  write_error_seen := false;
end;

procedure settle(var view: view_t; kind: jump_t; actual: prefetch_pointer_t);
begin
  if view.jump = kind then
    view.value := actual;
    view.jump := STEADY;
    view.hidden := false;
  end;
end;

procedure jump(var view: view_t; changed: boolean; kind: jump_t; flag_seen: boolean);
begin
  if changed then
    if view.jump = STEADY then
      view.hidden := !flag_seen;
    else
      view.hidden := view.hidden & !flag_seen;
    end;
    view.jump := kind;
  end;
end;

-- a synchronizer reset to zero refills from a pointer that moves in single steps, so it shows no other value
procedure restart(var view: view_t; actual: prefetch_pointer_t);
begin
  view.value := 0;
  view.hidden := false;
  if actual != 0 then
    view.jump := SETTLING;
  else
    view.jump := STEADY;
  end;
end;

-- core side clear, entered with the request raised
procedure core_clear();
begin
  shadow_enable := enable;
  request := true;
  core_state := CORE_REQUEST;
  jump(combine_write_view, combine_write != 0, SETTLING, request_view);
  jump(prefetch_read_view, prefetch_read != 0, SETTLING, request_view);
  combine_write := 0;
  prefetch_read := 0;
  next_slot := 0;
  expected_output := 0;
  expected_fill := 0;
  invalidate();
end;

procedure mem_clear(kind: jump_t; flag_seen: boolean);
begin
  jump(combine_read_view, combine_read != 0, kind, flag_seen);
  jump(prefetch_write_view, prefetch_write != 0, kind, flag_seen);
  combine_read := 0;
  prefetch_write := 0;
  prefetch_reserve := 0;
  undefine read_position;
  gap := false;
  undefine jumps;
  jump_count := 0;
  next_write := 0;
  acknowledged := 0;
  released := 0;
  next_output := 0;
  fill := 0;
  error_valid := false;
  undefine error_first;
  undefine error_last;
  error_unread := 0;
  reads_beyond := 0;
  issued := false;
  issued_next := false;
  stated_valid := false;
  undefine stated_first;
  undefine stated_last;
end;

procedure core_reset();
begin
  core_clear();
  shadow_enable := false;
  done_view := false;
  lost_view := false;
  restart(combine_read_view, combine_read);
  restart(prefetch_write_view, prefetch_write);
end;

-- the dram controller's port is reset with the memory side
procedure mem_reset();
begin
  mem_clear(ANY, lost_view);
  mem_state := MEM_LOST;
  lost := true;
  done := false;
  request_view := true;
  armed := false;
  restart(combine_write_view, combine_write);
  restart(prefetch_read_view, prefetch_read);
  burst_left := 0;
  undefine pending;
  pending_count := 0;
  reads := 0;
  poison_pending := false;
  undefine poison_position;
  undefine poison_output;
  undefine aw;
  aw_count := 0;
  undefine w;
  w_count := 0;
  undefine b;
  b_count := 0;
  undefine ar;
  ar_count := 0;
  undefine r;
  r_count := 0;
  current_valid := false;
  undefine current_first;
  undefine current_address;
  undefine current_length;
  undefine current_left;
  for a: address_t do
    stale(dram[a].slot);
    dram[a].unread := false;
  end;
end;

function stopping(): boolean;
begin
  return !enable | lost_view;
end;

function mem_running(): boolean;
begin
  return mem_state = MEM_RUN & !request_view;
end;

startstate
begin
  enable := false;
  quiet := false;
  events := 0;
  write_errors := 0;
  undefine combine;
  undefine prefetch;
  combine_write := 0;
  prefetch_read := 0;
  combine_read := 0;
  prefetch_write := 0;
  combine_read_view.value := 0;
  combine_read_view.jump := STEADY;
  combine_read_view.hidden := false;
  prefetch_write_view.value := 0;
  prefetch_write_view.jump := STEADY;
  prefetch_write_view.hidden := false;
  combine_write_view.value := 0;
  combine_write_view.jump := STEADY;
  combine_write_view.hidden := false;
  prefetch_read_view.value := 0;
  prefetch_read_view.jump := STEADY;
  prefetch_read_view.hidden := false;
  done_view := false;
  lost_view := false;
  request_view := false;
  for a: address_t do
    stale(dram[a].slot);
    dram[a].unread := false;
  end;
  mem_reset();
  core_reset();
end;

-- software and resets
rule "software enables"
  !quiet & !enable
==>
begin
  enable := true;
end;

-- Resets and disables are limited in number to bound the run time.
rule "software disables"
  !quiet & enable & events < EVENTS
==>
begin
  enable := false;
  events := events + 1;
end;

rule "core reset alone"
  !quiet & events < EVENTS
==>
begin
  core_reset();
  events := events + 1;
end;

rule "memory reset alone"
  !quiet & events < EVENTS
==>
begin
  mem_reset();
  events := events + 1;
end;

-- from here on only the design moves, so any state without a move is a deadlock
rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;

-- A memory side reset while the core side is off is answered at the next start. Inputs
-- may resume once everything has drained, so that a drained state is not a deadlock.
rule "drained"
  quiet & !done
  & (core_state = CORE_OFF & (mem_state = MEM_RUN | mem_state = MEM_LOST)
     | mem_state = MEM_RUN & (core_state = CORE_SYNC | core_state = CORE_RUN & expected_output = next_slot))
==>
begin
  quiet := false;
end;

-- core side handshake
rule "core starts"
  core_state = CORE_OFF & enable
==>
begin
  core_clear();
end;

rule "core stops"
  (core_state = CORE_SYNC | core_state = CORE_RUN) & stopping()
==>
begin
  core_clear();
end;

-- the answer comes at least two synchronizer delays after the request, so the
-- memory side saw the cleared core pointers before it answered
rule "core sees clear done"
  core_state = CORE_REQUEST & done_view & !lost_view
  & combine_write_view.jump = STEADY & prefetch_read_view.jump = STEADY
==>
begin
  request := false;
  core_state := CORE_RELEASE;
end;

-- a memory side reset answers only a request that rises after it, so the request is
-- dropped for longer than the memory side takes to see it, and each level lasts
-- longer than the core pointers take to settle
rule "core retries after a memory reset"
  core_state = CORE_REQUEST & lost_view
  & combine_write_view.jump = STEADY & prefetch_read_view.jump = STEADY
==>
begin
  request := false;
  core_state := CORE_RETRY;
end;

rule "core requests again"
  core_state = CORE_RETRY & !request_view
==>
begin
  request := true;
  core_state := CORE_REQUEST;
end;

-- The release comes back a round trip after the answer, when the cleared memory
-- pointers have settled. Only a memory side reset since then can leave a view unsettled,
-- and that one shows no other value before the lost flag stops the core side.
rule "core sees release done"
  core_state = CORE_RELEASE & !done_view
==>
begin
  if !(combine_read_view.jump = ANY & (combine_read_view.hidden | lost_view)) then
    settle(combine_read_view, combine_read_view.jump, combine_read);
  end;
  if !(prefetch_write_view.jump = ANY & (prefetch_write_view.hidden | lost_view)) then
    settle(prefetch_write_view, prefetch_write_view.jump, prefetch_write);
  end;
  if shadow_enable then
    core_state := CORE_SYNC;
  else
    core_state := CORE_OFF;
  end;
end;

-- core side cells
rule "row 0 marker"
  !quiet & core_state = CORE_SYNC & !stopping()
  & used(combine_write, combine_read_view.value) < BUFFER
==>
begin
  combine[combine_write % BUFFER].tag := next_slot;
  combine[combine_write % BUFFER].fresh := true;
  combine_write := (combine_write + 1) % (2*BUFFER);
  next_slot := wrap(next_slot + 1);
  core_state := CORE_RUN;
end;

-- a lost cell enters as a slot with its valid bit low, which the store treats like any other slot
rule "cell enters"
  !quiet & core_state = CORE_RUN & !stopping()
  & used(combine_write, combine_read_view.value) < BUFFER
==>
begin
  combine[combine_write % BUFFER].tag := next_slot;
  combine[combine_write % BUFFER].fresh := true;
  combine_write := (combine_write + 1) % (2*BUFFER);
  next_slot := wrap(next_slot + 1);
end;

rule "cell leaves"
  core_state = CORE_RUN & !stopping()
  & prefetch_write_view.value != prefetch_read
==>
var
  e: entry_t;
  s: count_t;
  early: boolean;
begin
  e := prefetch[prefetch_read % PREFETCH];
  early := before_start(expected_output, expected_fill);
  s := source(expected_output);
  assert e.output = expected_output "output out of order";
  if e.poison then
    if e.cause = BEFORE_START then
      assert early "poisoned output whose source was written";
    elsif e.cause = WRITE_ERROR then
      assert write_error_seen "write error poison without a write error";
    end;
  else
    assert !early "data for a source before the stream start";
    assert e.slot.fresh "stale slot delivered";
    assert e.slot.tag = s "wrong slot delivered";
  end;
  undefine prefetch[prefetch_read % PREFETCH];
  prefetch_read := (prefetch_read + 1) % (2*PREFETCH);
  if expected_output % ROWS = ROWS - 1 & expected_fill < ROWS - 1 then
    expected_fill := expected_fill + 1;
  end;
  expected_output := wrap(expected_output + 1);
end;

-- synchronizers into clk_core
rule "core samples done"
  done_view != done
==>
begin
  done_view := done;
  if done then
    combine_read_view.hidden := false;
    prefetch_write_view.hidden := false;
  else
    settle(combine_read_view, SETTLING, combine_read);
    settle(prefetch_write_view, SETTLING, prefetch_write);
  end;
end;

rule "core samples lost"
  lost_view != lost
==>
begin
  lost_view := lost;
  if lost then
    combine_read_view.hidden := false;
    prefetch_write_view.hidden := false;
    if core_state = CORE_SYNC | core_state = CORE_RUN then
      core_clear();
    end;
  else
    settle(combine_read_view, ANY, combine_read);
    settle(prefetch_write_view, ANY, prefetch_write);
  end;
end;

rule "core samples combine read"
  combine_read_view.jump = STEADY & combine_read_view.value != combine_read
==>
begin
  combine_read_view.value := (combine_read_view.value + 1) % (2*BUFFER);
end;

rule "core samples prefetch write"
  prefetch_write_view.jump = STEADY & prefetch_write_view.value != prefetch_write
==>
begin
  prefetch_write_view.value := (prefetch_write_view.value + 1) % (2*PREFETCH);
end;

ruleset x: pointer_t do
  rule "core samples cleared combine read"
    combine_read_view.jump != STEADY
    & (!combine_read_view.hidden | x = combine_read & core_state != CORE_SYNC & core_state != CORE_RUN)
  ==>
  begin
    combine_read_view.value := x;
    if x = combine_read then
      combine_read_view.jump := STEADY;
      combine_read_view.hidden := false;
    end;
  end;
end;

ruleset x: prefetch_pointer_t do

  rule "core samples cleared prefetch write"
    prefetch_write_view.jump != STEADY
    & (!prefetch_write_view.hidden | x = prefetch_write & core_state != CORE_SYNC & core_state != CORE_RUN)
  ==>
  begin
    prefetch_write_view.value := x;
    if x = prefetch_write then
      prefetch_write_view.jump := STEADY;
      prefetch_write_view.hidden := false;
    end;
  end;
end;

-- memory side handshake
-- the core side has cleared and reads nothing until the release, so the checker drops what
-- the memory side wrote since
rule "memory drained"
  mem_state = MEM_DRAIN & burst_left = 0 & pending_count = 0 & reads = 0 & !poison_pending
==>
begin
  undefine prefetch;
  mem_clear(SETTLING, done_view);
  done := true;
  mem_state := MEM_DONE;
end;

-- the answer comes at least four cycles after the reset, so the cleared pointers have settled
rule "memory answers after its reset"
  mem_state = MEM_LOST & armed & request_view
==>
begin
  settle(combine_read_view, ANY, combine_read);
  settle(prefetch_write_view, ANY, prefetch_write);
  undefine prefetch;
  mem_clear(SETTLING, done_view);
  lost := false;
  armed := false;
  done := true;
  mem_state := MEM_DONE;
end;

rule "memory sees release"
  mem_state = MEM_DONE & !request_view
==>
begin
  settle(combine_write_view, combine_write_view.jump, combine_write);
  settle(prefetch_read_view, prefetch_read_view.jump, prefetch_read);
  done := false;
  mem_state := MEM_RUN;
end;

-- write bursts, aligned so that none crosses the ring end
function burst_length(): 0..BURST;
var
  length: 0..BURST;
begin
  length := BURST - next_write % BURST;
  if used(combine_write_view.value, combine_read) < length then
    length := used(combine_write_view.value, combine_read);
  end;
  return length;
end;

-- The lead of writes counts down with the pointer to clk_core, so a burst waits until every
-- output up to the oldest slot it overwrites has had its entry written in order.
function ring_free(length: 0..BURST): boolean;
begin
  return wrap(next_write + length + DELAY + COUNT - released) <= RING;
end;

rule "write address"
  mem_running() & burst_left = 0 & pending_count < WRITES & aw_count < WRITES
  & burst_length() > 0 & ring_free(burst_length())
==>
var
  length: length_t;
begin
  length := burst_length();
  aw[aw_count].address := next_write % RING;
  aw[aw_count].length := length;
  aw_count := aw_count + 1;
  pending[pending_count] := length;
  pending_count := pending_count + 1;
  burst_left := length;
  next_write := wrap(next_write + length);
end;

rule "write data"
  burst_left > 0 & w_count < BEATS & (mem_state = MEM_RUN | mem_state = MEM_DRAIN)
==>
begin
  if mem_state = MEM_RUN then
    if isundefined(combine[combine_read % BUFFER].fresh) then
      stale(w[w_count].slot);
    else
      w[w_count].slot := combine[combine_read % BUFFER];
    end;
    w[w_count].strobe := true;
    undefine combine[combine_read % BUFFER];
    combine_read := (combine_read + 1) % (2*BUFFER);
  else
    w[w_count].strobe := false;
  end;
  w[w_count].last := burst_left = 1;
  w_count := w_count + 1;
  burst_left := burst_left - 1;
end;

function in_error(s: count_t): boolean;
begin
  return error_valid & !later(error_first, s) & !later(s, error_last);
end;

-- Slots counted modulo 8 cannot be compared by distance once an output is a cycle old, because
-- its source can lie four slots before the end of a range that grew meanwhile. The source and the
-- range are therefore placed in the eight slots that end one past the next output. The lead of
-- writes over the pointer to clk_core is at most two, so no slot written lies beyond them.
function position(s: count_t): count_t;
begin
  return (s + 2*COUNT - 2 - next_output) % COUNT;
end;

-- One clk_mem cycle of the range counters. An output is judged against the range in the cycle
-- after its issue, as the range stands then, so a response in its own cycle still counts its slot
-- as unread. Only one output is issued until then, so its source is that of the last output.
procedure range_cycle(failed: boolean; length: length_t);
var
  last: count_t;
  issued_source: count_t;
  horizon: count_t;
  in_range: 0..1;
  beyond: 0..COUNT;
  unread: -2*COUNT..2*COUNT;
begin
  in_range := 0;
  beyond := reads_beyond;
  if issued & error_valid then
    issued_source := source(wrap(next_output + COUNT - 1));
    if position(error_first) > position(error_last) then
      error "range outside the compare window";
    end;
    if position(issued_source) > position(error_last) then
      beyond := beyond + 1;
    elsif position(issued_source) >= position(error_first) then
      in_range := 1;
    end;
  end;
  if failed then
    last := wrap(acknowledged + length - 1);
    if !error_valid | error_unread = in_range then
      error_valid := true;
      error_first := acknowledged;
      error_last := last;
      error_unread := length;
      reads_beyond := 0;
    else
      unread := error_unread - in_range + (last + COUNT - error_last) % COUNT - beyond;
      if unread < 0 | unread >= COUNT then
        error "unread count of the range out of bounds";
      end;
      error_last := last;
      error_unread := unread;
      reads_beyond := 0;
    end;
  elsif error_valid & error_unread = 0 then
    -- reads_beyond is cleared by the next range before it is used again
    error_valid := false;
    undefine error_first;
    undefine error_last;
    reads_beyond := 0;
  else
    if beyond >= COUNT | error_unread < in_range then
      error "unread count of the range out of bounds";
    end;
    error_unread := error_unread - in_range;
    reads_beyond := beyond;

    -- slots older than the longest delay before this cycle's issue have all been issued
    horizon := wrap(next_output + 2*COUNT - DELAY - (issued_next ? 1 : 0));
    if error_valid & later(horizon, error_first) then
      error_first := horizon;
    end;
  end;
  issued := issued_next;
  issued_next := false;

  -- checker: the stated range has been read once the cycle of its last issue has ended
  if stated_valid then
    stated_trim();
  end;
  if stated_valid & stated_issued() then
    stated_valid := false;
    undefine stated_first;
    undefine stated_last;
  end;
end;

rule "write response"
  b_count > 0
==>
var
  length: length_t;
begin
  if mem_state = MEM_DONE | mem_state = MEM_LOST | pending_count = 0 then
    error "write response without a write";
  end;
  length := pending[0];
  for i: 0..WRITES-1 do
    if i + 1 < pending_count then
      pending[i] := pending[i+1];
    else
      undefine pending[i];
    end;
  end;
  pending_count := pending_count - 1;
  -- a response at the edge of the range's last issue still finds the range open
  if mem_state = MEM_RUN & b[0] then
    write_error_seen := true;
    if stated_valid then
      stated_last := wrap(acknowledged + length - 1);
      stated_trim();
    else
      stated_valid := true;
      stated_first := acknowledged;
      stated_last := wrap(acknowledged + length - 1);
    end;
    if (stated_last + COUNT - stated_first) % COUNT >= COUNT / 2 then
      error "stated range wider than the checker can compare";
    end;
  end;
  range_cycle(mem_state = MEM_RUN & b[0], length);
  if mem_state = MEM_RUN then
    acknowledged := wrap(acknowledged + length);
  end;
  for i: 0..WRITES-1 do
    if i + 1 < b_count then
      b[i] := b[i+1];
    else
      undefine b[i];
    end;
  end;
  b_count := b_count - 1;
end;

-- outputs in order, each into the prefetch entry it reserves
function output_room(): boolean;
begin
  return prefetch_used(prefetch_reserve, prefetch_read_view.value) < PREFETCH;
end;

-- An output is issued at most every second clk_mem cycle, so the flag of one issue has been
-- counted before the next.
function issue_ready(): boolean;
begin
  return mem_running() & later(acknowledged, next_output) & output_room() & !poison_pending
         & !issued_next & !issued;
end;

-- the pointer to clk_core stops before the oldest outstanding read
procedure publish();
var
  next: prefetch_pointer_t;
begin
  next := prefetch_write;
  if mem_state = MEM_RUN then
    if reads != 0 then
      next := read_position;
    else
      next := prefetch_reserve;
    end;
  end;
  released := wrap(released + (next + 2*PREFETCH - prefetch_write) % (2*PREFETCH));
  prefetch_write := next;
end;

procedure output_issued();
begin
  issued_next := true;
  prefetch_reserve := (prefetch_reserve + 1) % (2*PREFETCH);

  if next_output % ROWS = ROWS - 1 & fill < ROWS - 1 then
    fill := fill + 1;
  end;
  next_output := wrap(next_output + 1);
end;

rule "range counters step"
  issued_next | issued | error_valid & error_unread = 0
==>
begin
  range_cycle(false, 1);
end;

-- An empty output of the fill period waits for every earlier read. One of an unreadable range
-- goes ahead of them and writes its entry at the first clk_mem edge with no read beat due,
-- which comes at the latest once the last outstanding read has returned.
rule "empty output"
  issue_ready() & jump_count < JUMPS
  & (before_start(next_output, fill) & reads = 0
     | !before_start(next_output, fill) & in_error(source(next_output)))
==>
var
  cause: cause_t;
begin
  if before_start(next_output, fill) then
    cause := BEFORE_START;
  else
    cause := WRITE_ERROR;
    if !stated_in(source(next_output)) then
      error "empty output for a readable slot";
    end;
    dram[source(next_output) % RING].unread := false;
  end;
  if reads = 0 then
    undefine prefetch[prefetch_reserve % PREFETCH].slot;
    store_entry(prefetch_reserve, true, cause, next_output);
  else
    poison_pending := true;
    poison_position := prefetch_reserve;
    poison_output := next_output;
  end;
  gap := reads > 0;
  output_issued();
  publish();
end;

procedure poison_written();
begin
  if mem_state = MEM_RUN then
    undefine prefetch[poison_position % PREFETCH].slot;
    store_entry(poison_position, true, WRITE_ERROR, poison_output);
  end;
  poison_pending := false;
  undefine poison_position;
  undefine poison_output;
end;

rule "empty output written"
  poison_pending
==>
begin
  poison_written();
  publish();
end;

-- a read that follows empty outputs while earlier reads are outstanding queues its entry
rule "read address"
  issue_ready() & reads < READS & ar_count < READS
  & !before_start(next_output, fill) & !in_error(source(next_output))
==>
begin
  if stated_in(source(next_output)) then
    error "read of an unreadable slot";
  end;
  if reads = 0 then
    read_position := prefetch_reserve;
  elsif gap then
    if jump_count = JUMPS then
      error "jump queue overflow";
    end;
    jumps[jump_count].entry := prefetch_reserve;
    jumps[jump_count].ahead := reads;
    jump_count := jump_count + 1;
  end;
  gap := false;
  ar[ar_count] := next_output;
  ar_count := ar_count + 1;
  reads := reads + 1;
  output_issued();
  publish();
end;

rule "read data"
  r_count > 0
==>
begin
  if mem_state = MEM_DONE | mem_state = MEM_LOST | reads = 0 then
    error "read data without a read";
  end;
  reads := reads - 1;
  if mem_state = MEM_RUN then
    if r[0].failed then
      undefine prefetch[read_position % PREFETCH].slot;
      store_entry(read_position, true, READ_ERROR, r[0].output);
    else
      store_entry(read_position, false, DATA, r[0].output);
      prefetch[read_position % PREFETCH].slot := r[0].slot;
    end;
  end;

  -- entry of the next read
  for i: 0..JUMPS-1 do
    if i < jump_count then
      jumps[i].ahead := jumps[i].ahead - 1;
    end;
  end;
  if jump_count > 0 & jumps[0].ahead = 0 then
    read_position := jumps[0].entry;
    for i: 0..JUMPS-1 do
      if i + 1 < jump_count then
        jumps[i] := jumps[i+1];
      else
        undefine jumps[i];
      end;
    end;
    jump_count := jump_count - 1;
  else
    read_position := (read_position + 1) % (2*PREFETCH);
  end;
  if reads = 0 then
    if jump_count != 0 then
      error "queued entry without a read";
    end;
    undefine read_position;
    gap := false;
    if poison_pending then
      poison_written();
    end;
  end;
  publish();

  for i: 0..READS-1 do
    if i + 1 < r_count then
      r[i] := r[i+1];
    else
      undefine r[i];
    end;
  end;
  r_count := r_count - 1;
end;

-- The request synchronizer into clk_mem resets to requesting, so a request older than
-- a memory side reset is never answered.
rule "memory samples request"
  request_view != request
==>
begin
  request_view := request;
  if request then
    combine_write_view.hidden := false;
    prefetch_read_view.hidden := false;
    if mem_state = MEM_RUN then
      mem_state := MEM_DRAIN;
    end;
  else
    settle(combine_write_view, SETTLING, combine_write);
    settle(prefetch_read_view, SETTLING, prefetch_read);
    if mem_state = MEM_LOST then
      armed := true;
    end;
  end;
end;

rule "memory samples combine write"
  combine_write_view.jump = STEADY & combine_write_view.value != combine_write
==>
begin
  combine_write_view.value := (combine_write_view.value + 1) % (2*BUFFER);
end;

rule "memory samples prefetch read"
  prefetch_read_view.jump = STEADY & prefetch_read_view.value != prefetch_read
==>
begin
  prefetch_read_view.value := (prefetch_read_view.value + 1) % (2*PREFETCH);
end;

ruleset x: pointer_t do
  rule "memory samples cleared combine write"
    combine_write_view.jump != STEADY
    & (!combine_write_view.hidden | x = combine_write & mem_state != MEM_RUN)
  ==>
  begin
    combine_write_view.value := x;
    if x = combine_write then
      combine_write_view.jump := STEADY;
      combine_write_view.hidden := false;
    end;
  end;
end;

ruleset x: prefetch_pointer_t do

  rule "memory samples cleared prefetch read"
    prefetch_read_view.jump != STEADY
    & (!prefetch_read_view.hidden | x = prefetch_read & mem_state != MEM_RUN)
  ==>
  begin
    prefetch_read_view.value := x;
    if x = prefetch_read then
      prefetch_read_view.jump := STEADY;
      prefetch_read_view.hidden := false;
    end;
  end;
end;

-- dram controller
rule "controller takes write address"
  aw_count > 0 & !current_valid
==>
begin
  current_valid := true;
  current_first := aw[0].address;
  current_address := aw[0].address;
  current_length := aw[0].length;
  current_left := aw[0].length;
  for i: 0..WRITES-1 do
    if i + 1 < aw_count then
      aw[i] := aw[i+1];
    else
      undefine aw[i];
    end;
  end;
  aw_count := aw_count - 1;
end;

ruleset failed: boolean do
  rule "controller takes write beat"
    w_count > 0 & current_valid
    & (current_left > 1 & !failed
       | current_left = 1 & b_count < WRITES & (!failed | write_errors < ERRORS & (write_errors = 0 | error_valid)))
  ==>
  begin
    if w[0].last != (current_left = 1) then
      error "write beat count differs from the burst length";
    end;
    if w[0].strobe then
      if dram[current_address].unread then
        error "unread slot overwritten";
      end;
      dram[current_address].slot := w[0].slot;
      dram[current_address].unread := w[0].slot.fresh;
    end;
    if current_left = 1 then
      if failed then
        for k: 0..BURST-1 do
          if k < current_length then
            stale(dram[(current_first + k) % RING].slot);
            dram[(current_first + k) % RING].unread := false;
          end;
        end;
      end;
      b[b_count] := failed;
      b_count := b_count + 1;
      if failed then
        write_errors := write_errors + 1;
      end;
      current_valid := false;
      undefine current_first;
      undefine current_address;
      undefine current_length;
      undefine current_left;
    else
      current_address := (current_address + 1) % RING;
      current_left := current_left - 1;
    end;
    for i: 0..BEATS-1 do
      if i + 1 < w_count then
        w[i] := w[i+1];
      else
        undefine w[i];
      end;
    end;
    w_count := w_count - 1;
  end;

  rule "controller takes read address"
    ar_count > 0 & r_count < READS & (!failed | PART = 0)
  ==>
  begin
    if failed then
      undefine r[r_count].slot;
    else
      r[r_count].slot := dram[source(ar[0]) % RING].slot;
    end;
    r[r_count].failed := failed;
    r[r_count].output := ar[0];
    r_count := r_count + 1;
    dram[source(ar[0]) % RING].unread := false;
    for i: 0..READS-1 do
      if i + 1 < ar_count then
        ar[i] := ar[i+1];
      else
        undefine ar[i];
      end;
    end;
    ar_count := ar_count - 1;
  end;
end;
