-- Cycle model of the slice's ingress and egress pipelines against an abstract top.

-- SIZES
const
  CHANNELS: 1;                  -- channels of the slice
  LSEGS: 2;                     -- local segments
  PSEGS: 3;                     -- pool segments
  WORDS: 2;                     -- flits per segment
  RESERVE: 1;                   -- refill reserve of the slice
  MAXQ: 4;                      -- most flits of one channel in the block
  TOTALQ: 4;                    -- most flits in the block
  LQUOTA_MAX: 2;
  QUOTA_MAX: 2;
  RETQ: 2;                      -- write retirement queue
  OUTQ: 2;                      -- flits between egress issue and output (EGRESS_INFLIGHT)
  COLQ: 2;                      -- pool read queue in the column
  RELQ: 3;                      -- releases waiting for earlier pool reads
  SPQ: 4;                       -- spilled flits held by the spill engine

type
  ch_t: 0..CHANNELS-1;
  pick_t: 0..CHANNELS;          -- CHANNELS means none
  lseg_t: 0..LSEGS-1;
  lcount_t: 0..LSEGS;
  pseg_t: 0..PSEGS-1;
  pcount_t: 0..PSEGS;
  word_t: 0..WORDS-1;
  wpos_t: 0..WORDS;             -- WORDS means past the last word
  age_t: 0..MAXQ-1;
  count_t: 0..MAXQ;
  quota_t: 0..QUOTA_MAX;
  lquota_t: 0..LQUOTA_MAX;
  mode_t: enum {LOCAL, POOL, SPILL};
  charge_t: enum {TENANT, RESERVED};

  flit_t: record
    ch: ch_t;
    age: age_t;
  end;

  chan_t: record
    mode: mode_t;
    lsegs: lcount_t;
    l_valid: boolean;
    lh_seg: lseg_t;
    lh_word: wpos_t;
    lt_seg: lseg_t;
    lt_word: wpos_t;
    p_valid: boolean;
    ph_hop: boolean;
    ph_seg: pseg_t;
    ph_word: wpos_t;
    pt_seg: pseg_t;
    pt_word: wpos_t;
    readable: count_t;
    spilled: count_t;
  end;

  retire_t: record
    ch: ch_t;
    done: boolean;
  end;

  ovf_t: record
    valid: boolean;
    spill: boolean;
    ch: ch_t;
    seg: pseg_t;
    word: word_t;
    first: boolean;
    tail_valid: boolean;
    tail_word: wpos_t;
    data: flit_t;
  end;

  read_t: record
    valid: boolean;
    ch: ch_t;
    hop: boolean;
    seg: pseg_t;                -- segment named by the request
    word: word_t;
    granted: boolean;
    rseg: pseg_t;               -- segment read
    data: flit_t;
  end;

  spilled_t: record
    ch: ch_t;
    first: boolean;
    tail_valid: boolean;
    tail_seg: pseg_t;
    tail_word: wpos_t;
    data: flit_t;
  end;

  refill_tail_t: record
    valid: boolean;
    seg: pseg_t;
    word: wpos_t;
  end;

  release_t: record
    seg: pseg_t;
    wait: 0..COLQ+2;            -- pool reads issued before the release and not yet returned
  end;

  link_t: record
    valid: boolean;
    seg: pseg_t;
  end;

var
  -- PRODUCERS AND SOFTWARE
  stopped: boolean;
  inflight: array [ch_t] of count_t;
  lquota: lquota_t;
  tquota: quota_t;

  -- INGRESS
  in_valid: boolean;
  in_forced: boolean;           -- the input flit spills for a refused allocation
  in_flit: flit_t;
  chan: array [ch_t] of chan_t;
  lheld: array [lseg_t] of boolean;
  lowner: array [lseg_t] of ch_t;
  llink: array [lseg_t] of lseg_t;
  bank: array [lseg_t] of array [word_t] of flit_t;
  retq: array [0..RETQ-1] of retire_t;
  retn: 0..RETQ;
  ovf: ovf_t;                   -- overflow output register
  pa_req: boolean;              -- palloc request, held until answered
  pa_ch: ch_t;
  pa_prev_valid: boolean;
  pa_prev: pseg_t;

  -- EGRESS
  prd: read_t;                  -- pool read request register
  lrd_valid: boolean;           -- bank read data register
  lrd_data: flit_t;
  outq: array [0..OUTQ-1] of flit_t;
  outn: 0..OUTQ;
  relq: array [0..RELQ-1] of release_t;
  reln: 0..RELQ;
  pfree_valid: boolean;         -- release output register
  pfree_seg: pseg_t;

  -- INPUT REGISTERS FROM THE TOP
  ack_in: boolean;
  pa_rsp_valid: boolean;
  pa_rsp_ok: boolean;
  pa_rsp_seg: pseg_t;
  rsp: read_t;                  -- egress input register
  rfl_valid: boolean;
  rfl_ch: ch_t;
  rfl_seg: pseg_t;
  rfl_word: word_t;

  -- TOP
  acks: 0..RETQ;                -- pool writes done, acknowledge not yet sent
  col: array [0..COLQ-1] of read_t;
  coln: 0..COLQ;
  pool: array [pseg_t] of array [word_t] of flit_t;
  plink: array [pseg_t] of link_t;
  pheld: array [pseg_t] of boolean;
  powner: array [pseg_t] of ch_t;
  pcharge: array [pseg_t] of charge_t;
  tused: pcount_t;
  rused: 0..RESERVE;
  spq: array [0..SPQ-1] of spilled_t;
  spn: 0..SPQ;
  rtail: array [ch_t] of refill_tail_t;

  -- SCRATCH, UNDEFINED BETWEEN CYCLES
  cyc_pa_req: boolean;
  cyc_pa_ch: ch_t;
  cyc_pa_prev_valid: boolean;
  cyc_pa_prev: pseg_t;


-- FUNCTIONS

function total_inflight(): 0..CHANNELS*MAXQ;
var n: 0..CHANNELS*MAXQ;
begin
  n := 0;
  for c: ch_t do
    n := n + inflight[c];
  end;
  return n;
end;

function pfree_count(): pcount_t;
var n: pcount_t;
begin
  n := 0;
  for s: pseg_t do
    if !pheld[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function tenant_room(): boolean;
begin
  return tused < tquota & pfree_count() > RESERVE - rused;
end;

function first_free_pool(): pseg_t;
var n: pseg_t;
begin
  for s: pseg_t do
    if !pheld[s] then
      n := s;
    end;
  end;
  return n;
end;

function local_unread(ch: chan_t): boolean;
begin
  return ch.l_valid & (ch.lh_seg != ch.lt_seg | ch.lh_word < ch.lt_word);
end;

-- pool reads of the slice between the request register and the egress input register
function pool_reads(c: pick_t): 0..COLQ+2;
var n: 0..COLQ+2;
begin
  n := 0;
  if prd.valid & (c = CHANNELS | prd.ch = c) then
    n := n + 1;
  end;
  for i: 0..COLQ-1 do
    if i < coln then
      if c = CHANNELS | col[i].ch = c then
        n := n + 1;
      end;
    end;
  end;
  if rsp.valid & (c = CHANNELS | rsp.ch = c) then
    n := n + 1;
  end;
  return n;
end;

function egress_load(): 0..OUTQ+COLQ+3;
begin
  return outn + pool_reads(CHANNELS) + (lrd_valid ? 1 : 0);
end;

procedure check_flit(f: flit_t; c: ch_t);
begin
  if isundefined(f.ch) then
    error "stale word read";
  end;
  assert f.ch = c "flit of another channel read";
end;

procedure age_one(var f: flit_t; c: ch_t);
begin
  if !isundefined(f.ch) then
    if f.ch = c then
      if f.age = 0 then
        undefine f;
      else
        f.age := f.age - 1;
      end;
    end;
  end;
end;

procedure age_all(c: ch_t);
begin
  if in_valid then
    age_one(in_flit, c);
  end;
  for s: lseg_t do
    for w: word_t do
      age_one(bank[s][w], c);
    end;
  end;
  for s: pseg_t do
    for w: word_t do
      age_one(pool[s][w], c);
    end;
  end;
  if ovf.valid then
    age_one(ovf.data, c);
  end;
  if lrd_valid then
    age_one(lrd_data, c);
  end;
  for i: 0..OUTQ-1 do
    if i < outn then
      age_one(outq[i], c);
    end;
  end;
  for i: 0..COLQ-1 do
    if i < coln then
      if col[i].granted then
        age_one(col[i].data, c);
      end;
    end;
  end;
  if rsp.valid then
    age_one(rsp.data, c);
  end;
  for i: 0..SPQ-1 do
    if i < spn then
      age_one(spq[i].data, c);
    end;
  end;
end;

procedure release_pool(s: pseg_t; c: ch_t);
begin
  assert pheld[s] & powner[s] = c "release of a pool segment that the channel does not hold";
  assert reln < RELQ "release list overflow";
  relq[reln].seg := s;
  relq[reln].wait := pool_reads(CHANNELS);
  reln := reln + 1;
end;

procedure release_local(s: lseg_t; c: ch_t);
begin
  assert lheld[s] & lowner[s] = c "release of a local segment that the channel does not hold";
  lheld[s] := false;
  undefine lowner[s];
  undefine bank[s];
  undefine llink[s];
  chan[c].lsegs := chan[c].lsegs - 1;
end;

-- Release a pool tail that has been read to its end.
procedure check_tail_read(c: ch_t; spilled_after: count_t);
begin
  alias ch: chan[c] do
  if ch.p_valid then
    if !ch.ph_hop & ch.ph_seg = ch.pt_seg & ch.ph_word = ch.pt_word
       & (ch.pt_word = WORDS | (ch.mode = SPILL & spilled_after = 0))
       & !(cyc_pa_req & cyc_pa_ch = c & cyc_pa_prev_valid & cyc_pa_prev = ch.pt_seg)
       & !(pa_req & pa_ch = c & pa_prev_valid & pa_prev = ch.pt_seg) then
      release_pool(ch.pt_seg, c);
      ch.p_valid := false;
      undefine ch.ph_hop;
      undefine ch.ph_seg;
      undefine ch.ph_word;
      undefine ch.pt_seg;
      undefine ch.pt_word;
      if ch.mode = POOL | spilled_after = 0 then
        ch.mode := LOCAL;
      end;
    end;
  end;
  end;
end;

procedure pool_tail_moves(c: ch_t; n: pseg_t);
begin
  if chan[c].ph_seg = chan[c].pt_seg & !chan[c].ph_hop & chan[c].ph_word = WORDS then
    release_pool(chan[c].pt_seg, c);
    chan[c].ph_seg := n;
    chan[c].ph_word := 0;
  end;
  chan[c].pt_seg := n;
  chan[c].pt_word := 0;
end;

procedure link_new(prev_valid: boolean; prev: pseg_t; n: pseg_t; c: ch_t; refill_link: boolean);
begin
  if prev_valid then
    if pheld[prev] & powner[prev] = c then
      plink[prev].valid := true;
      plink[prev].seg := n;
    else
      assert refill_link "link written from a segment that the channel does not hold";
    end;
  end;
  plink[n].valid := false;
  undefine plink[n].seg;
  pheld[n] := true;
  powner[n] := c;
end;

function quiescent(): boolean;
begin
  return !in_valid & retn = 0 & !ovf.valid & !pa_req & !pa_rsp_valid & !prd.valid
         & !lrd_valid & outn = 0 & reln = 0 & !pfree_valid & !ack_in & !rsp.valid
         & !rfl_valid & acks = 0 & coln = 0 & spn = 0
         & forall c: ch_t do inflight[c] = 0 end;
end;

-- Choices of the top that apply in the current state.
function refill_can_append(): boolean;
var c: ch_t;
begin
  if spn = 0 then
    return false;
  end;
  c := spq[0].ch;
  if spq[0].first then
    if spq[0].tail_valid & spq[0].tail_word < WORDS then
      return true;
    end;
  elsif rtail[c].valid & rtail[c].word < WORDS then
    return true;
  end;
  return pfree_count() > 0 & (tenant_room() | rused < RESERVE);
end;


-- RESET

ruleset lq: lquota_t; tq: quota_t do
startstate "reset"
begin
  stopped := false;
  lquota := lq;
  tquota := tq;
  in_valid := false;
  in_forced := false;
  undefine in_flit;
  for c: ch_t do
    inflight[c] := 0;
    undefine chan[c];
    chan[c].mode := LOCAL;
    chan[c].lsegs := 0;
    chan[c].l_valid := false;
    chan[c].p_valid := false;
    chan[c].readable := 0;
    chan[c].spilled := 0;
    undefine rtail[c];
    rtail[c].valid := false;
  end;
  for s: lseg_t do
    lheld[s] := false;
  end;
  undefine lowner;
  undefine llink;
  undefine bank;
  undefine retq;
  retn := 0;
  undefine ovf;
  ovf.valid := false;
  pa_req := false;
  undefine pa_ch;
  undefine pa_prev_valid;
  undefine pa_prev;
  undefine prd;
  prd.valid := false;
  lrd_valid := false;
  undefine lrd_data;
  undefine outq;
  outn := 0;
  undefine relq;
  reln := 0;
  pfree_valid := false;
  undefine pfree_seg;
  ack_in := false;
  pa_rsp_valid := false;
  undefine pa_rsp_ok;
  undefine pa_rsp_seg;
  undefine rsp;
  rsp.valid := false;
  rfl_valid := false;
  undefine rfl_ch;
  undefine rfl_seg;
  undefine rfl_word;
  acks := 0;
  undefine col;
  coln := 0;
  undefine pool;
  for s: pseg_t do
    plink[s].valid := false;
    undefine plink[s].seg;
    pheld[s] := false;
  end;
  undefine powner;
  undefine pcharge;
  tused := 0;
  rused := 0;
  undefine spq;
  spn := 0;
  undefine cyc_pa_req;
  undefine cyc_pa_ch;
  undefine cyc_pa_prev_valid;
  undefine cyc_pa_prev;
end;
end;


-- ONE CLOCK CYCLE
--
-- Every unit decides from the state at the start of the cycle (cur) and
-- writes the table at the end of it. The choices are the top's and the
-- producers' inputs of this cycle.

rule "producers stop"
  !stopped
==>
begin
  stopped := true;
end;

ruleset arrive: pick_t; pick: pick_t; out_ready: boolean; ovf_take: boolean;
        ack_send: boolean; pa_answer: boolean; col_grant: boolean; rfl_send: boolean do
rule "clock"
  (arrive = CHANNELS | (!stopped & !in_valid & inflight[arrive] < MAXQ & total_inflight() < TOTALQ))
  & (pick = CHANNELS | chan[pick].readable > 0)
  & (!out_ready | outn > 0)
  & (!ovf_take | ovf.valid)
  & (!ack_send | acks > 0)
  & (!pa_answer | (pa_req & !pa_rsp_valid))
  & (!col_grant | exists i: 0..COLQ-1 do i < coln & !col[i].granted end)
  & (!rfl_send | refill_can_append())
  & !(rfl_send & pa_answer)           -- one allocation a cycle
==>
var
  cur: array [ch_t] of chan_t;
  cur_pa_req: boolean;
  cur_ovf_valid: boolean;
  cur_prd_valid: boolean;
  cur_acks: 0..RETQ;
  cur_pfree_valid: boolean;
  spill_delta: array [ch_t] of 0..1;
  spill_minus: array [ch_t] of 0..1;
  leave: array [ch_t] of boolean;
  c: ch_t;
  n: lseg_t;
  found: boolean;
  done: boolean;
  s: pseg_t;
  k: 0..RELQ;
  e: read_t;
  sp: spilled_t;
  old: lseg_t;
  col_take: boolean;
  col_return: boolean;
  free_take: boolean;
begin
  -- the column queue takes a request whenever it has room, returns a
  -- granted read one cycle after its grant, and the allocator takes a
  -- release at once
  col_take := prd.valid & coln < COLQ;
  col_return := coln > 0 & col[0].granted;
  free_take := pfree_valid;

  cur := chan;
  cur_pa_req := pa_req;
  cyc_pa_req := pa_req;
  if pa_req then
    cyc_pa_ch := pa_ch;
    cyc_pa_prev_valid := pa_prev_valid;
    if pa_prev_valid then
      cyc_pa_prev := pa_prev;
    end;
  end;
  cur_ovf_valid := ovf.valid;
  cur_prd_valid := prd.valid;
  cur_acks := acks;
  cur_pfree_valid := pfree_valid;
  for j: ch_t do
    spill_delta[j] := 0;
    spill_minus[j] := 0;
    leave[j] := false;
  end;

  -- WRITE ACKNOWLEDGE AND RETIREMENT
  if ack_in then
    found := false;
    for i: 0..RETQ-1 do
      if !found & i < retn then
        if !retq[i].done then
          retq[i].done := true;
          found := true;
        end;
      end;
    end;
    assert found "acknowledge without a pool write";
  end;

  -- POOL ALLOCATION RESPONSE
  if pa_rsp_valid then
    c := pa_ch;
    assert pa_req & chan[c].mode != SPILL "pool allocation answered out of turn";
    if pa_rsp_ok then
      if chan[c].p_valid then
        pool_tail_moves(c, pa_rsp_seg);
      else
        chan[c].p_valid := true;
        chan[c].ph_hop := false;
        chan[c].ph_seg := pa_rsp_seg;
        chan[c].ph_word := 0;
        chan[c].pt_seg := pa_rsp_seg;
        chan[c].pt_word := 0;
      end;
      chan[c].mode := POOL;
    else
      chan[c].mode := SPILL;
      in_forced := true;
    end;
    pa_req := false;
    undefine pa_ch;
    undefine pa_prev_valid;
    undefine pa_prev;
    cyc_pa_req := false;
    undefine cyc_pa_ch;
    undefine cyc_pa_prev_valid;
    undefine cyc_pa_prev;
    if !pa_rsp_ok then
      check_tail_read(c, chan[c].spilled);
    end;
  end;

  -- REFILL APPEND
  if rfl_valid then
    c := rfl_ch;
    alias ch: chan[c] do
    assert ch.mode = SPILL & ch.spilled > 0 "refill append outside spill mode";
    spill_minus[c] := 1;
    ch.readable := ch.readable + 1;
    if !ch.p_valid then
      assert rfl_word = 0 "refill starts a chain inside a segment";
      ch.p_valid := true;
      ch.ph_hop := false;
      ch.ph_seg := rfl_seg;
      ch.ph_word := 0;
      ch.pt_seg := rfl_seg;
      ch.pt_word := 1;
    elsif rfl_seg = ch.pt_seg then
      assert rfl_word = ch.pt_word "refill append out of place";
      ch.pt_word := ch.pt_word + 1;
    else
      assert rfl_word = 0 & ch.pt_word = WORDS "refill leaves a hole in the pool tail";
      pool_tail_moves(c, rfl_seg);
      ch.pt_word := 1;
    end;
    leave[c] := ch.pt_word = WORDS & cur[c].lsegs >= lquota;
    end;
  end;

  -- INGRESS
  if in_valid & !cur_pa_req then
    c := in_flit.ch;
    alias ch: chan[c] do
    if cur[c].mode = LOCAL & cur[c].l_valid & cur[c].lt_word < WORDS then
      if retn < RETQ then
        bank[cur[c].lt_seg][cur[c].lt_word] := in_flit;
        ch.lt_word := cur[c].lt_word + 1;
        retq[retn].ch := c;
        retq[retn].done := true;
        retn := retn + 1;
        in_valid := false;
        undefine in_flit;
      end;

    elsif cur[c].mode = LOCAL & cur[c].lsegs < lquota
          & exists j: lseg_t do !lheld[j] end then
      if retn < RETQ then
        found := false;
        for j: lseg_t do
          if !found & !lheld[j] then
            n := j;
            found := true;
          end;
        end;
        lheld[n] := true;
        lowner[n] := c;
        ch.lsegs := ch.lsegs + 1;
        if cur[c].l_valid then
          llink[cur[c].lt_seg] := n;
        else
          ch.l_valid := true;
          ch.lh_seg := n;
          ch.lh_word := 0;
        end;
        ch.lt_seg := n;
        ch.lt_word := 1;
        bank[n][0] := in_flit;
        retq[retn].ch := c;
        retq[retn].done := true;
        retn := retn + 1;
        in_valid := false;
        undefine in_flit;
      end;

    elsif (cur[c].mode = LOCAL) | (cur[c].mode = POOL & cur[c].pt_word = WORDS) then
      pa_req := true;
      pa_ch := c;
      pa_prev_valid := cur[c].p_valid;
      if cur[c].p_valid then
        pa_prev := cur[c].pt_seg;
      end;

    elsif cur[c].mode = POOL then
      if retn < RETQ & !cur_ovf_valid then
        undefine ovf;
        ovf.valid := true;
        ovf.spill := false;
        ovf.ch := c;
        ovf.seg := cur[c].pt_seg;
        ovf.word := cur[c].pt_word;
        ovf.data := in_flit;
        ch.pt_word := cur[c].pt_word + 1;
        retq[retn].ch := c;
        retq[retn].done := false;
        retn := retn + 1;
        in_valid := false;
        undefine in_flit;
      end;

    else
      -- In SPILL with local room the flit waits for the channel to drain.
      if !cur_ovf_valid & (in_forced | cur[c].lsegs >= lquota) then
        in_forced := false;
        undefine ovf;
        ovf.valid := true;
        ovf.spill := true;
        ovf.ch := c;
        ovf.first := cur[c].spilled = 0;
        if cur[c].spilled = 0 then
          ovf.tail_valid := cur[c].p_valid;
          if cur[c].p_valid then
            ovf.seg := cur[c].pt_seg;
            ovf.tail_word := cur[c].pt_word;
          end;
        end;
        ovf.data := in_flit;
        spill_delta[c] := 1;
        in_valid := false;
        undefine in_flit;
      end;
    end;
    end;
  end;

  -- retire in order
  while retn > 0 & retq[0].done do
    chan[retq[0].ch].readable := chan[retq[0].ch].readable + 1;
    for i: 0..RETQ-1 do
      if i + 1 < retn then
        retq[i] := retq[i+1];
      end;
    end;
    retn := retn - 1;
    undefine retq[retn];
  end;

  -- OUTPUT HANDSHAKE
  if out_ready then
    c := outq[0].ch;
    check_flit(outq[0], c);
    assert outq[0].age = 0 "flit leaves out of order";
    for i: 0..OUTQ-1 do
      if i + 1 < outn then
        outq[i] := outq[i+1];
      end;
    end;
    outn := outn - 1;
    undefine outq[outn];
    inflight[c] := inflight[c] - 1;
    age_all(c);
  end;

  -- EGRESS DATA INTO THE OUTPUT BUFFER
  if lrd_valid then
    outq[outn] := lrd_data;
    outn := outn + 1;
    lrd_valid := false;
    undefine lrd_data;
  end;
  if rsp.valid then
    e := rsp;
    outq[outn] := e.data;
    outn := outn + 1;
    undefine rsp;
    rsp.valid := false;

    -- releases waiting for this read
    k := 0;
    while k < reln do
      if relq[k].wait > 0 then
        relq[k].wait := relq[k].wait - 1;
      end;
      k := k + 1;
    end;

    alias ch: chan[e.ch] do
    if e.hop & cur[e.ch].p_valid then
      if cur[e.ch].ph_hop & cur[e.ch].ph_seg = e.seg then
        release_pool(e.seg, e.ch);
        ch.ph_hop := false;
        ch.ph_seg := e.rseg;
        check_tail_read(e.ch, ch.spilled + spill_delta[e.ch] - spill_minus[e.ch]);
      end;
    end;
    end;
  end;

  -- SCHEDULER
  if pick != CHANNELS & egress_load() < OUTQ then
    c := pick;
    alias ch: chan[c] do
    if local_unread(cur[c]) then
      if pool_reads(c) = 0 then
        assert lheld[cur[c].lh_seg] & lowner[cur[c].lh_seg] = c "local read of a segment that the channel does not hold";
        check_flit(bank[cur[c].lh_seg][cur[c].lh_word], c);
        lrd_valid := true;
        lrd_data := bank[cur[c].lh_seg][cur[c].lh_word];
        ch.readable := ch.readable - 1;
        ch.lh_word := cur[c].lh_word + 1;
        if ch.lh_word = WORDS then
          old := cur[c].lh_seg;
          -- a successor that ingress links in this cycle counts
          if old != cur[c].lt_seg | old != ch.lt_seg then
            ch.lh_seg := llink[old];
            ch.lh_word := 0;
          else
            ch.l_valid := false;
            undefine ch.lh_seg;
            undefine ch.lh_word;
            undefine ch.lt_seg;
            undefine ch.lt_word;
          end;
          release_local(old, c);
        end;
      end;
    elsif !cur_prd_valid & !(cur[c].p_valid & cur[c].ph_hop & cur[c].ph_word = WORDS) then
      assert cur[c].p_valid "readable flit in neither part";
      if cur[c].ph_word = WORDS then
        ch.ph_hop := true;
        ch.ph_word := 0;
      end;
      undefine prd;
      prd.valid := true;
      prd.ch := c;
      prd.hop := ch.ph_hop;
      prd.seg := ch.ph_seg;
      prd.word := ch.ph_word;
      prd.granted := false;
      ch.readable := ch.readable - 1;
      ch.ph_word := ch.ph_word + 1;
      -- a flit spilled in this cycle keeps a partly filled tail
      check_tail_read(c, ch.spilled + spill_delta[c] - spill_minus[c]);
    end;
    end;
  end;

  -- RELEASE OUTPUT
  if !cur_pfree_valid then
    found := false;
    for i: 0..RELQ-1 do
      if !found & i < reln then
        if relq[i].wait = 0 then
          pfree_valid := true;
          pfree_seg := relq[i].seg;
          for j: 0..RELQ-1 do
            if j >= i & j + 1 < reln then
              relq[j] := relq[j+1];
            end;
          end;
          reln := reln - 1;
          undefine relq[reln];
          found := true;
        end;
      end;
    end;
  end;

  -- SPILL COUNTS
  -- SPILL mode is left only if no flit was spilled in the same cycle
  for j: ch_t do
    chan[j].spilled := chan[j].spilled + spill_delta[j] - spill_minus[j];
    if leave[j] & chan[j].spilled = 0 then
      chan[j].mode := POOL;
    end;
  end;

  -- TOP: OVERFLOW BUS
  if ovf_take then
    if ovf.spill then
      assert spn < SPQ "spill engine overflow";
      spq[spn].ch := ovf.ch;
      spq[spn].first := ovf.first;
      if ovf.first then
        spq[spn].tail_valid := ovf.tail_valid;
        if ovf.tail_valid then
          spq[spn].tail_seg := ovf.seg;
          spq[spn].tail_word := ovf.tail_word;
        end;
      end;
      spq[spn].data := ovf.data;
      spn := spn + 1;
    else
      assert pheld[ovf.seg] & powner[ovf.seg] = ovf.ch "pool write into a segment that the channel does not hold";
      pool[ovf.seg][ovf.word] := ovf.data;
      acks := acks + 1;
    end;
    if !(ovf.valid & !cur_ovf_valid) then
      undefine ovf;
      ovf.valid := false;
    end;
  end;

  -- TOP: ACKNOWLEDGES
  ack_in := ack_send;
  if ack_send then
    acks := acks - 1;
  end;

  -- TOP: POOL ALLOCATOR
  if pa_rsp_valid then
    pa_rsp_valid := false;
    undefine pa_rsp_ok;
    undefine pa_rsp_seg;
  end;
  if pa_answer then
    pa_rsp_valid := true;
    if tenant_room() then
      s := first_free_pool();
      link_new(pa_prev_valid, pa_prev, s, pa_ch, false);
      pcharge[s] := TENANT;
      tused := tused + 1;
      pa_rsp_ok := true;
      pa_rsp_seg := s;
    else
      pa_rsp_ok := false;
    end;
  end;
  if free_take then
    s := pfree_seg;
    assert pheld[s] "segment released twice";
    pheld[s] := false;
    undefine powner[s];
    if pcharge[s] = TENANT then
      tused := tused - 1;
    else
      rused := rused - 1;
    end;
    undefine pcharge[s];
    undefine pool[s];
    plink[s].valid := false;
    undefine plink[s].seg;
    if !(pfree_valid & !cur_pfree_valid) then
      pfree_valid := false;
      undefine pfree_seg;
    end;
  end;

  -- TOP: POOL READS
  if col_return then
    rsp := col[0];
    for i: 0..COLQ-1 do
      if i + 1 < coln then
        col[i] := col[i+1];
      end;
    end;
    coln := coln - 1;
    undefine col[coln];
  end;
  if col_grant then
    found := false;
    for i: 0..COLQ-1 do
      if !found & i < coln then
        if !col[i].granted then
          found := true;
          if col[i].hop then
            assert pheld[col[i].seg] & powner[col[i].seg] = col[i].ch "hop through a segment that the channel does not hold";
            assert plink[col[i].seg].valid "hop through an empty link";
            s := plink[col[i].seg].seg;
          else
            s := col[i].seg;
          end;
          assert pheld[s] & powner[s] = col[i].ch "pool read of a segment that the channel does not hold";
          check_flit(pool[s][col[i].word], col[i].ch);
          col[i].rseg := s;
          col[i].data := pool[s][col[i].word];
          col[i].granted := true;
        end;
      end;
    end;
  end;
  if col_take then
    col[coln] := prd;
    coln := coln + 1;
    if !(prd.valid & !cur_prd_valid) then
      undefine prd;
      prd.valid := false;
    end;
  end;

  -- TOP: REFILL
  rfl_valid := false;
  undefine rfl_ch;
  undefine rfl_seg;
  undefine rfl_word;
  if rfl_send then
    sp := spq[0];
    for i: 0..SPQ-1 do
      if i + 1 < spn then
        spq[i] := spq[i+1];
      end;
    end;
    spn := spn - 1;
    undefine spq[spn];
    c := sp.ch;
    if sp.first then
      rtail[c].valid := sp.tail_valid;
      if sp.tail_valid then
        rtail[c].seg := sp.tail_seg;
        rtail[c].word := sp.tail_word;
      else
        undefine rtail[c].seg;
        undefine rtail[c].word;
      end;
    end;
    if !rtail[c].valid | rtail[c].word = WORDS then
      s := first_free_pool();
      done := tenant_room();
      link_new(rtail[c].valid, rtail[c].seg, s, c, true);
      if done then
        pcharge[s] := TENANT;
        tused := tused + 1;
      else
        pcharge[s] := RESERVED;
        rused := rused + 1;
      end;
      rtail[c].valid := true;
      rtail[c].seg := s;
      rtail[c].word := 0;
    end;
    assert pheld[rtail[c].seg] & powner[rtail[c].seg] = c "refill writes a segment that the channel does not hold";
    pool[rtail[c].seg][rtail[c].word] := sp.data;
    rfl_valid := true;
    rfl_ch := c;
    rfl_seg := rtail[c].seg;
    rfl_word := rtail[c].word;
    rtail[c].word := rtail[c].word + 1;
  end;

  undefine cyc_pa_req;
  undefine cyc_pa_ch;
  undefine cyc_pa_prev_valid;
  undefine cyc_pa_prev;

  -- arrival for the next cycle
  if arrive != CHANNELS then
    in_valid := true;
    in_flit.ch := arrive;
    in_flit.age := inflight[arrive];
    inflight[arrive] := inflight[arrive] + 1;
  end;
end;
end;


-- PROPERTIES

invariant "every held pool segment is a partial tail when idle"
  quiescent() ->
  forall s: pseg_t do
    !pheld[s]
    | (chan[powner[s]].p_valid & chan[powner[s]].pt_seg = s & chan[powner[s]].pt_word < WORDS)
  end;

invariant "every held local segment is a partial tail when idle"
  quiescent() ->
  forall s: lseg_t do
    !lheld[s]
    | (chan[lowner[s]].l_valid & chan[lowner[s]].lt_seg = s & chan[lowner[s]].lt_word < WORDS)
  end;

liveness "queued flits drain once producers stop"
  stopped & quiescent();
