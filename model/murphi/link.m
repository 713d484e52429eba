const
  D: 2;
  SEQS: 4;
  RESET_MIN: 3;

  -- Flits from block 1 to block 0 multiply the states by those of the
  -- other direction, which shares only the resets and up wires.
  REVERSE: false;

  -- The receiver counts an entry that it pops in a cycle as free in that
  -- cycle, as on the links between blocks of the row. false is the grant
  -- of a tile's engine and memory-tile ports, one cycle after the pop.
  EARLY: true;

  -- 0 is the specified link. 1 grants credits while the sender is down,
  -- 2 keeps the receiver credit state when the sender goes down, 3 keeps
  -- the sender counter when the receiver goes down, 4 loads a new credit
  -- limit into the grant count, 5 accepts any limit and grants against it,
  -- 6 grants against D alone in the cycle of a pop.
  FAULT: 0;

type
  Block: 0..1;
  Channel: 0..1;
  Choice: 0..2;
  Seq: 0..SEQS-1;
  Count: 0..D;
  Limit: 0..D+1;

  Flit: record
    valid: boolean;
    channel: Channel;
    seq: Seq;
    stale: boolean;
  end;

  Buffer: record
    count: Count;
    entry: array [0..D-1] of Seq;
  end;

  Side: record
    up: boolean;
    hold: 0..RESET_MIN;
    tx: Flit;
    credit_out: array [Channel] of boolean;
    far_up: boolean;
    rx: Flit;
    credit_in: array [Channel] of boolean;
    counter: array [Channel] of Count;
    next_seq: array [Channel] of Seq;
    pending: array [Channel] of boolean;
    buffer: array [Channel] of Buffer;
    unused: array [Channel] of Count;
    limit: array [Channel] of Limit;
    expect: array [Channel] of Seq;
    lowered: array [Channel] of boolean;
  end;

var
  block: array [Block] of Side;
  drain: boolean;

function other(b: Block): Block;
begin
  return 1 - b;
end;

function min_cap(limit: Limit): Limit;
begin
  if FAULT = 5 | limit < D then
    return limit;
  endif;
  return D;
end;

function outstanding(s: Side; c: Channel): 0..2*D;
begin
  return s.unused[c] + s.buffer[c].count;
end;

procedure clear_flit(var f: Flit);
begin
  f.valid := false;
  undefine f.channel;
  undefine f.seq;
  undefine f.stale;
end;

procedure reset_side(var s: Side);
begin
  s.up := false;
  clear_flit(s.tx);
  s.far_up := false;
  clear_flit(s.rx);
  for c: Channel do
    s.credit_out[c] := false;
    s.credit_in[c] := false;
    s.counter[c] := 0;
    s.pending[c] := false;
    s.buffer[c].count := 0;
    undefine s.buffer[c].entry;
    s.unused[c] := 0;
    s.limit[c] := D;
    undefine s.expect[c];
    s.lowered[c] := false;
  endfor;
end;

function shift(x: Seq; base: Seq): Seq;
begin
  return (x + SEQS - base) % SEQS;
end;

-- Sequence numbers only matter relative to the receiver, so every channel
-- is renumbered to start at its oldest flit to keep the states few.
procedure renumber(b: Block; c: Channel);
var
  o: Block;
  base: Seq;
begin
  o := other(b);
  if !isundefined(block[o].expect[c]) then
    base := block[o].expect[c];
  elsif block[o].buffer[c].count > 0 then
    base := block[o].buffer[c].entry[0];
  elsif block[o].rx.valid & block[o].rx.channel = c then
    base := block[o].rx.seq;
  elsif block[b].tx.valid & block[b].tx.channel = c then
    base := block[b].tx.seq;
  else
    base := block[b].next_seq[c];
  endif;
  block[b].next_seq[c] := shift(block[b].next_seq[c], base);
  if block[b].tx.valid & block[b].tx.channel = c then
    block[b].tx.seq := shift(block[b].tx.seq, base);
  endif;
  if block[o].rx.valid & block[o].rx.channel = c then
    block[o].rx.seq := shift(block[o].rx.seq, base);
  endif;
  for i := 0 to D - 1 do
    if i < block[o].buffer[c].count then
      block[o].buffer[c].entry[i] := shift(block[o].buffer[c].entry[i], base);
    endif;
  endfor;
  if !isundefined(block[o].expect[c]) then
    block[o].expect[c] := shift(block[o].expect[c], base);
  endif;
end;

function done(): boolean;
begin
  if !drain then
    return false;
  endif;
  for b: Block do
    if !block[b].up | !block[b].far_up | block[b].tx.valid | block[b].rx.valid then
      return false;
    endif;
    for c: Channel do
      if block[b].pending[c] | block[b].credit_out[c] | block[b].credit_in[c] then
        return false;
      endif;
      if block[b].buffer[c].count > 0 | outstanding(block[b], c) < min_cap(block[b].limit[c]) then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

startstate "both in reset"
begin
  for b: Block do
    reset_side(block[b]);
    block[b].hold := 0;
    for c: Channel do
      block[b].next_seq[c] := 0;
    endfor;
  endfor;
  drain := false;
end;

-- one core clock edge

ruleset reset0: boolean; reset1: boolean; send0: Choice; send1: Choice; pop0: Choice; pop1: Choice do
rule "clock"
  (REVERSE | send1 = 0)
  & (!drain | (!reset0 & !reset1 & send0 = 0 & send1 = 0 & pop0 = 0 & pop1 = 0))
==>
var
  now: array [Block] of Side;
  resetting: array [Block] of boolean;
  sending: array [Block] of Choice;
  popping: array [Block] of array [Channel] of boolean;
  o: Block;
  c: Channel;
  credit: 0..1;
  head: Seq;
  grant: boolean;
  freed: 0..1;
  cap: 0..D+1;
begin
  now := block;
  resetting[0] := reset0;
  resetting[1] := reset1;
  sending[0] := send0;
  sending[1] := send1;
  for b: Block do
    for k: Channel do
      popping[b][k] := false;
    endfor;
  endfor;
  if pop0 > 0 then popping[0][pop0 - 1] := true; endif;
  if pop1 > 0 then popping[1][pop1 - 1] := true; endif;

  -- choices and their legality
  for b: Block do
    if drain then
      resetting[b] := !now[b].up & now[b].hold > 0;
      for k: Channel do
        popping[b][k] := now[b].buffer[k].count > 0;
        if sending[b] = 0 & now[b].pending[k] & now[b].far_up & (now[b].counter[k] > 0 | now[b].credit_in[k]) then
          sending[b] := k + 1;
        endif;
      endfor;
    endif;
    assume !now[b].up & now[b].hold > 0 -> resetting[b];
    for k: Channel do
      assume popping[b][k] -> now[b].buffer[k].count > 0;
    endfor;
    if sending[b] > 0 then
      -- a credit that arrives in the same cycle counts
      assume now[b].far_up & (now[b].counter[sending[b] - 1] > 0 | now[b].credit_in[sending[b] - 1]);
    endif;
  endfor;

  for b: Block do
    o := other(b);

    if resetting[b] then
      reset_side(block[b]);
      if now[b].up then
        block[b].hold := RESET_MIN - 1;
      elsif now[b].hold > 0 then
        block[b].hold := now[b].hold - 1;
      endif;
    else
      block[b].up := true;
      undefine block[b].hold;

      -- input registers
      block[b].far_up := now[o].up;
      block[b].rx := now[o].tx;
      block[b].credit_in := now[o].credit_out;

      -- buffer write
      if now[b].rx.valid then
        assert now[b].far_up "flit from a sender that is down";
        c := now[b].rx.channel;
        assert !now[b].rx.stale "flit sent before the receiver reset was taken";
        assert now[b].unused[c] > 0 "flit arrived without a credit";
        assert now[b].buffer[c].count < D "buffer overflow";
        block[b].unused[c] := now[b].unused[c] - 1;
        block[b].buffer[c].entry[now[b].buffer[c].count] := now[b].rx.seq;
        block[b].buffer[c].count := now[b].buffer[c].count + 1;
      endif;

      -- buffer read and order check
      for k: Channel do
        if popping[b][k] then
          head := block[b].buffer[k].entry[0];
          if !isundefined(now[b].expect[k]) then
            assert head = now[b].expect[k] "flit delivered out of order";
          endif;
          block[b].expect[k] := (head + 1) % SEQS;
          for i := 0 to D - 2 do
            if isundefined(block[b].buffer[k].entry[i + 1]) then
              undefine block[b].buffer[k].entry[i];
            else
              block[b].buffer[k].entry[i] := block[b].buffer[k].entry[i + 1];
            endif;
          endfor;
          undefine block[b].buffer[k].entry[D - 1];
          block[b].buffer[k].count := block[b].buffer[k].count - 1;
        endif;
      endfor;

      -- credit grant
      for k: Channel do
        if !now[b].far_up & FAULT != 1 & FAULT != 2 then
          block[b].unused[k] := 0;
        endif;
        freed := 0;
        if EARLY & popping[b][k] then
          freed := 1;
        endif;
        cap := min_cap(now[b].limit[k]);
        if FAULT = 6 & freed = 1 then
          cap := D;
        endif;
        grant := (now[b].far_up | FAULT = 1) & outstanding(now[b], k) - freed < cap;
        block[b].credit_out[k] := grant;
        if grant then
          assert outstanding(now[b], k) - freed < min_cap(now[b].limit[k]) "credit granted above the limit";
          assert block[b].unused[k] < D "credit granted with no entry behind it";
          block[b].unused[k] := block[b].unused[k] + 1;
        endif;
        if block[b].lowered[k] & outstanding(block[b], k) <= min_cap(block[b].limit[k]) then
          block[b].lowered[k] := false;
        endif;
      endfor;

      -- sender counters
      for k: Channel do
        if !now[b].far_up & FAULT != 3 then
          block[b].counter[k] := 0;
        else
          credit := 0;
          if now[b].credit_in[k] then
            credit := 1;
          endif;
          assert now[b].counter[k] + credit <= D "sender holds more credits than the buffer has entries";
          block[b].counter[k] := now[b].counter[k] + credit;
        endif;
      endfor;

      -- send
      if sending[b] > 0 then
        c := sending[b] - 1;
        block[b].tx.valid := true;
        block[b].tx.channel := c;
        block[b].tx.seq := now[b].next_seq[c];
        block[b].tx.stale := !now[o].up | resetting[o];
        block[b].next_seq[c] := (now[b].next_seq[c] + 1) % SEQS;
        block[b].counter[c] := block[b].counter[c] - 1;
        block[b].pending[c] := false;
      else
        clear_flit(block[b].tx);
      endif;
    endif;
  endfor;

  for b: Block do
    for k: Channel do
      renumber(b, k);
    endfor;
  endfor;
end;
endruleset;

-- credit-limit write from the configuration path

-- Only the receiver of the flits (block 1) sees limit writes, because
-- writes on an idle channel add states and nothing else.
ruleset c: Channel; value: Limit do
rule "write credit limit"
  !drain & block[1].up & value != block[1].limit[c]
==>
var
  b: Block;
begin
  b := 1;
  if (value >= 1 & value <= D) | FAULT = 5 then
    if value < outstanding(block[b], c) then
      block[b].lowered[c] := true;
    endif;
    if FAULT = 4 then
      if value > block[b].buffer[c].count then
        block[b].unused[c] := value - block[b].buffer[c].count;
      else
        block[b].unused[c] := 0;
      endif;
    endif;
    block[b].limit[c] := value;
  endif;
end;
endruleset;

-- from here on no reset, no limit write, and one last flit per channel

rule "drain"
  !drain
==>
begin
  drain := true;
  for b: Block do
    for c: Channel do
      block[b].pending[c] := REVERSE | b = 0;
    endfor;
  endfor;
end;

invariant "credits balance on a quiet link"
  done() ->
    forall b: Block do
      forall c: Channel do
        block[other(b)].counter[c] = block[b].unused[c]
        & (outstanding(block[b], c) = min_cap(block[b].limit[c]) | block[b].lowered[c])
      endforall
    endforall;

liveness "every pending flit is delivered"
  done();
