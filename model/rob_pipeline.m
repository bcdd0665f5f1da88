-- one rule is one clock cycle: 2 QPs, 3 tags, reads of 1 or 2 cells

const
  QP_COUNT: 2;
  TAG_COUNT: 3;
  MAX_CELLS: 2;
  WALK_DEPTH: 2;

type
  qp_t: 0..QP_COUNT-1;
  tag_t: 0..TAG_COUNT-1;
  length_t: 1..MAX_CELLS;
  count_t: 0..MAX_CELLS;
  occupancy_t: 0..TAG_COUNT*MAX_CELLS;
  list_index_t: 0..TAG_COUNT-1;
  list_count_t: 0..TAG_COUNT;
  walk_index_t: 0..WALK_DEPTH-1;
  walk_count_t: 0..WALK_DEPTH;
  op_kind_t: enum { admit, unlink };

  -- u_qp_ram, one qp (alpha code left out)
  qp_word_t: record
    occupancy: occupancy_t;
    busy: boolean;
    head: tag_t;
    tail: tag_t;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    qp: qp_t;
    tag: tag_t;
    cells: length_t;
    word: qp_word_t;
    link: tag_t;
  end;

  qp_write_t: record
    valid: boolean;
    kind: op_kind_t;
    qp: qp_t;
    word: qp_word_t;
  end;

  link_write_t: record
    valid: boolean;
    tag: tag_t;
    next: tag_t;
  end;

  -- rob_order flags, u_tag_rec_ram (qp, cells) and u_arrival_ram (arrived)
  tag_state_t: record
    free: boolean;
    open: boolean;
    done: boolean;
    head: boolean;
    picked: boolean;
    unlinked: boolean;
    qp: qp_t;
    cells: length_t;
    arrived: count_t;
  end;

var
  qp_ram: array [qp_t] of qp_word_t;
  link_ram: array [tag_t] of tag_t;
  tags: array [tag_t] of tag_state_t;

  -- stage registers: stage1 holds the op that read the memories last cycle
  stage1: op_t;
  stage2: op_t;
  qp_write1: qp_write_t;
  qp_write2: qp_write_t;
  link_write1: link_write_t;
  link_write2: link_write_t;

  pool: record
    valid: boolean;
    tag: tag_t;
  end;
  unlink_request: record
    valid: boolean;
    tag: tag_t;
  end;

  -- delivery, one read walked at a time, cell link walk reduced to a count
  walk: record
    count: walk_count_t;
    tag: array [walk_index_t] of tag_t;
    left: count_t;
  end;

  -- issue order of the granted reads that are not unlinked
  issued: array [qp_t] of record
    count: list_count_t;
    tag: array [list_index_t] of tag_t;
  end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_tag(t: tag_t);
begin
  undefine tags[t];
  tags[t].free := true;
  tags[t].open := false;
  tags[t].done := false;
  tags[t].head := false;
  tags[t].picked := false;
  tags[t].unlinked := false;
end;

function list_cells(q: qp_t): occupancy_t;
var
  total: occupancy_t;
begin
  total := 0;
  for i: list_index_t do
    if i < issued[q].count then
      total := total + tags[issued[q].tag[i]].cells;
    end;
  end;
  return total;
end;

startstate "init done"
  for q: qp_t do
    undefine qp_ram[q];
    qp_ram[q].occupancy := 0;
    qp_ram[q].busy := false;
    undefine issued[q];
    issued[q].count := 0;
  end;
  undefine link_ram;
  for t: tag_t do
    clear_tag(t);
  end;
  clear_op(stage1);
  clear_op(stage2);
  undefine qp_write1;
  qp_write1.valid := false;
  undefine qp_write2;
  qp_write2.valid := false;
  undefine link_write1;
  link_write1.valid := false;
  undefine link_write2;
  link_write2.valid := false;
  pool.valid := true;
  pool.tag := 0;
  undefine unlink_request;
  unlink_request.valid := false;
  undefine walk;
  walk.count := 0;
end;

-- request: 0 none, else an admit of qp (request - 1) / 2 with 1 + (request - 1) % 2 cells
-- beat: a beat to that tag, TAG_COUNT for none; pick: a pick of that tag, TAG_COUNT for none
ruleset request: 0..2*QP_COUNT; beat: 0..TAG_COUNT; pick: 0..TAG_COUNT do
rule "cycle"
  (request = 0 | !unlink_request.valid & !(stage1.valid & stage1.kind = admit))
  & (beat = TAG_COUNT | tags[beat].open)
  & (pick = TAG_COUNT | tags[pick].head & tags[pick].done & !tags[pick].picked & walk.count < WALK_DEPTH)
==>
var
  op: op_t;
  word: qp_word_t;
  entering: op_t;
  qp_write: qp_write_t;
  link_write: link_write_t;
  next_free: boolean;
  lowest: tag_t;
  retire: boolean;
  retire_tag: tag_t;
  granted: boolean;
  grant_tag: tag_t;
  was_idle: boolean;
  q: qp_t;
begin
  op := stage2;
  undefine qp_write;
  qp_write.valid := false;
  undefine link_write;
  link_write.valid := false;
  granted := false;

  -- stage 2: qp word forwarded from the two ops ahead
  if op.valid then
    q := op.qp;
    if qp_write1.valid & qp_write1.qp = q then
      word := qp_write1.word;
    elsif qp_write2.valid & qp_write2.qp = q then
      word := qp_write2.word;
    else
      word := op.word;
    end;

    if op.kind = admit then
      if pool.valid then
        assert tags[pool.tag].free "grant of a tag that is not free";
        granted := true;
        grant_tag := pool.tag;
        was_idle := !word.busy;
        if word.busy then
          link_write.valid := true;
          link_write.tag := word.tail;
          link_write.next := grant_tag;
        else
          word.busy := true;
          word.head := grant_tag;
        end;
        word.tail := grant_tag;
        word.occupancy := word.occupancy + op.cells;
        qp_write.valid := true;
      end;
    else
      assert issued[q].count > 0 & issued[q].tag[0] = op.tag "unlink of a tag that is not the oldest read of its qp";
      assert word.busy "unlink on an idle qp";
      word.occupancy := word.occupancy - op.cells;

      -- idle is decided from the forwarded tail, the link of a reused tag is stale
      if word.tail = op.tag then
        word.busy := false;
        undefine word.head;
        undefine word.tail;
      else
        if link_write1.valid & link_write1.tag = op.tag then
          word.head := link_write1.next;
        elsif link_write2.valid & link_write2.tag = op.tag then
          word.head := link_write2.next;
        else
          word.head := op.link;
        end;
        assert issued[q].count > 1 & word.head = issued[q].tag[1] "unlink makes a read head that is not the next in issue order";
      end;
      qp_write.valid := true;
    end;
    if qp_write.valid then
      qp_write.kind := op.kind;
      qp_write.qp := q;
      qp_write.word := word;
    end;
  end;

  -- stage 0: memories read before this cycle's writes land
  clear_op(entering);
  if unlink_request.valid then
    entering.valid := true;
    entering.kind := unlink;
    entering.tag := unlink_request.tag;
    entering.qp := tags[unlink_request.tag].qp;
    entering.cells := tags[unlink_request.tag].cells;
    if !isundefined(link_ram[entering.tag]) then
      entering.link := link_ram[entering.tag];
    end;
  elsif request > 0 then
    entering.valid := true;
    entering.kind := admit;
    entering.qp := (request - 1) / 2;
    entering.cells := 1 + (request - 1) % 2;
  end;
  if entering.valid then
    entering.word := qp_ram[entering.qp];
  end;

  -- tag pool register sees the flags of this cycle
  next_free := false;
  for t: tag_t do
    if !next_free & tags[t].free then
      next_free := true;
      lowest := t;
    end;
  end;

  -- delivery walk, retire after the walk and the unlink
  retire := false;
  if walk.count > 0 then
    if walk.left > 0 then
      walk.left := walk.left - 1;
    elsif tags[walk.tag[0]].unlinked then
      retire := true;
      retire_tag := walk.tag[0];
      for i: walk_index_t do
        if i + 1 < walk.count then
          walk.tag[i] := walk.tag[i + 1];
        end;
      end;
      walk.count := walk.count - 1;
      undefine walk.tag[walk.count];
      if walk.count > 0 then
        walk.left := tags[walk.tag[0]].cells;
      else
        undefine walk.left;
      end;
    end;
  end;

  -- memory writes and flag events at the clock edge
  if qp_write.valid then
    qp_ram[qp_write.qp] := qp_write.word;
  end;
  if link_write.valid then
    link_ram[link_write.tag] := link_write.next;
  end;

  if op.valid & op.kind = unlink then
    tags[op.tag].head := false;
    tags[op.tag].unlinked := true;
    undefine link_ram[op.tag];
    if word.busy then
      tags[word.head].head := true;
    end;
    for i: list_index_t do
      if i + 1 < issued[op.qp].count then
        issued[op.qp].tag[i] := issued[op.qp].tag[i + 1];
      end;
    end;
    issued[op.qp].count := issued[op.qp].count - 1;
    undefine issued[op.qp].tag[issued[op.qp].count];
  end;

  if beat < TAG_COUNT then
    tags[beat].arrived := tags[beat].arrived + 1;
    if tags[beat].arrived = tags[beat].cells then
      tags[beat].open := false;
      tags[beat].done := true;
    end;
  end;

  if pick < TAG_COUNT then
    tags[pick].picked := true;
    unlink_request.valid := true;
    unlink_request.tag := pick;
    walk.tag[walk.count] := pick;
    if walk.count = 0 then
      walk.left := tags[pick].cells;
    end;
    walk.count := walk.count + 1;
  elsif entering.valid & entering.kind = unlink then
    undefine unlink_request;
    unlink_request.valid := false;
  end;

  if retire then
    clear_tag(retire_tag);
  end;

  if granted then
    tags[grant_tag].free := false;
    tags[grant_tag].open := true;
    tags[grant_tag].head := was_idle;
    tags[grant_tag].qp := op.qp;
    tags[grant_tag].cells := op.cells;
    tags[grant_tag].arrived := 0;
    issued[op.qp].tag[issued[op.qp].count] := grant_tag;
    issued[op.qp].count := issued[op.qp].count + 1;
  end;

  pool.valid := next_free;
  if next_free then
    pool.tag := lowest;
  else
    undefine pool.tag;
  end;

  -- shift
  stage2 := stage1;
  stage1 := entering;
  qp_write2 := qp_write1;
  qp_write1 := qp_write;
  link_write2 := link_write1;
  link_write1 := link_write;
end;
end;

-- linked lists against issue order

invariant "qp word matches the issue order"
  forall q: qp_t do
    qp_ram[q].busy = (issued[q].count > 0)
    & qp_ram[q].occupancy = list_cells(q)
    & (issued[q].count = 0 | qp_ram[q].head = issued[q].tag[0] & qp_ram[q].tail = issued[q].tag[issued[q].count - 1])
    & forall i: list_index_t do
      i + 1 < issued[q].count -> link_ram[issued[q].tag[i]] = issued[q].tag[i + 1]
    endforall
  endforall;

invariant "head flag marks the oldest linked read"
  forall t: tag_t do
    tags[t].head = (!tags[t].free & !tags[t].unlinked & issued[tags[t].qp].count > 0 & issued[tags[t].qp].tag[0] = t)
  endforall;

invariant "every granted read is linked once until its unlink"
  forall t: tag_t do
    !tags[t].free & !tags[t].unlinked ->
      exists i: list_index_t do i < issued[tags[t].qp].count & issued[tags[t].qp].tag[i] = t endexists
  endforall
  & forall q: qp_t do forall i: list_index_t do
    i < issued[q].count -> !tags[issued[q].tag[i]].free & !tags[issued[q].tag[i]].unlinked & tags[issued[q].tag[i]].qp = q
  endforall endforall;

-- the admits around the unlink of the only read of a qp

cover "admit two cycles ahead of the unlink of the only read"
  stage2.valid & stage2.kind = unlink & stage2.word.busy & stage2.word.tail = stage2.tag
  & qp_write2.valid & qp_write2.kind = admit & qp_write2.qp = stage2.qp
  & !(qp_write1.valid & qp_write1.qp = stage2.qp);

cover "admit one cycle ahead of the unlink of the only read"
  stage2.valid & stage2.kind = unlink & stage2.word.busy & stage2.word.tail = stage2.tag
  & qp_write1.valid & qp_write1.kind = admit & qp_write1.qp = stage2.qp
  & !(qp_write2.valid & qp_write2.qp = stage2.qp);

cover "admit one cycle behind the unlink of the only read"
  qp_write1.valid & qp_write1.kind = unlink & !qp_write1.word.busy
  & stage2.valid & stage2.kind = admit & stage2.qp = qp_write1.qp;

cover "admit two cycles behind the unlink of the only read"
  qp_write2.valid & qp_write2.kind = unlink & !qp_write2.word.busy
  & stage2.valid & stage2.kind = admit & stage2.qp = qp_write2.qp
  & !(qp_write1.valid & qp_write1.qp = stage2.qp);

liveness "every read can complete"
  forall t: tag_t do tags[t].free endforall;
