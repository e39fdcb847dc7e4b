const
  NT       : 4;   -- tones per AL
  NSND     : 3;   -- soundings, each updates and reads every AL once
  FAN      : 2;   -- address fan-out registers
  TREE     : 2;   -- read-data tree registers after the EBR output register
  COMP     : 2;   -- time update arithmetic
  UPD_LAST : FAN + 1 + TREE + COMP + 1;   -- write stage
  RD_LAST  : FAN + 1 + TREE;              -- state delivered to the interpolator

  -- 0 holds the reader on the registered bank compare and the live RUN
  -- state, 1 on one hold register that includes the valid bit
  HOLD_MODE  : 0;
  REFUSE_MAX : 4;   -- refused readout requests per AL, NT + HOLD_MODE

  -- 1 makes a hold behind an update block without reads an error
  IDLE_HOLD_ERROR : 0;

  -- 0 follows the RTL, every other value breaks one rule
  VARIANT  : 0;
  V_COMMIT_AT_LAST_READ : 1;   -- record written when the last read is issued
  V_INTERLOCK_AT_START  : 2;   -- update released when the readout starts the AL
  V_READOUT_PRIORITY    : 3;   -- readout lane wins a port conflict
  V_SHARED_SELECT       : 4;   -- read-data tree uses the lane's current select
  V_NO_SETTLE           : 5;   -- reader issues in the cycle after it takes an AL
  V_QUICK_LANE          : 6;   -- lane starts its next block right after its last request
  V_HOLD_LATE_RUN       : 7;   -- one hold register fed by the live RUN state

type
  -- ALs A and B are 128 apart and share bank 0, AL C is in bank 1
  al_t    : 0..2;
  bank_t  : 0..1;
  tone_t  : 0..NT-1;
  snd_t   : 0..NSND;        -- sounding whose update wrote a state, 0 before any
  job_t   : 0..3 * NSND;
  issue_t : enum { ISSUE_IDLE, ISSUE_WAIT, ISSUE_CHECK, ISSUE_RUN };

  item_t : record
    valid : boolean;
    read  : boolean;        -- uses the bank read port
    al    : al_t;
    tone  : tone_t;
    snd   : snd_t;          -- sounding of the lane's job
    data  : snd_t;          -- sounding of the state read
  end;

  update_t : record
    state      : issue_t;
    queued     : boolean;   -- the block of job is in the lane queue
    job        : job_t;     -- blocks whose requests are all issued
    al         : al_t;
    snd        : snd_t;
    tone       : 0..NT;
    reads      : boolean;   -- latched valid bit, the block reads its states
    sel        : bank_t;
    head_valid : boolean;   -- registered queue head
    head_al    : al_t;
    head_reads : boolean;
    head_snd   : snd_t;
    go         : boolean;   -- registered interlock of the head
  end;

  reader_t : record
    reading : boolean;
    settle  : boolean;
    job     : job_t;        -- ALs taken so far
    al      : al_t;
    snd     : snd_t;
    tone    : 0..NT;
    sel     : bank_t;
    refused : 0..REFUSE_MAX + 1;
  end;

var
  memory     : array [al_t] of array [tone_t] of snd_t;
  committed  : array [al_t] of snd_t;   -- per-AL table, last resolved sounding
  read_done  : array [al_t] of snd_t;   -- readout has read its last state

  upd        : update_t;
  rd         : reader_t;
  conflict_q : boolean;     -- registered bank compare
  hold_q     : boolean;     -- single hold register of HOLD_MODE 1
  upd_pipe   : array [1..UPD_LAST] of item_t;
  rd_pipe    : array [1..RD_LAST] of item_t;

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

-- Every AL is without a valid state in the first sounding after the reset,
-- so that sounding's update blocks read nothing.
function job_reads(j : job_t) : boolean;
begin
  return job_snd(j) > 1;
end;

function interlock_free(a : al_t; s : snd_t) : boolean;
begin
  return read_done[a] + 1 = s;
end;

function pipes_empty() : boolean;
begin
  return (forall i : 1..UPD_LAST do !upd_pipe[i].valid endforall)
       & (forall i : 1..RD_LAST do !rd_pipe[i].valid endforall);
end;

function finished() : boolean;
begin
  return upd.job = 3 * NSND & upd.state = ISSUE_IDLE & rd.job = 3 * NSND & !rd.reading
       & pipes_empty();
end;

procedure clear_item(var x : item_t);
begin
  x.valid := false;
  undefine x.read;
  undefine x.al;
  undefine x.tone;
  undefine x.snd;
  undefine x.data;
end;

procedure idle_update(var u : update_t);
begin
  u.state := ISSUE_IDLE;
  undefine u.al;
  undefine u.snd;
  undefine u.tone;
  undefine u.reads;
end;

procedure idle_reader(var r : reader_t);
begin
  r.reading := false;
  r.settle := false;
  undefine r.al;
  undefine r.snd;
  undefine r.tone;
  r.refused := 0;
end;

procedure start_block(var u : update_t);
begin
  u.state := ISSUE_RUN;
  u.al := job_al(u.job);
  u.snd := job_snd(u.job);
  u.tone := 0;
  u.sel := bank_of(u.al);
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
  idle_update(upd);
  upd.queued := false;
  upd.job := 0;
  upd.sel := 0;
  upd.head_valid := false;
  upd.head_al := 0;
  upd.head_reads := false;
  upd.head_snd := 1;
  upd.go := false;
  idle_reader(rd);
  rd.job := 0;
  rd.sel := 0;
  conflict_q := false;
  hold_q := false;
  for i : 1..UPD_LAST do clear_item(upd_pipe[i]); endfor;
  for i : 1..RD_LAST do clear_item(rd_pipe[i]); endfor;
end;

-- CLOCK
-- block_ready: the next block of the update lane is in its queue.
-- hand: the sequencer hands the next resolved AL to the reader.
-- rd_ready: the reader's state FIFO has room this cycle.

ruleset block_ready : boolean; hand : boolean; rd_ready : boolean do
rule "clock"
  !finished()
==>
var
  upd_take, upd_read, rd_wants, rd_grant, hold, same_bank, was_reading : boolean;
  next_conflict, next_hold, next_go, next_head_valid, next_head_reads : boolean;
  next_head_al : al_t;
  next_head_snd : snd_t;
  write_al : al_t;
  write_tone : tone_t;
  writing : boolean;
  x : item_t;
begin

  -- ARBITER
  -- The update lane takes a tone in every RUN cycle and is never refused.
  -- The reader asks in any cycle and waits while the hold is set.
  upd_take := upd.state = ISSUE_RUN & upd.tone < NT;
  upd_read := upd_take & upd.reads;
  rd_wants := rd.reading & !rd.settle & rd.tone < NT & rd_ready;

  if HOLD_MODE = 1 | VARIANT = V_HOLD_LATE_RUN then
    hold := hold_q;
  else
    hold := conflict_q & upd.state = ISSUE_RUN;
  endif;

  if VARIANT = V_READOUT_PRIORITY then
    rd_grant := rd_wants;
    if upd_read & rd_wants & upd.sel = rd.sel then
      error "update lane refused by the arbiter";
    endif;
  else
    rd_grant := rd_wants & !hold;
  endif;

  if rd_wants & !rd_grant then
    if IDLE_HOLD_ERROR = 1 & upd.state = ISSUE_RUN & !upd.reads then
      error "readout held by an update block that reads nothing";
    endif;
    if rd.refused = REFUSE_MAX then
      error "readout lane refused too often for one AL";
    endif;
    rd.refused := rd.refused + 1;
  endif;

  -- BANK PORTS
  -- The request in the last fan-out register addresses the EBR this cycle.
  if upd_pipe[FAN].valid & upd_pipe[FAN].read & rd_pipe[FAN].valid
     & bank_of(upd_pipe[FAN].al) = bank_of(rd_pipe[FAN].al) then
    error "two reads on one bank read port";
  endif;

  writing := upd_pipe[UPD_LAST].valid;
  if writing then
    write_al := upd_pipe[UPD_LAST].al;
    write_tone := upd_pipe[UPD_LAST].tone;
    if upd_pipe[FAN].valid & upd_pipe[FAN].read & upd_pipe[FAN].al = write_al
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
  if upd_pipe[FAN + 1 + TREE].valid & upd_pipe[FAN + 1 + TREE].read then
    x := upd_pipe[FAN + 1 + TREE];
    if x.data + 1 != x.snd then
      error "update read a state that is not the previous sounding";
    endif;
  endif;
  if VARIANT = V_SHARED_SELECT then
    if rd_pipe[RD_LAST].valid & bank_of(rd_pipe[RD_LAST].al) != rd.sel then
      error "readout data taken from the wrong bank";
    endif;
    if upd_pipe[FAN + 1 + TREE].valid & upd_pipe[FAN + 1 + TREE].read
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
  if upd_pipe[FAN + 1].valid & upd_pipe[FAN + 1].read then
    upd_pipe[FAN + 1].data := memory[upd_pipe[FAN + 1].al][upd_pipe[FAN + 1].tone];
  endif;
  for i := RD_LAST to 2 by -1 do
    rd_pipe[i] := rd_pipe[i - 1];
  endfor;
  if rd_pipe[FAN + 1].valid then
    rd_pipe[FAN + 1].data := memory[rd_pipe[FAN + 1].al][rd_pipe[FAN + 1].tone];
  endif;

  -- REGISTERED TERMS
  -- All of them see this cycle's values, before any lane moves.
  same_bank := rd.reading & bank_of(rd.al) = bank_of(upd.head_al);
  next_conflict := same_bank;
  if VARIANT = V_HOLD_LATE_RUN then
    next_hold := same_bank & upd.state = ISSUE_RUN & upd.reads;
  else
    next_hold := same_bank
               & ((upd.state = ISSUE_RUN & upd.reads)
                  | (upd.state = ISSUE_CHECK & upd.go & upd.head_reads));
  endif;
  next_go := upd.head_valid & interlock_free(upd.head_al, upd.head_snd);
  next_head_valid := upd.queued;
  next_head_al := upd.head_al;
  next_head_reads := upd.head_reads;
  next_head_snd := upd.head_snd;
  if upd.job < 3 * NSND then
    next_head_al := job_al(upd.job);
    next_head_reads := job_reads(upd.job);
    next_head_snd := job_snd(upd.job);
  endif;
  was_reading := rd.reading;

  -- ISSUE
  if upd_take then
    upd_pipe[1].valid := true;
    upd_pipe[1].read := upd.reads;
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
    rd_pipe[1].read := true;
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

  -- UPDATE LANE STATES
  -- IDLE, WAIT and CHECK put three cycles between the last request of a
  -- block and the first of the next, so the head register and the bank
  -- compare have caught up before the lane runs again.
  switch upd.state
  case ISSUE_IDLE:
    if upd.queued then
      upd.state := ISSUE_WAIT;
    endif;
  case ISSUE_WAIT:
    upd.state := ISSUE_CHECK;
  case ISSUE_CHECK:
    if upd.go then
      upd.reads := upd.head_reads;
      start_block(upd);
    endif;
  case ISSUE_RUN:
    if upd.tone = NT then
      upd.job := upd.job + 1;
      upd.queued := upd.job < 3 * NSND & block_ready;
      if VARIANT = V_QUICK_LANE & upd.queued
         & interlock_free(job_al(upd.job), job_snd(upd.job)) then
        upd.reads := job_reads(upd.job);
        start_block(upd);
      else
        idle_update(upd);
      endif;
    endif;
  endswitch;
  if upd.state = ISSUE_IDLE & !upd.queued & upd.job < 3 * NSND & block_ready then
    upd.queued := true;
  endif;

  upd.head_valid := next_head_valid;
  upd.head_al := next_head_al;
  upd.head_reads := next_head_reads;
  upd.head_snd := next_head_snd;
  upd.go := next_go;
  conflict_q := next_conflict;
  hold_q := next_hold;

  -- READER
  -- The reader takes its next AL in the cycle after the last request of the
  -- previous one, and waits one settle cycle before it asks.
  rd.settle := false;
  if rd.reading & rd.tone = NT then
    idle_reader(rd);
  endif;
  if !was_reading & rd.job < 3 * NSND & hand then
    if committed[job_al(rd.job)] = job_snd(rd.job) then
      rd.reading := true;
      rd.settle := VARIANT != V_NO_SETTLE;
      rd.al := job_al(rd.job);
      rd.snd := job_snd(rd.job);
      rd.tone := 0;
      rd.sel := bank_of(rd.al);
      rd.refused := 0;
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
  upd.state = ISSUE_RUN & upd.reads & rd.reading & upd.sel = rd.sel
  & upd.tone < NT & rd.tone < NT;

cover "readout refused up to its bound"
  rd.refused = REFUSE_MAX;

cover "update block without reads on the reader's bank"
  upd.state = ISSUE_RUN & !upd.reads & rd.reading & upd.sel = rd.sel
  & upd.tone < NT & rd.tone < NT;

cover "reader takes an AL on the bank of a running block"
  rd.settle & upd.state = ISSUE_RUN & upd.sel = rd.sel;

cover "update lane waits at the interlock"
  upd.state = ISSUE_CHECK & !upd.go;

cover "readout waits for a commit"
  !rd.reading & rd.job < 3 * NSND
  & committed[job_al(rd.job)] != job_snd(rd.job);

cover "bank select changes with requests in flight"
  exists i : 1..UPD_LAST do
    upd_pipe[i].valid & upd_pipe[i].read & bank_of(upd_pipe[i].al) != upd.sel
  endexists;

cover "write beside a readout read on one bank"
  upd_pipe[UPD_LAST].valid & rd_pipe[FAN].valid
  & bank_of(upd_pipe[UPD_LAST].al) = bank_of(rd_pipe[FAN].al);
