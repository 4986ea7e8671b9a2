-- Slice pipeline cycle by cycle: two lines on one write-buffer slot, with fill, write-back, flushes and the
-- completion queues

const
  LINE_COUNT: 2;
  QUARTER_COUNT: 1;
  INGRESS_DEPTH: 2;
  TABLE_DEPTH: 2;
  HELD_DEPTH: 2;
  OUTPUT_DEPTH: 2;
  REQUEST_BUDGET: 4;
  MARKER_BUDGET: 2;
  OWNER_WAIT_BOUND: 8;

  -- Issue rule as released: a marker is taken while completions are still held, and every held entry keeps the
  -- one-bit epoch of its atomic. The Makefile builds a copy with this set to true.
  RELEASED_RULE: false;

type
  line_id: scalarset(LINE_COUNT);
  quarter_id: scalarset(QUARTER_COUNT);
  epoch_bit: 0..1;
  value: 0..REQUEST_BUDGET;
  serial: 0..REQUEST_BUDGET-1;
  flush_count: 0..MARKER_BUDGET;
  quarter_data: array[quarter_id] of value;

  -- Every atomic is a FetchAdd of one, so a value counts the atomics that have changed its quarter. expected and
  -- order are checks, not hardware.
  atomic: record
    line: line_id;
    quarter: quarter_id;
    epoch: epoch_bit;
    old: value;
    expected: value;
    order: serial;
  end;

  beat_kind: enum { NO_BEAT, REQUEST, MARKER };
  beat: record
    kind: beat_kind;
    request: atomic;
  end;

  stage: record
    valid: boolean;
    held: boolean;
    entry: atomic;
  end;

  -- Under the new rule the epoch of a held entry is a check only, like flush (the number of markers taken when
  -- the completion was held).
  held_entry: record
    order: serial;
    epoch: epoch_bit;
    flush: flush_count;
  end;

  engine_state: enum {
    ENGINE_IDLE, OWNER_WAIT_QUIET, VICTIM_READ, FILL_REQUEST, FILL_WAIT0, FILL_WAIT1, FILL_WRITE,
    DRAIN_READ, WRITE_BEAT0, WRITE_BEAT1
  };

var
  phase: 0..1;
  requests_left: 0..REQUEST_BUDGET;
  markers_left: 0..MARKER_BUDGET;

  ingress: array[0..INGRESS_DEPTH-1] of beat;
  ingress_count: 0..INGRESS_DEPTH;
  table: array[0..TABLE_DEPTH-1] of atomic;
  table_count: 0..TABLE_DEPTH;

  read_stage: stage;
  execute_stage: stage;
  write_stage: stage;

  -- Directory and quarter macros of the slot
  tag: line_id;
  valid: boolean;
  dirty: boolean;
  dirty_epoch: epoch_bit;
  sram: quarter_data;

  epoch: epoch_bit;
  pending: boolean;
  drained: boolean;

  -- Held and output queues. The used counts include the places reserved at issue.
  held: array[0..HELD_DEPTH-1] of held_entry;
  held_count: 0..HELD_DEPTH;
  held_used: 0..HELD_DEPTH;
  head_loaded: boolean;
  rebuilding: boolean;
  rebuild: held_entry;
  output: array[0..OUTPUT_DEPTH-1] of serial;
  output_count: 0..OUTPUT_DEPTH;
  output_used: 0..OUTPUT_DEPTH;

  engine: engine_state;
  engine_line: line_id;
  victim: boolean;
  drain_buffer: quarter_data;
  fill_buffer: quarter_data;
  rewritten: boolean;
  read_credit: 0..1;
  write_credit: 0..1;
  owner_wait: 0..OWNER_WAIT_BOUND;

  memory: array[line_id] of quarter_data;

  -- Sequential reference
  arrivals: array[line_id] of quarter_data;
  latest: array[line_id] of quarter_data;
  latest_old: array[line_id] of quarter_data;
  next_arrival: serial;
  next_execute: serial;
  next_leave: serial;
  markers_taken: flush_count;

-- Helpers

function slot_busy(): boolean;
begin
  return read_stage.valid | execute_stage.valid | write_stage.valid;
end;

function hit(l: line_id): boolean;
begin
  return valid & tag = l;
end;

function old_in_flight(): boolean;
begin
  for i: 0..TABLE_DEPTH-1 do
    if i < table_count & table[i].epoch != epoch then
      return true;
    end;
  end;
  return (read_stage.valid & read_stage.entry.epoch != epoch)
       | (execute_stage.valid & execute_stage.entry.epoch != epoch)
       | (write_stage.valid & write_stage.entry.epoch != epoch);
end;

function old_line_dirty(): boolean;
begin
  return valid & dirty & dirty_epoch != epoch;
end;

function writeback_busy(): boolean;
begin
  return engine = DRAIN_READ | engine = WRITE_BEAT0 | engine = WRITE_BEAT1
       | (engine = VICTIM_READ);
end;

-- The engine's own accesses to the quarter macros take a whole skipped issue slot.
function engine_wants_slot(): boolean;
begin
  return engine = VICTIM_READ | engine = FILL_WRITE | engine = DRAIN_READ;
end;

function engine_waits_on_memory(): boolean;
begin
  return ((engine = WRITE_BEAT0 | engine = WRITE_BEAT1) & write_credit = 0)
       | (engine = FILL_REQUEST & read_credit = 0)
       | engine = FILL_WAIT0 | engine = FILL_WAIT1;
end;

function marker_queued(): boolean;
begin
  for i: 0..INGRESS_DEPTH-1 do
    if i < ingress_count & ingress[i].kind = MARKER then
      return true;
    end;
  end;
  return false;
end;

procedure pop_ingress();
begin
  for i: 0..INGRESS_DEPTH-1 do
    if i + 1 < ingress_count then
      ingress[i] := ingress[i + 1];
    end;
  end;
  ingress_count := ingress_count - 1;
  undefine ingress[ingress_count];
end;

procedure pop_table();
begin
  for i: 0..TABLE_DEPTH-1 do
    if i + 1 < table_count then
      table[i] := table[i + 1];
    end;
  end;
  table_count := table_count - 1;
  undefine table[table_count];
end;

procedure pop_held();
begin
  for i: 0..HELD_DEPTH-1 do
    if i + 1 < held_count then
      held[i] := held[i + 1];
    end;
  end;
  held_count := held_count - 1;
  undefine held[held_count];
end;

procedure push_output(order: serial; entry_epoch: epoch_bit);
begin
  assert output_count < output_used "output queue written beyond its reserved places";
  assert !(pending & entry_epoch = epoch) "completion of the open epoch queued before the release";
  output[output_count] := order;
  output_count := output_count + 1;
end;

procedure pop_output();
begin
  for i: 0..OUTPUT_DEPTH-1 do
    if i + 1 < output_count then
      output[i] := output[i + 1];
    end;
  end;
  output_count := output_count - 1;
  undefine output[output_count];
end;

function line_in_pipeline(l: line_id): boolean;
begin
  return (read_stage.valid & read_stage.entry.line = l)
       | (execute_stage.valid & execute_stage.entry.line = l)
       | (write_stage.valid & write_stage.entry.line = l);
end;

-- Match stage: a hit issues, setting dirty now so that a victim is never taken as clean while its write is in the
-- pipeline. A match during a drain write-back of its line keeps that line dirty, because its write can land after
-- the last beat. The completion's place is reserved here, in the held queue or the output queue.
procedure issue(a: atomic; to_held: boolean);
var entry: atomic;
begin
  entry := a;
  entry.old := sram[a.quarter];
  if !dirty then
    dirty := true;
    dirty_epoch := a.epoch;
  end;
  if (engine = WRITE_BEAT0 | engine = WRITE_BEAT1) & !victim & engine_line = a.line then
    rewritten := true;
  end;
  read_stage.valid := true;
  read_stage.held := to_held;
  read_stage.entry := entry;
  if to_held then
    held_used := held_used + 1;
  else
    output_used := output_used + 1;
  end;
end;

-- One clock cycle

procedure clock(arrival: beat; write_credit_back: boolean; read_credit_back: boolean; fill_beat: boolean;
                link_ready: boolean; release: boolean);
var retired: stage;
var executed: stage;
var read: stage;
var engine_access: boolean;
var output_space: boolean;
var output_full: boolean;
var held_space: boolean;
var held_busy: boolean;
var waiting: boolean;
var bound: boolean;
var loaded: boolean;
var a: atomic;
begin
  engine_access := false;

  -- Registered counts as this cycle's decisions see them
  output_space := output_used < OUTPUT_DEPTH;
  output_full := output_used = OUTPUT_DEPTH;
  held_space := held_used < HELD_DEPTH;
  held_busy := pending | held_used != 0 | rebuilding;
  loaded := head_loaded;

  -- Completion link
  if link_ready then
    assert output[0] = next_leave "completion left ahead of an older completion of its slot";
    next_leave := (next_leave + 1) % REQUEST_BUDGET;
    pop_output();
    output_used := output_used - 1;
  end;

  -- A held entry granted in the last cycle is rebuilt from the undo log into the output queue.
  if rebuilding then
    push_output(rebuild.order, rebuild.epoch);
    rebuilding := false;
    undefine rebuild;
  end;

  -- Held head, loaded in even cycles and granted in odd cycles
  head_loaded := phase = 0 & held_count != 0;
  if phase = 1 & loaded then
    if RELEASED_RULE then
      waiting := pending & held[0].epoch = epoch;
    else
      waiting := pending;
    end;
    if waiting then
      assert held[0].flush = markers_taken "held completion waits for a later flush";
    elsif !output_full then
      rebuild := held[0];
      rebuilding := true;
      pop_held();
      held_used := held_used - 1;
      output_used := output_used + 1;
    end;
  end;

  -- Write stage, on odd cycles only. The completion enters the queue that issue reserved.
  retired := write_stage;
  if retired.valid then
    assert phase = 1 "write-buffer write on an even cycle";
    assert hit(retired.entry.line) "atomic wrote a slot that holds another line";
    sram[retired.entry.quarter] := retired.entry.old + 1;
    if retired.held then
      held[held_count].order := retired.entry.order;
      held[held_count].epoch := retired.entry.epoch;
      held[held_count].flush := markers_taken;
      held_count := held_count + 1;
    else
      push_output(retired.entry.order, retired.entry.epoch);
    end;
  end;

  -- Execute stage and the sequential reference
  executed := execute_stage;
  if executed.valid then
    a := executed.entry;
    assert a.order = next_execute "atomics of one slot executed out of arrival order";
    assert a.old = a.expected "old value differs from the sequential reference";
    assert latest[a.line][a.quarter] = a.old "old value differs from the last executed result";
    next_execute := (next_execute + 1) % REQUEST_BUDGET;
    latest[a.line][a.quarter] := a.old + 1;
    if !pending | a.epoch != epoch then
      latest_old[a.line][a.quarter] := a.old + 1;
    end;
  end;

  -- Read stage: the atomic issued one slot earlier forwards its result on a match of line and quarter.
  read := read_stage;
  if read.valid & retired.valid & retired.entry.line = read.entry.line & retired.entry.quarter = read.entry.quarter then
    read.entry.old := retired.entry.old + 1;
  end;

  write_stage := executed;
  execute_stage := read;
  read_stage.valid := false;
  undefine read_stage.held;
  undefine read_stage.entry;
  if !write_stage.valid then
    undefine write_stage.held;
    undefine write_stage.entry;
  end;
  if !execute_stage.valid then
    undefine execute_stage.held;
    undefine execute_stage.entry;
  end;

  -- Memory side inputs
  if write_credit_back then
    write_credit := 1;
  end;
  if read_credit_back then
    read_credit := 1;
  end;
  if fill_beat then
    if engine = FILL_WAIT0 then
      engine := FILL_WAIT1;
    elsif engine = FILL_WAIT1 then
      engine := FILL_WRITE;
    else
      error "fill beat without a request";
    end;
  end;

  -- Issue slot, on even cycles, with one candidate: a parked replay that may go, else the ingress head. A
  -- replay of the open epoch may not go while the held queue is full, and an ingress atomic parks behind any
  -- parked atomic of its slot.
  if phase = 0 then
    if engine_wants_slot() then
      engine_access := true;
    elsif table_count > 0
        & (hit(table[0].line) -> !(table[0].epoch = epoch & !held_space))
        & (!hit(table[0].line) -> engine = ENGINE_IDLE) then
      if hit(table[0].line) then
        bound := table[0].epoch = epoch & held_busy;
        if (bound & held_space) | (!bound & output_space) then
          issue(table[0], bound);
          pop_table();
        end;
      end;
    elsif ingress_count > 0 then
      if ingress[0].kind = MARKER then
        -- The new rule takes a marker only when nothing is held, reserved or being rebuilt, so every held
        -- entry belongs to the open epoch and none can be passed by an older replay of its slot.
        if RELEASED_RULE | !held_busy then
          assert !pending "marker while a flush is pending";
          epoch := 1 - epoch;
          pending := true;
          drained := false;
          markers_taken := markers_taken + 1;
          -- every result so far belongs to the epoch being closed
          latest_old := latest;
          pop_ingress();
        end;
      elsif table_count > 0 then
        if table_count < TABLE_DEPTH then
          a := ingress[0].request;
          a.epoch := epoch;
          table[table_count] := a;
          table_count := table_count + 1;
          pop_ingress();
        end;
      else
        a := ingress[0].request;
        a.epoch := epoch;
        if hit(a.line) then
          if held_busy then
            if held_space then
              issue(a, true);
              pop_ingress();
            end;
          elsif output_space then
            issue(a, false);
            pop_ingress();
          end;
        else
          table[0] := a;
          table_count := 1;
          pop_ingress();
        end;
      end;
    end;
  end;

  -- Fill and write-back engine
  switch engine
  case ENGINE_IDLE:
    if pending & !drained & !old_in_flight() & old_line_dirty() then
      engine := DRAIN_READ;
      engine_line := tag;
      victim := false;
    elsif table_count > 0 & !hit(table[0].line) then
      engine := OWNER_WAIT_QUIET;
      engine_line := table[0].line;
      victim := true;
    end;

  case OWNER_WAIT_QUIET:
    if !slot_busy() then
      if valid & dirty then
        engine := VICTIM_READ;
      else
        engine := FILL_REQUEST;
        valid := false;
        dirty := false;
        undefine tag;
        undefine dirty_epoch;
        undefine sram;
      end;
    end;

  case VICTIM_READ:
    if engine_access then
      assert !slot_busy() "victim read while an atomic of the slot is in the pipeline";
      drain_buffer := sram;
      engine_line := tag;
      valid := false;
      dirty := false;
      undefine dirty_epoch;
      undefine tag;
      undefine sram;
      engine := WRITE_BEAT0;
    end;

  case DRAIN_READ:
    if engine_access then
      drain_buffer := sram;
      rewritten := line_in_pipeline(tag);
      engine := WRITE_BEAT0;
    end;

  case WRITE_BEAT0:
    if write_credit = 1 then
      write_credit := 0;
      engine := WRITE_BEAT1;
    end;

  case WRITE_BEAT1:
    if write_credit = 1 then
      write_credit := 0;
      memory[engine_line] := drain_buffer;
      undefine drain_buffer;
      if victim then
        assert memory[engine_line] = latest[engine_line] "write-back of a victim lost a result";
        engine_line := table[0].line;
        engine := FILL_REQUEST;
      else
        if rewritten then
          dirty_epoch := epoch;
        else
          dirty := false;
          undefine dirty_epoch;
        end;
        undefine rewritten;
        undefine engine_line;
        undefine victim;
        engine := ENGINE_IDLE;
      end;
    end;

  -- The controller returns a line's writes to a later read of that line.
  case FILL_REQUEST:
    if read_credit = 1 then
      read_credit := 0;
      fill_buffer := memory[engine_line];
      engine := FILL_WAIT0;
    end;

  case FILL_WRITE:
    if engine_access then
      assert !slot_busy() "fill written while an atomic of the slot is in the pipeline";
      assert fill_buffer = latest[engine_line] "fill brought a stale line";
      sram := fill_buffer;
      tag := engine_line;
      valid := true;
      dirty := false;
      undefine dirty_epoch;
      undefine fill_buffer;
      undefine engine_line;
      undefine victim;
      engine := ENGINE_IDLE;
    end;

  else
  end;

  -- Bound on the wait of the slot's owner while the memory side is not the holdup
  if table_count > 0 & !hit(table[0].line) & !engine_waits_on_memory() then
    assert owner_wait < OWNER_WAIT_BOUND "miss starved";
    owner_wait := owner_wait + 1;
  elsif table_count = 0 | hit(table[0].line) then
    owner_wait := 0;
  end;

  -- Flush drain
  if pending & !drained & !old_in_flight() & !old_line_dirty() & !writeback_busy() then
    for l: line_id do
      for q: quarter_id do
        assert memory[l][q] >= latest_old[l][q] "drained before an old-epoch result reached memory";
      end;
    end;
    drained := true;
  end;

  -- The release pulse follows flush_ack, which waits for every slice to drain.
  if release then
    pending := false;
  end;

  -- Request arrival
  if arrival.kind = REQUEST then
    a := arrival.request;
    a.expected := arrivals[a.line][a.quarter];
    a.order := next_arrival;
    undefine a.epoch;
    undefine a.old;
    arrivals[a.line][a.quarter] := arrivals[a.line][a.quarter] + 1;
    next_arrival := (next_arrival + 1) % REQUEST_BUDGET;
    requests_left := requests_left - 1;
    ingress[ingress_count].kind := REQUEST;
    ingress[ingress_count].request := a;
    ingress_count := ingress_count + 1;
  elsif arrival.kind = MARKER then
    markers_left := markers_left - 1;
    ingress[ingress_count].kind := MARKER;
    undefine ingress[ingress_count].request;
    ingress_count := ingress_count + 1;
  end;

  phase := 1 - phase;
end;

-- Reset

startstate "reset"
begin
  phase := 0;
  requests_left := REQUEST_BUDGET;
  markers_left := MARKER_BUDGET;
  undefine ingress;
  ingress_count := 0;
  undefine table;
  table_count := 0;
  read_stage.valid := false;
  undefine read_stage.held;
  undefine read_stage.entry;
  execute_stage.valid := false;
  undefine execute_stage.held;
  undefine execute_stage.entry;
  write_stage.valid := false;
  undefine write_stage.held;
  undefine write_stage.entry;

  undefine tag;
  valid := false;
  dirty := false;
  undefine dirty_epoch;
  undefine sram;

  epoch := 0;
  pending := false;
  drained := true;

  undefine held;
  held_count := 0;
  held_used := 0;
  head_loaded := false;
  rebuilding := false;
  undefine rebuild;
  undefine output;
  output_count := 0;
  output_used := 0;

  engine := ENGINE_IDLE;
  undefine engine_line;
  undefine victim;
  undefine drain_buffer;
  undefine fill_buffer;
  undefine rewritten;
  read_credit := 1;
  write_credit := 1;
  owner_wait := 0;

  for l: line_id do
    for q: quarter_id do
      memory[l][q] := 0;
      arrivals[l][q] := 0;
      latest[l][q] := 0;
      latest_old[l][q] := 0;
    end;
  end;
  next_arrival := 0;
  next_execute := 0;
  next_leave := 0;
  markers_taken := 0;
end;

-- Cycles, one rule for each choice of inputs. The host raises flush_req again only after the release of the
-- last flush, so a marker arrives only while no flush is open.

function inputs_allowed(write_back: boolean; read_back: boolean; fill_beat: boolean; link_ready: boolean;
                        release: boolean): boolean;
begin
  return (write_back -> write_credit = 0)
       & (read_back -> read_credit = 0)
       & (fill_beat -> (engine = FILL_WAIT0 | engine = FILL_WAIT1))
       & (link_ready -> output_count > 0)
       & (release -> (pending & drained));
end;

ruleset write_back: boolean; read_back: boolean; fill_beat: boolean; link_ready: boolean; release: boolean do
  rule "no beat"
    inputs_allowed(write_back, read_back, fill_beat, link_ready, release)
  ==>
  var arrival: beat;
  begin
    arrival.kind := NO_BEAT;
    undefine arrival.request;
    clock(arrival, write_back, read_back, fill_beat, link_ready, release);
  end;

  ruleset l: line_id; q: quarter_id do
    rule "request"
      requests_left > 0 & ingress_count < INGRESS_DEPTH
      & inputs_allowed(write_back, read_back, fill_beat, link_ready, release)
    ==>
    var arrival: beat;
    begin
      arrival.kind := REQUEST;
      arrival.request.line := l;
      arrival.request.quarter := q;
      clock(arrival, write_back, read_back, fill_beat, link_ready, release);
    end;
  end;

  rule "marker"
    markers_left > 0 & !pending & !marker_queued() & ingress_count < INGRESS_DEPTH
    & inputs_allowed(write_back, read_back, fill_beat, link_ready, release)
  ==>
  var arrival: beat;
  begin
    arrival.kind := MARKER;
    undefine arrival.request;
    clock(arrival, write_back, read_back, fill_beat, link_ready, release);
  end;
end;

invariant "a clean line matches memory"
  (valid & !dirty & !slot_busy() & engine != FILL_WRITE) -> sram = memory[tag];

-- An empty slice can always take the next beat, so a slice that can empty from every state can finish every run.
liveness "the slice can empty"
  ingress_count = 0 & table_count = 0 & !slot_busy() & held_used = 0 & !rebuilding & output_used = 0 & !pending;
