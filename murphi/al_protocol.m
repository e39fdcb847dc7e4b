const
  NAL      : 4;   -- antenna-layers, two per update lane
  NTONE    : 2;   -- tones per AL
  NNUM     : 4;   -- sounding numbers modulo NNUM
  NFIFO    : 2;   -- block FIFO slots
  NFRONT   : 3;   -- soundings sent by the front end
  NID      : 4;   -- ghost sounding identities modulo NID
  NLOST    : 2;   -- blocks lost on the link
  NDUP     : 0;   -- repeated blocks
  NLOSS    : 0;   -- link losses
  NRXRST   : 0;   -- rx domain resets
  NCORERST : 0;   -- core domain resets
  RESTART  : 0;   -- 1 lets the front end restart its numbering

  -- 0 follows the specification, every other value breaks one rule
  VARIANT  : 0;
  V_NO_INTERLOCK     : 1;   -- resolutions for I ignore the readout of R
  V_LINKDOWN_INFLIGHT: 2;   -- link-down stale fires with a block in flight
  V_FLUSH_EARLY      : 3;   -- rx flush drops the blocks that the lanes hold
  V_EARLY_COMMIT     : 4;   -- record written with the first state write
  V_KEEP_GEN         : 5;   -- core reset keeps the generation bits

type
  al_t    : 0..NAL-1;
  alc_t   : 0..NAL;
  tone_t  : 0..NTONE-1;
  num_t   : 0..NNUM-1;
  tag_t   : 0..NFRONT;      -- front-end sounding whose pilots made the state
  id_t    : 0..NID-1;
  lane_t  : 0..1;
  slot_t  : 0..NFIFO-1;
  count_t : 0..NFIFO;

  block_t : record
    num   : num_t;
    al    : al_t;
    first : boolean;
    tag   : tag_t;
  end;

  record_t : record
    valid : boolean;
    stale : boolean;
    gen   : boolean;
  end;

  result_t : enum { UNRESOLVED, COMMITTED, STALE };
  ghost_t : record
    result : result_t;
    tag    : tag_t;         -- data that the readout must see, 0 for no estimate
  end;

  update_state_t : enum { U_IDLE, U_HELD, U_WRITE };
  update_lane_t : record
    state : update_state_t;
    blk   : block_t;
    tone  : tone_t;
  end;

  readout_state_t : enum { R_IDLE, R_READ };
  readout_lane_t : record
    state  : readout_state_t;
    al     : al_t;
    expect : tag_t;
    tone   : tone_t;
  end;

  dispatch_state_t : enum { D_IDLE, D_CLOSE, D_OPEN, D_SKIP, D_HAND, D_WINDOW };

var
  -- FRONT END AND LINK
  fe_count    : 0..NFRONT;
  fe_num      : num_t;
  fe_al       : alc_t;
  fe_first    : boolean;
  fe_last     : block_t;
  lost_left   : 0..NLOST;
  dup_left    : 0..NDUP;
  loss_left   : 0..NLOSS;
  rxrst_left  : 0..NRXRST;
  corerst_left: 0..NCORERST;
  link_up     : boolean;
  flush_pending : boolean;

  -- BLOCK FIFO
  fifo        : array [slot_t] of block_t;
  fifo_count  : count_t;

  -- SOUNDINGS
  have_sounding : boolean;
  split       : boolean;    -- readout sounding differs from ingest sounding
  i_num       : num_t;
  i_gen       : boolean;
  i_id        : id_t;
  r_gen       : boolean;
  r_id        : id_t;
  in_al       : alc_t;
  rd_al       : alc_t;
  window_armed : boolean;
  window_req  : boolean;

  -- DISPATCHER AND LANES
  dispatch    : dispatch_state_t;
  held        : block_t;
  update      : array [lane_t] of update_lane_t;
  readout     : array [lane_t] of readout_lane_t;

  -- PER-AL TABLE AND STATE MEMORY
  table       : array [al_t] of record_t;
  memory      : array [al_t] of array [tone_t] of tag_t;

  -- GHOST STATE
  committed_tag : array [al_t] of tag_t;
  ghost_i     : array [al_t] of ghost_t;
  ghost_r     : array [al_t] of ghost_t;
  out_valid   : boolean;
  out_id      : id_t;
  out_al      : al_t;

-- HELPERS

function newer(a : num_t; b : num_t) : boolean;
var d : 0..NNUM-1;
begin
  d := (a + NNUM - b) % NNUM;
  return d >= 1 & d <= NNUM / 2 - 1;
end;

function readout_gen() : boolean;
begin
  if split then return r_gen; else return i_gen; endif;
end;

function readout_id() : id_t;
begin
  if split then return r_id; else return i_id; endif;
end;

function resolved_for_r(k : al_t) : boolean;
begin
  return table[k].gen = readout_gen();
end;

function ghost_of_r(k : al_t) : ghost_t;
begin
  if split then return ghost_r[k]; else return ghost_i[k]; endif;
end;

-- Readout of AL k for R has read its last state.
function readout_passed(k : al_t) : boolean;
begin
  return k < rd_al & !(readout[k % 2].state = R_READ & readout[k % 2].al = k);
end;

function interlock_free(k : al_t) : boolean;
begin
  return VARIANT = V_NO_INTERLOCK | !split | readout_passed(k);
end;

function nothing_in_flight() : boolean;
begin
  return fifo_count = 0 & dispatch = D_IDLE
       & update[0].state = U_IDLE & update[1].state = U_IDLE;
end;

function drained() : boolean;
begin
  return fifo_count = 0 & dispatch = D_IDLE & !window_req & !flush_pending
       & update[0].state = U_IDLE & update[1].state = U_IDLE
       & readout[0].state = R_IDLE & readout[1].state = R_IDLE
       & (!have_sounding | (!split & rd_al = NAL));
end;

procedure clear_update_lane(p : lane_t);
begin
  update[p].state := U_IDLE;
  undefine update[p].blk;
  undefine update[p].tone;
end;

procedure clear_readout_lane(p : lane_t);
begin
  readout[p].state := R_IDLE;
  undefine readout[p].al;
  undefine readout[p].expect;
  undefine readout[p].tone;
end;

procedure fifo_pop();
begin
  for s : slot_t do
    if s + 1 < fifo_count then fifo[s] := fifo[s + 1]; endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure fifo_push(b : block_t);
begin
  assert fifo_count < NFIFO "block FIFO overflow";
  fifo[fifo_count] := b;
  fifo_count := fifo_count + 1;
end;

procedure fifo_flush();
begin
  fifo_count := 0;
  undefine fifo;
end;

-- TABLE MESSAGES

procedure table_commit(k : al_t; b : block_t);
begin
  if !have_sounding | b.num != i_num then
    error "commit for a sounding that is not the ingest sounding";
  endif;
  switch ghost_i[k].result
    case UNRESOLVED:
      table[k].valid := true;
      table[k].stale := false;
      table[k].gen := i_gen;
      committed_tag[k] := b.tag;
      ghost_i[k].result := COMMITTED;
      ghost_i[k].tag := b.tag;
    else
      error "commit for an AL already resolved";
  endswitch;
end;

procedure table_stale(k : al_t);
begin
  switch ghost_i[k].result
    case UNRESOLVED:
      table[k].stale := true;
      table[k].gen := i_gen;
      ghost_i[k].result := STALE;
      if table[k].valid then
        ghost_i[k].tag := committed_tag[k];
      else
        ghost_i[k].tag := 0;
      endif;
    else
      error "stale declaration for an AL already resolved";
  endswitch;
end;

-- SOUNDING OPEN

procedure open_sounding(n : num_t);
begin
  if have_sounding then
    assert !split "third sounding opened";
    split := true;
    r_gen := i_gen;
    r_id := i_id;
    ghost_r := ghost_i;
    i_gen := !i_gen;
    i_id := (i_id + 1) % NID;
  else
    have_sounding := true;
    split := false;
    rd_al := 0;
    i_gen := true;
    i_id := 0;
    out_valid := true;
    out_id := 0;
    out_al := 0;
  endif;
  i_num := n;
  in_al := 0;
  window_armed := true;
  window_req := false;
  for k : al_t do
    ghost_i[k].result := UNRESOLVED;
    undefine ghost_i[k].tag;
  endfor;
end;

procedure dispatcher_settle();
begin
  switch dispatch
    case D_SKIP:
      if in_al = held.al then dispatch := D_HAND; endif;
    case D_CLOSE:
      if in_al = NAL then dispatch := D_OPEN; endif;
    case D_WINDOW:
      if in_al = NAL then dispatch := D_IDLE; endif;
  endswitch;
end;

-- UPDATE LANE MESSAGES

procedure lane_receive(p : lane_t; b : block_t);
begin
  switch update[p].state
    case U_IDLE:
      update[p].state := U_HELD;
      update[p].blk := b;
    else
      error "update lane got a block while busy";
  endswitch;
end;

-- READOUT LANE MESSAGES

-- Blocks are committed to the output buffer in descriptor order, so the
-- order is checked here.
procedure readout_receive(k : al_t);
var p : lane_t;
var g : ghost_t;
begin
  p := k % 2;
  g := ghost_of_r(k);
  switch readout[p].state
    case R_IDLE:
      if g.result = UNRESOLVED then
        error "readout of an AL not resolved for its sounding";
      endif;
      if table[k].stale != (g.result = STALE) then
        error "stale flag differs from the resolution";
      endif;
      if table[k].valid != (g.tag != 0) then
        error "no-estimate flag differs from the resolution";
      endif;
      if !out_valid | k != out_al | readout_id() != out_id then
        error "output block out of order";
      endif;
      if out_al = NAL - 1 then
        out_al := 0;
        out_id := (out_id + 1) % NID;
      else
        out_al := out_al + 1;
      endif;
      if table[k].valid then
        readout[p].state := R_READ;
        readout[p].al := k;
        readout[p].expect := g.tag;
        readout[p].tone := 0;
      endif;
    else
      error "readout lane got a descriptor while busy";
  endswitch;
end;

-- RESETS

procedure reset_core();
begin
  have_sounding := false;
  split := false;
  undefine i_num;
  undefine i_gen;
  undefine i_id;
  undefine r_gen;
  undefine r_id;
  undefine in_al;
  undefine rd_al;
  window_armed := false;
  window_req := false;
  dispatch := D_IDLE;
  undefine held;
  for p : lane_t do
    clear_update_lane(p);
    clear_readout_lane(p);
  endfor;
  for k : al_t do
    table[k].valid := false;
    table[k].stale := false;
    if VARIANT != V_KEEP_GEN then
      table[k].gen := false;
    endif;
    committed_tag[k] := 0;
  endfor;
  undefine ghost_i;
  undefine ghost_r;
  fifo_flush();
  flush_pending := false;
  out_valid := false;
  undefine out_id;
  undefine out_al;
end;

startstate "power up"
begin
  fe_count := 0;
  fe_num := NNUM - 1;
  fe_al := NAL;
  fe_first := false;
  undefine fe_last;
  lost_left := NLOST;
  dup_left := NDUP;
  loss_left := NLOSS;
  rxrst_left := NRXRST;
  corerst_left := NCORERST;
  link_up := true;
  for k : al_t do
    table[k].gen := false;
    for t : tone_t do
      memory[k][t] := 0;
    endfor;
  endfor;
  reset_core();
end;

-- FRONT END

-- The first number is fixed because numbers only matter relative to each other.
ruleset n : num_t do
  rule "front end starts a sounding"
    fe_al = NAL & fe_count < NFRONT
    & (fe_count = 0 & n = 0 | fe_count > 0 & (RESTART = 1 | n = (fe_num + 1) % NNUM))
  ==>
  begin
    fe_count := fe_count + 1;
    fe_num := n;
    fe_al := 0;
    fe_first := true;
  end;
end;

rule "front end sends a block that arrives"
  fe_al < NAL & link_up & !flush_pending & fifo_count < NFIFO
==>
var b : block_t;
begin
  b.num := fe_num;
  b.al := fe_al;
  b.first := fe_first;
  b.tag := fe_count;
  fifo_push(b);
  fe_last := b;
  fe_first := false;
  fe_al := fe_al + 1;
end;

-- A failed CRC, a cut block, a full FIFO and a dead link all look like this.
rule "front end sends a block that is lost"
  fe_al < NAL & lost_left > 0
==>
var b : block_t;
begin
  b.num := fe_num;
  b.al := fe_al;
  b.first := fe_first;
  b.tag := fe_count;
  fe_last := b;
  fe_first := false;
  fe_al := fe_al + 1;
  lost_left := lost_left - 1;
end;

rule "front end repeats its last block"
  dup_left > 0 & !isundefined(fe_last.num) & link_up & !flush_pending
  & fifo_count < NFIFO
==>
begin
  fifo_push(fe_last);
  dup_left := dup_left - 1;
end;

-- LINK

rule "link lost"
  link_up & loss_left > 0
==>
begin
  link_up := false;
  loss_left := loss_left - 1;
end;

rule "link relocks"
  !link_up & !flush_pending
==>
begin
  link_up := true;
end;

rule "rx reset"
  rxrst_left > 0
==>
begin
  rxrst_left := rxrst_left - 1;
  link_up := false;
  flush_pending := true;
end;

-- The flush acknowledge waits for bf_core_idle, which is low from the
-- moment the dispatcher takes a block until its lane has written it.
rule "block FIFO flush completes"
  flush_pending
  & (VARIANT = V_FLUSH_EARLY
     | (dispatch = D_IDLE & update[0].state = U_IDLE & update[1].state = U_IDLE))
==>
begin
  if VARIANT = V_FLUSH_EARLY then
    for p : lane_t do
      clear_update_lane(p);
    endfor;
    if dispatch != D_WINDOW then
      dispatch := D_IDLE;
      undefine held;
    endif;
  endif;
  fifo_flush();
  flush_pending := false;
end;

rule "core reset"
  corerst_left > 0
==>
begin
  corerst_left := corerst_left - 1;
  reset_core();
end;

-- DISPATCHER

rule "dispatcher takes the head block"
  dispatch = D_IDLE & fifo_count > 0 & !flush_pending & !window_req
==>
var b : block_t;
begin
  b := fifo[0];
  fifo_pop();
  if !have_sounding then
    held := b;
    open_sounding(b.num);
    dispatch := D_SKIP;
  elsif b.num != i_num & (b.first | newer(b.num, i_num)) then
    held := b;
    dispatch := D_CLOSE;
  elsif b.num != i_num then
    -- old, discarded and counted
  elsif b.al < in_al then
    -- duplicate or late, discarded and counted
  else
    held := b;
    dispatch := D_SKIP;
  endif;
  dispatcher_settle();
end;

rule "dispatcher declares the next AL stale"
  (dispatch = D_CLOSE | dispatch = D_WINDOW | dispatch = D_SKIP)
  & interlock_free(in_al)
==>
begin
  table_stale(in_al);
  in_al := in_al + 1;
  dispatcher_settle();
end;

-- The sweep leaves blocks that the lanes still hold, so the open also waits
-- for their commits.
rule "dispatcher opens the next sounding"
  dispatch = D_OPEN & !split
  & forall k : al_t do table[k].gen = i_gen endforall
==>
begin
  open_sounding(held.num);
  dispatch := D_SKIP;
  dispatcher_settle();
end;

rule "dispatcher hands the block to its lane"
  dispatch = D_HAND & update[held.al % 2].state = U_IDLE
==>
begin
  lane_receive(held.al % 2, held);
  in_al := held.al + 1;
  dispatch := D_IDLE;
  undefine held;
end;

-- The window is longer than the front end takes to send a sounding, so it
-- expires only once the front end has finished sending.
rule "ingest window expires"
  have_sounding & window_armed & in_al < NAL & fe_al = NAL
==>
begin
  window_armed := false;
  window_req := true;
end;

rule "dispatcher starts the window sweep"
  dispatch = D_IDLE & window_req
==>
begin
  window_req := false;
  dispatch := D_WINDOW;
  dispatcher_settle();
end;

-- UPDATE LANES

ruleset p : lane_t do

  rule "update lane passes the interlock"
    update[p].state = U_HELD & interlock_free(update[p].blk.al)
  ==>
  begin
    update[p].state := U_WRITE;
    update[p].tone := 0;
    if VARIANT = V_EARLY_COMMIT then
      table_commit(update[p].blk.al, update[p].blk);
    endif;
  end;

  rule "update lane writes a tone"
    update[p].state = U_WRITE
  ==>
  var k : al_t;
  begin
    k := update[p].blk.al;
    memory[k][update[p].tone] := update[p].blk.tag;
    if update[p].tone = NTONE - 1 then
      if VARIANT != V_EARLY_COMMIT then
        table_commit(k, update[p].blk);
      endif;
      clear_update_lane(p);
    else
      update[p].tone := update[p].tone + 1;
    endif;
  end;

end;

-- READOUT

rule "readout takes the next resolved AL"
  have_sounding & rd_al < NAL & resolved_for_r(rd_al)
  & readout[rd_al % 2].state = R_IDLE
==>
begin
  readout_receive(rd_al);
  rd_al := rd_al + 1;
end;

ruleset p : lane_t do

  rule "readout lane reads a tone"
    readout[p].state = R_READ
  ==>
  var k : al_t;
  begin
    k := readout[p].al;
    if memory[k][readout[p].tone] != readout[p].expect then
      error "readout read a state of another sounding";
    endif;
    if readout[p].tone = NTONE - 1 then
      clear_readout_lane(p);
    else
      readout[p].tone := readout[p].tone + 1;
    endif;
  end;

end;

rule "readout moves to the ingest sounding"
  split & rd_al = NAL
  & readout[0].state = R_IDLE & readout[1].state = R_IDLE
==>
begin
  split := false;
  undefine r_gen;
  undefine r_id;
  undefine ghost_r;
  rd_al := 0;
end;

-- Stale only while nothing that could hold a good block for this AL is in
-- flight. With nothing in flight the waiting AL is exactly in_al.
rule "readout waits at an AL while the link is down"
  have_sounding & !split & rd_al < NAL & !resolved_for_r(rd_al) & !link_up
  & (VARIANT = V_LINKDOWN_INFLIGHT | nothing_in_flight())
==>
begin
  table_stale(rd_al);
  if in_al <= rd_al then
    in_al := rd_al + 1;
  endif;
end;

rule "nothing left to do"
  drained()
==>
begin
end;

-- PROPERTIES

invariant "readout sounding fully resolved ahead of the readout"
  have_sounding & split
  -> forall k : al_t do k >= rd_al -> table[k].gen = r_gen endforall;

liveness "readout and ingest drain"
  drained();

-- COVERAGE
-- A cover that is never hit fails the run. Those that need a fault or a
-- third sounding hold trivially in a run without it.

cover "update lane waits at the interlock"
  exists p : lane_t do
    update[p].state = U_HELD & !interlock_free(update[p].blk.al)
  endexists;

cover "stale declaration waits at the interlock"
  (dispatch = D_CLOSE | dispatch = D_WINDOW | dispatch = D_SKIP)
  & in_al < NAL & !interlock_free(in_al);

cover "open waits for the readout sounding"
  NFRONT < 3 | (dispatch = D_OPEN & split);

cover "open waits for a lane"
  dispatch = D_OPEN & !split
  & exists k : al_t do table[k].gen != i_gen endexists;

cover "readout waits for a commit"
  have_sounding & !split & rd_al < NAL & !resolved_for_r(rd_al)
  & exists p : lane_t do
      update[p].state = U_WRITE & update[p].blk.al = rd_al
    endexists;

cover "readout of R beside an update for I"
  split & (readout[0].state = R_READ | readout[1].state = R_READ)
  & (update[0].state = U_WRITE | update[1].state = U_WRITE);

cover "link down with a good block held for the waiting AL"
  NLOSS = 0
  | (!link_up & have_sounding & !split & rd_al < NAL
     & (dispatch = D_HAND & held.al = rd_al
        | exists p : lane_t do
            update[p].state != U_IDLE & update[p].blk.al = rd_al
          endexists));

cover "link down with nothing in flight"
  NLOSS = 0
  | (!link_up & have_sounding & !split & rd_al < NAL
     & !resolved_for_r(rd_al) & nothing_in_flight());

cover "rx flush waits for a lane half way through a block"
  NRXRST = 0
  | (flush_pending
     & exists p : lane_t do
         update[p].state = U_WRITE & update[p].tone > 0
       endexists);

cover "core reset can strike a lane half way through a block"
  NCORERST = 0
  | (corerst_left > 0
     & exists p : lane_t do
         update[p].state = U_WRITE & update[p].tone > 0
       endexists);

cover "first-block flag opens a number that is not newer"
  RESTART = 0
  | (dispatch = D_CLOSE & held.first & !newer(held.num, i_num));
