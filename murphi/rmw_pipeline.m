const
  NT       : 4;   -- tones per AL
  NSND     : 3;   -- soundings, each updates and reads every AL once
  FAN      : 2;   -- address fan-out registers
  TREE     : 2;   -- read-data tree registers after the EBR output register
  COMP     : 2;   -- time update arithmetic
  UPD_LAST : FAN + 1 + TREE + COMP + 1;   -- write stage
  RD_LAST  : FAN + 1 + TREE;              -- state delivered to the interpolator

  -- 0 follows the specification, every other value breaks one rule
  VARIANT  : 0;
  V_COMMIT_AT_LAST_READ : 1;   -- record written when the last read is issued
  V_INTERLOCK_AT_START  : 2;   -- update released when the readout starts the AL
  V_UPDATE_PRIORITY     : 3;   -- update lane wins a port conflict
  V_SHARED_SELECT       : 4;   -- read-data tree uses the lane's current select
  V_READOUT_EVERY_CYCLE : 5;   -- readout lane asks on consecutive cycles

type
  -- ALs A and B are 128 apart and share bank 0, AL C is in bank 1
  al_t    : 0..2;
  bank_t  : 0..1;
  tone_t  : 0..NT-1;
  snd_t   : 0..NSND;        -- sounding whose update wrote a state, 0 before any
  job_t   : 0..3 * NSND;

  item_t : record
    valid : boolean;
    al    : al_t;
    tone  : tone_t;
    snd   : snd_t;          -- sounding of the lane's job
    data  : snd_t;          -- sounding of the state read
  end;

  lane_t : record
    active : boolean;       -- a block or an AL is in progress
    al     : al_t;
    snd    : snd_t;
    tone   : 0..NT;         -- next tone to request
    sel    : bank_t;        -- bank select, changes at AL boundaries only
    job    : job_t;         -- jobs started so far
  end;

var
  memory     : array [al_t] of array [tone_t] of snd_t;
  committed  : array [al_t] of snd_t;   -- per-AL table, last resolved sounding
  read_done  : array [al_t] of snd_t;   -- readout has read its last state

  upd        : lane_t;
  rd         : lane_t;
  upd_pipe   : array [1..UPD_LAST] of item_t;
  rd_pipe    : array [1..RD_LAST] of item_t;
  rd_last_req: boolean;
  upd_wait   : 0..2;

-- HELPERS

function bank_of(a : al_t) : bank_t;
begin
  if a = 2 then return 1; else return 0; endif;
end;

function job_al(j : job_t) : al_t;
begin
  return j % 3;
end;

function job_snd(j : job_t) : snd_t;
begin
  return j / 3 + 1;
end;

function interlock_free() : boolean;
begin
  return read_done[upd.al] + 1 = upd.snd;
end;

function update_wants() : boolean;
begin
  return upd.active & upd.tone < NT & interlock_free();
end;

function pipes_empty() : boolean;
begin
  return (forall i : 1..UPD_LAST do !upd_pipe[i].valid endforall)
       & (forall i : 1..RD_LAST do !rd_pipe[i].valid endforall);
end;

function finished() : boolean;
begin
  return upd.job = 3 * NSND & !upd.active & rd.job = 3 * NSND & !rd.active
       & pipes_empty();
end;

procedure clear_item(var x : item_t);
begin
  x.valid := false;
  undefine x.al;
  undefine x.tone;
  undefine x.snd;
  undefine x.data;
end;

procedure idle_lane(var l : lane_t);
begin
  l.active := false;
  undefine l.al;
  undefine l.snd;
  undefine l.tone;
end;

startstate "reset"
begin
  for a : al_t do
    for t : tone_t do
      memory[a][t] := 0;
    endfor;
    committed[a] := 0;
    read_done[a] := 0;
  endfor;
  idle_lane(upd);
  idle_lane(rd);
  upd.job := 0;
  rd.job := 0;
  upd.sel := 0;
  rd.sel := 0;
  for i : 1..UPD_LAST do clear_item(upd_pipe[i]); endfor;
  for i : 1..RD_LAST do clear_item(rd_pipe[i]); endfor;
  rd_last_req := false;
  upd_wait := 0;
end;

-- CLOCK
-- block_ready: the block FIFO holds the next block for this lane.
-- rd_ready: the interpolator takes a state this cycle.

ruleset block_ready : boolean; rd_ready : boolean do
rule "clock"
  !finished()
==>
var
  upd_req, rd_req, upd_grant, rd_grant : boolean;
  write_al : al_t;
  write_tone : tone_t;
  writing : boolean;
  x : item_t;
begin

  -- ARBITER
  -- The readout lane asks at most every second cycle and wins a conflict,
  -- so the update lane gets every other cycle at worst.
  upd_req := update_wants();
  rd_req := rd.active & rd.tone < NT & rd_ready
          & (VARIANT = V_READOUT_EVERY_CYCLE | !rd_last_req);
  if upd.sel = rd.sel & upd_req & rd_req then
    if VARIANT = V_UPDATE_PRIORITY then
      upd_grant := true;
      rd_grant := false;
    else
      upd_grant := false;
      rd_grant := true;
    endif;
  else
    upd_grant := upd_req;
    rd_grant := rd_req;
  endif;

  if rd_req & !rd_grant then
    error "readout lane refused by the arbiter";
  endif;
  if upd_req & !upd_grant then
    upd_wait := upd_wait + 1;
    if upd_wait > 1 then
      error "update lane starved";
    endif;
  elsif upd_req then
    upd_wait := 0;
  endif;

  -- BANK PORTS
  -- The request in the last fan-out register addresses the EBR this cycle.
  if upd_pipe[FAN].valid & rd_pipe[FAN].valid
     & bank_of(upd_pipe[FAN].al) = bank_of(rd_pipe[FAN].al) then
    error "two reads on one bank read port";
  endif;

  writing := upd_pipe[UPD_LAST].valid;
  if writing then
    write_al := upd_pipe[UPD_LAST].al;
    write_tone := upd_pipe[UPD_LAST].tone;
    if upd_pipe[FAN].valid & upd_pipe[FAN].al = write_al
       & upd_pipe[FAN].tone = write_tone then
      error "update read of a row being written";
    endif;
    if rd_pipe[FAN].valid & rd_pipe[FAN].al = write_al
       & rd_pipe[FAN].tone = write_tone then
      error "readout read of a row being written";
    endif;
  endif;

  -- DELIVERY CHECKS
  if rd_pipe[RD_LAST].valid then
    x := rd_pipe[RD_LAST];
    if x.data != x.snd then
      error "readout got a state of another sounding";
    endif;
  endif;
  if upd_pipe[FAN + 1 + TREE].valid then
    x := upd_pipe[FAN + 1 + TREE];
    if x.data + 1 != x.snd then
      error "update read a state that is not the previous sounding";
    endif;
  endif;
  if VARIANT = V_SHARED_SELECT then
    if rd_pipe[RD_LAST].valid & bank_of(rd_pipe[RD_LAST].al) != rd.sel then
      error "readout data taken from the wrong bank";
    endif;
    if upd_pipe[FAN + 1 + TREE].valid
       & bank_of(upd_pipe[FAN + 1 + TREE].al) != upd.sel then
      error "update data taken from the wrong bank";
    endif;
  endif;

  -- WRITE PORT AND COMMIT
  if writing then
    memory[write_al][write_tone] := upd_pipe[UPD_LAST].snd;
    if write_tone = NT - 1 & VARIANT != V_COMMIT_AT_LAST_READ then
      committed[write_al] := upd_pipe[UPD_LAST].snd;
    endif;
  endif;

  -- SHIFT
  for i := UPD_LAST to 2 by -1 do
    upd_pipe[i] := upd_pipe[i - 1];
  endfor;
  if upd_pipe[FAN + 1].valid then
    upd_pipe[FAN + 1].data := memory[upd_pipe[FAN + 1].al][upd_pipe[FAN + 1].tone];
  endif;
  for i := RD_LAST to 2 by -1 do
    rd_pipe[i] := rd_pipe[i - 1];
  endfor;
  if rd_pipe[FAN + 1].valid then
    rd_pipe[FAN + 1].data := memory[rd_pipe[FAN + 1].al][rd_pipe[FAN + 1].tone];
  endif;

  -- ISSUE
  if upd_grant then
    upd_pipe[1].valid := true;
    upd_pipe[1].al := upd.al;
    upd_pipe[1].tone := upd.tone;
    upd_pipe[1].snd := upd.snd;
    undefine upd_pipe[1].data;
    if upd.tone = NT - 1 & VARIANT = V_COMMIT_AT_LAST_READ then
      committed[upd.al] := upd.snd;
    endif;
    upd.tone := upd.tone + 1;
  else
    clear_item(upd_pipe[1]);
  endif;
  if rd_grant then
    rd_pipe[1].valid := true;
    rd_pipe[1].al := rd.al;
    rd_pipe[1].tone := rd.tone;
    rd_pipe[1].snd := rd.snd;
    undefine rd_pipe[1].data;
    if rd.tone = NT - 1 & VARIANT != V_INTERLOCK_AT_START then
      read_done[rd.al] := rd.snd;
    endif;
    rd.tone := rd.tone + 1;
  else
    clear_item(rd_pipe[1]);
  endif;
  rd_last_req := rd_grant;

  -- AL BOUNDARIES
  -- A lane takes its next AL in the cycle after its last request, while
  -- the previous AL is still in the pipeline.
  if upd.active & upd.tone = NT then
    idle_lane(upd);
  endif;
  if !upd.active & upd.job < 3 * NSND & block_ready then
    upd.active := true;
    upd.al := job_al(upd.job);
    upd.snd := job_snd(upd.job);
    upd.tone := 0;
    upd.sel := bank_of(upd.al);
    upd.job := upd.job + 1;
  endif;

  if rd.active & rd.tone = NT then
    idle_lane(rd);
  endif;
  if !rd.active & rd.job < 3 * NSND then
    if committed[job_al(rd.job)] = job_snd(rd.job) then
      rd.active := true;
      rd.al := job_al(rd.job);
      rd.snd := job_snd(rd.job);
      rd.tone := 0;
      rd.sel := bank_of(rd.al);
      rd.job := rd.job + 1;
      if VARIANT = V_INTERLOCK_AT_START then
        read_done[rd.al] := rd.snd;
      endif;
    endif;
  endif;

end;
end;

rule "all soundings done"
  finished()
==>
begin
end;

-- PROPERTIES

invariant "no write lost"
  finished() -> forall a : al_t do forall t : tone_t do memory[a][t] = NSND endforall endforall;

liveness "both lanes finish"
  finished();

-- COVERAGE

cover "both lanes on one bank"
  upd.active & rd.active & upd.sel = rd.sel & upd.tone < NT & rd.tone < NT;

cover "update lane waits at the interlock"
  upd.active & upd.tone = 0 & !interlock_free();

cover "readout waits for a commit"
  !rd.active & rd.job < 3 * NSND
  & committed[job_al(rd.job)] != job_snd(rd.job);

cover "bank select changes with requests in flight"
  exists i : 1..UPD_LAST do
    upd_pipe[i].valid & bank_of(upd_pipe[i].al) != upd.sel
  endexists;

cover "write beside a readout read on one bank"
  upd_pipe[UPD_LAST].valid & rd_pipe[FAN].valid
  & bank_of(upd_pipe[UPD_LAST].al) = bank_of(rd_pipe[FAN].al);
