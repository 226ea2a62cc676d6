-- SIZES
const
  LEAVES: 3;              -- leaf nodes under the switched pointer
  WAYS: 2;
  ENTRIES: 2;             -- pending invalidation entries
  GENERATIONS: 4;
  ROB_SIZE: 2;
  CREDITS: 6;             -- commands outstanding per slice, and tags
  AGE_MAX: 4;

-- TYPES
type
  LeafIndex: scalarset(LEAVES);
  Tag: scalarset(CREDITS);
  WayIndex: 0..WAYS-1;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Generation: 0..GENERATIONS-1;
  RobIndex: 0..ROB_SIZE-1;
  RobCount: 0..ROB_SIZE;
  QueueIndex: 0..CREDITS-1;
  QueueCount: 0..CREDITS;

  -- A route is named by how many versions older than the newest one it is.
  Age: 0..AGE_MAX;

  Op: enum { WriteLeaf, WritePointer, WriteRoot, Invalidate };

  Command: record
    op: Op;
    leaf: LeafIndex;      -- leaf and pointer writes
    age: Age;             -- leaf writes
    parked: boolean;      -- leaf writes: reserved code
    tag: Tag;
  end;

  Issued: record
    op: Op;
    tag: Tag;
  end;

  LeafState: enum { Free, Live, Held };

  Controller: record
    leaf: array[LeafIndex] of LeafState;
    holder: array[LeafIndex] of Tag;      -- command whose acknowledge frees a held leaf
    target: LeafIndex;
    issued: array[QueueIndex] of Issued;  -- outstanding, in issue order
    count: QueueCount;
  end;

  EntryState: enum { Waiting, InRound, Swept };

  Entry: record
    silent: boolean;
    tag: Tag;
    early: boolean;       -- posted before a ring reset, for checking only
    state: EntryState;
    ahead: RobCount;      -- keys accepted before the posting and not yet delivered
  end;

  Line: record
    valid: boolean;
    age: Age;
    parked_leaf: LeafIndex;   -- leaf of a reserved code, for checking only
    uncached: boolean;        -- key to an uncached destination, for checking only
  end;

  LookupState: enum { ReadLeaf, Done };

  Lookup: record
    state: LookupState;
    leaf: LeafIndex;
    route: boolean;           -- false for the no-route result
    uncached: boolean;        -- walk: key to an uncached destination
    age: Age;
    limit: Age;               -- oldest result allowed, for checking only
    postings: Generation;     -- generation steps since K1
  end;

  Phase: enum { Running, Clearing };

-- STATE
var
  controller: Controller;

  fifo: array[QueueIndex] of Command;
  fifo_count: QueueCount;
  blocked: Command;               -- invalidation in execution without a free entry
  blocked_valid: boolean;
  blocked_silent: boolean;
  blocked_early: boolean;         -- for checking only

  root_valid: boolean;
  pointer: LeafIndex;
  leaf_age: array[LeafIndex] of Age;
  leaf_parked: array[LeafIndex] of boolean;

  pending: array[EntryIndex] of Entry;    -- in posting order
  pending_count: EntryCount;
  cache: array[WayIndex] of Line;
  rob: array[RobIndex] of Lookup;
  rob_count: RobCount;
  phase: Phase;
  flushing: boolean;
  flush_cleared: boolean;
  flush_ahead: RobCount;          -- keys taken before the release and not yet delivered

  posted_age: Age;                -- oldest route a new lookup may return, for checking only
  calm: boolean;                  -- no further resets, for checking only

-- HELPERS
function older_age(age: Age): Age;
begin
  if age = AGE_MAX then
    return AGE_MAX;
  end;
  return age + 1;
end;

-- new route version
procedure age_all();
begin
  for i: QueueIndex do
    if i < fifo_count & fifo[i].op = WriteLeaf then
      fifo[i].age := older_age(fifo[i].age);
    end;
  end;
  for l: LeafIndex do
    leaf_age[l] := older_age(leaf_age[l]);
  end;
  for w: WayIndex do
    if cache[w].valid then
      cache[w].age := older_age(cache[w].age);
    end;
  end;
  for r: RobIndex do
    if r < rob_count & rob[r].route then
      if rob[r].state = Done then
        rob[r].age := older_age(rob[r].age);
      end;
      rob[r].limit := older_age(rob[r].limit);
    end;
  end;
  posted_age := older_age(posted_age);
end;

function tag_free(t: Tag): boolean;
begin
  for i: QueueIndex do
    if i < controller.count & controller.issued[i].tag = t then
      return false;
    end;
  end;
  return true;
end;

-- command with a free tag
procedure send(op: Op; leaf: LeafIndex; age: Age; var tag: Tag);
var
  chosen: Tag;
begin
  assert controller.count < CREDITS & fifo_count < CREDITS "credit overrun";
  undefine chosen;
  for t: Tag do
    if isundefined(chosen) & tag_free(t) then
      chosen := t;
    end;
  end;
  tag := chosen;
  controller.issued[controller.count].op := op;
  controller.issued[controller.count].tag := tag;
  controller.count := controller.count + 1;
  fifo[fifo_count].op := op;
  fifo[fifo_count].tag := tag;
  if op = WriteLeaf | op = WritePointer then
    fifo[fifo_count].leaf := leaf;
  end;
  if op = WriteLeaf then
    fifo[fifo_count].age := age;
    fifo[fifo_count].parked := false;
  end;
  fifo_count := fifo_count + 1;
end;

-- Acknowledges reach the controller as they are sent. One that it does not
-- expect is an error.
procedure receive(op: Op; tag: Tag; early: boolean);
var
  position: QueueIndex;
  found: boolean;
begin
  assert !early "acknowledge of a command from before the ring reset";
  -- match the tag
  found := false;
  for i: QueueIndex do
    if !found & i < controller.count then
      if controller.issued[i].tag = tag then
        found := true;
        position := i;
      end;
    end;
  end;
  assert found "acknowledge with no command outstanding";
  assert controller.issued[position].op = op "acknowledge of the wrong command";

  -- order: only a write may pass an earlier invalidation
  if op = Invalidate then
    assert position = 0 "invalidation acknowledged out of order";
  else
    for i: QueueIndex do
      if i < position then
        assert controller.issued[i].op = Invalidate "write acknowledged out of order";
      end;
    end;
  end;

  -- exactly once
  for i: QueueIndex do
    if i >= position & i + 1 < controller.count then
      controller.issued[i] := controller.issued[i + 1];
    end;
  end;
  controller.count := controller.count - 1;
  undefine controller.issued[controller.count];

  -- Ownership: a released leaf is selected by no pointer and read by no walk.
  -- From then on the controller may rewrite it, so its content is taken as garbage.
  -- No lookup walks while the root entry is invalid, so after a ring reset the
  -- pointer counts only once the restart has written the root entry again.
  for l: LeafIndex do
    if controller.leaf[l] = Held & controller.holder[l] = tag then
      assert !(root_valid & pointer = l) "leaf released while the pointer still selects it";
      for r: RobIndex do
        if r < rob_count then
          assert !(rob[r].state = ReadLeaf & rob[r].leaf = l) "leaf released under a live walk";
        end;
      end;
      controller.leaf[l] := Free;
      undefine controller.holder[l];
      leaf_age[l] := AGE_MAX;
      leaf_parked[l] := false;
    end;
  end;
end;

procedure pop_fifo();
begin
  for i: QueueIndex do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

function round_open(): boolean;
begin
  return exists e: EntryIndex do e < pending_count & pending[e].state = InRound end;
end;

-- every walk in flight loses its fill
procedure step_generation();
begin
  for r: RobIndex do
    if r < rob_count & rob[r].state != Done then
      rob[r].postings := (rob[r].postings + 1) % GENERATIONS;
    end;
  end;
end;

-- posting point
procedure post(command: Command; silent: boolean; early: boolean);
var
  open: boolean;
begin
  open := round_open();
  pending[pending_count].silent := silent;
  pending[pending_count].tag := command.tag;
  pending[pending_count].early := early;
  if open then
    pending[pending_count].state := Waiting;
  else
    pending[pending_count].state := InRound;
  end;
  pending[pending_count].ahead := rob_count;
  pending_count := pending_count + 1;
  step_generation();
  if leaf_age[pointer] < posted_age then
    posted_age := leaf_age[pointer];
  end;
end;

-- oldest entry first
procedure retire();
begin
  if !pending[0].silent then
    receive(Invalidate, pending[0].tag, pending[0].early);
  end;
  for e: EntryIndex do
    if e + 1 < pending_count then
      pending[e] := pending[e + 1];
    end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

procedure clear_cache();
begin
  for w: WayIndex do
    cache[w].valid := false;
    undefine cache[w].age;
    undefine cache[w].parked_leaf;
    undefine cache[w].uncached;
  end;
end;

procedure fill(w: WayIndex; leaf: LeafIndex; age: Age; uncached: boolean);
begin
  cache[w].valid := true;
  cache[w].age := age;
  cache[w].uncached := uncached;
  if leaf_parked[leaf] then
    cache[w].parked_leaf := leaf;
  else
    undefine cache[w].parked_leaf;
  end;
end;

-- The controller cannot tell which lost commands took effect, so it writes
-- the tables again and posts no invalidation. The root entry goes last, because
-- a key that walked between the root write and the pointer write would cache
-- the old route with nothing left to remove it. The slice runs no command
-- before its flush has ended, so the first acknowledge frees every held leaf.
procedure restart();
var
  first: Tag;
  tag: Tag;
begin
  send(WriteLeaf, controller.target, 0, first);
  send(WritePointer, controller.target, 0, tag);
  send(WriteRoot, controller.target, 0, tag);
  for l: LeafIndex do
    if controller.leaf[l] = Held then
      controller.holder[l] := first;
    end;
  end;
end;

-- START
startstate
var
  first: LeafIndex;
begin
  undefine controller;
  undefine first;
  for l: LeafIndex do
    if isundefined(first) then
      first := l;
    end;
    controller.leaf[l] := Free;
    leaf_age[l] := AGE_MAX;
    leaf_parked[l] := false;
  end;
  controller.leaf[first] := Live;
  controller.target := first;
  controller.count := 0;
  undefine fifo;
  fifo_count := 0;
  undefine blocked;
  blocked_valid := false;
  undefine blocked_silent;
  undefine blocked_early;

  root_valid := true;
  pointer := first;
  leaf_age[first] := 0;

  undefine pending;
  pending_count := 0;
  clear_cache();
  undefine rob;
  rob_count := 0;
  phase := Running;
  flushing := false;
  undefine flush_cleared;
  undefine flush_ahead;
  posted_age := 0;
  calm := false;
end;

-- CONTROLLER
-- New leaf, pointer switch and invalidation. A parked leaf holds a reserved
-- code and is then overwritten in place by the final leaf, which posts no
-- invalidation. Both words are one route version, so the ownership check
-- passes the final write and a walk may return either. The final leaf is sent
-- in the same step to keep the state count down, so a restart writes the final
-- leaf and not a parked one.
ruleset park: boolean do
  rule "controller update"
    controller.count + (park ? 4 : 3) <= CREDITS &
    exists l: LeafIndex do controller.leaf[l] = Free end
  ==>
  var
    new: LeafIndex;
    tag: Tag;
  begin
    undefine new;
    for l: LeafIndex do
      if isundefined(new) & controller.leaf[l] = Free then
        new := l;
      end;
    end;
    age_all();
    send(WriteLeaf, new, 0, tag);
    fifo[fifo_count - 1].parked := park;
    send(WritePointer, new, 0, tag);
    send(Invalidate, new, 0, tag);
    controller.leaf[controller.target] := Held;
    controller.holder[controller.target] := tag;
    controller.leaf[new] := Live;
    controller.target := new;
    if park then
      send(WriteLeaf, new, 0, tag);
    end;
  end;
end;

-- COMMAND EXECUTION
-- The head leaves the queue only when its command completes, so a core reset
-- makes it run again.
rule "execute command"
  fifo_count > 0 & !blocked_valid & !flushing
==>
var
  command: Command;
begin
  command := fifo[0];
  switch command.op
  case WriteLeaf:
    -- ownership: a changed node is read by no walk and reached by no lookup
    if command.age != leaf_age[command.leaf] then
      assert !(root_valid & pointer = command.leaf) "node rewritten while the pointer selects it";
      for r: RobIndex do
        if r < rob_count then
          assert !(rob[r].state = ReadLeaf & rob[r].leaf = command.leaf) "node rewritten under a live walk";
        end;
      end;
    end;
    leaf_age[command.leaf] := command.age;
    leaf_parked[command.leaf] := command.parked;
    pop_fifo();
    receive(command.op, command.tag, false);
  case WritePointer:
    pointer := command.leaf;
    pop_fifo();
    receive(command.op, command.tag, false);
  case WriteRoot:
    root_valid := true;
    pop_fifo();
    receive(command.op, command.tag, false);
  case Invalidate:
    if pending_count < ENTRIES then
      post(command, false, false);
      pop_fifo();
    else
      blocked := command;
      blocked_valid := true;
      blocked_silent := false;
      blocked_early := false;
    end;
  end;
end;

rule "post blocked invalidation"
  blocked_valid & pending_count < ENTRIES
==>
begin
  post(blocked, blocked_silent, blocked_early);
  if !blocked_early then
    pop_fifo();
  end;
  undefine blocked;
  blocked_valid := false;
  undefine blocked_silent;
  undefine blocked_early;
end;

-- SWEEPER
-- one set, so one read ends a round
rule "sweep"
  phase = Running & round_open()
==>
begin
  clear_cache();
  for e: EntryIndex do
    if e < pending_count then
      if pending[e].state = InRound then
        pending[e].state := Swept;
      elsif pending[e].state = Waiting then
        pending[e].state := InRound;
      end;
    end;
  end;
end;

rule "retire"
  phase = Running & pending_count > 0 &
  pending[0].state = Swept & pending[0].ahead = 0
==>
begin
  retire();
end;

-- LOOKUP
-- A key to an uncached destination shares the set with the cached key and
-- matches only a line of its own, which no walk may fill.
ruleset uncached: boolean do
  rule "lookup"
    phase = Running & rob_count < ROB_SIZE
  ==>
  var
    slot: RobIndex;
    hit: boolean;
    way: WayIndex;
  begin
    slot := rob_count;
    rob_count := rob_count + 1;
    hit := false;
    if pending_count = 0 & !flushing then
      for w: WayIndex do
        if !hit & cache[w].valid & cache[w].uncached = uncached then
          hit := true;
          way := w;
        end;
      end;
    end;
    if hit then
      assert !uncached "uncached destination answered from the cache";
      if !isundefined(cache[way].parked_leaf) then
        assert leaf_parked[cache[way].parked_leaf] "parked result from the cache after the final leaf write";
      end;
      rob[slot].state := Done;
      rob[slot].route := true;
      rob[slot].age := cache[way].age;
      rob[slot].limit := posted_age;
    elsif !root_valid then
      rob[slot].state := Done;
      rob[slot].route := false;
    else
      rob[slot].state := ReadLeaf;
      rob[slot].leaf := pointer;
      rob[slot].route := true;
      rob[slot].uncached := uncached;
      rob[slot].limit := posted_age;
      rob[slot].postings := 0;
    end;
  end;
end;

-- The leaf read completes the walk. The fill way is left open, which covers
-- every victim choice. A parked leaf or a key to an uncached destination is
-- answered and not filled.
ruleset r: RobIndex do
  ruleset w: WayIndex do
    rule "walk reads leaf and fills"
      r < rob_count & rob[r].state = ReadLeaf
    ==>
    begin
      rob[r].state := Done;
      rob[r].age := leaf_age[rob[r].leaf];
      if !rob[r].uncached & rob[r].postings = 0 & !leaf_parked[rob[r].leaf] then
        fill(w, rob[r].leaf, rob[r].age, rob[r].uncached);
      end;
      undefine rob[r].leaf;
      undefine rob[r].uncached;
      undefine rob[r].postings;
    end;
  end;
end;

-- Delivery at the result port, with the data check. The port register is
-- left out, so a result leaves the ROB and is delivered in one step.
rule "result delivered"
  rob_count > 0 & rob[0].state = Done
==>
begin
  if rob[0].route then
    assert rob[0].limit < AGE_MAX "model too small: age saturated";
    assert rob[0].age <= rob[0].limit "stale result after the posting point";
  end;
  for r: RobIndex do
    if r + 1 < rob_count then
      rob[r] := rob[r + 1];
    end;
  end;
  rob_count := rob_count - 1;
  undefine rob[rob_count];
  for e: EntryIndex do
    if e < pending_count & pending[e].ahead > 0 then
      pending[e].ahead := pending[e].ahead - 1;
    end;
  end;
  if flushing & flush_ahead > 0 then
    flush_ahead := flush_ahead - 1;
  end;
end;

-- RESETS
-- core reset
rule "core reset"
  !calm
==>
begin
  undefine rob;
  rob_count := 0;
  for e: EntryIndex do
    if e < pending_count then
      pending[e].ahead := 0;
    end;
  end;
  undefine blocked;
  blocked_valid := false;
  undefine blocked_silent;
  undefine blocked_early;
  flushing := false;
  undefine flush_cleared;
  undefine flush_ahead;
  phase := Clearing;
end;

-- Commands may run while the sets are cleared, so the clear is a step of its own.
rule "set clear and retire"
  phase = Clearing
==>
begin
  clear_cache();
  while pending_count > 0 do
    retire();
  end;
  phase := Running;
end;

-- ring reset and controller restart
rule "ring reset"
  !calm
==>
begin
  undefine fifo;
  fifo_count := 0;
  undefine controller.issued;
  controller.count := 0;
  if blocked_valid then
    blocked_silent := true;
    blocked_early := true;
  end;
  for e: EntryIndex do
    if e < pending_count then
      pending[e].silent := true;
      pending[e].early := true;
    end;
  end;
  root_valid := false;

  -- flush start, one generation step per flush
  if !flushing then
    step_generation();
  end;
  flushing := true;
  flush_cleared := false;
  flush_ahead := rob_count;

  -- Keys looked up from now on may return only the route that the restart
  -- writes, which is the newest one.
  posted_age := 0;

  restart();
end;

-- FLUSH
-- one set, so one clear
rule "flush clear"
  flushing & !flush_cleared & phase = Running
==>
begin
  clear_cache();
  flush_cleared := true;
end;

rule "flush end"
  flushing & flush_cleared & flush_ahead = 0
==>
begin
  flushing := false;
  undefine flush_cleared;
  undefine flush_ahead;
end;

-- PROPERTIES
function answering_entries(): QueueCount;
var
  count: QueueCount;
begin
  count := 0;
  for e: EntryIndex do
    if e < pending_count & !pending[e].silent then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "every outstanding command is queued or pending"
  controller.count = fifo_count + answering_entries();

-- Resets clear work without doing it, so the goal must be reached with none.
rule "resets end"
  !calm
==>
begin
  calm := true;
end;

liveness "every command is acknowledged"
  calm & controller.count = 0 & pending_count = 0 & !blocked_valid;
