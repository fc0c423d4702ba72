-- Open-row tracker and slot ring of one pseudo-channel

const
  DEPTH: 5;
  RD_LATENCY: 9;
  WR_LATENCY: 8;
  TRCD: 2;
  OLD: 20;
  OLD_AGE: 6;
  TIMES: 20;
  SLOTS: 10;
  BANKS: 2;
  TABLES: 3;
  SAME_STAGE_POINTER: true;
  AP_BEFORE_ROW: true;
  BYPASS: true;

type
  time: 0..TIMES - 1;
  slot: 0..SLOTS - 1;
  bank: 0..BANKS - 1;
  rowvalue: 0..2;
  ringindex: 0..DEPTH - 1;

  lookup: record
    row: rowvalue;
    closed: boolean;
    early: boolean;
  end;

  -- Row command: op 1 ACT, 2 PRE, 3 PREA
  rowcmd: record
    valid: boolean;
    op: 1..3;
    bank: bank;
    row: rowvalue;
    stamp: time;
  end;

  -- Column command with the lookup that the tracker must give it
  colcmd: record
    valid: boolean;
    write: boolean;
    ap: boolean;
    bank: bank;
    stamp: time;
    expect: lookup;
  end;

  -- Activate times older than OLD_AGE are held as OLD: no column command
  -- that can still reach the lookup is within TRCD of them.
  acttime: 0..OLD;

  trackerword: record
    row: rowvalue;
    act: acttime;
  end;

  bypassword: record
    valid: boolean;
    bank: bank;
    word: trackerword;
  end;

  slotwrite: record
    valid: boolean;
    index: ringindex;
    owner: slot;
  end;

  entry: record
    valid: boolean;
    owner: slot;
  end;

var
  -- tap stage
  tapnow: time;
  tapfresh: boolean;
  held: boolean;
  rowtap: rowcmd;
  coltap: colcmd;
  bursttap: boolean;

  -- decode and pairing stage
  pairnow: time;
  pairfresh: boolean;
  rowdecode: rowcmd;
  coldecode: colcmd;
  burstpair: boolean;

  -- lookup stage
  collookup: colcmd;
  readword: trackerword;
  bypass: bypassword;

  -- slot write stage
  write: slotwrite;

  -- tables
  open: array[bank] of boolean;
  tracker: array[bank] of trackerword;
  ring: array[ringindex] of entry;
  pointer: ringindex;
  seen: boolean;

  -- reference tracker, updated in tap order
  refopen: array[bank] of boolean;
  reftracker: array[bank] of trackerword;
  recorded: boolean;

function later(a: time; b: time): 0..TIMES - 1;
begin
  return (a + TIMES - b) % TIMES;
end;

function signeddiff(a: time; b: acttime): -TIMES..TIMES;
var d: 0..TIMES - 1;
begin
  if b = OLD then
    return TIMES;
  end;
  d := later(a, b);
  if d >= TIMES / 2 then
    return d - TIMES;
  end;
  return d;
end;

function expected(c: colcmd): time;
begin
  return (c.stamp + (c.write ? WR_LATENCY : RD_LATENCY)) % TIMES;
end;

function slotof(t: time): slot;
begin
  return t / 2;
end;

procedure age(var w: trackerword);
begin
  if w.act != OLD then
    if later(tapnow, w.act) >= OLD_AGE then
      w.act := OLD;
    end;
  end;
end;

procedure clearrow(var r: rowcmd);
begin
  r.valid := false;
  undefine r.op;
  undefine r.bank;
  undefine r.row;
  undefine r.stamp;
end;

procedure clearcol(var c: colcmd);
begin
  c.valid := false;
  undefine c.write;
  undefine c.ap;
  undefine c.bank;
  undefine c.stamp;
  undefine c.expect;
end;

procedure clearentry(var e: entry);
begin
  e.valid := false;
  undefine e.owner;
end;

-- One record per pseudo-channel per slot and per time
procedure birth();
begin
  assert pairfresh "record born outside the first cycle of its time";
  assert !recorded "two records in one slot";
  recorded := true;
end;

startstate
begin
  tapnow := 0;
  tapfresh := true;
  held := false;
  clearrow(rowtap);
  clearcol(coltap);
  bursttap := false;
  pairnow := TIMES - 1;
  pairfresh := true;
  clearrow(rowdecode);
  clearcol(coldecode);
  burstpair := false;
  clearcol(collookup);
  undefine readword;
  bypass.valid := false;
  undefine bypass.bank;
  undefine bypass.word;
  write.valid := false;
  undefine write.index;
  undefine write.owner;
  for b: bank do
    open[b] := false;
    tracker[b].row := 0;
    tracker[b].act := OLD;
    refopen[b] := false;
    reftracker[b].row := 0;
    reftracker[b].act := OLD;
  end;
  for k: ringindex do
    clearentry(ring[k]);
  end;
  pointer := 0;
  seen := false;
  recorded := false;
end;

-- One core clock edge. New tap words come only when tap_time moves. Column
-- choice c > 0 is kind (c - 1) % 2 + 1, lag (c - 1) / 2 % 3, bank (c - 1) / 6 % 2
-- and auto-precharge (c - 1) / 12. Row choice 1 to 4 is ACT, 5 and 6 PRE,
-- 7 PREA.
ruleset advance: boolean; burst: boolean; col: 0..24; rowsel: 0..7 do
rule "clock edge"
  (advance | !held)
  & (advance | (!burst & col = 0 & rowsel = 0))
  & (TABLES = 1 -> advance & !burst & (col = 0 | ((col - 1) % 2 = 0 & (col - 1) / 2 % 3 = 0 & (col - 1) / 6 % 2 = 0)))
  & (TABLES = 2 -> rowsel = 0 & col <= 6)
  & (TABLES = 1 -> rowsel != 4)
  & (BANKS = 1 -> (col = 0 | (col - 1) / 6 % 2 = 0) & rowsel != 2 & rowsel != 4 & rowsel != 6)
==>
var
  index: ringindex;
  offset: 0..SLOTS - 1;
  base: time;
  word: trackerword;
  found: lookup;
  nextwrite: slotwrite;
  nextread: trackerword;
  nextbypass: bypassword;
  newrow: rowcmd;
  newcol: colcmd;
  pairing: boolean;
  clearap: boolean;
  apbank: bank;
  colkind: 0..2;
  lag: 0..2;
  colbank: bank;
  ap: boolean;
  rowop: 0..3;
  rowbank: bank;
  row: 1..2;
begin
  -- decode the choices
  colkind := 0;
  lag := 0;
  colbank := 0;
  ap := false;
  if col != 0 then
    colkind := (col - 1) % 2 + 1;
    lag := (col - 1) / 2 % 3;
    colbank := (col - 1) / 6 % 2;
    ap := (col - 1) / 12 = 1;
  end;
  rowop := 0;
  rowbank := 0;
  row := 1;
  if rowsel >= 1 & rowsel <= 4 then
    rowop := 1;
    rowbank := (rowsel - 1) % 2;
    row := (rowsel - 1) / 2 + 1;
  elsif rowsel >= 5 & rowsel <= 6 then
    rowop := 2;
    rowbank := rowsel - 5;
  elsif rowsel = 7 then
    rowop := 3;
  end;

  -- write the slot of a command three cycles after its tap
  pairing := burstpair | (pairfresh & pairnow % 2 = 1);
  if write.valid & TABLES != 1 then
    assert !(pairing & write.index = pointer) "slot written and paired in one cycle";
    if ring[write.index].valid then
      -- a second command for the slot only sets flag 5
      assert ring[write.index].owner = write.owner "command overwrote another slot";
    else
      ring[write.index].valid := true;
      ring[write.index].owner := write.owner;
    end;
  end;

  -- pair a burst, or decide a missing burst at the first cycle of 2j+1
  if burstpair then
    if seen then
      -- second burst in the slot is dropped
    else
      if ring[pointer].valid then
        assert ring[pointer].owner = slotof(pairnow) "burst paired with another slot";
        clearentry(ring[pointer]);
      end;
      birth();
      seen := true;
    end;
  elsif pairfresh & pairnow % 2 = 1 then
    if ring[pointer].valid then
      assert ring[pointer].owner = slotof(pairnow) "missing burst decided for another slot";
      clearentry(ring[pointer]);
      birth();
    end;
  end;

  -- look up the tracker for the command two cycles after its tap
  clearap := false;
  nextwrite.valid := false;
  undefine nextwrite.index;
  undefine nextwrite.owner;
  if collookup.valid then
    if BYPASS & bypass.valid & bypass.bank = collookup.bank then
      word := bypass.word;
    else
      word := readword;
    end;
    found.closed := !open[collookup.bank];
    found.row := found.closed ? 0 : word.row;
    found.early := !found.closed & signeddiff(collookup.stamp, word.act) < TRCD;
    assert found.row = collookup.expect.row
      & found.closed = collookup.expect.closed
      & found.early = collookup.expect.early "lookup differs from the reference tracker";

    -- choose the slot relative to the ring pointer
    base := SAME_STAGE_POINTER ? pairnow : tapnow;
    offset := (slotof(expected(collookup)) + SLOTS - slotof(base)) % SLOTS;
    assert offset >= 1 & offset <= DEPTH "slot offset out of range";
    index := (pointer + offset) % DEPTH;
    nextwrite.valid := true;
    nextwrite.index := index;
    nextwrite.owner := slotof(expected(collookup));

    if collookup.ap then
      clearap := true;
      apbank := collookup.bank;
    end;
  end;

  -- apply auto-precharge and row commands to the open flags
  if clearap & AP_BEFORE_ROW then
    open[apbank] := false;
  end;
  nextbypass.valid := false;
  undefine nextbypass.bank;
  undefine nextbypass.word;
  if rowdecode.valid then
    switch rowdecode.op
    case 1:
      open[rowdecode.bank] := true;
      nextbypass.valid := true;
      nextbypass.bank := rowdecode.bank;
      nextbypass.word.row := rowdecode.row;
      nextbypass.word.act := rowdecode.stamp;
    case 2:
      open[rowdecode.bank] := false;
    case 3:
      for b: bank do
        open[b] := false;
      end;
    endswitch;
  end;
  if clearap & !AP_BEFORE_ROW then
    open[apbank] := false;
  end;

  -- read the tracker word, old data on a same-edge write
  if coldecode.valid then
    nextread := tracker[coldecode.bank];
  else
    undefine nextread;
  end;
  if nextbypass.valid then
    tracker[nextbypass.bank] := nextbypass.word;
  end;

  -- advance the pipeline
  collookup := coldecode;
  readword := nextread;
  bypass := nextbypass;
  write := nextwrite;
  rowdecode := rowtap;
  coldecode := coltap;
  burstpair := bursttap;

  -- move the ring pointer with the pairing stage
  if tapfresh & tapnow % 2 = 0 & TABLES != 1 then
    assert !(ring[pointer].valid & ring[pointer].owner = slotof(pairnow)) "command left its slot without a record";
    pointer := (pointer + 1) % DEPTH;
    seen := false;
  end;
  if tapfresh & TABLES != 1 then
    recorded := tapnow % 2 = 1 & recorded;
  end;
  pairnow := tapnow;
  pairfresh := tapfresh;

  -- take the new tap words
  if advance then
    tapnow := (tapnow + 1) % TIMES;
  end;
  tapfresh := advance;
  held := !advance;

  clearrow(newrow);
  if rowop != 0 then
    newrow.valid := true;
    newrow.op := rowop;
    newrow.bank := rowbank;
    newrow.row := rowop = 1 ? row : 0;
    newrow.stamp := tapnow;
    if rowop != 1 then
      undefine newrow.row;
      undefine newrow.stamp;
    end;
    if rowop = 3 then
      undefine newrow.bank;
    end;

    -- reference: the row command acts first
    switch rowop
    case 1:
      refopen[rowbank] := true;
      reftracker[rowbank].row := row;
      reftracker[rowbank].act := tapnow;
    case 2:
      refopen[rowbank] := false;
    case 3:
      for b: bank do
        refopen[b] := false;
      end;
    endswitch;
  end;
  rowtap := newrow;

  clearcol(newcol);
  if colkind != 0 then
    newcol.valid := true;
    newcol.write := colkind = 2;
    newcol.ap := ap;
    newcol.bank := colbank;
    newcol.stamp := (tapnow + TIMES - lag) % TIMES;
    newcol.expect.closed := !refopen[colbank];
    newcol.expect.row := refopen[colbank] ? reftracker[colbank].row : 0;
    newcol.expect.early := refopen[colbank]
      & signeddiff(newcol.stamp, reftracker[colbank].act) < TRCD;
    if ap then
      refopen[colbank] := false;
    end;
  end;
  coltap := newcol;
  bursttap := burst;

  -- hold only tracker state that a lookup can still see
  for b: bank do
    if !open[b] & !refopen[b] then
      tracker[b].row := 0;
      tracker[b].act := OLD;
      reftracker[b].row := 0;
      reftracker[b].act := OLD;
    else
      age(tracker[b]);
      age(reftracker[b]);
    end;
  end;
  if !isundefined(readword.act) then
    age(readword);
  end;
  if bypass.valid then
    age(bypass.word);
  end;
end;
end;
