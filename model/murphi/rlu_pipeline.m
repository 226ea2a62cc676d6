-- SIZES
const
  SETS: 2;                -- key k maps to set k and is the only key under prefix k
  WAYS: 2;
  ENTRIES: 2;             -- pending invalidation entries
  GENERATIONS: 4;
  ROB_SIZE: 2;
  WALKS: 2;               -- miss queue and threads together
  FORCE: 2;               -- cycles without progress before a forced slot
  STALL_LIMIT: 4;
  AGE_MAX: 4;

-- TYPES
type
  SetIndex: 0..SETS-1;
  WayIndex: 0..WAYS-1;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Generation: 0..GENERATIONS-1;
  RobIndex: 0..ROB_SIZE-1;
  RobCount: 0..ROB_SIZE;
  WalkIndex: scalarset(WALKS);
  Stall: 0..STALL_LIMIT;
  FlushCount: 0..SETS;

  -- inputs of one clock
  KeyInput: 0..SETS;                  -- key of that set, SETS for none
  CommandInput: 0..SETS + 1;          -- switch of that key, SETS for the next command, SETS + 1 for none
  ResetInput: enum { NoReset, Reset, ResetLosing };

  -- A route is named by how many versions older than the newest one it is.
  Age: 0..AGE_MAX;

  Line: record
    valid: boolean;
    age: Age;
    parked: boolean;          -- filled from a leaf holding a reserved code
    uncached: boolean;        -- filled by a key to an uncached destination
  end;

  Lines: array[WayIndex] of Line;
  Mask: array[WayIndex] of boolean;

  Kind: enum { Empty, Lookup, Sweep };

  -- K1: index on the read address
  First: record
    valid: boolean;
    set: SetIndex;
    slot: RobIndex;
  end;

  -- K2: way data, tag compare, sweeper compare
  Second: record
    kind: Kind;
    set: SetIndex;
    progress: boolean;        -- the read marked a new set
    slot: RobIndex;           -- lookup only
    forced: boolean;          -- lookup only
    rooted: boolean;          -- lookup only: root entry found at K1
    postings: Generation;     -- lookup with a root entry: generation steps since K1
    limit: Age;               -- lookup not forced: oldest result allowed, for checking only
    after_reset: boolean;     -- lookup not forced: limit set by a ring reset
    line: Lines;              -- ages only for a lookup not forced
  end;

  -- K3: hit or no route to the ROB, or miss push, clears through the write port
  Third: record
    kind: Kind;
    set: SetIndex;
    progress: boolean;
    clears: Mask;
    slot: RobIndex;
    hit: boolean;
    age: Age;                 -- hit
    parked: boolean;          -- hit
    limit: Age;               -- hit
    after_reset: boolean;     -- hit
    rooted: boolean;          -- miss
    uncached: boolean;        -- miss with a root entry: key to an uncached destination
    postings: Generation;     -- miss with a root entry
    all_valid: boolean;       -- miss with a root entry
    free_way: WayIndex;       -- miss with a root entry and an invalid way
  end;

  Walk: record
    busy: boolean;
    set: SetIndex;
    slot: RobIndex;
    uncached: boolean;
    postings: Generation;
    oldest: Age;              -- cached key: route current at the push
    victim: WayIndex;
  end;

  Entry: record
    prefix: SetIndex;
    member: boolean;          -- in the round now running
    swept: boolean;
    ahead: RobCount;          -- keys accepted before the posting and not yet delivered
    age: Age;                 -- route posted with it, for checking only
  end;

-- STATE
var
  cache: array[SetIndex] of Lines;
  victim: WayIndex;
  k1: First;
  k2: Second;
  k3: Third;
  walks: array[WalkIndex] of Walk;
  done: array[RobIndex] of boolean;
  rob_count: RobCount;

  pending: array[EntryIndex] of Entry;   -- in posting order
  pending_count: EntryCount;
  round_active: boolean;
  visited: array[SetIndex] of boolean;
  sweep_read: boolean;        -- an idle slot may read sweep_set
  sweep_set: SetIndex;
  stall: Stall;
  hold: boolean;              -- forced slot: key_ready low in this cycle

  unposted: boolean;          -- a route has switched and its invalidation is not yet posted
  switched: SetIndex;         -- prefix of that route
  survived: boolean;          -- that invalidation was in execution at a ring reset
  root_valid: boolean;

  flushing: boolean;
  flush_set: FlushCount;      -- next set to clear, SETS when done
  flush_drained: boolean;
  flush_ahead: RobCount;      -- keys taken before the reset and not yet delivered

-- HELPERS
function older_age(age: Age): Age;
begin
  if age = AGE_MAX then
    return AGE_MAX;
  end;
  return age + 1;
end;

function posted_age(key: SetIndex): Age;
begin
  if unposted & switched = key then
    return 1;
  end;
  return 0;
end;

function pending_match(key: SetIndex): boolean;
begin
  return exists e: EntryIndex do e < pending_count & pending[e].prefix = key end;
end;

function lookups_in_flight(): RobCount;
var
  count: RobCount;
begin
  count := 0;
  if k1.valid then
    count := count + 1;
  end;
  if k2.kind = Lookup then
    count := count + 1;
  end;
  if k3.kind = Lookup then
    count := count + 1;
  end;
  for w: WalkIndex do
    if walks[w].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function key_ready(): boolean;
begin
  return rob_count < ROB_SIZE & lookups_in_flight() < WALKS & !hold;
end;

function head_done(): boolean;
begin
  return rob_count > 0 & done[0];
end;

procedure clear_second();
begin
  undefine k2;
  k2.kind := Empty;
end;

procedure clear_third();
begin
  undefine k3;
  k3.kind := Empty;
end;

procedure free_walk(w: WalkIndex);
begin
  undefine walks[w];
  walks[w].busy := false;
end;

-- route switch of one key
procedure age_all(key: SetIndex);
begin
  for w: WayIndex do
    if cache[key][w].valid then
      cache[key][w].age := older_age(cache[key][w].age);
    end;
  end;
  if k2.kind = Lookup & !k2.forced & k2.set = key then
    for w: WayIndex do
      if k2.line[w].valid then
        k2.line[w].age := older_age(k2.line[w].age);
      end;
    end;
    k2.limit := older_age(k2.limit);
  end;
  if k3.kind = Lookup & k3.set = key & k3.hit then
    k3.age := older_age(k3.age);
    k3.limit := older_age(k3.limit);
  end;
  for w: WalkIndex do
    if walks[w].busy & walks[w].set = key & !walks[w].uncached then
      walks[w].oldest := older_age(walks[w].oldest);
    end;
  end;
  for e: EntryIndex do
    if e < pending_count & pending[e].prefix = key then
      pending[e].age := older_age(pending[e].age);
    end;
  end;
end;

-- one generation step, by a posting or a flush start
procedure step_generation();
begin
  if k2.kind = Lookup & k2.rooted then
    k2.postings := (k2.postings + 1) % GENERATIONS;
  end;
  if k3.kind = Lookup & !k3.hit & k3.rooted then
    k3.postings := (k3.postings + 1) % GENERATIONS;
  end;
  for w: WalkIndex do
    if walks[w].busy then
      walks[w].postings := (walks[w].postings + 1) % GENERATIONS;
    end;
  end;
end;

-- Data check of a hit. A walk reads a route no older than the one current
-- at its push, which is never older than the one posted before its K1.
procedure check_result(age: Age; limit: Age; after_reset: boolean);
begin
  assert limit < AGE_MAX "model too small: age saturated";
  if after_reset then
    assert age <= limit "stale result after the ring reset";
  else
    assert age <= limit "stale result after the posting point";
  end;
end;

-- CYCLE
-- One clock: every register is computed from the values before the edge.
procedure cycle(key: boolean; key_set: SetIndex; compared_uncached: boolean; command: boolean; command_key: SetIndex;
                complete: boolean; var finished: WalkIndex; result: Age; parked: boolean; result_ready: boolean;
                ring_reset: boolean; lose: boolean);
var
  old_k1: First;
  old_k2: Second;
  old_k3: Third;
  old_visited: array[SetIndex] of boolean;
  entries: EntryCount;
  was_active: boolean;
  stalled: boolean;
  round_start: boolean;
  marking: boolean;
  round_end: boolean;
  ready: boolean;
  delivery: boolean;
  read: boolean;
  read_set: SetIndex;
  read_line: Lines;
  sweep_clear: boolean;
  flush_turn: boolean;
  flush_clear: boolean;
  any_clear: boolean;
  drained: boolean;
  flush_end: boolean;
  bump: boolean;
  posted: boolean;
  fill_set: SetIndex;
  fill_hits_read: boolean;
  counted: boolean;
  found: boolean;
  free: WalkIndex;
  hit_way: WayIndex;
begin
  old_k1 := k1;
  old_k2 := k2;
  old_k3 := k3;
  old_visited := visited;
  entries := pending_count;
  was_active := round_active;
  stalled := round_active & stall = FORCE - 1;
  ready := key_ready();
  delivery := result_ready & head_done();

  -- A round starts with every entry not yet swept, and it ends only after the
  -- reads that marked its sets have been compared and cleared.
  round_start := !round_active & exists e: EntryIndex do e < pending_count & !pending[e].swept end;
  marking := old_k2.kind != Empty & old_k2.progress | old_k3.kind != Empty & old_k3.progress;
  round_end := round_active & (forall s: SetIndex do visited[s] end) & !marking;

  -- flush state before the edge
  bump := ring_reset & !flushing;
  drained := flushing & !ring_reset & (flush_drained | flush_ahead = 0);
  flush_end := flushing & !ring_reset & flush_set = SETS & flush_drained;

  -- K1 READ
  read := old_k1.valid | sweep_read;
  undefine read_set;
  if old_k1.valid then
    read_set := old_k1.set;
  elsif sweep_read then
    read_set := sweep_set;
  end;
  if read then
    read_line := cache[read_set];
  end;

  -- WRITE PORT
  -- K3 clears take the port, and the flush clears a whole set in a cycle
  -- without them. A fill that meets either clear is dropped, and so is a
  -- fill whose generation moved since its K1. The K1 read ignores the macro
  -- data of a way written in its cycle and takes the write instead.
  sweep_clear := old_k3.kind != Empty & exists w: WayIndex do old_k3.clears[w] end;
  flush_turn := flushing & !ring_reset & flush_set < SETS;
  flush_clear := flush_turn & !sweep_clear;
  if sweep_clear then
    for w: WayIndex do
      if old_k3.clears[w] then
        cache[old_k3.set][w].valid := false;
        undefine cache[old_k3.set][w].age;
        undefine cache[old_k3.set][w].parked;
        undefine cache[old_k3.set][w].uncached;
        if read & read_set = old_k3.set then
          read_line[w] := cache[old_k3.set][w];
        end;
      end;
    end;
  elsif flush_clear then
    for w: WayIndex do
      cache[flush_set][w].valid := false;
      undefine cache[flush_set][w].age;
      undefine cache[flush_set][w].parked;
      undefine cache[flush_set][w].uncached;
      if read & read_set = flush_set then
        read_line[w] := cache[flush_set][w];
      end;
    end;
  end;
  any_clear := sweep_clear | flush_clear;

  fill_hits_read := false;
  if complete then
    done[walks[finished].slot] := true;
    if walks[finished].postings = 0 & !any_clear & !walks[finished].uncached & !parked then
      fill_set := walks[finished].set;
      cache[fill_set][walks[finished].victim].valid := true;
      cache[fill_set][walks[finished].victim].age := result;
      cache[fill_set][walks[finished].victim].parked := parked;
      cache[fill_set][walks[finished].victim].uncached := walks[finished].uncached;
      if read & read_set = fill_set then
        fill_hits_read := true;
        read_line[walks[finished].victim] := cache[fill_set][walks[finished].victim];
      end;
    end;
    free_walk(finished);
  end;

  -- K3 HIT, NO ROUTE OR MISS PUSH
  if old_k3.kind = Lookup then
    if old_k3.hit then
      assert !old_k3.parked "parked result from the cache";
      check_result(old_k3.age, old_k3.limit, old_k3.after_reset);
      done[old_k3.slot] := true;
    elsif !old_k3.rooted then
      done[old_k3.slot] := true;
    else
      found := false;
      for w: WalkIndex do
        if !found & !walks[w].busy then
          found := true;
          free := w;
        end;
      end;
      assert found "miss with no free walk";
      walks[free].busy := true;
      walks[free].set := old_k3.set;
      walks[free].slot := old_k3.slot;
      walks[free].uncached := old_k3.uncached;
      walks[free].postings := old_k3.postings;
      if !old_k3.uncached then
        walks[free].oldest := 0;
      end;
      if old_k3.all_valid then
        walks[free].victim := victim;
      else
        walks[free].victim := old_k3.free_way;
      end;
      victim := (victim + 1) % WAYS;
    end;
  end;

  -- K2 COMPARES
  -- The sweeper compares the ways with every valid entry.
  if old_k2.kind = Empty then
    clear_third();
  else
    undefine k3;
    k3.kind := old_k2.kind;
    k3.set := old_k2.set;
    k3.progress := old_k2.progress;
    for w: WayIndex do
      k3.clears[w] := pending_match(old_k2.set) & old_k2.line[w].valid;
    end;

    -- tag compare and victim
    -- A key to an uncached destination matches only a line that such a key
    -- filled, which no walk may do.
    if old_k2.kind = Lookup then
      k3.slot := old_k2.slot;
      k3.hit := false;
      for w: WayIndex do
        if !k3.hit & old_k2.line[w].valid & old_k2.line[w].uncached = compared_uncached then
          k3.hit := true;
          hit_way := w;
        end;
      end;
      if old_k2.forced then
        k3.hit := false;
      end;
      if k3.hit then
        assert !compared_uncached "uncached destination answered from the cache";
        k3.age := old_k2.line[hit_way].age;
        k3.parked := old_k2.line[hit_way].parked;
        k3.limit := old_k2.limit;
        k3.after_reset := old_k2.after_reset;
      else
        k3.rooted := old_k2.rooted;
        if old_k2.rooted then
          k3.uncached := compared_uncached;
          k3.postings := old_k2.postings;
          k3.all_valid := forall w: WayIndex do old_k2.line[w].valid end;
          for w: WayIndex do
            if isundefined(k3.free_way) & !old_k2.line[w].valid then
              k3.free_way := w;
            end;
          end;
        end;
      end;
    end;
  end;

  -- K1 TO K2
  -- A read counts for the round only if the round was running when it was
  -- issued and no fill reached its set in that cycle.
  counted := round_active & !round_end & read & !fill_hits_read;
  if read then
    undefine k2;
    k2.set := read_set;
    k2.line := read_line;
    k2.progress := counted & !old_visited[read_set];
    if old_k1.valid then
      k2.kind := Lookup;
      k2.slot := old_k1.slot;
      k2.forced := pending_match(read_set) | flushing;
      k2.rooted := root_valid;
      if root_valid then
        k2.postings := 0;
      end;
      if !k2.forced then
        k2.after_reset := flushing | unposted & survived;
        k2.limit := k2.after_reset ? 0 : posted_age(read_set);
      end;
    else
      k2.kind := Sweep;
    end;

    -- Only a hit needs the route, and a sweep or a forced lookup never hits.
    if k2.kind = Sweep | k2.forced then
      for w: WayIndex do
        undefine k2.line[w].age;
        undefine k2.line[w].parked;
      end;
    end;
  else
    clear_second();
  end;

  -- ROUND
  if round_end then
    for s: SetIndex do
      visited[s] := false;
    end;
  elsif counted then
    visited[read_set] := true;
  end;

  sweep_read := round_active & !round_end & (exists s: SetIndex do !old_visited[s] end) | round_start;
  undefine sweep_set;
  if sweep_read then
    for s: SetIndex do
      if isundefined(sweep_set) & !old_visited[s] then
        sweep_set := s;
      end;
    end;
  end;

  for e: EntryIndex do
    if e < pending_count then
      if round_start & !pending[e].swept then
        pending[e].member := true;
      end;
      if round_end & pending[e].member then
        pending[e].member := false;
        pending[e].swept := true;
      end;
    end;
  end;
  round_active := round_start | round_active & !round_end;

  -- FORCED SLOT
  hold := stalled;
  if !was_active | old_k2.kind != Empty & old_k2.progress then
    stall := 0;
  elsif stall < STALL_LIMIT then
    stall := stall + 1;
  end;

  -- DELIVERY
  -- The K4 and K5 registers are left out, so the head leaves the ROB and is
  -- delivered at the port in one edge. The drain counts count deliveries.
  if delivery then
    for r: RobIndex do
      if r + 1 < rob_count then
        done[r] := done[r + 1];
      end;
    end;
    rob_count := rob_count - 1;
    undefine done[rob_count];
    if k2.kind = Lookup then
      k2.slot := k2.slot - 1;
    end;
    if k3.kind = Lookup then
      k3.slot := k3.slot - 1;
    end;
    for w: WalkIndex do
      if walks[w].busy then
        walks[w].slot := walks[w].slot - 1;
      end;
    end;
    for e: EntryIndex do
      if e < pending_count & pending[e].ahead > 0 then
        pending[e].ahead := pending[e].ahead - 1;
      end;
    end;
    if flushing & !flush_drained & flush_ahead > 0 then
      flush_ahead := flush_ahead - 1;
    end;
  end;

  -- K0 ACCEPT
  if key & ready then
    k1.valid := true;
    k1.set := key_set;
    k1.slot := rob_count;
    done[rob_count] := false;
    rob_count := rob_count + 1;
  else
    undefine k1;
    k1.valid := false;
  end;

  -- RETIRE
  if pending_count > 0 then
    if pending[0].swept & pending[0].ahead = 0 then
      -- no stale line of the prefix survives
      for w: WayIndex do
        if cache[pending[0].prefix][w].valid then
          assert cache[pending[0].prefix][w].age <= pending[0].age "stale fill survived the round";
        end;
      end;
      for e: EntryIndex do
        if e + 1 < pending_count then
          pending[e] := pending[e + 1];
        end;
      end;
      pending_count := pending_count - 1;
      undefine pending[pending_count];
    end;
  end;

  -- RING COMMANDS
  -- A route switch and its invalidation alternate, as the ring keeps command
  -- order. The invalidation waits for an entry that was free before this cycle.
  -- After a ring reset the first command is the root entry written again.
  posted := false;
  if command then
    if unposted then
      if entries < ENTRIES then
        -- posting point
        pending[pending_count].prefix := switched;
        pending[pending_count].member := false;
        pending[pending_count].swept := false;
        pending[pending_count].ahead := rob_count - (key & ready ? 1 : 0);
        pending[pending_count].age := 0;
        pending_count := pending_count + 1;
        posted := true;
        unposted := false;
        undefine switched;
        undefine survived;
      end;
    elsif !root_valid then
      root_valid := true;
    else
      age_all(command_key);
      unposted := true;
      switched := command_key;
      survived := false;
    end;
  end;

  -- A posting and a flush start in one cycle step the generation once.
  if posted | bump then
    step_generation();
  end;

  -- RING RESET FLUSH
  -- The reset loses the queued commands. An invalidation that was already in
  -- execution still posts, and one that was queued is lost.
  if ring_reset then
    flushing := true;
    flush_set := 0;
    flush_drained := false;
    flush_ahead := rob_count - (key & ready ? 1 : 0);
    root_valid := false;
    if lose then
      unposted := false;
      undefine switched;
      undefine survived;
    end;
    if unposted then
      survived := true;
    end;
  elsif flushing then
    if flush_clear then
      flush_set := flush_set + 1;
    end;
    if drained then
      flush_drained := true;
      undefine flush_ahead;
    end;
    if flush_end then
      -- no switch runs during a flush, so the newest route is still the one at the reset
      for s: SetIndex do
        for w: WayIndex do
          if cache[s][w].valid then
            assert cache[s][w].age = 0 "stale line survived the flush";
          end;
        end;
      end;
      flushing := false;
      undefine flush_set;
      undefine flush_drained;
      undefine flush_ahead;
    end;
  end;
end;

-- START
startstate
begin
  for s: SetIndex do
    for w: WayIndex do
      cache[s][w].valid := false;
      undefine cache[s][w].age;
      undefine cache[s][w].parked;
      undefine cache[s][w].uncached;
    end;
    visited[s] := false;
  end;
  victim := 0;
  undefine k1;
  k1.valid := false;
  clear_second();
  clear_third();
  for w: WalkIndex do
    free_walk(w);
  end;
  undefine done;
  rob_count := 0;
  undefine pending;
  pending_count := 0;
  round_active := false;
  sweep_read := false;
  undefine sweep_set;
  stall := 0;
  hold := false;
  unposted := false;
  undefine switched;
  undefine survived;
  root_valid := true;
  flushing := false;
  undefine flush_set;
  undefine flush_drained;
  undefine flush_ahead;
end;

-- INPUTS
-- Each rule is one clock with one choice of inputs: a key of either set or
-- none, a ring command or none, one walk completing, the result port ready or
-- not, and the ring reset low or not. The next command is an invalidation or,
-- after a ring reset, the root entry written again. A new command is loaded
-- only outside a ring reset and a flush, while an invalidation in execution
-- still posts. A ring reset that finds an invalidation not yet posted may
-- lose it. The key of set 0 goes to an uncached destination and the key of
-- set 1 to a cached one, fixed at the compare in K2, since no earlier stage
-- depends on it. A free choice on either key ran past the time limit, and
-- release 2.0's model checks both sets with cached keys. Choices that change
-- nothing, such as a key while key_ready is low, are left to the rule
-- without them.
function distinct(key: KeyInput; uncached: boolean; command: CommandInput; result_ready: boolean;
                  reset: ResetInput): boolean;
begin
  return (uncached = (k2.kind = Lookup & k2.set = 0)) &
         (reset != ResetLosing | unposted & command = SETS + 1) &
         (command > SETS |
          command = SETS & unposted & pending_count < ENTRIES |
          !unposted & !flushing & reset = NoReset & (command = SETS) = !root_valid) &
         (!result_ready | head_done()) &
         (key = SETS | key_ready());
end;

ruleset key: KeyInput; uncached: boolean; command: CommandInput; result_ready: boolean; reset: ResetInput do
  rule "cycle"
    distinct(key, uncached, command, result_ready, reset)
  ==>
  var
    none: WalkIndex;
  begin
    undefine none;
    cycle(key < SETS, key < SETS ? key : 0, uncached, command <= SETS, command < SETS ? command : 0,
          false, none, 0, false, result_ready, reset != NoReset, reset = ResetLosing);
  end;

  -- A walk returns the route current at its push or the newest one. Every
  -- check is of the form age <= bound, so the routes between add nothing.
  -- The walk's leaf may hold a reserved code (parked): its
  -- result is answered but not filled. Only a fill uses the route, so a
  -- parked leaf takes one route, and a walk that could not fill anyway, with
  -- a posting since its K1, is left to the rule without a parked leaf. A walk
  -- of a key to an uncached destination never fills, so it too takes one
  -- route and no parked leaf.
  ruleset finished: WalkIndex; newest: boolean; parked: boolean do
    rule "cycle with a walk completing"
      walks[finished].busy & (newest | !walks[finished].uncached & walks[finished].oldest > 0) &
      (!parked | newest & walks[finished].postings = 0 & !walks[finished].uncached) &
      distinct(key, uncached, command, result_ready, reset)
    ==>
    var
      walk: WalkIndex;
    begin
      walk := finished;
      cycle(key < SETS, key < SETS ? key : 0, uncached, command <= SETS, command < SETS ? command : 0,
            true, walk, newest ? 0 : walks[finished].oldest, parked, result_ready,
            reset != NoReset, reset = ResetLosing);
    end;
  end;
end;

-- PROPERTIES
-- Progress as a bound: under any key stream a round marks a new set within
-- STALL_LIMIT cycles, so every round ends.
invariant "sweeper makes progress"
  stall < STALL_LIMIT;
