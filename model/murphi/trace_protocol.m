-- Trace packets through the ingest FIFO, lookahead and retire parsers, and the tracker

const
  STEPS: 5;        -- execute packets on the DSP's path
  DEPTH: 7;        -- ingest FIFO words
  AHEAD: 1;        -- packets the fetch side meets ahead of decode
  LAG: 2;          -- packets decoded between a branch's issue and its effect
  IDLES: 2;        -- idle words the producer may send
  MAXW: 24;        -- words written in one run, at most

type
  step_t: 0..STEPS;                 -- STEPS stands for none
  user_t: 0..STEPS;                 -- step that used the last packet, plus one
  ptr_t: 0..MAXW;
  slot_t: 0..DEPTH-1;
  kind_t: enum { PLAIN, PRED, IND, SPLOOP, BODY };
  word_t: enum { W_IDLE, W_ATOMS, W_TGT, W_LOOP, W_LOC, W_EXC, W_SYNC, W_PAY, W_BAD, W_END };
  bad_t: enum { NO_BAD, STRAY, WRONG };
  mode_t: enum { SETUP, TRACK, SKIP };

  word: record
    t: word_t;
    tag: step_t;       -- step the producer meant the packet for
    tag2: step_t;      -- second atom's step
    count: 0..STEPS;   -- atoms, loop iterations or location count
  end;

var
  -- program and DSP path
  kind: array [step_t] of kind_t;
  loc_step: step_t;
  loc_sync: boolean;
  bad_mode: bad_t;
  setup_at: step_t;

  -- producer
  ps: step_t;
  prod_user: user_t;
  atom_n: 0..2;
  atom0: step_t;
  atom1: step_t;
  out_n: 0..2;
  out0: word;
  out1: word;
  loc_phase: 0..2;
  idles_left: 0..IDLES;
  bad_done: boolean;
  expect_err: step_t;
  prod_done: boolean;

  -- ingest FIFO
  fifo: array [slot_t] of word;
  busy: array [slot_t] of boolean;
  wr: ptr_t;
  la: ptr_t;
  rt: ptr_t;
  la_used: 0..2;
  rt_used: 0..2;

  -- tracker
  mode: mode_t;
  meet: step_t;
  dec: step_t;
  com: step_t;
  user: user_t;
  loc_pending: boolean;
  loc_target: step_t;
  exc_taken: boolean;
  err_step: step_t;
  resynced: boolean;

-- FIFO access

function at(p: ptr_t): word;
begin
  return fifo[p % DEPTH];
end;

function present(p: ptr_t; n: 1..2): boolean;
begin
  return wr >= p + n;
end;

function words(w: word_t): 1..2;
begin
  if w = W_TGT | w = W_LOOP | w = W_EXC | w = W_SYNC then
    return 2;
  endif;
  return 1;
end;

function la_ready(): boolean;
begin
  return present(la, 1) & present(la, words(fifo[(la) % DEPTH].t));
end;

function unusable(w: word_t): boolean;
begin
  return w = W_BAD | ((w = W_EXC | w = W_SYNC) & !loc_pending);
end;

procedure free_word();
var s: slot_t;
begin
  s := rt % DEPTH;
  assert busy[s] "freed an entry that holds no word";
  assert rt < la | mode = SKIP "freed an entry that the lookahead has not passed";
  busy[s] := false;
  undefine fifo[s];
  rt := rt + 1;
end;

-- Retire parser: one use retires, in order
procedure retire_use(s: step_t);
var w: word;
begin
  assert present(rt, 1) "retire event with no packet";
  w := at(rt);
  if w.t = W_ATOMS then
    if rt_used = 0 then
      assert w.tag = s "atom retired out of order";
    else
      assert w.tag2 = s "atom retired out of order";
    endif;
    rt_used := rt_used + 1;
    if rt_used = w.count then
      rt_used := 0;
      free_word();
    endif;
  else
    assert w.tag = s "packet retired out of order";
    for i := 1 to words(w.t) do
      free_word();
    endfor;
  endif;
end;

function needs_packet(k: kind_t): boolean;
begin
  return k = PRED | k = IND | k = SPLOOP;
end;

function branch(k: kind_t): boolean;
begin
  return k = PRED | k = IND;
end;

function body_length(s: step_t): step_t;
var n: step_t;
begin
  n := 0;
  while s + 1 + n < STEPS & kind[s + 1 + n] = BODY do
    n := n + 1;
  endwhile;
  return n;
end;

-- Program setup, one step at a time

ruleset k: kind_t do
  rule "choose packet kind"
    mode = SETUP & setup_at < STEPS
    & (k != BODY | (setup_at > 0 & (kind[setup_at - 1] = SPLOOP | kind[setup_at - 1] = BODY)))
    & (setup_at = 0 | kind[setup_at - 1] != SPLOOP | k = BODY)
    & (k != SPLOOP | setup_at + 1 < STEPS)
    & (k != SPLOOP | forall i: step_t do (i >= setup_at | i + LAG < setup_at | !branch(kind[i])) endforall)
    & (k != SPLOOP | forall i: step_t do (i >= setup_at | kind[i] != SPLOOP) endforall)
  ==>
  begin
    kind[setup_at] := k;
    setup_at := setup_at + 1;
  endrule;
endruleset;

ruleset l: step_t do
  ruleset sync: boolean do
    ruleset b: bad_t do
      rule "choose location and unexpected packet"
        mode = SETUP & setup_at = STEPS
        & (l = STEPS | (l > 0 & kind[l] != BODY & (l + 1 = STEPS | kind[l + 1] != BODY)))
        & (l = STEPS | !sync | b = NO_BAD)
      ==>
      begin
        loc_step := l;
        loc_sync := sync;
        if l < STEPS then
          kind[l] := PLAIN;
        endif;
        bad_mode := b;
        mode := TRACK;
        undefine setup_at;
      endrule;
    endruleset;
  endruleset;
endruleset;

-- Producer: the DSP runs its path and the trace unit emits packets

procedure emit1(t: word_t; tag: step_t; count: 0..STEPS);
begin
  out_n := 1;
  out0.t := t;
  out0.tag := tag;
  out0.count := count;
end;

procedure emit2(t: word_t; tag: step_t; count: 0..STEPS);
begin
  emit1(t, tag, count);
  out_n := 2;
  out1.t := W_PAY;
  out1.tag := tag;
end;

procedure flush_atoms();
begin
  if !bad_done & bad_mode = WRONG then
    emit2(W_TGT, STEPS, 0);
    expect_err := atom0;
    bad_done := true;
  else
    emit1(W_ATOMS, atom0, atom_n);
    if atom_n = 2 then
      out0.tag2 := atom1;
    endif;
  endif;
  if atom_n = 2 then
    prod_user := atom1 + 1;
  else
    prod_user := atom0 + 1;
  endif;
  atom_n := 0;
  undefine atom0;
  undefine atom1;
end;

rule "producer writes a word"
  mode != SETUP & out_n > 0 & (wr - rt < DEPTH | out0.t = W_IDLE) & wr < MAXW
==>
begin
  -- The write side drops idle words, so they never hold an entry. Kept
  -- behind a branch in flight they can fill the FIFO ahead of the packet
  -- that the decoder waits for.
  if out0.t != W_IDLE then
    assert !busy[wr % DEPTH] "entry reused before it was freed";
    fifo[wr % DEPTH] := out0;
    busy[wr % DEPTH] := true;
    wr := wr + 1;
  endif;
  out0 := out1;
  undefine out1;
  out_n := out_n - 1;
  if out_n = 0 then
    undefine out0;
  endif;
endrule;

rule "producer sends an idle word"
  mode != SETUP & out_n = 0 & idles_left > 0 & !prod_done
==>
begin
  emit1(W_IDLE, STEPS, 0);
  idles_left := idles_left - 1;
endrule;

rule "producer closes an atoms packet early"
  mode != SETUP & out_n = 0 & atom_n > 0
==>
begin
  flush_atoms();
endrule;

rule "producer sends a stray packet"
  mode != SETUP & out_n = 0 & atom_n = 0 & loc_phase = 0 & bad_mode = STRAY & !bad_done
  & prod_user < STEPS
==>
begin
  emit1(W_BAD, STEPS, 0);
  expect_err := prod_user;
  bad_done := true;
endrule;

rule "DSP executes a packet"
  mode != SETUP & out_n = 0 & ps < STEPS
==>
begin
  if ps = loc_step then
    if atom_n > 0 then
      flush_atoms();
    elsif loc_phase = 0 then
      emit1(W_LOC, ps, ps + 1 - prod_user);
      loc_phase := 1;
    else
      if loc_sync then
        emit2(W_SYNC, ps, 0);
      else
        emit2(W_EXC, ps, 0);
      endif;
      loc_phase := 0;
      prod_user := ps + 1;
      ps := ps + 1;
    endif;
  elsif kind[ps] = PRED then
    if atom_n = 2 then
      flush_atoms();
    else
      if atom_n = 0 then
        atom0 := ps;
      else
        atom1 := ps;
      endif;
      atom_n := atom_n + 1;
      ps := ps + 1;
    endif;
  elsif kind[ps] = IND | kind[ps] = SPLOOP then
    if atom_n > 0 then
      flush_atoms();
    else
      if !bad_done & bad_mode = WRONG then
        emit1(W_ATOMS, STEPS, 1);
        expect_err := ps;
        bad_done := true;
      elsif kind[ps] = IND then
        emit2(W_TGT, ps, 0);
      else
        emit2(W_LOOP, ps, body_length(ps));
      endif;
      prod_user := ps + 1;
      ps := ps + 1;
    endif;
  else
    ps := ps + 1;
  endif;
endrule;

rule "trace ends"
  mode != SETUP & out_n = 0 & ps = STEPS & !prod_done
==>
begin
  if atom_n > 0 then
    flush_atoms();
  elsif bad_done & !resynced then
    -- periodic sync after an error, then the end of the run
    emit2(W_SYNC, STEPS, 0);
    resynced := true;
  else
    emit1(W_END, STEPS, 0);
    prod_done := true;
  endif;
endrule;

-- Lookahead: read a location as soon as it is next

rule "lookahead reads a location"
  mode = TRACK & la_ready() & fifo[(la) % DEPTH].t = W_LOC & !loc_pending & err_step = STEPS
==>
begin
  assert fifo[(la) % DEPTH].count > 0 "location count of 0";
  loc_pending := true;
  loc_target := user + fifo[(la) % DEPTH].count - 1;
  assert loc_target = fifo[(la) % DEPTH].tag "location names the wrong execute packet";
  la := la + 1;
endrule;

rule "lookahead reads the exception or sync"
  mode = TRACK & loc_pending & !exc_taken & la_ready()
  & (fifo[(la) % DEPTH].t = W_EXC | fifo[(la) % DEPTH].t = W_SYNC)
  & dec + AHEAD >= loc_target
==>
begin
  assert fifo[(la) % DEPTH].tag = loc_target & fifo[(la + 1) % DEPTH].tag = loc_target "exception meant for another location";
  exc_taken := true;
  user := loc_target + 1;
  la := la + 2;
endrule;

-- Fetch side meets the next packet on the path

function located(s: step_t): boolean;
begin
  return loc_pending & s < loc_target;
end;

function replaced(s: step_t): boolean;
begin
  return loc_pending & s = loc_target;
end;

rule "fetch side meets a packet"
  mode = TRACK & err_step = STEPS & meet < STEPS & meet <= dec + AHEAD
  & (replaced(meet) -> exc_taken)
  & (!located(meet) & !replaced(meet) -> (la_ready() & fifo[(la) % DEPTH].t != W_LOC))
==>
var w: word;
begin
  if replaced(meet) then
    meet := meet + 1;
  elsif located(meet) then
    assert !needs_packet(kind[meet]) "packet needed inside a location count";
    meet := meet + 1;
  else
    w := at(la);
    if unusable(w.t) then
      assert meet = user "fetch side passed an unexpected packet";
      err_step := user;
    elsif !needs_packet(kind[meet]) then
      meet := meet + 1;
    elsif kind[meet] = PRED & w.t = W_ATOMS & w.count > 0 then
      if la_used = 0 then
        assert w.tag = meet "atom meant for another branch";
      else
        assert w.tag2 = meet "atom meant for another branch";
      endif;
      la_used := la_used + 1;
      if la_used = w.count then
        la_used := 0;
        la := la + 1;
      endif;
      user := meet + 1;
      meet := meet + 1;
    elsif kind[meet] = IND & w.t = W_TGT then
      assert w.tag = meet & fifo[(la + 1) % DEPTH].tag = meet "target meant for another branch";
      la := la + 2;
      user := meet + 1;
      meet := meet + 1;
    elsif kind[meet] = SPLOOP & w.t = W_LOOP then
      assert w.tag = meet & fifo[(la + 1) % DEPTH].tag = meet "loop packet meant for another SPLOOP";
      assert w.count = body_length(meet) "replay count differs from the path";
      la := la + 2;
      user := meet + 1;
      meet := meet + 1;
    else
      err_step := meet;
    endif;
  endif;
endrule;

-- Decoder

rule "decoder takes the next execute packet"
  mode = TRACK & dec < STEPS & dec < meet & !replaced(dec)
  & (located(dec) -> (dec + AHEAD < loc_target | exc_taken))
==>
begin
  assert dec != loc_step "decoded an execute packet that a location replaced";
  dec := dec + 1;
endrule;

rule "exception or sync takes effect"
  mode = TRACK & loc_pending & exc_taken & dec = loc_target
==>
begin
  assert loc_step = dec "exception at the wrong execute packet";

  -- branches in flight are dropped, but their uses still retire, in order
  while com < dec do
    if needs_packet(kind[com]) then
      retire_use(com);
    endif;
    com := com + 1;
  endwhile;
  retire_use(dec);
  retire_use(dec);

  dec := dec + 1;
  com := dec;
  if meet < dec then
    meet := dec;
  endif;
  loc_pending := false;
  exc_taken := false;
  undefine loc_target;
endrule;

rule "unexpected packet stops the tracking"
  mode = TRACK & err_step < STEPS & dec = err_step
==>
begin
  assert err_step = expect_err "unexpected packet found at the wrong event";
  assert bad_done "error without an unexpected packet";

  -- flush: every packet that the lookahead passed is freed
  while rt < la do
    free_word();
  endwhile;
  rt_used := 0;
  la_used := 0;
  mode := SKIP;
  undefine meet;
  undefine dec;
  undefine com;
  undefine user;
  loc_pending := false;
  exc_taken := false;
  undefine loc_target;
endrule;

rule "skip up to the next sync"
  mode = SKIP & la_ready() & fifo[(la) % DEPTH].t != W_END
==>
var w: word_t;
begin
  w := fifo[(la) % DEPTH].t;
  la := la + words(w);
  while rt < la do
    free_word();
  endwhile;
  if w = W_SYNC then
    mode := TRACK;
    err_step := STEPS;
    dec := STEPS;
    com := STEPS;
    meet := STEPS;
    user := STEPS;
  endif;
endrule;

-- Commit: a branch retires when it takes effect, a SPLOOP when it is reached

rule "commit retires a packet"
  mode = TRACK & com < dec & err_step = STEPS
  & (branch(kind[com]) -> (dec >= com + LAG | dec = STEPS))
  & (branch(kind[com]) & loc_pending -> com + LAG < loc_target)
==>
begin
  if needs_packet(kind[com]) then
    retire_use(com);
  endif;
  com := com + 1;
endrule;

rule "run complete"
  mode = TRACK & prod_done & la_ready() & fifo[(la) % DEPTH].t = W_END & com = dec & dec = STEPS
==>
begin
endrule;

startstate
begin
  for i: step_t do
    kind[i] := PLAIN;
  endfor;
  setup_at := 0;
  undefine loc_step;
  undefine loc_sync;
  undefine bad_mode;
  mode := SETUP;

  ps := 0;
  prod_user := 0;
  atom_n := 0;
  undefine atom0;
  undefine atom1;
  out_n := 0;
  undefine out0;
  undefine out1;
  loc_phase := 0;
  idles_left := IDLES;
  bad_done := false;
  expect_err := STEPS;
  prod_done := false;

  for s: slot_t do
    undefine fifo[s];
    busy[s] := false;
  endfor;
  wr := 0;
  la := 0;
  rt := 0;
  la_used := 0;
  rt_used := 0;

  meet := 0;
  dec := 0;
  com := 0;
  user := 0;
  loc_pending := false;
  undefine loc_target;
  exc_taken := false;
  err_step := STEPS;
  resynced := false;
end;

invariant "retire never passes the lookahead"
  rt <= la | mode = SKIP;

cover "two-atom packet retired" rt_used = 1;
cover "exception taken with a vector packet read ahead" loc_pending & exc_taken & meet > loc_target + 1;
cover "unexpected packet skipped" mode = SKIP;
cover "tracking restarted after an error" mode = TRACK & bad_done & err_step = STEPS & dec = STEPS & com = STEPS & prod_done;
cover "loop replayed twice" mode = TRACK & kind[2] = BODY & kind[3] = BODY & com = 4;
