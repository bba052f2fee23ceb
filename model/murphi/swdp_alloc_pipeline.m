-- CONSTANTS

const
  PORTS: 2;
  CONFIG: PORTS;            -- source number of the configuration unit
  DESC_ENTRIES: 2;
  NP_ENTRIES: 2;
  TLPS_PORT0: 2;            -- TLPs that each link sends in a run
  TLPS_PORT1: 3;
  COMPLETIONS: 1;           -- completions that the configuration unit sends
  P_HDR_CAPACITY: 1;        -- receive buffer of a link partner
  P_DATA_CAPACITY: 1;
  NP_HDR_CAPACITY: 1;
  QUIET_LIMIT: 16;          -- cycles allowed to finish once the outside is quiet

-- TYPES

type
  port_t: 0..PORTS-1;
  source_t: 0..PORTS;
  hold_index_t: 0..NP_ENTRIES-1;
  ring_index_t: 0..DESC_ENTRIES-1;
  candidate_t: 0..NP_ENTRIES;           -- 0 is the ring head, j + 1 holding entry j

  -- MWr: posted, 2 beats, 1 header and 1 data credit
  -- MRd: non-posted, 1 beat, 1 header credit
  -- Cpl: from the configuration unit, 1 beat, infinite credits unless
  --      partner 0 holds them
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
    req_valid: boolean;
    req: candidate_t;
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
    config_first: boolean;                        -- input 0 arbiter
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
  completion: unseen_t;                           -- configuration unit holder
  config_read: beat_t;
  stage1: array [port_t] of update_t;
  stage2: array [port_t] of update_t;
  en_port: array [port_t] of boolean;
  en_xbar: boolean;

  -- outside the block
  left: array [port_t] of 0..TLPS_PORT0 + TLPS_PORT1;
  completions_left: 0..COMPLETIONS;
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

function Candidate(p: port_region_t; c: candidate_t): tlp_t;
begin
  if c = 0 then
    return p.ring[0];
  end;
  return p.hold[c - 1];
end;

function Present(p: port_region_t; c: candidate_t): boolean;
begin
  if c = 0 then
    return p.ring_count > 0;
  end;
  return c <= p.hold_count;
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

procedure RemoveCandidate(var p: port_region_t; c: candidate_t);
begin
  if c = 0 then
    RingPop(p);
  else
    HoldRemove(p, c - 1);
  end;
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
    | port[p].req_valid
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
  if config_read.valid | completion.valid then
    return true;
  end;
  for i: port_t do
    if port[i].ring_count > 0 | port[i].hold_count > 0 | port[i].req_valid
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
  return completion.valid | exists i: port_t do unseen[i].valid end;
end;

-- START

-- stall 0: every partner frees its credits, 1: partner 1 holds its NP
-- credits for ever, 2: partner 0 also holds its Cpl credits for ever
ruleset stall: 0..2 do
  startstate "regions stopped"
    for i: port_t do
      port[i].ring_count := 0;
      undefine port[i].ring;
      port[i].hold_count := 0;
      undefine port[i].hold;
      port[i].req_valid := false;
      undefine port[i].req;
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
      NoBeat(xbar.out[i]);
    end;
    xbar.config_first := false;
    completion.valid := false;
    undefine completion.tlp;
    NoBeat(config_read);
    en_xbar := false;
    left[0] := TLPS_PORT0;
    left[1] := TLPS_PORT1;
    completions_left := COMPLETIONS;
    for s: source_t do
      delivered[s] := 0;
    end;
    np_stalled := stall >= 1;
    cpl_stalled := stall = 2;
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

function AllSentExceptStalled(): boolean;
begin
  return completions_left = 0
    & (completion.valid -> StalledCpl(completion.tlp))
    & forall i: port_t do
        left[i] = 0
        & !unseen[i].valid
        & port[i].stream_left = 0
        & !port[i].read.valid
        & !port[i].transmit.valid
        & (forall k: ring_index_t do k < port[i].ring_count -> StalledNp(port[i].ring[k]) end)
        & (forall j: hold_index_t do j < port[i].hold_count -> StalledNp(port[i].hold[j]) end)
      end;
end;

-- Quiet means the outside has nothing more to give: every TLP is sent and no
-- partner holds a credit that it could still free.
function Quiet(): boolean;
begin
  return completions_left = 0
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
-- 4 a non-posted one) and a completion made by the configuration unit (0 none,
-- 1 or 2 its destination plus one). Egress 1 is the one that both ingresses
-- and the configuration unit contend for, and its partner may stall reads.
-- Port 1 also reads from port 0.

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

ruleset a0: 0..2; a1: 0..3; r: 0..4; c: 0..2 do
  rule "clock edge"
    (a0 != 0 -> CanArrive(0, ArrivalOf(a0)))
    & (a1 != 0 -> CanArrive(1, ArrivalOf(a1)))
    & (r != 0 -> CanFree(r))
    & (c != 0 -> completions_left > 0 & !completion.valid)
  ==>
  var
    next_port: array [port_t] of port_region_t;
    next_xbar: xbar_region_t;
    asks: array [source_t] of boolean;            -- request on the crossbar input
    asked: array [source_t] of tlp_t;
    can_win: array [source_t] of boolean;        -- some egress would grant it now
    granted: array [source_t] of boolean;
    pick_config: boolean;
    winner: source_t;
    found: boolean;
    input: port_t;
    arrival: array [port_t] of 0..3;
    freed: array [port_t] of 0..2;
    new_port_en: array [port_t] of boolean;
    new_xbar_en: boolean;
    t: tlp_t;
    position: candidate_t;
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
    for s: source_t do
      asks[s] := false;
      granted[s] := false;
      undefine asked[s];
    end;
    for i: port_t do
      if port[i].req_valid then
        asks[i] := true;
        asked[i] := Candidate(port[i], port[i].req);
      end;
    end;
    if completion.valid then
      asks[CONFIG] := true;
      asked[CONFIG] := completion.tlp;
    end;

    -- The duplicate enables qualify every grant: the crossbar region and the
    -- source port region must be clocked at this edge.
    for s: source_t do
      can_win[s] := false;
      if asks[s] then
        if s = CONFIG then
          input := 0;
        else
          input := s;
        end;
        t := asked[s];
        can_win[s] := !xbar.input_busy[input]
                      & !xbar.egress_busy[t.dest]
                      & CreditOk(t.dest, xbar.avail[t.dest], t.kind)
                      & en_xbar
                      & (s = CONFIG | en_port[input]);
      end;
    end;

    -- Ingress 0 and the configuration unit share crossbar input 0. Only a
    -- requester that can win is chosen, so one that cannot never hides the
    -- other.
    pick_config := can_win[CONFIG] & (xbar.config_first | !can_win[0]);

    next_xbar.first := xbar.first;

    -- EGRESS ALLOCATORS
    for e: port_t do
      found := false;
      for n: port_t do
        input := (xbar.first[e] + n) % PORTS;
        if !found then
          if input = 0 & pick_config then
            winner := CONFIG;
          else
            winner := input;
          end;
          if can_win[winner] & asked[winner].dest = e then
            found := true;
            granted[winner] := true;
            next_xbar.first[e] := (input + 1) % PORTS;
          end;
        end;
      end;
    end;

    -- CROSSBAR REGION
    next_xbar.avail := xbar.avail;
    next_xbar.input_busy := xbar.input_busy;
    next_xbar.egress_busy := xbar.egress_busy;

    for s: source_t do
      if granted[s] then
        t := asked[s];
        switch t.kind
          case MWR:
            next_xbar.avail[t.dest].p_hdr := next_xbar.avail[t.dest].p_hdr - 1;
            next_xbar.avail[t.dest].p_data := next_xbar.avail[t.dest].p_data - 1;
          case MRD:
            next_xbar.avail[t.dest].np_hdr := next_xbar.avail[t.dest].np_hdr - 1;
          case CPL:
        end;
        if Beats(t.kind) > 1 then
          next_xbar.input_busy[s] := true;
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

    -- The turn passes on grants alone.
    if granted[0] | granted[CONFIG] then
      next_xbar.config_first := !pick_config;
    else
      next_xbar.config_first := xbar.config_first;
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
    for i: port_t do
      next_port[i] := port[i];
      alias np: next_port[i] do

        -- reads
        if port[i].stream_left > 0 then
          MakeBeat(np.read, port[i].stream, i, true);
          np.stream_left := 0;
          undefine np.stream;
        elsif granted[i] then
          t := asked[i];
          MakeBeat(np.read, t, i, Beats(t.kind) = 1);
          if Beats(t.kind) > 1 then
            np.stream_left := 1;
            np.stream := t;
          end;
        else
          NoBeat(np.read);
        end;

        -- grant, park or wait
        position := 0;
        if port[i].req_valid then
          position := (port[i].req + 1) % (NP_ENTRIES + 1);
          if granted[i] then
            RemoveCandidate(np, port[i].req);
          elsif port[i].req = 0 & asked[i].kind = MRD then
            assert np.hold_count < NP_ENTRIES "non-posted TLP found no free holding entry";
            np.hold[np.hold_count] := np.ring[0];
            np.hold_count := np.hold_count + 1;
            RingPop(np);
          end;
        end;

        -- The next request is the next candidate in turn after the one just
        -- presented. A descriptor decoded at this edge asks from the next.
        np.req_valid := false;
        undefine np.req;
        for n: 0..NP_ENTRIES do
          if !np.req_valid & Present(np, (position + n) % (NP_ENTRIES + 1)) then
            np.req := (position + n) % (NP_ENTRIES + 1);
            np.req_valid := true;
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

    if granted[CONFIG] then
      MakeBeat(config_read, completion.tlp, CONFIG, true);
      completion.valid := false;
      undefine completion.tlp;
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
    if c != 0 then
      completion.valid := true;
      completion.tlp.kind := CPL;
      completion.tlp.dest := c - 1;
      completions_left := completions_left - 1;
    end;
  endrule;
end;

-- PROPERTIES

invariant "link keeps NP_ENTRIES unreleased"
  forall i: port_t do NpInBlock(i) <= NP_ENTRIES end;

invariant "busy flags match the reads"
  forall i: port_t do
    xbar.input_busy[i] = (port[i].stream_left > 0)
    & xbar.egress_busy[i] = exists j: port_t do port[j].stream_left > 0 & port[j].stream.dest = i end
  end;

function InFlight(e: port_t; k: kind_t): 0..3;
var n: 0..3;
begin
  n := 0;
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
  else
    n := port[s].ring_count + port[s].hold_count;
    if unseen[s].valid then
      n := n + 1;
    end;
    if port[s].stream_left > 0 then
      n := n + 1;
    end;
  end;
  if config_read.valid & config_read.source = s then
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
  & InBlock(CONFIG) + delivered[CONFIG] + completions_left = COMPLETIONS;
