-- Slice pipeline cycle by cycle: lines sharing write-buffer slots, with fill, write-back, the replay choice,
-- flushes and the completion queues

const
  SLOT_COUNT: 1;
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

  -- Replay choice as released: the lowest eligible table entry, with no turn. The Makefile builds a copy with
  -- this set to true.
  RELEASED_REPLAY: false;

  -- The liveness pass takes most of a run. The largest size leaves it to the smaller ones.
  CHECK_EMPTY: true;

type
  slot_id: scalarset(SLOT_COUNT);
  line_id: scalarset(LINE_COUNT);
  quarter_id: scalarset(QUARTER_COUNT);
  entry_index: 0..TABLE_DEPTH-1;
  epoch_bit: 0..1;
  value: 0..REQUEST_BUDGET;
  serial: 0..REQUEST_BUDGET-1;
  flush_count: 0..MARKER_BUDGET;
  pass_count: 0..TABLE_DEPTH-1;
  quarter_data: array[quarter_id] of value;
  line_data: array[line_id] of quarter_data;
  entry_flags: array[entry_index] of boolean;

  -- Every atomic is a FetchAdd of one, so a value counts the atomics that have changed its quarter. A line is
  -- named by its slot and by a tag within the slot. expected and order (a serial per slot) are checks, not
  -- hardware.
  atomic: record
    slot: slot_id;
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

  -- passed counts the jobs given to other entries while this one waits for the engine, a check only.
  parked: record
    valid: boolean;
    owner: boolean;
    passed: pass_count;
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
    slot: slot_id;
    order: serial;
    epoch: epoch_bit;
    flush: flush_count;
  end;

  completion: record
    slot: slot_id;
    order: serial;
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
  table: array[entry_index] of parked;
  turn: entry_index;

  read_stage: stage;
  execute_stage: stage;
  write_stage: stage;

  -- Directory and quarter macros, per slot
  tag: array[slot_id] of line_id;
  valid: array[slot_id] of boolean;
  dirty: array[slot_id] of boolean;
  dirty_epoch: array[slot_id] of epoch_bit;
  sram: array[slot_id] of quarter_data;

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
  output: array[0..OUTPUT_DEPTH-1] of completion;
  output_count: 0..OUTPUT_DEPTH;
  output_used: 0..OUTPUT_DEPTH;

  engine: engine_state;
  engine_slot: slot_id;
  engine_line: line_id;
  engine_entry: entry_index;
  victim: boolean;
  drain_buffer: quarter_data;
  fill_buffer: quarter_data;
  rewritten: boolean;
  read_credit: 0..1;
  write_credit: 0..1;
  owner_wait: 0..OWNER_WAIT_BOUND;

  memory: array[slot_id] of line_data;

  -- Sequential reference
  arrivals: array[slot_id] of line_data;
  latest: array[slot_id] of line_data;
  latest_old: array[slot_id] of line_data;
  next_arrival: array[slot_id] of serial;
  next_execute: array[slot_id] of serial;
  next_leave: array[slot_id] of serial;
  markers_taken: flush_count;

-- Helpers

function slot_busy(s: slot_id): boolean;
begin
  return (read_stage.valid & read_stage.entry.slot = s)
       | (execute_stage.valid & execute_stage.entry.slot = s)
       | (write_stage.valid & write_stage.entry.slot = s);
end;

function pipeline_busy(): boolean;
begin
  return read_stage.valid | execute_stage.valid | write_stage.valid;
end;

function hit(s: slot_id; l: line_id): boolean;
begin
  return valid[s] & tag[s] = l;
end;

function table_empty(): boolean;
begin
  for i: entry_index do
    if table[i].valid then
      return false;
    end;
  end;
  return true;
end;

function table_full(): boolean;
begin
  for i: entry_index do
    if !table[i].valid then
      return false;
    end;
  end;
  return true;
end;

-- An entry waits for every older entry of its slot.
function blocked(i: entry_index): boolean;
begin
  for j: entry_index do
    if j != i & table[j].valid & table[j].request.slot = table[i].request.slot
       & table[j].request.order < table[i].request.order then
      return true;
    end;
  end;
  return false;
end;

function slot_parked(s: slot_id): boolean;
begin
  for i: entry_index do
    if table[i].valid & table[i].request.slot = s then
      return true;
    end;
  end;
  return false;
end;

function entry_hit(i: entry_index): boolean;
begin
  return hit(table[i].request.slot, table[i].request.line);
end;

-- A miss that may take the engine but has not got it yet
function waiting(i: entry_index): boolean;
begin
  return table[i].valid & !blocked(i) & !entry_hit(i) & !table[i].owner;
end;

function old_in_flight(): boolean;
begin
  for i: entry_index do
    if table[i].valid & table[i].request.epoch != epoch then
      return true;
    end;
  end;
  return (read_stage.valid & read_stage.entry.epoch != epoch)
       | (execute_stage.valid & execute_stage.entry.epoch != epoch)
       | (write_stage.valid & write_stage.entry.epoch != epoch);
end;

function old_line_dirty(): boolean;
begin
  for s: slot_id do
    if valid[s] & dirty[s] & dirty_epoch[s] != epoch then
      return true;
    end;
  end;
  return false;
end;

function drain_wanted(): boolean;
begin
  return pending & !drained & !old_in_flight() & old_line_dirty();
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

-- Replay choice among the eligible entries, TABLE_DEPTH when there is none. The new rule takes the first
-- eligible entry at or above the turn and falls back to the lowest one.
function replay_pick(eligible: entry_flags): 0..TABLE_DEPTH;
begin
  if !RELEASED_REPLAY then
    for i: entry_index do
      if i >= turn & eligible[i] then
        return i;
      end;
    end;
  end;
  for i: entry_index do
    if eligible[i] then
      return i;
    end;
  end;
  return TABLE_DEPTH;
end;

function lowest_free(): entry_index;
begin
  for i: entry_index do
    if !table[i].valid then
      return i;
    end;
  end;
  error "no free table entry";
end;

procedure free_entry(i: entry_index);
begin
  table[i].valid := false;
  table[i].owner := false;
  undefine table[i].passed;
  undefine table[i].request;
end;

-- Every other entry still waiting for the engine is passed over once more.
procedure grant(i: entry_index);
begin
  for j: entry_index do
    if j != i & waiting(j) then
      if isundefined(table[j].passed) then
        table[j].passed := 0;
      end;
      assert table[j].passed < TABLE_DEPTH - 1 "parked miss passed over by more jobs than the table has other entries";
      table[j].passed := table[j].passed + 1;
    end;
  end;
  table[i].owner := true;
end;

-- With one slot only the oldest entry can replay, so neither its place in the table nor the turn can change a
-- choice. The entries are then kept in age order with the turn at zero, which keeps the state count down.
procedure settle_single_slot();
var moved: parked;
begin
  for pass: entry_index do
    for i: entry_index do
      if i + 1 < TABLE_DEPTH then
        if table[i + 1].valid
           & (!table[i].valid | table[i + 1].request.order < table[i].request.order) then
          moved := table[i];
          table[i] := table[i + 1];
          table[i + 1] := moved;
          if !isundefined(engine_entry) then
            if engine_entry = i then
              engine_entry := i + 1;
            elsif engine_entry = i + 1 then
              engine_entry := i;
            end;
          end;
        end;
      end;
    end;
  end;
  turn := 0;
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

procedure push_output(s: slot_id; order: serial; entry_epoch: epoch_bit);
begin
  assert output_count < output_used "output queue written beyond its reserved places";
  assert !(pending & entry_epoch = epoch) "completion of the open epoch queued before the release";
  output[output_count].slot := s;
  output[output_count].order := order;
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

function line_in_pipeline(s: slot_id; l: line_id): boolean;
begin
  return (read_stage.valid & read_stage.entry.slot = s & read_stage.entry.line = l)
       | (execute_stage.valid & execute_stage.entry.slot = s & execute_stage.entry.line = l)
       | (write_stage.valid & write_stage.entry.slot = s & write_stage.entry.line = l);
end;

-- Match stage: a hit issues, setting dirty now so that a victim is never taken as clean while its write is in the
-- pipeline. A match during a drain write-back of its line keeps that line dirty, because its write can land after
-- the last beat. The completion's place is reserved here, in the held queue or the output queue.
procedure issue(a: atomic; to_held: boolean);
var entry: atomic;
begin
  entry := a;
  entry.old := sram[a.slot][a.quarter];
  if !dirty[a.slot] then
    dirty[a.slot] := true;
    dirty_epoch[a.slot] := a.epoch;
  end;
  if (engine = WRITE_BEAT0 | engine = WRITE_BEAT1) & !victim & engine_slot = a.slot & engine_line = a.line then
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
var waiting_held: boolean;
var bound: boolean;
var loaded: boolean;
var engine_free: boolean;
var eligible: entry_flags;
var pick: 0..TABLE_DEPTH;
var granted: boolean;
var granted_entry: entry_index;
var fill_landed: boolean;
var free: entry_index;
var slot_taken: boolean;
var a: atomic;
begin
  engine_access := false;
  granted := false;
  undefine granted_entry;
  fill_landed := false;

  -- Registered counts as this cycle's decisions see them
  output_space := output_used < OUTPUT_DEPTH;
  output_full := output_used = OUTPUT_DEPTH;
  held_space := held_used < HELD_DEPTH;
  held_busy := pending | held_used != 0 | rebuilding;
  loaded := head_loaded;

  -- Completion link
  if link_ready then
    assert output[0].order = next_leave[output[0].slot] "completion left ahead of an older completion of its slot";
    next_leave[output[0].slot] := (next_leave[output[0].slot] + 1) % REQUEST_BUDGET;
    pop_output();
    output_used := output_used - 1;
  end;

  -- A held entry granted in the last cycle is rebuilt from the undo log into the output queue.
  if rebuilding then
    push_output(rebuild.slot, rebuild.order, rebuild.epoch);
    rebuilding := false;
    undefine rebuild;
  end;

  -- Held head, loaded in even cycles and granted in odd cycles
  head_loaded := phase = 0 & held_count != 0;
  if phase = 1 & loaded then
    if RELEASED_RULE then
      waiting_held := pending & held[0].epoch = epoch;
    else
      waiting_held := pending;
    end;
    if waiting_held then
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
    assert hit(retired.entry.slot, retired.entry.line) "atomic wrote a slot that holds another line";
    sram[retired.entry.slot][retired.entry.quarter] := retired.entry.old + 1;
    if retired.held then
      held[held_count].slot := retired.entry.slot;
      held[held_count].order := retired.entry.order;
      held[held_count].epoch := retired.entry.epoch;
      held[held_count].flush := markers_taken;
      held_count := held_count + 1;
    else
      push_output(retired.entry.slot, retired.entry.order, retired.entry.epoch);
    end;
  end;

  -- Execute stage and the sequential reference
  executed := execute_stage;
  if executed.valid then
    a := executed.entry;
    assert a.order = next_execute[a.slot] "atomics of one slot executed out of arrival order";
    assert a.old = a.expected "old value differs from the sequential reference";
    assert latest[a.slot][a.line][a.quarter] = a.old "old value differs from the last executed result";
    next_execute[a.slot] := (next_execute[a.slot] + 1) % REQUEST_BUDGET;
    latest[a.slot][a.line][a.quarter] := a.old + 1;
    if !pending | a.epoch != epoch then
      latest_old[a.slot][a.line][a.quarter] := a.old + 1;
    end;
  end;

  -- Read stage: the atomic issued one slot earlier forwards its result on a match of line and quarter.
  read := read_stage;
  if read.valid & retired.valid & retired.entry.slot = read.entry.slot & retired.entry.line = read.entry.line
     & retired.entry.quarter = read.entry.quarter then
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

  -- Issue slot, on even cycles, with one candidate: a parked replay that may go, else the ingress head. An
  -- entry may replay once every older entry of its slot has left. A hit of the open epoch may not go while the
  -- held queue is full, and a miss may take the engine only while the engine is idle and no drain waits for it.
  -- The new rule looks at the ingress head only while the held queue has a free place.
  if phase = 0 then
    engine_free := engine = ENGINE_IDLE & !drain_wanted();
    for i: entry_index do
      eligible[i] := table[i].valid & !blocked(i)
                   & (entry_hit(i) -> !(table[i].request.epoch = epoch & !held_space))
                   & (!entry_hit(i) -> (!table[i].owner & engine_free));
    end;
    pick := replay_pick(eligible);

    if engine_wants_slot() then
      engine_access := true;
    elsif pick != TABLE_DEPTH then
      if entry_hit(pick) then
        bound := table[pick].request.epoch = epoch & held_busy;
        if (bound & held_space) | (!bound & output_space) then
          issue(table[pick].request, bound);
          free_entry(pick);
        end;
      else
        grant(pick);
        granted := true;
        granted_entry := pick;
        if !RELEASED_REPLAY then
          turn := (pick + 1) % TABLE_DEPTH;
        end;
      end;
    elsif ingress_count > 0 & (RELEASED_REPLAY | held_space) then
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
      else
        a := ingress[0].request;
        a.epoch := epoch;
        slot_taken := slot_parked(a.slot);
        if !slot_taken & hit(a.slot, a.line) then
          if held_busy then
            if held_space then
              issue(a, true);
              pop_ingress();
            end;
          elsif output_space then
            issue(a, false);
            pop_ingress();
          end;
        elsif !table_full() then
          -- A miss that finds its slot free and the engine free owns the slot at once. The turn stays.
          free := lowest_free();
          table[free].valid := true;
          table[free].owner := false;
          table[free].request := a;
          pop_ingress();
          if !slot_taken & !hit(a.slot, a.line) & engine_free then
            grant(free);
            granted := true;
            granted_entry := free;
          end;
        end;
      end;
    end;
  end;

  -- Fill and write-back engine
  switch engine
  case ENGINE_IDLE:
    if drain_wanted() then
      assert !granted "engine given to a miss while a drain waits";
      for s: slot_id do
        if valid[s] & dirty[s] & dirty_epoch[s] != epoch then
          engine_slot := s;
          engine_line := tag[s];
        end;
      end;
      engine := DRAIN_READ;
      victim := false;
    elsif granted then
      engine := OWNER_WAIT_QUIET;
      engine_entry := granted_entry;
      engine_slot := table[granted_entry].request.slot;
      engine_line := table[granted_entry].request.line;
      victim := true;
    end;

  case OWNER_WAIT_QUIET:
    if !slot_busy(engine_slot) then
      if valid[engine_slot] & dirty[engine_slot] then
        engine := VICTIM_READ;
      else
        engine := FILL_REQUEST;
        valid[engine_slot] := false;
        dirty[engine_slot] := false;
        undefine tag[engine_slot];
        undefine dirty_epoch[engine_slot];
        undefine sram[engine_slot];
      end;
    end;

  case VICTIM_READ:
    if engine_access then
      assert !slot_busy(engine_slot) "victim read while an atomic of the slot is in the pipeline";
      drain_buffer := sram[engine_slot];
      engine_line := tag[engine_slot];
      valid[engine_slot] := false;
      dirty[engine_slot] := false;
      undefine dirty_epoch[engine_slot];
      undefine tag[engine_slot];
      undefine sram[engine_slot];
      engine := WRITE_BEAT0;
    end;

  case DRAIN_READ:
    if engine_access then
      drain_buffer := sram[engine_slot];
      rewritten := line_in_pipeline(engine_slot, tag[engine_slot]);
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
      memory[engine_slot][engine_line] := drain_buffer;
      undefine drain_buffer;
      if victim then
        assert memory[engine_slot][engine_line] = latest[engine_slot][engine_line]
          "write-back of a victim lost a result";
        engine_line := table[engine_entry].request.line;
        engine := FILL_REQUEST;
      else
        if rewritten then
          dirty_epoch[engine_slot] := epoch;
        else
          dirty[engine_slot] := false;
          undefine dirty_epoch[engine_slot];
        end;
        undefine rewritten;
        undefine engine_slot;
        undefine engine_line;
        undefine victim;
        engine := ENGINE_IDLE;
      end;
    end;

  -- The controller returns a line's writes to a later read of that line.
  case FILL_REQUEST:
    if read_credit = 1 then
      read_credit := 0;
      fill_buffer := memory[engine_slot][engine_line];
      engine := FILL_WAIT0;
    end;

  case FILL_WRITE:
    if engine_access then
      assert !slot_busy(engine_slot) "fill written while an atomic of the slot is in the pipeline";
      assert fill_buffer = latest[engine_slot][engine_line] "fill brought a stale line";
      sram[engine_slot] := fill_buffer;
      tag[engine_slot] := engine_line;
      valid[engine_slot] := true;
      dirty[engine_slot] := false;
      undefine dirty_epoch[engine_slot];
      table[engine_entry].owner := false;
      undefine fill_buffer;
      undefine engine_slot;
      undefine engine_line;
      undefine engine_entry;
      undefine victim;
      engine := ENGINE_IDLE;
      fill_landed := true;
    end;

  else
  end;

  -- A parked miss starts counting the jobs that pass it once it may take the engine.
  for i: entry_index do
    if waiting(i) then
      if isundefined(table[i].passed) then
        table[i].passed := 0;
      end;
    else
      undefine table[i].passed;
    end;
  end;

  if SLOT_COUNT = 1 then
    settle_single_slot();
  end;

  -- Bound on the time from one fill to the next while a miss may take the engine, counting only cycles in which
  -- neither the memory side nor a stalled completion link is the holdup. With more than one slot the wait is
  -- bounded in jobs instead (passed), since a cycle count there more than doubles the states.
  if SLOT_COUNT = 1 then
    if fill_landed then
      owner_wait := 0;
    elsif exists i: entry_index do table[i].valid & !blocked(i) & !entry_hit(i) endexists then
      if !engine_waits_on_memory() & (link_ready | output_count = 0) then
        assert owner_wait < OWNER_WAIT_BOUND "miss starved";
        owner_wait := owner_wait + 1;
      end;
    else
      owner_wait := 0;
    end;
  end;

  -- Flush drain
  if pending & !drained & !old_in_flight() & !old_line_dirty() & !writeback_busy() then
    for s: slot_id do
      for l: line_id do
        for q: quarter_id do
          assert memory[s][l][q] >= latest_old[s][l][q] "drained before an old-epoch result reached memory";
        end;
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
    a.expected := arrivals[a.slot][a.line][a.quarter];
    a.order := next_arrival[a.slot];
    undefine a.epoch;
    undefine a.old;
    arrivals[a.slot][a.line][a.quarter] := arrivals[a.slot][a.line][a.quarter] + 1;
    next_arrival[a.slot] := (next_arrival[a.slot] + 1) % REQUEST_BUDGET;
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
  -- The drain takes the one slot that holds closed-epoch data, so flushes are modelled with one slot only.
  assert MARKER_BUDGET = 0 | SLOT_COUNT = 1 "flushes need a single slot";

  phase := 0;
  requests_left := REQUEST_BUDGET;
  markers_left := MARKER_BUDGET;
  undefine ingress;
  ingress_count := 0;
  for i: entry_index do
    table[i].valid := false;
    table[i].owner := false;
    undefine table[i].passed;
    undefine table[i].request;
  end;
  turn := 0;
  read_stage.valid := false;
  undefine read_stage.held;
  undefine read_stage.entry;
  execute_stage.valid := false;
  undefine execute_stage.held;
  undefine execute_stage.entry;
  write_stage.valid := false;
  undefine write_stage.held;
  undefine write_stage.entry;

  for s: slot_id do
    undefine tag[s];
    valid[s] := false;
    dirty[s] := false;
    undefine dirty_epoch[s];
    undefine sram[s];
  end;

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
  undefine engine_slot;
  undefine engine_line;
  undefine engine_entry;
  undefine victim;
  undefine drain_buffer;
  undefine fill_buffer;
  undefine rewritten;
  read_credit := 1;
  write_credit := 1;
  owner_wait := 0;

  for s: slot_id do
    for l: line_id do
      for q: quarter_id do
        memory[s][l][q] := 0;
        arrivals[s][l][q] := 0;
        latest[s][l][q] := 0;
        latest_old[s][l][q] := 0;
      end;
    end;
    next_arrival[s] := 0;
    next_execute[s] := 0;
    next_leave[s] := 0;
  end;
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

  ruleset s: slot_id; l: line_id; q: quarter_id do
    rule "request"
      requests_left > 0 & ingress_count < INGRESS_DEPTH
      & inputs_allowed(write_back, read_back, fill_beat, link_ready, release)
    ==>
    var arrival: beat;
    begin
      arrival.kind := REQUEST;
      arrival.request.slot := s;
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
  forall s: slot_id do
    (valid[s] & !dirty[s] & !slot_busy(s) & !(engine = FILL_WRITE & engine_slot = s)) -> sram[s] = memory[s][tag[s]]
  endforall;

-- An empty slice can always take the next beat, so a slice that can empty from every state can finish every run.
liveness "the slice can empty"
  !CHECK_EMPTY
  | (ingress_count = 0 & table_empty() & !pipeline_busy() & held_used = 0 & !rebuilding & output_used = 0 & !pending);
