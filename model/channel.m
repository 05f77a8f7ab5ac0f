-- Message-level model of one slice's channels, the pool, its allocator and the spill engine.

-- SIZES
const
  CHANNELS: 1;                  -- channels of the slice
  LSEGS: 2;                     -- local segments
  PSEGS: 3;                     -- pool segments
  WORDS: 2;                     -- flits per segment
  RING: 2;                      -- flits per DRAM ring
  BURST: 2;                     -- beats per write burst, never across a BURST-flit boundary
  RESERVE: 1;                   -- refill reserve of the slice
  MAXQ: 3;                      -- most flits of one channel in the block
  TOTALQ: 3;                    -- most flits in the block
  LQUOTA_MAX: 2;
  QUOTA_MAX: 2;
  OVFQ: 2;                      -- overflow queue
  RETQ: 3;                      -- write retirement queue
  EGQ: 2;                       -- flits between egress issue and output
  WQ: 1;                        -- write bursts waiting for their response
  RFLQ: 1;                      -- refill appends in flight
  RELQ: 3;                      -- releases waiting for earlier pool reads
  FREEQ: 3;                     -- releases on their way to the allocator

type
  ch_t: scalarset(CHANNELS);
  lseg_t: scalarset(LSEGS);
  lcount_t: 0..LSEGS;
  pseg_t: scalarset(PSEGS);
  pcount_t: 0..PSEGS;
  word_t: 0..WORDS-1;
  wpos_t: 0..WORDS;             -- WORDS means past the last word
  age_t: 0..MAXQ-1;
  count_t: 0..MAXQ;
  quota_t: 0..QUOTA_MAX;
  lquota_t: 0..LQUOTA_MAX;
  rptr_t: 0..2*RING-1;          -- ring pointer with wrap bit
  rfill_t: 0..2*RING;
  rslot_t: 0..RING-1;
  beat_t: 0..BURST-1;
  beats_t: 0..BURST;
  mode_t: enum {LOCAL, POOL, SPILL};
  charge_t: enum {TENANT, RESERVED};
  entry_t: enum {LREAD, PREQ, PGRANT, PRSP};

  -- A flit's data is its channel and the number of its channel's flits
  -- that leave before it, which gives every state one canonical form.
  flit_t: record
    ch: ch_t;
    age: age_t;
  end;

  chan_t: record
    mode: mode_t;
    lsegs: lcount_t;
    l_valid: boolean;           -- local part holds a segment
    lh_seg: lseg_t;
    lh_word: wpos_t;
    lt_seg: lseg_t;
    lt_word: wpos_t;
    p_valid: boolean;           -- pool part holds a segment
    ph_hop: boolean;            -- head segment is the unknown one after ph_seg
    ph_seg: pseg_t;
    ph_word: wpos_t;
    pt_seg: pseg_t;
    pt_word: wpos_t;
    readable: count_t;
    spilled: count_t;           -- sent to the spill engine, not yet appended
  end;

  retire_t: record
    ch: ch_t;
    done: boolean;
  end;

  ovf_t: record
    spill: boolean;
    ch: ch_t;
    seg: pseg_t;
    word: word_t;
    first: boolean;             -- opens a spill episode
    tail_valid: boolean;
    tail_word: wpos_t;
    data: flit_t;
  end;

  egress_t: record
    kind: entry_t;
    ch: ch_t;
    hop: boolean;
    seg: pseg_t;                -- segment named by the request
    rseg: pseg_t;               -- segment read
    word: word_t;
    data: flit_t;
  end;

  link_t: record
    valid: boolean;
    seg: pseg_t;
  end;

  ring_t: record
    w: rptr_t;                  -- burst issued
    c: rptr_t;                  -- write response received
    r: rptr_t;                  -- refill burst issued
    d: rptr_t;                  -- refill data returned
    rt_valid: boolean;          -- refill tail
    rt_seg: pseg_t;
    rt_word: wpos_t;
  end;

  write_t: record
    ch: ch_t;
    addr: rslot_t;
    n: beats_t;
    done: boolean;              -- performed by memory, response not yet returned
    data: array [beat_t] of flit_t;
  end;

  refill_t: record
    valid: boolean;
    ch: ch_t;
    addr: rslot_t;
    n: beats_t;
    next: beats_t;
    served: boolean;
    seg: pseg_t;
    word: word_t;
    data: array [beat_t] of flit_t;
  end;

  append_t: record
    ch: ch_t;
    seg: pseg_t;
    word: word_t;
  end;

  release_t: record
    seg: pseg_t;
    wait: 1..EGQ;               -- pool reads issued before the release and not yet returned
  end;

var
  -- PRODUCERS AND SOFTWARE
  stopped: boolean;
  inflight: array [ch_t] of count_t;
  in_valid: boolean;
  in_flit: flit_t;
  lquota: lquota_t;
  tquota: quota_t;
  quota_cleared: boolean;

  -- SLICE
  chan: array [ch_t] of chan_t;
  lheld: array [lseg_t] of boolean;
  lowner: array [lseg_t] of ch_t;
  llink: array [lseg_t] of lseg_t;
  bank: array [lseg_t] of array [word_t] of flit_t;
  retq: array [0..RETQ-1] of retire_t;
  retn: 0..RETQ;
  ovfq: array [0..OVFQ-1] of ovf_t;
  ovfn: 0..OVFQ;
  acks: 0..OVFQ+RETQ;
  egq: array [0..EGQ-1] of egress_t;
  egn: 0..EGQ;
  pa_req: boolean;
  pa_ch: ch_t;
  pa_prev_valid: boolean;
  pa_prev: pseg_t;
  pa_rsp: boolean;
  pa_ok: boolean;
  pa_seg: pseg_t;
  relq: array [0..RELQ-1] of release_t;
  reln: 0..RELQ;
  freeq: array [0..FREEQ-1] of pseg_t;
  freen: 0..FREEQ;
  rflq: array [0..RFLQ-1] of append_t;
  rfln: 0..RFLQ;

  -- POOL AND ALLOCATOR
  pool: array [pseg_t] of array [word_t] of flit_t;
  plink: array [pseg_t] of link_t;
  pheld: array [pseg_t] of boolean;
  powner: array [pseg_t] of ch_t;
  pcharge: array [pseg_t] of charge_t;
  tused: pcount_t;
  rused: 0..RESERVE;

  -- SPILL ENGINE AND MEMORY
  ring: array [ch_t] of ring_t;
  dram: array [ch_t] of array [rslot_t] of flit_t;
  buf_n: beats_t;
  buf_ch: ch_t;
  buf_data: array [beat_t] of flit_t;
  wq: array [0..WQ-1] of write_t;
  wn: 0..WQ;
  refill: refill_t;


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

function ring_fill(c: ch_t): rfill_t;
begin
  return (ring[c].w + 2*RING - ring[c].d) % (2*RING);
end;

function ring_committed(c: ch_t): rfill_t;
begin
  return (ring[c].c + 2*RING - ring[c].r) % (2*RING);
end;

function local_unread(c: ch_t): boolean;
begin
  return chan[c].l_valid
         & (chan[c].lh_seg != chan[c].lt_seg | chan[c].lh_word < chan[c].lt_word);
end;

function pool_reads_out(c: ch_t): boolean;
begin
  return exists i: 0..EGQ-1 do
    i < egn & egq[i].ch = c & (egq[i].kind = PREQ | egq[i].kind = PGRANT)
  end;
end;

function pool_reads_all(): 0..EGQ;
var n: 0..EGQ;
begin
  n := 0;
  for i: 0..EGQ-1 do
    if i < egn then
      if egq[i].kind = PREQ | egq[i].kind = PGRANT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure check_flit(f: flit_t; c: ch_t);
begin
  if isundefined(f.ch) then
    error "stale word read";
  end;
  assert f.ch = c "flit of another channel read";
end;

-- A dequeue makes every copy of the leaving flit stale and moves the
-- others of its channel one place forward.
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
  for k: ch_t do
    for w: rslot_t do
      age_one(dram[k][w], c);
    end;
  end;
  for i: 0..OVFQ-1 do
    if i < ovfn then
      age_one(ovfq[i].data, c);
    end;
  end;
  for i: 0..EGQ-1 do
    if i < egn then
      age_one(egq[i].data, c);
    end;
  end;
  for b: beat_t do
    age_one(buf_data[b], c);
  end;
  for i: 0..WQ-1 do
    if i < wn then
      for b: beat_t do
        age_one(wq[i].data[b], c);
      end;
    end;
  end;
  if refill.valid then
    for b: beat_t do
      age_one(refill.data[b], c);
    end;
  end;
end;

-- Writes retire in order as soon as the oldest is complete.
procedure retire();
var
  c: ch_t;
begin
  while retn > 0 & retq[0].done do
    c := retq[0].ch;
    chan[c].readable := chan[c].readable + 1;
    for i: 0..RETQ-1 do
      if i + 1 < retn then
        retq[i] := retq[i+1];
      end;
    end;
    retn := retn - 1;
    undefine retq[retn];
  end;
end;

procedure retire_push(c: ch_t; done: boolean);
begin
  retq[retn].ch := c;
  retq[retn].done := done;
  retn := retn + 1;
  retire();
end;

procedure ovf_push(spill: boolean; c: ch_t);
begin
  ovfq[ovfn].spill := spill;
  ovfq[ovfn].ch := c;
  ovfq[ovfn].data := in_flit;
  ovfn := ovfn + 1;
  in_valid := false;
  undefine in_flit;
end;

procedure ovf_pop();
begin
  for i: 0..OVFQ-1 do
    if i + 1 < ovfn then
      ovfq[i] := ovfq[i+1];
    end;
  end;
  ovfn := ovfn - 1;
  undefine ovfq[ovfn];
end;

procedure send_release(s: pseg_t);
begin
  assert freen < FREEQ "release queue overflow";
  freeq[freen] := s;
  freen := freen + 1;
end;

-- A released pool segment goes to the allocator only after every pool
-- read issued before the release has returned.
procedure release_pool(s: pseg_t; c: ch_t);
var
  n: 0..EGQ;
begin
  assert pheld[s] & powner[s] = c "release of a pool segment that the channel does not hold";
  n := pool_reads_all();
  if n = 0 then
    send_release(s);
  else
    assert reln < RELQ "release list overflow";
    relq[reln].seg := s;
    relq[reln].wait := n;
    reln := reln + 1;
  end;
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

function pool_tail_read(c: ch_t): boolean;
begin
  return chan[c].p_valid & !chan[c].ph_hop
         & chan[c].ph_seg = chan[c].pt_seg & chan[c].ph_word = chan[c].pt_word;
end;

procedure release_pool_tail(c: ch_t);
begin
  alias ch: chan[c] do
  release_pool(ch.pt_seg, c);
  ch.p_valid := false;
  undefine ch.ph_hop;
  undefine ch.ph_seg;
  undefine ch.ph_word;
  undefine ch.pt_seg;
  undefine ch.pt_word;
  if ch.mode = POOL | ch.spilled = 0 then
    ch.mode := LOCAL;
  end;
  end;
end;

-- The pool tail has been read to its end: release it and empty the
-- part. A partly filled tail is released here only in SPILL mode with
-- nothing spilled in flight, because the next flit then opens a new
-- episode, and in POOL mode by "egress releases tail for held flit". An
-- allocation that names the tail as predecessor keeps it.
procedure check_tail_read(c: ch_t);
begin
  alias ch: chan[c] do
  if pool_tail_read(c) then
    if (ch.pt_word = WORDS | (ch.mode = SPILL & ch.spilled = 0))
       & !(pa_req & pa_ch = c & pa_prev_valid & pa_prev = ch.pt_seg) then
      release_pool_tail(c);
    end;
  end;
  end;
end;

-- The pool tail moves to a new segment. A head that waits at the end of
-- the old tail continues in the new one, so the old tail is released.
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

-- A refill predecessor may have been released since the refill took
-- it, so the link is written only while the channel still holds it.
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
  return !in_valid & retn = 0 & ovfn = 0 & acks = 0 & egn = 0 & !pa_req & !pa_rsp
         & reln = 0 & freen = 0 & rfln = 0 & buf_n = 0 & wn = 0 & !refill.valid
         & forall c: ch_t do inflight[c] = 0 end;
end;


-- RESET

ruleset lq: lquota_t; tq: quota_t do
startstate "reset"
begin
  stopped := false;
  in_valid := false;
  undefine in_flit;
  lquota := lq;
  tquota := tq;
  quota_cleared := false;
  for c: ch_t do
    inflight[c] := 0;
    undefine chan[c];
    chan[c].mode := LOCAL;
    chan[c].lsegs := 0;
    chan[c].l_valid := false;
    chan[c].p_valid := false;
    chan[c].readable := 0;
    chan[c].spilled := 0;
    undefine ring[c];
    ring[c].w := 0;
    ring[c].c := 0;
    ring[c].r := 0;
    ring[c].d := 0;
    ring[c].rt_valid := false;
  end;
  for s: lseg_t do
    lheld[s] := false;
  end;
  undefine lowner;
  undefine llink;
  undefine bank;
  undefine retq;
  retn := 0;
  undefine ovfq;
  ovfn := 0;
  acks := 0;
  undefine egq;
  egn := 0;
  pa_req := false;
  undefine pa_ch;
  undefine pa_prev_valid;
  undefine pa_prev;
  pa_rsp := false;
  undefine pa_ok;
  undefine pa_seg;
  undefine relq;
  reln := 0;
  undefine freeq;
  freen := 0;
  undefine rflq;
  rfln := 0;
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
  undefine dram;
  buf_n := 0;
  undefine buf_ch;
  undefine buf_data;
  undefine wq;
  wn := 0;
  undefine refill;
  refill.valid := false;
end;
end;


-- PRODUCERS AND SOFTWARE

ruleset c: ch_t do
rule "flit arrives"
  !stopped & !in_valid & inflight[c] < MAXQ & total_inflight() < TOTALQ
==>
begin
  in_valid := true;
  in_flit.ch := c;
  in_flit.age := inflight[c];
  inflight[c] := inflight[c] + 1;
end;
end;

rule "tenant quota cleared"
  !stopped & !quota_cleared & tquota > 0
==>
begin
  tquota := 0;
  quota_cleared := true;
end;

rule "producers stop"
  !stopped
==>
begin
  stopped := true;
end;


-- INGRESS

rule "ingress writes local tail"
  in_valid & !pa_req & retn < RETQ
  & chan[in_flit.ch].mode = LOCAL & chan[in_flit.ch].l_valid & chan[in_flit.ch].lt_word < WORDS
==>
var
  c: ch_t;
begin
  c := in_flit.ch;
  alias ch: chan[c] do
  bank[ch.lt_seg][ch.lt_word] := in_flit;
  ch.lt_word := ch.lt_word + 1;
  end;
  in_valid := false;
  undefine in_flit;
  retire_push(c, true);
end;

ruleset n: lseg_t do
rule "ingress opens local segment"
  in_valid & !pa_req & retn < RETQ & !lheld[n]
  & chan[in_flit.ch].mode = LOCAL & chan[in_flit.ch].lsegs < lquota
  & (!chan[in_flit.ch].l_valid | chan[in_flit.ch].lt_word = WORDS)
==>
var
  c: ch_t;
begin
  c := in_flit.ch;
  alias ch: chan[c] do
  lheld[n] := true;
  lowner[n] := c;
  ch.lsegs := ch.lsegs + 1;
  if ch.l_valid then
    llink[ch.lt_seg] := n;
  else
    ch.l_valid := true;
    ch.lh_seg := n;
    ch.lh_word := 0;
  end;
  ch.lt_seg := n;
  bank[n][0] := in_flit;
  ch.lt_word := 1;
  end;
  in_valid := false;
  undefine in_flit;
  retire_push(c, true);
end;
end;

rule "ingress requests pool segment"
  in_valid & !pa_req
  & ((chan[in_flit.ch].mode = LOCAL
      & (!chan[in_flit.ch].l_valid | chan[in_flit.ch].lt_word = WORDS)
      & (chan[in_flit.ch].lsegs >= lquota | forall s: lseg_t do lheld[s] end))
     | (chan[in_flit.ch].mode = POOL & chan[in_flit.ch].pt_word = WORDS))
==>
begin
  alias ch: chan[in_flit.ch] do
  pa_req := true;
  pa_ch := in_flit.ch;
  pa_prev_valid := ch.p_valid;
  if ch.p_valid then
    pa_prev := ch.pt_seg;
  end;
  end;
end;

rule "ingress writes pool tail"
  in_valid & !pa_req & retn < RETQ & ovfn < OVFQ
  & chan[in_flit.ch].mode = POOL & chan[in_flit.ch].pt_word < WORDS
==>
var
  c: ch_t;
begin
  c := in_flit.ch;
  alias ch: chan[c] do
  assert ch.p_valid "pool mode without a pool part";
  ovfq[ovfn].seg := ch.pt_seg;
  ovfq[ovfn].word := ch.pt_word;
  ch.pt_word := ch.pt_word + 1;
  end;
  ovf_push(false, c);
  retire_push(c, false);
end;

-- A flit spills only while its channel's count is below the ring size. The
-- flit of a refused allocation spills at once.
procedure ingress_spill(c: ch_t);
begin
  alias ch: chan[c] do
  ovfq[ovfn].first := ch.spilled = 0;
  if ch.spilled = 0 then
    ovfq[ovfn].tail_valid := ch.p_valid;
    if ch.p_valid then
      ovfq[ovfn].seg := ch.pt_seg;
      ovfq[ovfn].tail_word := ch.pt_word;
    end;
  end;
  ch.spilled := ch.spilled + 1;
  end;
  ovf_push(true, c);
end;

rule "ingress spills"
  in_valid & !pa_req & ovfn < OVFQ & chan[in_flit.ch].mode = SPILL
  & chan[in_flit.ch].spilled < RING
==>
begin
  ingress_spill(in_flit.ch);
end;

rule "palloc response taken"
  pa_rsp & (pa_ok | ovfn < OVFQ)
==>
var
  c: ch_t;
begin
  c := pa_ch;
  alias ch: chan[c] do
  assert ch.mode != SPILL "pool allocation answered in spill mode";
  if pa_ok then
    if ch.p_valid then
      pool_tail_moves(c, pa_seg);
    else
      ch.p_valid := true;
      ch.ph_hop := false;
      ch.ph_seg := pa_seg;
      ch.ph_word := 0;
      ch.pt_seg := pa_seg;
      ch.pt_word := 0;
    end;
    ch.mode := POOL;
  else
    ch.mode := SPILL;
  end;
  end;
  pa_req := false;
  pa_rsp := false;
  undefine pa_ch;
  undefine pa_prev_valid;
  undefine pa_prev;
  undefine pa_seg;

  -- a full tail that egress kept for the refused allocation
  if !pa_ok then
    assert in_valid & in_flit.ch = c "refused allocation without its flit";
    ingress_spill(c);
    check_tail_read(c);
  end;
  undefine pa_ok;
end;

rule "pool write acknowledged"
  acks > 0
==>
var
  found: boolean;
begin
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
  acks := acks - 1;
  retire();
end;

rule "refill append taken"
  rfln > 0
==>
var
  a: append_t;
begin
  a := rflq[0];
  for i: 0..RFLQ-1 do
    if i + 1 < rfln then
      rflq[i] := rflq[i+1];
    end;
  end;
  rfln := rfln - 1;
  undefine rflq[rfln];

  alias ch: chan[a.ch] do
  assert ch.mode = SPILL & ch.spilled > 0 "refill append outside spill mode";
  ch.spilled := ch.spilled - 1;
  ch.readable := ch.readable + 1;
  if !ch.p_valid then
    assert a.word = 0 "refill starts a chain inside a segment";
    ch.p_valid := true;
    ch.ph_hop := false;
    ch.ph_seg := a.seg;
    ch.ph_word := 0;
    ch.pt_seg := a.seg;
    ch.pt_word := 1;
  elsif a.seg = ch.pt_seg then
    assert a.word = ch.pt_word "refill append out of place";
    ch.pt_word := ch.pt_word + 1;
  else
    assert a.word = 0 & ch.pt_word = WORDS "refill leaves a hole in the pool tail";
    pool_tail_moves(a.ch, a.seg);
    ch.pt_word := 1;
  end;
  if ch.spilled = 0 then
    if ch.pt_word = WORDS & ch.lsegs >= lquota then
      ch.mode := POOL;
    end;
    -- Nothing of the episode is left in the engine, so its idle state goes.
    assert ring_fill(a.ch) = 0 & !(refill.valid & refill.ch = a.ch)
      & !(buf_n > 0 & buf_ch = a.ch) "spill mode left with flits in the engine";
    ring[a.ch].w := ring[a.ch].w % RING;
    ring[a.ch].c := ring[a.ch].w;
    ring[a.ch].r := ring[a.ch].w;
    ring[a.ch].d := ring[a.ch].w;
    ring[a.ch].rt_valid := false;
    undefine ring[a.ch].rt_seg;
    undefine ring[a.ch].rt_word;
  end;
  end;
end;


-- EGRESS

-- With local room and a free local segment, a channel in POOL or SPILL mode
-- holds its next flit at the input while the output is ready. The model has
-- no output, so the flit may instead go on to the pool or the ring by the
-- ingress rules above, as with a stalled output. While it is held, egress
-- releases a partly filled pool tail that has been read.
function held_for_bank(c: ch_t): boolean;
begin
  return in_valid & in_flit.ch = c & !pa_req & chan[c].mode != LOCAL
         & chan[c].lsegs < lquota & exists s: lseg_t do !lheld[s] end;
end;

rule "egress releases tail for held flit"
  in_valid & held_for_bank(in_flit.ch) & chan[in_flit.ch].mode = POOL
  & pool_tail_read(in_flit.ch) & chan[in_flit.ch].pt_word < WORDS
==>
begin
  release_pool_tail(in_flit.ch);
end;

ruleset c: ch_t do
rule "egress reads local"
  chan[c].readable > 0 & egn < EGQ & local_unread(c) & !pool_reads_out(c)
==>
var
  old: lseg_t;
begin
  alias ch: chan[c] do
  assert lheld[ch.lh_seg] & lowner[ch.lh_seg] = c "local read of a segment that the channel does not hold";
  check_flit(bank[ch.lh_seg][ch.lh_word], c);
  undefine egq[egn];
  egq[egn].kind := LREAD;
  egq[egn].ch := c;
  egq[egn].data := bank[ch.lh_seg][ch.lh_word];
  egn := egn + 1;
  ch.readable := ch.readable - 1;
  ch.lh_word := ch.lh_word + 1;
  if ch.lh_word = WORDS then
    old := ch.lh_seg;
    if old != ch.lt_seg then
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
end;

rule "egress reads pool"
  chan[c].readable > 0 & egn < EGQ & !local_unread(c)
  & !(chan[c].p_valid & chan[c].ph_hop & chan[c].ph_word = WORDS)
==>
begin
  alias ch: chan[c] do
  assert ch.p_valid "readable flit in neither part";
  if ch.ph_word = WORDS then
    ch.ph_hop := true;
    ch.ph_word := 0;
  end;
  undefine egq[egn];
  egq[egn].kind := PREQ;
  egq[egn].ch := c;
  egq[egn].hop := ch.ph_hop;
  egq[egn].seg := ch.ph_seg;
  egq[egn].word := ch.ph_word;
  egn := egn + 1;
  ch.readable := ch.readable - 1;
  ch.ph_word := ch.ph_word + 1;
  check_tail_read(c);
  end;
end;
end;

rule "pool serves read"
  exists i: 0..EGQ-1 do i < egn & egq[i].kind = PREQ end
==>
var
  i: 0..EGQ-1;
  found: boolean;
  s: pseg_t;
begin
  found := false;
  for k: 0..EGQ-1 do
    if !found & k < egn then
      if egq[k].kind = PREQ then
        i := k;
        found := true;
      end;
    end;
  end;
  alias e: egq[i] do
  if e.hop then
    assert pheld[e.seg] & powner[e.seg] = e.ch "hop through a segment that the channel does not hold";
    assert plink[e.seg].valid "hop through an empty link";
    s := plink[e.seg].seg;
  else
    s := e.seg;
  end;
  assert pheld[s] & powner[s] = e.ch "pool read of a segment that the channel does not hold";
  check_flit(pool[s][e.word], e.ch);
  e.rseg := s;
  e.data := pool[s][e.word];
  e.kind := PGRANT;
  end;
end;

rule "pool read returns"
  exists i: 0..EGQ-1 do
    i < egn & egq[i].kind = PGRANT
    & forall k: 0..EGQ-1 do k >= i | egq[k].kind != PGRANT end
  end
==>
var
  i: 0..EGQ-1;
  found: boolean;
  k: 0..RELQ;
begin
  found := false;
  for j: 0..EGQ-1 do
    if !found & j < egn then
      if egq[j].kind = PGRANT then
        i := j;
        found := true;
      end;
    end;
  end;

  -- releases waiting for this read
  k := 0;
  while k < reln do
    if relq[k].wait = 1 then
      send_release(relq[k].seg);
      for j: 0..RELQ-1 do
        if j >= k & j + 1 < reln then
          relq[j] := relq[j+1];
        end;
      end;
      reln := reln - 1;
      undefine relq[reln];
    else
      relq[k].wait := relq[k].wait - 1;
      k := k + 1;
    end;
  end;

  alias e: egq[i] do
  alias ch: chan[e.ch] do
  e.kind := PRSP;
  if e.hop & ch.p_valid then
    if ch.ph_hop & ch.ph_seg = e.seg then
      release_pool(e.seg, e.ch);
      ch.ph_hop := false;
      ch.ph_seg := e.rseg;
      check_tail_read(e.ch);
    end;
  end;
  end;
  end;
end;

rule "flit leaves"
  egn > 0 & (egq[0].kind = LREAD | egq[0].kind = PRSP)
==>
var
  c: ch_t;
begin
  c := egq[0].ch;
  check_flit(egq[0].data, c);
  assert egq[0].data.age = 0 "flit leaves out of order";
  for i: 0..EGQ-1 do
    if i + 1 < egn then
      egq[i] := egq[i+1];
    end;
  end;
  egn := egn - 1;
  undefine egq[egn];
  inflight[c] := inflight[c] - 1;
  age_all(c);
end;


-- POOL

rule "pool takes write"
  ovfn > 0 & !ovfq[0].spill
==>
begin
  alias e: ovfq[0] do
  assert pheld[e.seg] & powner[e.seg] = e.ch "pool write into a segment that the channel does not hold";
  pool[e.seg][e.word] := e.data;
  end;
  acks := acks + 1;
  ovf_pop();
end;


-- POOL ALLOCATOR

ruleset n: pseg_t do
rule "palloc granted"
  pa_req & !pa_rsp & !pheld[n] & tenant_room()
==>
begin
  link_new(pa_prev_valid, pa_prev, n, pa_ch, false);
  pcharge[n] := TENANT;
  tused := tused + 1;
  pa_rsp := true;
  pa_ok := true;
  pa_seg := n;
end;
end;

rule "palloc refused"
  pa_req & !pa_rsp & !tenant_room()
==>
begin
  pa_rsp := true;
  pa_ok := false;
end;

rule "pool segment freed"
  freen > 0
==>
var
  s: pseg_t;
begin
  s := freeq[0];
  for i: 0..FREEQ-1 do
    if i + 1 < freen then
      freeq[i] := freeq[i+1];
    end;
  end;
  freen := freen - 1;
  undefine freeq[freen];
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
end;


-- SPILL ENGINE

rule "spill engine takes flit"
  ovfn > 0 & ovfq[0].spill
  & (buf_n = 0
     | (buf_ch = ovfq[0].ch & buf_n < BURST & (ring[buf_ch].w + buf_n) % BURST != 0))
==>
var
  c: ch_t;
begin
  c := ovfq[0].ch;
  assert ring_fill(c) + (buf_n = 0 | buf_ch != c ? 0 : buf_n) < RING
    "spilled flit finds its ring full";
  if ovfq[0].first then
    assert ring_fill(c) = 0 & buf_n = 0 & !(refill.valid & refill.ch = c)
      "spill episode opens before the last one is refilled";
    ring[c].rt_valid := ovfq[0].tail_valid;
    if ovfq[0].tail_valid then
      ring[c].rt_seg := ovfq[0].seg;
      ring[c].rt_word := ovfq[0].tail_word;
    end;
  end;
  buf_ch := c;
  buf_data[buf_n] := ovfq[0].data;
  buf_n := buf_n + 1;
  ovf_pop();
end;

rule "write burst issued"
  buf_n > 0 & wn < WQ
==>
begin
  undefine wq[wn];
  wq[wn].ch := buf_ch;
  wq[wn].addr := ring[buf_ch].w % RING;
  wq[wn].n := buf_n;
  wq[wn].done := false;
  wq[wn].data := buf_data;
  wn := wn + 1;
  ring[buf_ch].w := (ring[buf_ch].w + buf_n) % (2*RING);
  buf_n := 0;
  undefine buf_ch;
  undefine buf_data;
end;

ruleset c: ch_t; n: pseg_t do
rule "refill allocates"
  !refill.valid & ring_committed(c) > 0
  & (!ring[c].rt_valid | ring[c].rt_word = WORDS)
  & !pheld[n] & (tenant_room() | rused < RESERVE)
==>
var
  charged: boolean;
begin
  charged := tenant_room();
  link_new(ring[c].rt_valid, ring[c].rt_seg, n, c, true);
  if charged then
    pcharge[n] := TENANT;
    tused := tused + 1;
  else
    pcharge[n] := RESERVED;
    rused := rused + 1;
  end;
  ring[c].rt_valid := true;
  ring[c].rt_seg := n;
  ring[c].rt_word := 0;
end;
end;

ruleset c: ch_t do
rule "refill reads"
  !refill.valid & ring_committed(c) > 0
  & ring[c].rt_valid & ring[c].rt_word < WORDS
==>
var
  n: beats_t;
begin
  n := ring_committed(c);
  if n > WORDS - ring[c].rt_word then
    n := WORDS - ring[c].rt_word;
  end;
  if n > BURST - ring[c].r % BURST then
    n := BURST - ring[c].r % BURST;
  end;
  undefine refill;
  refill.valid := true;
  refill.ch := c;
  refill.addr := ring[c].r % RING;
  refill.n := n;
  refill.next := 0;
  refill.served := false;
  refill.seg := ring[c].rt_seg;
  refill.word := ring[c].rt_word;
  ring[c].r := (ring[c].r + n) % (2*RING);
  ring[c].rt_word := ring[c].rt_word + n;
end;
end;

rule "refill writes pool"
  refill.valid & refill.served & rfln < RFLQ
==>
var
  b: beat_t;
begin
  b := refill.next;
  check_flit(refill.data[b], refill.ch);
  assert pheld[refill.seg] & powner[refill.seg] = refill.ch "refill writes a segment that the channel does not hold";
  pool[refill.seg][refill.word + b] := refill.data[b];
  rflq[rfln].ch := refill.ch;
  rflq[rfln].seg := refill.seg;
  rflq[rfln].word := refill.word + b;
  rfln := rfln + 1;
  if b + 1 = refill.n then
    undefine refill;
    refill.valid := false;
  else
    refill.next := b + 1;
    undefine refill.data[b];
  end;
end;


-- MEMORY

rule "memory performs write"
  exists i: 0..WQ-1 do i < wn & !wq[i].done end
==>
var
  i: 0..WQ-1;
  found: boolean;
begin
  found := false;
  for k: 0..WQ-1 do
    if !found & k < wn then
      if !wq[k].done then
        i := k;
        found := true;
      end;
    end;
  end;
  for b: beat_t do
    if b < wq[i].n then
      dram[wq[i].ch][(wq[i].addr + b) % RING] := wq[i].data[b];
    end;
  end;
  wq[i].done := true;
  undefine wq[i].data;
end;

rule "write response"
  wn > 0 & wq[0].done
==>
begin
  ring[wq[0].ch].c := (ring[wq[0].ch].c + wq[0].n) % (2*RING);
  for i: 0..WQ-1 do
    if i + 1 < wn then
      wq[i] := wq[i+1];
    end;
  end;
  wn := wn - 1;
  undefine wq[wn];
end;

rule "memory serves read"
  refill.valid & !refill.served
==>
begin
  for b: beat_t do
    if b < refill.n then
      refill.data[b] := dram[refill.ch][(refill.addr + b) % RING];
    end;
  end;
  refill.served := true;
  ring[refill.ch].d := (ring[refill.ch].d + refill.n) % (2*RING);
end;


-- PROPERTIES

function tenant_charged(): pcount_t;
var n: pcount_t;
begin
  n := 0;
  for s: pseg_t do
    if pheld[s] then
      if pcharge[s] = TENANT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function reserve_charged(): pcount_t;
var n: pcount_t;
begin
  n := 0;
  for s: pseg_t do
    if pheld[s] then
      if pcharge[s] = RESERVED then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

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

invariant "charges match the segments held"
  tused = tenant_charged() & rused = reserve_charged();

liveness "queued flits drain once producers stop"
  stopped & quiescent();
