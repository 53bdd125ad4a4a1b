-- ============================================================================
-- mdc_pipeline.m : cycle model of dispatch and one slice
-- ============================================================================

-- ---------------------------------------------------------------- sizes and rules
const
  LINES:        2;
  FIELDS:       3;
  WAYS:         1;
  PENDS:        1;
  LINE_BUFFERS: 1;
  ENTRIES:      2;
  QUEUE:        2;
  FWB:          2;
  FILL_WAIT:    2;
  PLAIN_READS:  0;

  -- Rule switches, set here to the design. Each lower value is a variant
  -- that make model runs and expects to fail.
  FORWARD_RULE: 1;
  BYPASS_RULE:  2;

-- ---------------------------------------------------------------- types
type
  line_t:   0..LINES-1;
  field_t:  0..FIELDS-1;
  word_t:   0..1;
  value_t:  0..1;
  way_t:    0..WAYS-1;
  pend_t:   0..PENDS-1;
  buf_t:    0..LINE_BUFFERS-1;
  entry_t:  0..ENTRIES-1;
  ecount_t: 0..ENTRIES;
  qindex_t: 0..QUEUE-1;
  qcount_t: 0..QUEUE;
  findex_t: 0..FWB-1;
  fcount_t: 0..FWB;
  wait_t:   0..FILL_WAIT;
  data_t:   array [field_t] of value_t;

  kind_t: enum { READ, READ_UPDATE, WRITE_UPDATE };

  request_t: record
    kind:  kind_t;
    line:  line_t;
    field: field_t;
  end;

  west_t: record
    valid:  boolean;
    req:    request_t;
    expect: value_t;
  end;

  entry_state_t: enum { ENT_LOOKUP, ENT_LIST, ENT_RETRY };

  entry_rec_t: record
    valid:  boolean;
    state:  entry_state_t;
    req:    request_t;
    expect: value_t;
    age:    entry_t;
    head:   boolean;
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
    valid:   boolean;
    entry:   entry_t;
    replay:  boolean;
    retry:   boolean;
    release: boolean;
    pend:    pend_t;
  end;

  stage4_t: record
    valid: boolean;
    lk:    lookup_t;
    match: boolean;
    mpend: pend_t;
    hit:   boolean;
    way:   way_t;
    word:  data_t;
  end;

  code_t: enum { RES_HIT, RES_MISS, RES_HELD, RES_RETRY };

  result_t: record
    valid: boolean;
    code:  code_t;
    entry: entry_t;
    pend:  pend_t;
  end;

  wordreg_t: record
    valid: boolean;
    way:   way_t;
    word:  word_t;
    data:  data_t;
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

  fill_state_t: enum { FILL_FREE, FILL_QUEUED, FILL_SENT, FILL_DONE };

  fill_t: record
    state: fill_state_t;
    line:  line_t;
    pend:  pend_t;
    wait:  wait_t;
    data:  data_t;
  end;

  wb_t: record
    busy: boolean;
    line: line_t;
    data: data_t;
  end;

  fwb_item_t: record
    write: boolean;
    buf:   buf_t;
  end;

  install_t: enum { INST_IDLE, INST_DRAIN, INST_WRITE };

-- ---------------------------------------------------------------- state
var
  west:        west_t;
  gold:        array [line_t] of data_t;
  applied:     array [line_t] of data_t;

  entry:       array [entry_t] of entry_rec_t;
  hazard:      array [pend_t] of hazard_t;
  retry:       elist_t;
  retry_busy:  boolean;
  dreg:        lookup_t;
  res:         result_t;
  inst:        boolean;
  inst_pend:   pend_t;
  open_ok:     boolean;

  queue:       array [qindex_t] of lookup_t;
  nqueue:      qcount_t;
  s4:          stage4_t;
  s6:          wordreg_t;
  s7:          wordreg_t;
  way:         array [way_t] of way_rec_t;
  pending:     array [pend_t] of pending_t;
  retry_count: ecount_t;
  fill:        array [buf_t] of fill_t;
  wb:          array [buf_t] of wb_t;
  fwb:         array [findex_t] of fwb_item_t;
  nfwb:        fcount_t;
  install:     install_t;
  inst_buf:    buf_t;
  dram:        array [line_t] of data_t;

-- ---------------------------------------------------------------- helpers
function word_of(f: field_t): word_t;
begin
  if f < 2 then return 0; else return 1; end;
end;

function stored(k: kind_t): value_t;
begin
  if k = READ_UPDATE then return 1; else return 0; end;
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

function in_flight(): ecount_t;
var n: ecount_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].valid & entry[e].state = ENT_LOOKUP then n := n + 1; end;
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

procedure clear_hazard(p: pend_t);
begin
  undefine hazard[p];
  hazard[p].valid := false;
  hazard[p].held.count := 0;
  hazard[p].parked.count := 0;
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

procedure fwb_push(write: boolean; b: buf_t);
begin
  assert nfwb < FWB "fill and writeback queue overflow";
  fwb[nfwb].write := write;
  fwb[nfwb].buf := b;
  nfwb := nfwb + 1;
end;

-- Newest copy of a field: the cached way with a pending S6 write, then a
-- writeback buffer, then DRAM.
function line_value(l: line_t; f: field_t): value_t;
var d: value_t;
begin
  d := dram[l][f];
  for b: buf_t do
    if wb[b].busy & wb[b].line = l then d := wb[b].data[f]; end;
  end;
  for w: way_t do
    if way[w].valid & way[w].line = l then
      d := way[w].data[f];
      if s6.valid & s6.way = w & s6.word = word_of(f) then d := s6.data[f]; end;
    end;
  end;
  return d;
end;

-- Entries that the slice has counted as retried: in the retry list, parked
-- with a retry owed, or with a retry-flagged lookup or RETRY result on its way.
function counted(): ecount_t;
var n: ecount_t; c: boolean;
begin
  n := 0;
  for e: entry_t do
    c := entry[e].valid & (entry[e].state = ENT_RETRY | entry[e].carry);
    if dreg.valid & dreg.entry = e & dreg.retry then c := true; end;
    for i: qindex_t do
      if i < nqueue then
        if queue[i].entry = e & queue[i].retry then c := true; end;
      end;
    end;
    if s4.valid & s4.lk.entry = e & s4.lk.retry then c := true; end;
    if res.valid & res.entry = e & res.code = RES_RETRY then c := true; end;
    if c then n := n + 1; end;
  end;
  return n;
end;

function hazard_match(l: line_t): boolean;
begin
  return exists p: pend_t do hazard[p].valid & hazard[p].line = l end;
end;

procedure park(e: entry_t);
begin
  for p: pend_t do
    if hazard[p].valid & hazard[p].line = entry[e].req.line then
      list_push(hazard[p].parked, e);
    end;
  end;
  entry[e].state := ENT_LIST;
end;

-- ---------------------------------------------------------------- start
startstate
begin
  undefine west;
  west.valid := false;
  for l: line_t do
    for f: field_t do
      gold[l][f] := 0;
      applied[l][f] := 0;
      dram[l][f] := 0;
    end;
  end;
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  for p: pend_t do
    clear_hazard(p);
    undefine pending[p];
    pending[p].valid := false;
  end;
  undefine retry.item;
  retry.count := 0;
  retry_busy := false;
  undefine dreg;
  dreg.valid := false;
  undefine res;
  res.valid := false;
  inst := false;
  undefine inst_pend;
  open_ok := true;
  undefine queue;
  nqueue := 0;
  undefine s4;
  s4.valid := false;
  undefine s6;
  s6.valid := false;
  undefine s7;
  s7.valid := false;
  for w: way_t do
    undefine way[w];
    way[w].valid := false;
  end;
  retry_count := 0;
  for b: buf_t do
    undefine fill[b];
    fill[b].state := FILL_FREE;
    undefine wb[b];
    wb[b].busy := false;
  end;
  undefine fwb;
  nfwb := 0;
  install := INST_IDLE;
  undefine inst_buf;
end;

-- ---------------------------------------------------------------- clock
-- One rule is one clock cycle. The host may present a request, and an open
-- fill may return, in any cycle. Each stage reads the registers as they
-- stood at the start of the cycle, except that the S4 compare sees the
-- pending table as S5 leaves it.
ruleset send: boolean; k: kind_t; l: line_t; f: field_t; arrive: boolean do
  rule "cycle"
    (send | (k = READ & l = 0 & f = 0))
    & (!send | k != READ | PLAIN_READS = 1)
    & (l = 0 | f = 0)
    & (!send | !west.valid | west.req.kind = WRITE_UPDATE | west.req.line != l | west.req.field != f)
    & (!arrive | exists q: buf_t do fill[q].state = FILL_SENT end)
    & (!send | forall e: entry_t do
                 !entry[e].valid | entry[e].req.kind = WRITE_UPDATE
                 | entry[e].req.line != l | entry[e].req.field != f end)
  ==>
  var x: stage4_t; lk: lookup_t; e: entry_t; r: result_t; t: fwb_item_t;
      next_s4: stage4_t; next_s6: wordreg_t; next_res: result_t;
      next_dreg: lookup_t; next_inst: boolean; next_inst_pend: pend_t;
      next_open: boolean; old_pending: array [pend_t] of pending_t;
      opened: boolean; opened_pend: pend_t;
      word: data_t; np: pend_t; nb: buf_t; pfree: boolean; bfree: boolean;
      open: boolean; found: boolean; v: way_t; pinned: boolean; enter: boolean;
      sent: boolean; last: boolean; credit: boolean; p: pend_t; b: buf_t; h: entry_t;
  begin
    -- ------------------------------------------------ east and DRAM
    for q: buf_t do
      if fill[q].state = FILL_SENT then
        if arrive | fill[q].wait = FILL_WAIT then
          fill[q].state := FILL_DONE;
          undefine fill[q].wait;
        else
          fill[q].wait := fill[q].wait + 1;
        end;
      end;
    end;
    if nfwb > 0 then
      t := fwb[0];
      for i := 0 to FWB-2 do
        if i + 1 < nfwb then fwb[i] := fwb[i+1]; end;
      end;
      nfwb := nfwb - 1;
      undefine fwb[nfwb];
      if t.write then
        dram[wb[t.buf].line] := wb[t.buf].data;
        undefine wb[t.buf];
        wb[t.buf].busy := false;
      else
        assert fill[t.buf].state = FILL_QUEUED "fill of an open fill buffer";
        fill[t.buf].state := FILL_SENT;
        fill[t.buf].wait := 1;
        fill[t.buf].data := dram[fill[t.buf].line];
      end;
    end;

    -- ------------------------------------------------ slice S5
    undefine next_res;
    next_res.valid := false;
    undefine next_s6;
    next_s6.valid := false;
    old_pending := pending;
    opened := false;
    undefine opened_pend;
    next_open := (exists q: buf_t do fill[q].state = FILL_FREE end)
                 & (exists q: pend_t do !pending[q].valid end);
    if s4.valid then
      x := s4;
      e := x.lk.entry;
      assert entry[e].valid & entry[e].state = ENT_LOOKUP "lookup of a live entry";
      next_res.valid := true;
      next_res.entry := e;
      if x.lk.retry then
        assert retry_count > 0 "retry replay of a counted lookup";
      end;

      if x.match & !x.lk.replay then
        next_res.code := RES_HELD;
        next_res.pend := x.mpend;
        if x.lk.retry then retry_count := retry_count - 1; end;

      elsif x.hit then
        assert !x.lk.replay | (x.match & pending[x.mpend].installed) "replay of an installed pending line";
        assert forall k2: entry_t do
                 !entry[k2].valid | k2 = e | entry[k2].done
                 | entry[k2].req.line != entry[e].req.line | entry[k2].age > entry[e].age
               end "operations on one line take effect in acceptance order";
        word := x.word;
        if BYPASS_RULE >= 2 & s7.valid & s7.way = x.way & s7.word = word_of(entry[e].req.field) then
          word := s7.data;
        end;
        if BYPASS_RULE >= 1 & s6.valid & s6.way = x.way & s6.word = word_of(entry[e].req.field) then
          word := s6.data;
        end;
        if entry[e].req.kind != WRITE_UPDATE then
          assert word[entry[e].req.field] = entry[e].expect
                 "a read returns the value left by earlier operations";
        end;
        entry[e].done := true;
        if entry[e].req.kind != READ then
          word[entry[e].req.field] := stored(entry[e].req.kind);
          applied[entry[e].req.line][entry[e].req.field] := stored(entry[e].req.kind);
          next_s6.valid := true;
          next_s6.way := x.way;
          next_s6.word := word_of(entry[e].req.field);
          next_s6.data := word;
          way[x.way].dirty := true;
        end;
        if x.lk.release then
          assert x.match & x.mpend = x.lk.pend "release of the replayed pending line";
          undefine pending[x.mpend];
          pending[x.mpend].valid := false;
        end;
        if x.lk.retry then retry_count := retry_count - 1; end;
        next_res.code := RES_HIT;

      else
        assert !x.lk.replay "replay of an installed pending line";
        pfree := false;
        for q: pend_t do
          if !pfree & !pending[q].valid then pfree := true; np := q; end;
        end;
        bfree := false;
        for q: buf_t do
          if !bfree & fill[q].state = FILL_FREE then bfree := true; nb := q; end;
        end;
        open := pfree & bfree & (retry_count = 0 | x.lk.retry);
        if open then
          assert forall q: pend_t do !pending[q].valid | pending[q].line != entry[e].req.line end
                 "a line is never filled twice";
          pending[np].valid := true;
          pending[np].line := entry[e].req.line;
          pending[np].installed := false;
          fill[nb].state := FILL_QUEUED;
          fill[nb].line := entry[e].req.line;
          fill[nb].pend := np;
          fwb_push(false, nb);
          opened := true;
          opened_pend := np;
          next_res.code := RES_MISS;
          next_res.pend := np;
          if x.lk.retry then retry_count := retry_count - 1; end;
        else
          next_res.code := RES_RETRY;
          if !x.lk.retry then retry_count := retry_count + 1; end;
        end;
      end;
      if next_res.code != RES_MISS & next_res.code != RES_HELD then undefine next_res.pend; end;
    end;

    -- ------------------------------------------------ slice S4
    -- The compare sees the pending table as S5 leaves it, so it includes a
    -- line opened one stage ahead and excludes a line released there.
    undefine next_s4;
    next_s4.valid := false;
    enter := nqueue > 0 & install = INST_IDLE;
    if enter & s6.valid then
      enter := s6.word = word_of(entry[queue[0].entry].req.field);
    end;
    if enter then
      lk := queue[0];
      e := lk.entry;
      next_s4.valid := true;
      next_s4.lk := lk;
      next_s4.match := false;
      for q: pend_t do
        if pending[q].valid & pending[q].line = entry[e].req.line
           & (FORWARD_RULE = 1 | !opened | q != opened_pend) then
          next_s4.match := true;
          next_s4.mpend := q;
        end;
      end;
      next_s4.hit := false;
      for w: way_t do
        if way[w].valid & way[w].line = entry[e].req.line then
          next_s4.hit := true;
          next_s4.way := w;
          next_s4.word := way[w].data;
          for g: field_t do
            if word_of(g) != word_of(entry[e].req.field) then undefine next_s4.word[g]; end;
          end;
        end;
      end;
      for i := 0 to QUEUE-2 do
        if i + 1 < nqueue then queue[i] := queue[i+1]; end;
      end;
      nqueue := nqueue - 1;
      undefine queue[nqueue];
    end;

    -- ------------------------------------------------ slice S6 and S7
    if s6.valid then
      for g: field_t do
        if word_of(g) = s6.word then way[s6.way].data[g] := s6.data[g]; end;
      end;
    end;
    s7 := s6;
    s6 := next_s6;
    s4 := next_s4;

    -- ------------------------------------------------ slice install
    undefine next_inst_pend;
    next_inst := false;
    if install = INST_WRITE then
      b := inst_buf;
      assert forall w: way_t do !way[w].valid | way[w].line != fill[b].line end
             "a line is never filled twice";
      v := 0;
      found := false;
      for w: way_t do
        if !found & !way[w].valid then v := w; found := true; end;
      end;
      for w: way_t do
        pinned := exists q: pend_t do pending[q].valid & pending[q].installed & pending[q].way = w end;
        if !found & !pinned then v := w; found := true; end;
      end;
      assert found "a victim way exists";
      way[v].valid := true;
      way[v].line := fill[b].line;
      way[v].dirty := false;
      way[v].data := fill[b].data;
      pending[fill[b].pend].installed := true;
      pending[fill[b].pend].way := v;
      next_inst := true;
      next_inst_pend := fill[b].pend;
      undefine fill[b];
      fill[b].state := FILL_FREE;
      undefine inst_buf;
      install := INST_IDLE;
    elsif install = INST_DRAIN then
      if !s4.valid & !s6.valid & !s7.valid & !next_res.valid then
        b := inst_buf;
        found := false;
        for w: way_t do
          if !found & !way[w].valid then v := w; found := true; end;
        end;
        for w: way_t do
          pinned := exists q: pend_t do pending[q].valid & pending[q].installed & pending[q].way = w end;
          if !found & !pinned then v := w; found := true; end;
        end;
        assert found "a victim way exists";
        if way[v].valid & way[v].dirty then
          if !wb[b].busy & nfwb < FWB then
            wb[b].busy := true;
            wb[b].line := way[v].line;
            wb[b].data := way[v].data;
            fwb_push(true, b);
            undefine way[v];
            way[v].valid := false;
            install := INST_WRITE;
          end;
        else
          undefine way[v];
          way[v].valid := false;
          install := INST_WRITE;
        end;
      end;
    else
      found := false;
      for q: buf_t do
        if !found & fill[q].state = FILL_DONE then found := true; inst_buf := q; install := INST_DRAIN; end;
      end;
    end;

    -- ------------------------------------------------ transport to S3
    if dreg.valid then
      assert nqueue < QUEUE "lookup queue overflow";
      queue[nqueue] := dreg;
      nqueue := nqueue + 1;
    end;

    -- ------------------------------------------------ dispatch
    -- Dispatch uses the hazard table and lists as they stood at the start of
    -- the cycle. The result and install event of this cycle apply after it.
    undefine next_dreg;
    next_dreg.valid := false;
    sent := false;
    credit := nqueue + (enter ? 1 : 0) < QUEUE;
    for q: pend_t do
      if credit & !sent & hazard[q].valid & hazard[q].installed & hazard[q].owed = 0
         & hazard[q].held.count + hazard[q].parked.count > 0 then
        sent := true;
        p := q;
      end;
    end;
    if sent then
      if hazard[p].held.count > 0 then
        h := hazard[p].held.item[0];
        list_pop(hazard[p].held);
      else
        h := hazard[p].parked.item[0];
        list_pop(hazard[p].parked);
      end;
      last := hazard[p].held.count + hazard[p].parked.count = 0;
      next_dreg.valid := true;
      next_dreg.entry := h;
      next_dreg.replay := true;
      next_dreg.retry := entry[h].carry;
      next_dreg.release := last;
      if last then next_dreg.pend := p; else undefine next_dreg.pend; end;
      entry[h].carry := false;
      entry[h].state := ENT_LOOKUP;
      if last then clear_hazard(p); end;

    elsif retry.count > 0 & open_ok & !retry_busy
          & (credit | hazard_match(entry[retry.item[0]].req.line)) then
      h := retry.item[0];
      list_pop(retry);
      if hazard_match(entry[h].req.line) then
        park(h);
        entry[h].carry := true;
      else
        next_dreg.valid := true;
        next_dreg.entry := h;
        next_dreg.replay := false;
        next_dreg.retry := true;
        next_dreg.release := false;
        undefine next_dreg.pend;
        entry[h].state := ENT_LOOKUP;
        entry[h].head := true;
        retry_busy := true;
      end;

    elsif west.valid & retry.count = 0 & !retry_busy & live_entries() < ENTRIES
          & (credit | hazard_match(west.req.line)) then
      found := false;
      for k2: entry_t do
        if !found & !entry[k2].valid then h := k2; found := true; end;
      end;
      entry[h].valid := true;
      entry[h].req := west.req;
      entry[h].expect := west.expect;
      entry[h].age := live_entries() - 1;
      entry[h].head := false;
      entry[h].carry := false;
      entry[h].done := false;
      undefine west;
      west.valid := false;
      if hazard_match(entry[h].req.line) then
        park(h);
      else
        next_dreg.valid := true;
        next_dreg.entry := h;
        next_dreg.replay := false;
        next_dreg.retry := false;
        next_dreg.release := false;
        undefine next_dreg.pend;
        entry[h].state := ENT_LOOKUP;
      end;
    end;

    -- ------------------------------------------------ results at the top
    if res.valid then
      r := res;
      e := r.entry;
      assert entry[e].valid & entry[e].state = ENT_LOOKUP "result of a lookup in flight";
      for q: pend_t do
        if hazard[q].valid & hazard[q].owed > 0 then hazard[q].owed := hazard[q].owed - 1; end;
      end;
      if entry[e].head then retry_busy := false; end;
      switch r.code
      case RES_HIT:
        assert entry[e].done "hit of a lookup that took effect";
        free_entry(e);
      case RES_MISS:
        assert !hazard[r.pend].valid "miss opens a free pending line";
        hazard[r.pend].valid := true;
        hazard[r.pend].line := entry[e].req.line;
        hazard[r.pend].installed := false;
        hazard[r.pend].owed := in_flight() - 1;
        list_push(hazard[r.pend].held, e);
        entry[e].state := ENT_LIST;
        entry[e].head := false;
      case RES_HELD:
        assert hazard[r.pend].valid & hazard[r.pend].line = entry[e].req.line
               "held on a known pending line";
        list_push(hazard[r.pend].held, e);
        entry[e].state := ENT_LIST;
        entry[e].head := false;
      case RES_RETRY:
        if entry[e].head then list_push_front(retry, e); else list_push(retry, e); end;
        entry[e].state := ENT_RETRY;
        entry[e].head := false;
      end;
    end;
    if inst then
      assert hazard[inst_pend].valid & !hazard[inst_pend].installed "install of a known pending line";
      hazard[inst_pend].installed := true;
    end;

    -- ------------------------------------------------ registers to the top
    dreg := next_dreg;
    res := next_res;
    inst := next_inst;
    if next_inst then inst_pend := next_inst_pend; else undefine inst_pend; end;
    open_ok := next_open;

    -- ------------------------------------------------ host
    -- A request sent while the west register stays full is dropped, which
    -- makes it the same step as sending nothing.
    if send & !west.valid then
      west.valid := true;
      west.req.kind := k;
      west.req.line := l;
      west.req.field := f;
      west.expect := gold[l][f];
      if k != READ then gold[l][f] := stored(k); end;
    end;
  end;
end;

-- ---------------------------------------------------------------- properties
invariant "the merged word and DRAM hold the last operation"
  forall l: line_t do forall f: field_t do line_value(l, f) = applied[l][f] end end;

invariant "a line is never held twice"
  (forall a: way_t do forall c: way_t do
     a = c | !way[a].valid | !way[c].valid | way[a].line != way[c].line
   end end)
  & (forall a: pend_t do forall c: pend_t do
     a = c | !pending[a].valid | !pending[c].valid | pending[a].line != pending[c].line
   end end);

invariant "retry count matches retried lookups"
  retry_count = counted();

cover "lookup enters S4 during the S6 write of its word"
  s7.valid & s4.valid & s4.hit & s4.way = s7.way & s7.word = word_of(entry[s4.lk.entry].req.field);

cover "lookup matches a line opened one stage ahead"
  res.valid & res.code = RES_MISS & s4.valid & s4.match & s4.mpend = res.pend;

cover "retried lookup"
  LINE_BUFFERS >= ENTRIES
  | retry.count > 0;

cover "dirty victim written back"
  WAYS >= LINES
  | exists q: buf_t do wb[q].busy end;

cover "replay releases its pending line"
  s4.valid & s4.lk.release;
