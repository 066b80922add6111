-- Credit-based link and wormhole switching, message level

const
  -- scenario, set per run by model.mk
  TOPOLOGY : 0;
  TRAFFIC : 0;
  RESET : false;
  AGENT_SKEW : 8;
  COMPLIANT : true;
  ROUTE_CHANGE : 0;
  CHECK_ORDER : true;
  REQUESTS : 3;
  EAGER_REQUESTS : false;
  SLOW_SINKS : true;
  ORDER_SCRIPT : false;
  MEMORY_SLOTS : 1;
  EAGER_TAILS : false;

  -- sizes
  DEPTH : 2;
  CREDIT_WAIT : 8;
  AGENT_WAIT : 0;
  RESET_HOLD : 16;
  TILE_SKEW : 1;
  SCRIPT_LEN : 3;
  NCHANGE : 4;
  MAX_SEQ : 7;
  NONE : 4;

  -- topology 0: two tiles with two agents each, 1: ring of three tiles with
  -- one agent each, 2: two tiles with one agent each
  NT : (TOPOLOGY = 1) ? 3 : 2;
  NA : (TOPOLOGY = 0) ? 4 : ((TOPOLOGY = 1) ? 3 : 2);
  NC : 4 * NT + NA;
  ACT_MAX : (1 << (2 * NA)) - 1;
  RMASK_MAX : RESET ? (1 << (NT + NA)) - 1 : 0;

type
  Tile : 0..NT-1;
  Port : 0..3;
  PortOrNone : 0..4;
  Agent : 0..NA-1;
  Chan : 0..NC-1;
  Act : 0..ACT_MAX;
  Rmask : 0..RMASK_MAX;
  Count : 0..7;
  Seq : 0..MAX_SEQ;
  Kind : enum { SINGLE, HEAD, TAIL };
  Role : enum { SOURCE, CLUSTER, MEMORY };

  Flit : record
    kind : Kind;
    src : Agent;
    dst : Agent;
    seq : Seq;
  end;

  Slot : record
    valid : boolean;
    flit : Flit;
  end;

  -- one direction of a link, sender to receiver through one spine stage
  Link : record
    credits : Count;
    out : Slot;
    stage : Slot;
    fifo : array [0..DEPTH-1] of Flit;
    used : 0..DEPTH;
    credit_out : boolean;
    credit_stage : boolean;
    open : boolean;
    owner : Flit;
  end;

  TileState : record
    reset : boolean;
    wait : 0..CREDIT_WAIT;
    grants : 0..DEPTH;
    lock : array [Port] of PortOrNone;
    pointer : array [Port] of Port;
  end;

  AgentState : record
    reset : boolean;
    lag : 0..15;
    wait : 0..CREDIT_WAIT;
    grants : 0..DEPTH;
    next : 0..MAX_SEQ;
    midpacket : boolean;
    owed : 0..MAX_SEQ;
    sent : array [Agent] of Seq;
    received : array [Agent] of Seq;
  end;

  State : record
    link : array [Chan] of Link;
    tile : array [Tile] of TileState;
    agent : array [Agent] of AgentState;
    rst_low : boolean;
    since : 0..RESET_HOLD;
    reset_done : boolean;
    written : array [0..NCHANGE-1] of boolean;
    busy : boolean;
    may : array [Agent] of 0..3;
  end;

var
  s : State;

-- topology

function AgentTile(a : Agent) : Tile;
begin
  if TOPOLOGY = 0 then return a / 2; endif;
  return a;
end;

function AgentPort(a : Agent) : Port;
begin
  if TOPOLOGY = 0 then return 1 + a % 2; endif;
  return 1;
end;

function AgentAt(t : Tile; p : Port) : Agent;
begin
  if TOPOLOGY = 0 then return 2 * t + p - 1; endif;
  return t;
end;

function AgentSlots(a : Agent) : 1..DEPTH;
begin
  if TRAFFIC = 1 & a % 2 = 1 then return MEMORY_SLOTS; endif;
  return DEPTH;
end;

function IsAgentPort(p : Port) : boolean;
begin
  return p = 1 | p = 2;
end;

function PortUsed(t : Tile; p : Port) : boolean;
begin
  if TOPOLOGY = 1 then return p != 2; endif;
  if p = 1 then return true; endif;
  if p = 2 then return TOPOLOGY = 0; endif;
  return (t = 0 & p = 3) | (t = 1 & p = 0);
end;

function OutChan(t : Tile; q : Port) : Chan;
begin
  return 4 * t + q;
end;

function AgentChan(a : Agent) : Chan;
begin
  return 4 * NT + a;
end;

function PeerTile(t : Tile; q : Port) : Tile;
begin
  if q = 3 then return (t + 1) % NT; endif;
  return (t + NT - 1) % NT;
end;

function InChan(t : Tile; p : Port) : Chan;
begin
  if IsAgentPort(p) then return AgentChan(AgentAt(t, p)); endif;
  return OutChan(PeerTile(t, p), 3 - p);
end;

-- slots of the receiver of c
function ChanDepth(c : Chan) : 1..DEPTH;
begin
  if c < 4 * NT then
    if IsAgentPort(c % 4) then return AgentSlots(AgentAt(c / 4, c % 4)); endif;
  endif;
  return DEPTH;
end;

function ChanUsed(c : Chan) : boolean;
begin
  if c >= 4 * NT then return true; endif;
  return PortUsed(c / 4, c % 4);
end;

-- route tables

function ChangeUsed(k : 0..NCHANGE-1) : boolean;
begin
  if ROUTE_CHANGE = 1 then return k < 2; endif;
  return ROUTE_CHANGE = 2;
end;

-- safe change: tile 0 sends agent 2 west and tile 2 sends agent 0 east, both
-- over the link between tiles 2 and 0
-- unsafe change: tile 0 sends agents 1 and 2 west, tile 1 sends agent 2 west
-- and tile 2 sends agent 0 east
function ChangeTile(k : 0..NCHANGE-1) : Tile;
begin
  if ROUTE_CHANGE = 1 then return 2 * k; endif;
  if k < 2 then return 0; endif;
  return k - 1;
end;

function ChangeDst(k : 0..NCHANGE-1) : Agent;
begin
  if ROUTE_CHANGE = 1 then return 2 - 2 * k; endif;
  if k = 0 then return 1; endif;
  if k = 3 then return 0; endif;
  return 2;
end;

function ChangePort(k : 0..NCHANGE-1) : Port;
begin
  if ChangeDst(k) = 0 then return 3; endif;
  return 0;
end;

function Route(var st : State; t : Tile; d : Agent) : Port;
begin
  if TOPOLOGY = 1 then
    for k : 0..NCHANGE-1 do
      if ChangeUsed(k) & st.written[k] & ChangeTile(k) = t & ChangeDst(k) = d then
        return ChangePort(k);
      endif;
    endfor;
    if d = t then return 1; endif;
    if d > t then return 3; endif;
    return 0;
  endif;
  if AgentTile(d) = t then return AgentPort(d); endif;
  if t = 0 then return 3; endif;
  return 0;
end;

-- traffic

function AgentRole(a : Agent) : Role;
begin
  if TRAFFIC = 1 then
    if a % 2 = 0 then return CLUSTER; endif;
    return MEMORY;
  endif;
  return SOURCE;
end;

-- cluster 0 uses memory 1 across the link, cluster 1 memory 0
function Partner(a : Agent) : Agent;
begin
  return 3 - a;
end;

function ScriptLength(a : Agent; i : 0..MAX_SEQ) : 0..2;
begin
  if i >= SCRIPT_LEN then return 0; endif;
  if TOPOLOGY = 0 then
    if a = 0 then if i = 0 then return 2; elsif i = 1 then return 1; endif; endif;
    if a = 1 then if i = 0 then return 1; elsif i = 1 then return 2; endif; endif;
    if a = 3 & i = 0 then return 2; endif;
    return 0;
  endif;
  if TOPOLOGY = 1 then
    if ORDER_SCRIPT then
      if a = 0 then return 0; endif;
      if a = 1 & i > 0 then return 0; endif;
      return 2 - i;
    endif;
    if i = 0 then return 2; endif;
    return 0;
  endif;
  if a = 0 then if i = 0 then return 2; elsif i = 1 then return 1; endif; endif;
  if a = 1 & i = 0 then return 2; endif;
  return 0;
end;

function ScriptDst(a : Agent; i : 0..MAX_SEQ) : Agent;
begin
  if TOPOLOGY = 0 then return 2; endif;
  if TOPOLOGY = 1 then
    if ORDER_SCRIPT then return 0; endif;
    return (a + 1) % 3;
  endif;
  return 1 - a;
end;

function HasFlit(var st : State; a : Agent) : boolean;
begin
  switch AgentRole(a)
  case SOURCE: return ScriptLength(a, st.agent[a].next) > 0;
  case CLUSTER: return st.agent[a].next < REQUESTS;
  case MEMORY: return st.agent[a].owed > 0;
  endswitch;
end;

function NextFlit(var st : State; a : Agent) : Flit;
var f : Flit;
begin
  f.src := a;
  switch AgentRole(a)
  case SOURCE:
    f.dst := ScriptDst(a, st.agent[a].next);
    if ScriptLength(a, st.agent[a].next) = 1 then
      f.kind := SINGLE;
    elsif st.agent[a].midpacket then
      f.kind := TAIL;
    else
      f.kind := HEAD;
    endif;
  case CLUSTER:
    f.dst := Partner(a);
    f.kind := SINGLE;
  case MEMORY:
    f.dst := Partner(a);
    if st.agent[a].midpacket then f.kind := TAIL; else f.kind := HEAD; endif;
  endswitch;
  f.seq := st.agent[a].sent[f.dst];
  return f;
end;

-- switching

function LockedOutput(var st : State; t : Tile; p : Port) : PortOrNone;
begin
  for q : Port do
    if PortUsed(t, q) & st.tile[t].lock[q] = p then return q; endif;
  endfor;
  return NONE;
end;

function CreditAvailable(var st : State; c : Chan) : boolean;
begin
  return st.link[c].credits > 0 | st.link[c].credit_stage;
end;

-- input granted output q of tile t in this cycle
function Grant(var st : State; t : Tile; q : Port) : PortOrNone;
var p : Port; c : Chan;
begin
  if !CreditAvailable(st, OutChan(t, q)) then return NONE; endif;
  if st.tile[t].lock[q] != NONE then
    if st.link[InChan(t, st.tile[t].lock[q])].used > 0 then
      return st.tile[t].lock[q];
    endif;
    return NONE;
  endif;
  for k : 0..3 do
    p := (st.tile[t].pointer[q] + k) % 4;
    if PortUsed(t, p) then
      c := InChan(t, p);
      if st.link[c].used > 0 then
        if st.link[c].fifo[0].kind != TAIL & Route(st, t, st.link[c].fifo[0].dst) = q then
          return p;
        endif;
      endif;
    endif;
  endfor;
  return NONE;
end;

function MayTake(var st : State; a : Agent) : boolean;
begin
  if st.agent[a].reset | st.link[OutChan(AgentTile(a), AgentPort(a))].used = 0 then
    return false;
  endif;
  if AgentRole(a) = MEMORY & !COMPLIANT then return st.agent[a].owed = 0; endif;
  return true;
end;

function MaySend(var st : State; a : Agent) : boolean;
begin
  return !st.agent[a].reset & HasFlit(st, a) & CreditAvailable(st, AgentChan(a));
end;

-- reset sequencing

function ResetBusy(var st : State) : boolean;
begin
  if st.rst_low then return true; endif;
  for t : Tile do if st.tile[t].reset then return true; endif; endfor;
  for a : Agent do if st.agent[a].reset then return true; endif; endfor;
  return false;
end;

function Bit(value : 0..65535; k : 0..15) : boolean;
begin
  return (value >> k) % 2 = 1;
end;

-- A tile changes reset state one or two edges after rst_core_n changes.
function TileMay(var st : State; t : Tile) : boolean;
begin
  if !st.busy then return false; endif;
  return st.tile[t].reset != st.rst_low & st.since + 1 <= 1 + TILE_SKEW;
end;

function TileMust(var st : State; t : Tile) : boolean;
begin
  if !st.busy then return false; endif;
  return st.tile[t].reset != st.rst_low & st.since + 1 = 1 + TILE_SKEW;
end;

function TileAfter(var st : State; t : Tile; rmask : Rmask) : boolean;
begin
  return st.tile[t].reset != Bit(rmask, t);
end;

function AgentBehind(var st : State; a : Agent; rmask : Rmask) : boolean;
begin
  return st.agent[a].reset != TileAfter(st, AgentTile(a), rmask);
end;

-- edges since the agent's tile changed reset state, counting this edge
function AgentLag(var st : State; a : Agent; rmask : Rmask) : 0..15;
begin
  if Bit(rmask, AgentTile(a)) then return 0; endif;
  return st.agent[a].lag + 1;
end;

-- what each agent may do at the next edge, kept in the state for the guards
procedure Derive(var st : State);
begin
  st.busy := ResetBusy(st);
  for a : Agent do
    st.may[a] := 0;
    if MaySend(st, a) then st.may[a] := 1; endif;
    if MayTake(st, a) then st.may[a] := st.may[a] + 2; endif;
  endfor;
end;

-- Memories send and clusters take as soon as they can. The scenario switches
-- make cluster requests, source tails and sink takes eager as well, to keep
-- the larger runs within their time limit.
function EagerSend(var st : State; a : Agent) : boolean;
begin
  if AgentRole(a) = CLUSTER then return EAGER_REQUESTS; endif;
  if AgentRole(a) = SOURCE then return EAGER_TAILS & st.agent[a].midpacket; endif;
  return true;
end;

function EagerTake(a : Agent) : boolean;
begin
  return AgentRole(a) = CLUSTER | !SLOW_SINKS;
end;

function Feasible(var st : State; act : Act; rmask : Rmask) : boolean;
var toggles : boolean; eager : boolean;
begin
  for a : Agent do
    eager := !Bit(rmask, NT + a);
    if Bit(act, 2 * a) != Bit(st.may[a], 0) & (Bit(act, 2 * a) | eager & EagerSend(st, a)) then
      return false;
    endif;
    if Bit(act, 2 * a + 1) != Bit(st.may[a], 1) & (Bit(act, 2 * a + 1) | eager & EagerTake(a)) then
      return false;
    endif;
  endfor;
  if !st.busy then return rmask = 0; endif;
  for t : Tile do
    toggles := Bit(rmask, t);
    if toggles & !TileMay(st, t) then return false; endif;
    if !toggles & TileMust(st, t) then return false; endif;
  endfor;
  for a : Agent do
    toggles := Bit(rmask, NT + a);
    if toggles then
      if !AgentBehind(st, a, rmask) then return false; endif;
      if AgentLag(st, a, rmask) > AGENT_SKEW then return false; endif;
      if Bit(act, 2 * a) | Bit(act, 2 * a + 1) then return false; endif;
    elsif AgentBehind(st, a, rmask) then
      if AgentLag(st, a, rmask) >= AGENT_SKEW then return false; endif;
    endif;
  endfor;
  return true;
end;

-- greedy choice of the drain: no new packets, everyone moves as early as allowed
function DrainRmask(var st : State) : Rmask;
var rmask : Rmask;
begin
  rmask := 0;
  if !st.busy then return 0; endif;
  for t : Tile do
    if TileMay(st, t) then rmask := rmask + (1 << t); endif;
  endfor;
  for a : Agent do
    if AgentBehind(st, a, rmask) then rmask := rmask + (1 << (NT + a)); endif;
  endfor;
  return rmask;
end;

function DrainAct(var st : State; rmask : Rmask) : Act;
var act : Act;
begin
  act := 0;
  for a : Agent do
    if !Bit(rmask, NT + a) then
      if MayTake(st, a) then act := act + (1 << (2 * a + 1)); endif;
      if MaySend(st, a) & (st.agent[a].midpacket | AgentRole(a) = MEMORY) then
        act := act + (1 << (2 * a));
      endif;
    endif;
  endfor;
  return act;
end;

-- next-state helpers

procedure ClearSlot(var slot : Slot);
begin
  slot.valid := false;
  undefine slot.flit;
end;

procedure ClearReceiver(var l : Link);
begin
  undefine l.fifo;
  l.used := 0;
  l.credit_out := false;
  l.open := false;
  undefine l.owner;
end;

procedure ClearSender(var l : Link);
begin
  l.credits := 0;
  ClearSlot(l.out);
end;

procedure Pop(var l : Link);
begin
  for i : 0..DEPTH-2 do
    if i + 1 < l.used then l.fifo[i] := l.fifo[i + 1]; endif;
  endfor;
  undefine l.fifo[l.used - 1];
  l.used := l.used - 1;
end;

-- write a flit that crossed the spine stage into the receiver buffer
procedure Arrive(var l : Link; full : boolean; f : Flit);
begin
  if full then error "flit written into a full buffer"; endif;
  if f.kind = TAIL then
    if !l.open then error "tail without an open packet on the link"; endif;
    if l.owner.src != f.src | l.owner.dst != f.dst | l.owner.seq != f.seq then
      error "flits of two packets interleaved on one link";
    endif;
    l.open := false;
    undefine l.owner;
  else
    if l.open then error "head inside an open packet on the link"; endif;
    if f.kind = HEAD then
      l.open := true;
      l.owner := f;
    endif;
  endif;
  l.fifo[l.used] := f;
  l.used := l.used + 1;
end;

procedure Account(var l : Link; incoming : boolean; spent : boolean; depth : 1..DEPTH);
var n : 0..8;
begin
  n := l.credits;
  if incoming then n := n + 1; endif;
  if spent then n := n - 1; endif;
  if n > depth then error "credit beyond the receiver depth"; endif;
  l.credits := n;
end;

procedure Pulse(var l : Link; freed : boolean; initial : boolean);
begin
  if freed & initial then error "initial credit and freed slot in one cycle"; endif;
  l.credit_out := freed | initial;
end;

-- initial credits of a receiver that has left reset
procedure Grants(var wait : 0..CREDIT_WAIT; var grants : 0..DEPTH; var initial : boolean);
begin
  initial := false;
  if isundefined(grants) then return; endif;
  if wait > 0 then
    wait := wait - 1;
    return;
  endif;
  initial := true;
  if grants = 1 then
    undefine wait;
    undefine grants;
  else
    grants := grants - 1;
  endif;
end;

-- one clock edge
procedure Edge(var st : State; act : Act; rmask : Rmask);
var
  old : State;
  popped : array [Port] of boolean;
  resetting : boolean;
  taken : boolean;
  initial : boolean;
  c : Chan;
  x : Chan;
  f : Flit;
  g : PortOrNone;
begin
  old := st;

  -- move the spine stages
  for k : Chan do
    if ChanUsed(k) then
      st.link[k].stage := old.link[k].out;
      st.link[k].credit_stage := old.link[k].credit_out;
      ClearSlot(st.link[k].out);
      st.link[k].credit_out := false;
    endif;
  endfor;

  -- tiles
  for t : Tile do
    resetting := old.tile[t].reset | Bit(rmask, t);
    if resetting then
      for q : Port do
        if PortUsed(t, q) then
          if !old.rst_low & (old.link[InChan(t, q)].stage.valid | old.link[OutChan(t, q)].credit_stage) then
            error "transfer into a tile in reset after rst_core_n rose";
          endif;
          ClearReceiver(st.link[InChan(t, q)]);
          ClearSender(st.link[OutChan(t, q)]);
          st.tile[t].lock[q] := NONE;
          st.tile[t].pointer[q] := 0;
        endif;
      endfor;
      st.tile[t].reset := TileAfter(old, t, rmask);
      if st.tile[t].reset then
        undefine st.tile[t].wait;
        undefine st.tile[t].grants;
      else
        st.tile[t].wait := CREDIT_WAIT - 1;
        st.tile[t].grants := DEPTH;
      endif;
    else
      Grants(st.tile[t].wait, st.tile[t].grants, initial);

      -- check what each input offers
      for q : Port do
        popped[q] := false;
        if PortUsed(t, q) then
          c := InChan(t, q);
          if old.link[c].used > 0 then
            f := old.link[c].fifo[0];
            if f.kind = TAIL & LockedOutput(old, t, q) = NONE then
              error "body or tail flit at an input without a lock";
            endif;
            if f.kind != TAIL & LockedOutput(old, t, q) != NONE then
              error "head flit at an input that holds a lock";
            endif;
            if f.kind != TAIL & !PortUsed(t, Route(old, t, f.dst)) then
              error "route to an unconnected port";
            endif;
          endif;
        endif;
      endfor;

      -- arbitrate and load the output registers
      for q : Port do
        if PortUsed(t, q) then
          x := OutChan(t, q);
          g := Grant(old, t, q);
          if g != NONE then
            f := old.link[InChan(t, g)].fifo[0];
            st.link[x].out.valid := true;
            st.link[x].out.flit := f;
            Account(st.link[x], old.link[x].credit_stage, true, ChanDepth(x));
            popped[g] := true;
            if f.kind = HEAD then
              st.tile[t].lock[q] := g;
            elsif f.kind = TAIL then
              st.tile[t].lock[q] := NONE;
            endif;
            if f.kind != TAIL then
              st.tile[t].pointer[q] := (g + 1) % 4;
            endif;
          else
            Account(st.link[x], old.link[x].credit_stage, false, ChanDepth(x));
          endif;
        endif;
      endfor;

      -- dequeue, write arrivals and return credits
      for q : Port do
        if PortUsed(t, q) then
          c := InChan(t, q);
          if popped[q] then Pop(st.link[c]); endif;
          if old.link[c].stage.valid then
            Arrive(st.link[c], old.link[c].used = DEPTH, old.link[c].stage.flit);
          endif;
          Pulse(st.link[c], popped[q], initial);
        endif;
      endfor;
    endif;
  endfor;

  -- agents
  for a : Agent do
    c := OutChan(AgentTile(a), AgentPort(a));
    x := AgentChan(a);
    resetting := old.agent[a].reset | Bit(rmask, NT + a);
    if resetting then
      if !old.rst_low & (old.link[c].stage.valid | old.link[x].credit_stage) then
        error "transfer into an agent in reset after rst_core_n rose";
      endif;
      ClearReceiver(st.link[c]);
      ClearSender(st.link[x]);
      st.agent[a].reset := old.agent[a].reset = !Bit(rmask, NT + a);
      st.agent[a].next := 0;
      st.agent[a].midpacket := false;
      st.agent[a].owed := 0;
      for b : Agent do
        st.agent[a].sent[b] := 0;
        st.agent[a].received[b] := 0;
      endfor;
      if st.agent[a].reset then
        undefine st.agent[a].wait;
        undefine st.agent[a].grants;
      else
        st.agent[a].wait := AGENT_WAIT;
        st.agent[a].grants := AgentSlots(a);
      endif;
      if !Bit(rmask, NT + a) & AgentBehind(old, a, rmask) then
        st.agent[a].lag := AgentLag(old, a, rmask);
      else
        undefine st.agent[a].lag;
      endif;
    else
      if AgentBehind(old, a, rmask) then
        st.agent[a].lag := AgentLag(old, a, rmask);
      endif;
      Grants(st.agent[a].wait, st.agent[a].grants, initial);

      -- take the oldest flit from the buffer
      taken := Bit(act, 2 * a + 1);
      if taken then
        f := old.link[c].fifo[0];
        if f.dst != a then error "flit delivered to the wrong agent"; endif;
        if f.kind != TAIL then
          if CHECK_ORDER then
            if f.seq != old.agent[a].received[f.src] then
              error "packets of one source and destination out of order";
            endif;
            st.agent[a].received[f.src] := f.seq + 1;
          endif;
          if AgentRole(a) = MEMORY then
            st.agent[a].owed := st.agent[a].owed + 1;
          endif;
        endif;
        Pop(st.link[c]);
      endif;
      if old.link[c].stage.valid then
        Arrive(st.link[c], old.link[c].used = AgentSlots(a), old.link[c].stage.flit);
      endif;
      Pulse(st.link[c], taken, initial);

      -- send the next flit
      if Bit(act, 2 * a) then
        f := NextFlit(old, a);
        st.link[x].out.valid := true;
        st.link[x].out.flit := f;
        Account(st.link[x], old.link[x].credit_stage, true, DEPTH);
        if f.kind = HEAD then
          st.agent[a].midpacket := true;
        else
          st.agent[a].midpacket := false;
          st.agent[a].sent[f.dst] := old.agent[a].sent[f.dst] + 1;
          if AgentRole(a) = MEMORY then
            st.agent[a].owed := st.agent[a].owed - 1;
          else
            st.agent[a].next := old.agent[a].next + 1;
          endif;
        endif;
      else
        Account(st.link[x], old.link[x].credit_stage, false, DEPTH);
      endif;
    endif;
  endfor;

  -- rst_core_n and the reset window
  if ResetBusy(old) then
    if st.rst_low & old.since + 1 = RESET_HOLD then
      st.rst_low := false;
      st.since := 0;
    else
      st.since := old.since + 1;
    endif;
  endif;
  if !ResetBusy(st) then
    undefine st.since;
  endif;
  Derive(st);
end;

-- properties

function InFlight(var st : State; c : Chan) : 0..8;
var n : 0..8;
begin
  n := st.link[c].used;
  if st.link[c].out.valid then n := n + 1; endif;
  if st.link[c].stage.valid then n := n + 1; endif;
  return n;
end;

function CreditsReturning(var st : State; c : Chan) : 0..8;
var n : 0..8;
begin
  n := st.link[c].credits;
  if st.link[c].credit_out then n := n + 1; endif;
  if st.link[c].credit_stage then n := n + 1; endif;
  return n;
end;

function TileOwed(var st : State; t : Tile) : 0..DEPTH;
begin
  if st.tile[t].reset then return DEPTH; endif;
  if isundefined(st.tile[t].grants) then return 0; endif;
  return st.tile[t].grants;
end;

function AgentOwed(var st : State; a : Agent) : 0..DEPTH;
begin
  if st.agent[a].reset then return AgentSlots(a); endif;
  if isundefined(st.agent[a].grants) then return 0; endif;
  return st.agent[a].grants;
end;

-- initial credits that the receiver of c has still to return
function GrantsOwed(var st : State; c : Chan) : 0..DEPTH;
begin
  if c >= 4 * NT then return TileOwed(st, AgentTile(c - 4 * NT)); endif;
  if IsAgentPort(c % 4) then return AgentOwed(st, AgentAt(c / 4, c % 4)); endif;
  return TileOwed(st, PeerTile(c / 4, c % 4));
end;

function CreditsBalance(var st : State) : boolean;
begin
  if st.rst_low then return true; endif;
  for c : Chan do
    if ChanUsed(c) then
      if CreditsReturning(st, c) + InFlight(st, c) + GrantsOwed(st, c) != ChanDepth(c) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function Quiet(var st : State) : boolean;
begin
  for c : Chan do
    if ChanUsed(c) then
      if InFlight(st, c) > 0 then return false; endif;
    endif;
  endfor;
  for a : Agent do
    if st.agent[a].midpacket | st.agent[a].owed > 0 then return false; endif;
  endfor;
  return true;
end;

function Movable(var st : State) : boolean;
begin
  if ResetBusy(st) then return true; endif;
  for c : Chan do
    if ChanUsed(c) then
      if st.link[c].out.valid | st.link[c].stage.valid then return true; endif;
      if st.link[c].credit_out | st.link[c].credit_stage then return true; endif;
    endif;
  endfor;
  for t : Tile do
    if !isundefined(st.tile[t].grants) then return true; endif;
    for q : Port do
      if PortUsed(t, q) then
        if Grant(st, t, q) != NONE then return true; endif;
      endif;
    endfor;
  endfor;
  for a : Agent do
    if !isundefined(st.agent[a].grants) then return true; endif;
    if MayTake(st, a) | MaySend(st, a) then return true; endif;
  endfor;
  return false;
end;

-- The drain starts no packet, so flits only move toward their destination and
-- credits toward their sender and it cannot return to a state it left. Every
-- drain successor is reachable and checked in turn, so a drain step that
-- changes the state from every non-quiet state delivers every packet.
function DrainMoves(var st : State) : boolean;
var copy : State; rmask : Rmask;
begin
  copy := st;
  rmask := DrainRmask(st);
  Edge(copy, DrainAct(st, rmask), rmask);
  return copy != st;
end;

startstate "running with full credits"
begin
  undefine s;
  for c : Chan do
    if ChanUsed(c) then
      s.link[c].credits := ChanDepth(c);
      ClearSlot(s.link[c].out);
      ClearSlot(s.link[c].stage);
      s.link[c].used := 0;
      s.link[c].credit_out := false;
      s.link[c].credit_stage := false;
      s.link[c].open := false;
    endif;
  endfor;
  for t : Tile do
    s.tile[t].reset := false;
    for q : Port do
      if PortUsed(t, q) then
        s.tile[t].lock[q] := NONE;
        s.tile[t].pointer[q] := 0;
      endif;
    endfor;
  endfor;
  for a : Agent do
    s.agent[a].reset := false;
    s.agent[a].next := 0;
    s.agent[a].midpacket := false;
    s.agent[a].owed := 0;
    for b : Agent do
      s.agent[a].sent[b] := 0;
      s.agent[a].received[b] := 0;
    endfor;
  endfor;
  s.rst_low := false;
  s.reset_done := false;
  for k : 0..NCHANGE-1 do s.written[k] := false; endfor;
  Derive(s);
end;

ruleset act : Act do
  ruleset rmask : Rmask do
    rule "clock edge"
      Feasible(s, act, rmask)
    ==>
    begin
      Edge(s, act, rmask);
    end;
  end;
end;

rule "assert rst_core_n"
  RESET & !s.reset_done
==>
begin
  s.rst_low := true;
  s.reset_done := true;
  s.since := 0;
  Derive(s);
end;

ruleset k : 0..NCHANGE-1 do
  rule "write route entry"
    ChangeUsed(k) & !s.written[k]
  ==>
  begin
    s.written[k] := true;
    Derive(s);
  end;
end;

invariant "credits held, in flight and owed plus flits held and in flight equal the depth"
  CreditsBalance(s);

invariant "no deadlock: something can move while flits remain"
  Quiet(s) | Movable(s);

invariant "every injected packet is delivered when agents keep accepting"
  Quiet(s) | DrainMoves(s);
