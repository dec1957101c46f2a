-- SIZES
const
  BUFFER_FLITS: 2;
  DATA_SLOTS: 4;    -- head and tail of two flits
  CREDIT_SLOTS: 4;  -- two credits and two ready levels
  ACTIVE_SLOTS: 2;

-- SEEDED BUGS
-- BUG selects one known fault for a run that must fail. The design is 0.
  BUG: 0;
  BUG_NO_ACTIVE: 1;                       -- receivers ignore the active level
  BUG_EMPTY_FLIT_NO_CREDIT: 2;            -- an empty host flit writes no flit-end mark
  BUG_CLOCK_STOPS_IN_RESET: 3;            -- forwarded clocks stop until the table init ends
  BUG_CUT_FLIT_NO_CREDIT: 4;              -- a cut flit returns no credit when it drains
  BUG_LANE_RESET_CLEARS_SIDE_CHANNEL: 5;  -- lane A reset clears our transmit credits
  BUG_CUT_BEFORE_DATA: 6;                 -- the crossbar's active level overtakes its chunks
  BUG_NO_ROUND_TRIP_WAIT: 7;              -- receive ready rises with flits still on the lanes
  BUG_CREDIT_PASSES_READY: 8;             -- a credit overtakes the ready level it follows
  BUG_REISSUE_BEFORE_CUT: 9;              -- free space is issued before the open flit is cut
  BUG_REISSUE_NOT_BELOW_ZERO: 10;         -- free space over a filler flit is issued as zero

type
  LoopName: enum { LINK_TO_US, US_TO_CROSSBAR, CROSSBAR_TO_US, US_TO_LINK };
  FlitKind: enum { EMPTY_FLIT, MESSAGE_FLIT };
  DataMessage: enum { HEAD_EMPTY, HEAD_MESSAGE, TAIL };
  CreditMessage: enum { CREDIT, READY_LOW, READY_HIGH };
  Count: 0..BUFFER_FLITS;
  BufferCount: 0..BUFFER_FLITS + 1;  -- paid flits and one filler flit
  Owed: -1..BUFFER_FLITS;

  DataWire: record
    count: 0..DATA_SLOTS;
    item: array [1..DATA_SLOTS] of DataMessage;
  end;

  CreditWire: record
    count: 0..CREDIT_SLOTS;
    item: array [1..CREDIT_SLOTS] of CreditMessage;
  end;

  ActiveWire: record
    count: 0..ACTIVE_SLOTS;
    item: array [1..ACTIVE_SLOTS] of boolean;
  end;

  Entry: record
    kind: FlitKind;
    complete: boolean;  -- flit-end mark written
    taken: boolean;     -- its messages have left for the next loop
    cut: boolean;
    filler: boolean;    -- fillers of a cut message, written with no credit
  end;

  Sender: record
    live: boolean;  -- active level
    ready_view: boolean;
    credits: Count;
    open: boolean;  -- head sent, tail not yet
  end;

  Receiver: record
    ready: boolean;
    active_view: boolean;
    issuing: boolean;
    cut_pending: boolean;
    message_open: boolean;  -- a message of a flit taken since the last cut owes slots
    owed: Owed;
    count: BufferCount;
    entry: array [1..BUFFER_FLITS + 1] of Entry;
  end;

var
  loop: LoopName;
  resets_allowed: boolean;
  core_reset: boolean;  -- core reset and the table init after it
  link_reset: boolean;
  crossbar_reset: boolean;
  lane_reset: boolean;  -- lane A or lane B
  sender: Sender;
  receiver: Receiver;
  data_wire: DataWire;
  credit_wire: CreditWire;
  active_wire: ActiveWire;
  delivered: boolean;  -- toggles with every flit completed at the receiver

-- WHO IS RESET
function PartnerActive(): boolean;
begin
  return BUG = BUG_NO_ACTIVE | receiver.active_view;
end;

function WeReceive(): boolean;
begin
  return loop = LINK_TO_US | loop = CROSSBAR_TO_US;
end;

function SenderInReset(): boolean;
begin
  switch loop
  case LINK_TO_US:
    return link_reset;
  case CROSSBAR_TO_US:
    return crossbar_reset;
  else
    return core_reset;
  endswitch;
end;

function ReceiverHeld(): boolean;
begin
  switch loop
  case LINK_TO_US:
    return core_reset | lane_reset | !PartnerActive();
  case CROSSBAR_TO_US:
    return core_reset;
  case US_TO_CROSSBAR:
    return crossbar_reset;
  else
    return link_reset;
  endswitch;
end;

-- FORWARDED CLOCK
-- Our ready level rides on tx_a in the loop from the link layer, our active level in the loop
-- to it.
function CreditWireFrozen(): boolean;
begin
  return BUG = BUG_CLOCK_STOPS_IN_RESET & core_reset & loop = LINK_TO_US;
end;

function ActiveWireFrozen(): boolean;
begin
  return BUG = BUG_CLOCK_STOPS_IN_RESET & core_reset & loop = US_TO_LINK;
end;

-- WIRES
procedure PushData(m: DataMessage);
begin
  if data_wire.count = DATA_SLOTS then
    error "data wire overflow";
  endif;
  data_wire.count := data_wire.count + 1;
  data_wire.item[data_wire.count] := m;
end;

procedure PopData();
begin
  for i: 1..DATA_SLOTS - 1 do
    if i < data_wire.count then
      data_wire.item[i] := data_wire.item[i + 1];
    endif;
  endfor;
  undefine data_wire.item[data_wire.count];
  data_wire.count := data_wire.count - 1;
end;

procedure PushCredit(m: CreditMessage);
begin
  if credit_wire.count = CREDIT_SLOTS then
    error "credit wire overflow";
  endif;
  credit_wire.count := credit_wire.count + 1;
  credit_wire.item[credit_wire.count] := m;
end;

procedure PopCredit();
begin
  for i: 1..CREDIT_SLOTS - 1 do
    if i < credit_wire.count then
      credit_wire.item[i] := credit_wire.item[i + 1];
    endif;
  endfor;
  undefine credit_wire.item[credit_wire.count];
  credit_wire.count := credit_wire.count - 1;
end;

procedure PushActive(level: boolean);
begin
  if active_wire.count = ACTIVE_SLOTS then
    error "active wire overflow";
  endif;
  active_wire.count := active_wire.count + 1;
  active_wire.item[active_wire.count] := level;
end;

procedure PopActive();
begin
  if active_wire.count = 2 then
    active_wire.item[1] := active_wire.item[2];
  endif;
  undefine active_wire.item[active_wire.count];
  active_wire.count := active_wire.count - 1;
end;

function CreditsInFlight(): 0..CREDIT_SLOTS;
var n: 0..CREDIT_SLOTS;
begin
  n := 0;
  for i: 1..CREDIT_SLOTS do
    if i <= credit_wire.count then
      if credit_wire.item[i] = CREDIT then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function ReadyInFlight(): boolean;
begin
  return credit_wire.count > CreditsInFlight();
end;

function HeadsInFlight(): 0..DATA_SLOTS;
var n: 0..DATA_SLOTS;
begin
  n := 0;
  for i: 1..DATA_SLOTS do
    if i <= data_wire.count then
      if data_wire.item[i] != TAIL then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- LEVELS
procedure SendReady(level: boolean);
begin
  if !CreditWireFrozen() then
    PushCredit(level ? READY_HIGH : READY_LOW);
  endif;
end;

procedure SendActive(level: boolean);
begin
  if BUG != BUG_NO_ACTIVE & !ActiveWireFrozen() then
    PushActive(level);
  endif;
end;

-- RECEIVE BUFFER
function HasOpenFlit(): boolean;
begin
  if receiver.count = 0 then
    return false;
  endif;
  return !receiver.entry[receiver.count].complete;
end;

function Fillers(): BufferCount;
var n: BufferCount;
begin
  n := 0;
  for i: 1..BUFFER_FLITS + 1 do
    if i <= receiver.count then
      if receiver.entry[i].filler then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure PopFront();
var cut: boolean;
begin
  cut := receiver.entry[1].cut;
  for i: 1..BUFFER_FLITS do
    if i < receiver.count then
      receiver.entry[i] := receiver.entry[i + 1];
    endif;
  endfor;
  undefine receiver.entry[receiver.count];
  receiver.count := receiver.count - 1;
  if receiver.issuing & !(cut & BUG = BUG_CUT_FLIT_NO_CREDIT & WeReceive()) then
    if receiver.owed = BUFFER_FLITS then
      error "receiver owes more credits than the buffer holds";
    endif;
    receiver.owed := receiver.owed + 1;
  endif;
end;

-- The open flit is the last entry. Its flit-end mark is written here.
procedure CloseOpenFlit(cut: boolean);
var last: BufferCount;
begin
  last := receiver.count;
  receiver.entry[last].complete := true;
  receiver.entry[last].cut := cut;
  if BUG = BUG_EMPTY_FLIT_NO_CREDIT & receiver.entry[last].kind = EMPTY_FLIT then
    undefine receiver.entry[last];
    receiver.count := last - 1;
  elsif receiver.entry[last].taken then
    PopFront();
  endif;
end;

-- A cut completes the open message. Its fillers may form a flit of their own, written while the
-- pair of ready and active levels is false, so no credit pays for it.
procedure WriteFiller();
begin
  if receiver.message_open then
    if receiver.count = BUFFER_FLITS + 1 then
      error "receive buffer overflow by a filler flit";
    endif;
    receiver.count := receiver.count + 1;
    alias e: receiver.entry[receiver.count] do
      e.kind := MESSAGE_FLIT;
      e.complete := true;
      e.taken := false;
      e.cut := true;
      e.filler := true;
    end;
    receiver.message_open := false;
  endif;
end;

procedure StopIssuing();
begin
  receiver.issuing := false;
  receiver.owed := 0;
end;

-- RESETS
procedure ResetSender();
begin
  if sender.live then
    sender.live := false;
    SendActive(false);
  endif;
  sender.credits := 0;
  sender.open := false;
end;

procedure LowerReady();
begin
  if receiver.ready then
    receiver.ready := false;
    SendReady(false);
  endif;
  StopIssuing();
end;

procedure ResetReceiver();
begin
  LowerReady();
  receiver.cut_pending := false;
  receiver.message_open := false;
  receiver.count := 0;
  undefine receiver.entry;
end;

-- ROUND TRIP
-- A reset or a lane recovery lasts longer than one credit round trip. The model counts no cycles,
-- so it lets a level rise only once everything sent before the fall has arrived.
function ReadyMayRise(): boolean;
begin
  if BUG = BUG_NO_ROUND_TRIP_WAIT & loop = LINK_TO_US then
    return !ReadyInFlight();
  endif;
  return !ReadyInFlight()
       & data_wire.count = 0
       & !(sender.open & !sender.ready_view);
end;

function ActiveMayRise(): boolean;
begin
  return active_wire.count = 0 & CreditsInFlight() = 0;
end;

-- CONSERVATION
function Held(): 0..16;
begin
  return sender.credits + CreditsInFlight() + receiver.owed + receiver.count + HeadsInFlight();
end;

function Settled(): boolean;
begin
  return sender.live & sender.ready_view
       & receiver.ready & PartnerActive() & receiver.issuing & !receiver.cut_pending
       & !ReadyInFlight() & active_wire.count = 0;
end;

-- START
ruleset start: LoopName do
  startstate "one loop, all out of reset"
  begin
    loop := start;
    resets_allowed := true;
    core_reset := false;
    link_reset := false;
    crossbar_reset := false;
    lane_reset := false;
    sender.live := false;
    sender.ready_view := false;
    sender.credits := 0;
    sender.open := false;
    receiver.ready := false;
    receiver.active_view := false;
    receiver.issuing := false;
    receiver.cut_pending := false;
    receiver.message_open := false;
    receiver.owed := 0;
    receiver.count := 0;
    undefine receiver.entry;
    data_wire.count := 0;
    undefine data_wire.item;
    credit_wire.count := 0;
    undefine credit_wire.item;
    active_wire.count := 0;
    undefine active_wire.item;
    delivered := false;
  end;
endruleset;

-- LEVELS RISE
rule "sender raises active"
  !SenderInReset() & !sender.live & ActiveMayRise()
==>
begin
  sender.live := true;
  SendActive(true);
end;

rule "receiver raises ready"
  !ReceiverHeld() & !receiver.ready & ReadyMayRise()
==>
begin
  receiver.ready := true;
  SendReady(true);
end;

-- CREDITS
rule "receiver issues free space"
  receiver.ready & PartnerActive() & !receiver.issuing
  & (!receiver.cut_pending | BUG = BUG_REISSUE_BEFORE_CUT)
==>
begin
  if HasOpenFlit() then
    error "free space issued while a flit is open";
  endif;
  receiver.issuing := true;
  if BUG = BUG_REISSUE_NOT_BELOW_ZERO & receiver.count > BUFFER_FLITS then
    receiver.owed := 0;
  else
    receiver.owed := BUFFER_FLITS - receiver.count;
  endif;
end;

rule "receiver sends a credit"
  receiver.issuing & receiver.owed > 0
==>
begin
  receiver.owed := receiver.owed - 1;
  PushCredit(CREDIT);
end;

rule "sender takes the credit wire"
  credit_wire.count > 0
==>
var m: CreditMessage;
begin
  m := credit_wire.item[1];
  PopCredit();
  switch m
  case CREDIT:
    if BUG = BUG_LANE_RESET_CLEARS_SIDE_CHANNEL & loop = US_TO_LINK & lane_reset then
      -- the credit counter of the side channel is in reset
    elsif sender.live & sender.ready_view then
      if sender.credits = BUFFER_FLITS then
        error "sender holds more credits than the buffer holds";
      endif;
      sender.credits := sender.credits + 1;
    endif;
  case READY_LOW:
    sender.ready_view := false;
    sender.credits := 0;
  case READY_HIGH:
    sender.ready_view := true;
  endswitch;
end;

-- Seeded bug only: the credit crossing runs a cycle ahead of the ready crossing.
rule "sender takes a credit ahead of a ready level"
  BUG = BUG_CREDIT_PASSES_READY & loop = US_TO_LINK & credit_wire.count >= 2
  & credit_wire.item[1] != CREDIT & credit_wire.item[2] = CREDIT
==>
begin
  credit_wire.item[2] := credit_wire.item[1];
  credit_wire.item[1] := CREDIT;
end;

-- ACTIVE LEVEL
rule "receiver takes the active wire"
  active_wire.count > 0
==>
var level: boolean;
begin
  level := active_wire.item[1];
  PopActive();
  receiver.active_view := level;
  if !level then
    -- We treat a link layer reset like a lane reset: receive ready falls, the open flit is cut
    -- at once, and every half chunk is dropped until the recovery ends.
    if loop = LINK_TO_US then
      LowerReady();
      if HasOpenFlit() then
        CloseOpenFlit(true);
      endif;
      WriteFiller();
    elsif BUG = BUG_CUT_BEFORE_DATA & loop = CROSSBAR_TO_US then
      StopIssuing();
      if receiver.ready & HasOpenFlit() then
        CloseOpenFlit(true);
      endif;
    else
      StopIssuing();
      receiver.cut_pending := true;
    endif;
  endif;
end;

-- A cut for the sender's reset waits until every flit sent before the reset has arrived.
rule "receiver cuts the sender's open flit"
  receiver.cut_pending & data_wire.count = 0
==>
begin
  if receiver.ready then
    if HasOpenFlit() then
      CloseOpenFlit(true);
    endif;
    WriteFiller();
  endif;
  receiver.cut_pending := false;
end;

-- FLITS
ruleset kind: FlitKind do
  rule "sender sends a head"
    sender.live & sender.ready_view & sender.credits > 0 & !sender.open
    & (WeReceive() | kind = MESSAGE_FLIT)
  ==>
  begin
    PushData(kind = EMPTY_FLIT ? HEAD_EMPTY : HEAD_MESSAGE);
    sender.credits := sender.credits - 1;
    sender.open := true;
  end;
endruleset;

rule "sender sends a tail"
  sender.live & sender.open
==>
begin
  PushData(TAIL);
  sender.open := false;
end;

rule "receiver takes the data wire"
  data_wire.count > 0
==>
var m: DataMessage;
begin
  m := data_wire.item[1];
  PopData();
  if !receiver.ready then
    if HasOpenFlit() then
      error "open flit left at a receiver that is not ready";
    endif;
  elsif m = TAIL then
    if !HasOpenFlit() then
      error "tail without a head";
    endif;
    delivered := !delivered;
    CloseOpenFlit(false);
  else
    if HasOpenFlit() then
      error "head inside an open flit";
    endif;
    if receiver.count - Fillers() = BUFFER_FLITS | receiver.count = BUFFER_FLITS + 1 then
      error "receive buffer overflow";
    endif;
    receiver.count := receiver.count + 1;
    alias e: receiver.entry[receiver.count] do
      e.kind := (m = HEAD_EMPTY) ? EMPTY_FLIT : MESSAGE_FLIT;
      e.complete := false;
      e.taken := false;
      e.cut := false;
      e.filler := false;
    end;
  endif;
end;

-- A message of the open flit may still owe slots when a cut comes, also after its flit has ended.
rule "a flit leaves a message open"
  WeReceive() & HasOpenFlit() & receiver.entry[receiver.count].kind = MESSAGE_FLIT
  & !receiver.message_open
==>
begin
  receiver.message_open := true;
end;

-- DRAIN
-- Our buffer passes a message flit onward as soon as its first chunk is in, before the flit ends.
rule "we pass a message flit onward"
  WeReceive() & receiver.count > 0
  & receiver.entry[1].kind = MESSAGE_FLIT & !receiver.entry[1].taken
==>
begin
  receiver.entry[1].taken := true;
  if receiver.entry[1].complete then
    PopFront();
  endif;
end;

rule "we drop an empty flit"
  WeReceive() & receiver.count > 0
  & receiver.entry[1].complete & receiver.entry[1].kind = EMPTY_FLIT
==>
begin
  PopFront();
end;

rule "partner drains a flit"
  !WeReceive() & receiver.count > 0 & receiver.entry[1].complete
==>
begin
  PopFront();
end;

-- RESET ASSERTION
-- Every reset may come at any time, alone or with others, in the recovery from another one too.
rule "core reset asserted"
  resets_allowed & !core_reset
==>
begin
  core_reset := true;
  if WeReceive() then
    ResetReceiver();
  else
    ResetSender();
  endif;
end;

rule "link layer reset asserted"
  resets_allowed & !link_reset & (loop = LINK_TO_US | loop = US_TO_LINK)
==>
begin
  link_reset := true;
  if loop = LINK_TO_US then
    ResetSender();
  else
    ResetReceiver();
  endif;
end;

rule "crossbar reset asserted"
  resets_allowed & !crossbar_reset & (loop = CROSSBAR_TO_US | loop = US_TO_CROSSBAR)
==>
begin
  crossbar_reset := true;
  if loop = CROSSBAR_TO_US then
    ResetSender();
  else
    ResetReceiver();
  endif;
end;

-- In the loop to the link layer a lane reset reaches only the side channel on lane A, which it
-- must leave alone, so the rule is there only for the seeded bug.
rule "lane reset asserted"
  resets_allowed & !lane_reset
  & (loop = LINK_TO_US | (loop = US_TO_LINK & BUG = BUG_LANE_RESET_CLEARS_SIDE_CHANNEL))
==>
begin
  lane_reset := true;
  if loop = LINK_TO_US then
    LowerReady();
    if HasOpenFlit() then
      CloseOpenFlit(true);
    endif;
    WriteFiller();
  else
    sender.credits := 0;
  endif;
end;

-- RESET RELEASE
rule "lane reset released"
  lane_reset
==>
begin
  lane_reset := false;
end;

rule "core reset and table init end"
  core_reset
==>
begin
  core_reset := false;
end;

rule "link layer reset released"
  link_reset
==>
begin
  link_reset := false;
end;

rule "crossbar reset released"
  crossbar_reset
==>
begin
  crossbar_reset := false;
end;

-- From here on no reset comes, so a state that could move on only by a reset fails the
-- progress check.
rule "resets stop"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- PROPERTIES
-- A filler flit takes buffer space that no credit paid for, so it is left out here.
invariant "no credit duplicated"
  Held() - Fillers() <= BUFFER_FLITS;

invariant "no credit lost"
  Settled() -> Held() = BUFFER_FLITS;

liveness "flits keep arriving" delivered;
liveness "flits keep arriving again" !delivered;
