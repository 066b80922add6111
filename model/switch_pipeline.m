-- Switch pipeline of one tile in three copies

const
  -- variant, set per run by model.mk
  VOTED_ADDRESS : true;
  IDLE_RELOAD : true;
  PACKETS : 1;
  UPSET_COPY : 1;

  DEPTH : 2;
  FREE : 2;
  TARGETS : 52;

type
  Copy : 0..2;
  In : 0..1;
  Out : 0..1;
  Bit : 0..1;
  Ptr : 0..3;
  Slot : 0..1;
  Owner : 0..3;
  Credit : 0..3;
  Target : 0..TARGETS-1;

  Flit : record
    head : Bit;
    tail : Bit;
    dst : Bit;
    data : Bit;
  end;

  Beat : record
    valid : Bit;
    flit : Flit;
  end;

  -- registers of one copy, or of the reference switch
  Regs : record
    fifo : array [In] of array [Slot] of Flit;
    rd : array [In] of Ptr;
    wr : array [In] of Ptr;
    lock : array [Out] of Owner;
    pointer : array [Out] of Bit;
    credits : array [Out] of Credit;
    route : array [Bit] of Bit;
    scrub : array [In] of Slot;
    pending : array [In] of Bit;
    tx : array [Out] of Beat;
    rx_credit : array [In] of Bit;
  end;

  Grants : record
    grant : array [Out] of Owner;
    pop : array [In] of boolean;
  end;

  FlitRow : array [In] of Flit;
  SlotRow : array [In] of Slot;
  IdleRow : array [Out] of Flit;

  Stimulus : record
    valid : array [In] of boolean;
    flit : array [In] of Flit;
    credit : array [Out] of Bit;
    scrub_step : Bit;
  end;

var
  copy : array [Copy] of Regs;
  ref : Regs;

  -- link partners
  left : array [In] of 0..PACKETS;
  midpacket : array [In] of boolean;
  upstream : array [In] of Credit;
  downstream : array [Out] of Credit;

  -- upset and mismatch monitor
  upset_done : boolean;
  upset_age : 0..2;
  upset_silent : boolean;
  flag : array [Copy] of boolean;
  mismatches : array [Copy] of 0..3;

-- voting

function Vote(a : 0..3; b : 0..3; c : 0..3) : 0..3;
begin
  if a = b | a = c then return a; endif;
  return b;
end;

function VoteFlit(a : Flit; b : Flit; c : Flit) : Flit;
var f : Flit;
begin
  f.head := Vote(a.head, b.head, c.head);
  f.tail := Vote(a.tail, b.tail, c.tail);
  f.dst := Vote(a.dst, b.dst, c.dst);
  f.data := Vote(a.data, b.data, c.data);
  return f;
end;

-- state registers as every copy reads them after the vote
function Voted() : Regs;
var v : Regs;
begin
  v := copy[0];
  for p : In do
    v.rd[p] := Vote(copy[0].rd[p], copy[1].rd[p], copy[2].rd[p]);
    v.wr[p] := Vote(copy[0].wr[p], copy[1].wr[p], copy[2].wr[p]);
    v.scrub[p] := Vote(copy[0].scrub[p], copy[1].scrub[p], copy[2].scrub[p]);
    v.pending[p] := Vote(copy[0].pending[p], copy[1].pending[p], copy[2].pending[p]);
    v.rx_credit[p] := Vote(copy[0].rx_credit[p], copy[1].rx_credit[p], copy[2].rx_credit[p]);
  endfor;
  for q : Out do
    v.lock[q] := Vote(copy[0].lock[q], copy[1].lock[q], copy[2].lock[q]);
    v.pointer[q] := Vote(copy[0].pointer[q], copy[1].pointer[q], copy[2].pointer[q]);
    v.credits[q] := Vote(copy[0].credits[q], copy[1].credits[q], copy[2].credits[q]);
    v.tx[q].valid := Vote(copy[0].tx[q].valid, copy[1].tx[q].valid, copy[2].tx[q].valid);
    v.tx[q].flit := VoteFlit(copy[0].tx[q].flit, copy[1].tx[q].flit, copy[2].tx[q].flit);
  endfor;
  for d : Bit do
    v.route[d] := Vote(copy[0].route[d], copy[1].route[d], copy[2].route[d]);
  endfor;
  return v;
end;

function ReadSlot(k : Copy; p : In; var v : Regs) : Slot;
begin
  if VOTED_ADDRESS then return v.rd[p] % 2; endif;
  return copy[k].rd[p] % 2;
end;

function WriteSlot(k : Copy; p : In; var v : Regs) : Slot;
begin
  if VOTED_ADDRESS then return v.wr[p] % 2; endif;
  return copy[k].wr[p] % 2;
end;

function Oldest(k : Copy; p : In; var v : Regs) : Flit;
begin
  return copy[k].fifo[p][ReadSlot(k, p, v)];
end;

-- head, tail and destination of the oldest flit voted before route lookup
function OldestVoted(p : In; var v : Regs) : Flit;
begin
  return VoteFlit(Oldest(0, p, v), Oldest(1, p, v), Oldest(2, p, v));
end;

function Used(var sw : Regs; p : In) : 0..3;
begin
  return (sw.wr[p] + 4 - sw.rd[p]) % 4;
end;

function Occupied(var sw : Regs; p : In; e : Slot) : boolean;
begin
  if Used(sw, p) = 0 then return false; endif;
  if Used(sw, p) = 1 then return e = sw.rd[p] % 2; endif;
  return true;
end;

-- entry the scrub walker reads at input p in this cycle, or none
function ScrubEntry(var sw : Regs; p : In; st : Stimulus) : 0..2;
begin
  if sw.pending[p] = 0 | st.valid[p] | Used(sw, p) = 0 then return 2; endif;
  if Occupied(sw, p, sw.scrub[p]) then return sw.scrub[p]; endif;
  return 1 - sw.scrub[p];
end;

-- route, arbitrate and discard from the voted view; heads[p] is the oldest flit
procedure Decide(var v : Regs; var heads : FlitRow; st : Stimulus; var g : Grants);
var p : In; found : boolean;
begin
  for i : In do
    g.pop[i] := false;
    if Used(v, i) > 0 & heads[i].head = 0 then
      found := false;
      for q : Out do
        if v.lock[q] = i then found := true; endif;
      endfor;
      if !found then error "body or tail flit at an input without a lock"; endif;
    endif;
  endfor;
  for q : Out do
    g.grant[q] := FREE;
    if v.credits[q] > 0 | st.credit[q] = 1 then
      if v.lock[q] < FREE then
        if Used(v, v.lock[q]) > 0 then
          if heads[v.lock[q]].head = 1 then error "head flit at an input that holds a lock"; endif;
          g.grant[q] := v.lock[q];
        endif;
      else
        for k : 0..1 do
          p := (v.pointer[q] + k) % 2;
          if g.grant[q] = FREE & Used(v, p) > 0 & heads[p].head = 1 & v.route[heads[p].dst] = q then
            g.grant[q] := p;
          endif;
        endfor;
      endif;
    endif;
    if g.grant[q] != FREE then g.pop[g.grant[q]] := true; endif;
  endfor;
end;

-- next state of one copy, or of the reference with v = sw and no vote
procedure Next(var sw : Regs; var own : Regs; var v : Regs; heads : FlitRow; g : Grants;
               st : Stimulus; read : SlotRow; write : SlotRow; scrubbed : FlitRow; idle : IdleRow);
var e : 0..2; p : In;
begin
  sw := own;

  -- output registers, counters, locks and pointers
  for q : Out do
    sw.credits[q] := v.credits[q] + st.credit[q];
    sw.lock[q] := v.lock[q];
    sw.pointer[q] := v.pointer[q];
    if g.grant[q] != FREE then
      p := g.grant[q];
      sw.tx[q].valid := 1;
      sw.tx[q].flit := own.fifo[p][read[p]];
      sw.credits[q] := sw.credits[q] - 1;
      if heads[p].head = 1 & heads[p].tail = 0 then sw.lock[q] := p; endif;
      if heads[p].head = 0 then sw.lock[q] := FREE; endif;
      if heads[p].head = 1 then sw.pointer[q] := 1 - p; endif;
    else
      sw.tx[q].valid := 0;
      sw.tx[q].flit := idle[q];
    endif;
  endfor;

  -- FIFO pointers, writes, scrub and credits back
  for i : In do
    sw.rx_credit[i] := g.pop[i] ? 1 : 0;
    sw.rd[i] := (v.rd[i] + (g.pop[i] ? 1 : 0)) % 4;
    sw.wr[i] := v.wr[i];
    sw.scrub[i] := v.scrub[i];
    sw.pending[i] := (v.pending[i] = 1 | st.scrub_step = 1) ? 1 : 0;
    e := ScrubEntry(v, i, st);
    if v.pending[i] = 1 & !st.valid[i] then
      sw.pending[i] := st.scrub_step;
      if e < 2 then
        sw.fifo[i][e] := scrubbed[i];
        sw.scrub[i] := 1 - e;
      endif;
    endif;
    if st.valid[i] then
      sw.fifo[i][write[i]] := st.flit[i];
      sw.wr[i] := (v.wr[i] + 1) % 4;
    endif;
  endfor;

  sw.route := v.route;
end;

-- copy k disagrees with the vote at some voter in this cycle
function Disagrees(k : Copy; var v : Regs; st : Stimulus) : boolean;
var e : 0..2; s : Regs; mine : Flit; voted : Flit;
begin
  s := copy[k];
  for p : In do
    if s.rd[p] != v.rd[p] | s.wr[p] != v.wr[p] | s.scrub[p] != v.scrub[p] then return true; endif;
    if s.pending[p] != v.pending[p] | s.rx_credit[p] != v.rx_credit[p] then return true; endif;
    if Used(v, p) > 0 then
      mine := Oldest(k, p, v);
      voted := OldestVoted(p, v);
      if mine.head != voted.head | mine.tail != voted.tail | mine.dst != voted.dst then
        return true;
      endif;
    endif;
    e := ScrubEntry(v, p, st);
    if e < 2 then
      if s.fifo[p][e] != VoteFlit(copy[0].fifo[p][e], copy[1].fifo[p][e], copy[2].fifo[p][e]) then
        return true;
      endif;
    endif;
  endfor;
  for q : Out do
    if s.lock[q] != v.lock[q] | s.pointer[q] != v.pointer[q] | s.credits[q] != v.credits[q] then
      return true;
    endif;
    if s.tx[q] != v.tx[q] then return true; endif;
  endfor;
  for d : Bit do
    if s.route[d] != v.route[d] then return true; endif;
  endfor;
  return false;
end;

procedure ClearFlit(var f : Flit);
begin
  f.head := 0;
  f.tail := 0;
  f.dst := 0;
  f.data := 0;
end;

-- Free FIFO slots and idle output registers that agree in every copy carry
-- no information, so they are cleared to keep equal states equal.
procedure Canonical();
begin
  for p : In do
    for e : Slot do
      if !Occupied(ref, p, e) then
        ClearFlit(ref.fifo[p][e]);
        if copy[0].fifo[p][e] = copy[1].fifo[p][e] & copy[0].fifo[p][e] = copy[2].fifo[p][e] then
          for k : Copy do ClearFlit(copy[k].fifo[p][e]); endfor;
        endif;
      endif;
    endfor;
  endfor;
  for q : Out do
    if ref.tx[q].valid = 0 then ClearFlit(ref.tx[q].flit); endif;
    if copy[0].tx[q] = copy[1].tx[q] & copy[0].tx[q] = copy[2].tx[q] & copy[0].tx[q].valid = 0 then
      for k : Copy do ClearFlit(copy[k].tx[q].flit); endfor;
    endif;
  endfor;
end;

procedure Edge(st : Stimulus);
var
  v : Regs;
  old : array [Copy] of Regs;
  old_ref : Regs;
  heads : FlitRow;
  ref_heads : FlitRow;
  g : Grants;
  ref_g : Grants;
  read : SlotRow;
  write : SlotRow;
  scrubbed : FlitRow;
  idle : IdleRow;
  e : 0..2;
  differs : boolean;
begin
  v := Voted();
  for p : In do
    heads[p] := OldestVoted(p, v);
    ref_heads[p] := ref.fifo[p][ref.rd[p] % 2];
  endfor;
  Decide(v, heads, st, g);
  Decide(ref, ref_heads, st, ref_g);

  -- mismatch onset
  for k : Copy do
    differs := Disagrees(k, v, st);
    if differs & !flag[k] & mismatches[k] < 3 then mismatches[k] := mismatches[k] + 1; endif;
    flag[k] := differs;
  endfor;

  -- next state of the copies
  for p : In do
    e := ScrubEntry(v, p, st);
    if e < 2 then
      scrubbed[p] := VoteFlit(copy[0].fifo[p][e], copy[1].fifo[p][e], copy[2].fifo[p][e]);
    else
      undefine scrubbed[p];
    endif;
  endfor;
  old := copy;
  for k : Copy do
    for p : In do
      read[p] := ReadSlot(k, p, v);
      write[p] := WriteSlot(k, p, v);
    endfor;
    for q : Out do
      if IDLE_RELOAD then idle[q] := v.tx[q].flit; else idle[q] := old[k].tx[q].flit; endif;
    endfor;
    Next(copy[k], old[k], v, heads, g, st, read, write, scrubbed, idle);
  endfor;

  -- reference switch
  for p : In do
    read[p] := ref.rd[p] % 2;
    write[p] := ref.wr[p] % 2;
    undefine scrubbed[p];
  endfor;
  for q : Out do idle[q] := ref.tx[q].flit; endfor;
  old_ref := ref;
  Next(ref, old_ref, old_ref, ref_heads, ref_g, st, read, write, scrubbed, idle);
  for p : In do ref.scrub[p] := 0; ref.pending[p] := 0; endfor;

  -- link partners
  for p : In do
    if st.valid[p] then
      midpacket[p] := st.flit[p].tail = 0;
      if st.flit[p].head = 1 then left[p] := left[p] - 1; endif;
      upstream[p] := upstream[p] + v.rx_credit[p] - 1;
    else
      upstream[p] := upstream[p] + v.rx_credit[p];
    endif;
  endfor;
  for q : Out do
    downstream[q] := downstream[q] - st.credit[q];
    if ref_g.grant[q] != FREE then downstream[q] := downstream[q] + 1; endif;
  endfor;

  if upset_done & upset_age < 2 then upset_age := upset_age + 1; endif;
  Canonical();
end;

-- stimulus of one input: 0 none, 1 and 2 a single flit, 3 and 4 a head, each for
-- destination 0 and 1, and 1 the tail of an open packet
function Offer(p : In; choice : 0..4; var f : Flit) : boolean;
begin
  ClearFlit(f);
  if choice = 0 then return true; endif;
  if upstream[p] = 0 & ref.rx_credit[p] = 0 then return false; endif;
  if midpacket[p] then
    if choice != 1 then return false; endif;
    f.tail := 1;
    return true;
  endif;
  if left[p] = 0 then return false; endif;
  f.head := 1;
  f.dst := (choice - 1) % 2;
  if choice <= 2 then f.tail := 1; endif;
  return true;
end;

function MakeStimulus(in0 : 0..4; in1 : 0..4; credit : 0..3; scrub_step : Bit; var st : Stimulus) : boolean;
var f : Flit;
begin
  if !Offer(0, in0, f) then return false; endif;
  st.valid[0] := in0 != 0;
  st.flit[0] := f;
  if !Offer(1, in1, f) then return false; endif;
  st.valid[1] := in1 != 0;
  st.flit[1] := f;
  for q : Out do
    st.credit[q] := (credit >> q) % 2;
    if st.credit[q] = 1 & downstream[q] = 0 then return false; endif;
  endfor;
  st.scrub_step := scrub_step;
  return true;
end;

function Possible(in0 : 0..4; in1 : 0..4; credit : 0..3; scrub_step : Bit) : boolean;
var st : Stimulus;
begin
  return MakeStimulus(in0, in1, credit, scrub_step, st);
end;

-- single upsets

procedure FlipBit(var value : 0..3; b : 0..1);
begin
  if (value >> b) % 2 = 1 then value := value - (1 << b); else value := value + (1 << b); endif;
end;

procedure FlipField(var f : Flit; field : 0..3);
begin
  switch field
  case 0: f.head := 1 - f.head;
  case 1: f.tail := 1 - f.tail;
  case 2: f.dst := 1 - f.dst;
  case 3: f.data := 1 - f.data;
  endswitch;
end;

procedure Flip(var sw : Regs; t : Target);
begin
  if t < 4 then FlipBit(sw.rd[t / 2], t % 2);
  elsif t < 8 then FlipBit(sw.wr[(t - 4) / 2], t % 2);
  elsif t < 12 then FlipBit(sw.lock[(t - 8) / 2], t % 2);
  elsif t < 14 then sw.pointer[t - 12] := 1 - sw.pointer[t - 12];
  elsif t < 18 then FlipBit(sw.credits[(t - 14) / 2], t % 2);
  elsif t < 20 then sw.route[t - 18] := 1 - sw.route[t - 18];
  elsif t < 22 then sw.scrub[t - 20] := 1 - sw.scrub[t - 20];
  elsif t < 24 then sw.pending[t - 22] := 1 - sw.pending[t - 22];
  elsif t < 26 then sw.tx[t - 24].valid := 1 - sw.tx[t - 24].valid;
  elsif t < 34 then FlipField(sw.tx[(t - 26) / 4].flit, t % 4);
  elsif t < 36 then sw.rx_credit[t - 34] := 1 - sw.rx_credit[t - 34];
  else FlipField(sw.fifo[(t - 36) / 8][((t - 36) / 4) % 2], t % 4);
  endif;
end;

-- every state and output register and every occupied FIFO entry agrees
function InStep() : boolean;
var v : Regs;
begin
  v := Voted();
  for k : Copy do
    for p : In do
      if copy[k].rd[p] != v.rd[p] | copy[k].wr[p] != v.wr[p] then return false; endif;
      if copy[k].scrub[p] != v.scrub[p] | copy[k].pending[p] != v.pending[p] then return false; endif;
      if copy[k].rx_credit[p] != v.rx_credit[p] then return false; endif;
      for e : Slot do
        if Occupied(v, p, e) & copy[k].fifo[p][e] != copy[0].fifo[p][e] then return false; endif;
      endfor;
    endfor;
    for q : Out do
      if copy[k].lock[q] != v.lock[q] | copy[k].pointer[q] != v.pointer[q] then return false; endif;
      if copy[k].credits[q] != v.credits[q] | copy[k].tx[q] != v.tx[q] then return false; endif;
    endfor;
    if copy[k].route != v.route then return false; endif;
  endfor;
  return true;
end;

function VotedStateInStep() : boolean;
begin
  for k : Copy do
    for p : In do
      if copy[k].rd[p] != copy[0].rd[p] | copy[k].wr[p] != copy[0].wr[p] then return false; endif;
      if copy[k].scrub[p] != copy[0].scrub[p] | copy[k].pending[p] != copy[0].pending[p] then return false; endif;
    endfor;
    for q : Out do
      if copy[k].lock[q] != copy[0].lock[q] | copy[k].pointer[q] != copy[0].pointer[q] then return false; endif;
      if copy[k].credits[q] != copy[0].credits[q] then return false; endif;
    endfor;
    if copy[k].route != copy[0].route then return false; endif;
  endfor;
  return true;
end;

function IdleOutputsInStep() : boolean;
var v : Regs;
begin
  v := Voted();
  for k : Copy do
    for p : In do
      if copy[k].rx_credit[p] != v.rx_credit[p] then return false; endif;
    endfor;
    for q : Out do
      if copy[k].tx[q].valid != v.tx[q].valid then return false; endif;
      if v.tx[q].valid = 0 & copy[k].tx[q].flit != v.tx[q].flit then return false; endif;
    endfor;
  endfor;
  return true;
end;

function CorruptEntries() : 0..4;
var n : 0..4; v : Regs;
begin
  n := 0;
  v := Voted();
  for p : In do
    for e : Slot do
      if Occupied(v, p, e) & (copy[0].fifo[p][e] != copy[1].fifo[p][e] | copy[0].fifo[p][e] != copy[2].fifo[p][e]) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function OutputsMatch() : boolean;
var v : Regs;
begin
  v := Voted();
  for p : In do
    if v.rx_credit[p] != ref.rx_credit[p] then return false; endif;
  endfor;
  for q : Out do
    if v.tx[q].valid != ref.tx[q].valid then return false; endif;
    if ref.tx[q].valid = 1 & v.tx[q].flit != ref.tx[q].flit then return false; endif;
  endfor;
  return true;
end;

startstate "after reset with full credits"
begin
  for p : In do
    for e : Slot do ClearFlit(ref.fifo[p][e]); endfor;
    ref.rd[p] := 0;
    ref.wr[p] := 0;
    ref.scrub[p] := 0;
    ref.pending[p] := 0;
    ref.rx_credit[p] := 0;
    left[p] := PACKETS;
    midpacket[p] := false;
    upstream[p] := DEPTH;
  endfor;
  for q : Out do
    ref.lock[q] := FREE;
    ref.pointer[q] := 0;
    ref.credits[q] := DEPTH;
    ref.tx[q].valid := 0;
    ClearFlit(ref.tx[q].flit);
    downstream[q] := 0;
  endfor;
  ref.route[0] := 0;
  ref.route[1] := 1;
  for k : Copy do
    copy[k] := ref;
    flag[k] := false;
    mismatches[k] := 0;
  endfor;
  upset_done := false;
  undefine upset_age;
  upset_silent := false;
end;

ruleset in0 : 0..4 do
  ruleset in1 : 0..4 do
    ruleset credit : 0..3 do
      ruleset scrub_step : Bit do
        rule "clock edge"
          Possible(in0, in1, credit, scrub_step)
        ==>
        var stimulus : Stimulus;
        begin
          if !MakeStimulus(in0, in1, credit, scrub_step, stimulus) then
            error "stimulus changed";
          endif;
          Edge(stimulus);
        end;
      end;
    end;
  end;
end;

ruleset target : Target do
  rule "single upset"
    !upset_done
  ==>
  var v : Regs;
  begin
    if target >= 36 then
      v := Voted();
      upset_silent := !Occupied(v, (target - 36) / 8, ((target - 36) / 4) % 2);
    endif;
    Flip(copy[UPSET_COPY], target);
    upset_done := true;
    upset_age := 0;
  end;
end;

invariant "voted outputs equal the upset-free reference"
  OutputsMatch();

invariant "voted state of every copy back in step one edge after the upset"
  !upset_done | upset_age = 0 | VotedStateInStep();

invariant "output registers of every copy back in step one edge after the upset"
  !upset_done | upset_age = 0 | IdleOutputsInStep();

invariant "one upset corrupts at most one stored flit"
  CorruptEntries() <= 1;

invariant "the mismatch counter of the upset copy rises at most once"
  forall k : Copy do
    mismatches[k] <= (k = UPSET_COPY ? 1 : 0)
  end;

invariant "an upset is counted by the time its copy is back in step"
  !upset_done | upset_silent | !InStep() | mismatches[UPSET_COPY] = 1;

invariant "credits of every link balance"
  forall p : In do upstream[p] + Used(ref, p) + ref.rx_credit[p] = DEPTH end &
  forall q : Out do ref.credits[q] + downstream[q] = DEPTH end;
