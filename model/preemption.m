-- Preemption protocol, one port

const
  -- planted fault for the fault runs, 0 is the design
  FAULT: 0;

  BULK_SEGMENTS: 6;
  EXPRESS_SEGMENTS: 2;
  EXPRESS_QUEUE: 2;
  CHANNEL_DEPTH: 1;

type
  count_t: 0..BULK_SEGMENTS;
  length_t: 1..BULK_SEGMENTS;
  modulo_t: 0..3;

  -- data held by a segment: 64 bytes, 60 to 63, 1 to 59
  size_t: enum { FULL, LONG, SHORT };

  class_t: enum { EXPRESS, BULK };
  delimiter_t: enum { SMD_E, SMD_S };
  kind_t: enum { START, CONTINUE, DATA, END_MCRC, END_FCS, END_ERROR };

  -- Stands for CRC-32: the frame it covers and how many segments it has
  -- taken in, so a value left over from another frame is caught.
  crc_t: record
    class: class_t;
    id: modulo_t;
    count: count_t;
  end;

  -- class, id, sequence and last are check fields, not on the wire
  message_t: record
    kind: kind_t;
    delimiter: delimiter_t;
    number: modulo_t;
    fragment: modulo_t;
    size: size_t;
    crc: crc_t;
    class: class_t;
    id: modulo_t;
    sequence: count_t;
    last: boolean;
  end;

  wire_t: enum { WIRE_IDLE, WIRE_EXPRESS, WIRE_BULK };
  phase_t: enum { NONE, READY, ACTIVE, SUSPENDED };
  packet_t: enum { NO_PACKET, IN_EXPRESS, IN_FRAGMENT };

  request_t: record
    id: modulo_t;
    segments: 1..EXPRESS_SEGMENTS;
  end;

var
  preempt_bit: boolean;

  -- builder
  wire: wire_t;
  frame_count: modulo_t;
  bulk: record
    phase: phase_t;
    id: modulo_t;
    segments: length_t;
    tail: size_t;
    sent: count_t;
    fragment_sent: count_t;
    preempt_copy: boolean;
    number: modulo_t;
    fragment: modulo_t;
    crc: crc_t;
  end;
  express: record
    phase: phase_t;
    id: modulo_t;
    segments: 1..EXPRESS_SEGMENTS;
    sent: count_t;
    crc: crc_t;
  end;
  queue: array [0..EXPRESS_QUEUE - 1] of request_t;
  queue_count: 0..EXPRESS_QUEUE;
  next_express_id: modulo_t;
  next_bulk_id: modulo_t;

  -- link
  channel: array [0..CHANNEL_DEPTH - 1] of message_t;
  channel_count: 0..CHANNEL_DEPTH;

  -- receiver
  receiver: record
    packet: packet_t;
    expected_express: modulo_t;
    expected_bulk: modulo_t;
    expected_number: modulo_t;
    express_class: class_t;
    express_id: modulo_t;
    express_count: count_t;
    express_last: boolean;
    assembling: boolean;
    number: modulo_t;
    fragment: modulo_t;
    id: modulo_t;
    count: count_t;
    last: boolean;
    continued: boolean;
    fragment_count: count_t;
    fragment_full: boolean;
    fragment_size: size_t;
  end;

-- Link

procedure send(message: message_t);
begin
  assert channel_count < CHANNEL_DEPTH "link overrun";
  channel[channel_count] := message;
  channel_count := channel_count + 1;
end;

function segment_size(segments: length_t; tail: size_t; sequence: count_t): size_t;
begin
  if sequence = segments - 1 then
    return tail;
  end;
  return FULL;
end;

-- Builder

function cut_due(): boolean;
var
  enabled: boolean;
begin
  if FAULT = 1 then
    enabled := preempt_bit;
  else
    enabled := bulk.preempt_copy;
  end;

  if !enabled | queue_count = 0 then
    return false;
  end;
  if bulk.sent = 0 | bulk.sent >= bulk.segments then
    return false;
  end;

  -- at least one segment after a continuation start
  if FAULT != 5 & bulk.fragment_sent = 0 then
    return false;
  end;

  -- minimum final fragment of 60 bytes
  if FAULT != 4 & bulk.sent = bulk.segments - 1 & bulk.tail = SHORT then
    return false;
  end;

  return true;
end;

procedure start_express();
var
  message: message_t;
  i: 0..EXPRESS_QUEUE;
begin
  express.phase := ACTIVE;
  express.id := queue[0].id;
  express.segments := queue[0].segments;
  express.sent := 0;
  express.crc.class := EXPRESS;
  express.crc.id := queue[0].id;
  express.crc.count := 0;

  -- One CRC register for both contexts: the express frame overwrites the
  -- running CRC of the suspended frame.
  if FAULT = 2 then
    bulk.crc := express.crc;
  end;

  for i := 0 to EXPRESS_QUEUE - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[EXPRESS_QUEUE - 1];
  queue_count := queue_count - 1;

  undefine message;
  message.kind := START;
  message.delimiter := SMD_E;
  message.class := EXPRESS;
  message.id := express.id;
  send(message);
  wire := WIRE_EXPRESS;
end;

procedure express_step();
var
  message: message_t;
begin
  undefine message;
  if express.sent < express.segments then
    message.kind := DATA;
    message.size := FULL;
    message.class := EXPRESS;
    message.id := express.id;
    message.sequence := express.sent;
    message.last := express.sent = express.segments - 1;
    express.sent := express.sent + 1;
    if FAULT = 2 then
      bulk.crc.count := bulk.crc.count + 1;
    else
      express.crc.count := express.crc.count + 1;
    end;
    send(message);
  else
    message.kind := END_FCS;
    if FAULT = 2 then
      message.crc := bulk.crc;
    else
      message.crc := express.crc;
    end;
    send(message);
    undefine express;
    express.phase := NONE;
    wire := WIRE_IDLE;
  end;
end;

procedure start_bulk();
var
  message: message_t;
begin
  bulk.phase := ACTIVE;
  bulk.preempt_copy := preempt_bit;
  bulk.sent := 0;
  bulk.fragment_sent := 0;
  bulk.crc.class := BULK;
  bulk.crc.id := bulk.id;
  bulk.crc.count := 0;

  undefine message;
  message.kind := START;
  message.class := BULK;
  message.id := bulk.id;
  if bulk.preempt_copy then
    message.delimiter := SMD_S;
    message.number := frame_count;
    bulk.number := frame_count;
    bulk.fragment := 0;
    if FAULT != 3 then
      frame_count := (frame_count + 1) % 4;
    end;
  else
    message.delimiter := SMD_E;
  end;
  send(message);
  wire := WIRE_BULK;
end;

procedure resume_bulk();
var
  message: message_t;
begin
  undefine message;
  message.kind := CONTINUE;
  message.number := bulk.number;
  message.fragment := bulk.fragment;
  message.class := BULK;
  message.id := bulk.id;
  if FAULT != 6 then
    bulk.fragment := (bulk.fragment + 1) % 4;
  end;
  bulk.phase := ACTIVE;
  bulk.fragment_sent := 0;
  send(message);
  wire := WIRE_BULK;
end;

procedure bulk_step();
var
  message: message_t;
begin
  undefine message;
  if cut_due() then
    message.kind := END_MCRC;
    message.crc := bulk.crc;
    bulk.phase := SUSPENDED;
    wire := WIRE_IDLE;
    send(message);
  elsif bulk.sent < bulk.segments then
    message.kind := DATA;
    message.size := segment_size(bulk.segments, bulk.tail, bulk.sent);
    message.class := BULK;
    message.id := bulk.id;
    message.sequence := bulk.sent;
    message.last := bulk.sent = bulk.segments - 1;
    bulk.sent := bulk.sent + 1;
    bulk.fragment_sent := bulk.fragment_sent + 1;
    bulk.crc.count := bulk.crc.count + 1;
    send(message);
  else
    message.kind := END_FCS;
    message.crc := bulk.crc;
    send(message);
    undefine bulk;
    bulk.phase := NONE;
    wire := WIRE_IDLE;
  end;
end;

-- Receiver

procedure receive_start(message: message_t);
begin
  if receiver.packet != NO_PACKET then
    error "start inside a packet";
  end;

  if message.class = EXPRESS then
    assert message.id = receiver.expected_express "express frame out of order";
  else
    assert message.id = receiver.expected_bulk "bulk frame out of order";
  end;

  if message.delimiter = SMD_E then
    receiver.packet := IN_EXPRESS;
    receiver.express_class := message.class;
    receiver.express_id := message.id;
    receiver.express_count := 0;
    receiver.express_last := false;
  else
    if receiver.assembling then
      error "SMD-S while a preemptable frame is incomplete";
    end;
    assert message.number = receiver.expected_number "SMD-S frame count out of sequence";
    receiver.expected_number := (receiver.expected_number + 1) % 4;
    receiver.packet := IN_FRAGMENT;
    receiver.assembling := true;
    receiver.number := message.number;
    receiver.fragment := 0;
    receiver.id := message.id;
    receiver.count := 0;
    receiver.last := false;
    receiver.continued := false;
    receiver.fragment_count := 0;
    receiver.fragment_full := true;
  end;
end;

procedure receive_continue(message: message_t);
begin
  if receiver.packet != NO_PACKET then
    error "SMD-C inside a packet";
  end;
  if !receiver.assembling then
    error "SMD-C with no frame to resume";
  end;
  assert message.number = receiver.number "SMD-C frame count mismatch";
  assert message.fragment = receiver.fragment "fragment count mismatch";
  assert message.id = receiver.id "continuation of another frame";

  receiver.fragment := (receiver.fragment + 1) % 4;
  receiver.packet := IN_FRAGMENT;
  receiver.continued := true;
  receiver.fragment_count := 0;
  receiver.fragment_full := true;
  undefine receiver.fragment_size;
end;

procedure receive_data(message: message_t);
begin
  switch receiver.packet
  case NO_PACKET:
    error "data outside a packet";
  case IN_EXPRESS:
    assert message.class = receiver.express_class & message.id = receiver.express_id "data of another frame in an express packet";
    assert !receiver.express_last & message.sequence = receiver.express_count "express data out of order";
    receiver.express_count := receiver.express_count + 1;
    receiver.express_last := message.last;
  case IN_FRAGMENT:
    assert message.class = BULK & message.id = receiver.id "data of another frame in a fragment";
    assert !receiver.last & message.sequence = receiver.count "preemptable data out of order";
    receiver.count := receiver.count + 1;
    receiver.last := message.last;
    receiver.fragment_count := receiver.fragment_count + 1;
    receiver.fragment_size := message.size;
    if message.size != FULL then
      receiver.fragment_full := false;
    end;
  end;
end;

procedure finish_express_packet();
begin
  if receiver.express_class = EXPRESS then
    receiver.expected_express := (receiver.expected_express + 1) % 4;
  else
    receiver.expected_bulk := (receiver.expected_bulk + 1) % 4;
  end;
  receiver.packet := NO_PACKET;
  undefine receiver.express_class;
  undefine receiver.express_id;
  undefine receiver.express_count;
  undefine receiver.express_last;
end;

procedure finish_preemptable_frame();
begin
  receiver.expected_bulk := (receiver.expected_bulk + 1) % 4;
  receiver.packet := NO_PACKET;
  receiver.assembling := false;
  undefine receiver.number;
  undefine receiver.fragment;
  undefine receiver.id;
  undefine receiver.count;
  undefine receiver.last;
  undefine receiver.continued;
  undefine receiver.fragment_count;
  undefine receiver.fragment_full;
  undefine receiver.fragment_size;
end;

procedure receive_mcrc(message: message_t);
begin
  if receiver.packet != IN_FRAGMENT then
    error "mCRC outside a preemptable fragment";
  end;
  assert message.crc.class = BULK & message.crc.id = receiver.id & message.crc.count = receiver.count "mCRC wrong";
  assert receiver.fragment_count > 0 "fragment without data";
  assert receiver.fragment_full & !receiver.last "cut not at a 64-byte boundary";

  receiver.packet := NO_PACKET;
  receiver.fragment_count := 0;
  undefine receiver.fragment_size;
end;

procedure receive_fcs(message: message_t);
begin
  switch receiver.packet
  case NO_PACKET:
    error "FCS outside a packet";
  case IN_EXPRESS:
    assert message.crc.class = receiver.express_class & message.crc.id = receiver.express_id & message.crc.count = receiver.express_count "FCS wrong";
    assert receiver.express_last "express packet ended short";
    finish_express_packet();
  case IN_FRAGMENT:
    assert message.crc.class = BULK & message.crc.id = receiver.id & message.crc.count = receiver.count "FCS wrong";
    assert receiver.last "preemptable frame ended short";
    if receiver.continued then
      assert receiver.fragment_count >= 2 | (receiver.fragment_count = 1 & receiver.fragment_size != SHORT) "final fragment under 60 bytes";
    end;
    finish_preemptable_frame();
  end;
end;

procedure receive_error_end();
begin
  switch receiver.packet
  case NO_PACKET:
    error "error end outside a packet";
  case IN_EXPRESS:
    finish_express_packet();
  case IN_FRAGMENT:
    finish_preemptable_frame();
  end;
end;

-- Start

startstate "reset"
begin
  preempt_bit := false;
  wire := WIRE_IDLE;
  frame_count := 0;
  undefine bulk;
  bulk.phase := NONE;
  undefine express;
  express.phase := NONE;
  undefine queue;
  queue_count := 0;
  next_express_id := 0;
  next_bulk_id := 0;
  undefine channel;
  channel_count := 0;

  undefine receiver;
  receiver.packet := NO_PACKET;
  receiver.expected_express := 0;
  receiver.expected_bulk := 0;
  receiver.expected_number := 0;
  receiver.assembling := false;
end;

-- Host and registers

ruleset segments: 1..EXPRESS_SEGMENTS do
  rule "inline doorbell"
    queue_count < EXPRESS_QUEUE
  ==>
  begin
    queue[queue_count].id := next_express_id;
    queue[queue_count].segments := segments;
    queue_count := queue_count + 1;
    next_express_id := (next_express_id + 1) % 4;
  end;
end;

ruleset segments: length_t; tail: size_t do
  rule "bulk frame ready"
    bulk.phase = NONE & (segments > 1 | tail != SHORT)
  ==>
  begin
    bulk.phase := READY;
    bulk.id := next_bulk_id;
    bulk.segments := segments;
    bulk.tail := tail;
    next_bulk_id := (next_bulk_id + 1) % 4;
  end;
end;

rule "preempt bit written"
  true
==>
begin
  preempt_bit := !preempt_bit;
end;

-- Builder

rule "builder"
  channel_count < CHANNEL_DEPTH
  & (wire != WIRE_IDLE | queue_count > 0 | bulk.phase = READY | bulk.phase = SUSPENDED)
==>
begin
  switch wire
  case WIRE_EXPRESS:
    express_step();
  case WIRE_BULK:
    bulk_step();
  case WIRE_IDLE:
    if queue_count > 0 then
      start_express();
    elsif bulk.phase = SUSPENDED then
      resume_bulk();
    else
      start_bulk();
    end;
  end;
end;

-- The data of a frame is late, or its host side is reset: the frame on the
-- wire ends with the error word in place of its next segment.
rule "late data"
  channel_count < CHANNEL_DEPTH
  & ((wire = WIRE_EXPRESS & express.sent < express.segments)
     | (wire = WIRE_BULK & bulk.sent < bulk.segments & !cut_due()))
==>
var
  message: message_t;
begin
  undefine message;
  message.kind := END_ERROR;
  send(message);
  if wire = WIRE_EXPRESS then
    undefine express;
    express.phase := NONE;
  else
    undefine bulk;
    bulk.phase := NONE;
  end;
  wire := WIRE_IDLE;
end;

-- Dropping a suspended frame without resuming it leaves the receiver holding
-- its first fragments.
rule "suspended frame dropped"
  FAULT = 7 & wire = WIRE_IDLE & bulk.phase = SUSPENDED
==>
begin
  undefine bulk;
  bulk.phase := NONE;
end;

-- Receiver

rule "receiver"
  channel_count > 0
==>
var
  message: message_t;
  i: 0..CHANNEL_DEPTH;
begin
  message := channel[0];
  i := 0;
  while i + 1 < CHANNEL_DEPTH do
    channel[i] := channel[i + 1];
    i := i + 1;
  end;
  undefine channel[CHANNEL_DEPTH - 1];
  channel_count := channel_count - 1;

  switch message.kind
  case START:
    receive_start(message);
  case CONTINUE:
    receive_continue(message);
  case DATA:
    receive_data(message);
  case END_MCRC:
    receive_mcrc(message);
  case END_FCS:
    receive_fcs(message);
  case END_ERROR:
    receive_error_end();
  end;
end;

-- Properties

invariant "one frame on the wire"
  (wire = WIRE_EXPRESS -> express.phase = ACTIVE)
  & (wire = WIRE_BULK -> bulk.phase = ACTIVE);

liveness "every frame finishes"
  wire = WIRE_IDLE & bulk.phase = NONE & express.phase = NONE
  & queue_count = 0 & channel_count = 0
  & receiver.packet = NO_PACKET & !receiver.assembling;
