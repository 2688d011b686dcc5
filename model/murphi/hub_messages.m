-- TMR hub message model: voting, lead handover, credits, resync and quiesce

const
  CAPACITY: 2;        -- skew FIFO beats, standing for 48
  LOG_DEPTH: 2;       -- inbound bundles between the lead and the latest core
  BURST: 2;           -- W and CD beats a line, standing for 4
  TABLE: 1;           -- read and write tracker entries
  POOL: 1;            -- snoop pool entries
  OTHER_REQUESTS: 2;  -- ReadUniques from the other cluster
  FAULTS: 2;

  -- payload words
  CLEAN: 0;
  DIRTY: 1;
  FAILED: 2;          -- CR error, made by the hub in quiesce
  ZERO: 3;            -- W with strobes 0 or CD made by the hub in quiesce
  BAD: 4;             -- corrupted by an injected fault
  WRITE_WORD: 1;

type
  Core: 0..2;
  Slot: 0..LOG_DEPTH - 1;
  Value: 0..2;
  Word: 0..4;
  Channel: enum {AR, AW, W, CR, CD, RACK, WACK};
  Event: enum {NoEvent, ReadData, WriteResp, Snoop, HaltCmd, ReleaseCmd};
  Program: enum {IssueRead, IssueWrite, WriteData, Waiting, Done};
  Mode: enum {Triple, Dual, Quiesce, ResetRequested};
  Spread: enum {Staggered, Equal};
  Engine: enum {Idle, Halting, Draining, HoldOff, CopyRegisters, CopyRead,
                CopyWrite, FinalWait, FinalRead, FinalWrite, Restore, Releasing};
  Requester: enum {Cluster, Other};
  SnoopPhase: enum {SnoopIdle, SnoopOffered, SnoopWaitCR, SnoopWaitCD};

  Beat: record
    valid: boolean;
    word: Word;
  end;

  Tick: record
    grant: array[Channel] of boolean;
    event: Event;
    data: Value;
    out: array[Core] of array[Channel] of Beat;
  end;

  Line: record
    valid: boolean;
    data: Value;
  end;

  Arch: record
    program: Program;
    w_sent: 0..BURST;
    read_pending: boolean;
    read_done: boolean;
    write_pending: boolean;
    write_done: boolean;
    rack_due: boolean;
    wack_due: boolean;
  end;

  CoreState: record
    arch: Arch;
    line: Line;
    snoop_pending: boolean;
    cd_left: 0..BURST;
    cd_data: Value;
    halt_req: boolean;
    halted: boolean;
    in_reset: boolean;
  end;

  Queue: record
    len: 0..CAPACITY;
    word: array[0..CAPACITY - 1] of Word;
  end;

var
  -- hub
  mode: Mode;
  spread: Spread;
  engine: Engine;
  resync_enabled: boolean;
  voting: array[Core] of boolean;
  faults_left: 0..FAULTS;
  latent: boolean;
  halt_pending: boolean;
  release_pending: boolean;
  credit: array[Channel] of 0..CAPACITY;
  egress: array[Channel] of Queue;
  table_used: 0..TABLE;
  racks_owed: 0..1;
  wacks_owed: 0..1;
  pool_used: 0..POOL;
  pool_cr_voted: boolean;
  pool_cd_left: 0..BURST;
  set_read: boolean;
  recopy: boolean;
  staged: Line;

  -- m_ side of the hub, for quiesce
  m_w_left: 0..BURST;
  m_cr_owed: 0..2;
  m_cd_owed: 0..BURST;
  m_snoops_open: 0..2;

  -- inbound delay lines, shared
  log: array[Slot] of Tick;
  log_count: 0..LOG_DEPTH;
  seen: array[Core] of 0..LOG_DEPTH;

  cores: array[Core] of CoreState;

  -- interconnect
  ic_queue: array[0..2] of Requester;
  ic_count: 0..3;
  ic_snoop: SnoopPhase;
  ic_cd_left: 0..BURST;
  other_issued: 0..OTHER_REQUESTS;
  other_holds: boolean;
  other_data: Value;
  memory: Value;
  cluster_holds: boolean;
  given: Value;
  line_lost: boolean;
  r_offer: boolean;
  r_data: Value;
  b_offer: boolean;
  write_open: boolean;
  ic_w_left: 0..BURST;
  ic_rack_owed: 0..1;
  ic_wack_owed: 0..1;

-- queries

function granted_channel(ch: Channel): boolean;
begin
  return ch != RACK & ch != WACK;
end;

function same(x: Beat; y: Beat): boolean;
begin
  if x.valid != y.valid then
    return false;
  end;
  if !x.valid then
    return true;
  end;
  return x.word = y.word;
end;

function same_line(x: Line; y: Line): boolean;
begin
  if x.valid != y.valid then
    return false;
  end;
  if !x.valid then
    return true;
  end;
  return x.data = y.data;
end;

function voter_count(): 0..3;
var n: 0..3;
begin
  n := 0;
  for c: Core do
    if voting[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function lead(): Core;
begin
  for c: Core do
    if voting[c] then
      return c;
    end;
  end;
  error "no voting core";
  return 0;
end;

function last_voter(): Core;
var l: Core;
begin
  l := lead();
  for c: Core do
    if voting[c] then
      l := c;
    end;
  end;
  return l;
end;

function restored(): Core;
begin
  for c: Core do
    if !voting[c] then
      return c;
    end;
  end;
  error "no dropped core";
  return 0;
end;

function ac_ready(): boolean;
begin
  if mode = Quiesce then
    return table_used > 0 & m_snoops_open < POOL;
  end;
  if mode != Triple & mode != Dual then
    return false;
  end;
  if engine = HoldOff | engine = FinalWait | engine = FinalRead
     | engine = FinalWrite | engine = Restore | engine = Releasing then
    return false;
  end;
  return pool_used < POOL;
end;

function majority_halted(): boolean;
begin
  for c: Core do
    if voting[c] & !cores[c].halted then
      return false;
    end;
  end;
  return true;
end;

function request_beats_held(): boolean;
begin
  for s: Slot do
    if s < log_count then
      for c: Core do
        if log[s].out[c][AR].valid | log[s].out[c][AW].valid | log[s].out[c][W].valid then
          return true;
        end;
      end;
    end;
  end;
  return egress[AR].len > 0 | egress[AW].len > 0 | egress[W].len > 0;
end;

function egress_empty(): boolean;
begin
  for ch: Channel do
    if egress[ch].len > 0 then
      return false;
    end;
  end;
  return true;
end;

-- A core needs a new bundle only to send a beat or to reach its next step.
-- A core that only waits for R or B does not.
function core_busy(): boolean;
begin
  for c: Core do
    alias s: cores[c] do
      if !s.in_reset then
        if s.snoop_pending | s.cd_left > 0 | s.arch.rack_due | s.arch.wack_due then
          return true;
        end;
        if !s.halted & s.halt_req
           & (s.arch.program = IssueRead | s.arch.program = Done) then
          return true;
        end;
        if !s.halted & (s.arch.program = IssueRead | s.arch.program = IssueWrite
                        | s.arch.program = WriteData) then
          return true;
        end;
        if s.arch.program = Waiting & s.arch.read_done & s.arch.write_done then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function other_queued(): boolean;
begin
  for i: 0..2 do
    if i < ic_count then
      if ic_queue[i] = Other then
        return true;
      end;
    end;
  end;
  return false;
end;

function grants_outstanding(ch: Channel): 0..LOG_DEPTH;
var n: 0..LOG_DEPTH;
begin
  n := 0;
  for s: Slot do
    if s < log_count then
      if log[s].grant[ch] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function beats_held(c: Core; ch: Channel): 0..LOG_DEPTH;
var n: 0..LOG_DEPTH;
begin
  n := 0;
  for s: Slot do
    if s < seen[c] then
      if log[s].out[c][ch].valid then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- queues

procedure Push(ch: Channel; w: Word);
begin
  assert egress[ch].len < CAPACITY "skew FIFO overflow";
  egress[ch].word[egress[ch].len] := w;
  egress[ch].len := egress[ch].len + 1;
end;

procedure Pop(ch: Channel);
begin
  for i: 0..CAPACITY - 2 do
    if i + 1 < egress[ch].len then
      egress[ch].word[i] := egress[ch].word[i + 1];
    end;
  end;
  egress[ch].len := egress[ch].len - 1;
  undefine egress[ch].word[egress[ch].len];
end;

procedure Flush(ch: Channel);
begin
  egress[ch].len := 0;
  undefine egress[ch].word;
end;

procedure ReturnCredit(ch: Channel);
begin
  assert credit[ch] > 0 "credit returned twice";
  credit[ch] := credit[ch] - 1;
end;

procedure IcPop();
begin
  for i: 0..1 do
    if i + 1 < ic_count then
      ic_queue[i] := ic_queue[i + 1];
    end;
  end;
  ic_count := ic_count - 1;
  undefine ic_queue[ic_count];
end;

-- interconnect receives the hub's beats

procedure OtherTakesLine(v: Value);
begin
  cluster_holds := false;
  other_holds := true;
  other_data := (v + 1) % 3;
  undefine given;
  ic_snoop := SnoopIdle;
  IcPop();
end;

procedure IcReceive(ch: Channel; w: Word);
begin
  assert w != BAD "corrupted beat reached the m_ port";
  if ch = AR then
    assert ic_count < 3 "read request queue full";
    for i: 0..2 do
      if i < ic_count then
        assert ic_queue[i] != Cluster "second read from the cluster";
      end;
    end;
    ic_queue[ic_count] := Cluster;
    ic_count := ic_count + 1;
  elsif ch = AW then
    assert !write_open "AW while a write is open";
    write_open := true;
    ic_w_left := BURST;
  elsif ch = W then
    assert write_open & ic_w_left > 0 "W beat without an open write";
    assert w = WRITE_WORD | w = ZERO "W beat with a wrong word";
    ic_w_left := ic_w_left - 1;
    if ic_w_left = 0 then
      b_offer := true;
    end;
  elsif ch = CR then
    assert ic_snoop = SnoopWaitCR "CR without an open snoop";
    if w = DIRTY then
      assert cluster_holds | line_lost "CR passes data for a line the cluster does not own";
      ic_snoop := SnoopWaitCD;
      ic_cd_left := BURST;
    elsif w = CLEAN then
      assert !cluster_holds | line_lost "clean CR for a line the cluster owns dirty";
      OtherTakesLine(memory);
    else
      assert w = FAILED "CR with a wrong word";
      if cluster_holds then
        line_lost := true;
      end;
      OtherTakesLine(memory);
    end;
  elsif ch = CD then
    assert ic_snoop = SnoopWaitCD & ic_cd_left > 0 "CD beat without a CR that promised data";
    if w = ZERO then
      line_lost := true;
    elsif !line_lost then
      assert w = (given + 1) % 3 "stale data in a CD beat";
    end;
    ic_cd_left := ic_cd_left - 1;
    if ic_cd_left = 0 then
      if !line_lost then
        memory := w;
      end;
      OtherTakesLine(memory);
    end;
  elsif ch = RACK then
    assert ic_rack_owed > 0 "RACK without a read";
    ic_rack_owed := ic_rack_owed - 1;
  else
    assert ic_wack_owed > 0 "WACK without a write";
    ic_wack_owed := ic_wack_owed - 1;
  end;
end;

procedure TakeReadData();
begin
  assert r_offer "no read data";
  given := r_data;
  cluster_holds := true;
  r_offer := false;
  undefine r_data;
  ic_rack_owed := ic_rack_owed + 1;
  IcPop();
  table_used := table_used - 1;
  racks_owed := racks_owed + 1;
end;

procedure TakeWriteResp();
begin
  assert b_offer "no write response";
  b_offer := false;
  write_open := false;
  ic_wack_owed := ic_wack_owed + 1;
  table_used := table_used - 1;
  wacks_owed := wacks_owed + 1;
end;

procedure TakeSnoop();
begin
  assert ic_snoop = SnoopOffered "no snoop";
  ic_snoop := SnoopWaitCR;
  m_cr_owed := m_cr_owed + 1;
  m_snoops_open := m_snoops_open + 1;
  if mode != Quiesce then
    pool_used := pool_used + 1;
    pool_cr_voted := false;
    if set_read then
      recopy := true;
    end;
  end;
end;

-- hub issues a voted beat on m_

procedure Issue(ch: Channel);
var w: Word;
begin
  w := egress[ch].word[0];
  Pop(ch);
  if mode != Quiesce then
    ReturnCredit(ch);
  end;
  if ch = AR | ch = AW then
    table_used := table_used + 1;
  end;
  if ch = AW then
    m_w_left := BURST;
  elsif ch = W then
    m_w_left := m_w_left - 1;
  elsif ch = CR then
    m_cr_owed := m_cr_owed - 1;
    if w = DIRTY then
      m_cd_owed := BURST;
    else
      m_snoops_open := m_snoops_open - 1;
    end;
  elsif ch = CD then
    m_cd_owed := m_cd_owed - 1;
    if m_cd_owed = 0 then
      m_snoops_open := m_snoops_open - 1;
    end;
  end;
  IcReceive(ch, w);
end;

-- core

procedure ResetCore(c: Core);
begin
  clear cores[c];
  cores[c].arch.program := IssueRead;
  undefine cores[c].line.data;
  undefine cores[c].cd_data;
  cores[c].halted := true;
  cores[c].in_reset := true;
end;

procedure Emit(c: Core; var t: Tick; ch: Channel; w: Word);
begin
  t.out[c][ch].valid := true;
  t.out[c][ch].word := w;
end;

-- Outputs come from the state before this bundle's event, so a snoop
-- changes the tag at least one bundle after it reaches the core.
procedure CoreTick(c: Core; var t: Tick);
begin
  alias s: cores[c] do
    if s.in_reset then
      return;
    end;

    -- halt at an instruction boundary with nothing outstanding
    if s.halt_req & !s.halted
       & (s.arch.program = IssueRead | s.arch.program = Done)
       & !s.arch.rack_due & !s.arch.wack_due then
      s.halted := true;
    end;

    -- requests
    if t.grant[AR] & !s.halted & s.arch.program = IssueRead then
      Emit(c, t, AR, 0);
      s.arch.read_pending := true;
      s.arch.program := IssueWrite;
    end;
    if t.grant[AW] & s.arch.program = IssueWrite then
      Emit(c, t, AW, 0);
      s.arch.write_pending := true;
      s.arch.program := WriteData;
    end;
    if t.grant[W] & s.arch.program = WriteData then
      Emit(c, t, W, WRITE_WORD);
      s.arch.w_sent := s.arch.w_sent + 1;
      if s.arch.w_sent = BURST then
        s.arch.program := Waiting;
        s.arch.w_sent := 0;
      end;
    end;

    -- snoop response, tag changes with the CR
    if t.grant[CR] & s.snoop_pending then
      s.snoop_pending := false;
      if s.line.valid then
        Emit(c, t, CR, DIRTY);
        s.cd_left := BURST;
        s.cd_data := s.line.data;
      else
        Emit(c, t, CR, CLEAN);
      end;
      s.line.valid := false;
      undefine s.line.data;
    end;
    if t.grant[CD] & s.cd_left > 0 then
      Emit(c, t, CD, s.cd_data);
      s.cd_left := s.cd_left - 1;
      if s.cd_left = 0 then
        undefine s.cd_data;
      end;
    end;

    -- acknowledgements
    if s.arch.rack_due then
      Emit(c, t, RACK, 0);
      s.arch.rack_due := false;
    end;
    if s.arch.wack_due then
      Emit(c, t, WACK, 0);
      s.arch.wack_due := false;
    end;
    if s.arch.program = Waiting & s.arch.read_done & s.arch.write_done
       & !s.arch.rack_due & !s.arch.wack_due then
      s.arch.program := Done;
    end;

    -- inbound event
    if t.event = ReadData then
      assert s.arch.read_pending "R without an outstanding read";
      s.arch.read_pending := false;
      s.arch.read_done := true;
      s.arch.rack_due := true;
      s.line.valid := true;
      s.line.data := (t.data + 1) % 3;
    elsif t.event = WriteResp then
      assert s.arch.write_pending "B without an outstanding write";
      s.arch.write_pending := false;
      s.arch.write_done := true;
      s.arch.wack_due := true;
    elsif t.event = Snoop then
      assert !s.snoop_pending & s.cd_left = 0 "snoop while one is open";
      assert !s.arch.rack_due "snoop before the RACK of the read";
      s.snoop_pending := true;
    elsif t.event = HaltCmd then
      s.halt_req := true;
    elsif t.event = ReleaseCmd then
      assert s.halted "release of a running core";
      s.halted := false;
      s.halt_req := false;
    end;
  end;
end;

-- Kind 0 corrupts a beat or adds one, kind 1 drops a beat. Two faults
-- that are both still unvoted in triple mode would outvote the good core,
-- so a second fault waits until the first has been seen.
procedure Inject(c: Core; var t: Tick; ch: Channel; kind: 0..1);
begin
  if t.out[c][ch].valid then
    if kind = 0 then
      t.out[c][ch].word := BAD;
    else
      t.out[c][ch].valid := false;
      undefine t.out[c][ch].word;
    end;
    faults_left := faults_left - 1;
    latent := mode = Triple;
  elsif kind = 0 & (!granted_channel(ch) | t.grant[ch]) then
    Emit(c, t, ch, BAD);
    faults_left := faults_left - 1;
    latent := mode = Triple;
  end;
end;

-- The vote masks a fault whatever its channel, so faults go on two channels
-- only: W (a granted data beat) and RACK (possible in every bundle).
function fault_site(ch: Channel): boolean;
begin
  return ch = W | ch = RACK;
end;

function fault_allowed(c: Core): boolean;
begin
  return faults_left > 0 & !latent & voting[c] & !cores[c].in_reset;
end;

-- modes

procedure EnterQuiesce();
begin
  mode := Quiesce;
  engine := Idle;
  halt_pending := false;
  release_pending := false;
  Flush(AR);
  Flush(AW);
  Flush(W);
  undefine staged;
end;

procedure Drop(d: Core);
begin
  voting[d] := false;
  latent := false;
  ResetCore(d);
  mode := Dual;
  if resync_enabled then
    engine := Halting;
    halt_pending := true;
    set_read := false;
    recopy := false;
  end;
end;

-- vote on the oldest bundle, when the latest configured core has taken it

procedure VoteTick(var t: Tick);
var
  flagged: array[Core] of boolean;
  split: boolean;
  result: array[Channel] of Beat;
  a: Core;
  b: Core;
  drops: 0..3;
  dropped: Core;
begin
  split := false;
  for c: Core do
    flagged[c] := false;
  end;
  a := lead();
  b := last_voter();

  for ch: Channel do
    if voter_count() = 3 then
      if same(t.out[0][ch], t.out[1][ch]) then
        result[ch] := t.out[0][ch];
        if !same(t.out[0][ch], t.out[2][ch]) then
          flagged[2] := true;
        end;
      elsif same(t.out[0][ch], t.out[2][ch]) then
        result[ch] := t.out[0][ch];
        flagged[1] := true;
      elsif same(t.out[1][ch], t.out[2][ch]) then
        result[ch] := t.out[1][ch];
        flagged[0] := true;
      else
        split := true;
      end;
    else
      if same(t.out[a][ch], t.out[b][ch]) then
        result[ch] := t.out[a][ch];
      else
        split := true;
      end;
    end;
  end;

  drops := 0;
  for c: Core do
    if flagged[c] then
      drops := drops + 1;
      dropped := c;
    end;
  end;
  if split | drops > 1 then
    EnterQuiesce();
    return;
  end;
  if drops = 1 then
    Drop(dropped);
  end;

  for ch: Channel do
    if ch = RACK | ch = WACK then
      if result[ch].valid then
        if ch = RACK then
          racks_owed := racks_owed - 1;
        else
          wacks_owed := wacks_owed - 1;
        end;
        IcReceive(ch, result[ch].word);
      end;
    elsif t.grant[ch] then
      if result[ch].valid then
        Push(ch, result[ch].word);
        if ch = CR then
          assert pool_used > 0 & !pool_cr_voted "CR voted without an open snoop";
          pool_cr_voted := true;
          if result[ch].word = DIRTY then
            pool_cd_left := BURST;
          else
            pool_used := pool_used - 1;
            pool_cr_voted := false;
          end;
        elsif ch = CD then
          assert pool_cr_voted & pool_cd_left > 0 "CD voted without a CR that promised data";
          pool_cd_left := pool_cd_left - 1;
          if pool_cd_left = 0 then
            pool_used := pool_used - 1;
            pool_cr_voted := false;
          end;
        end;
      else
        ReturnCredit(ch);
      end;
    else
      assert !result[ch].valid "beat in a slot that was not granted";
    end;
  end;
end;

procedure Retire();
begin
  for s: Slot do
    if s + 1 < log_count then
      log[s] := log[s + 1];
    end;
  end;
  log_count := log_count - 1;
  undefine log[log_count];
  for c: Core do
    if seen[c] > 0 then
      seen[c] := seen[c] - 1;
    end;
  end;
end;

-- start

-- The number of faults is fixed at the start. Otherwise a later fault,
-- quiesce and reset request would hide a deadlock from the liveness check.
ruleset enable: boolean; budget: 0..FAULTS do
startstate "reset"
begin
  mode := Triple;
  spread := Staggered;
  engine := Idle;
  resync_enabled := enable;
  faults_left := budget;
  latent := false;
  halt_pending := false;
  release_pending := false;
  for ch: Channel do
    credit[ch] := 0;
    Flush(ch);
  end;
  table_used := 0;
  racks_owed := 0;
  wacks_owed := 0;
  pool_used := 0;
  pool_cr_voted := false;
  pool_cd_left := 0;
  set_read := false;
  recopy := false;
  undefine staged;
  m_w_left := 0;
  m_cr_owed := 0;
  m_cd_owed := 0;
  m_snoops_open := 0;
  undefine log;
  log_count := 0;
  for c: Core do
    voting[c] := true;
    seen[c] := 0;
    ResetCore(c);
    cores[c].halted := false;
    cores[c].in_reset := false;
  end;
  undefine ic_queue;
  ic_count := 0;
  ic_snoop := SnoopIdle;
  ic_cd_left := 0;
  other_issued := 0;
  other_holds := false;
  undefine other_data;
  memory := 0;
  cluster_holds := false;
  undefine given;
  line_lost := false;
  r_offer := false;
  undefine r_data;
  b_offer := false;
  write_open := false;
  ic_w_left := 0;
  ic_rack_owed := 0;
  ic_wack_owed := 0;
end;
end;

-- hub writes one inbound bundle; grants follow the credit counters
-- Idle bundles are written only while a core has something to send. This
-- removes runs of idle bundles that differ only in their grants.

ruleset ev: Event do
rule "write bundle"
  (mode = Triple | mode = Dual) & log_count < LOG_DEPTH
  & ((ev = NoEvent & core_busy())
     | (ev = ReadData & r_offer)
     | (ev = WriteResp & b_offer)
     | (ev = Snoop & ic_snoop = SnoopOffered & ac_ready())
     | (ev = HaltCmd & halt_pending)
     | (ev = ReleaseCmd & release_pending))
==>
var t: Tick;
    r: Core;
begin
  undefine t;
  for ch: Channel do
    t.grant[ch] := granted_channel(ch) & credit[ch] < CAPACITY;
    if t.grant[ch] then
      credit[ch] := credit[ch] + 1;
    end;
    for c: Core do
      t.out[c][ch].valid := false;
    end;
  end;
  t.event := ev;
  if ev = ReadData then
    t.data := r_data;
    TakeReadData();
  elsif ev = WriteResp then
    TakeWriteResp();
  elsif ev = Snoop then
    TakeSnoop();
  elsif ev = HaltCmd then
    halt_pending := false;
  elsif ev = ReleaseCmd then
    r := restored();
    for c: Core do
      if voting[c] then
        assert cores[c].arch = cores[r].arch "restored registers differ from the majority";
        assert same_line(cores[c].line, cores[r].line) "restored line differs from the majority";
      end;
    end;
    release_pending := false;
    voting[r] := true;
    mode := Triple;
    engine := Idle;
  end;
  log[log_count] := t;
  log_count := log_count + 1;
end;
end;

-- cores take bundles in the order of their configured offsets

ruleset c: Core; ch: Channel; kind: 0..2 do
rule "core takes bundle"
  (mode = Triple | mode = Dual) & spread = Staggered
  & seen[c] < log_count & (c = 0 | seen[c - 1] > seen[c])
  & (kind = 2 | (fault_allowed(c) & fault_site(ch)))
  & (kind != 2 | ch = AR)
==>
begin
  CoreTick(c, log[seen[c]]);
  if kind != 2 then
    Inject(c, log[seen[c]], ch, kind);
  end;
  seen[c] := seen[c] + 1;
  if c = 2 then
    VoteTick(log[0]);
    Retire();
  end;
end;
end;

-- equal offsets during the copy: both majority cores take a bundle together

ruleset ch: Channel; kind: 0..2; victim: Core do
rule "majority takes bundle"
  (mode = Triple | mode = Dual) & spread = Equal & log_count > 0
  & (kind = 2 | (fault_allowed(victim) & fault_site(ch)))
  & (kind != 2 | (ch = AR & victim = 0))
==>
begin
  for c: Core do
    if voting[c] then
      CoreTick(c, log[0]);
    end;
  end;
  if kind != 2 then
    Inject(victim, log[0], ch, kind);
  end;
  VoteTick(log[0]);
  Retire();
end;
end;

-- egress to the m_ port

ruleset ch: Channel do
rule "issue on m_"
  (mode = Triple | mode = Dual | mode = Quiesce) & granted_channel(ch) & egress[ch].len > 0
  & (ch != AR | table_used < TABLE)
  & (ch != AW | table_used < TABLE)
  & (ch != W | (write_open & ic_w_left > 0))
  & (ch != CD | (ic_snoop = SnoopWaitCD & ic_cd_left > 0))
==>
begin
  Issue(ch);
end;
end;

-- resynchronization

rule "majority halted, requests drained"
  engine = Halting & !halt_pending & majority_halted()
  & !request_beats_held() & table_used = 0
==>
begin
  engine := HoldOff;
end;

rule "offsets made equal"
  engine = HoldOff & pool_used = 0 & racks_owed = 0 & wacks_owed = 0
  & egress_empty() & log_count = 0
==>
begin
  spread := Equal;
  for c: Core do
    seen[c] := 0;
  end;
  engine := CopyRegisters;
end;

rule "copy registers"
  engine = CopyRegisters
==>
var a: Core;
    b: Core;
begin
  a := lead();
  b := last_voter();
  assert cores[a].arch = cores[b].arch "majority registers differ";
  cores[restored()].arch := cores[a].arch;
  engine := CopyRead;
end;

rule "read set"
  engine = CopyRead | engine = FinalRead
==>
var a: Core;
    b: Core;
begin
  a := lead();
  b := last_voter();
  assert same_line(cores[a].line, cores[b].line) "majority lines differ";
  staged := cores[a].line;
  if pool_used > 0 then
    recopy := true;
  end;
  set_read := true;
  if engine = CopyRead then
    engine := CopyWrite;
  else
    engine := FinalWrite;
  end;
end;

rule "write set"
  engine = CopyWrite | engine = FinalWrite
==>
begin
  cores[restored()].line := staged;
  undefine staged;
  engine := FinalWait;
end;

rule "final pass"
  engine = FinalWait & pool_used = 0 & egress_empty() & log_count = 0
==>
begin
  if recopy then
    recopy := false;
    engine := FinalRead;
  else
    engine := Restore;
  end;
end;

rule "offsets restored"
  engine = Restore & log_count = 0
==>
var r: Core;
begin
  spread := Staggered;
  r := restored();
  cores[r].in_reset := false;
  for c: Core do
    seen[c] := 0;
  end;
  release_pending := true;
  engine := Releasing;
end;

-- quiesce after a second disagreement

rule "quiesce: take read data"
  mode = Quiesce & r_offer
==>
begin
  TakeReadData();
end;

rule "quiesce: take write response"
  mode = Quiesce & b_offer
==>
begin
  TakeWriteResp();
end;

rule "quiesce: take snoop"
  mode = Quiesce & ic_snoop = SnoopOffered & ac_ready()
==>
begin
  TakeSnoop();
end;

rule "quiesce: W with strobes 0"
  mode = Quiesce & m_w_left > 0 & write_open & ic_w_left > 0
==>
begin
  m_w_left := m_w_left - 1;
  IcReceive(W, ZERO);
end;

rule "quiesce: CR error"
  mode = Quiesce & m_cr_owed > 0 & egress[CR].len = 0 & m_cd_owed = 0
  & ic_snoop = SnoopWaitCR
==>
begin
  m_cr_owed := m_cr_owed - 1;
  m_snoops_open := m_snoops_open - 1;
  IcReceive(CR, FAILED);
end;

rule "quiesce: finish CD burst"
  mode = Quiesce & m_cd_owed > 0 & egress[CD].len = 0 & ic_snoop = SnoopWaitCD
==>
begin
  m_cd_owed := m_cd_owed - 1;
  if m_cd_owed = 0 then
    m_snoops_open := m_snoops_open - 1;
  end;
  IcReceive(CD, ZERO);
end;

rule "quiesce: RACK"
  mode = Quiesce & racks_owed > 0
==>
begin
  racks_owed := racks_owed - 1;
  IcReceive(RACK, 0);
end;

rule "quiesce: WACK"
  mode = Quiesce & wacks_owed > 0
==>
begin
  wacks_owed := wacks_owed - 1;
  IcReceive(WACK, 0);
end;

rule "sys_reset_req"
  mode = Quiesce & table_used = 0 & m_w_left = 0 & m_cr_owed = 0 & m_cd_owed = 0
  & m_snoops_open = 0 & racks_owed = 0 & wacks_owed = 0 & egress_empty()
==>
begin
  assert !write_open & ic_rack_owed = 0 & ic_wack_owed = 0
         & ic_snoop != SnoopWaitCR & ic_snoop != SnoopWaitCD
         "m_ port left with a half-done transaction";
  mode := ResetRequested;
end;

function finished(): boolean;
begin
  return mode = ResetRequested
    | (engine = Idle & ic_count = 0 & !r_offer & !b_offer & !write_open
       & ic_snoop = SnoopIdle & ic_rack_owed = 0 & ic_wack_owed = 0
       & forall c: Core do voting[c] -> cores[c].arch.program = Done end);
end;

rule "finished"
  finished()
==>
begin
end;

-- interconnect and the other cluster

rule "other cluster: ReadUnique"
  other_issued < OTHER_REQUESTS & !other_holds & !other_queued() & ic_count < 3
==>
begin
  other_issued := other_issued + 1;
  ic_queue[ic_count] := Other;
  ic_count := ic_count + 1;
end;

-- A snoop to the line waits for the cluster's RACK of its last read.
rule "interconnect: snoop the cluster"
  ic_count > 0 & ic_queue[0] = Other & ic_snoop = SnoopIdle & ic_rack_owed = 0
==>
begin
  ic_snoop := SnoopOffered;
end;

rule "interconnect: answer the cluster"
  ic_count > 0 & ic_queue[0] = Cluster & !r_offer
==>
begin
  if other_holds then
    memory := other_data;
    other_holds := false;
    undefine other_data;
  end;
  r_offer := true;
  r_data := memory;
end;

-- checks

invariant "credits match outstanding grants"
  (mode = Triple | mode = Dual) ->
  forall ch: Channel do
    granted_channel(ch) -> credit[ch] = egress[ch].len + grants_outstanding(ch)
  end;

invariant "skew FIFO within capacity"
  forall c: Core do
    forall ch: Channel do
      granted_channel(ch) -> egress[ch].len + beats_held(c, ch) <= CAPACITY
    end
  end;

invariant "ownership"
  !(cluster_holds & other_holds);

liveness "cluster finishes or resets"
  finished();
