-- Delay-slot store of one quadrant, one rule firing per clock cycle, at two
-- banks of three words, two slots and a recycle FIFO of one word per bank.
--
-- Left out:
--  * The pin register, the downlink FIFO and the slot arithmetic. An entry
--    arrives in the entry register with a slot that the tick allows, and an
--    arrival that finds the register full is discarded.
--  * Event and core. A word holds only its slot, and per-slot counts show that
--    every written entry is walked once, in its own slot. The rest of a word
--    is safe as long as no word is written while it is owned, which the word
--    check covers.
--  * The egress, core_room and the rule against two events for one core in
--    successive cycles. A held event may leave or stay in any cycle instead,
--    which covers whatever they do.
--  * The barrier. Tick advance and marker come whenever the protocol allows.
--  * A liveness search, which runs far past five minutes at these sizes.
--    Deadlock is checked by two bounds instead: an entry never waits more
--    than WAIT_BOUND cycles, whatever the cores do, and the walk never goes
--    STALL_BOUND cycles without an event while the cores take every one.
--
-- FALLBACK_ON_BUSY and RETURN_CHAIN switch in two schemes of an earlier plan:
-- an entry that takes the other bank whenever its own is busy, and the return
-- of a walked chain to the free list by one write. Both fail.

const
  WORDS: 3;
  SLOTS: 2;
  RECYCLE_DEPTH: 1;
  WAIT_BOUND: 3;
  STALL_BOUND: 3;
  FALLBACK_ON_BUSY: false;
  RETURN_CHAIN: false;

const
  ARRIVALS: 2 + 2 * SLOTS;

type
  bank_t: 0..1;
  word_t: scalarset(WORDS);
  count_t: 0..2 * WORDS + 2;
  slot_t: 0..SLOTS-1;
  arrival_t: 0..ARRIVALS-1;
  allow_t: 0..3;
  read_t: enum { READ_NONE, READ_WALK, READ_POP };

  data_t: record
    next: word_t;
    slot: slot_t;
  end;

  item_t: record
    marker: boolean;
    entry: boolean;
    slot: slot_t;
  end;

  held_t: record
    valid: boolean;
    slot: slot_t;
    next: word_t;
    last: boolean;
  end;

  bank_state_t: record
    mem: array [word_t] of data_t;
    head: array [slot_t] of word_t;
    tail: array [slot_t] of word_t;
    empty: array [slot_t] of boolean;
    unused: array [word_t] of boolean;
    free_head: word_t;
    free_tail: word_t;
    free_empty: boolean;
    prefetch_valid: boolean;
    prefetch_word: word_t;
    recycle: array [0..RECYCLE_DEPTH-1] of word_t;
    recycle_count: 0..RECYCLE_DEPTH;
    return_valid: boolean;
    return_word: word_t;
    chain_valid: boolean;
    chain_ready: boolean;
    chain_first: word_t;
    chain_last: word_t;
    read1: read_t;
    read2: read_t;
    dout: data_t;
    capture: data_t;
    walk_word: word_t;
    walk_last: boolean;
    start: boolean;
    active: boolean;
    hold: held_t;
    park: held_t;
  end;

  store_t: record
    bank: array [bank_t] of bank_state_t;
    toggle: array [slot_t] of bank_t;
    entry_valid: boolean;
    entry: item_t;
    walk_open: boolean;
    walk_started: boolean;
    current: slot_t;
    prefer: bank_t;
    slot_drained: boolean;
  end;

  ghost_t: record
    marker_pending: boolean;
    stored: array [slot_t] of count_t;
    wait: 0..WAIT_BOUND;
    stall: 0..STALL_BOUND;
    fallback: array [slot_t] of boolean;
    refused: boolean;
  end;

var
  st: store_t;
  gh: ghost_t;

-- arrival codes
-- 0 is none and 1 a marker alone. Then come entries by slot, each without
-- and with a marker.

function arrival_marker(a: arrival_t): boolean;
begin
  return a = 1 | (a >= 2 & (a - 2) % 2 = 1);
end;

function arrival_entry(a: arrival_t): boolean;
begin
  return a >= 2;
end;

function arrival_slot(a: arrival_t): slot_t;
begin
  return ((a - 2) / 2) % SLOTS;
end;

function ahead(s: slot_t): slot_t;
begin
  return (s + SLOTS - st.current) % SLOTS;
end;

-- Entries before the marker belong to the previous tick and reach the slots
-- from current to current+SLOTS-2. Later ones reach current+1 to
-- current+SLOTS-1.
function arrival_legal(a: arrival_t): boolean;
begin
  if a = 0 then
    return true;
  endif;
  if arrival_marker(a) & !gh.marker_pending then
    return false;
  endif;
  if !arrival_entry(a) then
    return true;
  endif;
  if gh.marker_pending & !arrival_marker(a) then
    return ahead(arrival_slot(a)) <= SLOTS - 2;
  else
    return ahead(arrival_slot(a)) >= 1;
  endif;
end;

-- An event can leave only a full hold register. The guard prunes firings that
-- would repeat another one.
function allow_legal(a: allow_t): boolean;
begin
  return (a % 2 = 0 | st.bank[0].hold.valid) & (a / 2 = 0 | st.bank[1].hold.valid);
end;

-- The never-used words stand for the counter of the design. Any of them will
-- do, because they are alike.

function any_unused(b: bank_t): boolean;
begin
  return exists w: word_t do st.bank[b].unused[w] endexists;
end;

function first_unused(b: bank_t): word_t;
var
  result: word_t;
  found: boolean;
begin
  found := false;
  for w: word_t do
    if !found & st.bank[b].unused[w] then
      result := w;
      found := true;
    endif;
  endfor;
  return result;
end;

function bank_ready(b: bank_t): boolean;
begin
  alias o: st.bank[b] do
    return o.recycle_count > 0 | any_unused(b) | o.prefetch_valid;
  endalias;
end;

function bank_has_word(b: bank_t): boolean;
begin
  return bank_ready(b) | !st.bank[b].free_empty;
end;

function no_free_word(): boolean;
begin
  return forall b: bank_t do
    st.bank[b].recycle_count = 0 & !any_unused(b) &
    !st.bank[b].prefetch_valid & st.bank[b].free_empty &
    !st.bank[b].return_valid & !st.bank[b].chain_valid
  endforall;
end;

-- Every word is in exactly one place, which is a slot list, the rest of the
-- walk, the free list, a returned chain, the recycle FIFO, the prefetch or
-- return register, or the never-used range. The stored entries of each slot
-- add up to the writes less the events walked.
function ownership_ok(): boolean;
var
  owners: array [word_t] of count_t;
  seen: array [slot_t] of count_t;
  w: word_t;
  steps: count_t;
  walking: boolean;
  done: boolean;
begin
  for s: slot_t do
    seen[s] := 0;
  endfor;
  for b: bank_t do
    alias o: st.bank[b] do
      for x: word_t do
        owners[x] := 0;
      endfor;

      -- rest of the walk of the current slot
      walking := true;
      if o.start then
        w := o.head[st.current];
      elsif o.read1 = READ_WALK | o.read2 = READ_WALK then
        w := o.walk_word;
      elsif o.park.valid & !o.park.last then
        w := o.park.next;
      else
        walking := false;
      endif;
      if walking then
        steps := 0;
        done := false;
        while !done do
          owners[w] := owners[w] + 1;
          if o.mem[w].slot != st.current then
            return false;
          endif;
          seen[st.current] := seen[st.current] + 1;
          if w = o.tail[st.current] then
            done := true;
          else
            steps := steps + 1;
            if steps > WORDS then
              return false;
            endif;
            w := o.mem[w].next;
          endif;
        endwhile;
      endif;

      -- slot lists
      for s: slot_t do
        if !o.empty[s] then
          w := o.head[s];
          steps := 0;
          done := false;
          while !done do
            owners[w] := owners[w] + 1;
            if o.mem[w].slot != s then
              return false;
            endif;
            seen[s] := seen[s] + 1;
            if w = o.tail[s] then
              done := true;
            else
              steps := steps + 1;
              if steps > WORDS then
                return false;
              endif;
              w := o.mem[w].next;
            endif;
          endwhile;
        endif;
      endfor;

      -- free list; while a pop is in flight its head is only in the read data
      if !o.free_empty then
        if o.read1 = READ_POP then
          w := o.dout.next;
        elsif o.read2 = READ_POP then
          w := o.capture.next;
        else
          w := o.free_head;
        endif;
        steps := 0;
        done := false;
        while !done do
          owners[w] := owners[w] + 1;
          if w = o.free_tail then
            done := true;
          else
            steps := steps + 1;
            if steps > WORDS then
              return false;
            endif;
            w := o.mem[w].next;
          endif;
        endwhile;
      endif;

      -- chain waiting for its single return write
      if o.chain_valid then
        w := o.chain_first;
        steps := 0;
        done := false;
        while !done do
          owners[w] := owners[w] + 1;
          if w = o.chain_last then
            done := true;
          else
            steps := steps + 1;
            if steps > WORDS then
              return false;
            endif;
            w := o.mem[w].next;
          endif;
        endwhile;
      endif;

      for i: 0..RECYCLE_DEPTH-1 do
        if i < o.recycle_count then
          owners[o.recycle[i]] := owners[o.recycle[i]] + 1;
        endif;
      endfor;
      if o.prefetch_valid then
        owners[o.prefetch_word] := owners[o.prefetch_word] + 1;
      endif;
      if o.return_valid then
        owners[o.return_word] := owners[o.return_word] + 1;
      endif;
      for x: word_t do
        if o.unused[x] then
          owners[x] := owners[x] + 1;
        endif;
      endfor;

      for x: word_t do
        if owners[x] != 1 then
          return false;
        endif;
      endfor;

      if o.hold.valid then
        seen[o.hold.slot] := seen[o.hold.slot] + 1;
      endif;
      if o.park.valid then
        seen[o.park.slot] := seen[o.park.slot] + 1;
      endif;
    endalias;
  endfor;

  for s: slot_t do
    if seen[s] != gh.stored[s] then
      return false;
    endif;
  endfor;
  return true;
end;

-- The two lists of a slot differ by one entry at most, unless an entry went to
-- the other bank because its own had no free word.
function balance_ok(): boolean;
var
  w: word_t;
  length: array [bank_t] of count_t;
  done: boolean;
begin
  for s: slot_t do
    if !gh.fallback[s] & !(s = st.current & st.walk_started) then
      for b: bank_t do
        length[b] := 0;
        if !st.bank[b].empty[s] then
          w := st.bank[b].head[s];
          done := false;
          while !done do
            length[b] := length[b] + 1;
            if w = st.bank[b].tail[s] | length[b] > WORDS then
              done := true;
            else
              w := st.bank[b].mem[w].next;
            endif;
          endwhile;
        endif;
      endfor;
      if length[0] > length[1] + 1 | length[1] > length[0] + 1 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

startstate
begin
  undefine st;
  undefine gh;
  for b: bank_t do
    alias o: st.bank[b] do
      for s: slot_t do
        o.empty[s] := true;
      endfor;
      for w: word_t do
        o.unused[w] := true;
      endfor;
      o.free_empty := true;
      o.prefetch_valid := false;
      o.recycle_count := 0;
      o.return_valid := false;
      o.chain_valid := false;
      o.chain_ready := false;
      o.read1 := READ_NONE;
      o.read2 := READ_NONE;
      o.start := false;
      o.active := false;
      o.hold.valid := false;
      o.park.valid := false;
    endalias;
  endfor;
  for s: slot_t do
    st.toggle[s] := 0;
  endfor;
  st.entry_valid := false;
  st.walk_open := true;
  st.walk_started := false;
  st.current := 0;
  st.prefer := 0;
  st.slot_drained := false;
  gh.marker_pending := false;
  for s: slot_t do
    gh.stored[s] := 0;
    gh.fallback[s] := false;
  endfor;
  gh.wait := 0;
  gh.stall := 0;
  gh.refused := false;
end;

ruleset arrival: arrival_t; allow: allow_t; advance: boolean do
rule "cycle"
  arrival_legal(arrival) & allow_legal(allow) & (!advance | st.slot_drained)
==>
var
  n: store_t;
  g: ghost_t;
  cur: slot_t;
  allowed: array [bank_t] of boolean;
  walk_read: array [bank_t] of boolean;
  walk_address: array [bank_t] of word_t;
  freed: array [bank_t] of boolean;
  freed_word: array [bank_t] of word_t;
  list_end: array [bank_t] of boolean;
  write: array [bank_t] of boolean;
  from_recycle: array [bank_t] of boolean;
  pushed: array [bank_t] of boolean;
  pop: array [bank_t] of boolean;
  pop_address: array [bank_t] of word_t;
  ok: array [bank_t] of boolean;
  emit: boolean;
  emit_bank: bank_t;
  retire: boolean;
  target: bank_t;
  target_found: boolean;
  s: slot_t;
  x: bank_t;
  y: bank_t;
  word: word_t;
  count: 0..RECYCLE_DEPTH + 1;
  return_pending: boolean;
  finished: boolean;
  accesses: 0..4;
begin
  n := st;
  g := gh;
  cur := st.current;
  allowed[0] := allow % 2 = 1;
  allowed[1] := allow / 2 = 1;

  -- walk reads
  for b: bank_t do
    walk_read[b] := false;
    freed[b] := false;
    list_end[b] := false;
    undefine walk_address[b];
    undefine freed_word[b];
    alias o: st.bank[b] do
      alias m: n.bank[b] do
        if o.read2 = READ_WALK then
          freed[b] := true;
          freed_word[b] := o.walk_word;
          list_end[b] := o.walk_last;
          if o.walk_last then
            m.active := false;
          endif;
          if !o.hold.valid then
            m.hold.valid := true;
            m.hold.slot := o.capture.slot;
            if !o.walk_last then
              walk_read[b] := true;
              walk_address[b] := o.capture.next;
            endif;
          else
            assert !o.park.valid "park register overrun";
            m.park.valid := true;
            m.park.slot := o.capture.slot;
            m.park.last := o.walk_last;
            if !o.walk_last then
              m.park.next := o.capture.next;
            endif;
          endif;
        elsif o.park.valid & !o.hold.valid then
          m.hold.valid := true;
          m.hold.slot := o.park.slot;
          undefine m.park;
          m.park.valid := false;
          if !o.park.last then
            walk_read[b] := true;
            walk_address[b] := o.park.next;
          endif;
        elsif o.start & (b = 0 | !st.bank[0].start) then
          m.start := false;
          walk_read[b] := true;
          walk_address[b] := o.head[cur];
        endif;
        if walk_read[b] then
          assert o.read1 != READ_WALK "walk reads one bank in two successive cycles";
          m.walk_word := walk_address[b];
          m.walk_last := walk_address[b] = o.tail[cur];
        elsif o.read2 = READ_WALK then
          undefine m.walk_word;
          undefine m.walk_last;
        endif;
      endalias;
    endalias;
  endfor;

  -- events to the egress
  for b: bank_t do
    ok[b] := st.bank[b].hold.valid & allowed[b];
  endfor;
  emit := ok[0] | ok[1];
  if ok[0] & ok[1] then
    emit_bank := st.prefer;
  elsif ok[0] then
    emit_bank := 0;
  else
    emit_bank := 1;
  endif;
  if emit then
    alias h: st.bank[emit_bank].hold do
      assert h.slot = cur "walk emits an entry of another slot";
      assert gh.stored[cur] > 0 "walk emits more entries than were written";
      g.stored[cur] := gh.stored[cur] - 1;
    endalias;
    undefine n.bank[emit_bank].hold;
    n.bank[emit_bank].hold.valid := false;
    n.prefer := 1 - emit_bank;
  endif;

  -- entry register
  retire := false;
  for b: bank_t do
    write[b] := false;
    from_recycle[b] := false;
  endfor;
  if st.entry_valid then
    if !st.entry.entry then
      retire := true;
    else
      s := st.entry.slot;
      assert !(st.walk_open & s = cur) "entry for the slot being walked";
      x := st.toggle[s];
      y := 1 - x;
      target_found := true;
      if FALLBACK_ON_BUSY & bank_ready(x) & !walk_read[x] then
        target := x;
      elsif FALLBACK_ON_BUSY & bank_ready(y) & !walk_read[y] then
        target := y;
      elsif bank_has_word(x) then
        target := x;
      elsif bank_has_word(y) then
        target := y;
      else
        target_found := false;
      endif;
      if !target_found then
        assert no_free_word() "entry dropped while a word is free";
        retire := true;
      elsif bank_ready(target) & !walk_read[target] then
        retire := true;
        write[target] := true;
        if target != x & !bank_has_word(x) then
          g.fallback[s] := true;
        endif;
        alias o: st.bank[target] do
          alias m: n.bank[target] do
            if o.recycle_count > 0 then
              word := o.recycle[0];
              from_recycle[target] := true;
            elsif any_unused(target) then
              word := first_unused(target);
              m.unused[word] := false;
            else
              word := o.prefetch_word;
              m.prefetch_valid := false;
              undefine m.prefetch_word;
            endif;
            m.mem[word].slot := s;
            if o.empty[s] then
              undefine m.mem[word].next;
              m.tail[s] := word;
              m.empty[s] := false;
            else
              m.mem[word].next := o.head[s];
            endif;
            m.head[s] := word;
          endalias;
        endalias;
        n.toggle[s] := 1 - target;
        g.stored[s] := gh.stored[s] + 1;
      endif;
    endif;
  endif;
  if st.entry_valid & !retire then
    assert gh.wait < WAIT_BOUND "entry waits too long";
    g.wait := gh.wait + 1;
  else
    g.wait := 0;
  endif;

  -- return and prefetch
  for b: bank_t do
    pushed[b] := false;
    pop[b] := false;
    undefine pop_address[b];
    alias o: st.bank[b] do
      alias m: n.bank[b] do
        if o.return_valid & !walk_read[b] & !write[b] then
          pushed[b] := true;
          undefine m.mem[o.return_word];
          if o.free_empty then
            m.free_tail := o.return_word;
            m.free_empty := false;
          else
            m.mem[o.return_word].next := o.free_head;
          endif;
          m.free_head := o.return_word;
        elsif o.chain_ready & !walk_read[b] & !write[b] then
          pushed[b] := true;
          if o.free_empty then
            undefine m.mem[o.chain_last].next;
            m.free_tail := o.chain_last;
            m.free_empty := false;
          else
            m.mem[o.chain_last].next := o.free_head;
          endif;
          m.free_head := o.chain_first;
          m.chain_valid := false;
          m.chain_ready := false;
          undefine m.chain_first;
          undefine m.chain_last;
        endif;

        if pushed[b] then
          assert o.read1 != READ_POP & o.read2 != READ_POP "free list pushed while a pop is in flight";
        endif;
        if o.read2 = READ_POP & !o.free_empty then
          m.free_head := o.capture.next;
        endif;

        if !walk_read[b] & !write[b] & !pushed[b] & !o.prefetch_valid &
           !any_unused(b) & o.recycle_count < RECYCLE_DEPTH & !o.chain_valid &
           o.read1 != READ_POP & !o.free_empty then
          pop[b] := true;
          if o.read2 = READ_POP then
            pop_address[b] := o.capture.next;
          else
            pop_address[b] := o.free_head;
          endif;
          m.prefetch_valid := true;
          m.prefetch_word := pop_address[b];
          if pop_address[b] = o.free_tail then
            m.free_empty := true;
            undefine m.free_head;
            undefine m.free_tail;
          endif;
        endif;
      endalias;
    endalias;
  endfor;

  -- recycle FIFO and return register
  for b: bank_t do
    alias o: st.bank[b] do
      alias m: n.bank[b] do
        count := o.recycle_count;
        if from_recycle[b] then
          for i: 0..RECYCLE_DEPTH-1 do
            if i < RECYCLE_DEPTH - 1 then
              m.recycle[i] := o.recycle[i + 1];
            endif;
          endfor;
          undefine m.recycle[RECYCLE_DEPTH - 1];
          count := count - 1;
        endif;
        return_pending := o.return_valid & !pushed[b];
        if return_pending & count < RECYCLE_DEPTH then
          m.recycle[count] := o.return_word;
          count := count + 1;
          return_pending := false;
        endif;
        if freed[b] then
          if RETURN_CHAIN then
            -- the chain keeps its links until its single return write
            if o.chain_valid then
              m.chain_last := freed_word[b];
            endif;
            if count < RECYCLE_DEPTH then
              m.recycle[count] := freed_word[b];
              count := count + 1;
            elsif !o.chain_valid then
              m.chain_valid := true;
              m.chain_first := freed_word[b];
              m.chain_last := freed_word[b];
            endif;
            if list_end[b] & m.chain_valid then
              m.chain_ready := true;
            endif;
          else
            undefine m.mem[freed_word[b]];
            if count < RECYCLE_DEPTH then
              m.recycle[count] := freed_word[b];
              count := count + 1;
            else
              assert !return_pending "walked word finds the recycle FIFO and the return register full";
              return_pending := true;
              m.return_word := freed_word[b];
            endif;
          endif;
        endif;
        m.recycle_count := count;
        m.return_valid := return_pending;
        if !return_pending then
          undefine m.return_word;
        endif;
      endalias;
    endalias;
  endfor;

  -- bank accesses
  -- The macro output holds for one cycle and then moves to the capture register.
  for b: bank_t do
    alias o: st.bank[b] do
      alias m: n.bank[b] do
        accesses := 0;
        if walk_read[b] then
          accesses := accesses + 1;
        endif;
        if write[b] then
          accesses := accesses + 1;
        endif;
        if pushed[b] then
          accesses := accesses + 1;
        endif;
        if pop[b] then
          accesses := accesses + 1;
        endif;
        assert accesses <= 1 "bank accessed twice in one cycle";
        m.read2 := o.read1;
        if o.read1 = READ_NONE then
          undefine m.capture;
        else
          m.capture := o.dout;
        endif;
        if walk_read[b] then
          m.read1 := READ_WALK;
          m.dout := o.mem[walk_address[b]];
        elsif pop[b] then
          m.read1 := READ_POP;
          m.dout := o.mem[pop_address[b]];
        else
          m.read1 := READ_NONE;
          undefine m.dout;
        endif;
      endalias;
    endalias;
  endfor;

  -- walk start
  if st.walk_open & !st.walk_started then
    n.walk_started := true;
    g.fallback[cur] := false;
    for b: bank_t do
      n.bank[b].start := !st.bank[b].empty[cur];
      n.bank[b].active := !st.bank[b].empty[cur];
      n.bank[b].empty[cur] := true;
    endfor;
  endif;

  finished := st.walk_started &
              forall b: bank_t do
                !st.bank[b].start & !st.bank[b].active &
                !st.bank[b].hold.valid & !st.bank[b].park.valid
              endforall;
  n.slot_drained := finished & !advance;

  -- walk stalls
  if st.walk_started & !finished & !emit &
     allowed[0] = st.bank[0].hold.valid & allowed[1] = st.bank[1].hold.valid then
    assert gh.stall < STALL_BOUND "walk stalls while the cores take every event";
    g.stall := gh.stall + 1;
  else
    g.stall := 0;
  endif;

  if advance then
    assert gh.stored[cur] = 0 "tick advances with an entry of its slot unread";
    for b: bank_t do
      undefine n.bank[b].head[cur];
      undefine n.bank[b].tail[cur];
    endfor;
    n.current := (cur + 1) % SLOTS;
    n.walk_open := false;
    n.walk_started := false;
    g.marker_pending := true;
  endif;

  -- next item
  -- A marker opens the walk as its item loads into the entry register.
  if retire | !st.entry_valid then
    undefine n.entry;
    n.entry_valid := false;
  endif;
  if arrival != 0 then
    if n.entry_valid then
      g.refused := true;
    else
      n.entry_valid := true;
      n.entry.marker := arrival_marker(arrival);
      n.entry.entry := arrival_entry(arrival);
      if n.entry.entry then
        n.entry.slot := arrival_slot(arrival);
      endif;
      if n.entry.marker then
        g.marker_pending := false;
        n.walk_open := true;
      endif;
    endif;
  endif;

  st := n;
  gh := g;
end;
end;

assume "arrivals only into a free entry register"
  !gh.refused;

invariant "every word in exactly one place, every stored entry counted once"
  ownership_ok();

invariant "the lists of a slot stay balanced"
  balance_ok();

invariant "a returned word waits only beside a full recycle FIFO"
  forall b: bank_t do
    !st.bank[b].return_valid | st.bank[b].recycle_count = RECYCLE_DEPTH
  endforall;
