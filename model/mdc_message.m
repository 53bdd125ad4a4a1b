-- ============================================================================
-- mdc_message.m : message model of dispatch, slices and DRAM
-- ============================================================================

-- ---------------------------------------------------------------- sizes and rules
const
  SLICES:     1;
  LINES:      2;
  FIELDS:     1;
  WAYS:       1;
  PENDS:      1;
  SLOTS:      2;
  ENTRIES:    3;
  QUEUE:      3;
  FLUSHES:    0;

  -- Rule switches, set here to the design. Each lower value is a variant
  -- that make model runs and expects to fail.
  RETRY_RULE: 4;
  WRITE_RULE: 1;
  LIST_RULE:  1;
  FLUSH_RULE: 1;
  FENCE_RULE: 1;

-- ---------------------------------------------------------------- types
type
  slice_t:  0..SLICES-1;
  line_t:   0..SLICES*LINES-1;
  field_t:  0..FIELDS-1;
  value_t:  0..1;
  way_t:    0..WAYS-1;
  pend_t:   0..PENDS-1;
  slot_t:   0..SLOTS-1;
  witem_t:  0..SLOTS;
  entry_t:  0..ENTRIES-1;
  ecount_t: 0..ENTRIES;
  qindex_t: 0..QUEUE-1;
  qcount_t: 0..QUEUE;
  data_t:   array [field_t] of value_t;

  request_t: record
    write:  boolean;
    line:   line_t;
    field:  field_t;
    update: boolean;
    value:  value_t;
  end;

  slot_state_t: enum { SLOT_IDLE, SLOT_WAIT };

  slot_rec_t: record
    state:  slot_state_t;
    req:    request_t;
    expect: value_t;
  end;

  entry_state_t: enum { ENT_LOOKUP, ENT_LIST, ENT_RETRY };

  entry_rec_t: record
    valid:  boolean;
    state:  entry_state_t;
    req:    request_t;
    slot:   slot_t;
    expect: value_t;
    age:    entry_t;
    sent:   boolean;
    retry:  boolean;
    carry:  boolean;
    done:   boolean;
  end;

  elist_t: record
    item:  array [entry_t] of entry_t;
    count: ecount_t;
  end;

  hazard_t: record
    valid:     boolean;
    line:      line_t;
    installed: boolean;
    owed:      ecount_t;
    held:      elist_t;
    parked:    elist_t;
  end;

  lookup_t: record
    entry:   entry_t;
    replay:  boolean;
    retry:   boolean;
    release: boolean;
    pend:    pend_t;
  end;

  code_t: enum { RES_HIT, RES_MISS, RES_HELD, RES_RETRY, RES_INST };

  result_t: record
    code:  code_t;
    entry: entry_t;
    pend:  pend_t;
  end;

  way_rec_t: record
    valid: boolean;
    line:  line_t;
    dirty: boolean;
    data:  data_t;
  end;

  pending_t: record
    valid:     boolean;
    line:      line_t;
    installed: boolean;
    way:       way_t;
  end;

  fill_t: record
    busy: boolean;
    line: line_t;
    pend: pend_t;
    got:  boolean;
    data: data_t;
  end;

  transfer_t: record
    write: boolean;
    line:  line_t;
    data:  data_t;
  end;

  tqueue_t: record
    item:  array [qindex_t] of transfer_t;
    count: qcount_t;
  end;

  slice_rec_t: record
    way:        array [way_t] of way_rec_t;
    pending:    array [pend_t] of pending_t;
    fill:       fill_t;
    fwb:        tqueue_t;
    retry_count: ecount_t;
    lookups:    array [entry_t] of lookup_t;
    nlookups:   ecount_t;
    walked:     boolean;
  end;

  flush_state_t: enum { FLUSH_IDLE, FLUSH_WALK };

-- ---------------------------------------------------------------- state
var
  slot:      array [slot_t] of slot_rec_t;
  wq:        array [0..SLOTS] of witem_t;
  nwq:       0..SLOTS+1;
  beats:     array [slot_t] of slot_t;
  nbeats:    0..SLOTS;
  gold:      array [line_t] of data_t;

  entry:     array [entry_t] of entry_rec_t;
  hazard:    array [slice_t] of array [pend_t] of hazard_t;
  retry:     array [slice_t] of elist_t;
  retry_busy: array [slice_t] of boolean;

  slice:     array [slice_t] of slice_rec_t;
  dram:      array [line_t] of data_t;
  applied:   array [line_t] of data_t;

  flush:     flush_state_t;

-- ---------------------------------------------------------------- helpers
function slice_of(l: line_t): slice_t;
begin
  return l / LINES;
end;

function live_entries(): ecount_t;
var n: ecount_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].valid then n := n + 1; end;
  end;
  return n;
end;

procedure list_push(var list: elist_t; e: entry_t);
begin
  assert list.count < ENTRIES "list overflow";
  list.item[list.count] := e;
  list.count := list.count + 1;
end;

procedure list_push_front(var list: elist_t; e: entry_t);
begin
  assert list.count < ENTRIES "list overflow";
  for i := ENTRIES-1 to 1 by -1 do
    if i <= list.count then list.item[i] := list.item[i-1]; end;
  end;
  list.item[0] := e;
  list.count := list.count + 1;
end;

procedure list_pop(var list: elist_t);
begin
  for i := 0 to ENTRIES-2 do
    if i + 1 < list.count then list.item[i] := list.item[i+1]; end;
  end;
  list.count := list.count - 1;
  undefine list.item[list.count];
end;

procedure queue_push(var q: tqueue_t; t: transfer_t);
begin
  assert q.count < QUEUE "queue overflow";
  q.item[q.count] := t;
  q.count := q.count + 1;
end;

procedure queue_remove(var q: tqueue_t; k: qindex_t);
begin
  for i := 0 to QUEUE-2 do
    if i >= k & i + 1 < q.count then q.item[i] := q.item[i+1]; end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure free_entry(e: entry_t);
begin
  for k: entry_t do
    if entry[k].valid & entry[k].age > entry[e].age then
      entry[k].age := entry[k].age - 1;
    end;
  end;
  undefine entry[e];
  entry[e].valid := false;
end;

procedure send_write(e: entry_t);
begin
  assert !entry[e].sent & nbeats > 0 & beats[0] = entry[e].slot
       & slot[entry[e].slot].state = SLOT_WAIT
       "write leaves east once, with its own beats";
  entry[e].sent := true;
  slot[entry[e].slot].state := SLOT_IDLE;
  undefine slot[entry[e].slot].req;
  undefine slot[entry[e].slot].expect;
  for i := 0 to SLOTS-2 do
    if i + 1 < nbeats then beats[i] := beats[i+1]; end;
  end;
  nbeats := nbeats - 1;
  undefine beats[nbeats];
end;

procedure send_lookup(s: slice_t; e: entry_t; replay: boolean; retry_replay: boolean; release: boolean; p: pend_t);
var lk: lookup_t;
begin
  assert slice[s].nlookups < ENTRIES "lookup queue overflow";
  lk.entry := e;
  lk.replay := replay;
  lk.retry := retry_replay | entry[e].carry;
  entry[e].carry := false;
  lk.release := release;
  if release then lk.pend := p; else undefine lk.pend; end;
  slice[s].lookups[slice[s].nlookups] := lk;
  slice[s].nlookups := slice[s].nlookups + 1;
  entry[e].state := ENT_LOOKUP;
  entry[e].retry := retry_replay;
  if WRITE_RULE = 0 & entry[e].req.write then
    send_write(e);
  end;
end;

-- Dispatch takes each result in the cycle it is made, so results and install
-- events reach it in the order of the slice.
procedure take_result(s: slice_t; r: result_t);
var retried: boolean;
begin
  if r.code = RES_INST then
    assert hazard[s][r.pend].valid & !hazard[s][r.pend].installed "install of a known pending line";
    hazard[s][r.pend].installed := true;
  else
    assert entry[r.entry].valid & entry[r.entry].state = ENT_LOOKUP "result of a lookup in flight";
    for p: pend_t do
      if hazard[s][p].valid & hazard[s][p].owed > 0 then
        hazard[s][p].owed := hazard[s][p].owed - 1;
      end;
    end;
    retried := entry[r.entry].retry;
    if retried then retry_busy[s] := false; end;
    entry[r.entry].retry := false;
    switch r.code
    case RES_HIT:
      if entry[r.entry].req.write then
        assert entry[r.entry].sent "write sent before its update completes";
      else
        slot[entry[r.entry].slot].state := SLOT_IDLE;
        undefine slot[entry[r.entry].slot].req;
        undefine slot[entry[r.entry].slot].expect;
      end;
      free_entry(r.entry);
    case RES_MISS:
      assert !hazard[s][r.pend].valid "miss opens a free pending line";
      hazard[s][r.pend].valid := true;
      hazard[s][r.pend].line := entry[r.entry].req.line;
      hazard[s][r.pend].installed := false;
      if FENCE_RULE = 1 then
        hazard[s][r.pend].owed := slice[s].nlookups;
      else
        hazard[s][r.pend].owed := 0;
      end;
      list_push(hazard[s][r.pend].held, r.entry);
      entry[r.entry].state := ENT_LIST;
    case RES_HELD:
      assert hazard[s][r.pend].valid & hazard[s][r.pend].line = entry[r.entry].req.line
             "held on a known pending line";
      list_push(hazard[s][r.pend].held, r.entry);
      entry[r.entry].state := ENT_LIST;
    case RES_RETRY:
      if RETRY_RULE > 0 & retried then
        list_push_front(retry[s], r.entry);
      else
        list_push(retry[s], r.entry);
      end;
      entry[r.entry].state := ENT_RETRY;
    end;
  end;
end;

procedure send_result(s: slice_t; c: code_t; e: entry_t; p: pend_t);
var r: result_t;
begin
  r.code := c;
  if c = RES_INST then undefine r.entry; else r.entry := e; end;
  if c = RES_MISS | c = RES_HELD | c = RES_INST then r.pend := p; else undefine r.pend; end;
  take_result(s, r);
end;

function hazard_match(l: line_t): boolean;
begin
  return exists p: pend_t do hazard[slice_of(l)][p].valid & hazard[slice_of(l)][p].line = l end;
end;

procedure park(l: line_t; e: entry_t);
begin
  for p: pend_t do
    if hazard[slice_of(l)][p].valid & hazard[slice_of(l)][p].line = l then
      if LIST_RULE = 0 then
        list_push(hazard[slice_of(l)][p].held, e);
      else
        list_push(hazard[slice_of(l)][p].parked, e);
      end;
    end;
  end;
  entry[e].state := ENT_LIST;
end;

function replay_ready(s: slice_t): boolean;
begin
  return exists p: pend_t do
    hazard[s][p].valid & hazard[s][p].installed & hazard[s][p].owed = 0
    & hazard[s][p].held.count + hazard[s][p].parked.count > 0
  end & slice[s].nlookups < ENTRIES;
end;

function any_replay_ready(): boolean;
begin
  return exists s: slice_t do replay_ready(s) end;
end;

function retry_ready(s: slice_t): boolean;
begin
  return retry[s].count > 0 & slice[s].nlookups < ENTRIES
       & !slice[s].fill.busy & (exists p: pend_t do !slice[s].pending[p].valid end)
       & (RETRY_RULE = 0 | !retry_busy[s]);
end;

function any_retry_ready(): boolean;
begin
  return exists s: slice_t do retry_ready(s) end;
end;

function slice_idle(s: slice_t): boolean;
begin
  return slice[s].nlookups = 0 & !slice[s].fill.busy
       & (forall p: pend_t do !slice[s].pending[p].valid end)
       & slice[s].fwb.count = 0;
end;

function busy_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for h: slot_t do
    if slot[h].state != SLOT_IDLE then n := n + 1; end;
  end;
  return n;
end;

function sum_carry(s: slice_t): ecount_t;
var n: ecount_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].valid & entry[e].carry & slice_of(entry[e].req.line) = s then n := n + 1; end;
  end;
  return n;
end;

function sum_retry_lookups(s: slice_t): ecount_t;
var n: ecount_t;
begin
  n := 0;
  for i: entry_t do
    if i < slice[s].nlookups then
      if slice[s].lookups[i].retry then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Newest copy of a line: cache, then a queued writeback, then DRAM.
function line_value(l: line_t; f: field_t): value_t;
var s: slice_t; d: value_t;
begin
  s := slice_of(l);
  d := dram[l][f];
  for k: qindex_t do
    if k < slice[s].fwb.count then
      if slice[s].fwb.item[k].write & slice[s].fwb.item[k].line = l then d := slice[s].fwb.item[k].data[f]; end;
    end;
  end;
  for w: way_t do
    if slice[s].way[w].valid & slice[s].way[w].line = l then d := slice[s].way[w].data[f]; end;
  end;
  return d;
end;

-- ---------------------------------------------------------------- start
startstate
begin
  for h: slot_t do
    slot[h].state := SLOT_IDLE;
    undefine slot[h].req;
    undefine slot[h].expect;
  end;
  undefine wq;
  nwq := 0;
  undefine beats;
  nbeats := 0;
  for l: line_t do
    for f: field_t do
      gold[l][f] := 0;
      dram[l][f] := 0;
      applied[l][f] := 0;
    end;
  end;
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  for s: slice_t do
    for p: pend_t do
      undefine hazard[s][p];
      hazard[s][p].valid := false;
      hazard[s][p].held.count := 0;
      hazard[s][p].parked.count := 0;
    end;
    undefine retry[s].item;
    retry[s].count := 0;
    retry_busy[s] := false;
    for w: way_t do
      undefine slice[s].way[w];
      slice[s].way[w].valid := false;
    end;
    for p: pend_t do
      undefine slice[s].pending[p];
      slice[s].pending[p].valid := false;
    end;
    undefine slice[s].fill;
    slice[s].fill.busy := false;
    undefine slice[s].fwb.item;
    slice[s].fwb.count := 0;
    slice[s].retry_count := 0;
    undefine slice[s].lookups;
    slice[s].nlookups := 0;
    slice[s].walked := false;
  end;
  flush := FLUSH_IDLE;
end;

-- ---------------------------------------------------------------- host
-- The host keeps one request outstanding for each 64-byte line, which is one
-- field here. A write counts as answered when DRAM completes it, which may be
-- before its metadata operation takes effect. A read with update stores 1 and
-- a write stores 0, so that successive operations on a field stay apart.
ruleset h: slot_t; w: boolean; l: line_t; f: field_t; u: boolean; v: value_t do
  rule "host request"
    slot[h].state = SLOT_IDLE & nwq <= SLOTS
    & (w -> u) & (!u -> v = 0) & (w -> v = 0) & (!w & u -> v = 1)
    & (forall k: slot_t do k = h | slot[k].state = SLOT_IDLE
                          | slot[k].req.line != l | slot[k].req.field != f end)
  ==>
  begin
    slot[h].state := SLOT_WAIT;
    slot[h].req.write := w;
    slot[h].req.line := l;
    slot[h].req.field := f;
    slot[h].req.update := u;
    slot[h].req.value := v;
    slot[h].expect := gold[l][f];
    if u then gold[l][f] := v; end;
    wq[nwq] := h;
    nwq := nwq + 1;
    if w then
      beats[nbeats] := h;
      nbeats := nbeats + 1;
    end;
  end;
end;

rule "host flush"
  FLUSHES > 0 & flush = FLUSH_IDLE & nwq <= SLOTS & (forall i: 0..SLOTS do i >= nwq | wq[i] < SLOTS end)
==>
begin
  wq[nwq] := SLOTS;
  nwq := nwq + 1;
end;

-- ---------------------------------------------------------------- dispatch
ruleset s: slice_t; p: pend_t do
  rule "dispatch replay"
    hazard[s][p].valid & hazard[s][p].installed & hazard[s][p].owed = 0
    & hazard[s][p].held.count + hazard[s][p].parked.count > 0
    & slice[s].nlookups < ENTRIES
  ==>
  var e: entry_t; last: boolean;
  begin
    if hazard[s][p].held.count > 0 then
      e := hazard[s][p].held.item[0];
      list_pop(hazard[s][p].held);
    else
      e := hazard[s][p].parked.item[0];
      list_pop(hazard[s][p].parked);
    end;
    last := hazard[s][p].held.count + hazard[s][p].parked.count = 0;
    send_lookup(s, e, true, false, last, p);
    if last then
      undefine hazard[s][p];
      hazard[s][p].valid := false;
      hazard[s][p].held.count := 0;
      hazard[s][p].parked.count := 0;
    end;
  end;
end;

ruleset s: slice_t do
  rule "dispatch retry"
    retry_ready(s) & !any_replay_ready()
  ==>
  var e: entry_t;
  begin
    e := retry[s].item[0];
    list_pop(retry[s]);
    if hazard_match(entry[e].req.line) then
      park(entry[e].req.line, e);
      if RETRY_RULE >= 3 then entry[e].carry := true; end;
    else
      send_lookup(s, e, false, true, false, 0);
      if RETRY_RULE > 0 then retry_busy[s] := true; end;
    end;
  end;
end;

rule "dispatch request"
  nwq > 0 & wq[0] < SLOTS & !any_replay_ready() & !any_retry_ready()
  & live_entries() < ENTRIES
  & (RETRY_RULE = 0 | retry[slice_of(slot[wq[0]].req.line)].count = 0)
  & (RETRY_RULE < 4 | !retry_busy[slice_of(slot[wq[0]].req.line)])
  & slice[slice_of(slot[wq[0]].req.line)].nlookups < ENTRIES
  & flush = FLUSH_IDLE
==>
var h: slot_t; e: entry_t; l: line_t; found: boolean;
begin
  h := wq[0];
  l := slot[h].req.line;
  found := false;
  for k: entry_t do
    if !found & !entry[k].valid then e := k; found := true; end;
  end;
  entry[e].valid := true;
  entry[e].req := slot[h].req;
  entry[e].slot := h;
  entry[e].expect := slot[h].expect;
  entry[e].age := live_entries() - 1;
  entry[e].sent := false;
  entry[e].retry := false;
  entry[e].carry := false;
  entry[e].done := false;

  for i := 0 to SLOTS-1 do
    if i + 1 < nwq then wq[i] := wq[i+1]; end;
  end;
  nwq := nwq - 1;
  undefine wq[nwq];

  if WRITE_RULE = 1 & entry[e].req.write then
    send_write(e);
  end;
  if hazard_match(l) then
    park(l, e);
  else
    send_lookup(slice_of(l), e, false, false, false, 0);
  end;
end;

-- ---------------------------------------------------------------- slice lookup
ruleset s: slice_t do
  rule "slice lookup"
    slice[s].nlookups > 0
  ==>
  var lk: lookup_t; e: entry_t; l: line_t; f: field_t; hit: boolean; w: way_t;
      held: boolean; hp: pend_t; np: pend_t; pfree: boolean; t: transfer_t; open: boolean;
  begin
    lk := slice[s].lookups[0];
    for i := 0 to ENTRIES-2 do
      if i + 1 < slice[s].nlookups then slice[s].lookups[i] := slice[s].lookups[i+1]; end;
    end;
    slice[s].nlookups := slice[s].nlookups - 1;
    undefine slice[s].lookups[slice[s].nlookups];

    e := lk.entry;
    assert entry[e].valid & entry[e].state = ENT_LOOKUP "lookup of a live entry";
    l := entry[e].req.line;
    f := entry[e].req.field;

    held := false;
    for p: pend_t do
      if slice[s].pending[p].valid & slice[s].pending[p].line = l then held := true; hp := p; end;
    end;
    hit := false;
    for k: way_t do
      if slice[s].way[k].valid & slice[s].way[k].line = l then hit := true; w := k; end;
    end;
    pfree := false;
    for p: pend_t do
      if !pfree & !slice[s].pending[p].valid then pfree := true; np := p; end;
    end;
    if RETRY_RULE = 2 & lk.retry then slice[s].retry_count := 0; end;
    open := !slice[s].fill.busy & pfree
          & (RETRY_RULE < 2 | slice[s].retry_count = 0 | lk.retry);
    if RETRY_RULE >= 3 & lk.retry then
      assert slice[s].retry_count > 0 "retry replay of a counted lookup";
      slice[s].retry_count := slice[s].retry_count - 1;
    end;

    if held & !lk.replay then
      send_result(s, RES_HELD, e, hp);

    elsif hit then
      assert !lk.replay | (held & slice[s].pending[hp].installed) "replay of an installed pending line";
      assert forall k: entry_t do
               !entry[k].valid | k = e | entry[k].done | entry[k].req.line != l | entry[k].age > entry[e].age
             end "operations on one line take effect in acceptance order";
      assert slice[s].way[w].data[f] = entry[e].expect & applied[l][f] = entry[e].expect
             "lookup sees every earlier operation on its field";
      entry[e].done := true;
      if entry[e].req.update then
        slice[s].way[w].data[f] := entry[e].req.value;
        slice[s].way[w].dirty := true;
        applied[l][f] := entry[e].req.value;
      end;
      if lk.release then
        assert held & hp = lk.pend "release of the replayed pending line";
        undefine slice[s].pending[hp];
        slice[s].pending[hp].valid := false;
      end;
      send_result(s, RES_HIT, e, 0);

    else
      assert !lk.replay "replay of an installed pending line";
      if open then
        slice[s].pending[np].valid := true;
        slice[s].pending[np].line := l;
        slice[s].pending[np].installed := false;
        slice[s].fill.busy := true;
        slice[s].fill.line := l;
        slice[s].fill.pend := np;
        slice[s].fill.got := false;
        t.write := false;
        t.line := l;
        undefine t.data;
        queue_push(slice[s].fwb, t);
        send_result(s, RES_MISS, e, np);
      else
        if RETRY_RULE = 2 then slice[s].retry_count := 1; end;
        if RETRY_RULE >= 3 then slice[s].retry_count := slice[s].retry_count + 1; end;
        send_result(s, RES_RETRY, e, 0);
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- slice install
-- The victim is an invalid way, else a way that no installed pending line
-- pins. A dirty victim waits for room in the fill and writeback queue.
ruleset s: slice_t do
  rule "slice install"
    slice[s].fill.busy & slice[s].fill.got
  ==>
  var v: way_t; found: boolean; pinned: boolean; t: transfer_t; l: line_t;
  begin
    l := slice[s].fill.line;
    assert forall k: way_t do !slice[s].way[k].valid | slice[s].way[k].line != l end
           "a line is never filled twice";
    found := false;
    for k: way_t do
      if !found & !slice[s].way[k].valid then v := k; found := true; end;
    end;
    for k: way_t do
      pinned := exists p: pend_t do
                  slice[s].pending[p].valid & slice[s].pending[p].installed & slice[s].pending[p].way = k
                end;
      if !found & !pinned then v := k; found := true; end;
    end;
    assert found "a victim way exists";
    if slice[s].way[v].valid & slice[s].way[v].dirty then
      t.write := true;
      t.line := slice[s].way[v].line;
      t.data := slice[s].way[v].data;
      queue_push(slice[s].fwb, t);
    end;
    slice[s].way[v].valid := true;
    slice[s].way[v].line := l;
    slice[s].way[v].dirty := false;
    slice[s].way[v].data := slice[s].fill.data;
    slice[s].pending[slice[s].fill.pend].installed := true;
    slice[s].pending[slice[s].fill.pend].way := v;
    send_result(s, RES_INST, 0, slice[s].fill.pend);
    undefine slice[s].fill;
    slice[s].fill.busy := false;
  end;
end;

-- ---------------------------------------------------------------- east and DRAM
-- DRAM keeps the order of requests to one address only.
ruleset s: slice_t; k: qindex_t do
  rule "DRAM takes fill or writeback"
    k < slice[s].fwb.count
    & (forall j: qindex_t do j >= k | slice[s].fwb.item[j].line != slice[s].fwb.item[k].line end)
  ==>
  var t: transfer_t;
  begin
    t := slice[s].fwb.item[k];
    queue_remove(slice[s].fwb, k);
    if t.write then
      dram[t.line] := t.data;
    else
      assert slice[s].fill.busy & slice[s].fill.line = t.line & !slice[s].fill.got
             "fill data for an open fill";
      slice[s].fill.got := true;
      slice[s].fill.data := dram[t.line];
    end;
  end;
end;

-- ---------------------------------------------------------------- flush
rule "flush starts"
  flush = FLUSH_IDLE & nwq > 0 & wq[0] = SLOTS
  & (FLUSH_RULE = 0 | live_entries() = 0)
  & (FLUSH_RULE = 0 | forall s: slice_t do slice_idle(s) end)
  & busy_slots() + 1 = nwq
  & (forall e: entry_t do !entry[e].valid | entry[e].state != ENT_LOOKUP end)
==>
begin
  flush := FLUSH_WALK;
end;

ruleset s: slice_t do
  rule "slice flush walk"
    flush = FLUSH_WALK & !slice[s].walked
    & slice[s].fwb.count + WAYS <= QUEUE & slice[s].nlookups = 0
  ==>
  var t: transfer_t;
  begin
    for k: way_t do
      if slice[s].way[k].valid & slice[s].way[k].dirty then
        t.write := true;
        t.line := slice[s].way[k].line;
        t.data := slice[s].way[k].data;
        queue_push(slice[s].fwb, t);
      end;
      undefine slice[s].way[k];
      slice[s].way[k].valid := false;
    end;
    slice[s].walked := true;
  end;
end;

rule "flush done"
  flush = FLUSH_WALK
  & (forall s: slice_t do slice[s].walked
       & (forall k: qindex_t do k >= slice[s].fwb.count | !slice[s].fwb.item[k].write end) end)
==>
begin
  assert live_entries() = 0
         & forall l: line_t do forall f: field_t do dram[l][f] = applied[l][f] end end
         "flush done leaves every earlier operation in DRAM";
  flush := FLUSH_IDLE;
  for s: slice_t do slice[s].walked := false; end;
  for i := 0 to SLOTS-1 do
    if i + 1 < nwq then wq[i] := wq[i+1]; end;
  end;
  nwq := nwq - 1;
  undefine wq[nwq];
end;

-- ---------------------------------------------------------------- properties
invariant "DRAM and cache hold the last operation on every line"
  forall l: line_t do forall f: field_t do line_value(l, f) = applied[l][f] end end;

invariant "a line is never held twice"
  forall s: slice_t do
    (forall a: way_t do forall b: way_t do
       a = b | !slice[s].way[a].valid | !slice[s].way[b].valid | slice[s].way[a].line != slice[s].way[b].line
     end end)
    & (forall a: pend_t do forall b: pend_t do
       a = b | !slice[s].pending[a].valid | !slice[s].pending[b].valid
       | slice[s].pending[a].line != slice[s].pending[b].line
     end end)
    & (!slice[s].fill.busy | forall k: way_t do !slice[s].way[k].valid | slice[s].way[k].line != slice[s].fill.line end)
  end;

invariant "retry count matches retried lookups"
  RETRY_RULE < 3
  | forall s: slice_t do
      slice[s].retry_count
      = retry[s].count
        + (sum_carry(s))
        + (sum_retry_lookups(s))
    end;

cover "write retried behind another line's fill"
  exists e: entry_t do entry[e].valid & entry[e].req.write & entry[e].state = ENT_RETRY end;

cover "read of a field whose write is still retried"
  ENTRIES < 3
  | exists e: entry_t do exists k: entry_t do
    entry[e].valid & entry[k].valid & entry[e].req.write & entry[e].state = ENT_RETRY
    & !entry[k].req.write & entry[k].req.line = entry[e].req.line & entry[k].req.field = entry[e].req.field
  end end;

cover "parked write after its beats left east"
  exists e: entry_t do entry[e].valid & entry[e].req.write & entry[e].sent & entry[e].state = ENT_LIST end;

cover "flush waits behind a parked update"
  FLUSHES = 0
  | nwq > 0 & wq[0] = SLOTS & flush = FLUSH_IDLE
  & exists e: entry_t do entry[e].valid & entry[e].req.update & entry[e].state = ENT_LIST end;

cover "flush walk ends"
  FLUSHES = 0
  | flush = FLUSH_WALK & forall s: slice_t do slice[s].walked end;

cover "dirty victim written back"
  exists s: slice_t do slice[s].fwb.count > 0 & slice[s].fwb.item[0].write end;
