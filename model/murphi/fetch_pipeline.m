-- Fetch, decode and commit, one rule firing per core cycle

const
  ADDRS: 12;       -- three lines of four instructions, one instruction per execute packet
  LINE: 4;
  SLOTS: 2;        -- image cache line slots
  QUEUE: 4;        -- fetch queue and window, in instructions
  DELAY: 3;        -- cycles from the end of a branch's packet to its effect
  NOP_CYCLES: 2;
  HALT_AT: 11;

type
  addr_t: 0..ADDRS-1;
  line_t: 0..2;
  qidx_t: 0..QUEUE-1;
  kind_t: enum { PLAIN, NOP, BR, HALT };
  slot_t: 0..SLOTS-1;
  bidx_t: 0..1;

  branch: record
    valid: boolean;
    left: 0..DELAY;
    target: addr_t;
    pred: boolean;
    atom: bidx_t;
  end;

var
  -- program, atoms and the DSP's own order
  kind: array [addr_t] of kind_t;
  target: array [addr_t] of addr_t;
  pred: array [addr_t] of boolean;
  atom_value: array [bidx_t] of boolean;
  setup: 0..3;
  ref_pc: addr_t;
  ref_time: 0..31;
  ref_effect: array [bidx_t] of 0..31;
  ref_to: array [bidx_t] of addr_t;
  ref_taken: array [bidx_t] of boolean;
  ref_issued: 0..2;

  -- trace and fill inputs
  atoms_in: 0..2;
  fill_busy: boolean;
  fill_line: line_t;
  requested: array [line_t] of boolean;

  -- image cache
  tag_valid: array [slot_t] of boolean;
  tag: array [slot_t] of line_t;
  victim: slot_t;

  -- fetch address and read
  fa_valid: boolean;
  fa: addr_t;
  fa_to_buffer: boolean;
  resume_valid: boolean;
  resume: addr_t;
  rd_valid: boolean;
  rd_addr: addr_t;
  rd_count: 1..2;
  rd_to_buffer: boolean;
  rd_squash: boolean;

  -- decoder region
  q_count: 0..QUEUE;
  q: array [qidx_t] of addr_t;
  tb_valid: boolean;
  tb_addr: addr_t;
  tb_count: 1..2;
  pc: addr_t;
  redirect: boolean;
  halted: boolean;

  -- commit region
  bf: array [bidx_t] of branch;
  issued: 0..2;
  nop_rest: 0..NOP_CYCLES;

function line_of(a: addr_t): line_t;
begin
  return a / LINE;
end;

function cached(l: line_t): boolean;
begin
  return exists s: slot_t do tag_valid[s] & tag[s] = l endexists;
end;

-- DSP order: rules 1, 2 and 4 of the execution-order rules, in DSP cycles
procedure ref_step();
var next_time: 0..31;
var next_pc: addr_t;
var hit: boolean;
begin
  if kind[ref_pc] = HALT then
    return;
  endif;
  if kind[ref_pc] = NOP then
    next_time := ref_time + NOP_CYCLES;
  else
    next_time := ref_time + 1;
  endif;
  if kind[ref_pc] = BR then
    ref_effect[ref_issued] := ref_time + DELAY + 1;
    ref_to[ref_issued] := target[ref_pc];
    ref_taken[ref_issued] := !pred[ref_pc] | atom_value[ref_issued];
    ref_issued := ref_issued + 1;
  endif;
  next_pc := ref_pc + 1;
  hit := false;
  for i: bidx_t do
    if i < ref_issued & !hit & ref_taken[i] & ref_effect[i] > ref_time & ref_effect[i] <= next_time then
      next_pc := ref_to[i];
      next_time := ref_effect[i];
      hit := true;
    endif;
  endfor;
  ref_time := next_time;
  ref_pc := next_pc;
end;

-- Program setup

ruleset b0: addr_t do
  ruleset t0: addr_t do
    ruleset p0: boolean do
      rule "first branch"
        setup = 0 & b0 < 7 & t0 > b0 + 1 & (t0 = 4 | t0 = 8)
      ==>
      begin
        kind[b0] := BR;
        target[b0] := t0;
        pred[b0] := p0;
        setup := 1;
      endrule;
    endruleset;
  endruleset;
endruleset;

ruleset b1: addr_t do
  ruleset p1: boolean do
    ruleset n: addr_t do
      rule "second branch and a NOP"
        setup = 1
        & (b1 = 0 | (kind[b1] = PLAIN & exists b: addr_t do kind[b] = BR & b < b1 & b1 <= b + DELAY & target[b] > b1 endexists))
        & (n = 0 | (kind[n] = PLAIN & n != b1 & n < 8))
      ==>
      begin
        if b1 != 0 then
          kind[b1] := BR;
          target[b1] := 8;
          pred[b1] := p1;
        endif;
        if n != 0 then
          kind[n] := NOP;
        endif;
        setup := 2;
      endrule;
    endruleset;
  endruleset;
endruleset;

ruleset a0: boolean do
  ruleset a1: boolean do
    ruleset c0: boolean do
      ruleset c1: boolean do
        rule "atoms and resident lines"
          setup = 2
          & ((exists b: addr_t do kind[b] = BR & pred[b] endexists) | (!a0 & !a1))
        ==>
        begin
          atom_value[0] := a0;
          atom_value[1] := a1;
          tag_valid[0] := c0;
          if c0 then tag[0] := 0; endif;
          tag_valid[1] := c1;
          if c1 then tag[1] := 1; endif;
          victim := (c0 & !c1) ? 1 : 0;
          fa_valid := true;
          setup := 3;
        endrule;
      endruleset;
    endruleset;
  endruleset;
endruleset;

-- Trace input: atoms arrive late, at any cycle

rule "atom arrives"
  setup = 3 & atoms_in < 2 & !halted
==>
begin
  atoms_in := atoms_in + 1;
endrule;

-- One core cycle

ruleset fill_done: boolean do
rule "core cycle"
  setup = 3 & !halted & (fill_done -> fill_busy)
==>
var hit: boolean;
var second_hit: boolean;
var enable: boolean;
var issue: boolean;
var data_valid: boolean;
var data_addr: addr_t;
var data_count: 1..2;
var data_to_buffer: boolean;
var data_squash: boolean;
var effect: boolean;
var take: boolean;
var waiting: boolean;
var from_buffer: boolean;
var need: boolean;
var cycles: 1..NOP_CYCLES;
var step: 0..NOP_CYCLES;
var resolved: bidx_t;
var found: boolean;
var found_target: addr_t;
begin
  -- tag compare on the fetch address and the next line
  hit := fa_valid & cached(line_of(fa));
  second_hit := hit & fa + 1 < ADDRS & (line_of(fa + 1) = line_of(fa) | cached(line_of(fa + 1)));

  -- decoder gate: the compare is the only combinational term. A branch at
  -- its effect keeps the gate open, or with nothing fetched and no redirect
  -- yet the decoder is never clocked to take the effect.
  enable := hit | rd_valid | q_count > 0 | tb_valid | redirect
            | exists i: bidx_t do bf[i].valid & bf[i].left = 0 endexists;

  -- read data of the previous cycle's read, gone after this edge
  data_valid := rd_valid;
  if data_valid then
    data_addr := rd_addr;
    data_count := rd_count;
    data_to_buffer := rd_to_buffer;
    data_squash := rd_squash;
  endif;
  rd_valid := false;
  undefine rd_addr;
  undefine rd_count;
  undefine rd_to_buffer;
  undefine rd_squash;

  -- tag and read
  issue := false;
  if fa_valid & !hit & fa_to_buffer then
    -- a target read that misses gives up the target, and the sequential
    -- reads it displaced carry on; the branch redirects at its effect
    fa_to_buffer := false;
    fa_valid := resume_valid;
    if resume_valid then fa := resume; else undefine fa; endif;
    resume_valid := false;
    undefine resume;
  elsif fa_valid & !hit then
    -- a prefetch that misses stops and requests nothing
    fa_valid := false;
    undefine fa;
  elsif hit & (fa_to_buffer | q_count + (data_valid & !data_to_buffer ? data_count : 0) + 2 <= QUEUE) then
    issue := true;
    rd_valid := true;
    rd_addr := fa;
    rd_count := (second_hit & fa + 1 < ADDRS) ? 2 : 1;
    rd_to_buffer := fa_to_buffer;
    rd_squash := false;
    if fa_to_buffer then
      fa_to_buffer := false;
      fa_valid := resume_valid;
      if resume_valid then fa := resume; else undefine fa; endif;
      resume_valid := false;
      undefine resume;
    elsif fa + rd_count <= HALT_AT then
      fa := fa + rd_count;
    else
      fa_valid := false;
      undefine fa;
    endif;
  endif;

  -- decoder region, clocked only when enabled
  effect := false;
  take := false;
  waiting := false;
  if enable then

    -- capture and predecode
    found := false;
    if data_valid & !data_squash then
      if data_to_buffer then
        tb_valid := true;
        tb_addr := data_addr;
        tb_count := data_count;
      else
        assert q_count + data_count <= QUEUE "fetch queue overflow";
        for i := 0 to 1 do
          if i < data_count then
            q[q_count] := data_addr + i;
            q_count := q_count + 1;
            if kind[data_addr + i] = BR & !found then
              found := true;
              found_target := target[data_addr + i];
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- direct target to the next-address step, whatever the outcome
    if found & !tb_valid & !(issue & rd_to_buffer) then
      resume_valid := fa_valid;
      if fa_valid then resume := fa; endif;
      fa := found_target;
      fa_valid := true;
      fa_to_buffer := true;
    endif;

    -- branch taking effect
    for i: bidx_t do
      if bf[i].valid & bf[i].left = 0 & !effect then
        effect := true;
        resolved := i;
      endif;
    endfor;
    if effect then
      if bf[resolved].pred & atoms_in <= bf[resolved].atom then
        waiting := true;
      else
        take := !bf[resolved].pred | atom_value[bf[resolved].atom];
      endif;
    endif;

    if effect & !waiting then
      if take then
        pc := bf[resolved].target;
        nop_rest := 0;

        -- sequential instructions behind the effect are dead
        q_count := 0;
        for i: qidx_t do undefine q[i]; endfor;
        if rd_valid & !rd_to_buffer then rd_squash := true; endif;
        fa_to_buffer := false;
        resume_valid := false;
        undefine resume;
        fa_valid := true;
        if tb_valid & tb_addr = pc then
          fa := pc + tb_count;
        elsif rd_valid & rd_to_buffer & rd_addr = pc then
          fa := pc + rd_count;
        else
          tb_valid := false;
          undefine tb_addr;
          undefine tb_count;
          fa := pc;
          redirect := true;
        endif;
      else
        if tb_valid & tb_addr = bf[resolved].target then
          tb_valid := false;
          undefine tb_addr;
          undefine tb_count;
        endif;
        for i: bidx_t do
          if bf[i].valid & i != resolved then
            bf[i].left := (bf[i].left > nop_rest) ? bf[i].left - nop_rest : 0;

            -- the NOP's rest reached a later branch's effect, which is taken
            -- next cycle before anything else decodes
            if bf[i].left = 0 then
              waiting := true;
            endif;
          endif;
        endfor;
        nop_rest := 0;
      endif;
      undefine bf[resolved];
      bf[resolved].valid := false;
    endif;

    -- decode one execute packet
    from_buffer := tb_valid & tb_addr = pc & !waiting;
    if !waiting & !(take & redirect) & (from_buffer | (q_count > 0 & q[0] = pc)) then
      assert pc = ref_pc "decoded packet differs from the execution order";
      ref_step();
      if from_buffer then
        if tb_count = 2 & pc + 1 < ADDRS then
          -- the buffer's second instruction becomes the queue head
          q_count := 1;
          q[0] := pc + 1;
        endif;
        tb_valid := false;
        undefine tb_addr;
        undefine tb_count;
        redirect := false;
      else
        for i := 0 to QUEUE - 2 do
          if i + 1 < q_count then q[i] := q[i + 1]; else undefine q[i]; endif;
        endfor;
        undefine q[QUEUE - 1];
        q_count := q_count - 1;
        redirect := false;
      endif;

      -- a NOP that a taken branch would cut short counts only up to that
      -- effect, and owes the rest if the branch is not taken
      if kind[pc] = NOP then cycles := NOP_CYCLES; else cycles := 1; endif;
      step := cycles;
      for i: bidx_t do
        if bf[i].valid & bf[i].left < step then
          step := bf[i].left;
        endif;
      endfor;
      nop_rest := cycles - step;
      for i: bidx_t do
        if bf[i].valid then
          bf[i].left := bf[i].left - step;
        endif;
      endfor;
      if kind[pc] = BR then
        for i: bidx_t do
          if !bf[i].valid & issued = i then
            bf[i].valid := true;
            bf[i].left := DELAY;
            bf[i].target := target[pc];
            bf[i].pred := pred[pc];
            bf[i].atom := issued;
          endif;
        endfor;
        issued := issued + 1;
      endif;
      if kind[pc] = HALT then
        halted := true;
      else
        pc := pc + 1;
      endif;
    endif;
  endif;

  -- line request, only for the packet that the decoder needs now
  need := !halted & !waiting & !(tb_valid & tb_addr = pc) & !(q_count > 0 & q[0] = pc)
          & !rd_valid & !(fa_valid & fa = pc) & !cached(line_of(pc))
          & !(exists i: bidx_t do bf[i].valid & bf[i].left = 0 endexists);
  if need & !fill_busy then
    assert line_of(pc) = line_of(ref_pc) "line requested off the path";
    requested[line_of(pc)] := true;
    fill_busy := true;
    fill_line := line_of(pc);
  endif;

  -- fill ends: the line is usable and fetch restarts where the decoder waits
  if fill_done then
    tag[victim] := fill_line;
    tag_valid[victim] := true;
    victim := (victim + 1) % SLOTS;
    fill_busy := false;
    undefine fill_line;
    if !fa_valid then
      fa := pc;
      fa_valid := true;
      fa_to_buffer := false;
    endif;
  endif;
endrule;
endruleset;

startstate
begin
  for a: addr_t do
    kind[a] := PLAIN;
    undefine target[a];
    undefine pred[a];
  endfor;
  kind[7] := HALT;
  kind[HALT_AT] := HALT;
  undefine atom_value;
  setup := 0;
  ref_pc := 0;
  ref_time := 0;
  undefine ref_effect;
  undefine ref_to;
  undefine ref_taken;
  ref_issued := 0;

  atoms_in := 0;
  fill_busy := false;
  undefine fill_line;
  for l: line_t do requested[l] := false; endfor;

  for s: slot_t do
    tag_valid[s] := false;
    undefine tag[s];
  endfor;
  victim := 0;

  fa_valid := false;
  fa := 0;
  fa_to_buffer := false;
  resume_valid := false;
  undefine resume;
  rd_valid := false;
  undefine rd_addr;
  undefine rd_count;
  undefine rd_to_buffer;
  undefine rd_squash;

  q_count := 0;
  undefine q;
  tb_valid := false;
  undefine tb_addr;
  undefine tb_count;
  pc := 0;
  redirect := false;
  halted := false;

  for i: bidx_t do
    undefine bf[i];
    bf[i].valid := false;
  endfor;
  issued := 0;
  nop_rest := 0;
end;

liveness "every run reaches its last execute packet" setup < 3 | halted;

cover "decoder waits for a late atom" exists i: bidx_t do bf[i].valid & bf[i].left = 0 & bf[i].pred & atoms_in <= bf[i].atom endexists;
cover "target waits in the buffer for a late atom" tb_valid & exists i: bidx_t do bf[i].valid & bf[i].left = 0 & bf[i].pred & atoms_in <= bf[i].atom & bf[i].target = tb_addr endexists;
cover "decoder waits for a late atom with nothing fetched" q_count = 0 & !tb_valid & !rd_valid & exists i: bidx_t do bf[i].valid & bf[i].left = 0 & bf[i].pred & atoms_in <= bf[i].atom endexists;
cover "two branches in flight" bf[0].valid & bf[1].valid;
