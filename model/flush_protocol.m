-- Flush and epoch protocol of the completer: distributor, sequencer, two slices and their controllers

const
  SLICE_COUNT: 2;
  LINE_COUNT: 2;
  INGRESS_DEPTH: 2;
  TABLE_DEPTH: 2;
  HELD_DEPTH: 1;
  REQUEST_BUDGET: 3;
  FLUSH_BUDGET: 2;

type
  slice_id: 0..SLICE_COUNT-1;
  line_id: 0..LINE_COUNT-1;
  epoch_bit: 0..1;
  epoch_set: array[epoch_bit] of boolean;

  -- The stamp is the epoch that the top gave a request at its port. Only the checks read it.
  beat_kind: enum { REQUEST, MARKER };
  beat: record
    kind: beat_kind;
    line: line_id;
    stamp: epoch_bit;
  end;

  atomic: record
    line: line_id;
    epoch: epoch_bit;
    stamp: epoch_bit;
  end;

  completion: record
    stamp: epoch_bit;
    acked: boolean;
  end;

  write_beat: record
    last: boolean;
    data: epoch_set;
  end;

  engine_state: enum { ENGINE_IDLE, VICTIM_BEAT0, VICTIM_BEAT1, FILL_REQUEST, FILL_WAIT, DRAIN_BEAT0, DRAIN_BEAT1 };

  -- unsent, writeback_data and the write link's data record which epochs have writes that are not yet in a
  -- controller. They are checks, not hardware.
  slice_state: record
    epoch: epoch_bit;
    pending: boolean;
    drained: boolean;
    release: boolean;

    ingress: array[0..INGRESS_DEPTH-1] of beat;
    ingress_count: 0..INGRESS_DEPTH;
    table: array[0..TABLE_DEPTH-1] of atomic;
    table_count: 0..TABLE_DEPTH;

    tag: line_id;
    valid: boolean;
    dirty: boolean;
    dirty_epoch: epoch_bit;
    unsent: array[line_id] of epoch_set;

    engine: engine_state;
    writeback_line: line_id;
    writeback_data: epoch_set;
    rewritten: boolean;

    held: array[0..HELD_DEPTH-1] of completion;
    held_count: 0..HELD_DEPTH;
    held_released: 0..HELD_DEPTH;
    output: completion;
    output_valid: boolean;

    read_credit: 0..1;
    read_request: boolean;
    fill: boolean;
    write_credit: 0..1;
    write_valid: boolean;
    write_link: write_beat;
  end;

  controller_state: record
    flush_req: boolean;
    flush_ack: boolean;
    queue: epoch_set;
  end;

  sequencer_state: enum { SEQUENCER_IDLE, SEQUENCER_DRAIN, SEQUENCER_CONTROLLERS, SEQUENCER_ACKED };

var
  requests_left: 0..REQUEST_BUDGET;
  flushes_left: 0..FLUSH_BUDGET;
  flush_req: boolean;
  flush_ack: boolean;
  sequencer: sequencer_state;
  top_epoch: epoch_bit;

  port_valid: boolean;
  port_slice: slice_id;
  port_line: line_id;
  port_stamp: epoch_bit;
  marker_at_port: boolean;
  marker_due: array[slice_id] of boolean;

  slices: array[slice_id] of slice_state;
  controllers: array[slice_id] of controller_state;

-- Helpers

function old_epoch(): epoch_bit;
begin
  return 1 - top_epoch;
end;

function old_in_flight(s: slice_id): boolean;
begin
  for i: 0..TABLE_DEPTH-1 do
    if i < slices[s].table_count & slices[s].table[i].epoch != slices[s].epoch then
      return true;
    end;
  end;
  return false;
end;

function writeback_busy(s: slice_id): boolean;
begin
  return slices[s].engine = VICTIM_BEAT0 | slices[s].engine = VICTIM_BEAT1
       | slices[s].engine = DRAIN_BEAT0 | slices[s].engine = DRAIN_BEAT1;
end;

function old_line_dirty(s: slice_id): boolean;
begin
  return slices[s].valid & slices[s].dirty & slices[s].dirty_epoch != slices[s].epoch;
end;

function holds_next(s: slice_id): boolean;
begin
  return slices[s].pending & slices[s].table[0].epoch = slices[s].epoch;
end;

procedure push_ingress(s: slice_id; b: beat);
begin
  slices[s].ingress[slices[s].ingress_count] := b;
  slices[s].ingress_count := slices[s].ingress_count + 1;
end;

procedure pop_ingress(s: slice_id);
begin
  for i: 0..INGRESS_DEPTH-2 do
    if i + 1 < slices[s].ingress_count then
      slices[s].ingress[i] := slices[s].ingress[i + 1];
    end;
  end;
  slices[s].ingress_count := slices[s].ingress_count - 1;
  undefine slices[s].ingress[slices[s].ingress_count];
end;

procedure pop_table(s: slice_id);
begin
  for i: 0..TABLE_DEPTH-2 do
    if i + 1 < slices[s].table_count then
      slices[s].table[i] := slices[s].table[i + 1];
    end;
  end;
  slices[s].table_count := slices[s].table_count - 1;
  undefine slices[s].table[slices[s].table_count];
end;

procedure clear_set(var e: epoch_set);
begin
  for x: epoch_bit do
    e[x] := false;
  end;
end;

-- Reset

startstate "reset"
begin
  requests_left := REQUEST_BUDGET;
  flushes_left := FLUSH_BUDGET;
  flush_req := false;
  flush_ack := false;
  sequencer := SEQUENCER_IDLE;
  top_epoch := 0;
  port_valid := false;
  undefine port_slice;
  undefine port_line;
  undefine port_stamp;
  marker_at_port := false;

  for s: slice_id do
    marker_due[s] := false;
    undefine slices[s];
    slices[s].epoch := 0;
    slices[s].pending := false;
    slices[s].drained := true;
    slices[s].release := false;
    slices[s].ingress_count := 0;
    slices[s].table_count := 0;
    slices[s].valid := false;
    slices[s].dirty := false;
    for l: line_id do
      clear_set(slices[s].unsent[l]);
    end;
    slices[s].engine := ENGINE_IDLE;
    slices[s].held_count := 0;
    slices[s].held_released := 0;
    slices[s].output_valid := false;

    -- The controller has returned its one credit per link since reset.
    slices[s].read_credit := 1;
    slices[s].read_request := false;
    slices[s].fill := false;
    slices[s].write_credit := 1;
    slices[s].write_valid := false;

    controllers[s].flush_req := false;
    controllers[s].flush_ack := false;
    clear_set(controllers[s].queue);
  end;
end;

-- Host

ruleset s: slice_id; l: line_id do
  rule "host sends a request"
    requests_left > 0 & !port_valid & !marker_at_port
  ==>
  begin
    requests_left := requests_left - 1;
    port_valid := true;
    port_slice := s;
    port_line := l;
    port_stamp := top_epoch;
  end;
end;

rule "host raises flush_req"
  flushes_left > 0 & !flush_req & !flush_ack
==>
begin
  flushes_left := flushes_left - 1;
  flush_req := true;
end;

rule "host drops flush_req"
  flush_req & flush_ack
==>
begin
  flush_req := false;
end;

ruleset s: slice_id do
  rule "host takes a completion"
    slices[s].output_valid
  ==>
  begin
    slices[s].output_valid := false;
    undefine slices[s].output;
  end;
end;

-- Request port and distributor

rule "sequencer starts a flush"
  sequencer = SEQUENCER_IDLE & flush_req & !flush_ack
==>
begin
  assert !marker_at_port "second marker at the port";
  for s: slice_id do
    assert !marker_due[s] "second marker due";
    assert !slices[s].pending "flush started while a slice is still pending";
    for i: 0..INGRESS_DEPTH-1 do
      if i < slices[s].ingress_count then
        assert slices[s].ingress[i].kind = REQUEST "second marker in an ingress queue";
      end;
    end;
  end;
  top_epoch := 1 - top_epoch;
  marker_at_port := true;
  sequencer := SEQUENCER_DRAIN;
end;

-- A request in the port register was accepted before the marker and goes first.
rule "port releases the marker"
  marker_at_port & !port_valid
==>
begin
  for s: slice_id do
    marker_due[s] := true;
  end;
  marker_at_port := false;
end;

ruleset s: slice_id do
  rule "distributor sends the marker"
    marker_due[s] & slices[s].ingress_count < INGRESS_DEPTH
  ==>
  var b: beat;
  begin
    b.kind := MARKER;
    undefine b.line;
    undefine b.stamp;
    push_ingress(s, b);
    marker_due[s] := false;
    slices[s].drained := false;
  end;
end;

rule "distributor sends a request"
  port_valid & !marker_due[port_slice] & slices[port_slice].ingress_count < INGRESS_DEPTH
==>
var b: beat;
begin
  b.kind := REQUEST;
  b.line := port_line;
  b.stamp := port_stamp;
  push_ingress(port_slice, b);
  port_valid := false;
  undefine port_slice;
  undefine port_line;
  undefine port_stamp;
end;

-- Flush sequencer

rule "sequencer sees every slice drained"
  sequencer = SEQUENCER_DRAIN & !marker_at_port
  & forall s: slice_id do !marker_due[s] & slices[s].drained endforall
==>
begin
  for s: slice_id do
    assert !controllers[s].flush_req & !controllers[s].flush_ack "controller flush already under way";
    controllers[s].flush_req := true;
  end;
  sequencer := SEQUENCER_CONTROLLERS;
end;

rule "sequencer raises flush_ack"
  sequencer = SEQUENCER_CONTROLLERS & forall s: slice_id do controllers[s].flush_ack endforall
==>
var old: epoch_bit;
begin
  old := old_epoch();

  -- Every old-epoch atomic written and every controller flushed
  assert !(port_valid & port_stamp = old) "old-epoch request still at the port";
  for s: slice_id do
    for i: 0..INGRESS_DEPTH-1 do
      if i < slices[s].ingress_count then
        assert slices[s].ingress[i].kind = REQUEST & slices[s].ingress[i].stamp != old "flush_ack with an old-epoch beat in an ingress queue";
      end;
    end;
    for i: 0..TABLE_DEPTH-1 do
      if i < slices[s].table_count then
        assert slices[s].table[i].stamp != old "flush_ack with an old-epoch atomic not written";
      end;
    end;
    for l: line_id do
      assert !slices[s].unsent[l][old] "flush_ack with old-epoch data still in the write buffer";
    end;
    assert !(writeback_busy(s) & slices[s].writeback_data[old]) "flush_ack with old-epoch data in the drain buffer";
    assert !(slices[s].write_valid & slices[s].write_link.data[old]) "flush_ack with old-epoch data on the write link";
    assert !controllers[s].queue[old] "flush_ack with old-epoch data not written through by the controller";
  end;

  flush_ack := true;
  for s: slice_id do
    controllers[s].flush_req := false;
    slices[s].release := true;
    for i: 0..HELD_DEPTH-1 do
      if i < slices[s].held_count then
        slices[s].held[i].acked := true;
      end;
    end;
  end;
  sequencer := SEQUENCER_ACKED;
end;

-- The release pulse reaches the slices a fixed time after flush_ack rises, well before the host can start the
-- next handshake, so the sequencer waits for it before going idle.
rule "sequencer drops flush_ack"
  sequencer = SEQUENCER_ACKED & !flush_req
  & forall s: slice_id do !controllers[s].flush_ack & !slices[s].release endforall
==>
begin
  flush_ack := false;
  sequencer := SEQUENCER_IDLE;
end;

-- Controllers

ruleset s: slice_id do
  -- A controller flush covers every beat sent before its flush request.
  rule "controller writes its queue through"
    controllers[s].flush_req & !controllers[s].flush_ack & !slices[s].write_valid
  ==>
  begin
    clear_set(controllers[s].queue);
    controllers[s].flush_ack := true;
  end;

  rule "controller drops its flush acknowledge"
    !controllers[s].flush_req & controllers[s].flush_ack
  ==>
  begin
    controllers[s].flush_ack := false;
  end;

  rule "controller takes a write beat"
    slices[s].write_valid
  ==>
  begin
    assert slices[s].write_credit = 0 "write credit returned twice";
    if slices[s].write_link.last then
      for x: epoch_bit do
        if slices[s].write_link.data[x] then
          controllers[s].queue[x] := true;
        end;
      end;
    end;
    slices[s].write_valid := false;
    undefine slices[s].write_link;
    slices[s].write_credit := 1;
  end;

  rule "controller serves a read"
    slices[s].read_request
  ==>
  begin
    assert !slices[s].fill "second fill in flight";
    slices[s].read_request := false;
    slices[s].fill := true;
    assert slices[s].read_credit = 0 "read credit returned twice";
    slices[s].read_credit := 1;
  end;
end;

-- Slice ingress

ruleset s: slice_id do
  -- The marker waits until the last flush's held completions have left, so every held entry is of one epoch.
  rule "slice takes the marker"
    slices[s].ingress_count > 0 & slices[s].ingress[0].kind = MARKER & slices[s].held_count = 0
  ==>
  begin
    assert !slices[s].pending "marker while a flush is pending";
    assert !slices[s].drained "drained still high when the marker is taken";
    slices[s].epoch := 1 - slices[s].epoch;
    slices[s].pending := true;
    pop_ingress(s);
  end;

  -- A new-epoch request waits while the held queue is full.
  rule "slice takes a request"
    slices[s].ingress_count > 0 & slices[s].ingress[0].kind = REQUEST
    & slices[s].table_count < TABLE_DEPTH
    & !(slices[s].pending & slices[s].held_count = HELD_DEPTH)
  ==>
  var a: atomic;
  begin
    assert slices[s].ingress[0].stamp = slices[s].epoch "request reached the slice in the wrong epoch";
    a.line := slices[s].ingress[0].line;
    a.epoch := slices[s].epoch;
    a.stamp := slices[s].ingress[0].stamp;
    slices[s].table[slices[s].table_count] := a;
    slices[s].table_count := slices[s].table_count + 1;
    pop_ingress(s);
  end;

  rule "slice takes the release"
    slices[s].release
  ==>
  begin
    assert slices[s].pending "release without a pending flush";
    assert slices[s].drained "release before the slice drained";
    slices[s].pending := false;
    slices[s].held_released := slices[s].held_count;
    slices[s].release := false;
  end;
end;

-- Slice execution. Every atomic here is on one write-buffer slot, so they leave the table in arrival order.

ruleset s: slice_id do
  -- Issue stops until the completion has a place. After a release the held
  -- completions leave ahead of newer ones, to keep same-quarter order.
  rule "slice writes a hit"
    slices[s].table_count > 0
    & slices[s].valid & slices[s].tag = slices[s].table[0].line
    & (holds_next(s) -> slices[s].held_count < HELD_DEPTH)
    & (!holds_next(s) -> (!slices[s].output_valid & slices[s].held_count = 0))
  ==>
  var a: atomic;
  var c: completion;
  begin
    a := slices[s].table[0];
    if !slices[s].dirty then
      slices[s].dirty := true;
      slices[s].dirty_epoch := a.epoch;
    end;
    slices[s].unsent[a.line][a.stamp] := true;
    if writeback_busy(s) & slices[s].writeback_line = a.line then
      slices[s].rewritten := true;
    end;

    c.stamp := a.stamp;
    c.acked := sequencer = SEQUENCER_ACKED;
    if holds_next(s) then
      assert a.stamp = top_epoch & sequencer != SEQUENCER_IDLE "slice holds an old-epoch completion";
      slices[s].held[slices[s].held_count] := c;
      slices[s].held_count := slices[s].held_count + 1;
    else
      slices[s].output := c;
      slices[s].output_valid := true;
    end;
    pop_table(s);
  end;

  rule "slice sends a held completion"
    slices[s].held_released > 0 & !slices[s].output_valid
  ==>
  begin
    assert slices[s].held[0].acked "held completion released before flush_ack";
    slices[s].output := slices[s].held[0];
    slices[s].output_valid := true;
    for i: 0..HELD_DEPTH-1 do
      if i + 1 < slices[s].held_count then
        slices[s].held[i] := slices[s].held[i + 1];
      end;
    end;
    slices[s].held_count := slices[s].held_count - 1;
    slices[s].held_released := slices[s].held_released - 1;
    undefine slices[s].held[slices[s].held_count];
  end;

  -- Miss: the oldest atomic of the slot owns the one fill engine.
  rule "slice starts a miss"
    slices[s].table_count > 0 & slices[s].engine = ENGINE_IDLE
    & !(slices[s].valid & slices[s].tag = slices[s].table[0].line)
  ==>
  begin
    if slices[s].valid & slices[s].dirty then
      slices[s].writeback_line := slices[s].tag;
      slices[s].writeback_data := slices[s].unsent[slices[s].tag];
      clear_set(slices[s].unsent[slices[s].tag]);
      slices[s].engine := VICTIM_BEAT0;
    else
      slices[s].engine := FILL_REQUEST;
    end;
    slices[s].valid := false;
    slices[s].dirty := false;
    undefine slices[s].tag;
    undefine slices[s].dirty_epoch;
  end;

  rule "slice sends write-back beat 0"
    (slices[s].engine = VICTIM_BEAT0 | slices[s].engine = DRAIN_BEAT0) & slices[s].write_credit = 1
  ==>
  begin
    assert !slices[s].write_valid "write beat sent over a busy link";
    slices[s].write_credit := 0;
    slices[s].write_valid := true;
    slices[s].write_link.last := false;
    clear_set(slices[s].write_link.data);
    if slices[s].engine = VICTIM_BEAT0 then
      slices[s].engine := VICTIM_BEAT1;
    else
      slices[s].engine := DRAIN_BEAT1;
    end;
  end;

  -- A drain write-back leaves the line dirty, now in the new epoch, when an atomic wrote it after it was read.
  rule "slice sends write-back beat 1"
    (slices[s].engine = VICTIM_BEAT1 | slices[s].engine = DRAIN_BEAT1) & slices[s].write_credit = 1
  ==>
  begin
    assert !slices[s].write_valid "write beat sent over a busy link";
    slices[s].write_credit := 0;
    slices[s].write_valid := true;
    slices[s].write_link.last := true;
    slices[s].write_link.data := slices[s].writeback_data;
    if slices[s].engine = VICTIM_BEAT1 then
      slices[s].engine := FILL_REQUEST;
    else
      assert slices[s].valid & slices[s].tag = slices[s].writeback_line "drained line left the slot";
      if slices[s].rewritten then
        slices[s].dirty_epoch := slices[s].epoch;
      else
        slices[s].dirty := false;
        undefine slices[s].dirty_epoch;
      end;
      slices[s].engine := ENGINE_IDLE;
    end;
    undefine slices[s].writeback_line;
    undefine slices[s].writeback_data;
    undefine slices[s].rewritten;
  end;

  rule "slice requests a fill"
    slices[s].engine = FILL_REQUEST & slices[s].read_credit = 1
  ==>
  begin
    slices[s].read_credit := 0;
    slices[s].read_request := true;
    slices[s].engine := FILL_WAIT;
  end;

  rule "slice takes a fill"
    slices[s].fill
  ==>
  begin
    assert slices[s].engine = FILL_WAIT "fill without a request";
    assert slices[s].table_count > 0 "fill without an owner";
    slices[s].fill := false;
    slices[s].tag := slices[s].table[0].line;
    slices[s].valid := true;
    slices[s].dirty := false;
    slices[s].engine := ENGINE_IDLE;
  end;

  -- Flush drain of the slot
  rule "slice starts a drain write-back"
    slices[s].pending & !slices[s].drained & !old_in_flight(s)
    & slices[s].engine = ENGINE_IDLE & old_line_dirty(s)
  ==>
  begin
    slices[s].writeback_line := slices[s].tag;
    slices[s].writeback_data := slices[s].unsent[slices[s].tag];
    clear_set(slices[s].unsent[slices[s].tag]);
    slices[s].rewritten := false;
    slices[s].engine := DRAIN_BEAT0;
  end;

  rule "slice reports drained"
    slices[s].pending & !slices[s].drained & !old_in_flight(s)
    & !writeback_busy(s) & !old_line_dirty(s)
  ==>
  begin
    slices[s].drained := true;
  end;
end;

-- Properties

invariant "old-epoch count covers the table"
  forall s: slice_id do
    forall i: 0..TABLE_DEPTH-1 do
      i < slices[s].table_count -> (slices[s].table[i].epoch = slices[s].epoch | slices[s].pending)
    endforall
  endforall;

invariant "one flush at a time"
  (sequencer = SEQUENCER_IDLE) -> forall s: slice_id do !slices[s].pending & !controllers[s].flush_req endforall;

rule "finished"
  requests_left = 0 & flushes_left = 0 & !flush_req & sequencer = SEQUENCER_IDLE & !port_valid & !marker_at_port
  & forall s: slice_id do
      slices[s].ingress_count = 0 & slices[s].table_count = 0 & slices[s].held_count = 0
      & !slices[s].output_valid & slices[s].engine = ENGINE_IDLE
    endforall
==>
begin
end;

liveness "every run can finish"
  requests_left = 0 & flushes_left = 0 & !flush_req & sequencer = SEQUENCER_IDLE & !port_valid
  & forall s: slice_id do
      slices[s].ingress_count = 0 & slices[s].table_count = 0 & slices[s].held_count = 0
      & !slices[s].output_valid & slices[s].engine = ENGINE_IDLE
    endforall;
