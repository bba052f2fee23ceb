-- CONSTANTS

const
  PORTS: 2;
  CONFIG: PORTS;            -- source number of the configuration unit
  DESC_ENTRIES: 2;
  NP_ENTRIES: 2;
  TLPS_PORT0: 2;            -- TLPs that each link sends in a run
  TLPS_PORT1: 2;
  COMPLETIONS: 1;           -- completions that the configuration unit sends
  MESSAGES: 1;              -- posted messages that it sends
  P_HDR_CAPACITY: 1;        -- receive buffer of a link partner
  P_DATA_CAPACITY: 1;
  NP_HDR_CAPACITY: 1;
  QUIET_LIMIT: 16;          -- cycles allowed to finish once the outside is quiet

  -- 0: a request drops for one cycle after its own grant
  -- 1: both requests of an ingress or of the configuration unit drop after any grant to it
  -- 2: an ingress presents its ring head and its parked entry in alternate cycles
  REQUEST_RULE: 0;

  HEADS: 0;                 -- requester numbers, ring head i is HEADS + i
  PARKED: PORTS;            -- oldest parked entry of ingress i is PARKED + i
  CPL_HOLDER: 2 * PORTS;
  POSTED_HOLDER: 2 * PORTS + 1;

-- TYPES

type
  port_t: 0..PORTS-1;
  source_t: 0..PORTS;
  hold_index_t: 0..NP_ENTRIES-1;
  ring_index_t: 0..DESC_ENTRIES-1;
  requester_t: 0..2 * PORTS + 1;

  -- MWr: posted, 2 beats, 1 header and 1 data credit
  -- MRd: non-posted, 1 beat, 1 header credit
  -- Cpl: from the configuration unit, 1 beat, infinite credits unless
  --      partner 0 holds them
  -- The configuration unit's posted message has the beats and credits of a
  -- MWr.
  kind_t: enum { MWR, MRD, CPL };
  class_t: enum { POSTED, NONPOSTED };

  tlp_t: record
    kind: kind_t;
    dest: port_t;
  end;

  beat_t: record
    valid: boolean;
    kind: kind_t;
    dest: port_t;
    source: source_t;
    last: boolean;
  end;

  credits_t: record
    p_hdr: 0..P_HDR_CAPACITY;
    p_data: 0..P_DATA_CAPACITY;
    np_hdr: 0..NP_HDR_CAPACITY;
  end;

  -- Port region: ingress P and egress P
  port_region_t: record
    ring_count: 0..DESC_ENTRIES;
    ring: array [ring_index_t] of tlp_t;
    hold_count: 0..NP_ENTRIES;
    hold: array [hold_index_t] of tlp_t;          -- oldest first
    head_valid: boolean;                          -- request registers
    park_valid: boolean;
    stream_left: 0..1;                            -- reads still to come
    stream: tlp_t;
    read: beat_t;                                 -- read data register
    transmit: beat_t;
  end;

  -- Crossbar region: allocator and crossbar register
  xbar_region_t: record
    avail: array [port_t] of credits_t;           -- limit minus consumed
    input_busy: array [port_t] of boolean;
    egress_busy: array [port_t] of boolean;
    first: array [port_t] of port_t;              -- round-robin priority per egress
    config_first: boolean;                        -- input 0 turn
    parked_first: array [port_t] of boolean;      -- ring head against parked entry
    posted_first: boolean;                        -- completion against posted holder
    out: array [port_t] of beat_t;
  end;

  update_t: record                                -- credit return stage
    valid: boolean;
    class: class_t;
  end;

  unseen_t: record
    valid: boolean;
    tlp: tlp_t;
  end;

  partner_t: record
    fill: credits_t;
    mid: boolean;                                 -- first beat of a MWr taken
    mid_source: source_t;
  end;

-- STATE

var
  port: array [port_t] of port_region_t;
  xbar: xbar_region_t;

  -- ungated
  unseen: array [port_t] of unseen_t;             -- synchronized write pointer ahead
  completion: unseen_t;                           -- configuration unit holders
  posted: unseen_t;
  cpl_req: boolean;
  posted_req: boolean;
  config_stream: unseen_t;                        -- second beat still to send
  config_read: beat_t;
  stage1: array [port_t] of update_t;
  stage2: array [port_t] of update_t;
  en_port: array [port_t] of boolean;
  en_xbar: boolean;

  -- outside the block
  left: array [port_t] of 0..TLPS_PORT0 + TLPS_PORT1;
  completions_left: 0..COMPLETIONS;
  messages_left: 0..MESSAGES;
  partner: array [port_t] of partner_t;
  delivered: array [source_t] of 0..TLPS_PORT0 + TLPS_PORT1;
  np_stalled: boolean;                            -- partner 1 never frees NP credits
  cpl_stalled: boolean;                           -- partner 0 has no Cpl credit and frees none
  quiet_edges: 0..QUIET_LIMIT;

-- FUNCTIONS

function Beats(k: kind_t): 1..2;
begin
  if k = MWR then
    return 2;
  end;
  return 1;
end;

function InputOf(r: requester_t): port_t;
begin
  if r < PARKED then
    return r - HEADS;
  elsif r < CPL_HOLDER then
    return r - PARKED;
  end;
  return 0;
end;

function SourceOf(r: requester_t): source_t;
begin
  if r >= CPL_HOLDER then
    return CONFIG;
  end;
  return InputOf(r);
end;

-- While the posted holder has a broadcast copy for port 1 to send, ingress
-- 0's ring head does not ask.
function Blocked(): boolean;
begin
  return posted.valid & posted.tlp.dest = 1;
end;

function Holds(r: requester_t): boolean;
begin
  if r = CPL_HOLDER then
    return completion.valid;
  elsif r = POSTED_HOLDER then
    return posted.valid;
  elsif r >= PARKED then
    return port[r - PARKED].hold_count > 0;
  end;
  return port[r - HEADS].ring_count > 0 & !(r = HEADS & Blocked());
end;

function Held(r: requester_t): tlp_t;
begin
  if r = CPL_HOLDER then
    return completion.tlp;
  elsif r = POSTED_HOLDER then
    return posted.tlp;
  elsif r >= PARKED then
    return port[r - PARKED].hold[0];
  end;
  return port[r - HEADS].ring[0];
end;

function Asks(r: requester_t): boolean;
begin
  if r = CPL_HOLDER then
    return cpl_req;
  elsif r = POSTED_HOLDER then
    return posted_req;
  elsif r >= PARKED then
    return port[r - PARKED].park_valid;
  end;
  return port[r - HEADS].head_valid;
end;

function CreditOk(e: port_t; a: credits_t; k: kind_t): boolean;
begin
  switch k
    case MWR: return a.p_hdr >= 1 & a.p_data >= 1;
    case MRD: return a.np_hdr >= 1;
    case CPL: return !(cpl_stalled & e = 0);
  end;
  return false;
end;

procedure NoBeat(var b: beat_t);
begin
  b.valid := false;
  undefine b.kind;
  undefine b.dest;
  undefine b.source;
  undefine b.last;
end;

procedure MakeBeat(var b: beat_t; t: tlp_t; s: source_t; last: boolean);
begin
  b.valid := true;
  b.kind := t.kind;
  b.dest := t.dest;
  b.source := s;
  b.last := last;
end;

procedure RingPop(var p: port_region_t);
begin
  for k: ring_index_t do
    if k + 1 < p.ring_count then
      p.ring[k] := p.ring[k + 1];
    end;
  end;
  p.ring_count := p.ring_count - 1;
  undefine p.ring[p.ring_count];
end;

procedure HoldRemove(var p: port_region_t; j: hold_index_t);
begin
  for k: hold_index_t do
    if k >= j & k + 1 < p.hold_count then
      p.hold[k] := p.hold[k + 1];
    end;
  end;
  p.hold_count := p.hold_count - 1;
  undefine p.hold[p.hold_count];
end;

-- The duplicate enables qualify every grant: the crossbar region and the
-- source port region must be clocked at this edge.
function CouldWin(q: requester_t): boolean;
var t: tlp_t;
begin
  if !Holds(q) then
    return false;
  end;
  t := Held(q);
  return !xbar.input_busy[InputOf(q)]
    & !xbar.egress_busy[t.dest]
    & CreditOk(t.dest, xbar.avail[t.dest], t.kind)
    & en_xbar
    & (q >= CPL_HOLDER | en_port[InputOf(q)]);
end;

-- REGION TERMS

function NpInBlock(i: port_t): 0..DESC_ENTRIES + NP_ENTRIES + 1;
var n: 0..DESC_ENTRIES + NP_ENTRIES + 1;
begin
  n := port[i].hold_count;
  for k: ring_index_t do
    if k < port[i].ring_count then
      if port[i].ring[k].kind = MRD then
        n := n + 1;
      end;
    end;
  end;
  if unseen[i].valid then
    if unseen[i].tlp.kind = MRD then
      n := n + 1;
    end;
  end;
  return n;
end;

function Expects(e: port_t): boolean;
begin
  if xbar.egress_busy[e] | xbar.out[e].valid then
    return true;
  end;
  if config_read.valid & config_read.dest = e then
    return true;
  end;
  if config_stream.valid & config_stream.tlp.dest = e then
    return true;
  end;
  for i: port_t do
    if port[i].read.valid & port[i].read.dest = e then
      return true;
    end;
    if port[i].stream_left > 0 & port[i].stream.dest = e then
      return true;
    end;
  end;
  return false;
end;

function PortBusy(p: port_t): boolean;
begin
  return unseen[p].valid
    | port[p].ring_count > 0
    | port[p].hold_count > 0
    | port[p].head_valid
    | port[p].park_valid
    | port[p].stream_left > 0
    | port[p].read.valid
    | port[p].transmit.valid
    | Expects(p);
end;

function PortWake(p: port_t): boolean;
begin
  if completion.valid & completion.tlp.dest = p then
    return true;
  end;
  if posted.valid & posted.tlp.dest = p then
    return true;
  end;
  for i: port_t do
    if port[i].ring_count > 0 then
      if port[i].ring[0].dest = p then
        return true;
      end;
    end;
    for j: hold_index_t do
      if j < port[i].hold_count then
        if port[i].hold[j].dest = p then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function XbarBusy(): boolean;
begin
  if config_read.valid | completion.valid | posted.valid | config_stream.valid then
    return true;
  end;
  for i: port_t do
    if port[i].ring_count > 0 | port[i].hold_count > 0 | port[i].head_valid | port[i].park_valid
       | port[i].stream_left > 0 | port[i].read.valid then
      return true;
    end;
  end;
  for e: port_t do
    if xbar.input_busy[e] | xbar.egress_busy[e] | xbar.out[e].valid
       | stage1[e].valid | stage2[e].valid then
      return true;
    end;
  end;
  return false;
end;

function XbarWake(): boolean;
begin
  return completion.valid | posted.valid | exists i: port_t do unseen[i].valid end;
end;

-- START

-- stall 0: every partner frees its credits, 1: partner 1 holds its NP
-- credits for ever. Partner 0's Cpl credits matter only to a completion for
-- port 0, so with partner 1 stalled the choice whether partner 0 also holds
-- them for ever is made when that completion is made.
ruleset stall: 0..1 do
  startstate "regions stopped"
    for i: port_t do
      port[i].ring_count := 0;
      undefine port[i].ring;
      port[i].hold_count := 0;
      undefine port[i].hold;
      port[i].head_valid := false;
      port[i].park_valid := false;
      port[i].stream_left := 0;
      undefine port[i].stream;
      NoBeat(port[i].read);
      NoBeat(port[i].transmit);
      unseen[i].valid := false;
      undefine unseen[i].tlp;
      stage1[i].valid := false;
      undefine stage1[i].class;
      stage2[i] := stage1[i];
      en_port[i] := false;
      partner[i].fill.p_hdr := 0;
      partner[i].fill.p_data := 0;
      partner[i].fill.np_hdr := 0;
      partner[i].mid := false;
      undefine partner[i].mid_source;
      xbar.avail[i].p_hdr := P_HDR_CAPACITY;
      xbar.avail[i].p_data := P_DATA_CAPACITY;
      xbar.avail[i].np_hdr := NP_HDR_CAPACITY;
      xbar.input_busy[i] := false;
      xbar.egress_busy[i] := false;
      xbar.first[i] := 0;
      xbar.parked_first[i] := false;
      NoBeat(xbar.out[i]);
    end;
    xbar.config_first := false;
    xbar.posted_first := false;
    completion.valid := false;
    undefine completion.tlp;
    posted.valid := false;
    undefine posted.tlp;
    cpl_req := false;
    posted_req := false;
    config_stream.valid := false;
    undefine config_stream.tlp;
    NoBeat(config_read);
    en_xbar := false;
    left[0] := TLPS_PORT0;
    left[1] := TLPS_PORT1;
    completions_left := COMPLETIONS;
    messages_left := MESSAGES;
    for s: source_t do
      delivered[s] := 0;
    end;
    np_stalled := stall = 1;
    cpl_stalled := false;
    quiet_edges := 0;
  endstartstate;
end;

function StalledNp(t: tlp_t): boolean;
begin
  return np_stalled & t.kind = MRD & t.dest = 1;
end;

function StalledCpl(t: tlp_t): boolean;
begin
  return cpl_stalled & t.dest = 0;
end;

-- Only the oldest parked entry asks, so a younger one waits behind a read for
-- the stalled partner.
function AllSentExceptStalled(): boolean;
begin
  return completions_left = 0
    & messages_left = 0
    & (completion.valid -> StalledCpl(completion.tlp))
    & !posted.valid
    & !config_stream.valid
    & forall i: port_t do
        left[i] = 0
        & !unseen[i].valid
        & port[i].stream_left = 0
        & !port[i].read.valid
        & !port[i].transmit.valid
        & (forall k: ring_index_t do k < port[i].ring_count -> StalledNp(port[i].ring[k]) end)
        & (forall j: hold_index_t do j < port[i].hold_count -> StalledNp(port[i].hold[0]) end)
      end;
end;

-- Quiet means the outside has nothing more to give: every TLP is sent and no
-- partner holds a credit that it could still free.
function Quiet(): boolean;
begin
  return completions_left = 0
    & messages_left = 0
    & forall e: port_t do
        left[e] = 0
        & partner[e].fill.p_hdr = 0
        & (partner[e].fill.np_hdr = 0 | (np_stalled & e = 1))
      end;
end;

-- CLOCK EDGE
-- One rule firing is one clk_core edge. The parameters are what the outside
-- does in the cycle before it: a TLP whose write pointer arrives on each port
-- (0 none, else a kind from ArrivalOf, of which port 0 sends the first two),
-- one credit return (0 none, 1 or 2 a posted return from partner 0 or 1, 3 or
-- 4 a non-posted one) and a TLP made by the configuration unit (0 none, 1 or 2
-- a completion for port 0 or 1, 3 a broadcast copy for port 1, 4 a completion
-- for port 0 whose partner has no Cpl credit and never frees one). Egress 1
-- is the one that both ingresses and the configuration unit contend for, and
-- its partner may stall reads. Port 1 also reads from port 0.

function ArrivalOf(a: 1..3): tlp_t;
var t: tlp_t;
begin
  t.dest := 1;
  if a = 1 then
    t.kind := MWR;
  else
    t.kind := MRD;
    if a = 3 then
      t.dest := 0;
    end;
  end;
  return t;
end;

-- A header is taken only with a free slot, and the link layer keeps at most
-- NP_ENTRIES non-posted TLPs unreleased. A release is seen at once.
function CanArrive(i: port_t; t: tlp_t): boolean;
begin
  return left[i] > 0
    & !unseen[i].valid
    & port[i].ring_count < DESC_ENTRIES
    & (t.kind = MRD -> NpInBlock(i) < NP_ENTRIES);
end;

function CanFree(r: 1..4): boolean;
begin
  switch r
    case 1: return partner[0].fill.p_hdr > 0;
    case 2: return partner[1].fill.p_hdr > 0;
    case 3: return partner[0].fill.np_hdr > 0;
    case 4: return partner[1].fill.np_hdr > 0 & !np_stalled;
  end;
  return false;
end;

-- IDLE TERMS
-- A term that says whether a requester can still be granted may say yes too
-- often, never too rarely.

-- A read for the stalled partner once its credit is gone, and a completion
-- for the stalled partner 0, are never granted.
function Live(t: tlp_t): boolean;
begin
  if t.kind = CPL then
    return !StalledCpl(t);
  end;
  return !(StalledNp(t) & xbar.avail[t.dest].np_hdr = 0);
end;

function HeadAgain(i: port_t): boolean;
begin
  if left[i] > 0 then
    return true;
  end;
  if unseen[i].valid then
    if Live(unseen[i].tlp) then
      return true;
    end;
  end;
  return exists k: ring_index_t do k < port[i].ring_count & Live(port[i].ring[k]) end;
end;

-- Only the oldest parked entry asks, so nothing parks behind a dead one.
function ParkAgain(i: port_t): boolean;
begin
  if port[i].hold_count > 0 then
    return Live(port[i].hold[0]);
  end;
  if left[i] > 0 then
    return true;
  end;
  if unseen[i].valid then
    if unseen[i].tlp.kind = MRD & Live(unseen[i].tlp) then
      return true;
    end;
  end;
  return exists k: ring_index_t do
    k < port[i].ring_count & port[i].ring[k].kind = MRD & Live(port[i].ring[k])
  end;
end;

function CplAgain(): boolean;
begin
  if completions_left > 0 then
    return true;
  end;
  if completion.valid then
    return Live(completion.tlp);
  end;
  return false;
end;

function PostedAgain(): boolean;
begin
  return messages_left > 0 | posted.valid;
end;

-- A region that is empty, with nothing arriving at its next edge, ends that
-- edge unchanged whether it is clocked or not.
function PortIdle(p: port_t): boolean;
begin
  return !unseen[p].valid
    & port[p].ring_count = 0
    & port[p].hold_count = 0
    & !port[p].head_valid
    & !port[p].park_valid
    & port[p].stream_left = 0
    & !port[p].read.valid
    & !port[p].transmit.valid
    & !xbar.out[p].valid;
end;

function XbarIdle(): boolean;
begin
  return !completion.valid
    & !posted.valid
    & !config_stream.valid
    & !config_read.valid
    & forall i: port_t do
        port[i].ring_count = 0
        & port[i].hold_count = 0
        & port[i].stream_left = 0
        & !port[i].read.valid
        & !xbar.out[i].valid
        & !stage2[i].valid
      end;
end;

-- input i can still be granted egress e
function InputWants(i: port_t; e: port_t): boolean;
var t: tlp_t;
begin
  if left[i] > 0 then
    for a: 1..3 do
      t := ArrivalOf(a);
      if (i = 1 | a < 3) & t.dest = e then
        return true;
      end;
    end;
  end;
  if unseen[i].valid then
    if unseen[i].tlp.dest = e & Live(unseen[i].tlp) then
      return true;
    end;
  end;
  if exists k: ring_index_t do
       k < port[i].ring_count & port[i].ring[k].dest = e & Live(port[i].ring[k])
     end then
    return true;
  end;
  if ParkAgain(i) then
    if exists j: hold_index_t do
         j < port[i].hold_count & port[i].hold[j].dest = e & Live(port[i].hold[j])
       end then
      return true;
    end;
  end;
  if i = 0 then
    if completions_left > 0 | (messages_left > 0 & e = 1) then
      return true;
    end;
    if completion.valid then
      if completion.tlp.dest = e & Live(completion.tlp) then
        return true;
      end;
    end;
    if posted.valid then
      if posted.tlp.dest = e then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset a0: 0..2; a1: 0..3; r: 0..4; c: 0..4 do
  rule "clock edge"
    (a0 != 0 -> CanArrive(0, ArrivalOf(a0)))
    & (a1 != 0 -> CanArrive(1, ArrivalOf(a1)))
    & (r != 0 -> CanFree(r))
    & ((c = 1 | c = 2 | c = 4) -> completions_left > 0 & !completion.valid)
    & (c = 4 -> np_stalled)
    & (c = 3 -> messages_left > 0 & !posted.valid & !config_stream.valid)
  ==>
  var
    next_port: array [port_t] of port_region_t;
    next_xbar: xbar_region_t;
    asks: array [requester_t] of boolean;
    can_win: array [requester_t] of boolean;     -- it asks and some egress would grant it
    chosen: array [requester_t] of boolean;      -- the input's choice
    granted: array [requester_t] of boolean;
    pick_parked: array [port_t] of boolean;
    pick_posted: boolean;
    pick_config: boolean;
    found: boolean;
    input: port_t;
    start: port_t;
    arrival: array [port_t] of 0..3;
    freed: array [port_t] of 0..2;
    new_port_en: array [port_t] of boolean;
    new_xbar_en: boolean;
    t: tlp_t;
    parked_now: boolean;
    any_grant: boolean;
    head_ok: boolean;
    park_ok: boolean;
    leaves: array [requester_t] of boolean;
  begin
    -- PROGRESS
    -- Once the outside is quiet the block has no choices left, so every TLP
    -- but a stalled NP or completion must leave within QUIET_LIMIT cycles.
    -- This stands in for a liveness property, which the checker proves too
    -- slowly here.
    if Quiet() & !AllSentExceptStalled() then
      assert quiet_edges + 1 < QUIET_LIMIT "TLPs stuck with the outside quiet";
      quiet_edges := quiet_edges + 1;
    else
      quiet_edges := 0;
    end;

    arrival[0] := a0;
    arrival[1] := a1;
    freed[0] := 0;
    freed[1] := 0;
    if r != 0 then
      freed[(r - 1) % 2] := (r + 1) / 2;
    end;

    -- ENABLE REGISTERS, from this cycle's state
    for p: port_t do
      new_port_en[p] := PortBusy(p) | PortWake(p);
    end;
    new_xbar_en := XbarBusy() | XbarWake();

    -- REQUESTS
    for q: requester_t do
      asks[q] := Asks(q);
      can_win[q] := asks[q] & CouldWin(q);
      granted[q] := false;
    end;

    -- INPUT CHOICE
    -- Each input chooses among the requests that can be granted now, and each
    -- turn passes on grants alone.
    for i: port_t do
      pick_parked[i] := can_win[PARKED + i] & (!can_win[HEADS + i] | xbar.parked_first[i]);
    end;
    pick_posted := can_win[POSTED_HOLDER] & (!can_win[CPL_HOLDER] | xbar.posted_first);
    pick_config := (can_win[CPL_HOLDER] | can_win[POSTED_HOLDER])
                   & (!(can_win[HEADS] | can_win[PARKED]) | xbar.config_first);
    for i: port_t do
      chosen[HEADS + i] := !pick_parked[i] & !(i = 0 & pick_config);
      chosen[PARKED + i] := pick_parked[i] & !(i = 0 & pick_config);
    end;
    chosen[CPL_HOLDER] := pick_config & !pick_posted;
    chosen[POSTED_HOLDER] := pick_config & pick_posted;

    -- EGRESS ALLOCATORS
    next_xbar := xbar;
    for e: port_t do
      found := false;
      start := 0;
      if !isundefined(xbar.first[e]) then
        start := xbar.first[e];
      end;
      for n: port_t do
        input := (start + n) % PORTS;
        for q: requester_t do
          if !found & InputOf(q) = input & chosen[q] & can_win[q] then
            t := Held(q);
            if t.dest = e then
              found := true;
              granted[q] := true;
              next_xbar.first[e] := (input + 1) % PORTS;
            end;
          end;
        end;
      end;
    end;

    -- CROSSBAR REGION
    for q: requester_t do
      if granted[q] then
        t := Held(q);
        switch t.kind
          case MWR:
            next_xbar.avail[t.dest].p_hdr := next_xbar.avail[t.dest].p_hdr - 1;
            next_xbar.avail[t.dest].p_data := next_xbar.avail[t.dest].p_data - 1;
          case MRD:
            next_xbar.avail[t.dest].np_hdr := next_xbar.avail[t.dest].np_hdr - 1;
          case CPL:
        end;
        if Beats(t.kind) > 1 then
          next_xbar.input_busy[InputOf(q)] := true;
          next_xbar.egress_busy[t.dest] := true;
        end;
      end;
    end;

    -- Busy flags clear at the edge that ends the last read.
    for i: port_t do
      if port[i].stream_left = 1 then
        next_xbar.input_busy[i] := false;
        next_xbar.egress_busy[port[i].stream.dest] := false;
      end;
    end;
    if config_stream.valid then
      next_xbar.input_busy[0] := false;
      next_xbar.egress_busy[config_stream.tlp.dest] := false;
    end;

    for e: port_t do
      if stage2[e].valid then
        if stage2[e].class = POSTED then
          assert next_xbar.avail[e].p_hdr < P_HDR_CAPACITY "posted header limit past the buffer";
          next_xbar.avail[e].p_hdr := next_xbar.avail[e].p_hdr + 1;
          next_xbar.avail[e].p_data := next_xbar.avail[e].p_data + 1;
        else
          assert next_xbar.avail[e].np_hdr < NP_HDR_CAPACITY "non-posted header limit past the buffer";
          next_xbar.avail[e].np_hdr := next_xbar.avail[e].np_hdr + 1;
        end;
      end;
    end;

    -- turns
    for i: port_t do
      if granted[HEADS + i] | granted[PARKED + i] then
        next_xbar.parked_first[i] := !granted[PARKED + i];
      end;
    end;
    if granted[CPL_HOLDER] | granted[POSTED_HOLDER] then
      next_xbar.posted_first := !granted[POSTED_HOLDER];
    end;
    if granted[HEADS] | granted[PARKED] | granted[CPL_HOLDER] | granted[POSTED_HOLDER] then
      next_xbar.config_first := !pick_config;
    end;

    for e: port_t do
      NoBeat(next_xbar.out[e]);
      if config_read.valid & config_read.dest = e then
        next_xbar.out[e] := config_read;
      end;
      for i: port_t do
        if port[i].read.valid & port[i].read.dest = e then
          assert !next_xbar.out[e].valid "two beats for one egress in one cycle";
          next_xbar.out[e] := port[i].read;
        end;
      end;
    end;

    -- PORT REGIONS
    for q: requester_t do
      leaves[q] := granted[q];
    end;
    for i: port_t do
      next_port[i] := port[i];
      alias np: next_port[i] do

        -- reads
        if port[i].stream_left > 0 then
          MakeBeat(np.read, port[i].stream, i, true);
          np.stream_left := 0;
          undefine np.stream;
        elsif granted[HEADS + i] | granted[PARKED + i] then
          if granted[HEADS + i] then
            t := Held(HEADS + i);
          else
            t := Held(PARKED + i);
          end;
          MakeBeat(np.read, t, i, Beats(t.kind) = 1);
          if Beats(t.kind) > 1 then
            np.stream_left := 1;
            np.stream := t;
          end;
        else
          NoBeat(np.read);
        end;

        -- grant, park or wait
        parked_now := false;
        if granted[PARKED + i] then
          HoldRemove(np, 0);
        end;
        if granted[HEADS + i] then
          RingPop(np);
        elsif port[i].head_valid & port[i].ring[0].kind = MRD then
          assert port[i].hold_count < NP_ENTRIES "non-posted TLP found no free holding entry";
          np.hold[np.hold_count] := np.ring[0];
          np.hold_count := np.hold_count + 1;
          RingPop(np);
          parked_now := true;
          leaves[HEADS + i] := true;
        end;

        -- request registers
        -- A descriptor decoded at this edge asks from the next.
        head_ok := np.ring_count > 0 & !(i = 0 & Blocked());
        park_ok := np.hold_count > 0;
        any_grant := granted[HEADS + i] | granted[PARKED + i];
        switch REQUEST_RULE
          case 0:
            np.head_valid := head_ok & !parked_now & !granted[HEADS + i];
            np.park_valid := park_ok & !granted[PARKED + i];
          case 1:
            np.head_valid := head_ok & !parked_now & !any_grant;
            np.park_valid := park_ok & !any_grant;
          case 2:
            if port[i].head_valid then
              np.park_valid := park_ok;
              np.head_valid := head_ok & !park_ok;
            else
              np.head_valid := head_ok;
              np.park_valid := park_ok & !head_ok;
            end;
        end;

        -- Slot capture and decode. The write pointer stays ahead until a
        -- clocked edge takes it, so a stopped region loses nothing here.
        if unseen[i].valid & en_port[i] then
          assert np.ring_count < DESC_ENTRIES "descriptor queue overflow";
          np.ring[np.ring_count] := unseen[i].tlp;
          np.ring_count := np.ring_count + 1;
        end;

        -- egress
        np.transmit := xbar.out[i];
      end;
    end;

    -- PARTNERS, taking this cycle's transmit beats
    for e: port_t do
      alias b: port[e].transmit do
        if b.valid then
          assert b.dest = e "beat on the wrong port";
          if partner[e].mid then
            assert b.source = partner[e].mid_source & b.kind = MWR & b.last "beats of two TLPs mixed";
            partner[e].mid := false;
            undefine partner[e].mid_source;
          else
            assert b.kind != MWR | !b.last "second beat without a first";
            if !b.last then
              partner[e].mid := true;
              partner[e].mid_source := b.source;
            end;
          end;
          if b.last then
            delivered[b.source] := delivered[b.source] + 1;
            switch b.kind
              case MWR:
                assert partner[e].fill.p_hdr < P_HDR_CAPACITY "posted header credits overdrawn";
                assert partner[e].fill.p_data < P_DATA_CAPACITY "posted data credits overdrawn";
                partner[e].fill.p_hdr := partner[e].fill.p_hdr + 1;
                partner[e].fill.p_data := partner[e].fill.p_data + 1;
              case MRD:
                assert partner[e].fill.np_hdr < NP_HDR_CAPACITY "non-posted header credits overdrawn";
                partner[e].fill.np_hdr := partner[e].fill.np_hdr + 1;
              case CPL:
            end;
          end;
        end;
      end;
    end;


    -- GATED REGIONS
    -- A stopped region keeps its state. Any change that it would have made
    -- at this edge is an update lost on a stopped edge.
    for i: port_t do
      if en_port[i] then
        port[i] := next_port[i];
      else
        assert port[i] = next_port[i] "port region stopped while its state had to change";
      end;
    end;
    if en_xbar then
      xbar := next_xbar;
    else
      assert xbar = next_xbar "crossbar region stopped while its state had to change";
    end;

    -- UNGATED REGISTERS
    for i: port_t do
      if en_port[i] then
        unseen[i].valid := false;
        undefine unseen[i].tlp;
      end;
    end;


    -- configuration unit
    any_grant := granted[CPL_HOLDER] | granted[POSTED_HOLDER];
    switch REQUEST_RULE
      case 1:
        cpl_req := completion.valid & !any_grant & !config_stream.valid;
        posted_req := posted.valid & !any_grant & !config_stream.valid;
      else
        cpl_req := completion.valid & !granted[CPL_HOLDER] & !config_stream.valid;
        posted_req := posted.valid & !granted[POSTED_HOLDER] & !config_stream.valid;
    end;

    if config_stream.valid then
      MakeBeat(config_read, config_stream.tlp, CONFIG, true);
      config_stream.valid := false;
      undefine config_stream.tlp;
    elsif granted[CPL_HOLDER] then
      MakeBeat(config_read, completion.tlp, CONFIG, true);
      completion.valid := false;
      undefine completion.tlp;
    elsif granted[POSTED_HOLDER] then
      MakeBeat(config_read, posted.tlp, CONFIG, false);
      config_stream := posted;
      posted.valid := false;
      undefine posted.tlp;
    else
      NoBeat(config_read);
    end;

    for e: port_t do
      stage2[e] := stage1[e];
      if freed[e] = 0 then
        stage1[e].valid := false;
        undefine stage1[e].class;
      else
        stage1[e].valid := true;
        if freed[e] = 1 then
          stage1[e].class := POSTED;
          partner[e].fill.p_hdr := partner[e].fill.p_hdr - 1;
          partner[e].fill.p_data := partner[e].fill.p_data - 1;
        else
          stage1[e].class := NONPOSTED;
          partner[e].fill.np_hdr := partner[e].fill.np_hdr - 1;
        end;
      end;
    end;

    en_port := new_port_en;
    en_xbar := new_xbar_en;

    -- LINK LAYERS AND THE CONFIGURATION UNIT
    for i: port_t do
      if arrival[i] != 0 then
        t := ArrivalOf(arrival[i]);
        unseen[i].valid := true;
        unseen[i].tlp := t;
        left[i] := left[i] - 1;
      end;
    end;
    if c = 1 | c = 2 | c = 4 then
      completion.valid := true;
      completion.tlp.kind := CPL;
      completion.tlp.dest := 0;
      if c = 2 then
        completion.tlp.dest := 1;
      end;
      completions_left := completions_left - 1;
      cpl_stalled := c = 4;
    elsif c = 3 then
      posted.valid := true;
      posted.tlp.kind := MWR;
      posted.tlp.dest := 1;
      messages_left := messages_left - 1;
    end;

    -- WITHDRAWN REQUESTS
    -- A request that has asked for its present TLP stays in view while it can
    -- be granted. The configuration unit's requests are reloaded in the cycle
    -- after its second beat, which is the one exception. The test is made on
    -- the new state, so no withdrawn flag needs to be kept.
    for q: requester_t do
      if asks[q] & !leaves[q] & !Asks(q) & CouldWin(q) then
        assert q >= CPL_HOLDER & config_read.valid & config_read.last & config_read.kind = MWR
               "request hidden while it could be granted";
      end;
    end;

    -- IDLE STATE
    -- A turn or round-robin pointer that can no longer decide between two
    -- requests is undefined, so that states which differ only there merge.
    -- Reading one of them afterwards is an error in the checker. The enable
    -- of an idle region is cleared for the same reason, because the next
    -- edge leaves the region as it is either way.
    for i: port_t do
      if PortIdle(i) then
        en_port[i] := false;
      end;
    end;
    if XbarIdle() then
      en_xbar := false;
    end;
    for i: port_t do
      if !(HeadAgain(i) & ParkAgain(i)) then
        undefine xbar.parked_first[i];
      end;
    end;
    if !(CplAgain() & PostedAgain()) then
      undefine xbar.posted_first;
    end;
    if !((HeadAgain(0) | ParkAgain(0)) & (CplAgain() | PostedAgain())) then
      undefine xbar.config_first;
    end;
    for e: port_t do
      if !(InputWants(0, e) & InputWants(1, e)) then
        undefine xbar.first[e];
      end;
    end;
  endrule;
end;

-- PROPERTIES

invariant "link keeps NP_ENTRIES unreleased"
  forall i: port_t do NpInBlock(i) <= NP_ENTRIES end;

invariant "busy flags match the reads"
  forall i: port_t do
    xbar.input_busy[i] = (port[i].stream_left > 0 | (i = 0 & config_stream.valid))
    & xbar.egress_busy[i] = ((exists j: port_t do port[j].stream_left > 0 & port[j].stream.dest = i end)
                             | (config_stream.valid & config_stream.tlp.dest = i))
  end;

function InFlight(e: port_t; k: kind_t): 0..5;
var n: 0..5;
begin
  n := 0;
  if config_read.valid & config_read.last & config_read.dest = e & config_read.kind = k then
    n := n + 1;
  end;
  if config_stream.valid & config_stream.tlp.dest = e & config_stream.tlp.kind = k then
    n := n + 1;
  end;
  if xbar.out[e].valid & xbar.out[e].last & xbar.out[e].kind = k then
    n := n + 1;
  end;
  if port[e].transmit.valid & port[e].transmit.last & port[e].transmit.kind = k then
    n := n + 1;
  end;
  for i: port_t do
    if port[i].read.valid & port[i].read.last & port[i].read.dest = e & port[i].read.kind = k then
      n := n + 1;
    end;
    if port[i].stream_left > 0 & port[i].stream.dest = e & port[i].stream.kind = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function Returning(e: port_t; c: class_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if stage1[e].valid & stage1[e].class = c then
    n := n + 1;
  end;
  if stage2[e].valid & stage2[e].class = c then
    n := n + 1;
  end;
  return n;
end;

invariant "credits conserved"
  forall e: port_t do
    xbar.avail[e].p_hdr + InFlight(e, MWR) + partner[e].fill.p_hdr + Returning(e, POSTED) = P_HDR_CAPACITY
    & xbar.avail[e].p_data + InFlight(e, MWR) + partner[e].fill.p_data + Returning(e, POSTED) = P_DATA_CAPACITY
    & xbar.avail[e].np_hdr + InFlight(e, MRD) + partner[e].fill.np_hdr + Returning(e, NONPOSTED) = NP_HDR_CAPACITY
  end;

function InBlock(s: source_t): 0..TLPS_PORT0 + TLPS_PORT1;
var n: 0..TLPS_PORT0 + TLPS_PORT1;
begin
  n := 0;
  if s = CONFIG then
    if completion.valid then
      n := n + 1;
    end;
    if posted.valid then
      n := n + 1;
    end;
    if config_stream.valid then
      n := n + 1;
    end;
  else
    n := port[s].ring_count + port[s].hold_count;
    if unseen[s].valid then
      n := n + 1;
    end;
    if port[s].stream_left > 0 then
      n := n + 1;
    end;
  end;
  if config_read.valid & config_read.last & config_read.source = s then
    n := n + 1;
  end;
  for i: port_t do
    if port[i].read.valid & port[i].read.last & port[i].read.source = s then
      n := n + 1;
    end;
    if xbar.out[i].valid & xbar.out[i].last & xbar.out[i].source = s then
      n := n + 1;
    end;
    if port[i].transmit.valid & port[i].transmit.last & port[i].transmit.source = s then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "every TLP delivered once"
  InBlock(0) + delivered[0] + left[0] = TLPS_PORT0
  & InBlock(1) + delivered[1] + left[1] = TLPS_PORT1
  & InBlock(CONFIG) + delivered[CONFIG] + completions_left + messages_left = COMPLETIONS + MESSAGES;
