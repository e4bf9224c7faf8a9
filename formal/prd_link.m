-- ----------------------------------------------------------------------------
-- prd_link.m -- prediction link messages, slice and engine ends
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CREDITS : 4;       -- credits owned by the slice
  BEATS   : 4;       -- beats in one fill
  IDS     : 3;       -- miss identifiers, reused in rotation
  QUEUE   : 2;       -- engine request queue depth
  RESETS  : 2;       -- rst_n assertions on one path

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  CreditCount : 0..CREDITS;
  BeatNumber  : 0..BEATS-1;
  BeatCount   : 0..BEATS;
  MissId      : 0..IDS-1;
  QueueCount  : 0..QUEUE;
  ResetCount  : 0..RESETS;

  -- id and stale are bookkeeping of the model, not wires
  Beat : record
    id     : MissId;
    number : BeatNumber;
    stale  : boolean;
  end;

  Request : record
    id    : MissId;
    stale : boolean;
  end;

  SlicePhase  : enum { S_RESET, S_SWEEP, S_IDLE, S_REQUEST, S_FILL };
  EnginePhase : enum { E_RESET, E_RUN };

  Slice : record
    phase          : SlicePhase;
    miss           : MissId;
    next_id        : MissId;
    received       : BeatCount;
    written        : BeatCount;
    buffer         : Beat;          -- fill buffer of one beat
    held           : boolean;
    credit_pending : CreditCount;
    credit_out     : CreditCount;
    dropped        : boolean;
  end;

  Engine : record
    phase      : EnginePhase;
    credits    : CreditCount;
    queue      : array [0..QUEUE-1] of Request;
    queued     : QueueCount;
    busy       : boolean;
    current    : Request;
    next_beat  : BeatCount;
  end;

  -- link registers, each reset with the side that drives it
  RequestChannel : record
    valid : boolean;
    id    : MissId;
  end;

  FillChannel : record
    valid : boolean;
    beat  : Beat;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  slice       : Slice;
  engine      : Engine;
  req_chan    : RequestChannel;
  fill_chan   : FillChannel;
  credit_chan : boolean;
  resets_left : ResetCount;

-- ----------------------------------------------------------------------------
-- Reset of each end
-- ----------------------------------------------------------------------------

procedure ResetSlice();
begin
  slice.phase          := S_RESET;
  undefine slice.miss;
  slice.received       := 0;
  slice.written        := 0;
  undefine slice.buffer;
  slice.held           := false;
  slice.credit_pending := CREDITS;
  slice.credit_out     := 0;
  req_chan.valid       := false;
  undefine req_chan.id;
  credit_chan          := false;
end;

procedure ResetEngine();
begin
  engine.phase     := E_RESET;
  engine.credits   := 0;
  undefine engine.queue;
  engine.queued    := 0;
  engine.busy      := false;
  undefine engine.current;
  engine.next_beat := 0;
  fill_chan.valid  := false;
  undefine fill_chan.beat;
end;

-- Anything that survives a reset belongs to the time before it.
procedure MarkStale();
begin
  if fill_chan.valid then
    fill_chan.beat.stale := true;
  end;
  if engine.busy then
    engine.current.stale := true;
  end;
  for i : 0..QUEUE-1 do
    if i < engine.queued then
      engine.queue[i].stale := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "power up in reset"
begin
  ResetSlice();
  ResetEngine();
  slice.next_id  := 0;
  slice.dropped  := false;
  resets_left    := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Shared rst_n
-- ----------------------------------------------------------------------------

-- Assertion is asynchronous and reaches both ends at once. Release goes
-- through each end's own synchronizer, so the two ends leave reset in
-- either order.
rule "rst_n asserted"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ResetSlice();
  ResetEngine();
  MarkStale();
end;

rule "slice leaves reset"
  slice.phase = S_RESET
==>
begin
  slice.phase := S_SWEEP;
end;

rule "engine leaves reset"
  engine.phase = E_RESET
==>
begin
  engine.phase := E_RUN;
end;

-- The tag sweep lasts 64 cycles and the release skew between the two
-- synchronizers is at most one cycle, so the sweep ends after the engine
-- has left reset.
rule "slice sweep done"
  slice.phase = S_SWEEP & engine.phase = E_RUN
==>
begin
  slice.phase := S_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Slice end
-- ----------------------------------------------------------------------------

procedure Drain();
var
  beat : Beat;
begin
  beat := slice.buffer;
  assert slice.phase = S_FILL "drain with no miss outstanding";
  assert beat.id = slice.miss "written beat belongs to another miss";
  assert beat.number = slice.written "written beat lands at another beat number";
  assert !beat.stale "beat from before a reset written after it";

  undefine slice.buffer;
  slice.held           := false;
  slice.written        := slice.written + 1;
  slice.credit_pending := slice.credit_pending + 1;

  -- tag write, read and send follow the fourth beat
  if slice.written = BEATS then
    slice.phase    := S_IDLE;
    undefine slice.miss;
    slice.received := 0;
    slice.written  := 0;
  end;
end;

rule "slice miss issue"
  slice.phase = S_IDLE
==>
begin
  slice.phase    := S_REQUEST;
  slice.miss     := slice.next_id;
  slice.next_id  := (slice.next_id + 1) % IDS;
  slice.received := 0;
  slice.written  := 0;
  req_chan.valid := true;
  req_chan.id    := slice.miss;
end;

rule "slice credit return"
  slice.phase != S_RESET & slice.phase != S_SWEEP &
  slice.credit_pending > 0 & !credit_chan
==>
begin
  credit_chan          := true;
  slice.credit_pending := slice.credit_pending - 1;
  slice.credit_out     := slice.credit_out + 1;
end;

rule "slice fill arrival"
  fill_chan.valid
==>
var
  beat : Beat;
begin
  beat := fill_chan.beat;
  fill_chan.valid := false;
  undefine fill_chan.beat;

  if slice.phase = S_RESET | slice.phase = S_SWEEP then
    error "fill beat while the slice is in reset or sweeping";
  end;

  -- A held beat is written first. The RTL writes it at the edge after it
  -- arrived, the earliest edge for the next beat, and the cycle model
  -- proves that timing.
  if slice.held then
    Drain();
  end;

  -- drop rule
  if slice.credit_out = 0 then
    slice.dropped := true;
  elsif slice.phase = S_FILL & slice.received < BEATS then
    slice.credit_out := slice.credit_out - 1;
    slice.buffer     := beat;
    slice.held       := true;
    slice.received   := slice.received + 1;
  else
    slice.credit_out     := slice.credit_out - 1;
    slice.credit_pending := slice.credit_pending + 1;
    slice.dropped        := true;
  end;
end;

rule "slice drain"
  slice.held
==>
begin
  Drain();
end;

-- ----------------------------------------------------------------------------
-- Engine end
-- ----------------------------------------------------------------------------

rule "engine request accept"
  req_chan.valid & engine.phase = E_RUN & engine.queued < QUEUE
==>
begin
  assert slice.phase = S_REQUEST "request accepted with no request pending";
  engine.queue[engine.queued].id    := req_chan.id;
  engine.queue[engine.queued].stale := false;
  engine.queued  := engine.queued + 1;
  req_chan.valid := false;
  undefine req_chan.id;
  slice.phase    := S_FILL;
end;

rule "engine credit arrival"
  credit_chan
==>
begin
  credit_chan := false;
  if engine.phase = E_RESET then
    error "credit lost in engine reset";
  end;
  assert engine.credits < CREDITS "engine credit counter overflow";
  engine.credits := engine.credits + 1;
end;

rule "engine fill start"
  engine.phase = E_RUN & !engine.busy & engine.queued > 0
==>
begin
  engine.busy      := true;
  engine.current   := engine.queue[0];
  engine.next_beat := 0;
  for i : 0..QUEUE-2 do
    if i + 1 < engine.queued then
      engine.queue[i] := engine.queue[i+1];
    else
      undefine engine.queue[i];
    end;
  end;
  undefine engine.queue[QUEUE-1];
  engine.queued := engine.queued - 1;
end;

rule "engine fill beat"
  engine.phase = E_RUN & engine.busy & engine.credits > 0 & !fill_chan.valid
==>
begin
  fill_chan.valid       := true;
  fill_chan.beat.id     := engine.current.id;
  fill_chan.beat.number := engine.next_beat;
  fill_chan.beat.stale  := engine.current.stale;
  engine.credits   := engine.credits - 1;
  engine.next_beat := engine.next_beat + 1;
  if engine.next_beat = BEATS then
    engine.busy      := false;
    undefine engine.current;
    engine.next_beat := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "credits conserved outside reset"
  (slice.phase = S_RESET | engine.phase = E_RESET) |
  engine.credits + (slice.held ? 1 : 0) + slice.credit_pending
    + (fill_chan.valid ? 1 : 0) + (credit_chan ? 1 : 0) = CREDITS;

invariant "slice credit count matches the engine"
  (slice.phase = S_RESET | engine.phase = E_RESET) |
  slice.credit_out = engine.credits + (fill_chan.valid ? 1 : 0) + (credit_chan ? 1 : 0);

invariant "no beat dropped on a conforming link"
  !slice.dropped;

invariant "at most one fill in flight"
  engine.queued + (engine.busy ? 1 : 0) <= 1;

-- With no reset left on the path a miss must still complete, so a reset
-- cannot hide a deadlock.
liveness "every miss completes"
  slice.phase = S_IDLE;

-- ----------------------------------------------------------------------------
-- Reach
-- ----------------------------------------------------------------------------

cover "beat meets a held beat"  slice.held & fill_chan.valid;
cover "engine out of credits"   engine.phase = E_RUN & engine.busy & engine.credits = 0;
cover "reset in mid-fill"       slice.phase = S_RESET & engine.phase = E_RUN;
cover "engine leaves first"     slice.phase = S_RESET & resets_left < RESETS & engine.phase = E_RUN;
