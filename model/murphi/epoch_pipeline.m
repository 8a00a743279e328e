-- ============================================================================
-- epoch_pipeline.m : epoch unit loop and spine to one level, per cycle
-- ============================================================================

const
  NODES     : 3;
  EPOCHS    : 4;
  KEY_STAGES: 3;
  FOLD_EDGES: 3;

type
  node_t  : 0..NODES-1;
  epoch_t : 0..EPOCHS-1;
  count_t : 0..KEY_STAGES;
  age_t   : 0..FOLD_EDGES;

  op_t : enum { OP_NONE, OP_ALLOC, OP_RETIRE, OP_COMMIT, OP_FOLD };

  key_rec : record
    valid : boolean;
    epoch : epoch_t;
    root  : node_t;
    done  : boolean;
  end;

  spine_stage : record
    wake : boolean;
    op   : op_t;
    addr : node_t;
  end;

  answer_rec : record
    valid : boolean;
    op    : op_t;
    base  : node_t;
    fail  : boolean;
  end;

  search_rec : record
    valid : boolean;
    base  : node_t;
    fail  : boolean;
  end;

  hub_phase_t : enum { H_IDLE, H_WAIT_ANSWER, H_ACK };

  state : record
    -- Key input register and result register
    key         : array [0..KEY_STAGES-1] of key_rec;

    -- Epoch unit
    live_epoch  : epoch_t;
    live_root   : node_t;
    root_valid  : boolean;
    live_count  : count_t;
    drain_count : count_t;
    draining    : boolean;
    drain_root  : node_t;
    commit_busy : boolean;
    fold_req    : boolean;
    fold_age    : age_t;

    -- Hub: wake register, command register, pair stages
    hub_phase   : hub_phase_t;
    hub_wake    : spine_stage;
    hub_cmd     : spine_stage;
    near        : spine_stage;
    far         : spine_stage;
    rsp_far     : answer_rec;
    rsp_near    : answer_rec;
    alloc_base  : node_t;
    alloc_fail  : boolean;

    -- Level at the far pair stage
    gate_en     : boolean;
    hold        : spine_stage;
    fold        : boolean;
    search      : search_rec;
    answer      : answer_rec;
    free        : array [node_t] of boolean;
    retired     : array [node_t] of boolean;

    -- Register port and software
    port_op     : op_t;
    port_addr   : node_t;
    sw_shadow   : node_t;
    sw_has_shadow : boolean;
    sw_retired  : boolean;
  end;

var
  s : state;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_stage(var x : spine_stage);
begin
  undefine x;
  x.wake := false;
  x.op := OP_NONE;
end;

procedure clear_answer(var x : answer_rec);
begin
  undefine x;
  x.valid := false;
end;

function keys_of(o : state; e : epoch_t) : count_t;
var count : count_t;
begin
  count := 0;
  for k : 0..KEY_STAGES-1 do
    if o.key[k].valid & o.key[k].epoch = e then count := count + 1; endif;
  endfor;
  return count;
end;

function prev_epoch(e : epoch_t) : epoch_t;
begin
  return (e + EPOCHS - 1) % EPOCHS;
end;

-- ============================================================================
-- Reset state (idle engine, every gate closed)
-- ============================================================================

startstate "reset"
begin
  undefine s;
  for k : 0..KEY_STAGES-1 do
    s.key[k].valid := false;
  endfor;

  s.live_epoch := 0;
  s.root_valid := false;
  s.live_count := 0;
  s.drain_count := 0;
  s.draining := false;
  s.commit_busy := false;
  s.fold_req := false;
  s.fold_age := 0;

  s.hub_phase := H_IDLE;
  clear_stage(s.hub_wake);
  clear_stage(s.hub_cmd);
  clear_stage(s.near);
  clear_stage(s.far);
  clear_answer(s.rsp_far);
  clear_answer(s.rsp_near);
  s.alloc_fail := false;

  s.gate_en := false;
  clear_stage(s.hold);
  s.fold := false;
  s.search.valid := false;
  clear_answer(s.answer);
  for n : node_t do
    s.free[n] := true;
    s.retired[n] := false;
  endfor;

  s.port_op := OP_NONE;
  s.sw_has_shadow := false;
  s.sw_retired := false;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- request: 0 none, 1 ALLOC, 2 RETIRE of the live root, 3 COMMIT of the shadow
ruleset accept : boolean; request : 0..3 do
rule "clock edge"
  (request = 0)
  | (s.port_op = OP_NONE
     & ((request = 1 & !s.sw_has_shadow)
        | (request = 2 & s.root_valid & !s.sw_retired)
        | (request = 3 & s.sw_has_shadow & (!s.root_valid | s.sw_retired))))
==>
var o           : state;
    retire      : boolean;
    retire_live : boolean;
    retire_old  : boolean;
    swap        : boolean;
    issue       : spine_stage;
    found       : boolean;
    base        : node_t;
    cmd_valid   : boolean;
begin
  o := s;

  -- Result register retires
  retire := o.key[KEY_STAGES-1].valid;
  retire_live := retire & o.key[KEY_STAGES-1].epoch = o.live_epoch;
  retire_old := retire & o.draining
                & o.key[KEY_STAGES-1].epoch = prev_epoch(o.live_epoch);
  if retire & !retire_live & !retire_old then
    error "result of an epoch that is neither live nor draining";
  endif;

  -- Key pipeline, stamped with the values before any swap at this edge
  for k := KEY_STAGES-1 to 1 by -1 do
    s.key[k] := o.key[k-1];
  endfor;
  undefine s.key[0];
  s.key[0].valid := accept;
  if accept then
    s.key[0].epoch := o.live_epoch;
    s.key[0].done := !o.root_valid;
    if o.root_valid then
      s.key[0].root := o.live_root;
    endif;
  endif;

  -- Epoch unit loop: counters, drained test, swap
  swap := o.port_op = OP_COMMIT & o.hub_phase = H_IDLE & !o.commit_busy;
  cover "accept, retire and swap at one edge" swap & accept & retire;
  cover "key of the old epoch retires while it drains" retire_old;

  if swap then
    if o.draining | retire_old then
      error "swap while the old epoch drains";
    endif;
    s.drain_count := o.live_count + (accept ? 1 : 0) - (retire_live ? 1 : 0);
    s.live_count := 0;
    s.live_epoch := (o.live_epoch + 1) % EPOCHS;
    s.live_root := o.port_addr;
    s.root_valid := true;
    s.commit_busy := true;
    if s.drain_count = 0 then
      s.fold_req := true;
    else
      s.draining := true;
      if o.root_valid then
        s.drain_root := o.live_root;
      endif;
    endif;
  else
    s.live_count := o.live_count + (accept ? 1 : 0) - (retire_live ? 1 : 0);
    s.drain_count := o.drain_count - (retire_old ? 1 : 0);
    if retire_old & o.drain_count = 1 then
      s.draining := false;
      s.fold_req := true;
      undefine s.drain_root;
    endif;
  endif;

  -- Hub: FOLD first, then the port's node operation
  clear_stage(issue);
  if o.fold_req then
    issue.op := OP_FOLD;
    s.fold_req := false;
  elsif o.hub_phase = H_IDLE
        & (o.port_op = OP_ALLOC
           | (o.port_op = OP_RETIRE & !o.commit_busy)) then
    issue.op := o.port_op;
    if o.port_op = OP_RETIRE then
      issue.addr := o.port_addr;
    endif;
    s.hub_phase := H_WAIT_ANSWER;
  endif;
  if issue.op != OP_NONE then
    issue.wake := true;
  endif;

  -- Spine: wake one cycle ahead of the command on the same path
  s.hub_wake := issue;
  s.hub_cmd := o.hub_wake;
  s.hub_cmd.wake := false;
  s.near := o.hub_cmd;
  s.near.wake := o.hub_wake.wake;
  s.far := o.near;
  s.far.wake := o.near.wake;

  -- commit_busy falls at the edge at which the far level applies FOLD
  if o.hub_cmd.op = OP_FOLD then
    s.fold_age := 1;
  elsif o.fold_age > 0 & o.fold_age < FOLD_EDGES then
    s.fold_age := o.fold_age + 1;
  elsif o.fold_age = FOLD_EDGES then
    s.fold_age := 0;
    s.commit_busy := false;
  endif;

  -- Answers return through the pair stages
  s.rsp_far := o.answer;
  s.rsp_near := o.rsp_far;
  if o.rsp_near.valid then
    if o.hub_phase != H_WAIT_ANSWER | o.rsp_near.op != o.port_op then
      error "unexpected answer at the hub";
    endif;
    if o.rsp_near.op = OP_ALLOC then
      s.alloc_base := o.rsp_near.base;
      s.alloc_fail := o.rsp_near.fail;
    endif;
    s.hub_phase := H_ACK;
  endif;

  -- Level root gate: the enable register is on the ungated clock
  cmd_valid := o.far.op != OP_NONE;
  s.gate_en := o.far.wake | cmd_valid | o.hold.op != OP_NONE | o.fold
               | o.search.valid | o.answer.valid;
  if cmd_valid & !o.gate_en then
    error "spine command reaches a level whose gate is closed";
  endif;
  cover "command wakes an idle level"
    cmd_valid & o.hold.op = OP_NONE & !o.fold & !o.search.valid
    & !o.answer.valid;
  cover "RETIRE withheld while commit busy"
    o.port_op = OP_RETIRE & o.commit_busy & o.hub_phase = H_IDLE;

  if o.gate_en then
    -- Command capture
    clear_stage(s.hold);
    s.fold := false;
    if cmd_valid then
      if o.far.op = OP_FOLD then
        if o.fold then
          error "unexpected FOLD at the level";
        endif;
        s.fold := true;
      else
        if o.hold.op != OP_NONE | o.search.valid then
          error "unexpected node operation at the level";
        endif;
        s.hold := o.far;
        s.hold.wake := false;
      endif;
    endif;

    -- ALLOC search stage, lowest free node
    undefine s.search;
    s.search.valid := false;
    if o.hold.op = OP_ALLOC then
      found := false;
      for n : node_t do
        if !found & o.free[n] then
          found := true;
          base := n;
        endif;
      endfor;
      s.search.valid := true;
      s.search.fail := !found;
      if found then
        s.search.base := base;
      endif;
    endif;

    cover "ALLOC clear and FOLD at one edge"
      o.search.valid & !o.search.fail & o.fold
      & exists n : node_t do o.retired[n] endexists;

    -- Bitmaps: one next-state expression on the current value
    for n : node_t do
      s.free[n] := (o.free[n] | (o.fold & o.retired[n]))
                   & !(o.search.valid & !o.search.fail & o.search.base = n);
      s.retired[n] := (o.retired[n] & !o.fold)
                      | (o.hold.op = OP_RETIRE & o.hold.addr = n);
    endfor;
    if o.hold.op = OP_RETIRE & o.fold then
      error "RETIRE and FOLD at the level in one cycle";
    endif;

    -- Answer register
    clear_answer(s.answer);
    if o.hold.op = OP_RETIRE then
      s.answer.valid := true;
      s.answer.op := OP_RETIRE;
      s.answer.fail := false;
    elsif o.search.valid then
      s.answer.valid := true;
      s.answer.op := OP_ALLOC;
      s.answer.fail := o.search.fail;
      if !o.search.fail then
        s.answer.base := o.search.base;
        if (o.root_valid & o.live_root = o.search.base)
           | (o.draining & !isundefined(o.drain_root)
              & o.drain_root = o.search.base) then
          error "ALLOC hands out a node in use";
        endif;
      endif;
    endif;
  endif;

  -- Register port and software
  if o.hub_phase = H_ACK then
    switch o.port_op
    case OP_ALLOC:
      if !o.alloc_fail then
        s.sw_shadow := o.alloc_base;
        s.sw_has_shadow := true;
      endif;
      undefine s.alloc_base;
      s.alloc_fail := false;
    case OP_RETIRE:
      s.sw_retired := true;
    endswitch;
    s.port_op := OP_NONE;
    undefine s.port_addr;
    s.hub_phase := H_IDLE;
  elsif swap then
    s.sw_has_shadow := false;
    undefine s.sw_shadow;
    s.sw_retired := false;
    s.port_op := OP_NONE;
    undefine s.port_addr;
  elsif o.port_op = OP_NONE then
    switch request
    case 1:
      s.port_op := OP_ALLOC;
    case 2:
      s.port_op := OP_RETIRE;
      s.port_addr := o.live_root;
    case 3:
      s.port_op := OP_COMMIT;
      s.port_addr := o.sw_shadow;
    endswitch;
  endif;
end;
end;

-- ============================================================================
-- Checks
-- ============================================================================

invariant "in-flight counts"
  s.live_count = keys_of(s, s.live_epoch)
  & (s.draining -> s.drain_count = keys_of(s, prev_epoch(s.live_epoch)))
  & (!s.draining -> s.drain_count = 0);

invariant "in-flight keys use nodes that are not free"
  forall k : 0..KEY_STAGES-1 do
    (s.key[k].valid & !s.key[k].done) -> !s.free[s.key[k].root]
  endforall;

invariant "in-flight keys belong to the live or the draining epoch"
  forall k : 0..KEY_STAGES-1 do
    s.key[k].valid ->
      (s.key[k].epoch = s.live_epoch
       | (s.draining & s.key[k].epoch = prev_epoch(s.live_epoch)
          & (s.key[k].done | s.key[k].root = s.drain_root)))
  endforall;

invariant "live root and shadow never free"
  (s.root_valid -> !s.free[s.live_root])
  & (s.sw_has_shadow -> !s.free[s.sw_shadow]);

invariant "no node leaks"
  (s.port_op = OP_NONE & !s.commit_busy & s.hub_phase = H_IDLE
   & s.hub_wake.op = OP_NONE & s.hub_cmd.op = OP_NONE
   & s.near.op = OP_NONE & s.far.op = OP_NONE)
  ->
  forall n : node_t do
    (!s.free[n] = ((s.root_valid & s.live_root = n)
                   | (s.sw_has_shadow & s.sw_shadow = n)))
    & (s.retired[n] -> (s.root_valid & s.live_root = n))
  endforall;

liveness "every operation completes"
  s.port_op = OP_NONE & !s.commit_busy;
