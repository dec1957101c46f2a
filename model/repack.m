-- SIZES
const
  WINDOW_SLOTS: 8;
  MESSAGES: 4;
  MAX_DATA: 2;      -- data slots of one message
  QUEUE_CHUNKS: 2;  -- buffered chunks between packing and widen
  HOST: false;      -- true for the host-ward instance, which has no long headers

-- SEEDED BUGS
-- BUG selects one known fault for a run that must fail. The design is 0.
  BUG: 0;
  BUG_NO_STRADDLE_PAD: 1;        -- a long header may start in the last slot of a flit
  BUG_PAD_BEFORE_EMISSION: 2;    -- the pad position ignores the chunk sent this cycle
  BUG_WHOLE_CHUNKS_ONLY: 3;      -- a widened chunk is placed whole or not at all
  BUG_FLUSH_WHILE_WAITING: 4;    -- a partial chunk leaves while a widened chunk waits
  BUG_NO_EMPTY_CHUNKS: 5;        -- a flit is left open once its slots run out
  BUG_FLUSH_WITHOUT_CREDIT: 6;   -- a flushed chunk 0 is sent without a credit

  PARTS: MAX_DATA + 2;  -- header, extension, data
  HOST_SLOTS: MESSAGES * (MAX_DATA + 1);
  WIDE_SLOTS: 8;

type
  Kind: enum { EMPTY, HEADER, EXTENSION, DATA };
  Message: 0..MESSAGES - 1;
  Part: 0..PARTS - 1;
  Position: 0..HOST_SLOTS;
  WindowIndex: 0..WINDOW_SLOTS - 1;
  Fill: 0..WINDOW_SLOTS;
  WideIndex: 0..WIDE_SLOTS - 1;
  WideCount: 0..WIDE_SLOTS;
  ChunkNumber: 0..3;

  -- The message and part of an empty slot are left undefined.
  Slot: record
    kind: Kind;
    message: Message;
    part: Part;
  end;

  MessageForm: record
    long: boolean;
    data: 0..MAX_DATA;
  end;

  Chunk: array [0..3] of Slot;

  -- A buffered chunk holds host slots [first, first + count) of the stream.
  Buffered: record
    first: Position;
    count: 1..4;
  end;

var
  form: array [Message] of MessageForm;
  chosen: 0..MESSAGES;

  -- PACKING
  packed: Position;  -- host slots that have left the packer
  carry: 0..3;

  -- HEAD QUEUE
  queue: array [0..QUEUE_CHUNKS - 1] of Buffered;
  queued: 0..QUEUE_CHUNKS;

  -- WIDEN OUTPUT REGISTER
  w_valid: boolean;
  w_count: WideCount;
  w_slot: array [WideIndex] of Slot;

  -- REPACK
  taken: 0..WIDE_SLOTS - 1;
  fill: Fill;
  chunk: ChunkNumber;  -- number of the next chunk sent
  window: array [WindowIndex] of Slot;

  -- OUTPUT CHECKER
  next_message: 0..MESSAGES;
  next_part: Part;

-- STREAM
function HostSlots(): Position;
var n: Position;
begin
  n := 0;
  for m: Message do
    n := n + 1 + form[m].data;
  endfor;
  return n;
end;

function HostMessage(p: Position): Message;
var start: Position;
begin
  start := 0;
  for m: Message do
    if p < start + 1 + form[m].data then
      return m;
    endif;
    start := start + 1 + form[m].data;
  endfor;
  error "host slot past the stream";
end;

function HostOffset(p: Position): 0..MAX_DATA;
var start: Position;
begin
  start := 0;
  for m: Message do
    if p < start + 1 + form[m].data then
      return p - start;
    endif;
    start := start + 1 + form[m].data;
  endfor;
  error "host slot past the stream";
end;

-- WIDEN
procedure Widen(b: Buffered);
var m: Message;
    offset: 0..MAX_DATA;
    n: WideCount;
begin
  undefine w_slot;
  n := 0;
  for i: 0..3 do
    if i < b.count then
      m := HostMessage(b.first + i);
      offset := HostOffset(b.first + i);
      w_slot[n].message := m;
      if offset = 0 then
        w_slot[n].kind := HEADER;
        w_slot[n].part := 0;
        n := n + 1;
        if form[m].long then
          w_slot[n].kind := EXTENSION;
          w_slot[n].message := m;
          w_slot[n].part := 1;
          n := n + 1;
        endif;
      else
        w_slot[n].kind := DATA;
        w_slot[n].part := offset + 1;
        n := n + 1;
      endif;
    endif;
  endfor;
  w_valid := true;
  w_count := n;
end;

-- A long header is a header slot followed by its extension in the same widened chunk.
function LongStart(k: 0..WIDE_SLOTS + WINDOW_SLOTS): boolean;
begin
  if k + 1 >= w_count then
    return false;
  endif;
  return w_slot[k + 1].kind = EXTENSION;
end;

-- OUTPUT CHECKS
function IsLongHeader(s: Slot): boolean;
begin
  if s.kind != HEADER then
    return false;
  endif;
  return form[s.message].long;
end;

function LastPart(m: Message): Part;
begin
  if form[m].data > 0 then
    return form[m].data + 1;
  elsif form[m].long then
    return 1;
  else
    return 0;
  endif;
end;

procedure Advance();
begin
  if next_part = LastPart(next_message) then
    next_part := 0;
    next_message := next_message + 1;
  elsif next_part = 0 & !form[next_message].long then
    next_part := 2;
  else
    next_part := next_part + 1;
  endif;
end;

procedure CheckSlot(s: Slot; flit_slot: 0..15);
begin
  if next_message = MESSAGES then
    error "slot sent after the last message";
  endif;
  if s.message != next_message | s.part != next_part then
    error "slot lost, repeated or out of order";
  endif;
  if flit_slot = 15 & IsLongHeader(s) then
    error "long header starts in the last slot of a flit";
  endif;
  Advance();
end;

-- Every empty slot is padding: either the slot before a long header at the end of a flit,
-- or part of a chunk sent with nothing behind it in the window or at the input.
procedure CheckChunk(out: Chunk; rest: Fill; pad_next: boolean);
var tail_empty: boolean;
begin
  for i: 0..3 do
    if out[i].kind = EMPTY then
      tail_empty := true;
      for j: 0..3 do
        if j > i & out[j].kind != EMPTY then
          tail_empty := false;
        endif;
      endfor;
      if !(4 * chunk + i = 15 & pad_next) & !(tail_empty & rest = 0 & !w_valid) then
        error "empty slot that is not padding";
      endif;
    else
      CheckSlot(out[i], 4 * chunk + i);
    endif;
  endfor;
end;

-- ONE CYCLE
procedure Cycle(arrive: 0..4; credit: boolean);
var out: Chunk;
    credit_ok: boolean;
    emit_full: boolean;
    flush: boolean;
    emit: boolean;
    base: Fill;
    after: ChunkNumber;
    pad_slot: 0..15;
    pad: boolean;
    space: Fill;
    remaining: 0..WIDE_SLOTS;
    placed: Fill;
    whole: boolean;
    pad_next: boolean;
    total: 0..7;
    push: boolean;
    pushed: Buffered;
begin
  -- EMISSION
  credit_ok := chunk != 0 | credit;
  emit_full := fill >= 4 & credit_ok;
  flush := fill < 4 & (fill != 0 | chunk != 0)
         & (!w_valid | BUG = BUG_FLUSH_WHILE_WAITING)
         & (credit_ok | BUG = BUG_FLUSH_WITHOUT_CREDIT)
         & !(BUG = BUG_NO_EMPTY_CHUNKS & fill = 0);
  emit := emit_full | flush;

  if emit then
    if chunk = 0 & !credit then
      error "chunk 0 sent without a credit";
    endif;
    undefine out;
    for i: 0..3 do
      if i < fill then
        out[i] := window[i];
      else
        out[i].kind := EMPTY;
      endif;
    endfor;
    if fill > 4 then
      pad_next := IsLongHeader(window[4]);
    elsif w_valid then
      pad_next := IsLongHeader(w_slot[taken]);
    else
      pad_next := false;
    endif;
    CheckChunk(out, (emit_full ? fill - 4 : 0), pad_next);
    cover "partial chunk padded and sent" flush & fill != 0;
    cover "empty chunk sent" flush & fill = 0;
  endif;
  cover "chunk 0 waits for a credit" fill >= 4 & chunk = 0 & !credit;

  if emit_full then
    base := fill - 4;
    for j: WindowIndex do
      if j < base then
        window[j] := window[j + 4];
      else
        undefine window[j];
      endif;
    endfor;
  elsif flush then
    base := 0;
    undefine window;
  else
    base := fill;
  endif;
  after := emit ? (chunk + 1) % 4 : chunk;

  -- PLACEMENT
  whole := false;
  placed := 0;
  pad := false;
  if w_valid then
    remaining := w_count - taken;
    if BUG = BUG_PAD_BEFORE_EMISSION then
      pad_slot := (15 - 4 * chunk) % 16;
    else
      pad_slot := (15 - 4 * after) % 16;
    endif;
    if !HOST & BUG != BUG_NO_STRADDLE_PAD & pad_slot < WINDOW_SLOTS & pad_slot >= base then
      pad := LongStart(taken + pad_slot - base);
    endif;
    space := WINDOW_SLOTS - base - (pad ? 1 : 0);
    whole := remaining <= space;
    if whole then
      placed := remaining;
    elsif BUG != BUG_WHOLE_CHUNKS_ONLY then
      placed := space;
    endif;
    if BUG = BUG_WHOLE_CHUNKS_ONLY & !whole then
      pad := false;
    endif;
    for j: WindowIndex do
      if j >= base & j < base + placed + (pad ? 1 : 0) then
        if pad & j = pad_slot then
          window[j].kind := EMPTY;
        elsif pad & j > pad_slot then
          window[j] := w_slot[taken + j - base - 1];
        else
          window[j] := w_slot[taken + j - base];
        endif;
      endif;
    endfor;
    cover "straddle pad" pad;
    cover "straddle pad in the last window slot, long header left at the input"
      WINDOW_SLOTS % 4 != 0 | pad & pad_slot = WINDOW_SLOTS - 1 & placed = pad_slot - base;
    cover "widened chunk split" !whole & placed > 0;
    cover "widened chunk waits for a full window" placed = 0 & !pad;
    cover "eight widened slots" w_count = WIDE_SLOTS;
    cover "input meets an open flit and an empty window" base = 0 & after != 0 & taken = 0;
    if whole then
      taken := 0;
    else
      taken := taken + placed;
    endif;
  endif;
  fill := base + placed + (pad ? 1 : 0);
  chunk := after;

  -- PACKING
  -- Packing sends a full chunk, or a partial one in a cycle that brings no slot.
  total := carry + arrive;
  push := queued < QUEUE_CHUNKS & (total >= 4 | (arrive = 0 & carry > 0));
  if push then
    pushed.first := packed;
    pushed.count := (total >= 4 ? 4 : carry);
    packed := packed + pushed.count;
    carry := total - pushed.count;
  else
    carry := total;
  endif;

  -- HEAD QUEUE AND WIDEN
  -- With the queue empty a new chunk bypasses it.
  if !w_valid | whole then
    if queued > 0 then
      Widen(queue[0]);
      for i: 0..QUEUE_CHUNKS - 2 do
        queue[i] := queue[i + 1];
      endfor;
      undefine queue[queued - 1];
      queued := queued - 1;
    elsif push then
      Widen(pushed);
      push := false;
    else
      w_valid := false;
      w_count := 0;
      undefine w_slot;
    endif;
  endif;
  if push then
    queue[queued] := pushed;
    queued := queued + 1;
  endif;
end;

-- The buffer behind the head queue is not modelled. While the queue is full, packing holds its
-- carry and takes no slot.
function MayArrive(arrive: 0..4): boolean;
begin
  if queued = QUEUE_CHUNKS then
    return arrive = 0;
  endif;
  return packed + carry + arrive <= HostSlots();
end;

-- START
-- Earlier traffic may have left the next chunk anywhere in a flit. The message forms are
-- chosen one by one before the first cycle.
ruleset first_chunk: ChunkNumber do
  startstate "empty pipeline"
  begin
    undefine form;
    chosen := 0;
    packed := 0;
    carry := 0;
    undefine queue;
    queued := 0;
    w_valid := false;
    w_count := 0;
    undefine w_slot;
    taken := 0;
    fill := 0;
    chunk := first_chunk;
    undefine window;
    next_message := 0;
    next_part := 0;
  end;
endruleset;

ruleset long: boolean; data: 0..MAX_DATA do
  rule "choose a message form"
    chosen < MESSAGES & !(long & HOST)
  ==>
  begin
    form[chosen].long := long;
    form[chosen].data := data;
    chosen := chosen + 1;
  end;
endruleset;

-- CYCLE
-- Credits are a free choice in every cycle, which covers every credit count.
ruleset arrive: 0..4; credit: boolean do
  rule "cycle"
    chosen = MESSAGES & MayArrive(arrive)
  ==>
  begin
    Cycle(arrive, credit);
  end;
endruleset;

-- Once the stream has left in closed flits, it starts again, so the model has no end state.
rule "stream again"
  next_message = MESSAGES & chunk = 0 & fill = 0
==>
begin
  packed := 0;
  carry := 0;
  next_message := 0;
  next_part := 0;
end;

-- PROPERTIES
invariant "window within its size"
  fill <= WINDOW_SLOTS;

liveness "stream leaves in closed flits"
  next_message = MESSAGES & chunk = 0 & fill = 0;
