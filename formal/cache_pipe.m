-- ----------------------------------------------------------------------------
-- cache_pipe.m -- prediction-state cache pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS   : 2;                 -- two slots
  TAGS    : 2;                 -- two tags share each slot
  HASHES  : SLOTS * TAGS;
  BEATS   : 4;                 -- beats in a state, credits of the link
  RESETS  : 2;                 -- rst assertions on one path
  HELD    : 1;                 -- whole states the joint engine holds
  NONE    : HASHES;            -- no lookup offered

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Slot       : 0..SLOTS-1;
  Tag        : 0..TAGS-1;
  Hash       : 0..HASHES-1;
  Offer      : 0..HASHES;
  BeatNumber : 0..BEATS-1;
  BeatCount  : 0..BEATS;
  ResetCount : 0..RESETS;
  HeldCount  : 0..HELD;

  -- 0 is anything a fill did not write, else 1 + hash * BEATS + beat
  Word : 0..HASHES * BEATS;

  TagWord : record
    valid : boolean;
    tag   : Tag;
  end;

  Phase : enum { IDLE, COMPARE, REQUEST, FILL, TAG_WRITE, READ };

  Stage : record
    valid : boolean;
    word  : Word;
    beat  : BeatNumber;
  end;

  PipeCount  : 0..4;

  Cache : record
    -- macros, outputs defined only in the cycle after a read
    tags           : array [Slot] of TagWord;
    data           : array [Slot] of array [BeatNumber] of Word;
    tag_out        : TagWord;
    data_out       : Word;

    -- control
    sweeping       : boolean;
    sweep_index    : Slot;
    quiesced       : boolean;
    phase          : Phase;
    hash           : Hash;
    req_valid      : boolean;
    lookup_done    : boolean;

    -- fill buffer of one beat, and credits
    buffer         : Word;
    occupancy      : BeatCount;     -- beats taken and not yet drained
    received       : BeatCount;
    written        : BeatCount;
    credit_pending : BeatCount;
    credit_out     : BeatCount;
    credit_pulse   : boolean;

    -- read pipe: read in flight, beside the macros, skid, west edge
    issued         : BeatCount;
    accepted       : BeatCount;
    m_valid        : boolean;
    m_beat         : BeatNumber;
    s              : Stage;
    k              : Stage;
    o              : Stage;
    open           : boolean;       -- first beat offered, fourth not accepted

    -- joint engine: whole states whose log-probabilities it still owes
    j_held         : HeldCount;

    -- prediction engine
    e_credits      : BeatCount;
    e_busy         : boolean;
    e_hash         : Hash;
    e_next         : BeatCount;
    fill_valid     : boolean;
    fill_word      : Word;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  r           : Cache;
  scrambled   : boolean;       -- MBIST has run since the last reset
  resets_left : ResetCount;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function SlotOf(h : Hash) : Slot;
begin
  return h % SLOTS;
end;

function TagOf(h : Hash) : Tag;
begin
  return h / SLOTS;
end;

function WordOf(h : Hash; b : BeatNumber) : Word;
begin
  return 1 + h * BEATS + b;
end;

function SlotHolds(s : Slot; h : Hash) : boolean;
begin
  for b : BeatNumber do
    if r.data[s][b] != WordOf(h, b) then
      return false;
    end;
  end;
  return true;
end;

-- The ingress hold of the slice: the halt, lifted while a state is owed
function Hold(quiesce : boolean) : boolean;
begin
  return (r.quiesced | quiesce) & !r.open;
end;

function QuiesceIdle() : boolean;
begin
  return r.quiesced & r.phase = IDLE & !r.sweeping
       & r.occupancy = 0 & r.credit_pending = 0;
end;

procedure ClearStage(var x : Stage);
begin
  x.valid := false;
  undefine x.word;
  undefine x.beat;
end;

-- Control registers and the engine's link end take rst. The macros keep
-- their contents.
procedure ResetControl();
begin
  r.sweeping       := true;
  r.sweep_index    := 0;
  r.quiesced       := false;
  r.phase          := IDLE;
  undefine r.hash;
  r.req_valid      := false;
  r.lookup_done    := false;
  undefine r.buffer;
  r.occupancy      := 0;
  r.received       := 0;
  r.written        := 0;
  r.credit_pending := BEATS;
  r.credit_out     := 0;
  r.credit_pulse   := false;
  r.issued         := 0;
  r.accepted       := 0;
  r.m_valid        := false;
  undefine r.m_beat;
  ClearStage(r.s);
  ClearStage(r.k);
  ClearStage(r.o);
  r.open           := false;
  r.j_held         := 0;
  r.e_credits      := 0;
  r.e_busy         := false;
  undefine r.e_hash;
  r.e_next         := 0;
  r.fill_valid     := false;
  undefine r.fill_word;
end;

-- ----------------------------------------------------------------------------
-- One clk cycle
-- ----------------------------------------------------------------------------

procedure Cycle(rst : boolean; offer : Offer; st_ready : boolean;
                req_ready : boolean; send : boolean; quiesce : boolean;
                stream : boolean);
var
  c            : Cache;
  lookup_ready : boolean;
  handshake    : boolean;
  hit          : boolean;
  accept       : boolean;
  o_free       : boolean;
  s_send       : boolean;
  s_take       : boolean;
  pipe_beats   : PipeCount;
  issue        : boolean;
  has_credit   : boolean;
  take_beat    : boolean;
  drop_credit  : boolean;
  drain        : boolean;
  pulse        : boolean;
  send_beat    : boolean;
  stopping     : boolean;
  last         : boolean;
  abandon      : boolean;
  slot         : Slot;
begin
  c := r;

  -- combinational terms of this cycle
  lookup_ready := c.phase = IDLE & !c.sweeping & !c.quiesced;
  handshake    := offer != NONE & lookup_ready;
  accept       := c.o.valid & st_ready;
  o_free       := !c.o.valid | st_ready;
  s_send       := c.s.valid & !c.k.valid;
  s_take       := c.m_valid;
  pipe_beats   := (c.m_valid ? 1 : 0) + (c.s.valid ? 1 : 0)
                + (c.k.valid ? 1 : 0) + (c.o.valid ? 1 : 0);
  issue        := c.phase = READ & c.issued < BEATS & pipe_beats < 3;
  has_credit   := c.credit_out > 0;
  take_beat    := c.fill_valid & has_credit & c.phase = FILL & c.received < BEATS;
  drop_credit  := c.fill_valid & has_credit & !take_beat;
  drain        := c.occupancy > 0;
  pulse        := c.credit_pending > 0 & !c.sweeping;
  send_beat    := send & c.e_busy & c.e_credits > 0;
  stopping     := c.quiesced | quiesce;
  last         := accept & c.o.beat = BEATS-1;
  abandon      := stopping & c.phase = READ & !c.open;
  if !isundefined(c.hash) then
    slot := SlotOf(c.hash);
  end;

  -- checks on what leaves at the west edge
  if accept then
    assert c.o.beat = c.accepted "beats leave out of order";
    assert c.o.word = WordOf(c.hash, c.o.beat) "beat is not the state of the lookup hash";
  end;

  -- tag macro
  undefine r.tag_out;
  if c.sweeping then
    r.tags[c.sweep_index].valid := false;
    r.tags[c.sweep_index].tag   := 0;
  elsif handshake then
    r.tag_out := c.tags[SlotOf(offer)];
  elsif c.phase = TAG_WRITE then
    assert SlotHolds(slot, c.hash) "tag marked valid over a partial fill";
    r.tags[slot].valid := true;
    r.tags[slot].tag   := TagOf(c.hash);
  end;

  -- data macros
  assert !(drain & issue) "fill write and state read in one cycle";
  undefine r.data_out;
  if drain then
    assert c.phase = FILL "fill write with no miss outstanding";
    assert c.buffer = WordOf(c.hash, c.written) "fill write of a beat that the miss does not own";
    r.data[slot][c.written] := c.buffer;
  elsif issue then
    r.data_out := c.data[slot][c.issued];
  end;

  if rst then
    ResetControl();
    return;
  end;

  -- sweep and quiesce
  if c.sweeping then
    if c.sweep_index = SLOTS-1 then
      r.sweeping := false;
      undefine r.sweep_index;
    else
      r.sweep_index := c.sweep_index + 1;
    end;
  end;
  r.quiesced := c.quiesced | quiesce;

  -- lookup control
  r.lookup_done := last;
  switch c.phase
  case IDLE:
    if handshake then
      r.phase := COMPARE;
      r.hash  := offer;
    end;
  case COMPARE:
    hit := c.tag_out.valid & c.tag_out.tag = TagOf(c.hash);
    if stopping then
      r.phase := IDLE;
      undefine r.hash;
    elsif hit then
      r.phase := READ;
    else
      r.phase     := REQUEST;
      r.req_valid := true;
    end;
  case REQUEST:
    if req_ready then
      r.phase     := FILL;
      r.req_valid := false;
    end;
  case FILL:
    if drain & c.written = BEATS-1 then
      r.phase := TAG_WRITE;
    end;
  case TAG_WRITE:
    if stopping then
      r.phase := IDLE;
      undefine r.hash;
    else
      r.phase := READ;
    end;
  case READ:
    if last | abandon then
      assert last | (c.accepted = 0 & !c.o.valid) "state cut short";
      r.phase := IDLE;
      undefine r.hash;
    end;
  end;

  -- fill buffer
  -- The RTL keeps one bit of the occupancy. The model counts beats, so that a
  -- beat taken over a held one is an overflow and not a silent overwrite.
  if take_beat then
    r.buffer := c.fill_word;
  elsif drain then
    undefine r.buffer;
  end;
  r.occupancy := c.occupancy + (take_beat ? 1 : 0) - (drain ? 1 : 0);
  if c.phase != FILL | (drain & c.written = BEATS-1) then
    r.received := 0;
    r.written  := 0;
  else
    r.received := c.received + (take_beat ? 1 : 0);
    r.written  := c.written + (drain ? 1 : 0);
  end;

  -- credits
  r.credit_pulse   := pulse;
  r.credit_pending := c.credit_pending + (drain ? 1 : 0) + (drop_credit ? 1 : 0) - (pulse ? 1 : 0);
  r.credit_out     := c.credit_out + (pulse ? 1 : 0) - ((c.fill_valid & has_credit) ? 1 : 0);

  -- read pipe
  if c.phase = READ then
    r.issued   := c.issued + (issue ? 1 : 0);
    r.accepted := c.accepted + (accept ? 1 : 0);
  end;
  if r.phase != READ then
    r.issued   := 0;
    r.accepted := 0;
  end;

  if c.phase != READ | last | abandon then
    r.open := false;
  elsif s_send then
    r.open := true;
  end;

  r.m_valid := issue;
  if issue then
    r.m_beat := c.issued;
  else
    undefine r.m_beat;
  end;

  if s_take then
    assert !isundefined(c.data_out) "beat taken from the macro output after its read cycle";
    assert !c.s.valid | s_send "side register overwritten";
    r.s.valid := true;
    r.s.word  := c.data_out;
    r.s.beat  := c.m_beat;
  elsif s_send then
    ClearStage(r.s);
  end;

  if o_free then
    if c.k.valid then
      r.o := c.k;
      ClearStage(r.k);
    elsif s_send then
      r.o := c.s;
    else
      ClearStage(r.o);
    end;
  elsif s_send then
    assert !c.k.valid "skid register overwritten";
    r.k := c.s;
  end;

  -- a lookup dropped under quiesce empties the pipe
  if abandon then
    r.m_valid := false;
    undefine r.m_beat;
    ClearStage(r.s);
    ClearStage(r.k);
    ClearStage(r.o);
  end;

  -- a beat offered stays until it is taken
  if c.o.valid & !accept then
    assert r.o.valid & r.o.word = c.o.word & r.o.beat = c.o.beat "state beat withdrawn before its handshake";
  end;

  -- joint engine
  r.j_held := c.j_held + (last ? 1 : 0) - (stream ? 1 : 0);

  -- prediction engine
  assert c.e_credits + (c.credit_pulse ? 1 : 0) <= BEATS "engine credit counter overflow";
  r.e_credits := c.e_credits + (c.credit_pulse ? 1 : 0) - (send_beat ? 1 : 0);
  if c.req_valid & req_ready then
    r.e_busy := true;
    r.e_hash := c.hash;
    r.e_next := 0;
  end;
  r.fill_valid := send_beat;
  if send_beat then
    r.fill_word := WordOf(c.e_hash, c.e_next);
    if c.e_next = BEATS-1 then
      r.e_busy := false;
      undefine r.e_hash;
      r.e_next := 0;
    else
      r.e_next := c.e_next + 1;
    end;
  else
    undefine r.fill_word;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- The tag macro powers up with any contents and the data macros with words
-- that no fill wrote.
ruleset tag0 : Tag; tag1 : Tag; valid0 : boolean; valid1 : boolean do
  startstate "power up in reset"
  begin
    r.tags[0].valid := valid0;
    r.tags[0].tag   := tag0;
    r.tags[1].valid := valid1;
    r.tags[1].tag   := tag1;
    for s : Slot do
      for b : BeatNumber do
        r.data[s][b] := 0;
      end;
    end;
    undefine r.tag_out;
    undefine r.data_out;
    ResetControl();
    scrambled   := false;
    resets_left := RESETS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cycles
-- ----------------------------------------------------------------------------

-- Inputs that cannot change the next state are held at one value to keep
-- the rule count down.
-- The joint engine takes a state only while it holds fewer than HELD whole
-- ones, and it streams one only while the ingress is not held.
ruleset rst : boolean; offer : Offer; st_ready : boolean; req_ready : boolean;
        send : boolean; quiesce : boolean; stream : boolean do
  rule "clk"
    (rst -> (resets_left > 0 & offer = NONE & !st_ready & !req_ready & !send & !quiesce & !stream)) &
    (offer != NONE -> (r.phase = IDLE & !r.sweeping & !r.quiesced)) &
    (st_ready -> (r.o.valid & r.j_held < HELD)) &
    (stream -> (r.j_held > 0 & !Hold(quiesce))) &
    (req_ready -> (r.req_valid & !r.e_busy)) &
    (send -> (r.e_busy & r.e_credits > 0)) &
    (quiesce -> !r.quiesced)
  ==>
  begin
    if rst then
      resets_left := resets_left - 1;
      scrambled   := false;
    end;
    Cycle(rst, offer, st_ready, req_ready, send, quiesce, stream);
  end;
end;

-- ----------------------------------------------------------------------------
-- MBIST
-- ----------------------------------------------------------------------------

-- March C- runs only once the cache is quiesced and may leave any
-- contents behind, including a failing macro's.
ruleset tag0 : Tag; tag1 : Tag; valid0 : boolean; valid1 : boolean do
  rule "MBIST run"
    QuiesceIdle() & !scrambled
  ==>
  begin
    r.tags[0].valid := valid0;
    r.tags[0].tag   := tag0;
    r.tags[1].valid := valid1;
    r.tags[1].tag   := tag1;
    for s : Slot do
      for b : BeatNumber do
        r.data[s][b] := 0;
      end;
    end;
    undefine r.tag_out;
    undefine r.data_out;
    scrambled := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

-- The slot being filled keeps its old tag until the tag write, which is
-- safe only because one lookup runs at a time.
invariant "valid tag covers a whole state"
  r.sweeping | scrambled |
  forall s : Slot do
    (r.tags[s].valid &
     !((r.phase = FILL | r.phase = TAG_WRITE) & SlotOf(r.hash) = s))
    -> SlotHolds(s, r.tags[s].tag * SLOTS + s)
  end;

-- The drain as built never stalls, so a beat waits one cycle in the buffer
-- and the next beat never meets it there.
invariant "fill buffer never overflows"
  r.occupancy <= 1;

invariant "credits conserved outside reset"
  r.e_credits + r.occupancy + r.credit_pending
    + (r.fill_valid ? 1 : 0) + (r.credit_pulse ? 1 : 0) = BEATS;

invariant "at most three beats in the read pipe"
  (r.m_valid ? 1 : 0) + (r.s.valid ? 1 : 0) + (r.k.valid ? 1 : 0) + (r.o.valid ? 1 : 0) <= 3;

invariant "quiesce idle means nothing outstanding"
  QuiesceIdle() ->
    (!r.req_valid & !r.e_busy & !r.fill_valid & !r.m_valid
     & !r.s.valid & !r.k.valid & !r.o.valid);

invariant "no state half sent at quiesce idle"
  QuiesceIdle() -> (!r.open & r.accepted = 0);

liveness "every lookup completes"
  r.phase = IDLE;

-- Past the last reset the quiesce can only complete, since rst is spent.
liveness "quiesce completes"
  !r.quiesced | QuiesceIdle();

-- ----------------------------------------------------------------------------
-- Reach
-- ----------------------------------------------------------------------------

cover "hit read"             r.phase = READ & r.issued = 0 & r.tags[SlotOf(r.hash)].valid;
cover "three registers full" r.s.valid & r.k.valid & r.o.valid;
cover "read meets a send"    r.m_valid & r.s.valid & !r.k.valid & r.o.valid;
cover "tag write"            r.phase = TAG_WRITE;
cover "partial fill"         r.phase = FILL & r.written = 2;
cover "beat meets a drain"   r.phase = FILL & r.fill_valid & r.occupancy = 1 & r.received < BEATS;
cover "reset over a fill"    r.sweeping & r.data[0][0] != 0 & r.data[0][BEATS-1] = 0;
cover "MBIST then idle"      scrambled & r.quiesced;
cover "state owed in quiesce" r.quiesced & r.open & r.j_held = HELD & r.o.valid & r.o.beat = 0;
cover "fill under quiesce"   r.quiesced & r.phase = TAG_WRITE;
cover "refill of a slot"     r.phase = FILL & r.tags[SlotOf(r.hash)].valid;
