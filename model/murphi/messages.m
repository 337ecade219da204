-- Adamite-FLD lookup, insert and maintenance messages

-- Key k is the original key of session k / 2 seen in direction k % 2, and its
-- partner (the other direction of the same session) is k xor 1. With NAT the
-- two keys of a session differ, and each is always seen with one orientation,
-- so the direction bits follow from the key.

const
  SESSIONS: 2;
  KEYS: 4;
  WAYS: 2;
  WINDOW: 2;
  ENGINES: 2;
  AGE_MAX: 1;
  AGING_STEPS: 1;
  CONFIG_WRITES: 1;

type
  session_t: 0..SESSIONS-1;
  key_t: 0..KEYS-1;
  bank_t: 0..1;
  way_t: 0..WAYS-1;
  entry_t: 0..WINDOW-1;
  engine_t: scalarset(ENGINES);
  age_t: 0..AGE_MAX;
  half_t: 0..1;

  word_t: record
    valid: boolean;
    bad: boolean;
    key: key_t;
    engine: engine_t;
    age: age_t;
  end;

  lookup_t: record
    full: boolean;
    key: key_t;
    hit: boolean;
    engine: engine_t;
    aged: boolean;
    stale: boolean;
  end;

  insert_t: record
    full: boolean;
    key1: key_t;
    engine: engine_t;
  end;

  keystate_t: enum { PENDING, WRITTEN, DONE };

  entry_rec_t: record
    used: boolean;
    key1: key_t;
    engine: engine_t;
    state: array[half_t] of keystate_t;
  end;

  seqstate_t: enum { IDLE, CHOSEN, REREAD };
  op_t: enum { INSERT, REFRESH, AGING };

  sequencer_t: record
    state: seqstate_t;
    op: op_t;
    entry: entry_t;
    keys: array[half_t] of boolean;
    key: key_t;
    way: array[half_t] of way_t;
    pointer: way_t;
  end;

  queue_t: record
    full: boolean;
    key: key_t;
  end;

var
  home: array[key_t] of bank_t;
  table: array[bank_t] of array[way_t] of word_t;

  lookup: lookup_t;
  p6: insert_t;

  window: array[entry_t] of entry_rec_t;
  older: entry_t;

  sequencer: array[bank_t] of sequencer_t;
  cancel: array[bank_t] of boolean;
  window_free: array[bank_t] of boolean;
  refresh: array[bank_t] of queue_t;

  -- checker state
  pinned: array[session_t] of boolean;
  spoiled: array[session_t] of boolean;
  pin_engine: array[session_t] of engine_t;
  changed: array[bank_t] of boolean;
  aging_left: 0..AGING_STEPS;
  config_left: 0..CONFIG_WRITES;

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

function good(w: word_t): boolean;
begin
  return !w.bad & w.valid;
end;

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  w.bad := false;
  undefine w.key;
  undefine w.engine;
  undefine w.age;
end;

-- session checker

procedure spoil(s: session_t);
begin
  if pinned[s] then spoiled[s] := true; end;
end;

procedure check_result(k: key_t; engine: engine_t; miss: boolean);
var s: session_t;
begin
  s := session_of(k);
  if !pinned[s] then
    assert miss "a session with nothing stored resolved without a miss";
    pinned[s] := true;
    pin_engine[s] := engine;
  elsif !spoiled[s] then
    assert engine = pin_engine[s] "session resolved to a second engine";
  end;
end;

-- a spoiled session that has left every table and stage starts afresh
procedure settle();
begin
  for s: session_t do
    if spoiled[s]
       & !(p6.full & session_of(p6.key1) = s)
       & !(lookup.full & session_of(lookup.key) = s)
       & !(exists e: entry_t do window[e].used & session_of(window[e].key1) = s end)
       & !(exists b: bank_t do exists w: way_t do
             good(table[b][w]) & session_of(table[b][w].key) = s
           end end) then
      pinned[s] := false;
      spoiled[s] := false;
      undefine pin_engine[s];
    end;
  end;
end;

procedure mark_stale(b: bank_t);
begin
  if lookup.full & home[lookup.key] = b then lookup.stale := true; end;
end;

-- refresh queues

procedure push_refresh(k: key_t);
begin
  alias q: refresh[home[k]] do
    if !q.full then
      q.full := true;
      q.key := k;
    end;
  end;
end;

-- window compare

function window_hit(k: key_t): boolean;
begin
  return exists e: entry_t do
    window[e].used & exists h: half_t do
      entry_key(e, h) = k & window[e].state[h] != DONE
    end
  end;
end;

function p6_hit(k: key_t): boolean;
begin
  return p6.full & (p6.key1 = k | partner(p6.key1) = k);
end;

function lookup_found(): boolean;
begin
  return p6_hit(lookup.key) | window_hit(lookup.key) | lookup.hit;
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

-- way choice: same key, else free, else oldest; ties from the pointer on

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
        if good(table[b][w]) & table[b][w].key = k then
          rank := 3;
        elsif !good(table[b][w]) then
          rank := 2;
        else
          rank := 1;
        end;
        if rank > best_rank
           | (rank = 1 & best_rank = 1 & table[b][w].age > table[b][best].age) then
          best := w;
          best_rank := rank;
        end;
      end;
    end;
  end;
  assert best_rank > 0 "no way to choose";
  return best;
end;

-- maintenance read: the bank returns the set and the way choice is
-- registered from it

procedure maint_read(b: bank_t);
begin
  alias q: sequencer[b] do
    changed[b] := false;
    undefine q.way;
    if q.op = INSERT then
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
    end;
    q.state := CHOSEN;
  end;
end;

-- maintenance write

procedure maint_write(b: bank_t);
var next: array[way_t] of word_t;
var chosen: array[way_t] of boolean;
begin
  alias q: sequencer[b] do
    if q.state != CHOSEN then error "maintenance write not expected"; end;
    assert !changed[b] "set written by another owner between read and write";

    next := table[b];
    for w: way_t do
      chosen[w] := false;
      if next[w].bad then clear_word(next[w]); end;
    end;

    switch q.op
    case INSERT:
      for h: half_t do
        if q.keys[h] then
          assert !chosen[q.way[h]] "two keys of one insert chose the same way";
          chosen[q.way[h]] := true;
          next[q.way[h]].valid := true;
          next[q.way[h]].bad := false;
          next[q.way[h]].key := entry_key(q.entry, h);
          next[q.way[h]].engine := window[q.entry].engine;
          next[q.way[h]].age := 0;
          assert window[q.entry].state[h] = PENDING "window key written twice";
          window[q.entry].state[h] := WRITTEN;
          q.pointer := (q.way[h] + 1) % WAYS;
        end;
      end;
    case REFRESH:
      for w: way_t do
        if good(next[w]) & next[w].key = q.key then next[w].age := 0; end;
      end;
    case AGING:
      for w: way_t do
        if good(next[w]) then
          if next[w].age = AGE_MAX then
            clear_word(next[w]);
          else
            next[w].age := next[w].age + 1;
          end;
        end;
      end;
    end;

    for w: way_t do
      if table[b][w].bad & next[w].valid then
        assert chosen[w] "bad-parity way written back valid";
      end;
      if good(table[b][w]) then
        if !good(next[w]) | next[w].key != table[b][w].key then
          spoil(session_of(table[b][w].key));
        end;
      end;
    end;

    table[b] := next;
    mark_stale(b);
  end;
end;

-- A window free is taken as soon as no lookup still holds a read of the
-- set from before the write. The pipeline gives this by timing (a key stays
-- matchable up to w+2), which the pipeline model checks.
procedure window_free_take(b: bank_t);
begin
  if window_free[b] & !(lookup.full & lookup.stale & home[lookup.key] = b) then
    for n: entry_t do
      alias entry: window[n] do
        if entry.used then
          for h: half_t do
            if home[entry_key(n, h)] = b & entry.state[h] = WRITTEN then
              entry.state[h] := DONE;
            end;
          end;
          if entry.state[0] = DONE & entry.state[1] = DONE then
            entry.used := false;
            undefine entry.key1;
            undefine entry.engine;
            undefine entry.state;
            undefine older;
          end;
        end;
      end;
    end;
    window_free[b] := false;
  end;
end;

procedure clear_op(var q: sequencer_t);
begin
  undefine q.op;
  undefine q.entry;
  undefine q.keys;
  undefine q.key;
  undefine q.way;
end;

-- start state: three placements of the keys on the banks (all four keys in
-- one set, each session in a set of its own, each session across both
-- banks); the three-and-one placement is left to the pipeline model

ruleset placement: 0..2 do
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
    cancel[b] := false;
    window_free[b] := false;
    changed[b] := false;
    refresh[b].full := false;
    undefine refresh[b].key;
  end;
  lookup.full := false;
  undefine lookup.key;
  undefine lookup.hit;
  undefine lookup.engine;
  undefine lookup.aged;
  undefine lookup.stale;
  p6.full := false;
  undefine p6.key1;
  undefine p6.engine;
  for e: entry_t do
    window[e].used := false;
    undefine window[e].key1;
    undefine window[e].engine;
    undefine window[e].state;
  end;
  undefine older;
  aging_left := AGING_STEPS;
  config_left := CONFIG_WRITES;
  for s: session_t do
    pinned[s] := false;
    spoiled[s] := false;
    undefine pin_engine[s];
  end;
endstartstate;
end;

-- lookup pipeline

ruleset k: key_t do
rule "lookup read"
  !lookup.full
==>
var found: boolean;
begin
  lookup.full := true;
  lookup.key := k;
  lookup.stale := false;
  found := false;
  for w: way_t do
    if !found & good(table[home[k]][w]) & table[home[k]][w].key = k then
      found := true;
      lookup.engine := table[home[k]][w].engine;
      lookup.aged := table[home[k]][w].age != 0;
    end;
  end;
  lookup.hit := found;
  settle();
endrule;
end;

procedure retire_lookup();
begin
  lookup.full := false;
  for b: bank_t do window_free_take(b); end;
  lookup.full := false;
  undefine lookup.key;
  undefine lookup.hit;
  undefine lookup.engine;
  undefine lookup.aged;
  undefine lookup.stale;
end;

rule "lookup resolve"
  lookup.full & lookup_found()
==>
var k: key_t;
var engine: engine_t;
var found: boolean;
begin
  k := lookup.key;
  found := false;

  -- the insert in P6 wins over window entries, then the lowest entry
  if p6_hit(k) then
    engine := p6.engine;
    found := true;
  end;
  for n: entry_t do
    if !found & window[n].used then
      for h: half_t do
        if !found & entry_key(n, h) = k & window[n].state[h] != DONE then
          engine := window[n].engine;
          found := true;
        end;
      end;
    end;
  end;

  if !found then
    engine := lookup.engine;
  end;

  -- a table hit on an aged way queues both keys, also under a window hit
  if lookup.hit & lookup.aged then
    push_refresh(k);
    push_refresh(partner(k));
  end;

  check_result(k, engine, false);
  retire_lookup();
  settle();
endrule;

ruleset e: engine_t do
rule "lookup resolve miss"
  lookup.full & !lookup_found() & !p6.full
==>
begin
  p6.full := true;
  p6.key1 := lookup.key;
  p6.engine := e;
  check_result(lookup.key, e, true);
  retire_lookup();
  settle();
endrule;
end;

-- pending-key window

rule "insert request"
  p6.full
==>
var placed: boolean;
begin
  placed := false;
  for n: entry_t do
    if !placed & !window[n].used then
      placed := true;
      if window[1 - n].used then older := 1 - n; end;
      window[n].used := true;
      window[n].key1 := p6.key1;
      window[n].engine := p6.engine;
      window[n].state[0] := PENDING;
      window[n].state[1] := PENDING;
    end;
  end;
  if !placed then spoil(session_of(p6.key1)); end;
  p6.full := false;
  undefine p6.key1;
  undefine p6.engine;
  settle();
endrule;

-- maintenance sequencers

ruleset b: bank_t do
rule "maintenance read"
  sequencer[b].state = IDLE & (insert_entry(b) < WINDOW | refresh[b].full)
==>
var n: 0..WINDOW;
begin
  alias q: sequencer[b] do
    n := insert_entry(b);
    if n < WINDOW then
      q.op := INSERT;
      q.entry := n;
      for h: half_t do
        q.keys[h] := window[n].state[h] = PENDING & home[entry_key(n, h)] = b;
      end;
    else
      q.op := REFRESH;
      q.key := refresh[b].key;
      refresh[b].full := false;
      undefine refresh[b].key;
    end;
    maint_read(b);
  end;
  settle();
endrule;

rule "maintenance read again"
  sequencer[b].state = REREAD
==>
begin
  maint_read(b);
  settle();
endrule;

rule "maintenance write"
  sequencer[b].state = CHOSEN & !cancel[b] & !window_free[b]
==>
begin
  maint_write(b);
  if sequencer[b].op = INSERT then
    window_free[b] := true;
    window_free_take(b);
  end;
  clear_op(sequencer[b]);
  sequencer[b].state := IDLE;
  settle();
endrule;

rule "sequencer cancel"
  cancel[b]
==>
begin
  alias q: sequencer[b] do
    if q.state != CHOSEN then error "cancel not expected"; end;
    undefine q.way;
    q.state := REREAD;
  end;
  cancel[b] := false;
  settle();
endrule;

-- An aging step waits behind inserts and refreshes, so the walker's
-- request is taken when the sequencer has nothing else to do.
rule "aging step"
  aging_left > 0
  & sequencer[b].state = IDLE & insert_entry(b) = WINDOW & !refresh[b].full
  & exists w: way_t do table[b][w].valid | table[b][w].bad end
==>
begin
  aging_left := aging_left - 1;
  sequencer[b].op := AGING;
  maint_read(b);
  settle();
endrule;
end;

-- a configuration write planting a bad-parity word

ruleset b: bank_t; w: way_t do
rule "configuration write"
  config_left > 0
==>
begin
  config_left := config_left - 1;
  if good(table[b][w]) then spoil(session_of(table[b][w].key)); end;
  clear_word(table[b][w]);
  table[b][w].bad := true;
  if sequencer[b].state = CHOSEN then changed[b] := true; end;
  mark_stale(b);
  if sequencer[b].state = CHOSEN then cancel[b] := true; end;
  settle();
endrule;
end;

-- checks

invariant "session engine agrees in every copy"
  forall s: session_t do
    (pinned[s] & !spoiled[s]) ->
    ((forall b: bank_t do forall w: way_t do
        (good(table[b][w]) & session_of(table[b][w].key) = s) ->
        table[b][w].engine = pin_engine[s]
      end end)
     & (forall e: entry_t do
          (window[e].used & session_of(window[e].key1) = s) ->
          window[e].engine = pin_engine[s]
        end)
     & ((p6.full & session_of(p6.key1) = s) ->
        p6.engine = pin_engine[s]))
  end;

invariant "no key of a live session is lost"
  forall k: key_t do
    (pinned[session_of(k)] & !spoiled[session_of(k)]) ->
    (p6_hit(k) | window_hit(k)
     | exists w: way_t do good(table[home[k]][w]) & table[home[k]][w].key = k end)
  end;

invariant "a key is held by one way of its set"
  forall b: bank_t do forall w: way_t do forall v: way_t do
    (w < v & good(table[b][w]) & good(table[b][v])) -> table[b][w].key != table[b][v].key
  end end end;

liveness "window drains"
  forall e: entry_t do !window[e].used end;
