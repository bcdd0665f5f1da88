-- size: 2 qps, 3 tags, 2 banks of 2 cells, reads of 1 or 2 cells, at most one reset a trace
-- left out: alpha codes other than 1 and 2, configuration reads, counters, sec-ded, bank staging, egress credits

const
  QP_COUNT: 2;
  TAG_COUNT: 3;
  BANK_COUNT: 2;
  BANK_CELLS: 2;
  CELL_COUNT: 4;
  MAX_CELLS: 2;
  PIPE_DEPTH: 2;

type
  qp_t: 0..QP_COUNT-1;
  tag_t: 0..TAG_COUNT-1;
  bank_t: 0..BANK_COUNT-1;
  cell_t: 0..CELL_COUNT-1;
  cells_t: 1..MAX_CELLS;
  count_t: 0..MAX_CELLS;
  offset_t: 0..MAX_CELLS-1;
  free_t: 0..CELL_COUNT;
  bank_free_t: 0..BANK_CELLS;
  generation_t: 0..1;
  slot_t: 0..1;
  queue_index_t: 0..TAG_COUNT-1;
  queue_count_t: 0..TAG_COUNT;
  pipe_index_t: 0..PIPE_DEPTH-1;
  pipe_count_t: 0..PIPE_DEPTH;

  cell_kind_t: enum { in_queue, returning, owned, reading };
  value_kind_t: enum { stale, data, poison };

  value_t: record
    kind: value_kind_t;
    tag: tag_t;
    generation: generation_t;
    offset: offset_t;
  end;

  cell_state_t: record
    kind: cell_kind_t;
    owner: tag_t;
    value: value_t;
  end;

  tag_state_t: record
    pool: boolean;
    open: boolean;
    started: boolean;
    done: boolean;
    head: boolean;
    picked: boolean;
    held: boolean;
    delivered: boolean;
    filling: boolean;
    aborted: boolean;
    qp: qp_t;
    cells: cells_t;
    arrived: count_t;
    freed: count_t;
    cell: array [offset_t] of cell_t;
    generation: generation_t;
  end;

  remote_t: record
    active: boolean;
    stale: boolean;
    aborted: boolean;
    generation: generation_t;
    cells: cells_t;
    sent: count_t;
  end;

  slot_state_t: record
    valid: boolean;
    tag: tag_t;
    qp: qp_t;
    left: count_t;
    next: offset_t;
  end;

  unlink_t: record
    tag: tag_t;
    qp: qp_t;
    cells: cells_t;
  end;

  read_t: record
    cell: cell_t;
    tag: tag_t;
    qp: qp_t;
    offset: offset_t;
    last: boolean;
    value: value_t;
  end;

  expected_t: record
    tag: tag_t;
    generation: generation_t;
    aborted_at: count_t;
  end;

var
  armed: boolean;
  resets_left: 0..1;
  free_cells: free_t;
  bank_free: array [bank_t] of bank_free_t;
  start_bank: bank_t;
  occupancy: array [qp_t] of 0..CELL_COUNT;
  order: array [qp_t] of record
    count: queue_count_t;
    tag: array [queue_index_t] of tag_t;
  end;
  tags: array [tag_t] of tag_state_t;
  cells: array [cell_t] of cell_state_t;
  remote: array [tag_t] of remote_t;
  slots: array [slot_t] of slot_state_t;
  unlinks: record
    count: pipe_count_t;
    entry: array [pipe_index_t] of unlink_t;
  end;
  bank_reads: record
    count: pipe_count_t;
    entry: array [pipe_index_t] of read_t;
  end;
  egress: record
    count: pipe_count_t;
    entry: array [pipe_index_t] of read_t;
  end;
  host: array [qp_t] of record
    count: queue_count_t;
    entry: array [queue_index_t] of expected_t;
    offset: offset_t;
  end;

function bank_of(c: cell_t): bank_t;
begin
  return c / BANK_CELLS;
end;

function alpha_code(q: qp_t): 0..4;
begin
  if q = 0 then
    return 2;
  else
    return 1;
  end;
end;

function cells_in_bank(s: bank_t; n: cells_t; b: bank_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for k: offset_t do
    if k < n & (s + k) % BANK_COUNT = b then
      total := total + 1;
    end;
  end;
  return total;
end;

function held_cells(q: qp_t): 0..2*MAX_CELLS;
var
  total: 0..2*MAX_CELLS;
begin
  total := 0;
  for i: slot_t do
    if slots[i].valid & slots[i].qp = q then
      total := total + slots[i].left;
    end;
  end;
  return total;
end;

-- cells reserved and not yet freed, per qp
function live_cells(q: qp_t): 0..CELL_COUNT*2;
var
  total: 0..CELL_COUNT*2;
begin
  total := 0;
  for t: tag_t do
    if !tags[t].pool & tags[t].qp = q then
      total := total + tags[t].cells - tags[t].freed;
    end;
  end;
  return total;
end;

function queue_has(b: bank_t): boolean;
begin
  return exists c: cell_t do cells[c].kind = in_queue & bank_of(c) = b endexists;
end;

-- lowest index stands in for the queue head, the order inside a queue does not matter here
function queue_head(b: bank_t): cell_t;
begin
  for c: cell_t do
    if cells[c].kind = in_queue & bank_of(c) = b then
      return c;
    end;
  end;
  error "empty free-index queue";
end;

procedure take_cell(t: tag_t; k: offset_t; b: bank_t);
var
  c: cell_t;
begin
  c := queue_head(b);
  cells[c].kind := owned;
  cells[c].owner := t;
  undefine cells[c].value;
  tags[t].cell[k] := c;
end;

procedure write_cell(t: tag_t; k: offset_t; v: value_t);
var
  c: cell_t;
begin
  c := tags[t].cell[k];
  assert cells[c].kind = owned & cells[c].owner = t "cell write by a tag that does not own it";
  cells[c].value := v;
end;

procedure clear_tag(t: tag_t);
begin
  undefine tags[t];
  tags[t].pool := true;
  tags[t].open := false;
  tags[t].started := false;
  tags[t].done := false;
  tags[t].head := false;
  tags[t].picked := false;
  tags[t].held := false;
  tags[t].delivered := false;
  tags[t].filling := false;
  tags[t].aborted := false;
end;

procedure return_tag(t: tag_t);
var
  g: generation_t;
begin
  assert tags[t].freed = tags[t].cells "tag returned with cells not freed";
  g := tags[t].generation;
  clear_tag(t);
  tags[t].generation := g;
end;

-- fill or beat: write the current cell, then take the next one
procedure store(t: tag_t; v: value_t);
var
  k: count_t;
begin
  k := tags[t].arrived;
  write_cell(t, k, v);
  tags[t].arrived := k + 1;
  if k + 1 = tags[t].cells then
    tags[t].done := true;
    tags[t].open := false;
    tags[t].filling := false;
  else
    take_cell(t, k + 1, bank_of((tags[t].cell[k] + BANK_CELLS) % CELL_COUNT));
  end;
end;

function next_bank_ready(t: tag_t): boolean;
var
  k: count_t;
begin
  k := tags[t].arrived;
  if k + 1 = tags[t].cells then
    return true;
  end;
  return queue_has((bank_of(tags[t].cell[k]) + 1) % BANK_COUNT);
end;

procedure reset_all();
begin
  armed := false;
  free_cells := CELL_COUNT;
  for b: bank_t do
    bank_free[b] := BANK_CELLS;
  end;
  start_bank := 0;
  for q: qp_t do
    occupancy[q] := 0;
    undefine order[q];
    order[q].count := 0;
    undefine host[q];
    host[q].count := 0;
  end;
  for t: tag_t do
    clear_tag(t);
  end;
  for c: cell_t do
    undefine cells[c];
    cells[c].kind := in_queue;
  end;
  for i: slot_t do
    undefine slots[i];
    slots[i].valid := false;
  end;
  undefine unlinks;
  unlinks.count := 0;
  undefine bank_reads;
  bank_reads.count := 0;
  undefine egress;
  egress.count := 0;
end;

startstate "reset"
  reset_all();
  resets_left := 1;
  for t: tag_t do
    tags[t].generation := 0;
    undefine remote[t];
    remote[t].active := false;
  end;
end;

-- transport engine

rule "arm"
  !armed & forall t: tag_t do !remote[t].active endforall
==>
  armed := true;
end;

ruleset t: tag_t do

  rule "forget reads from before the reset"
    !armed & remote[t].active
  ==>
    undefine remote[t];
    remote[t].active := false;
  end;

  rule "beat"
    remote[t].active & remote[t].sent < remote[t].cells
  ==>
  var
    k: offset_t;
    v: value_t;
  begin
    k := remote[t].sent;
    remote[t].sent := k + 1;
    v.kind := data;
    v.tag := t;
    v.generation := remote[t].generation;
    v.offset := k;
    if tags[t].open & k < tags[t].cells & (tags[t].started | k = 0) & (!tags[t].started | k = tags[t].arrived) then
      if next_bank_ready(t) then
        tags[t].started := true;
        store(t, v);
      else
        -- tracker holds the beat, the engine retries
        remote[t].sent := k;
      end;
    end;
    if remote[t].sent = remote[t].cells & !remote[t].aborted & !remote[t].stale then
      undefine remote[t];
      remote[t].active := false;
    end;
  end;
  end;

  -- the engine aborts only a read whose last beat it has not forwarded
  rule "abort"
    armed & remote[t].active & !remote[t].stale & !remote[t].aborted & remote[t].sent < remote[t].cells
  ==>
    remote[t].aborted := true;
    if tags[t].open then
      tags[t].open := false;
      tags[t].held := true;
      tags[t].filling := true;
      tags[t].aborted := true;
      if !tags[t].started then
        tags[t].arrived := 0;
      end;
    end;
  end;

  rule "release"
    armed & remote[t].active & remote[t].aborted
  ==>
    undefine remote[t];
    remote[t].active := false;
    if !tags[t].pool & tags[t].held then
      tags[t].held := false;
      if tags[t].delivered then
        return_tag(t);
      end;
    end;
  end;

  rule "abort fill"
    tags[t].filling & next_bank_ready(t)
  ==>
  var
    v: value_t;
  begin
    v.kind := poison;
    undefine v.tag;
    undefine v.generation;
    undefine v.offset;
    store(t, v);
  end;
  end;

end;

-- admission

ruleset q: qp_t; n: cells_t do
  rule "grant"
    armed
    & exists t: tag_t do tags[t].pool endexists
    & 4 * (occupancy[q] + held_cells(q) + n) <= free_cells * (1 << alpha_code(q))
    & forall b: bank_t do cells_in_bank(start_bank, n, b) <= bank_free[b] endforall
    & queue_has(start_bank)
  ==>
  var
    t: tag_t;
    found: boolean;
  begin
    found := false;
    for i: tag_t do
      if !found & tags[i].pool then
        t := i;
        found := true;
      end;
    end;

    assert 4 * (live_cells(q) + n) <= free_cells * (1 << alpha_code(q)) "grant over the threshold";

    tags[t].pool := false;
    tags[t].open := true;
    tags[t].qp := q;
    tags[t].cells := n;
    tags[t].arrived := 0;
    tags[t].freed := 0;
    tags[t].generation := 1 - tags[t].generation;
    take_cell(t, 0, start_bank);

    free_cells := free_cells - n;
    for b: bank_t do
      bank_free[b] := bank_free[b] - cells_in_bank(start_bank, n, b);
    end;
    start_bank := (start_bank + n) % BANK_COUNT;

    occupancy[q] := occupancy[q] + n;
    if order[q].count = 0 then
      tags[t].head := true;
    end;
    order[q].tag[order[q].count] := t;
    order[q].count := order[q].count + 1;

    host[q].entry[host[q].count].tag := t;
    host[q].entry[host[q].count].generation := tags[t].generation;
    host[q].entry[host[q].count].aborted_at := n;
    if host[q].count = 0 then
      host[q].offset := 0;
    end;
    host[q].count := host[q].count + 1;

    remote[t].active := true;
    remote[t].stale := false;
    remote[t].aborted := false;
    remote[t].generation := tags[t].generation;
    remote[t].cells := n;
    remote[t].sent := 0;
  end;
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
  assert order[q].count > 0 & order[q].tag[0] = u.tag "unlink of a tag that is not the head of its qp";
  for i: queue_index_t do
    if i + 1 < order[q].count then
      order[q].tag[i] := order[q].tag[i + 1];
    end;
  end;
  order[q].count := order[q].count - 1;
  undefine order[q].tag[order[q].count];
  occupancy[q] := occupancy[q] - u.cells;
  if order[q].count > 0 then
    tags[order[q].tag[0]].head := true;
  end;

  unlinks.entry[0] := unlinks.entry[1];
  unlinks.count := unlinks.count - 1;
  undefine unlinks.entry[unlinks.count];
end;

-- delivery

ruleset t: tag_t do
  rule "pick"
    !tags[t].pool & tags[t].head & tags[t].done & !tags[t].picked & !slots[1].valid & unlinks.count < PIPE_DEPTH
  ==>
  var
    i: slot_t;
  begin
    if slots[0].valid then
      i := 1;
    else
      i := 0;
    end;
    tags[t].picked := true;
    slots[i].valid := true;
    slots[i].tag := t;
    slots[i].qp := tags[t].qp;
    slots[i].left := tags[t].cells;
    slots[i].next := 0;

    unlinks.entry[unlinks.count].tag := t;
    unlinks.entry[unlinks.count].qp := tags[t].qp;
    unlinks.entry[unlinks.count].cells := tags[t].cells;
    unlinks.count := unlinks.count + 1;
  end;
  end;
end;

rule "bank read issue"
  slots[0].valid & bank_reads.count < PIPE_DEPTH
==>
var
  t: tag_t;
  k: offset_t;
  c: cell_t;
begin
  t := slots[0].tag;
  k := slots[0].next;
  c := tags[t].cell[k];
  assert tags[t].done & tags[t].picked "bank read of a tag that is not picked";
  assert cells[c].kind = owned & cells[c].owner = t "bank read of a cell that the tag does not own";
  cells[c].kind := reading;

  free_cells := free_cells + 1;
  bank_free[bank_of(c)] := bank_free[bank_of(c)] + 1;
  tags[t].freed := tags[t].freed + 1;

  bank_reads.entry[bank_reads.count].cell := c;
  bank_reads.entry[bank_reads.count].tag := t;
  bank_reads.entry[bank_reads.count].qp := slots[0].qp;
  bank_reads.entry[bank_reads.count].offset := k;
  bank_reads.entry[bank_reads.count].last := k + 1 = tags[t].cells;
  undefine bank_reads.entry[bank_reads.count].value;
  bank_reads.count := bank_reads.count + 1;

  if slots[0].left = 1 then
    slots[0] := slots[1];
    undefine slots[1];
    slots[1].valid := false;
  else
    slots[0].left := slots[0].left - 1;
    slots[0].next := k + 1;
  end;
end;

-- bank

rule "bank read"
  bank_reads.count > 0 & egress.count < PIPE_DEPTH
==>
var
  r: read_t;
begin
  r := bank_reads.entry[0];
  assert cells[r.cell].kind = reading & cells[r.cell].owner = r.tag "bank read of a cell in use by another tag";
  r.value := cells[r.cell].value;
  cells[r.cell].kind := returning;
  undefine cells[r.cell].owner;
  undefine cells[r.cell].value;

  egress.entry[egress.count] := r;
  egress.count := egress.count + 1;

  bank_reads.entry[0] := bank_reads.entry[1];
  bank_reads.count := bank_reads.count - 1;
  undefine bank_reads.entry[bank_reads.count];
end;

ruleset c: cell_t do
  rule "free index to the queue"
    cells[c].kind = returning
  ==>
    cells[c].kind := in_queue;
  end;
end;

-- egress and host

rule "deliver"
  egress.count > 0
==>
var
  r: read_t;
  q: qp_t;
  e: expected_t;
begin
  r := egress.entry[0];
  q := r.qp;
  assert host[q].count > 0 "beat delivered on a qp with no read outstanding";
  e := host[q].entry[0];
  assert r.tag = e.tag & r.offset = host[q].offset "beat out of order within its qp";
  if r.value.kind = poison then
    assert tags[r.tag].aborted "poisoned beat of a read that was not aborted";
  else
    assert r.value.kind = data & r.value.tag = r.tag & r.value.generation = e.generation & r.value.offset = r.offset "delivered data is not the beat written";
  end;

  if r.last then
    for i: queue_index_t do
      if i + 1 < host[q].count then
        host[q].entry[i] := host[q].entry[i + 1];
      end;
    end;
    host[q].count := host[q].count - 1;
    undefine host[q].entry[host[q].count];
    host[q].offset := 0;

    assert tags[r.tag].picked & tags[r.tag].done & !tags[r.tag].delivered "done for a tag that is not being delivered";
    if tags[r.tag].held then
      tags[r.tag].delivered := true;
    else
      return_tag(r.tag);
    end;
  else
    host[q].offset := r.offset + 1;
  end;
  if host[q].count = 0 then
    undefine host[q].offset;
  end;

  egress.entry[0] := egress.entry[1];
  egress.count := egress.count - 1;
  undefine egress.entry[egress.count];
end;

-- reset of the block, the engine keeps its reads

rule "reset"
  resets_left > 0
==>
  resets_left := 0;
  reset_all();
  for t: tag_t do
    if remote[t].active then
      remote[t].stale := true;
    end;
  end;
end;

