-- State engine copy pipeline and re-copy map, one rule a clock cycle

const
  SETS: 4;            -- standing for 128
  SNOOPS: 3;          -- snoops accepted during one resync
  POOL: 2;            -- snoop pool entries
  LINE_DELAY: 2;      -- AC acceptance to the majority cores, equal offsets
  VOTE_DELAY: 2;      -- CR at the core port to CR voted
  MAX_TAG_DELAY: 3;   -- extra cycles before the core changes its tag
  MAX_CR_DELAY: 1;    -- cycles from the tag change to the CR
  BEATS: 2 * SETS;    -- tag beats, then data beats

type
  Set: 0..SETS - 1;
  Entry: 0..POOL - 1;
  Tag: enum {Invalid, Shared, Modified};
  Kind: enum {Invalidate, MakeShared};
  Phase: enum {MainPass, FinalWait, FinalPass, Drain, Released};
  Value: 0..1;

  Snoop: record
    open: boolean;
    set: Set;
    kind: Kind;
    to_change: 0..LINE_DELAY + MAX_TAG_DELAY;
    changed: boolean;
    to_close: 0..MAX_CR_DELAY + VOTE_DELAY;
  end;

  -- one state beat in flight
  Beat: record
    valid: boolean;
    set: Set;
    is_tag: boolean;
    first: Tag;       -- majority copy one, tag beats
    second: Tag;      -- majority copy two
    data: Value;      -- data beats
  end;

var
  majority_one: array[Set] of Tag;
  majority_two: array[Set] of Tag;
  restored_tag: array[Set] of Tag;
  restored_data: array[Set] of Value;

  phase: Phase;
  next_beat: 0..BEATS;
  final_set: 0..SETS;
  final_data: boolean;
  read: array[Set] of boolean;
  recopy: array[Set] of boolean;

  snoops: array[Entry] of Snoop;
  accepted: 0..SNOOPS;

  request: Beat;      -- issued this cycle, the cores sample it next cycle
  response: Beat;     -- sampled, compared and staged next cycle
  staged: Beat;       -- written to the restored core next cycle

-- majority data words never change while the cores are halted
function data_word(s: Set): Value;
begin
  return s % 2;
end;

function snoop_open_to(s: Set): boolean;
begin
  for e: Entry do
    if snoops[e].open then
      if snoops[e].set = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function any_snoop_open(): boolean;
begin
  for e: Entry do
    if snoops[e].open then
      return true;
    end;
  end;
  return false;
end;

function free_entry(): boolean;
begin
  for e: Entry do
    if !snoops[e].open then
      return true;
    end;
  end;
  return false;
end;

function ac_ready(): boolean;
begin
  return phase = MainPass & free_entry() & accepted < SNOOPS;
end;

function pipeline_empty(): boolean;
begin
  return !request.valid & !response.valid & !staged.valid;
end;

procedure Idle(var b: Beat);
begin
  b.valid := false;
  undefine b.set;
  undefine b.is_tag;
  undefine b.first;
  undefine b.second;
  undefine b.data;
end;

function snooped(t: Tag; k: Kind): Tag;
begin
  if k = Invalidate then
    return Invalid;
  end;
  if t = Modified then
    return Shared;
  end;
  return t;
end;

-- accept one snoop at the start of the cycle
procedure Accept(s: Set; k: Kind; tag_delay: 0..MAX_TAG_DELAY; cr_delay: 0..MAX_CR_DELAY);
var placed: boolean;
begin
  placed := false;
  for e: Entry do
    if !placed & !snoops[e].open then
      snoops[e].open := true;
      snoops[e].set := s;
      snoops[e].kind := k;
      snoops[e].to_change := LINE_DELAY + tag_delay;
      snoops[e].changed := false;
      snoops[e].to_close := cr_delay + VOTE_DELAY;
      placed := true;
    end;
  end;
  assert placed "snoop accepted with the pool full";
  accepted := accepted + 1;

  -- a set that has already been read is copied again
  if read[s] then
    recopy[s] := true;
  end;
end;

-- one clock cycle of the engine, the cores and the snoops
procedure Clock();
var issue: Beat;
    s: Set;
begin
  -- restored core write port
  if staged.valid then
    if staged.is_tag then
      restored_tag[staged.set] := staged.first;
    else
      restored_data[staged.set] := staged.data;
    end;
  end;

  -- compare and stage
  if response.valid & response.is_tag then
    assert response.first = response.second "majority copies differ";
  end;
  staged := response;

  -- The cores sample the request of the last cycle. A tag change in this
  -- same cycle is not yet seen.
  response := request;
  if response.valid then
    if response.is_tag then
      response.first := majority_one[response.set];
      response.second := majority_two[response.set];
    else
      response.data := data_word(response.set);
    end;
  end;

  -- issue the next beat
  Idle(issue);
  if phase = MainPass & next_beat < BEATS then
    issue.valid := true;
    if next_beat < SETS then
      issue.set := next_beat;
      issue.is_tag := true;
    else
      issue.set := next_beat - SETS;
      issue.is_tag := false;
    end;
    next_beat := next_beat + 1;
  elsif phase = FinalPass & final_set < SETS then
    issue.valid := true;
    issue.set := final_set;
    issue.is_tag := !final_data;
    if final_data then
      recopy[final_set] := false;
      final_data := false;
      final_set := final_set + 1;
    else
      final_data := true;
    end;
  end;
  if issue.valid & issue.is_tag then
    s := issue.set;
    read[s] := true;
    -- a set read while a snoop to it is open is copied again
    if snoop_open_to(s) then
      recopy[s] := true;
    end;
  end;
  request := issue;

  -- skip unmarked sets in the final pass
  while phase = FinalPass & final_set < SETS & !final_data & !recopy[final_set] do
    final_set := final_set + 1;
  end;

  -- snoops at the majority cores, then CR voted
  for e: Entry do
    alias n: snoops[e] do
      if n.open then
        if !n.changed then
          if n.to_change = 0 then
            majority_one[n.set] := snooped(majority_one[n.set], n.kind);
            majority_two[n.set] := snooped(majority_two[n.set], n.kind);
            n.changed := true;
          else
            n.to_change := n.to_change - 1;
          end;
        elsif n.to_close = 0 then
          n.open := false;
          undefine n.set;
          undefine n.kind;
          n.to_change := 0;
          n.changed := false;
          n.to_close := 0;
        else
          n.to_close := n.to_close - 1;
        end;
      end;
    end;
  end;

  -- engine phase
  if phase = MainPass & next_beat = BEATS then
    phase := FinalWait;
  elsif phase = FinalWait & !any_snoop_open() then
    phase := FinalPass;
    final_set := 0;
    final_data := false;
    while final_set < SETS & !recopy[final_set] do
      final_set := final_set + 1;
    end;
  elsif phase = FinalPass & final_set = SETS then
    phase := Drain;
  elsif phase = Drain & pipeline_empty() then
    phase := Released;
  end;
end;

startstate "majority halted, offsets equal"
begin
  for s: Set do
    majority_one[s] := Modified;
    majority_two[s] := Modified;
    undefine restored_tag[s];
    undefine restored_data[s];
    read[s] := false;
    recopy[s] := false;
  end;
  phase := MainPass;
  next_beat := 0;
  final_set := 0;
  final_data := false;
  for e: Entry do
    snoops[e].open := false;
    undefine snoops[e].set;
    undefine snoops[e].kind;
    snoops[e].to_change := 0;
    snoops[e].changed := false;
    snoops[e].to_close := 0;
  end;
  accepted := 0;
  Idle(request);
  Idle(response);
  Idle(staged);
end;

rule "cycle"
  phase != Released
==>
begin
  Clock();
end;

ruleset s: Set; k: Kind; tag_delay: 0..MAX_TAG_DELAY; cr_delay: 0..MAX_CR_DELAY do
rule "cycle with a snoop accepted"
  ac_ready()
==>
begin
  Accept(s, k, tag_delay, cr_delay);
  Clock();
end;
end;

rule "released"
  phase = Released
==>
begin
end;

invariant "restored core equals the majority at release"
  phase = Released ->
  forall s: Set do
    restored_tag[s] = majority_one[s] & restored_data[s] = data_word(s)
  end;

invariant "AC held off through the final pass"
  (phase = FinalPass | phase = Drain | phase = Released) -> !any_snoop_open();

liveness "resync ends"
  phase = Released;
