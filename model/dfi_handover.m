-- SIZES AND TIMING
-- One subchannel, two banks. Times are core cycles, scaled down so that every
-- counter stays small, with the order of the real values kept.
const
  BANKS: 2;
  ROWS: 2;
  ROW_BURSTS: 2;                   -- RD bursts in a row
  T_RP: 2;
  T_RAS: 3;
  T_RTP: 1;
  T_RFC: 5;
  T_RL: 3;
  BURST_CYCLES: 2;                 -- data cycles of one burst, also tCCD
  RETURN_MARGIN: 4;                -- T_RL + 6 in the design, scaled to 2-cycle bursts
  T_GRANT: 5;
  MC_RESET_CYCLES: 5;
  RETURN_DEPTH: T_RL + BURST_CYCLES - 1;
  READ_WAIT: T_RL + RETURN_MARGIN;

  -- Protocol choices. Setting one to false restores the text of the
  -- specification that the model showed to fail.
  GRANT_WITHOUT_READS: true;       -- the controller grants only with its reads returned
  RECOVERY_ONLY_AFTER_ACT: true;   -- the recovery sends PREab only after an engine ACT

type
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Burst: 0..ROW_BURSTS;
  ActTimer: 0..T_RAS;
  RtpTimer: 0..T_RTP;
  PreTimer: 0..T_RP;
  RefTimer: 0..T_RFC;
  CcdTimer: 0..BURST_CYCLES;
  ReadTimer: 0..READ_WAIT;
  GrantTimer: 0..T_GRANT;
  ResetTimer: 0..MC_RESET_CYCLES;
  Words: 0..RETURN_DEPTH;
  Slot: 0..RETURN_DEPTH-1;

  Side: enum { CTL, ENG };
  Source: enum { NO_DATA, CTL_DATA, ENG_DATA };
  Command: enum { NO_CMD, ACT, RD, PRE, PREAB, REFAB };

  CtlState: enum { CS_RESET, CS_INIT, CS_OWN, CS_GRANTED, CS_TAKEBACK };
  EngState: enum { ES_IDLE, ES_REQ, ES_WAIT, ES_SCAN, ES_RESET };
  RecState: enum { RS_OFF, RS_WAIT, RS_SETTLE };

  CtlChoice: enum { CC_NOP, CC_ACT, CC_RD, CC_PRE, CC_PREAB, CC_REFAB, CC_GRANT, CC_TAKEBACK };
  EngChoice: enum { EC_NOP, EC_REQ, EC_ACT, EC_RD, EC_PRE, EC_FINISH };
  EnvChoice: enum { EV_NONE, EV_RST, EV_RST_RELEASE, EV_MC_RST, EV_CALM };

  DramBank: record
    open: boolean;
    row: Row;                      -- undefined while closed
    opener: Side;                  -- undefined while closed
    sinceAct: ActTimer;            -- undefined while closed
    sinceRd: RtpTimer;             -- undefined while closed
    sincePre: PreTimer;            -- undefined while open
  end;

  CtlBank: record
    open: boolean;
    sinceAct: ActTimer;
    sinceRd: RtpTimer;
    sincePre: PreTimer;
  end;

  EngBank: record
    open: boolean;
    row: Row;
    bursts: Burst;
    sinceAct: ActTimer;
    sinceRd: RtpTimer;
    sincePre: PreTimer;
  end;

var
  -- DRAM and its read return
  dram: array [Bank] of DramBank;
  sinceRef: RefTimer;
  busSinceRd: CcdTimer;
  returns: array [Slot] of Source;

  -- wires between controller, multiplexer and engine
  req: boolean;                    -- mc_scan_req
  gnt: boolean;                    -- mc_scan_gnt
  rstLow: boolean;                 -- rst_n asserted
  mcReset: ResetTimer;             -- cycles of mc_rst_n left

  -- memory controller
  ctl: record
    state: CtlState;
    bank: array [Bank] of CtlBank;
    sinceRef: RefTimer;
    sinceRd: CcdTimer;
    words: Words;
  end;

  -- sequencer
  eng: record
    state: EngState;
    draining: boolean;
    grantWait: GrantTimer;
    bank: array [Bank] of EngBank;
    sinceRd: ReadTimer;
    sincePre: PreTimer;
    words: Words;
  end;

  -- DFI multiplexer and recovery, on mc_rst_n
  mux: record
    owner: Side;
    recovery: RecState;
    settle: PreTimer;
    engineActed: boolean;
    sinceAct: ActTimer;
    sinceRd: ReadTimer;
  end;

  -- no further reset once set, so that liveness is checked without them
  calm: boolean;

-- FUNCTIONS
function Reached(t: 0..15; limit: 0..15): boolean;
begin
  return t >= limit;
end;

function CtlOwns(): boolean;
begin
  return ctl.state = CS_OWN | ((ctl.state = CS_GRANTED | ctl.state = CS_TAKEBACK) & !req);
end;

function EngHolds(): boolean;
begin
  return eng.state = ES_WAIT | eng.state = ES_SCAN | mux.recovery != RS_OFF;
end;

function CtlAllClosed(): boolean;
begin
  return CtlOwns() & forall b: Bank do !ctl.bank[b].open | ctl.state != CS_OWN end;
end;

function EngDraining(): boolean;
begin
  return eng.draining | !gnt;
end;

function EngAllClosed(): boolean;
begin
  return forall b: Bank do !eng.bank[b].open end;
end;

function EngMayRelease(): boolean;
begin
  return (eng.state = ES_SCAN | eng.state = ES_WAIT) & EngDraining() & EngAllClosed()
         & Reached(eng.sincePre, T_RP) & Reached(eng.sinceRd, READ_WAIT);
end;

-- CONTROLLER CHOICES
function CtlLegal(c: CtlChoice; b: Bank): boolean;
var closed: boolean;
begin
  if c != CC_ACT & c != CC_RD & c != CC_PRE & b != 0 then
    return false;
  end;
  if mcReset > 0 then
    return c = CC_NOP;
  end;
  if ctl.state = CS_INIT then
    return c = CC_NOP | c = CC_PREAB;
  end;
  if !CtlOwns() then
    return c = CC_NOP | (c = CC_TAKEBACK & ctl.state = CS_GRANTED);
  end;

  -- a controller that has just seen mc_scan_req fall holds every bank closed
  closed := ctl.state != CS_OWN | !ctl.bank[b].open;
  switch c
  case CC_NOP:
    return true;
  case CC_ACT:
    return closed & Reached(ctl.bank[b].sincePre, T_RP) & Reached(ctl.sinceRef, T_RFC);
  case CC_RD:
    return !closed & Reached(ctl.sinceRd, BURST_CYCLES);
  case CC_PRE:
    return !closed & Reached(ctl.bank[b].sinceAct, T_RAS) & Reached(ctl.bank[b].sinceRd, T_RTP);
  case CC_PREAB:
    return Reached(ctl.sinceRef, T_RFC)
           & forall x: Bank do
               ctl.state != CS_OWN | !ctl.bank[x].open
               | (Reached(ctl.bank[x].sinceAct, T_RAS) & Reached(ctl.bank[x].sinceRd, T_RTP))
             end;
  case CC_REFAB:
    return Reached(ctl.sinceRef, T_RFC)
           & forall x: Bank do
               (ctl.state != CS_OWN | !ctl.bank[x].open) & Reached(ctl.bank[x].sincePre, T_RP)
             end;
  case CC_GRANT:
    return ctl.state = CS_OWN & req & CtlAllClosed() & (!GRANT_WITHOUT_READS | ctl.words = 0);
  else
    return false;
  end;
end;

-- ENGINE CHOICES
function EngLegal(c: EngChoice; b: Bank; r: Row): boolean;
begin
  if c != EC_ACT & r != 0 then
    return false;
  end;
  if c != EC_ACT & c != EC_RD & c != EC_PRE & b != 0 then
    return false;
  end;
  if c = EC_NOP then
    return true;
  end;
  if rstLow | mcReset > 0 then
    return false;
  end;
  if c = EC_REQ then
    return eng.state = ES_IDLE & !gnt & mux.recovery = RS_OFF;
  end;
  if eng.state != ES_SCAN | EngMayRelease() then
    return false;
  end;
  switch c
  case EC_ACT:
    return !EngDraining() & !eng.bank[b].open & Reached(eng.bank[b].sincePre, T_RP);
  case EC_RD:
    return eng.bank[b].open & eng.bank[b].bursts < ROW_BURSTS
           & (!EngDraining() | eng.bank[b].bursts > 0)
           & Reached(eng.sinceRd, BURST_CYCLES);
  case EC_PRE:
    -- a row in which a RD was issued is read to its end first
    return eng.bank[b].open
           & (eng.bank[b].bursts = ROW_BURSTS | (EngDraining() & eng.bank[b].bursts = 0))
           & Reached(eng.bank[b].sinceAct, T_RAS) & Reached(eng.bank[b].sinceRd, T_RTP);
  case EC_FINISH:
    return !eng.draining;
  else
    return false;
  end;
end;

function EnvLegal(v: EnvChoice): boolean;
begin
  switch v
  case EV_NONE:
    return true;
  case EV_RST:
    return !calm & !rstLow;
  case EV_RST_RELEASE:
    return rstLow;
  case EV_MC_RST:
    return !calm & mcReset = 0;
  case EV_CALM:
    return !calm;
  else
    return false;
  end;
end;

-- DRAM CHECKS
procedure ReturnData(src: Source);
begin
  for i: Slot do
    if i >= T_RL - 1 & i < T_RL - 1 + BURST_CYCLES then
      if returns[i] != NO_DATA then
        error "read bursts collide on the data bus";
      end;
      returns[i] := src;
    end;
  end;
end;

procedure DramCommand(cmd: Command; b: Bank; r: Row; s: Side);
begin
  switch cmd
  case NO_CMD:
  case ACT:
    if dram[b].open then error "ACT to an open bank"; end;
    if !Reached(dram[b].sincePre, T_RP) then error "ACT inside tRP"; end;
    if !Reached(sinceRef, T_RFC) then error "ACT inside tRFC"; end;
    dram[b].open := true;
    dram[b].row := r;
    dram[b].opener := s;
    dram[b].sinceAct := 0;
    dram[b].sinceRd := T_RTP;
    undefine dram[b].sincePre;
  case RD:
    if !dram[b].open then error "RD to a closed bank"; end;
    if dram[b].opener != s | dram[b].row != r then error "RD to a row that its owner did not open"; end;
    if !Reached(busSinceRd, BURST_CYCLES) then error "RD inside tCCD"; end;
    dram[b].sinceRd := 0;
    busSinceRd := 0;
    ReturnData(s = CTL ? CTL_DATA : ENG_DATA);
  case PRE:
    if !dram[b].open then error "PRE to a closed bank"; end;
    if !Reached(dram[b].sinceAct, T_RAS) then error "PRE inside tRAS"; end;
    if !Reached(dram[b].sinceRd, T_RTP) then error "PRE inside tRTP"; end;
    dram[b].open := false;
    undefine dram[b].row;
    undefine dram[b].opener;
    undefine dram[b].sinceAct;
    undefine dram[b].sinceRd;
    dram[b].sincePre := 0;
  case PREAB:
    if !Reached(sinceRef, T_RFC) then error "PREab inside tRFC"; end;
    for x: Bank do
      if dram[x].open then
        if !Reached(dram[x].sinceAct, T_RAS) then error "PREab inside tRAS"; end;
        if !Reached(dram[x].sinceRd, T_RTP) then error "PREab inside tRTP"; end;
        dram[x].open := false;
        undefine dram[x].row;
        undefine dram[x].opener;
        undefine dram[x].sinceAct;
        undefine dram[x].sinceRd;
        dram[x].sincePre := 0;
      end;
    end;
  case REFAB:
    if !Reached(sinceRef, T_RFC) then error "REFab inside tRFC"; end;
    for x: Bank do
      if dram[x].open then error "REFab with a bank open"; end;
      if !Reached(dram[x].sincePre, T_RP) then error "REFab inside tRP"; end;
    end;
    sinceRef := 0;
  end;
end;

-- TIMERS
procedure TickAct(var t: ActTimer);
begin
  if !isundefined(t) & t < T_RAS then t := t + 1; end;
end;

procedure TickRtp(var t: RtpTimer);
begin
  if !isundefined(t) & t < T_RTP then t := t + 1; end;
end;

procedure TickPre(var t: PreTimer);
begin
  if !isundefined(t) & t < T_RP then t := t + 1; end;
end;

procedure TickRead(var t: ReadTimer);
begin
  if !isundefined(t) & t < READ_WAIT then t := t + 1; end;
end;

procedure TickCcd(var t: CcdTimer);
begin
  if !isundefined(t) & t < BURST_CYCLES then t := t + 1; end;
end;

procedure TickAll();
begin
  for b: Bank do
    TickAct(dram[b].sinceAct);
    TickRtp(dram[b].sinceRd);
    TickPre(dram[b].sincePre);
    TickAct(ctl.bank[b].sinceAct);
    TickRtp(ctl.bank[b].sinceRd);
    TickPre(ctl.bank[b].sincePre);
    TickAct(eng.bank[b].sinceAct);
    TickRtp(eng.bank[b].sinceRd);
    TickPre(eng.bank[b].sincePre);
  end;
  if sinceRef < T_RFC then sinceRef := sinceRef + 1; end;
  if !isundefined(ctl.sinceRef) & ctl.sinceRef < T_RFC then ctl.sinceRef := ctl.sinceRef + 1; end;
  TickCcd(busSinceRd);
  TickCcd(ctl.sinceRd);
  TickRead(eng.sinceRd);
  TickPre(eng.sincePre);
  TickAct(mux.sinceAct);
  TickRead(mux.sinceRd);
  TickPre(mux.settle);
  if eng.state = ES_WAIT & eng.grantWait < T_GRANT then
    eng.grantWait := eng.grantWait + 1;
  end;
  if mcReset > 0 then
    mcReset := mcReset - 1;
    if mcReset = 0 then ctl.state := CS_INIT; end;
  end;
end;

-- RESETS
procedure EngineIdle();
begin
  eng.draining := false;
  undefine eng.grantWait;
  undefine eng.bank;
  undefine eng.sinceRd;
  undefine eng.sincePre;
  eng.words := 0;
end;

procedure MuxCountersIdle();
begin
  mux.engineActed := false;
  mux.sinceAct := T_RAS;
  mux.sinceRd := READ_WAIT;
  undefine mux.settle;
end;

procedure ControllerViewClosed();
begin
  for b: Bank do
    ctl.bank[b].open := false;
    undefine ctl.bank[b].sinceAct;
    undefine ctl.bank[b].sinceRd;
  end;
end;

-- ONE CORE CYCLE
ruleset cc: CtlChoice; cb: Bank; ec: EngChoice; eb: Bank; er: Row; ev: EnvChoice do
rule "cycle"
  CtlLegal(cc, cb) & EngLegal(ec, eb, er) & EnvLegal(ev)
  & ((ev != EV_CALM & ev != EV_MC_RST) | (cc = CC_NOP & ec = EC_NOP))
  & (ev != EV_RST | ec = EC_NOP)
==>
var
  ctlCmd: Command;
  ctlBank: Bank;
  engCmd: Command;
  engBank: Bank;
  engRow: Row;
  nextReq: boolean;
  nextGnt: boolean;
  data: Source;
  wasOwner: Side;
  sawReq: boolean;
  sawGnt: boolean;
begin
  ctlCmd := NO_CMD;
  ctlBank := cb;
  engCmd := NO_CMD;
  engBank := eb;
  engRow := er;
  nextReq := req;
  nextGnt := gnt;
  wasOwner := mux.owner;
  sawReq := req;
  sawGnt := gnt;

  -- resets
  switch ev
  case EV_CALM:
    calm := true;
  case EV_RST:
    rstLow := true;
    eng.state := ES_RESET;
    EngineIdle();
    if (mux.owner = ENG | (req & gnt)) & mcReset = 0 then
      if mux.recovery = RS_OFF then
        mux.recovery := RS_WAIT;
      end;
    else
      nextReq := false;
    end;
  case EV_RST_RELEASE:
    rstLow := false;
    eng.state := ES_IDLE;
  case EV_MC_RST:
    mcReset := MC_RESET_CYCLES;
    ctl.state := CS_RESET;
    undefine ctl.bank;
    undefine ctl.sinceRef;
    undefine ctl.sinceRd;
    ctl.words := 0;
    if eng.state != ES_RESET then
      eng.state := ES_IDLE;
    end;
    EngineIdle();
    mux.owner := CTL;
    mux.recovery := RS_OFF;
    MuxCountersIdle();
    nextReq := false;
    nextGnt := false;
  end;

  -- read data reaching the multiplexer
  data := returns[0];
  for i: Slot do
    if i < RETURN_DEPTH - 1 then
      returns[i] := returns[i + 1];
    else
      returns[i] := NO_DATA;
    end;
  end;
  if data != NO_DATA & mcReset = 0 then
    if mux.owner = CTL then
      if data = ENG_DATA then
        error "engine read data delivered to the controller";
      end;
      if ctl.state = CS_RESET | ctl.state = CS_INIT | ctl.words = 0 then
        error "read data the controller did not ask for";
      end;
      ctl.words := ctl.words - 1;
    else
      if data = CTL_DATA then
        error "controller read data delivered to the engine";
      end;
      if mux.recovery = RS_OFF & eng.state != ES_RESET then
        if eng.words = 0 then
          error "read data the engine did not ask for";
        end;
        eng.words := eng.words - 1;
      end;
    end;
  end;

  -- controller
  if mcReset = 0 then
    if (ctl.state = CS_GRANTED | ctl.state = CS_TAKEBACK) & !sawReq then
      ctl.state := CS_OWN;
      nextGnt := false;
      ControllerViewClosed();
    end;
    switch cc
    case CC_NOP:
    case CC_ACT:
      ctlCmd := ACT;
      ctl.bank[cb].open := true;
      ctl.bank[cb].sinceAct := 0;
      ctl.bank[cb].sinceRd := T_RTP;
      undefine ctl.bank[cb].sincePre;
    case CC_RD:
      ctlCmd := RD;
      ctl.bank[cb].sinceRd := 0;
      ctl.sinceRd := 0;
      ctl.words := ctl.words + BURST_CYCLES;
    case CC_PRE:
      ctlCmd := PRE;
      ctl.bank[cb].open := false;
      undefine ctl.bank[cb].sinceAct;
      undefine ctl.bank[cb].sinceRd;
      ctl.bank[cb].sincePre := 0;
    case CC_PREAB:
      ctlCmd := PREAB;
      ctlBank := 0;
      for x: Bank do
        if ctl.state = CS_INIT | ctl.bank[x].open then
          ctl.bank[x].open := false;
          undefine ctl.bank[x].sinceAct;
          undefine ctl.bank[x].sinceRd;
          ctl.bank[x].sincePre := 0;
        end;
      end;
      if ctl.state = CS_INIT then
        -- the controller keeps tRFC of its own last REFab across its reset
        ctl.state := CS_OWN;
        ctl.sinceRef := T_RFC;
        ctl.sinceRd := BURST_CYCLES;
      end;
    case CC_REFAB:
      ctlCmd := REFAB;
      ctl.sinceRef := 0;
    case CC_GRANT:
      ctl.state := CS_GRANTED;
      nextGnt := true;
    case CC_TAKEBACK:
      ctl.state := CS_TAKEBACK;
      nextGnt := false;
    end;
  end;

  -- sequencer
  if !rstLow & mcReset = 0 then
    switch eng.state
    case ES_IDLE:
      if ec = EC_REQ then
        eng.state := ES_REQ;
        nextReq := true;
      end;
    case ES_REQ:
      if sawGnt then
        eng.state := ES_WAIT;
        eng.grantWait := 0;
        eng.draining := false;
        eng.sinceRd := READ_WAIT;
        eng.sincePre := T_RP;
        for b: Bank do
          eng.bank[b].open := false;
          undefine eng.bank[b].row;
          undefine eng.bank[b].bursts;
          undefine eng.bank[b].sinceAct;
          undefine eng.bank[b].sinceRd;
          eng.bank[b].sincePre := T_RP;
        end;
      end;
    case ES_WAIT:
      if !sawGnt then
        -- taken back before the first command
        eng.state := ES_IDLE;
        EngineIdle();
        nextReq := false;
      elsif eng.grantWait = T_GRANT then
        eng.state := ES_SCAN;
        undefine eng.grantWait;
      end;
    case ES_SCAN:
      if EngMayRelease() then
        eng.state := ES_IDLE;
        EngineIdle();
        nextReq := false;
      else
        if !sawGnt then
          eng.draining := true;
        end;
        switch ec
        case EC_ACT:
          engCmd := ACT;
          eng.bank[eb].open := true;
          eng.bank[eb].row := er;
          eng.bank[eb].bursts := 0;
          eng.bank[eb].sinceAct := 0;
          eng.bank[eb].sinceRd := T_RTP;
          undefine eng.bank[eb].sincePre;
        case EC_RD:
          engCmd := RD;
          engRow := eng.bank[eb].row;
          eng.bank[eb].bursts := eng.bank[eb].bursts + 1;
          eng.bank[eb].sinceRd := 0;
          eng.sinceRd := 0;
          eng.words := eng.words + BURST_CYCLES;
        case EC_PRE:
          engCmd := PRE;
          eng.bank[eb].open := false;
          undefine eng.bank[eb].row;
          undefine eng.bank[eb].bursts;
          undefine eng.bank[eb].sinceAct;
          undefine eng.bank[eb].sinceRd;
          eng.bank[eb].sincePre := 0;
          eng.sincePre := 0;
        case EC_FINISH:
          eng.draining := true;
        end;
      end;
    end;
  end;

  -- recovery in the multiplexer
  if mux.recovery = RS_WAIT & mux.owner = ENG then
    if RECOVERY_ONLY_AFTER_ACT & !mux.engineActed then
      mux.recovery := RS_OFF;
      nextReq := false;
    elsif Reached(mux.sinceAct, T_RAS) & Reached(mux.sinceRd, READ_WAIT)
          & Reached(mux.sinceRd, T_RTP) then
      engCmd := PREAB;
      engBank := 0;
      mux.recovery := RS_SETTLE;
      mux.settle := 0;
    end;
  elsif mux.recovery = RS_SETTLE & Reached(mux.settle, T_RP) then
    mux.recovery := RS_OFF;
    nextReq := false;
  end;

  -- command multiplexer
  if ctlCmd != NO_CMD then
    if mux.owner != CTL then
      error "controller command while the engine owns the DFI";
    end;
    DramCommand(ctlCmd, ctlBank, 0, CTL);
  end;
  if engCmd != NO_CMD then
    if mux.owner != ENG then
      error "engine command while the controller owns the DFI";
    end;
    DramCommand(engCmd, engBank, engRow, ENG);
    if engCmd = ACT then
      mux.engineActed := true;
      mux.sinceAct := 0;
    elsif engCmd = RD then
      mux.sinceRd := 0;
    end;
  end;

  -- ownership register
  if mcReset = 0 then
    if nextReq & (mux.owner = ENG | sawGnt) then
      if mux.owner = CTL then
        MuxCountersIdle();
      end;
      mux.owner := ENG;
    else
      mux.owner := CTL;
      if mux.recovery = RS_OFF then
        MuxCountersIdle();
      end;
    end;
  end;
  req := nextReq;
  gnt := nextGnt;

  TickAll();
end;
end;

startstate "power-up"
begin
  for b: Bank do
    dram[b].open := false;
    undefine dram[b].row;
    undefine dram[b].opener;
    undefine dram[b].sinceAct;
    undefine dram[b].sinceRd;
    dram[b].sincePre := T_RP;
  end;
  sinceRef := T_RFC;
  busSinceRd := BURST_CYCLES;
  for i: Slot do returns[i] := NO_DATA; end;
  req := false;
  gnt := false;
  rstLow := false;
  mcReset := 0;
  ctl.state := CS_OWN;
  for b: Bank do
    ctl.bank[b].open := false;
    undefine ctl.bank[b].sinceAct;
    undefine ctl.bank[b].sinceRd;
    ctl.bank[b].sincePre := T_RP;
  end;
  ctl.sinceRef := T_RFC;
  ctl.sinceRd := BURST_CYCLES;
  ctl.words := 0;
  eng.state := ES_IDLE;
  EngineIdle();
  mux.owner := CTL;
  mux.recovery := RS_OFF;
  MuxCountersIdle();
  calm := false;
end;

-- PROPERTIES
invariant "one side drives the DFI"
  !(CtlOwns() & EngHolds());

invariant "the multiplexer follows the holder"
  ((eng.state = ES_WAIT | eng.state = ES_SCAN) -> mux.owner = ENG) & (CtlOwns() -> mux.owner = CTL);

invariant "the engine holds the DFI only while it requests"
  EngHolds() -> req;

liveness "the controller gets the DFI back"
  mux.owner = CTL & !req & !gnt & ctl.state = CS_OWN;

liveness "a request reaches the scan"
  eng.state = ES_SCAN;

cover "engine row open" exists b: Bank do dram[b].open & dram[b].opener = ENG end;
cover "engine read in flight" exists i: Slot do returns[i] = ENG_DATA end;
cover "take-back with an engine row open" !gnt & exists b: Bank do dram[b].open & dram[b].opener = ENG end;
cover "recovery settling" mux.recovery = RS_SETTLE;
cover "controller reset with an engine row open" mcReset > 0 & exists b: Bank do dram[b].open & dram[b].opener = ENG end;
cover "both banks open by the engine" forall b: Bank do dram[b].open & dram[b].opener = ENG end;
