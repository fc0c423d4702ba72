-- Command and burst messages of one pseudo-channel

const
  DEPTH: 5;
  RD_LATENCY: 9;
  WR_LATENCY: 8;
  MIN_LATENCY: 8;
  WINDOW: 6;

  -- A stamp lags its tap word by up to 2 bus clocks, so bursts without a
  -- command count as stop loss from MIN_LATENCY - 2 after the disable.
  STOP_MARGIN: 5;

  RECORD_CREDITS: 1;
  BURST_CREDITS: 1;
  FAULT_MAX: 1;
  TOGGLE_MAX: 2;
  RESET_MAX: 1;
  SEEN_BIT: true;

type
  ringindex: 0..DEPTH - 1;
  dueindex: 0..DEPTH;

  -- Pending command in the ring. An entry marked ahead belongs to the slot
  -- DEPTH slots after the current one, which shares its place in the ring.
  entry: record
    valid: boolean;
    write: boolean;
    ahead: boolean;
    second: boolean;
  end;

  -- Burst that the front end still owes, by slot
  dueburst: record
    valid: boolean;
    late: boolean;
  end;

var
  odd: boolean;
  fresh: boolean;
  held: boolean;
  capture: boolean;
  startwin: 0..WINDOW;
  stopwin: 0..WINDOW;
  sincestop: 0..MIN_LATENCY + 1;
  ring: array[ringindex] of entry;
  seen: boolean;
  due: array[dueindex] of dueburst;
  faults: 0..FAULT_MAX;
  toggles: 0..TOGGLE_MAX;
  resets: 0..RESET_MAX;
  outcome: boolean;
  recordcredit: 0..RECORD_CREDITS;
  burstcredit: 0..BURST_CREDITS;
  queue: array[0..RECORD_CREDITS - 1] of boolean;
  queued: 0..RECORD_CREDITS;
  others: 0..RECORD_CREDITS;
  buffered: 0..BURST_CREDITS;
  writerrecords: 0..BURST_CREDITS;
  writerbursts: 0..BURST_CREDITS;

-- Slot offset and bus clock of a command's burst
function slotoffset(write: boolean; lag: 0..2): 0..DEPTH + 1;
var latency: 0..31;
begin
  latency := write ? WR_LATENCY : RD_LATENCY;
  return ((odd ? 1 : 0) + latency - lag) / 2;
end;

function slotlate(write: boolean; lag: 0..2): boolean;
var latency: 0..31;
begin
  latency := write ? WR_LATENCY : RD_LATENCY;
  return ((odd ? 1 : 0) + latency - lag) % 2 = 1;
end;

procedure clearentry(var e: entry);
begin
  e.valid := false;
  undefine e.write;
  undefine e.ahead;
  undefine e.second;
end;

procedure cleardue(var d: dueburst);
begin
  d.valid := false;
  undefine d.late;
end;

function queuedbursts(): 0..RECORD_CREDITS;
var count: 0..RECORD_CREDITS;
begin
  count := 0;
  for k: 0..RECORD_CREDITS - 1 do
    if k < queued then
      if queue[k] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure match();
begin
  if writerrecords > 0 & writerbursts > 0 then
    writerrecords := writerrecords - 1;
    writerbursts := writerbursts - 1;
  end;
end;

-- Mark the current slot's single outcome
procedure decide();
begin
  assert !outcome "second record or loss for one slot";
  outcome := true;
end;

-- Take credits at pairing, or lose the transaction whole
procedure pair(withburst: boolean);
begin
  decide();
  if recordcredit > 0 & (!withburst | burstcredit > 0) then
    recordcredit := recordcredit - 1;
    queue[queued] := withburst;
    queued := queued + 1;
    if withburst then
      burstcredit := burstcredit - 1;
      buffered := buffered + 1;
    end;
  end;
end;

-- Advance the ring by one slot
procedure nextslot();
var
  wrapped: boolean;
  lapped: entry;
begin
  assert !(ring[0].valid & !ring[0].ahead) "command left its slot without a record";
  assert !due[0].valid "front end skipped a burst";

  wrapped := ring[0].valid & ring[0].ahead;
  lapped := ring[0];
  for k: ringindex do
    if k < DEPTH - 1 then
      ring[k] := ring[k + 1];
    end;
  end;
  if wrapped then
    ring[DEPTH - 1] := lapped;
    ring[DEPTH - 1].ahead := false;
  else
    clearentry(ring[DEPTH - 1]);
  end;

  for k: dueindex do
    if k < DEPTH then
      due[k] := due[k + 1];
    end;
  end;
  cleardue(due[DEPTH]);

  seen := false;
  outcome := false;
  if startwin > 0 then
    startwin := startwin - 1;
  end;
  if stopwin > 0 then
    stopwin := stopwin - 1;
    if stopwin = 0 & !capture then
      for k: ringindex do
        assert !ring[k].valid "command still pending when the stop drain ends";
      end;
    end;
  end;
end;

startstate
begin
  odd := false;
  fresh := true;
  held := false;
  capture := false;
  startwin := 0;
  stopwin := 0;
  sincestop := 0;
  for k: ringindex do
    clearentry(ring[k]);
  end;
  for k: dueindex do
    cleardue(due[k]);
  end;
  seen := false;
  faults := 0;
  toggles := 0;
  resets := 0;
  outcome := false;
  recordcredit := RECORD_CREDITS;
  burstcredit := BURST_CREDITS;
  for k: 0..RECORD_CREDITS - 1 do
    undefine queue[k];
  end;
  queued := 0;
  others := 0;
  buffered := 0;
  writerrecords := 0;
  writerbursts := 0;
end;

-- One core cycle. The front end presents a burst and a column command only in
-- the first core cycle of a bus clock. Fault 1 is a command whose burst never
-- comes, fault 2 a burst that no command asked for. Choices that cannot apply
-- in a cycle fall back to the plain cycle.
ruleset advance: boolean; toggle: boolean; command: 0..2; lag: 0..2; fault: 0..2 do
rule "core cycle"
  (advance | !held)
  & (command = 0 -> lag = 0 & fault != 1)
  & (fault = 0 | faults < FAULT_MAX)
  & (toggle -> toggles < TOGGLE_MAX)
==>
var
  present: boolean;
  paired: boolean;
  live: boolean;
  issue: boolean;
  write: boolean;
  k: 0..DEPTH + 1;
begin
  -- move the bus clock
  if advance then
    odd := !odd;
    if !odd then
      nextslot();
    end;
    if !capture & stopwin > 0 & sincestop <= STOP_MARGIN then
      sincestop := sincestop + 1;
    end;
  end;
  fresh := advance;
  held := !advance;

  -- change capture at this cycle
  if toggle then
    toggles := toggles + 1;
    capture := !capture;
    if capture then
      startwin := WINDOW;
      stopwin := 0;
    else
      stopwin := WINDOW;
      sincestop := 0;
    end;
  end;
  live := capture | stopwin > 0;

  -- present the burst owed now, or a stray one
  present := false;
  paired := false;
  if fresh & due[0].valid & due[0].late = odd then
    present := true;
    cleardue(due[0]);
  elsif fresh & fault = 2 then
    present := true;
    faults := faults + 1;
  end;

  -- pair the burst with its slot
  if present & live then
    if SEEN_BIT & seen then
      -- second burst in the slot is dropped
    elsif ring[0].valid then
      assert !ring[0].ahead "burst met a command of a later slot";
      if faults = 0 then
        assert !ring[0].second "legal traffic set flag 5";
      end;
      pair(true);
      clearentry(ring[0]);
      paired := true;
    elsif startwin > 0 | (!capture & sincestop > STOP_MARGIN) then
      decide();
    else
      assert faults > 0 "legal traffic gave a burst without command";
      pair(true);
    end;
    seen := true;
  end;

  -- decide a missing burst at the first core cycle of 2j+1
  if fresh & odd & live & !paired & ring[0].valid & !ring[0].ahead then
    assert faults > 0 "legal traffic gave a command without burst";
    pair(false);
    clearentry(ring[0]);
  end;

  -- issue a column command
  write := command = 2;
  issue := fresh & command != 0;
  if issue then
    k := slotoffset(write, lag);
    assert k >= 1 & k <= DEPTH "slot offset out of range";
    if fault != 1 & due[k].valid & faults = FAULT_MAX then
      issue := false;
    end;
  end;

  if issue then
    -- front end side
    if fault = 1 then
      faults := faults + 1;
    elsif due[k].valid then
      faults := faults + 1;
    else
      due[k].valid := true;
      due[k].late := slotlate(write, lag);
    end;

    -- block side
    if capture then
      if k = DEPTH then
        if ring[0].valid then
          assert ring[0].ahead "command overwrote a pending slot";
          ring[0].second := true;
        else
          ring[0].valid := true;
          ring[0].write := write;
          ring[0].ahead := true;
          ring[0].second := false;
        end;
      elsif ring[k].valid then
        assert !ring[k].ahead "command met an entry of another slot";
        ring[k].second := true;
      else
        ring[k].valid := true;
        ring[k].write := write;
        ring[k].ahead := false;
        ring[k].second := false;
      end;
    end;
  end;

  -- clear window state that no longer matters
  if capture | stopwin = 0 then
    sincestop := 0;
  end;
  if !capture & stopwin = 0 then
    startwin := 0;
  end;
end;
end;

-- Core reset, which the front end does not see
rule "core reset"
  resets < RESET_MAX
==>
begin
  resets := resets + 1;
  for k: ringindex do
    clearentry(ring[k]);
  end;
  seen := false;
  outcome := false;
  startwin := capture ? WINDOW : 0;
  stopwin := 0;
  sincestop := 0;
  recordcredit := RECORD_CREDITS;
  burstcredit := BURST_CREDITS;
  for k: 0..RECORD_CREDITS - 1 do
    undefine queue[k];
  end;
  queued := 0;
  others := 0;
  buffered := 0;
  writerrecords := 0;
  writerbursts := 0;
end;

-- Other pseudo-channel of the channel takes a record credit
rule "other pairs"
  recordcredit > 0 & others < RECORD_CREDITS
==>
begin
  recordcredit := recordcredit - 1;
  others := others + 1;
end;

rule "other released"
  others > 0
==>
begin
  others := others - 1;
  recordcredit := recordcredit + 1;
end;

-- Merge releases the oldest record and returns its credit
rule "record released"
  queued > 0
==>
begin
  if queue[0] then
    writerrecords := writerrecords + 1;
  end;
  for k: 0..RECORD_CREDITS - 1 do
    if k + 1 < queued then
      queue[k] := queue[k + 1];
    else
      undefine queue[k];
    end;
  end;
  queued := queued - 1;
  recordcredit := recordcredit + 1;
  match();
end;

-- Data lane reads the oldest burst and returns its credit
rule "burst read"
  buffered > 0
==>
begin
  buffered := buffered - 1;
  burstcredit := burstcredit + 1;
  writerbursts := writerbursts + 1;
  match();
end;

invariant "record credits conserved"
  recordcredit + queued + others = RECORD_CREDITS;

invariant "burst credits conserved"
  burstcredit + buffered = BURST_CREDITS;

-- Every record that carries a burst meets its burst on the lane
invariant "records match bursts"
  writerrecords + queuedbursts() = buffered + writerbursts;

invariant "ring idle without capture"
  (!capture & stopwin = 0) -> forall k: ringindex do !ring[k].valid endforall;
