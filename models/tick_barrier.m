-- Synchronous model of the tick barrier and the end-of-tick markers. Each rule
-- is one clock cycle: it takes at most one action of a core or of a pipeline
-- stage whose delay is free, then moves every register at the edge. The
-- barrier path from core_done to core_tick is exact to the cycle.
-- Cut down to finish in five minutes: two quadrants of two cores (four
-- quadrants of two cores did not finish; four of one core pass), one spike
-- offered per tick in the whole block, one entry per spike, two-deep ingress
-- FIFOs, two credits on each link, a two-item lookup, two pool words per
-- quadrant, delays of 1 and 2 over four slots, and no egress FIFO behind the
-- output register. Credits return in the cycle their item is taken. The
-- lookup is a plain in-order channel, so the row sequencer's merging of
-- markers is not modelled. A slot is a count of entries, without the linked
-- lists and the two banks.
-- Ticks are stored relative to the quadrants' own tick, so traces show the
-- current tick as 0 and the one before it as 3.

const
  QUADS: 2;
  CORES: 2;
  SLOTS: 4;
  MAX_DELAY: 2;
  INGRESS_DEPTH: 2;
  UP_CREDITS: 2;
  DOWN_CREDITS: 2;
  LOOKUP_DEPTH: 2;
  POOL_WORDS: 2;
  SPIKES_PER_TICK: 1;
  TICK_LIMIT: 6;

type
  quad_t: scalarset(QUADS);
  core_t: 0..CORES-1;
  tick_t: 0..SLOTS-1;
  delay_t: 1..MAX_DELAY;

  -- ticks are kept modulo 4; the hardware sees only bit 0, the parity
  up_item_t: record
    marker: boolean;
    spike: boolean;
    tick: tick_t;
  end;

  down_item_t: record
    marker: boolean;
    entry: boolean;
    tick: tick_t;
    delay: delay_t;
  end;

  spike_queue_t: record
    count: 0..INGRESS_DEPTH;
    tick: array [0..INGRESS_DEPTH-1] of tick_t;
  end;

  up_queue_t: record
    count: 0..UP_CREDITS;
    item: array [0..UP_CREDITS-1] of up_item_t;
  end;

  lookup_queue_t: record
    count: 0..LOOKUP_DEPTH;
    item: array [0..LOOKUP_DEPTH-1] of up_item_t;
  end;

  down_queue_t: record
    count: 0..DOWN_CREDITS;
    item: array [0..DOWN_CREDITS-1] of down_item_t;
  end;

  core_state_t: record
    valid: boolean;
    done: boolean;
    tick: tick_t;
  end;

  quad_state_t: record
    core: array [core_t] of core_state_t;

    -- quadrant_barrier
    done_seen: array [core_t] of boolean;
    ready: boolean;
    phase: 0..1;
    advance_pin: boolean;
    core_tick: boolean;
    tick: tick_t;

    -- spike_ingress
    spike_ready: array [core_t] of boolean;
    pin_valid: array [core_t] of boolean;
    pin_tick: array [core_t] of tick_t;
    fifo: array [core_t] of spike_queue_t;
    marker_owed: boolean;
    last_core: core_t;
    credits: 0..UP_CREDITS;
    up_valid: boolean;
    up: up_item_t;

    -- slot_store and event_egress
    down: down_queue_t;
    marker_seen: boolean;
    walked: boolean;
    slot: array [tick_t] of 0..POOL_WORDS;
    egress_valid: boolean;
  end;

  top_state_t: record
    -- tick_barrier
    in_ready: array [quad_t] of boolean;
    in_phase: array [quad_t] of 0..1;
    phase: 0..1;
    tick_advance: boolean;
    tick: tick_t;

    -- ingress_arbiter
    arbiter: array [quad_t] of up_queue_t;

    -- lookup and entry_distributor
    lookup: lookup_queue_t;
    marker_count: 0..QUADS-1;
    marker_tick: tick_t;
    marker_pending: array [quad_t] of boolean;
    down_credits: array [quad_t] of 0..DOWN_CREDITS;
  end;

var
  quad: array [quad_t] of quad_state_t;
  top: top_state_t;
  spikes_left: 0..SPIKES_PER_TICK;
  since_met: 0..TICK_LIMIT-1;

  -- inputs of the cycle, cleared by the clock
  offer_in: array [quad_t] of array [core_t] of boolean;
  done_in: array [quad_t] of array [core_t] of boolean;
  accept_in: array [quad_t] of boolean;
  arbiter_in: array [quad_t] of boolean;
  store_in: array [quad_t] of boolean;
  exit_in: boolean;
  exit_entry: array [quad_t] of boolean;
  exit_delay: delay_t;

function previous(t: tick_t): tick_t;
begin
  return (t + SLOTS - 1) % SLOTS;
end;

function is_old(t: tick_t; now: tick_t): boolean;
begin
  return t % 2 != now % 2;
end;

function drained(s: quad_state_t): boolean;
begin
  return s.marker_seen & s.slot[s.tick] = 0 & !s.egress_valid;
end;

function pool_used(s: quad_state_t): 0..SLOTS*POOL_WORDS;
var used: 0..SLOTS*POOL_WORDS;
begin
  used := 0;
  for t: tick_t do
    used := used + s.slot[t];
  end;
  return used;
end;

-- queues keep their unused places undefined
procedure spike_push(var queue: spike_queue_t; t: tick_t);
begin
  assert queue.count < INGRESS_DEPTH "ingress fifo overflow";
  queue.tick[queue.count] := t;
  queue.count := queue.count + 1;
end;

procedure spike_pop(var queue: spike_queue_t);
begin
  for i: 0..INGRESS_DEPTH-1 do
    if i + 1 < queue.count then
      queue.tick[i] := queue.tick[i+1];
    else
      undefine queue.tick[i];
    end;
  end;
  queue.count := queue.count - 1;
end;

procedure up_push(var queue: up_queue_t; item: up_item_t);
begin
  assert queue.count < UP_CREDITS "uplink fifo overflow";
  queue.item[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure up_pop(var queue: up_queue_t);
begin
  for i: 0..UP_CREDITS-1 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i+1];
    else
      undefine queue.item[i];
    end;
  end;
  queue.count := queue.count - 1;
end;

procedure lookup_push(var queue: lookup_queue_t; item: up_item_t);
begin
  assert queue.count < LOOKUP_DEPTH "lookup overflow";
  queue.item[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure lookup_pop(var queue: lookup_queue_t);
begin
  for i: 0..LOOKUP_DEPTH-1 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i+1];
    else
      undefine queue.item[i];
    end;
  end;
  queue.count := queue.count - 1;
end;

procedure down_push(var queue: down_queue_t; item: down_item_t);
begin
  assert queue.count < DOWN_CREDITS "downlink fifo overflow";
  queue.item[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure down_pop(var queue: down_queue_t);
begin
  for i: 0..DOWN_CREDITS-1 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i+1];
    else
      undefine queue.item[i];
    end;
  end;
  queue.count := queue.count - 1;
end;

procedure clear_inputs();
begin
  for q: quad_t do
    for c: core_t do
      offer_in[q][c] := false;
      done_in[q][c] := false;
    end;
    accept_in[q] := false;
    arbiter_in[q] := false;
    store_in[q] := false;
    exit_entry[q] := false;
  end;
  exit_in := false;
  undefine exit_delay;
end;

procedure shift(var t: tick_t; r: tick_t);
begin
  if !isundefined(t) then
    t := (t + SLOTS - r) % SLOTS;
  end;
end;

procedure flip(var p: 0..1; r: tick_t);
begin
  if r % 2 = 1 then
    p := 1 - p;
  end;
end;

-- store every tick relative to the quadrants' own tick, which is the same in
-- all of them; only equality of parities matters, so phases flip with odd shifts
procedure normalize();
var
  r: tick_t;
  slot: array [tick_t] of 0..POOL_WORDS;
begin
  for q: quad_t do
    r := quad[q].tick;
  end;
  for q: quad_t do
    assert quad[q].tick = r "quadrants on different ticks";
    alias s: quad[q] do
      for c: core_t do
        shift(s.core[c].tick, r);
        shift(s.pin_tick[c], r);
        for i: 0..INGRESS_DEPTH-1 do
          shift(s.fifo[c].tick[i], r);
        end;
      end;
      s.tick := 0;
      flip(s.phase, r);
      shift(s.up.tick, r);
      for i: 0..DOWN_CREDITS-1 do
        shift(s.down.item[i].tick, r);
      end;
      for t: tick_t do
        slot[t] := s.slot[(t + r) % SLOTS];
      end;
      s.slot := slot;
    end;
    flip(top.in_phase[q], r);
    for i: 0..UP_CREDITS-1 do
      shift(top.arbiter[q].item[i].tick, r);
    end;
  end;
  flip(top.phase, r);
  shift(top.tick, r);
  for i: 0..LOOKUP_DEPTH-1 do
    shift(top.lookup.item[i].tick, r);
  end;
  shift(top.marker_tick, r);
end;

-- one rising edge of clk
procedure clock();
var
  nq: array [quad_t] of quad_state_t;
  nt: top_state_t;
  advance: boolean;
  advance_now: boolean;
  valid: boolean;
  transfer: array [core_t] of boolean;
  old_left: boolean;
  pick: core_t;
  sent: boolean;
  load: boolean;
  x: up_item_t;
  y: down_item_t;
  base: tick_t;
  target: tick_t;
  met: boolean;
  ticked: boolean;
begin
  nq := quad;
  nt := top;

  -- tick_barrier
  advance := forall q: quad_t do top.in_ready[q] & top.in_phase[q] = top.phase end;
  for q: quad_t do
    nt.in_ready[q] := quad[q].ready;
    nt.in_phase[q] := quad[q].phase;
  end;
  nt.tick_advance := advance;
  if advance then
    for q: quad_t do
      assert drained(quad[q]) "tick advanced before a slot drained";
      for c: core_t do
        assert quad[q].core[c].done & quad[q].core[c].tick = top.tick
          "tick advanced before every core was done";
      end;
    end;
    nt.phase := 1 - top.phase;
    nt.tick := (top.tick + 1) % SLOTS;
    spikes_left := SPIKES_PER_TICK;
  end;

  -- ingress_arbiter
  for q: quad_t do
    if arbiter_in[q] then
      lookup_push(nt.lookup, top.arbiter[q].item[0]);
      up_pop(nt.arbiter[q]);
    end;
    if quad[q].up_valid then
      up_push(nt.arbiter[q], quad[q].up);
    end;
  end;

  -- entry_distributor
  if exit_in then
    x := top.lookup.item[0];
    lookup_pop(nt.lookup);
    if x.marker then
      if top.marker_count = 0 then
        for q: quad_t do
          assert !top.marker_pending[q] "markers of two ticks at the distributor";
        end;
        nt.marker_tick := x.tick;
      else
        assert x.tick = top.marker_tick "markers of two ticks counted together";
      end;
      if top.marker_count = QUADS-1 then
        nt.marker_count := 0;
        for q: quad_t do
          nt.marker_pending[q] := true;
        end;
      else
        nt.marker_count := top.marker_count + 1;
      end;
    end;
  end;
  for q: quad_t do
    nt.down_credits[q] := top.down_credits[q] + (store_in[q] ? 1 : 0);
    if exit_entry[q] then
      clear y;
      y.marker := nt.marker_pending[q];
      y.entry := true;
      y.tick := x.tick;
      y.delay := exit_delay;
      down_push(nq[q].down, y);
      nt.marker_pending[q] := false;
      nt.down_credits[q] := nt.down_credits[q] - 1;
    elsif nt.marker_pending[q] & top.down_credits[q] > 0 then
      clear y;
      y.marker := true;
      y.entry := false;
      y.tick := nt.marker_tick;
      undefine y.delay;
      down_push(nq[q].down, y);
      nt.marker_pending[q] := false;
      nt.down_credits[q] := nt.down_credits[q] - 1;
    end;
  end;

  for q: quad_t do
    alias s: quad[q]; n: nq[q] do
      advance_now := s.advance_pin;

      -- cores
      for c: core_t do
        valid := s.core[c].valid | offer_in[q][c];
        transfer[c] := valid & s.spike_ready[c];
        n.core[c].valid := valid & !transfer[c];
        if done_in[q][c] then
          n.core[c].done := true;
        end;
        if s.core_tick then
          assert (s.core[c].tick + 1) % SLOTS = s.tick "core_tick given twice for one advance";
          n.core[c].tick := s.tick;
          n.core[c].done := false;
        end;
      end;

      -- quadrant_barrier
      n.ready := (forall c: core_t do s.done_seen[c] end) & drained(s) & !advance_now;
      n.phase := s.tick % 2;
      for c: core_t do
        if advance_now then
          n.done_seen[c] := false;
        elsif done_in[q][c] & !s.core_tick then
          n.done_seen[c] := true;
        end;
      end;
      n.advance_pin := top.tick_advance;
      n.core_tick := advance_now;
      if advance_now then
        n.tick := (s.tick + 1) % SLOTS;
      end;

      -- spike_ingress merge, only old spikes while a marker is owed
      old_left := exists c: core_t do
        (s.fifo[c].count > 0 & is_old(s.fifo[c].tick[0], s.tick)) |
        (s.pin_valid[c] & is_old(s.pin_tick[c], s.tick))
      end;
      sent := false;
      clear x;
      if s.credits > 0 then
        for i: 1..CORES do
          pick := (s.last_core + i) % CORES;
          if !sent & s.fifo[pick].count > 0 then
            if !s.marker_owed | !old_left | is_old(s.fifo[pick].tick[0], s.tick) then
              x.marker := s.marker_owed & !old_left;
              x.spike := true;
              x.tick := s.fifo[pick].tick[0];
              spike_pop(n.fifo[pick]);
              n.last_core := pick;
              sent := true;
            end;
          end;
        end;
        if !sent & s.marker_owed & !old_left then
          x.marker := true;
          x.spike := false;
          x.tick := s.tick;
          sent := true;
        end;
        if x.marker then
          n.marker_owed := false;
        end;
      end;
      n.up_valid := sent;
      if sent then
        n.up := x;
        n.credits := s.credits - 1;
      else
        undefine n.up;
      end;
      if arbiter_in[q] then
        n.credits := n.credits + 1;
      end;
      if advance_now then
        assert !s.marker_owed "tick advanced before the marker of the last tick was sent";
        n.marker_owed := true;
      end;

      -- spike_ingress pin registers and fifos
      for c: core_t do
        if s.pin_valid[c] then
          spike_push(n.fifo[c], s.pin_tick[c]);
        end;
        n.pin_valid[c] := transfer[c];
        if transfer[c] then
          n.pin_tick[c] := s.tick;
        else
          undefine n.pin_tick[c];
        end;
        n.spike_ready[c] := n.fifo[c].count + (transfer[c] ? 1 : 0) < INGRESS_DEPTH;
      end;

      -- slot_store walk into the egress output register
      load := !s.egress_valid | accept_in[q];
      if load then
        n.egress_valid := false;
        if s.marker_seen & s.slot[s.tick] > 0 then
          n.slot[s.tick] := s.slot[s.tick] - 1;
          n.egress_valid := true;
          n.walked := true;
        end;
      end;
      if advance_now then
        n.marker_seen := false;
        n.walked := false;
      end;

      -- slot_store entry write
      if store_in[q] then
        y := s.down.item[0];
        down_pop(n.down);
        if y.marker then
          assert !s.marker_seen "second marker in one tick";
          assert y.tick = s.tick "marker of the wrong tick";
          n.marker_seen := true;
        end;
        if y.entry then
          assert y.tick = s.tick | y.tick = previous(s.tick) "more than two ticks in flight";
          if y.tick % 2 = s.tick % 2 then
            base := s.tick;
          else
            base := previous(s.tick);
          end;
          target := (base + y.delay) % SLOTS;
          assert target != s.tick | !(s.walked | s.marker_seen | y.marker)
            "entry arrived after the walk of its slot started";
          if pool_used(s) < POOL_WORDS then
            n.slot[target] := n.slot[target] + 1;
          end;
        end;
      end;
    end;
  end;

  -- core_tick at most six cycles after the last condition
  ticked := exists q: quad_t do nq[q].core_tick end;
  met := forall q: quad_t do
    drained(nq[q]) & forall c: core_t do nq[q].core[c].done & nq[q].core[c].tick = nq[q].tick end
  end;
  if ticked then
    since_met := 0;
  elsif since_met > 0 then
    assert since_met + 1 < TICK_LIMIT "core_tick later than six cycles after the last condition";
    since_met := since_met + 1;
  elsif met then
    since_met := 1;
  end;

  quad := nq;
  top := nt;
  normalize();
  clear_inputs();
end;

startstate
begin
  for q: quad_t do
    clear quad[q];
    for c: core_t do
      quad[q].core[c].valid := false;
      quad[q].core[c].done := false;
      quad[q].core[c].tick := 0;
      quad[q].done_seen[c] := false;
      quad[q].spike_ready[c] := false;
      quad[q].pin_valid[c] := false;
      undefine quad[q].pin_tick[c];
      quad[q].fifo[c].count := 0;
      undefine quad[q].fifo[c].tick;
    end;
    quad[q].ready := false;
    quad[q].phase := 0;
    quad[q].advance_pin := false;
    quad[q].core_tick := false;
    quad[q].tick := 0;
    quad[q].marker_owed := false;
    quad[q].last_core := CORES-1;
    quad[q].credits := UP_CREDITS;
    quad[q].up_valid := false;
    undefine quad[q].up;
    quad[q].down.count := 0;
    undefine quad[q].down.item;
    -- the walk of tick 0 needs no marker
    quad[q].marker_seen := true;
    quad[q].walked := false;
    quad[q].egress_valid := false;

    top.in_ready[q] := false;
    top.in_phase[q] := 0;
    top.arbiter[q].count := 0;
    undefine top.arbiter[q].item;
    top.marker_pending[q] := false;
    top.down_credits[q] := DOWN_CREDITS;
  end;
  top.phase := 0;
  top.tick_advance := false;
  top.tick := 0;
  top.lookup.count := 0;
  undefine top.lookup.item;
  top.marker_count := 0;
  undefine top.marker_tick;
  spikes_left := SPIKES_PER_TICK;
  since_met := 0;
  clear_inputs();
end;

rule "idle cycle"
  true
==>
begin
  clock();
end;

ruleset q: quad_t; c: core_t do
  rule "core offers a spike"
    !quad[q].core[c].valid & spikes_left > 0
  ==>
  begin
    spikes_left := spikes_left - 1;
    offer_in[q][c] := true;
    clock();
  end;

  -- a repeated done in the two cycles around the advance still belongs to the old tick
  rule "core pulses done"
    (!quad[q].core[c].done & (!quad[q].core[c].valid | quad[q].spike_ready[c])) |
    (quad[q].core[c].done & (quad[q].advance_pin | quad[q].core_tick))
  ==>
  begin
    done_in[q][c] := true;
    clock();
  end;
end;

ruleset q: quad_t do
  rule "core takes an event"
    quad[q].egress_valid
  ==>
  begin
    accept_in[q] := true;
    clock();
  end;

  rule "arbiter takes an uplink item"
    top.arbiter[q].count > 0 & top.lookup.count < LOOKUP_DEPTH
  ==>
  begin
    arbiter_in[q] := true;
    clock();
  end;

  rule "store takes a downlink item"
    quad[q].down.count > 0
  ==>
  begin
    store_in[q] := true;
    clock();
  end;
end;

rule "lookup item leaves without an entry"
  top.lookup.count > 0
==>
begin
  exit_in := true;
  clock();
end;

ruleset q: quad_t; d: delay_t do
  rule "lookup item leaves with an entry"
    top.lookup.count > 0 & top.lookup.item[0].spike & top.down_credits[q] > 0
  ==>
  begin
    exit_in := true;
    exit_entry[q] := true;
    exit_delay := d;
    clock();
  end;
end;

liveness "the tick can always advance"
  top.tick_advance;
