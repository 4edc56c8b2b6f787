-- Frame builder segment pipeline, two ports

const
  -- planted fault for the fault runs, 0 is the design
  FAULT: 0;

  PORTS: 2;

  -- Words are scaled down by four: a 64-byte segment of 8 words is 2 words
  -- here, the fill cap of 16 words is 4, the staging buffer of two segments
  -- holds 4 data words and the 64-word crossing is 16. Framing words are not
  -- scaled.
  SEGMENT_WORDS: 2;
  FILL_CAP: 4;
  CROSSING_DEPTH: 16;
  STAGING_SEGMENTS: 2;
  STAGING_DEPTH: 12;

  -- core cycles before the core side sees a MAC read
  READ_SEEN: 3;

  -- core cycles without a word moving that count as a deadlock
  QUIET_LIMIT: 3;

  BULK_SEGMENTS: 3;
  EXPRESS_SEGMENTS: 2;

  -- frames queued for each port at reset, and doorbells a port receives
  BULK_FRAMES: 2;
  EXPRESS_FRAMES: 2;

  -- MAC side reads after 3 core cycles seven times, then after 2 (2.875
  -- core cycles a word against 2.88, so slightly fast)
  MAC_PATTERN: 8;

  -- MAC reads from a doorbell to its start word, with no earlier express
  -- frame of the port ahead: the capped words, the end and gap words of the
  -- frame before, a bulk start word, a full staging buffer, a tail under 60
  -- bytes that may not be cut off, its end and gap words, and the start word
  EXPRESS_WAIT_BOUND: FILL_CAP + 2 + 1 + STAGING_SEGMENTS * SEGMENT_WORDS + SEGMENT_WORDS + 2 + 1;

type
  port_t: 0..PORTS - 1;
  sequence_t: 0..BULK_SEGMENTS * SEGMENT_WORDS - 1;
  moved_t: 0..BULK_SEGMENTS;

  kind_t: enum { START, CONTINUE, DATA, END_MCRC, END_FCS, GAP };

  -- id and sequence are check fields, not on the wire
  word_t: record
    kind: kind_t;
    express: boolean;
    id: 0..1;
    sequence: sequence_t;
    last: boolean;
  end;

  phase_t: enum { NONE, READY, ACTIVE, SUSPENDED };
  move_t: enum { NO_MOVE, MOVE_EXPRESS, MOVE_BULK };
  wire_t: enum { BETWEEN, IN_EXPRESS, IN_BULK };

  port_state_t: record
    -- arbiter
    express_pending: boolean;
    request_segments: 1..EXPRESS_SEGMENTS;

    -- contexts
    bulk: record
      phase: phase_t;
      id: 0..1;
      segments: 1..BULK_SEGMENTS;
      short_tail: boolean;
      moved: moved_t;
      fragment_moved: moved_t;
    end;
    express: record
      phase: phase_t;
      id: 0..1;
      segments: 1..EXPRESS_SEGMENTS;
      moved: moved_t;
    end;
    next_bulk_id: 0..1;
    next_express_id: 0..1;
    bulk_left: 0..BULK_FRAMES;
    express_left: 0..EXPRESS_FRAMES;

    -- staging buffer and egress crossing
    staging: array [0..STAGING_DEPTH - 1] of word_t;
    staging_count: 0..STAGING_DEPTH;
    staging_data: 0..STAGING_SEGMENTS * SEGMENT_WORDS;
    crossing: array [0..CROSSING_DEPTH - 1] of word_t;
    crossing_count: 0..CROSSING_DEPTH;
    unseen_reads: array [1..READ_SEEN - 1] of boolean;

    -- wire monitor
    wire: wire_t;
    suspended: boolean;
    bulk_expected: 0..1;
    bulk_sequence: sequence_t;
    express_expected: 0..1;
    express_sequence: sequence_t;
    waiting: boolean;
    measured: boolean;
    wait: 0..EXPRESS_WAIT_BOUND + 1;
  end;

var
  port: array [port_t] of port_state_t;

  -- builder
  turn: port_t;
  move: move_t;
  move_port: port_t;
  move_words: array [0..STAGING_DEPTH - 1] of word_t;
  move_count: 0..STAGING_DEPTH;

  -- MAC side pacing
  mac_since: 1..3;
  mac_count: 0..MAC_PATTERN - 1;

  -- core cycles since a word last moved
  quiet: 0..QUIET_LIMIT;

-- Words

procedure add_word(kind: kind_t; express: boolean; id: 0..1; sequence: sequence_t; last: boolean);
var
  word: word_t;
begin
  undefine word;
  word.kind := kind;
  word.express := express;
  if kind = DATA | kind = START | kind = CONTINUE then
    word.id := id;
  end;
  if kind = DATA then
    word.sequence := sequence;
    word.last := last;
  end;
  move_words[move_count] := word;
  move_count := move_count + 1;
end;

procedure add_segment(express: boolean; id: 0..1; segment: moved_t; segments: moved_t);
var
  i: 0..SEGMENT_WORDS;
begin
  for i := 0 to SEGMENT_WORDS - 1 do
    add_word(DATA, express, id, segment * SEGMENT_WORDS + i, segment = segments - 1 & i = SEGMENT_WORDS - 1);
  end;
end;

-- Builder selection

function express_ready(p: port_t): boolean;
begin
  if FAULT = 1 then
    return port[p].express.phase = ACTIVE | port[p].express_pending;
  end;
  return port[p].express.phase = ACTIVE
    | (port[p].express_pending & port[p].bulk.phase != ACTIVE);
end;

function has_work(p: port_t): boolean;
begin
  return express_ready(p) | port[p].bulk.phase != NONE;
end;

-- Staging counts data words only, the staging logic adds the framing.
function room(p: port_t): boolean;
begin
  if FAULT = 3 then
    return true;
  end;
  return port[p].staging_data + SEGMENT_WORDS <= STAGING_SEGMENTS * SEGMENT_WORDS;
end;

-- Cut at a boundary of a frame on the wire: express pending as registered
-- at the start of the cycle, and at least 60 bytes left after the boundary.
function cut_due(p: port_t): boolean;
begin
  alias bulk: port[p].bulk do
    if bulk.phase != ACTIVE | !port[p].express_pending then
      return false;
    end;
    if bulk.moved + 1 = bulk.segments & bulk.short_tail then
      return false;
    end;
    return true;
  end;
end;

procedure select_express(p: port_t);
begin
  alias express: port[p].express do
    if express.phase != ACTIVE then
      express.phase := ACTIVE;
      express.id := port[p].next_express_id;
      express.segments := port[p].request_segments;
      express.moved := 0;
      port[p].next_express_id := 1 - port[p].next_express_id;
      port[p].express_pending := false;
      undefine port[p].request_segments;
      add_word(START, true, express.id, 0, false);
    end;

    add_segment(true, express.id, express.moved, express.segments);
    express.moved := express.moved + 1;

    if express.moved = express.segments then
      add_word(END_FCS, true, 0, 0, false);
      add_word(GAP, true, 0, 0, false);
      undefine express;
      express.phase := NONE;
    end;
  end;
end;

procedure select_bulk(p: port_t);
begin
  alias bulk: port[p].bulk do
    switch bulk.phase
    case READY:
      bulk.phase := ACTIVE;
      bulk.moved := 0;
      bulk.fragment_moved := 0;
      add_word(START, false, bulk.id, 0, false);
    case SUSPENDED:
      bulk.phase := ACTIVE;
      bulk.fragment_moved := 0;
      add_word(CONTINUE, false, bulk.id, 0, false);
    else
    end;

    add_segment(false, bulk.id, bulk.moved, bulk.segments);
    bulk.moved := bulk.moved + 1;
    bulk.fragment_moved := bulk.fragment_moved + 1;

    if bulk.moved = bulk.segments then
      add_word(END_FCS, false, 0, 0, false);
      add_word(GAP, false, 0, 0, false);
      undefine bulk;
      bulk.phase := NONE;
    end;
  end;
end;

procedure cut_bulk(p: port_t);
begin
  add_word(END_MCRC, false, 0, 0, false);
  add_word(GAP, false, 0, 0, false);
  port[p].bulk.phase := SUSPENDED;
end;

procedure builder_select();
var
  p: port_t;
  k: 0..PORTS;
begin
  for k := 0 to PORTS - 1 do
    p := (turn + k) % PORTS;
    if move = NO_MOVE & has_work(p) & room(p) & (FAULT != 5 | k = 0) then
      move_port := p;
      move_count := 0;
      if cut_due(p) then
        cut_bulk(p);
        move := MOVE_EXPRESS;
        select_express(p);
      elsif express_ready(p) then
        move := MOVE_EXPRESS;
        select_express(p);
      else
        move := MOVE_BULK;
        select_bulk(p);
      end;
      turn := (p + 1) % PORTS;
    end;
  end;
end;

procedure builder_finish();
var
  i: 0..STAGING_DEPTH;
begin
  alias target: port[move_port] do
    for i := 0 to STAGING_DEPTH - 1 do
      if i < move_count then
        assert target.staging_count < STAGING_DEPTH "staging words overrun";
        target.staging[target.staging_count] := move_words[i];
        target.staging_count := target.staging_count + 1;
        if move_words[i].kind = DATA then
          assert target.staging_data < STAGING_SEGMENTS * SEGMENT_WORDS "staging buffer overrun";
          target.staging_data := target.staging_data + 1;
        end;
      end;
    end;
  end;
  undefine move_words;
  move_count := 0;
  move := NO_MOVE;
  undefine move_port;
end;

-- Staging buffer to crossing, one word a core cycle

procedure staging_write(p: port_t; level: 0..CROSSING_DEPTH + READ_SEEN);
var
  i: 0..STAGING_DEPTH;
  capped: boolean;
  held: 0..CROSSING_DEPTH + READ_SEEN + STAGING_DEPTH;
begin
  alias target: port[p] do
    if target.staging_count > 0 then
      capped := !target.staging[0].express & FAULT != 2;
      held := level;
      if FAULT = 4 then
        held := level + target.staging_count;
      end;
      if !capped | held < FILL_CAP then
        assert target.crossing_count < CROSSING_DEPTH "express word on a full crossing";
        target.crossing[target.crossing_count] := target.staging[0];
        target.crossing_count := target.crossing_count + 1;
        if target.staging[0].kind = DATA then
          target.staging_data := target.staging_data - 1;
        end;
        i := 0;
        while i + 1 < STAGING_DEPTH do
          target.staging[i] := target.staging[i + 1];
          i := i + 1;
        end;
        undefine target.staging[STAGING_DEPTH - 1];
        target.staging_count := target.staging_count - 1;
      end;
    end;
  end;
end;

-- MAC side and wire monitor

procedure monitor(p: port_t; word: word_t);
begin
  alias target: port[p] do
    switch word.kind
    case START:
      assert target.wire = BETWEEN "start inside a frame";
      if word.express then
        assert word.id = target.express_expected "express frame out of order";
        target.wire := IN_EXPRESS;
        target.express_sequence := 0;
        if target.waiting then
          target.waiting := false;
          target.measured := false;
          target.wait := 0;
        end;
      else
        assert !target.suspended "new bulk frame before the cut frame ended";
        assert word.id = target.bulk_expected "bulk frame out of order";
        target.wire := IN_BULK;
        target.bulk_sequence := 0;
      end;
    case CONTINUE:
      assert target.wire = BETWEEN & target.suspended "continuation with no cut frame";
      assert word.id = target.bulk_expected "continuation of another frame";
      target.wire := IN_BULK;
      target.suspended := false;
    case DATA:
      if word.express then
        assert target.wire = IN_EXPRESS "express word outside an express frame";
        assert word.id = target.express_expected & word.sequence = target.express_sequence "express data out of order";
        if word.last then
          undefine target.express_sequence;
        else
          target.express_sequence := target.express_sequence + 1;
        end;
      else
        assert target.wire = IN_BULK "bulk word outside its frame";
        assert word.id = target.bulk_expected & word.sequence = target.bulk_sequence "bulk data out of order";
        if word.last then
          undefine target.bulk_sequence;
        else
          target.bulk_sequence := target.bulk_sequence + 1;
        end;
      end;
    case END_MCRC:
      assert target.wire = IN_BULK & !isundefined(target.bulk_sequence) "mCRC outside a bulk frame";
      target.wire := BETWEEN;
      target.suspended := true;
    case END_FCS:
      if word.express then
        assert target.wire = IN_EXPRESS & isundefined(target.express_sequence) "express frame ended short";
        target.express_expected := 1 - target.express_expected;
      else
        assert target.wire = IN_BULK & isundefined(target.bulk_sequence) "bulk frame ended short";
        target.bulk_expected := 1 - target.bulk_expected;
      end;
      target.wire := BETWEEN;
    case GAP:
      assert target.wire = BETWEEN "gap inside a frame";
    end;
  end;
end;

procedure mac_read(p: port_t);
var
  word: word_t;
  i: 0..CROSSING_DEPTH;
begin
  alias target: port[p] do
    if target.waiting & target.measured then
      assert target.wait < EXPRESS_WAIT_BOUND "express frame waited past its bound";
      target.wait := target.wait + 1;
    end;

    if target.crossing_count = 0 then
      assert target.wire = BETWEEN "underrun inside a frame";
    else
      word := target.crossing[0];
      i := 0;
      while i + 1 < CROSSING_DEPTH do
        target.crossing[i] := target.crossing[i + 1];
        i := i + 1;
      end;
      undefine target.crossing[CROSSING_DEPTH - 1];
      target.crossing_count := target.crossing_count - 1;
      monitor(p, word);
    end;
  end;
end;

-- Core side view of the crossing

function unseen(p: port_t): 0..READ_SEEN - 1;
var
  count: 0..READ_SEEN - 1;
begin
  count := 0;
  for i: 1..READ_SEEN - 1 do
    if port[p].unseen_reads[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

function express_ahead(p: port_t): boolean;
begin
  return port[p].express.phase = ACTIVE
    | exists i: 0..STAGING_DEPTH - 1 do i < port[p].staging_count & port[p].staging[i].express end
    | exists i: 0..CROSSING_DEPTH - 1 do i < port[p].crossing_count & port[p].crossing[i].express end;
end;

function drained(): boolean;
begin
  return move = NO_MOVE
    & forall p: port_t do
        port[p].bulk.phase = NONE & port[p].express.phase = NONE
        & !port[p].express_pending
        & port[p].staging_count = 0 & port[p].crossing_count = 0
      end;
end;

-- Start

startstate "reset"
var
  p: port_t;
begin
  for p := 0 to PORTS - 1 do
    undefine port[p];
    port[p].express_pending := false;
    port[p].bulk.phase := NONE;
    port[p].express.phase := NONE;
    port[p].next_bulk_id := 0;
    port[p].next_express_id := 0;
    port[p].bulk_left := BULK_FRAMES;
    port[p].express_left := EXPRESS_FRAMES;
    port[p].staging_count := 0;
    port[p].staging_data := 0;
    port[p].crossing_count := 0;
    for i: 1..READ_SEEN - 1 do
      port[p].unseen_reads[i] := false;
    end;
    port[p].wire := BETWEEN;
    port[p].suspended := false;
    port[p].bulk_expected := 0;
    port[p].express_expected := 0;
    port[p].waiting := false;
    port[p].measured := false;
    port[p].wait := 0;
  end;
  turn := 0;
  move := NO_MOVE;
  undefine move_port;
  undefine move_words;
  move_count := 0;
  mac_since := 1;
  mac_count := 0;
  quiet := 0;
end;

-- Host side

ruleset p: port_t; segments: 1..EXPRESS_SEGMENTS do
  rule "inline doorbell"
    port[p].express_left > 0 & !port[p].express_pending & !port[p].waiting
  ==>
  begin
    port[p].express_left := port[p].express_left - 1;
    port[p].express_pending := true;
    port[p].request_segments := segments;
    port[p].waiting := true;
    port[p].measured := !express_ahead(p);
    port[p].wait := 0;
  end;
end;

-- Bulk frames are queued from reset, so the next one is ready as soon as the
-- last has been moved.
ruleset p: port_t; short_tail: boolean do
  rule "bulk frame ready"
    port[p].bulk.phase = NONE & port[p].bulk_left > 0
  ==>
  begin
    port[p].bulk_left := port[p].bulk_left - 1;
    port[p].bulk.phase := READY;
    port[p].bulk.id := port[p].next_bulk_id;
    port[p].bulk.segments := BULK_SEGMENTS;
    port[p].bulk.short_tail := short_tail;
    port[p].next_bulk_id := 1 - port[p].next_bulk_id;
  end;
end;

-- Core clock

rule "core cycle"
  forall p: port_t do !(port[p].bulk.phase = NONE & port[p].bulk_left > 0) end
==>
var
  level: array [port_t] of 0..CROSSING_DEPTH + READ_SEEN;
  staging_before: array [port_t] of 0..STAGING_DEPTH;
  crossing_before: array [port_t] of 0..CROSSING_DEPTH;
  moving: boolean;
  read: boolean;
  p: port_t;
begin
  for p := 0 to PORTS - 1 do
    staging_before[p] := port[p].staging_count;
    crossing_before[p] := port[p].crossing_count;
  end;
  moving := move != NO_MOVE;

  read := mac_since = 3 | (mac_since = 2 & mac_count = MAC_PATTERN - 1);

  -- The core side sees a MAC read READ_SEEN cycles late.
  for p := 0 to PORTS - 1 do
    level[p] := port[p].crossing_count + unseen(p);
  end;

  -- Age the reads the core has not seen.
  for p := 0 to PORTS - 1 do
    for i: 2..READ_SEEN - 1 do
      port[p].unseen_reads[READ_SEEN + 1 - i] := port[p].unseen_reads[READ_SEEN - i];
    end;
    port[p].unseen_reads[1] := read & port[p].crossing_count > 0;
  end;

  if read then
    for p := 0 to PORTS - 1 do
      mac_read(p);
    end;
    mac_count := (mac_count + 1) % MAC_PATTERN;
    mac_since := 1;
  else
    mac_since := mac_since + 1;
  end;

  for p := 0 to PORTS - 1 do
    staging_write(p, level[p]);
  end;

  if move != NO_MOVE then
    builder_finish();
  else
    builder_select();
  end;

  -- Count cycles in which no word moves while work remains.
  moving := moving | move != NO_MOVE
    | exists p: port_t do
        port[p].staging_count != staging_before[p] | port[p].crossing_count != crossing_before[p]
      end;
  if moving | drained() then
    quiet := 0;
  else
    assert quiet + 1 < QUIET_LIMIT "no word moves: deadlock";
    quiet := quiet + 1;
  end;
end;

-- Properties

invariant "bulk words within the fill cap"
  forall p: port_t do
    forall i: 0..CROSSING_DEPTH - 1 do
      i < port[p].crossing_count & !port[p].crossing[i].express -> i < FILL_CAP
    end
  end;
