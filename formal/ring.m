const
  SLOTS: 3;
  FRAMES: 5;
  WORDS: 2;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 2;
  ABORTS: 2;
  HOST_READS: 3;

  -- planted faults, all false in the design
  READER_TRUSTS_SDRAM: false;
  WRITER_IGNORES_HOLD: false;
  COMMIT_ON_ISSUE: false;

type
  SlotId: 0..SLOTS-1;
  FrameId: 1..FRAMES;
  FrameTag: 0..FRAMES;
  WordIndex: 0..WORDS-1;
  WordCount: 0..WORDS;

  TokenKind: enum { T_PAYLOAD, T_HEADER, T_ABORT };
  Token: record
    kind: TokenKind;
    id: FrameId;
  end;

  RequestKind: enum { Q_INVALIDATE, Q_PAYLOAD, Q_HEADER };
  WriteRequest: record
    kind: RequestKind;
    slot: SlotId;
    word: WordIndex;
    id: FrameId;
  end;

  ReadPart: enum { P_HEADER, P_PAYLOAD };
  ReadRequest: record
    part: ReadPart;
    slot: SlotId;
    word: WordIndex;
  end;
  ReadResponse: record
    part: ReadPart;
    valid: boolean;
    id: FrameTag;
  end;

  Slot: record
    header_valid: boolean;
    header_id: FrameTag;
    payload: array [WordIndex] of FrameTag;
  end;

  WriterState: enum { W_IDLE, W_PAYLOAD, W_WAIT };
  ReaderState: enum { R_IDLE, R_HEADER, R_PAYLOAD };
  ReadSource: enum { S_HOST, S_STREAM };

var
  -- core side
  core_next: 1..FRAMES+1;
  core_word: WordCount;
  aborts_left: 0..ABORTS;
  fifo: array [0..FIFO_DEPTH-1] of Token;
  fifo_count: 0..FIFO_DEPTH;

  -- writer
  writer: record
    state: WriterState;
    slot: SlotId;
    id: FrameId;
    word: WordCount;
  end;

  -- sdram and its request queues
  memory: array [SlotId] of Slot;
  write_queue: array [0..QUEUE_DEPTH-1] of WriteRequest;
  write_count: 0..QUEUE_DEPTH;
  write_ack: boolean;
  read_request: ReadRequest;
  read_request_valid: boolean;
  read_response: ReadResponse;
  read_response_valid: boolean;

  -- slot directory and commit pointer
  directory: array [SlotId] of boolean;
  newest: SlotId;
  newest_id: FrameTag;
  committed: array [FrameId] of boolean;
  stream_pending: boolean;
  not_streamed: 0..FRAMES;

  -- reader
  reader: record
    state: ReaderState;
    slot: SlotId;
    source: ReadSource;
    id: FrameTag;
    word: WordCount;
  end;
  host_reads_left: 0..HOST_READS;
  last_streamed: FrameTag;
  empty_packets: 0..FRAMES;

procedure fifo_push(kind: TokenKind; id: FrameId);
begin
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].id := id;
  fifo_count := fifo_count + 1;
end;

procedure fifo_pop();
begin
  for i := 0 to FIFO_DEPTH-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure queue_write(kind: RequestKind; slot: SlotId; word: WordIndex; id: FrameId);
begin
  assert write_count < QUEUE_DEPTH "write queue overflow";
  write_queue[write_count].kind := kind;
  write_queue[write_count].slot := slot;
  write_queue[write_count].id := id;
  if kind = Q_PAYLOAD then
    write_queue[write_count].word := word;
  end;
  write_count := write_count + 1;
end;

procedure commit(slot: SlotId; id: FrameId);
begin
  assert id > newest_id "commit pointer moved backwards";
  directory[slot] := true;
  newest := slot;
  newest_id := id;
  committed[id] := true;
  if stream_pending then
    not_streamed := not_streamed + 1;
  end;
  stream_pending := true;
end;

procedure start_read(slot: SlotId; source: ReadSource);
var
  claimed: boolean;
begin
  claimed := writer.state != W_IDLE & writer.slot = slot;
  if READER_TRUSTS_SDRAM then
    -- the header read alone decides
    reader.state := R_HEADER;
    reader.slot := slot;
    reader.source := source;
    reader.word := 0;
    read_request.part := P_HEADER;
    read_request.slot := slot;
    read_request_valid := true;
  elsif !directory[slot] | claimed then
    empty_packets := empty_packets + 1;
  else
    reader.state := R_HEADER;
    reader.slot := slot;
    reader.source := source;
    reader.word := 0;
    read_request.part := P_HEADER;
    read_request.slot := slot;
    read_request_valid := true;
  end;
end;

procedure reader_finish();
begin
  undefine reader.slot;
  undefine reader.source;
  undefine reader.id;
  undefine reader.word;
  reader.state := R_IDLE;
end;

startstate "power up"
begin
  core_next := 1;
  core_word := 0;
  aborts_left := ABORTS;
  undefine fifo;
  fifo_count := 0;

  writer.state := W_IDLE;
  undefine writer.slot;
  undefine writer.id;
  undefine writer.word;

  for s: SlotId do
    memory[s].header_valid := false;
    memory[s].header_id := 0;
    for w: WordIndex do
      memory[s].payload[w] := 0;
    end;
    directory[s] := false;
  end;
  undefine write_queue;
  write_count := 0;
  write_ack := false;
  undefine read_request;
  read_request_valid := false;
  undefine read_response;
  read_response_valid := false;

  newest := SLOTS - 1;
  newest_id := 0;
  for f: FrameId do
    committed[f] := false;
  end;
  stream_pending := false;
  not_streamed := 0;

  reader.state := R_IDLE;
  undefine reader.slot;
  undefine reader.source;
  undefine reader.id;
  undefine reader.word;
  host_reads_left := HOST_READS;
  last_streamed := 0;
  empty_packets := 0;
end;

-- core frame stream

rule "core sends payload word"
  core_next <= FRAMES & core_word < WORDS & fifo_count < FIFO_DEPTH
==>
begin
  fifo_push(T_PAYLOAD, core_next);
  core_word := core_word + 1;
end;

rule "core sends header last"
  core_next <= FRAMES & core_word = WORDS & fifo_count < FIFO_DEPTH
==>
begin
  fifo_push(T_HEADER, core_next);
  core_next := core_next + 1;
  core_word := 0;
end;

rule "lock loss aborts the frame"
  core_next <= FRAMES & core_word > 0 & aborts_left > 0 & fifo_count < FIFO_DEPTH
==>
begin
  fifo_push(T_ABORT, core_next);
  aborts_left := aborts_left - 1;
  core_next := core_next + 1;
  core_word := 0;
end;

-- writer

rule "writer claims a slot"
  writer.state = W_IDLE & fifo_count > 0 & write_count < QUEUE_DEPTH
==>
var
  slot: SlotId;
begin
  if fifo[0].kind != T_PAYLOAD then
    error "writer idle got a header or abort";
  end;
  slot := (newest + 1) % SLOTS;
  if !WRITER_IGNORES_HOLD & reader.state != R_IDLE & reader.slot = slot then
    slot := (slot + 1) % SLOTS;
  end;
  writer.state := W_PAYLOAD;
  writer.slot := slot;
  writer.id := fifo[0].id;
  writer.word := 0;
  directory[slot] := false;
  queue_write(Q_INVALIDATE, slot, 0, fifo[0].id);
end;

rule "writer passes a word"
  writer.state = W_PAYLOAD & fifo_count > 0 & write_count < QUEUE_DEPTH
==>
begin
  if fifo[0].id != writer.id then
    error "frame stream out of order";
  end;
  switch fifo[0].kind
  case T_PAYLOAD:
    if writer.word = WORDS then
      error "payload longer than the frame";
    end;
    queue_write(Q_PAYLOAD, writer.slot, writer.word, writer.id);
    writer.word := writer.word + 1;
  case T_HEADER:
    if writer.word != WORDS then
      error "header before the payload is complete";
    end;
    queue_write(Q_HEADER, writer.slot, 0, writer.id);
    if COMMIT_ON_ISSUE then
      commit(writer.slot, writer.id);
      writer.state := W_IDLE;
      undefine writer.slot;
      undefine writer.id;
      undefine writer.word;
    else
      writer.state := W_WAIT;
    end;
  case T_ABORT:
    writer.state := W_IDLE;
    undefine writer.slot;
    undefine writer.id;
    undefine writer.word;
  end;
  fifo_pop();
end;

rule "writer commits after the header is written"
  write_ack
==>
begin
  if writer.state != W_WAIT then
    error "write acknowledge while no header is outstanding";
  end;
  write_ack := false;
  commit(writer.slot, writer.id);
  writer.state := W_IDLE;
  undefine writer.slot;
  undefine writer.id;
  undefine writer.word;
end;

-- sdram, one request at a time from either master

rule "sdram executes a write"
  write_count > 0
==>
var
  request: WriteRequest;
begin
  request := write_queue[0];
  for i := 0 to QUEUE_DEPTH-2 do
    write_queue[i] := write_queue[i+1];
  end;
  undefine write_queue[QUEUE_DEPTH-1];
  write_count := write_count - 1;

  if reader.state != R_IDLE & reader.slot = request.slot then
    error "write to the slot that the reader holds";
  end;

  switch request.kind
  case Q_INVALIDATE:
    memory[request.slot].header_valid := false;
    memory[request.slot].header_id := 0;
  case Q_PAYLOAD:
    memory[request.slot].payload[request.word] := request.id;
  case Q_HEADER:
    memory[request.slot].header_valid := true;
    memory[request.slot].header_id := request.id;
    if !COMMIT_ON_ISSUE then
      if write_ack then
        error "second write acknowledge";
      end;
      write_ack := true;
    end;
  end;
end;

rule "sdram executes a read"
  read_request_valid & !read_response_valid
==>
begin
  read_response.part := read_request.part;
  if read_request.part = P_HEADER then
    read_response.valid := memory[read_request.slot].header_valid;
    read_response.id := memory[read_request.slot].header_id;
  else
    read_response.valid := true;
    read_response.id := memory[read_request.slot].payload[read_request.word];
  end;
  read_response_valid := true;
  read_request_valid := false;
  undefine read_request;
end;

-- host reader

ruleset slot: SlotId do
  rule "host writes RING_READ"
    reader.state = R_IDLE & host_reads_left > 0 & !read_request_valid & !read_response_valid
  ==>
  begin
    host_reads_left := host_reads_left - 1;
    start_read(slot, S_HOST);
  end;
end;

rule "stream sends the newest slot"
  reader.state = R_IDLE & stream_pending & !read_request_valid & !read_response_valid
==>
begin
  stream_pending := false;
  start_read(newest, S_STREAM);
end;

rule "reader takes a response"
  read_response_valid
==>
begin
  switch reader.state
  case R_IDLE:
    error "read response while the reader is idle";
  case R_HEADER:
    if read_response.part != P_HEADER then
      error "payload response where a header was expected";
    end;
    if !read_response.valid then
      if READER_TRUSTS_SDRAM then
        empty_packets := empty_packets + 1;
        reader_finish();
      else
        error "directory valid but the header is not written";
      end;
    else
      reader.id := read_response.id;
      reader.state := R_PAYLOAD;
      read_request.part := P_PAYLOAD;
      read_request.slot := reader.slot;
      read_request.word := 0;
      read_request_valid := true;
    end;
  case R_PAYLOAD:
    if read_response.part != P_PAYLOAD then
      error "header response where a payload word was expected";
    end;
    if read_response.id != reader.id then
      error "reader returned a mixed frame";
    end;
    if reader.word = WORDS - 1 then
      if !committed[reader.id] then
        error "reader returned a frame that was never committed";
      end;
      if reader.source = S_STREAM then
        if reader.id <= last_streamed then
          error "stream sent frames out of order";
        end;
        last_streamed := reader.id;
      end;
      reader_finish();
    else
      reader.word := reader.word + 1;
      read_request.part := P_PAYLOAD;
      read_request.slot := reader.slot;
      read_request.word := reader.word;
      read_request_valid := true;
    end;
  end;
  read_response_valid := false;
  undefine read_response;
end;

-- the finished run loops here, so only a stuck state counts as deadlock
rule "ring quiet"
  core_next = FRAMES + 1 & fifo_count = 0 & writer.state = W_IDLE & write_count = 0 &
  !write_ack & reader.state = R_IDLE & !stream_pending & host_reads_left = 0
==>
begin
end;

-- properties

invariant "reader and writer never own one slot"
  !(reader.state != R_IDLE & writer.state != W_IDLE & reader.slot = writer.slot);

invariant "commit pointer names a valid slot"
  newest_id = 0 | (directory[newest] & memory[newest].header_valid & memory[newest].header_id = newest_id);

liveness "every frame is resolved and the ring goes quiet"
  core_next = FRAMES + 1 & fifo_count = 0 & writer.state = W_IDLE & write_count = 0 &
  !write_ack & reader.state = R_IDLE & !stream_pending;
