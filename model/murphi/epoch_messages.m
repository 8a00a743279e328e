-- ============================================================================
-- epoch_messages.m : epoch, allocator and register-port messages
-- ============================================================================

const
  LEVELS      : 2;
  NODES       : 4;
  EPOCHS      : 4;
  KEYS        : 2;
  SPINE_DEPTH : 2;
  CHILD_SIZE  : 1;

type
  level_t  : 0..LEVELS-1;
  node_t   : 0..NODES-1;
  epoch_t  : 0..EPOCHS-1;
  size_t   : 0..1;
  count_t  : 0..KEYS;
  stage_t  : 0..1;
  tag_t    : 0..1;
  depth_t  : 0..SPINE_DEPTH;

  op_t : enum { OP_NONE, OP_ALLOC, OP_WRITE, OP_RETIRE, OP_COMMIT, OP_FOLD };

  -- Stored node: child block of a level 0 node, nothing in level 1
  node_word : record
    base  : node_t;
    size  : size_t;
  end;

  command : record
    op    : op_t;
    level : level_t;
    addr  : node_t;
    size  : size_t;
    word  : node_word;
  end;

  answer_t : record
    op    : op_t;
    base  : node_t;
    fail  : boolean;
  end;

  level_state : record
    free    : array [node_t] of boolean;
    retired : array [node_t] of boolean;
    mem     : array [node_t] of node_word;
    hold    : command;
    fold    : boolean;
    spine   : array [0..SPINE_DEPTH-1] of command;
    queued  : depth_t;
  end;

  key_rec : record
    valid : boolean;
    epoch : epoch_t;
    node  : node_t;
    pick  : size_t;
    done  : boolean;
  end;

  -- Tree as committed, for the data and ownership checks
  snapshot : record
    valid : boolean;
    root  : node_t;
    word  : node_word;
  end;

  event_t : enum { EV_SWAPPED, EV_DRAINED };

  reg_state_t  : enum { R_IDLE, R_REQ, R_WAIT_LOW, R_RESET };
  core_state_t : enum { C_IDLE, C_WITHHELD, C_WAIT_ANSWER, C_WAIT_SWAP, C_DONE };
  child_state_t : enum { CH_NONE, CH_REUSE, CH_ALLOCATED };

var
  -- Levels
  level : array [level_t] of level_state;
  answer : answer_t;

  -- Epoch unit
  live_epoch  : epoch_t;
  live_root   : node_t;
  root_valid  : boolean;
  live_count  : count_t;
  drain_count : count_t;
  draining    : boolean;
  commit_req  : command;
  events      : array [0..1] of event_t;
  event_count : 0..2;

  -- Key pipeline: before level 0, before level 1
  stage      : array [stage_t] of key_rec;

  -- Hub and core side of the register port
  core_state  : core_state_t;
  core_op     : command;
  core_id     : tag_t;
  commit_busy : boolean;
  fold_sent   : boolean;
  req_sync    : boolean;
  ack_level   : boolean;
  ack_id      : tag_t;
  alloc_base  : node_t;
  alloc_fail  : boolean;

  -- Register-port side
  reg_state : reg_state_t;
  req_level : boolean;
  ack_sync  : boolean;
  held      : command;
  held_id   : tag_t;

  -- Software
  sw_op            : command;
  sw_live          : snapshot;
  sw_child         : child_state_t;
  sw_child_base    : node_t;
  sw_child_size    : size_t;
  sw_child_written : array [size_t] of boolean;
  sw_root_alloc    : boolean;
  sw_root          : node_t;
  sw_root_written  : boolean;
  sw_retired_root  : boolean;
  sw_retired_child : boolean;

  -- Ghost trees of the live and the draining epoch
  snap_live  : snapshot;
  snap_drain : snapshot;

-- ============================================================================
-- Helpers
-- ============================================================================

function block_nodes(s : size_t) : node_t;
begin
  if s = 0 then return 1; else return 2; endif;
end;

function prev_epoch(e : epoch_t) : epoch_t;
begin
  return (e + EPOCHS - 1) % EPOCHS;
end;

function in_tree(t : snapshot; l : level_t; n : node_t) : boolean;
begin
  if !t.valid then return false; endif;
  if l = 0 then return n = t.root; endif;
  return n >= t.word.base & n < t.word.base + block_nodes(t.word.size);
end;

function in_shadow(l : level_t; n : node_t) : boolean;
begin
  if l = 0 then return sw_root_alloc & n = sw_root; endif;
  return sw_child = CH_ALLOCATED & n >= sw_child_base
         & n < sw_child_base + block_nodes(sw_child_size);
end;

function keys_in_flight() : count_t;
var count : count_t;
begin
  count := 0;
  for s : stage_t do
    if stage[s].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function keys_of_epoch(e : epoch_t) : count_t;
var count : count_t;
begin
  count := 0;
  for s : stage_t do
    if stage[s].valid & stage[s].epoch = e then count := count + 1; endif;
  endfor;
  return count;
end;

function tree_of(e : epoch_t) : snapshot;
begin
  if e = live_epoch then return snap_live; endif;
  if draining & e = prev_epoch(live_epoch) then return snap_drain; endif;
  error "key of an epoch that is neither live nor draining";
  return snap_live;
end;

procedure clear_key(var k : key_rec);
begin
  undefine k;
  k.valid := false;
end;

procedure clear_command(var c : command);
begin
  undefine c;
  c.op := OP_NONE;
end;

procedure spine_push(l : level_t; c : command);
begin
  if level[l].queued = SPINE_DEPTH then
    error "spine overflow";
  endif;
  level[l].spine[level[l].queued] := c;
  level[l].queued := level[l].queued + 1;
end;

procedure event_push(e : event_t);
begin
  if event_count = 2 then
    error "epoch event overflow";
  endif;
  events[event_count] := e;
  event_count := event_count + 1;
end;

procedure issue(request : command);
var c : command;
begin
  c := request;
  switch c.op
  case OP_ALLOC, OP_RETIRE:
    spine_push(c.level, c);
    core_state := C_WAIT_ANSWER;
  case OP_WRITE:
    spine_push(c.level, c);
    core_state := C_WAIT_ANSWER;
  case OP_COMMIT:
    if commit_req.op != OP_NONE then
      error "second commit request";
    endif;
    commit_req := c;
    core_state := C_WAIT_SWAP;
  else
    error "unexpected register operation";
  endswitch;
end;

procedure finish_core();
begin
  core_state := C_DONE;
  ack_level := true;
  ack_id := core_id;
  clear_command(core_op);
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for l : level_t do
    for n : node_t do
      level[l].free[n] := true;
      level[l].retired[n] := false;
      undefine level[l].mem[n];
    endfor;
    clear_command(level[l].hold);
    level[l].fold := false;
    for d : 0..SPINE_DEPTH-1 do
      clear_command(level[l].spine[d]);
    endfor;
    level[l].queued := 0;
  endfor;
  undefine answer;
  answer.op := OP_NONE;

  live_epoch := 0;
  undefine live_root;
  root_valid := false;
  live_count := 0;
  drain_count := 0;
  draining := false;
  clear_command(commit_req);
  undefine events;
  event_count := 0;

  for s : stage_t do
    clear_key(stage[s]);
  endfor;

  core_state := C_IDLE;
  clear_command(core_op);
  undefine core_id;
  commit_busy := false;
  fold_sent := false;
  req_sync := false;
  ack_level := false;
  undefine ack_id;
  undefine alloc_base;
  alloc_fail := false;

  reg_state := R_IDLE;
  req_level := false;
  ack_sync := false;
  clear_command(held);
  held_id := 0;

  clear_command(sw_op);
  undefine sw_live;
  sw_live.valid := false;
  sw_child := CH_NONE;
  undefine sw_child_base;
  undefine sw_child_size;
  for p : size_t do sw_child_written[p] := false; endfor;
  sw_root_alloc := false;
  undefine sw_root;
  sw_root_written := false;
  sw_retired_root := false;
  sw_retired_child := false;

  undefine snap_live;
  snap_live.valid := false;
  undefine snap_drain;
  snap_drain.valid := false;
end;

-- ============================================================================
-- Software: build a shadow tree, retire, commit
-- ============================================================================

procedure sw_request(c : command);
begin
  sw_op := c;
  held := c;
  held_id := 1 - held_id;
  req_level := true;
  reg_state := R_REQ;
end;

rule "sw alloc child block"
  reg_state = R_IDLE & !ack_sync & sw_op.op = OP_NONE & sw_child = CH_NONE
==>
var c : command;
begin
  clear_command(c);
  c.op := OP_ALLOC;
  c.level := 1;
  c.size := CHILD_SIZE;
  sw_request(c);
end;

rule "sw reuse live child block"
  sw_op.op = OP_NONE & sw_child = CH_NONE & sw_live.valid
==>
begin
  sw_child := CH_REUSE;
  sw_child_base := sw_live.word.base;
  sw_child_size := sw_live.word.size;
end;

rule "sw alloc root"
  reg_state = R_IDLE & !ack_sync & sw_op.op = OP_NONE
  & sw_child != CH_NONE & !sw_root_alloc
==>
var c : command;
begin
  clear_command(c);
  c.op := OP_ALLOC;
  c.level := 0;
  c.size := 0;
  sw_request(c);
end;

ruleset p : size_t do
  rule "sw write child"
    reg_state = R_IDLE & !ack_sync & sw_op.op = OP_NONE & sw_root_alloc
    & sw_child = CH_ALLOCATED & p < block_nodes(sw_child_size)
    & !sw_child_written[p]
  ==>
  var c : command;
  begin
    clear_command(c);
    c.op := OP_WRITE;
    c.level := 1;
    c.addr := sw_child_base + p;
    sw_request(c);
  end;
end;

rule "sw write root"
  reg_state = R_IDLE & !ack_sync & sw_op.op = OP_NONE & sw_root_alloc
  & !sw_root_written
  & (sw_child = CH_REUSE
     | (sw_child_written[0] & (sw_child_size = 0 | sw_child_written[1])))
==>
var c : command;
begin
  clear_command(c);
  c.op := OP_WRITE;
  c.level := 0;
  c.addr := sw_root;
  c.word.base := sw_child_base;
  c.word.size := sw_child_size;
  sw_request(c);
end;

rule "sw retire live root"
  reg_state = R_IDLE & !ack_sync & sw_op.op = OP_NONE
  & sw_live.valid & !sw_retired_root & (sw_child = CH_NONE | sw_root_written)
==>
var c : command;
begin
  clear_command(c);
  c.op := OP_RETIRE;
  c.level := 0;
  c.addr := sw_live.root;
  c.size := 0;
  sw_request(c);
end;

rule "sw retire live child block"
  reg_state = R_IDLE & !ack_sync & sw_op.op = OP_NONE
  & sw_live.valid & sw_child = CH_ALLOCATED & !sw_retired_child
  & (!sw_root_alloc | sw_root_written)
==>
var c : command;
begin
  clear_command(c);
  c.op := OP_RETIRE;
  c.level := 1;
  c.addr := sw_live.word.base;
  c.size := sw_live.word.size;
  sw_request(c);
end;

rule "sw commit"
  reg_state = R_IDLE & !ack_sync & sw_op.op = OP_NONE & sw_root_written
  & (!sw_live.valid
     | (sw_retired_root & (sw_child = CH_REUSE | sw_retired_child)))
==>
var c : command;
begin
  clear_command(c);
  c.op := OP_COMMIT;
  c.addr := sw_root;
  sw_request(c);
end;

-- Software repeats a node write that a port reset abandoned
rule "sw repeat abandoned write"
  reg_state = R_IDLE & !ack_sync & sw_op.op = OP_WRITE
==>
begin
  sw_request(sw_op);
end;

-- ============================================================================
-- Register port, reg_clk side
-- ============================================================================

rule "reg ack seen"
  reg_state = R_REQ & ack_sync
==>
begin
  if ack_id != held_id then
    error "acknowledge of an earlier request";
  endif;

  switch sw_op.op
  case OP_ALLOC:
    if !alloc_fail then
      if sw_op.level = 0 then
        sw_root_alloc := true;
        sw_root := alloc_base;
      else
        sw_child := CH_ALLOCATED;
        sw_child_base := alloc_base;
        sw_child_size := sw_op.size;
      endif;
    endif;
  case OP_WRITE:
    if sw_op.level = 0 then
      sw_root_written := true;
    else
      sw_child_written[sw_op.addr - sw_child_base] := true;
    endif;
  case OP_RETIRE:
    if sw_op.level = 0 then
      sw_retired_root := true;
    else
      sw_retired_child := true;
    endif;
  case OP_COMMIT:
    sw_live.valid := true;
    sw_live.root := sw_root;
    undefine sw_live.word;
    sw_live.word.base := sw_child_base;
    sw_live.word.size := sw_child_size;
    sw_child := CH_NONE;
    undefine sw_child_base;
    undefine sw_child_size;
    for p : size_t do sw_child_written[p] := false; endfor;
    sw_root_alloc := false;
    undefine sw_root;
    sw_root_written := false;
    sw_retired_root := false;
    sw_retired_child := false;
  else
    error "acknowledge without a request";
  endswitch;

  clear_command(sw_op);
  clear_command(held);
  undefine alloc_base;
  alloc_fail := false;
  req_level := false;
  reg_state := R_WAIT_LOW;
end;

rule "reg ack low"
  reg_state = R_WAIT_LOW & !ack_sync
==>
begin
  reg_state := R_IDLE;
end;

-- A port reset is tried during a node write only, because software can
-- repeat a write without harm and recovers other operations by reading
-- STATUS and ALLOC.
rule "reg reset"
  reg_state = R_REQ & sw_op.op = OP_WRITE
==>
begin
  cover "port reset while the core executes the write"
    core_state = C_WAIT_ANSWER;
  req_level := false;
  reg_state := R_RESET;
end;

-- The minimum reg_rst_n length covers the longest core operation and the
-- return of request and acknowledge through both synchronizers.
rule "reg reset end"
  reg_state = R_RESET
  & !req_sync & !ack_level & !ack_sync & core_state = C_IDLE
==>
begin
  cover "port reset ends after the core finished the write"
    level[0].queued = 0 & level[1].queued = 0;
  reg_state := R_IDLE;
end;

-- ============================================================================
-- Synchronizers
-- ============================================================================

rule "request crosses"
  req_sync != req_level
==>
begin
  req_sync := req_level;
end;

rule "acknowledge crosses"
  ack_sync != ack_level
==>
begin
  ack_sync := ack_level;
end;

-- ============================================================================
-- Hub
-- ============================================================================

rule "hub takes request"
  core_state = C_IDLE & req_sync & !ack_level
==>
begin
  core_op := held;
  core_id := held_id;
  if (core_op.op = OP_RETIRE | core_op.op = OP_COMMIT) & commit_busy then
    core_state := C_WITHHELD;
  else
    issue(core_op);
  endif;
end;

rule "hub releases withheld request"
  core_state = C_WITHHELD & !commit_busy
==>
begin
  cover "RETIRE withheld until FOLD" core_op.op = OP_RETIRE;
  issue(core_op);
end;

rule "hub drops acknowledge"
  core_state = C_DONE & !req_sync
==>
begin
  ack_level := false;
  undefine ack_id;
  undefine core_id;
  core_state := C_IDLE;
end;

rule "hub receives answer"
  answer.op != OP_NONE
==>
begin
  if core_state != C_WAIT_ANSWER | answer.op != core_op.op then
    error "unexpected answer at the hub";
  endif;
  if answer.op = OP_ALLOC then
    alloc_fail := answer.fail;
    if answer.fail then
      undefine alloc_base;
    else
      alloc_base := answer.base;
    endif;
  endif;
  undefine answer;
  answer.op := OP_NONE;
  finish_core();
end;

rule "hub receives epoch event"
  event_count > 0
==>
var fold : command;
begin
  switch events[0]
  case EV_SWAPPED:
    if core_state != C_WAIT_SWAP | commit_busy then
      error "unexpected swap at the hub";
    endif;
    commit_busy := true;
    finish_core();
  case EV_DRAINED:
    if !commit_busy | fold_sent then
      error "unexpected drain at the hub";
    endif;
    clear_command(fold);
    fold.op := OP_FOLD;
    for l : level_t do
      spine_push(l, fold);
    endfor;
    fold_sent := true;
  endswitch;
  if event_count = 2 then
    events[0] := events[1];
  else
    undefine events[0];
  endif;
  undefine events[1];
  event_count := event_count - 1;
end;

-- FOLD has no answer. The hub counts a fixed number of cycles, which covers
-- the farthest level, so the count ends once every level has applied it.
rule "hub fold count ends"
  fold_sent
  & forall l : level_t do level[l].queued = 0 & !level[l].fold endforall
==>
begin
  fold_sent := false;
  commit_busy := false;
end;

-- ============================================================================
-- Levels
-- ============================================================================

ruleset l : level_t do
  rule "level captures spine command"
    level[l].queued > 0
  ==>
  var c : command;
  begin
    c := level[l].spine[0];
    level[l].spine[0] := level[l].spine[1];
    clear_command(level[l].spine[1]);
    level[l].queued := level[l].queued - 1;

    if c.op = OP_FOLD then
      cover "FOLD reaches a level that holds a node operation"
        level[l].hold.op != OP_NONE;
      if level[l].fold then
        error "unexpected FOLD at a level";
      endif;
      level[l].fold := true;
    else
      if level[l].hold.op != OP_NONE then
        error "unexpected node operation at a level";
      endif;
      level[l].hold := c;
    endif;
  end;

  rule "level applies FOLD"
    level[l].fold
  ==>
  begin
    for n : node_t do
      if level[l].retired[n] then
        level[l].free[n] := true;
        level[l].retired[n] := false;
        undefine level[l].mem[n];
      endif;
    endfor;
    level[l].fold := false;
  end;

  rule "level executes node operation"
    level[l].hold.op != OP_NONE & answer.op = OP_NONE
  ==>
  var c     : command;
      found : boolean;
      base  : node_t;
      nodes : node_t;
      all   : boolean;
  begin
    c := level[l].hold;
    undefine answer;
    answer.op := c.op;
    answer.fail := false;

    switch c.op
    case OP_ALLOC:
      nodes := block_nodes(c.size);
      found := false;
      for b : node_t do
        if !found & b % nodes = 0 then
          all := true;
          for n : node_t do
            if n >= b & n < b + nodes & !level[l].free[n] then
              all := false;
            endif;
          endfor;
          if all then
            found := true;
            base := b;
          endif;
        endif;
      endfor;
      if found then
        for n : node_t do
          if n >= base & n < base + nodes then
            if in_tree(snap_live, l, n)
               | (draining & in_tree(snap_drain, l, n)) then
              error "ALLOC hands out a node in use";
            endif;
            level[l].free[n] := false;
          endif;
        endfor;
        answer.base := base;
        cover "freed child block allocated again"
          l = 1 & base = 0 & snap_live.valid;
      else
        answer.fail := true;
        cover "ALLOC fails while the old tree drains" draining;
      endif;
    case OP_WRITE:
      if in_tree(snap_live, l, c.addr)
         | (draining & in_tree(snap_drain, l, c.addr)) then
        error "WRITE of a node in use";
      endif;
      if l = 0 then
        level[l].mem[c.addr] := c.word;
      endif;
    case OP_RETIRE:
      nodes := block_nodes(c.size);
      for n : node_t do
        if n >= c.addr - c.addr % nodes & n < c.addr - c.addr % nodes + nodes then
          level[l].retired[n] := true;
        endif;
      endfor;
    else
      error "unexpected node operation at a level";
    endswitch;

    clear_command(level[l].hold);
  end;
end;

-- ============================================================================
-- Epoch unit
-- ============================================================================

rule "epoch unit swaps"
  commit_req.op != OP_NONE
==>
var n : node_t;
begin
  if draining then
    error "unexpected commit while the old epoch drains";
  endif;

  snap_drain := snap_live;
  n := commit_req.addr;
  snap_live.valid := true;
  snap_live.root := n;
  snap_live.word := level[0].mem[n];

  drain_count := live_count;
  live_count := 0;
  live_epoch := (live_epoch + 1) % EPOCHS;
  live_root := n;
  root_valid := true;
  draining := true;
  clear_command(commit_req);
  event_push(EV_SWAPPED);
end;

rule "epoch unit drained"
  draining & drain_count = 0
==>
begin
  draining := false;
  undefine snap_drain;
  snap_drain.valid := false;
  event_push(EV_DRAINED);
end;

rule "key accepted"
  keys_in_flight() < KEYS & !stage[0].valid
==>
begin
  stage[0].valid := true;
  stage[0].epoch := live_epoch;
  stage[0].done := !root_valid;
  if root_valid then
    stage[0].node := live_root;
  endif;
  live_count := live_count + 1;
end;

ruleset p : size_t do
rule "key reads level 0"
  stage[0].valid & !stage[1].valid
==>
var t    : snapshot;
    word : node_word;
begin
  stage[1] := stage[0];
  clear_key(stage[0]);

  if !stage[1].done then
    stage[1].pick := p;
    t := tree_of(stage[1].epoch);
    if level[0].free[stage[1].node] then
      error "key reads a free node in level 0";
    endif;
    word := level[0].mem[stage[1].node];
    if stage[1].node != t.root | word != t.word then
      error "key sees a level 0 node of another tree";
    endif;
    if word.size = 0 then
      stage[1].pick := 0;
    endif;
    stage[1].node := word.base + stage[1].pick;
  endif;
end;
end;

rule "key reads level 1 and retires"
  stage[1].valid
==>
var t : snapshot;
begin
  if !stage[1].done then
    t := tree_of(stage[1].epoch);
    cover "key of the draining epoch reads level 1 after the swap"
      stage[1].epoch != live_epoch;
    cover "key walks a shared child block"
      stage[1].epoch != live_epoch & snap_live.word.base = t.word.base;
    if level[1].free[stage[1].node] then
      error "key reads a free node in level 1";
    endif;
    if stage[1].node != t.word.base + stage[1].pick then
      error "key walks a level 1 node of another tree";
    endif;
  endif;

  if stage[1].epoch = live_epoch then
    live_count := live_count - 1;
  elsif draining & stage[1].epoch = prev_epoch(live_epoch) then
    drain_count := drain_count - 1;
  else
    error "result of an epoch that is neither live nor draining";
  endif;
  clear_key(stage[1]);
end;

-- ============================================================================
-- Checks
-- ============================================================================

invariant "live tree never free"
  forall l : level_t do forall n : node_t do
    in_tree(snap_live, l, n) -> !level[l].free[n]
  endforall endforall;

invariant "draining tree never free"
  forall l : level_t do forall n : node_t do
    (draining & in_tree(snap_drain, l, n)) -> !level[l].free[n]
  endforall endforall;

invariant "shadow never free"
  forall l : level_t do forall n : node_t do
    in_shadow(l, n) -> !level[l].free[n]
  endforall endforall;

invariant "in-flight counts"
  live_count = keys_of_epoch(live_epoch)
  & (draining -> drain_count = keys_of_epoch(prev_epoch(live_epoch)))
  & (!draining -> drain_count = 0)
  & keys_in_flight() = live_count + drain_count;

-- Between operations every node is free, live or in the shadow, and only
-- live nodes that the shadow replaces are retired.
invariant "no node leaks"
  (reg_state = R_IDLE & core_state = C_IDLE & !commit_busy & !draining
   & sw_op.op = OP_NONE)
  ->
  forall l : level_t do forall n : node_t do
    (!level[l].free[n] = (in_tree(snap_live, l, n) | in_shadow(l, n)))
    & (level[l].retired[n] -> in_tree(snap_live, l, n))
  endforall endforall;

invariant "software and epoch unit agree on the live tree"
  core_state = C_IDLE ->
  (sw_live.valid = snap_live.valid
   & (sw_live.valid ->
     sw_live.root = snap_live.root & sw_live.word.base = snap_live.word.base
     & sw_live.word.size = snap_live.word.size));

liveness "software gets back to an idle port"
  reg_state = R_IDLE & sw_op.op = OP_NONE & !commit_busy;
