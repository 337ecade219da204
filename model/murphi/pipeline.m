-- Adamite-FLD lookup pipeline P3 to P6, one rule firing per core cycle

-- Keys and sessions as in the message model: key k belongs to session k / 2
-- and its partner key is k xor 1. All registers update at the end of the
-- cycle from the values they hold during it.

const
  SESSIONS: 2;
  KEYS: 4;
  WAYS: 2;
  WINDOW: 2;
  ENGINES: 2;

type
  session_t: 0..SESSIONS-1;
  key_t: 0..KEYS-1;
  bank_t: 0..1;
  way_t: 0..WAYS-1;
  entry_t: 0..WINDOW-1;
  engine_t: scalarset(ENGINES);
  half_t: 0..1;

  word_t: record
    valid: boolean;
    key: key_t;
    engine: engine_t;
    reply: boolean;
  end;

  -- read result carried through P4 and P5
  stage_t: record
    full: boolean;
    key: key_t;
    hit: boolean;
    engine: engine_t;
    reply: boolean;
    fresh: boolean;
    missed_write: boolean;
  end;

  outcome_t: enum { NONE, HIT, FORWARD, MISS };

  p6_t: record
    outcome: outcome_t;
    key: key_t;
    engine: engine_t;
    reply: boolean;
  end;

  keystate_t: enum { PENDING, AFTER1, AFTER2, DONE };

  entry_rec_t: record
    used: boolean;
    key1: key_t;
    engine: engine_t;
    state: array[half_t] of keystate_t;
  end;

  seqstate_t: enum { IDLE, READ, CHOSEN };

  sequencer_t: record
    state: seqstate_t;
    entry: entry_t;
    keys: array[half_t] of boolean;
    way: array[half_t] of way_t;
    pointer: way_t;
  end;

var
  home: array[key_t] of bank_t;
  table: array[bank_t] of array[way_t] of word_t;

  p4: stage_t;
  p5: stage_t;
  p6: p6_t;

  window: array[entry_t] of entry_rec_t;
  older: entry_t;

  sequencer: array[bank_t] of sequencer_t;

  -- checker state
  pinned: array[session_t] of boolean;
  spoiled: array[session_t] of boolean;
  pin_engine: array[session_t] of engine_t;
  pin_key1: array[session_t] of key_t;

-- keys

function partner(k: key_t): key_t;
begin
  if k % 2 = 0 then return k + 1; else return k - 1; end;
end;

function session_of(k: key_t): session_t;
begin
  return k / 2;
end;

function entry_key(e: entry_t; h: half_t): key_t;
begin
  if h = 0 then return window[e].key1; else return partner(window[e].key1); end;
end;

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.key;
  undefine w.engine;
  undefine w.reply;
end;

procedure clear_stage(var s: stage_t);
begin
  s.full := false;
  undefine s.key;
  undefine s.hit;
  undefine s.engine;
  undefine s.reply;
  undefine s.fresh;
  undefine s.missed_write;
end;

procedure clear_op(var q: sequencer_t);
begin
  undefine q.entry;
  undefine q.keys;
  undefine q.way;
end;

function matchable(k: key_t): boolean;
begin
  return exists e: entry_t do
    window[e].used & exists h: half_t do
      entry_key(e, h) = k & window[e].state[h] != DONE
    end
  end;
end;

-- session checker

procedure spoil(s: session_t);
begin
  if pinned[s] then spoiled[s] := true; end;
end;

procedure check_result(k: key_t; engine: engine_t; reply: boolean; miss: boolean);
var s: session_t;
begin
  s := session_of(k);
  if !pinned[s] then
    assert miss "a session with nothing stored resolved without a miss";
    pinned[s] := true;
    pin_engine[s] := engine;
    pin_key1[s] := k;
  elsif !spoiled[s] then
    assert engine = pin_engine[s] "session resolved to a second engine";
    assert reply = (k != pin_key1[s]) "reply verdict disagrees with the inserting direction";
  end;
end;

function present(s: session_t): boolean;
begin
  return (p6.outcome != NONE & session_of(p6.key) = s)
    | (p5.full & session_of(p5.key) = s)
    | (p4.full & session_of(p4.key) = s)
    | (exists e: entry_t do window[e].used & session_of(window[e].key1) = s end)
    | (exists b: bank_t do exists w: way_t do
         table[b][w].valid & session_of(table[b][w].key) = s
       end end);
end;

-- insert selection, oldest window entry first

function insert_entry(b: bank_t): 0..WINDOW;
var first: entry_t;
begin
  if window[0].used & window[1].used then
    first := older;
  elsif window[1].used then
    first := 1;
  else
    first := 0;
  end;
  for n: entry_t do
    alias e: (first + n) % WINDOW do
      if window[e].used then
        for h: half_t do
          if window[e].state[h] = PENDING & home[entry_key(e, h)] = b then
            return e;
          end;
        end;
      end;
    end;
  end;
  return WINDOW;
end;

-- Way choice: same key, else an invalid way, else the pointer's way. Ages
-- are not modelled, so every valid way ties on age.
function choose_way(b: bank_t; k: key_t; pointer: way_t; skip: boolean; skip_way: way_t): way_t;
var best: way_t;
var best_rank: 0..3;
var rank: 0..3;
begin
  best_rank := 0;
  best := pointer;
  for n: way_t do
    alias w: (pointer + n) % WAYS do
      if !(skip & w = skip_way) then
        if table[b][w].valid & table[b][w].key = k then
          rank := 3;
        elsif !table[b][w].valid then
          rank := 2;
        else
          rank := 1;
        end;
        if rank > best_rank then
          best := w;
          best_rank := rank;
        end;
      end;
    end;
  end;
  assert best_rank > 0 "no way to choose";
  return best;
end;

procedure maint_read(b: bank_t);
begin
  alias q: sequencer[b] do
    undefine q.way;
    if q.keys[0] then
      q.way[0] := choose_way(b, entry_key(q.entry, 0), q.pointer, false, 0);
    end;
    if q.keys[1] then
      if q.keys[0] then
        q.way[1] := choose_way(b, entry_key(q.entry, 1), (q.way[0] + 1) % WAYS, true, q.way[0]);
      else
        q.way[1] := choose_way(b, entry_key(q.entry, 1), q.pointer, false, 0);
      end;
    end;
    q.state := READ;
  end;
end;

-- maintenance write at the end of the cycle; the keys an insert writes are
-- returned in "written"

procedure maint_write(b: bank_t; var written: array[key_t] of boolean);
var next: array[way_t] of word_t;
var chosen: array[way_t] of boolean;
begin
  alias q: sequencer[b] do
    next := table[b];
    for w: way_t do chosen[w] := false; end;

    for h: half_t do
      if q.keys[h] then
        assert !chosen[q.way[h]] "two keys of one insert chose the same way";
        chosen[q.way[h]] := true;
        next[q.way[h]].valid := true;
        next[q.way[h]].key := entry_key(q.entry, h);
        next[q.way[h]].engine := window[q.entry].engine;
        next[q.way[h]].reply := (h = 1);
        assert window[q.entry].state[h] = PENDING "window key written twice";
        written[entry_key(q.entry, h)] := true;
        q.pointer := (q.way[h] + 1) % WAYS;
      end;
    end;

    for w: way_t do
      if table[b][w].valid then
        if !next[w].valid | next[w].key != table[b][w].key then
          spoil(session_of(table[b][w].key));
        end;
      end;
    end;

    table[b] := next;
    clear_op(q);
    q.state := IDLE;
  end;
end;

-- start state: the four placements of the keys on the banks that differ
-- once banks, sessions and directions are renamed (all in one set, each
-- session in its own set, each session across both banks, three and one)

ruleset placement: 0..3 do
startstate "initialized table"
  home[0] := 0;
  home[1] := (placement = 2) ? 1 : 0;
  home[2] := (placement = 1) ? 1 : 0;
  home[3] := (placement = 0) ? 0 : 1;
  for b: bank_t do
    for w: way_t do clear_word(table[b][w]); end;
    sequencer[b].state := IDLE;
    sequencer[b].pointer := 0;
    clear_op(sequencer[b]);
  end;
  clear_stage(p4);
  clear_stage(p5);
  p6.outcome := NONE;
  undefine p6.key;
  undefine p6.engine;
  undefine p6.reply;
  for e: entry_t do
    window[e].used := false;
    undefine window[e].key1;
    undefine window[e].engine;
    undefine window[e].state;
  end;
  undefine older;
  for s: session_t do
    pinned[s] := false;
    spoiled[s] := false;
    undefine pin_engine[s];
    undefine pin_key1[s];
  end;
endstartstate;
end;

-- One core cycle. The request entering P3 is an empty slot (0) or a lookup
-- of key request - 1, and e is the engine that selection gives a miss in P6.

ruleset request: 0..KEYS; e: engine_t do
rule "cycle"
  true
==>
var busy: array[bank_t] of boolean;
var next4: stage_t;
var next5: stage_t;
var next6: p6_t;
var engine: engine_t;
var found: boolean;
var written: array[key_t] of boolean;
var wrote: array[bank_t] of boolean;
var slot: 0..WINDOW;
begin
  for b: bank_t do busy[b] := false; wrote[b] := false; end;
  for x: key_t do written[x] := false; end;

  -- P6: selection and result
  if p6.outcome = MISS then
    engine := e;
  elsif p6.outcome != NONE then
    engine := p6.engine;
  end;
  if p6.outcome != NONE then
    check_result(p6.key, engine, p6.reply, p6.outcome = MISS);
  end;

  -- P5: hit select and window compare, the P6 insert first
  next6.outcome := NONE;
  undefine next6.key;
  undefine next6.engine;
  undefine next6.reply;
  if p5.full then
    alias x: p5.key do
      if p5.missed_write then
        assert matchable(x) "window entry freed while a lookup held a read from before its write";
      end;
      next6.key := x;
      found := false;
      if p6.outcome = MISS & (p6.key = x | partner(p6.key) = x) then
        next6.outcome := FORWARD;
        next6.engine := e;
        next6.reply := p6.key != x;
        found := true;
      end;
      for n: entry_t do
        if !found & window[n].used then
          for h: half_t do
            if !found & entry_key(n, h) = x & window[n].state[h] != DONE then
              next6.outcome := HIT;
              next6.engine := window[n].engine;
              next6.reply := h = 1;
              found := true;
            end;
          end;
        end;
      end;
      if !found & p5.hit then
        next6.outcome := HIT;
        next6.engine := p5.engine;
        next6.reply := p5.reply;
        found := true;
      end;
      if !found then
        next6.outcome := MISS;
        next6.reply := false;
      end;
    end;
  end;

  next5 := p4;

  -- P3: bank decode, then read or reuse
  clear_stage(next4);
  if request > 0 then
    alias k: request - 1 do
      next4.full := true;
      next4.key := k;
      next4.missed_write := false;
      next4.fresh := true;
      if p4.full & p4.key = k & p4.fresh then
        next4.hit := p4.hit;
        if p4.hit then
          next4.engine := p4.engine;
          next4.reply := p4.reply;
        end;
      else
        busy[home[k]] := true;
        next4.hit := false;
        for v: way_t do
          if !next4.hit & table[home[k]][v].valid & table[home[k]][v].key = k then
            next4.hit := true;
            next4.engine := table[home[k]][v].engine;
            next4.reply := table[home[k]][v].reply;
          end;
        end;
      end;
    end;
  end;

  -- maintenance in idle cycles of each bank
  for b: bank_t do
    alias q: sequencer[b] do
      if !busy[b] & q.state = CHOSEN then
        maint_write(b, written);
        wrote[b] := true;
      elsif q.state = READ then
        q.state := CHOSEN;
      elsif !busy[b] & q.state = IDLE then
        slot := insert_entry(b);
        if slot < WINDOW then
          q.entry := slot;
          for h: half_t do
            q.keys[h] := window[slot].state[h] = PENDING & home[entry_key(slot, h)] = b;
          end;
          maint_read(b);
        end;
      end;
    end;
  end;

  -- reads held in P4 and P5 next cycle see none of this cycle's writes
  if next4.full then
    if wrote[home[next4.key]] then next4.fresh := false; end;
    if written[next4.key] then next4.missed_write := true; end;
  end;
  if next5.full then
    if wrote[home[next5.key]] then next5.fresh := false; end;
    if written[next5.key] then next5.missed_write := true; end;
  end;

  -- window: the P6 insert takes the lowest entry free in this cycle
  slot := WINDOW;
  if p6.outcome = MISS then
    for n: entry_t do
      if slot = WINDOW & !window[n].used then slot := n; end;
    end;
    if slot = WINDOW then spoil(session_of(p6.key)); end;
  end;

  for n: entry_t do
    if window[n].used then
      for h: half_t do
        switch window[n].state[h]
        case PENDING:
          if written[entry_key(n, h)] then window[n].state[h] := AFTER1; end;
        case AFTER1:
          window[n].state[h] := AFTER2;
        case AFTER2:
          window[n].state[h] := DONE;
        end;
      end;
      if window[n].state[0] = DONE & window[n].state[1] = DONE then
        window[n].used := false;
        undefine window[n].key1;
        undefine window[n].engine;
        undefine window[n].state;
        undefine older;
      end;
    end;
  end;

  if slot < WINDOW then
    if window[1 - slot].used then older := 1 - slot; end;
    window[slot].used := true;
    window[slot].key1 := p6.key;
    window[slot].engine := e;
    window[slot].state[0] := PENDING;
    window[slot].state[1] := PENDING;
  end;

  p4 := next4;
  p5 := next5;
  p6 := next6;

  -- a spoiled session that has left every table and stage starts afresh
  for s: session_t do
    if spoiled[s] & !present(s) then
      pinned[s] := false;
      spoiled[s] := false;
      undefine pin_engine[s];
      undefine pin_key1[s];
    end;
  end;
endrule;
end;

-- checks

invariant "session engine and reply agree in every copy"
  forall s: session_t do
    (pinned[s] & !spoiled[s]) ->
    ((forall b: bank_t do forall w: way_t do
        (table[b][w].valid & session_of(table[b][w].key) = s) ->
        (table[b][w].engine = pin_engine[s]
         & table[b][w].reply = (table[b][w].key != pin_key1[s]))
      end end)
     & (forall e: entry_t do
          (window[e].used & session_of(window[e].key1) = s) ->
          (window[e].engine = pin_engine[s] & window[e].key1 = pin_key1[s])
        end))
  end;

invariant "no key of a live session is lost"
  forall k: key_t do
    (pinned[session_of(k)] & !spoiled[session_of(k)]) ->
    ((p6.outcome = MISS & (p6.key = k | partner(p6.key) = k)) | matchable(k)
     | exists w: way_t do table[home[k]][w].valid & table[home[k]][w].key = k end)
  end;

invariant "a key is held by one way of its set"
  forall b: bank_t do forall w: way_t do forall v: way_t do
    (w < v & table[b][w].valid & table[b][v].valid) -> table[b][w].key != table[b][v].key
  end end end;

liveness "window drains"
  forall e: entry_t do !window[e].used end;
