-- 2 QPs, 3 tags, 2 banks of 2 cells, reads of 1 or 2 cells, one abort and one reset a trace

const
  QP_COUNT: 2;
  TAG_COUNT: 3;
  BANK_COUNT: 2;
  BANK_CELLS: 2;
  CELL_COUNT: 4;
  MAX_CELLS: 2;
  WALK_DEPTH: 2;
  UNLINK_DEPTH: 2;

  -- 1: the engine aborts a read only before it transfers the read's last beat,
  -- and holds that beat back until the abort has taken effect
  LAST_BEAT_RULE: 1;

  -- alpha 1 on both qps
  ALPHA_CODE: 2;

type
  qp_t: scalarset(QP_COUNT);
  tag_t: scalarset(TAG_COUNT);
  bank_t: 0..BANK_COUNT-1;
  bank_count_t: 0..BANK_CELLS;
  length_t: 1..MAX_CELLS;
  count_t: 0..MAX_CELLS;
  beat_t: 0..MAX_CELLS-1;
  generation_t: 0..1;
  list_index_t: 0..TAG_COUNT-1;
  list_count_t: 0..TAG_COUNT;
  walk_index_t: 0..WALK_DEPTH-1;
  walk_count_t: 0..WALK_DEPTH;
  unlink_index_t: 0..UNLINK_DEPTH-1;
  unlink_count_t: 0..UNLINK_DEPTH;

  value_kind_t: enum { data, poison };

  value_t: record
    kind: value_kind_t;
    generation: generation_t;
    offset: beat_t;
  end;

  tag_state_t: record
    free: boolean;
    open: boolean;
    started: boolean;
    done: boolean;
    head: boolean;
    picked: boolean;
    held: boolean;
    delivered: boolean;
    filling: boolean;
    aborted: boolean;
    unlinked: boolean;
    qp: qp_t;
    cells: length_t;
    start: bank_t;
    arrived: count_t;
    freed: count_t;
    value: array [beat_t] of value_t;
    generation: generation_t;
  end;

  engine_read_t: record
    active: boolean;
    stale: boolean;
    aborted: boolean;
    generation: generation_t;
    cells: length_t;
    sent: count_t;
  end;

  config_write_t: record
    valid: boolean;
    release: boolean;
    tag: tag_t;
    generation: generation_t;
  end;

  unlink_t: record
    tag: tag_t;
    qp: qp_t;
    cells: length_t;
  end;

  egress_entry_t: record
    valid: boolean;
    tag: tag_t;
    qp: qp_t;
    offset: beat_t;
    last: boolean;
    value: value_t;
  end;

  expected_t: record
    tag: tag_t;
    generation: generation_t;
  end;

var
  armed: boolean;
  resets_left: 0..1;
  aborts_left: 0..1;
  free_cells: 0..CELL_COUNT;
  bank_free: array [bank_t] of bank_count_t;
  queued: array [bank_t] of bank_count_t;
  returning: array [bank_t] of bank_count_t;
  start_bank: bank_t;
  occupancy: array [qp_t] of 0..CELL_COUNT;
  linked: array [qp_t] of record
    count: list_count_t;
    tag: array [list_index_t] of tag_t;
  end;
  tags: array [tag_t] of tag_state_t;
  engine: array [tag_t] of engine_read_t;
  config: config_write_t;
  unlinks: record
    count: unlink_count_t;
    entry: array [unlink_index_t] of unlink_t;
  end;
  walk: record
    count: walk_count_t;
    tag: array [walk_index_t] of tag_t;
  end;
  egress: egress_entry_t;
  host: array [qp_t] of record
    count: list_count_t;
    entry: array [list_index_t] of expected_t;
    offset: beat_t;
  end;

function beat_bank(t: tag_t; k: beat_t): bank_t;
begin
  return (tags[t].start + k) % BANK_COUNT;
end;

function share(s: bank_t; n: length_t; b: bank_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for k: beat_t do
    if k < n & (s + k) % BANK_COUNT = b then
      total := total + 1;
    end;
  end;
  return total;
end;

function live_cells(q: qp_t): 0..CELL_COUNT;
var
  total: 0..CELL_COUNT;
begin
  total := 0;
  for t: tag_t do
    if !tags[t].free & tags[t].qp = q then
      total := total + tags[t].cells - tags[t].freed;
    end;
  end;
  return total;
end;

-- held counts a picked read only once its unlink has written the qp word
function held_cells(q: qp_t): 0..CELL_COUNT;
var
  total: 0..CELL_COUNT;
begin
  total := 0;
  for t: tag_t do
    if !tags[t].free & tags[t].qp = q & tags[t].picked & tags[t].unlinked then
      total := total + tags[t].cells - tags[t].freed;
    end;
  end;
  return total;
end;

-- the next cell of a beat or fill is in its queue, or none is needed
function next_cell_ready(t: tag_t): boolean;
var
  k: count_t;
begin
  k := tags[t].arrived;
  if k + 1 >= tags[t].cells then
    return true;
  end;
  return queued[beat_bank(t, k + 1)] > 0;
end;

function beat_accepted(t: tag_t; k: beat_t): boolean;
begin
  return tags[t].open & k < tags[t].cells & k = tags[t].arrived;
end;

function abort_in_flight(t: tag_t): boolean;
begin
  return config.valid & !config.release & config.tag = t;
end;

procedure pop_queue(b: bank_t);
begin
  assert queued[b] > 0 "free-index queue empty at a pop";
  queued[b] := queued[b] - 1;
end;

procedure store(t: tag_t; v: value_t);
var
  k: count_t;
begin
  k := tags[t].arrived;
  tags[t].value[k] := v;
  tags[t].arrived := k + 1;
  if k + 1 = tags[t].cells then
    tags[t].done := true;
    tags[t].open := false;
    tags[t].filling := false;
  else
    pop_queue(beat_bank(t, k + 1));
  end;
end;

procedure clear_tag(t: tag_t);
begin
  undefine tags[t];
  tags[t].free := true;
  tags[t].open := false;
  tags[t].started := false;
  tags[t].done := false;
  tags[t].head := false;
  tags[t].picked := false;
  tags[t].held := false;
  tags[t].delivered := false;
  tags[t].filling := false;
  tags[t].aborted := false;
  tags[t].unlinked := false;
end;

procedure return_tag(t: tag_t);
begin
  assert tags[t].freed = tags[t].cells "tag returned with cells not read out";
  clear_tag(t);
end;

procedure stop_engine_read(t: tag_t);
begin
  undefine engine[t];
  engine[t].active := false;
end;

procedure reset_rob();
begin
  armed := false;
  free_cells := CELL_COUNT;
  for b: bank_t do
    bank_free[b] := BANK_CELLS;
    queued[b] := BANK_CELLS;
    returning[b] := 0;
  end;
  start_bank := 0;
  for q: qp_t do
    occupancy[q] := 0;
    undefine linked[q];
    linked[q].count := 0;
    undefine host[q];
    host[q].count := 0;
  end;
  for t: tag_t do
    clear_tag(t);
  end;
  undefine config;
  config.valid := false;
  undefine unlinks;
  unlinks.count := 0;
  undefine walk;
  walk.count := 0;
  undefine egress;
  egress.valid := false;
end;

startstate "reset"
  for t: tag_t do
    stop_engine_read(t);
  end;
  reset_rob();
  resets_left := 1;
  aborts_left := 1;
end;

-- transport engine

rule "arm"
  !armed & !config.valid & forall t: tag_t do !engine[t].active endforall
==>
  armed := true;
end;

ruleset t: tag_t do

  rule "beat"
    engine[t].active & engine[t].sent < engine[t].cells
    & (!beat_accepted(t, engine[t].sent) | next_cell_ready(t))
    & (LAST_BEAT_RULE = 0 | !abort_in_flight(t) | engine[t].sent + 1 < engine[t].cells)
  ==>
  var
    k: beat_t;
    v: value_t;
  begin
    k := engine[t].sent;
    if beat_accepted(t, k) then
      assert !engine[t].stale & engine[t].generation = tags[t].generation "beat of an earlier read accepted";
      v.kind := data;
      v.generation := engine[t].generation;
      v.offset := k;
      tags[t].started := true;
      store(t, v);
    end;
    engine[t].sent := k + 1;
    if engine[t].sent = engine[t].cells & !engine[t].aborted & !engine[t].stale then
      stop_engine_read(t);
    end;
  end;

  rule "abort write"
    aborts_left > 0 & engine[t].active & !engine[t].stale & !engine[t].aborted & !config.valid
    & (LAST_BEAT_RULE = 0 | engine[t].sent < engine[t].cells)
  ==>
    aborts_left := 0;
    engine[t].aborted := true;
    config.valid := true;
    config.release := false;
    config.tag := t;
    config.generation := engine[t].generation;
  end;

  -- the engine forwards nothing more for the read from here on
  rule "release write"
    engine[t].active & !engine[t].stale & engine[t].aborted & !config.valid
  ==>
    config.valid := true;
    config.release := true;
    config.tag := t;
    config.generation := engine[t].generation;
    stop_engine_read(t);
  end;

  rule "engine drops a read from before the reset"
    engine[t].active & engine[t].stale
  ==>
    stop_engine_read(t);
  end;

end;

-- configuration writes, in request order

rule "abort or release"
  config.valid
==>
var
  t: tag_t;
begin
  t := config.tag;
  if config.release then
    if tags[t].held then
      assert tags[t].generation = config.generation "release of a read hits a later read of its tag";
      tags[t].held := false;
      if tags[t].delivered then
        return_tag(t);
      end;
    end;
  else
    if tags[t].open then
      assert tags[t].generation = config.generation "abort of a read hits a later read of its tag";
      tags[t].open := false;
      tags[t].held := true;
      tags[t].aborted := true;
      tags[t].filling := true;
    end;
  end;
  undefine config;
  config.valid := false;
end;

-- admission, unlinks first, any free tag

ruleset q: qp_t; n: length_t; t: tag_t do
  rule "grant"
    armed & unlinks.count = 0 & tags[t].free
    & 4 * (occupancy[q] + held_cells(q) + n) <= free_cells * (1 << ALPHA_CODE)
    & forall b: bank_t do share(start_bank, n, b) <= bank_free[b] endforall
    & queued[start_bank] > 0
  ==>
    assert 4 * (live_cells(q) + n) <= free_cells * (1 << ALPHA_CODE) "grant over the threshold";
    assert !engine[t].active | (!engine[t].stale & engine[t].sent = engine[t].cells) "tag granted while beats of its previous read can arrive";

    -- the generation only tells this read from the one the engine may still name
    tags[t].free := false;
    tags[t].open := true;
    tags[t].qp := q;
    tags[t].cells := n;
    tags[t].start := start_bank;
    tags[t].arrived := 0;
    tags[t].freed := 0;
    if engine[t].active then
      tags[t].generation := 1 - engine[t].generation;
    else
      tags[t].generation := 0;
    end;
    tags[t].head := linked[q].count = 0;
    pop_queue(start_bank);

    free_cells := free_cells - n;
    for b: bank_t do
      bank_free[b] := bank_free[b] - share(start_bank, n, b);
    end;
    start_bank := (start_bank + n) % BANK_COUNT;
    occupancy[q] := occupancy[q] + n;

    linked[q].tag[linked[q].count] := t;
    linked[q].count := linked[q].count + 1;
    host[q].entry[host[q].count].tag := t;
    host[q].entry[host[q].count].generation := tags[t].generation;
    if host[q].count = 0 then
      host[q].offset := 0;
    end;
    host[q].count := host[q].count + 1;

    -- the engine drops an owed release when it sees the tag granted again
    engine[t].active := true;
    engine[t].stale := false;
    engine[t].aborted := false;
    engine[t].generation := tags[t].generation;
    engine[t].cells := n;
    engine[t].sent := 0;
  end;
end;

rule "unlink"
  unlinks.count > 0
==>
var
  u: unlink_t;
  q: qp_t;
begin
  u := unlinks.entry[0];
  q := u.qp;
  assert linked[q].count > 0 & linked[q].tag[0] = u.tag "unlink of a tag that is not the head of its qp";
  for i: list_index_t do
    if i + 1 < linked[q].count then
      linked[q].tag[i] := linked[q].tag[i + 1];
    end;
  end;
  linked[q].count := linked[q].count - 1;
  undefine linked[q].tag[linked[q].count];
  tags[u.tag].head := false;
  tags[u.tag].unlinked := true;
  if linked[q].count > 0 then
    tags[linked[q].tag[0]].head := true;
  end;
  occupancy[q] := occupancy[q] - u.cells;

  for i: unlink_index_t do
    if i + 1 < unlinks.count then
      unlinks.entry[i] := unlinks.entry[i + 1];
    end;
  end;
  unlinks.count := unlinks.count - 1;
  undefine unlinks.entry[unlinks.count];
end;

-- tracker

ruleset t: tag_t do
  rule "abort fill"
    tags[t].filling & next_cell_ready(t)
  ==>
  var
    v: value_t;
  begin
    undefine v;
    v.kind := poison;
    store(t, v);
  end;
end;

-- delivery

ruleset t: tag_t do
  rule "pick"
    !tags[t].free & tags[t].head & tags[t].done & !tags[t].picked
    & walk.count < WALK_DEPTH & unlinks.count < UNLINK_DEPTH
  ==>
    tags[t].picked := true;
    walk.tag[walk.count] := t;
    walk.count := walk.count + 1;
    unlinks.entry[unlinks.count].tag := t;
    unlinks.entry[unlinks.count].qp := tags[t].qp;
    unlinks.entry[unlinks.count].cells := tags[t].cells;
    unlinks.count := unlinks.count + 1;
  end;
end;

-- a bank read frees its cell at issue, its index reaches the queue later
rule "bank read"
  walk.count > 0 & !egress.valid
==>
var
  t: tag_t;
  k: beat_t;
  b: bank_t;
begin
  t := walk.tag[0];
  k := tags[t].freed;
  b := beat_bank(t, k);
  assert tags[t].picked & tags[t].done "bank read of a tag that is not picked";

  egress.valid := true;
  egress.tag := t;
  egress.qp := tags[t].qp;
  egress.offset := k;
  egress.last := k + 1 = tags[t].cells;
  egress.value := tags[t].value[k];

  returning[b] := returning[b] + 1;
  free_cells := free_cells + 1;
  bank_free[b] := bank_free[b] + 1;
  tags[t].freed := k + 1;
  undefine tags[t].value[k];

  if k + 1 = tags[t].cells then
    for i: walk_index_t do
      if i + 1 < walk.count then
        walk.tag[i] := walk.tag[i + 1];
      end;
    end;
    walk.count := walk.count - 1;
    undefine walk.tag[walk.count];
  end;
end;

ruleset b: bank_t do
  rule "free index reaches the queue"
    returning[b] > 0
  ==>
    returning[b] := returning[b] - 1;
    queued[b] := queued[b] + 1;
  end;
end;

-- the unlink is three cycles behind the pick and the last beat at least seven,
-- so a read is always unlinked before it retires
rule "delivery beat"
  egress.valid & (!egress.last | tags[egress.tag].unlinked)
==>
var
  q: qp_t;
  e: expected_t;
  t: tag_t;
begin
  q := egress.qp;
  t := egress.tag;
  assert host[q].count > 0 "beat delivered on a qp with no read outstanding";
  e := host[q].entry[0];
  assert t = e.tag & egress.offset = host[q].offset "beat out of order within its qp";
  if egress.value.kind = poison then
    assert tags[t].aborted "poisoned beat of a read that was not aborted";
  else
    assert egress.value.generation = e.generation & egress.value.offset = egress.offset "delivered data is not the beat of that read and offset";
  end;

  if egress.last then
    for i: list_index_t do
      if i + 1 < host[q].count then
        host[q].entry[i] := host[q].entry[i + 1];
      end;
    end;
    host[q].count := host[q].count - 1;
    undefine host[q].entry[host[q].count];
    undefine host[q].offset;
    if host[q].count > 0 then
      host[q].offset := 0;
    end;

    assert !tags[t].free & tags[t].picked & tags[t].done & !tags[t].delivered & tags[t].generation = e.generation "retire of a tag that is not being delivered";
    if tags[t].held then
      tags[t].delivered := true;
    else
      return_tag(t);
    end;
  else
    host[q].offset := egress.offset + 1;
  end;

  undefine egress;
  egress.valid := false;
end;

-- reset of the block, the engine keeps forwarding beats of its reads

rule "reset"
  resets_left > 0
==>
  resets_left := 0;
  reset_rob();
  for t: tag_t do
    if engine[t].active then
      engine[t].stale := true;
    end;
  end;
end;

-- tag ownership

invariant "tag flags consistent"
  forall t: tag_t do
    tags[t].free
      ? !tags[t].open & !tags[t].done & !tags[t].head & !tags[t].picked & !tags[t].held
      : (!tags[t].open | !tags[t].done) & (!tags[t].filling | tags[t].aborted & !tags[t].done)
        & (!tags[t].picked | tags[t].done) & (!tags[t].delivered | tags[t].held)
        & (!tags[t].head | !tags[t].unlinked)
  endforall;

invariant "qp lists hold the live reads"
  forall q: qp_t do
    forall i: list_index_t do
      (i >= linked[q].count | !tags[linked[q].tag[i]].free & tags[linked[q].tag[i]].qp = q & !tags[linked[q].tag[i]].unlinked
        & tags[linked[q].tag[i]].head = (i = 0))
      & (i >= host[q].count | !tags[host[q].entry[i].tag].free & !tags[host[q].entry[i].tag].delivered
        & tags[host[q].entry[i].tag].qp = q & tags[host[q].entry[i].tag].generation = host[q].entry[i].generation)
    endforall
  endforall;

-- cell ownership and free counts

function books_balance(): boolean;
var
  reserved: array [bank_t] of 0..CELL_COUNT;
  owned: array [bank_t] of 0..CELL_COUNT;
  linked_total: array [qp_t] of 0..CELL_COUNT;
  held_total: array [qp_t] of 0..CELL_COUNT;
  live_total: array [qp_t] of 0..CELL_COUNT;
  reads: 0..TAG_COUNT;
  taken: count_t;
  b: bank_t;
begin
  for i: bank_t do
    reserved[i] := 0;
    owned[i] := 0;
  end;
  for q: qp_t do
    linked_total[q] := 0;
    held_total[q] := 0;
    live_total[q] := 0;
  end;
  reads := 0;
  for t: tag_t do
    if !tags[t].free then
      alias tag: tags[t] do
        if !tag.delivered then
          reads := reads + 1;
        end;
        if tag.unlinked then
          if tag.picked then
            held_total[tag.qp] := held_total[tag.qp] + tag.cells - tag.freed;
          end;
        else
          linked_total[tag.qp] := linked_total[tag.qp] + tag.cells;
        end;
        live_total[tag.qp] := live_total[tag.qp] + tag.cells - tag.freed;
        if tag.arrived = tag.cells then
          taken := tag.cells;
        else
          taken := tag.arrived + 1;
        end;
        for k: beat_t do
          if k >= tag.freed & k < tag.cells then
            b := (tag.start + k) % BANK_COUNT;
            reserved[b] := reserved[b] + 1;
            if k < taken then
              owned[b] := owned[b] + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  for q: qp_t do
    reads := reads - host[q].count;
    if occupancy[q] != linked_total[q] | occupancy[q] + held_total[q] < live_total[q] then
      return false;
    end;
  end;
  for i: bank_t do
    if bank_free[i] + reserved[i] != BANK_CELLS | queued[i] + returning[i] + owned[i] != BANK_CELLS then
      return false;
    end;
  end;
  return reads = 0 & free_cells = bank_free[0] + bank_free[1];
end;

invariant "cells, F, F_b and occupancy balance"
  books_balance();

-- progress

liveness "every read can complete"
  resets_left = 1 | forall t: tag_t do tags[t].free endforall;
