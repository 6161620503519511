const
  WORDS: 3;
  READS: 3;
  TAGS: 3;
  STARTS: 2;

type
  half_t: 0..1;
  word_t: 0..WORDS-1;
  tag_t: 0..TAGS-1;
  phase_t: enum { empty, filling, full, draining };
  event_t: enum { claim_write, complete, discard, claim_read, release };

  -- an SRAM port access registered for the next edge
  access_t: record
    valid: boolean;
    half: half_t;
    word: word_t;
    tag: tag_t;
    last: boolean;
  end;

  -- halves, stored tags and the completed blocks still to be read
  buffer_t: record
    phase: array [half_t] of phase_t;
    data: array [half_t] of array [word_t] of tag_t;
    queued: 0..2;
    queue: array [half_t] of tag_t;
  end;

var
  running: boolean;
  start_pending: boolean;
  starts_left: 0..STARTS;

  ibuf: buffer_t;
  writer_half: half_t;
  writer_beat: word_t;
  writer_skip: boolean;
  writer_tag: tag_t;
  writer_access: access_t;
  lane_half: half_t;
  lane_busy: boolean;
  lane_reads: 0..READS;
  lane_access: access_t;

  rbuf: buffer_t;
  packer_half: half_t;
  packer_writes: word_t;
  packer_tag: tag_t;
  packer_access: access_t;
  reader_half: half_t;
  reader_busy: boolean;
  reader_reads: 0..WORDS;
  reader_access: access_t;
  reader_beat: boolean;
  reader_beat_last: boolean;
  stream_beats: word_t;

procedure Signal(var buffer: buffer_t; h: half_t; event: event_t);
begin
  switch event
  case claim_write:
    assert buffer.phase[h] = empty "write claim on a half that is not empty";
    buffer.phase[h] := filling;
  case complete:
    assert buffer.phase[h] = filling "completion of a half that is not filling";
    buffer.phase[h] := full;
  case discard:
    assert buffer.phase[h] = filling "discard of a half that is not filling";
    buffer.phase[h] := empty;
    undefine buffer.data[h];
  case claim_read:
    assert buffer.phase[h] = full "read claim on a half that is not full";
    buffer.phase[h] := draining;
  case release:
    assert buffer.phase[h] = draining "release of a half that is not draining";
    buffer.phase[h] := empty;
    undefine buffer.data[h];
  end;
end;

procedure Enqueue(var buffer: buffer_t; tag: tag_t);
begin
  assert buffer.queued < 2 "more blocks complete than halves";
  buffer.queue[buffer.queued] := tag;
  buffer.queued := buffer.queued + 1;
end;

procedure Dequeue(var buffer: buffer_t);
begin
  assert buffer.queued > 0 "block read that was never completed";
  if buffer.queued = 2 then
    buffer.queue[0] := buffer.queue[1];
    undefine buffer.queue[1];
  else
    undefine buffer.queue[0];
  end;
  buffer.queued := buffer.queued - 1;
end;

-- the next completed block must be the one in this half, in every word read
procedure CheckWord(var buffer: buffer_t; h: half_t; w: word_t);
begin
  assert buffer.queued > 0 "read of a block that was never completed";
  assert !isundefined(buffer.data[h][w]) "read of a word not written in this block";
  assert buffer.data[h][w] = buffer.queue[0] "block read out of order";
end;

procedure ClearBuffer(var buffer: buffer_t);
begin
  for h: half_t do
    buffer.phase[h] := empty;
  end;
  undefine buffer.data;
  buffer.queued := 0;
  undefine buffer.queue;
end;

procedure ClearAccess(var access: access_t);
begin
  undefine access;
  access.valid := false;
end;

-- start clears both sides
procedure StartClear();
begin
  assert !reader_busy & !reader_access.valid & !reader_beat "start inside a result block";

  ClearBuffer(ibuf);
  writer_half := 0;
  writer_beat := 0;
  writer_skip := false;
  writer_tag := 0;
  ClearAccess(writer_access);
  lane_half := 0;
  lane_busy := false;
  undefine lane_reads;
  ClearAccess(lane_access);

  ClearBuffer(rbuf);
  packer_half := 0;
  packer_writes := 0;
  packer_tag := 0;
  ClearAccess(packer_access);
  reader_half := 0;
  reader_busy := false;
  undefine reader_reads;
  ClearAccess(reader_access);
  reader_beat := false;
  undefine reader_beat_last;
end;

function Tready(): boolean;
begin
  return running & (ibuf.phase[writer_half] = empty | ibuf.phase[writer_half] = filling);
end;

function PackerReady(): boolean;
begin
  return running & (rbuf.phase[packer_half] = empty | rbuf.phase[packer_half] = filling);
end;

startstate "reset and start"
begin
  reader_busy := false;
  reader_access.valid := false;
  reader_beat := false;
  StartClear();
  running := true;
  start_pending := false;
  starts_left := STARTS;
  stream_beats := 0;
end;

-- run control

rule "stop"
  running & starts_left > 0
==>
begin
  running := false;
end;

rule "start"
  !running & !start_pending & starts_left > 0
==>
begin
  starts_left := starts_left - 1;
  if reader_busy then
    start_pending := true;
  else
    StartClear();
    running := true;
  end;
end;

-- input stream writer

ruleset last: boolean do
  rule "stream beat"
    Tready() & !writer_access.valid
  ==>
  begin
    if writer_skip then
      if last then
        writer_skip := false;
      end;
    else
      if writer_beat = 0 then
        Signal(ibuf, writer_half, claim_write);
      end;
      if last & writer_beat < WORDS - 1 then
        Signal(ibuf, writer_half, discard);
        writer_beat := 0;
      elsif !last & writer_beat = WORDS - 1 then
        Signal(ibuf, writer_half, discard);
        writer_beat := 0;
        writer_skip := true;
      else
        writer_access.valid := true;
        writer_access.half := writer_half;
        writer_access.word := writer_beat;
        writer_access.tag := writer_tag;
        writer_access.last := last;
        if last then
          writer_beat := 0;
        else
          writer_beat := writer_beat + 1;
        end;
      end;
    end;
  end;
end;

-- the half turns full at the edge that writes its last word, not when tlast is accepted
rule "input write"
  running & writer_access.valid
==>
var h: half_t;
begin
  h := writer_access.half;
  assert ibuf.phase[h] = filling "input write to a half the writer does not own";
  ibuf.data[h][writer_access.word] := writer_access.tag;
  if writer_access.last then
    Signal(ibuf, h, complete);
    Enqueue(ibuf, writer_access.tag);
    writer_half := 1 - h;
    writer_tag := (writer_tag + 1) % TAGS;
  end;
  ClearAccess(writer_access);
end;

-- lane reader

rule "lane claim"
  running & !lane_busy & ibuf.phase[lane_half] = full
==>
begin
  Signal(ibuf, lane_half, claim_read);
  lane_busy := true;
  lane_reads := 0;
end;

ruleset w: word_t do
  rule "lane read address"
    running & lane_busy & !lane_access.valid & lane_reads < READS
  ==>
  begin
    lane_access.valid := true;
    lane_access.half := lane_half;
    lane_access.word := w;
  end;
end;

-- the half is freed by the edge that performs its last read
rule "lane read"
  running & lane_access.valid
==>
var h: half_t;
begin
  h := lane_access.half;
  assert ibuf.phase[h] = draining "lane read of a half the reader does not own";
  CheckWord(ibuf, h, lane_access.word);
  ClearAccess(lane_access);
  lane_reads := lane_reads + 1;
  if lane_reads = READS then
    Signal(ibuf, h, release);
    Dequeue(ibuf);
    lane_half := 1 - h;
    lane_busy := false;
    undefine lane_reads;
  end;
end;

-- result packer

rule "packer word"
  PackerReady() & !packer_access.valid
==>
begin
  if packer_writes = 0 then
    Signal(rbuf, packer_half, claim_write);
  end;
  packer_access.valid := true;
  packer_access.half := packer_half;
  packer_access.word := packer_writes;
  packer_access.tag := packer_tag;
  packer_access.last := packer_writes = WORDS - 1;
  if packer_writes = WORDS - 1 then
    packer_writes := 0;
  else
    packer_writes := packer_writes + 1;
  end;
end;

rule "packer write"
  running & packer_access.valid
==>
var h: half_t;
begin
  h := packer_access.half;
  assert rbuf.phase[h] = filling "result write to a half the packer does not own";
  rbuf.data[h][packer_access.word] := packer_access.tag;
  if packer_access.last then
    Signal(rbuf, h, complete);
    Enqueue(rbuf, packer_access.tag);
    packer_half := 1 - h;
    packer_tag := (packer_tag + 1) % TAGS;
  end;
  ClearAccess(packer_access);
end;

-- result reader, which keeps going while stopped until its block ends

rule "result block start"
  running & !reader_busy & rbuf.phase[reader_half] = full
==>
begin
  Signal(rbuf, reader_half, claim_read);
  reader_busy := true;
  reader_reads := 0;
end;

rule "result read address"
  reader_busy & !reader_access.valid & !reader_beat & reader_reads < WORDS
==>
begin
  reader_access.valid := true;
  reader_access.half := reader_half;
  reader_access.word := reader_reads;
end;

rule "result read"
  reader_access.valid
==>
var h: half_t;
begin
  h := reader_access.half;
  assert rbuf.phase[h] = draining "result read of a half the reader does not own";
  CheckWord(rbuf, h, reader_access.word);
  ClearAccess(reader_access);
  reader_reads := reader_reads + 1;
  reader_beat := true;
  reader_beat_last := reader_reads = WORDS;
end;

rule "result beat accepted"
  reader_beat
==>
begin
  reader_beat := false;
  if reader_beat_last then
    assert stream_beats = WORDS - 1 "result block of the wrong length";
    stream_beats := 0;
    Signal(rbuf, reader_half, release);
    Dequeue(rbuf);
    reader_half := 1 - reader_half;
    reader_busy := false;
    undefine reader_reads;
    if start_pending then
      start_pending := false;
      StartClear();
      running := true;
    end;
  else
    assert stream_beats < WORDS - 1 "result block without tlast";
    stream_beats := stream_beats + 1;
  end;
  undefine reader_beat_last;
end;

-- ownership

invariant "input writer owns its half"
  writer_access.valid -> ibuf.phase[writer_access.half] = filling;

invariant "input writer holds a filling half between beats"
  (writer_beat > 0 & !writer_skip) -> ibuf.phase[writer_half] = filling;

invariant "lane reader owns its half"
  lane_busy -> ibuf.phase[lane_half] = draining;

invariant "packer owns its half"
  packer_access.valid -> rbuf.phase[packer_access.half] = filling;

invariant "result reader owns its half"
  reader_busy -> rbuf.phase[reader_half] = draining;

invariant "input ports on different halves"
  (writer_access.valid & lane_access.valid) -> writer_access.half != lane_access.half;

invariant "result ports on different halves"
  (packer_access.valid & reader_access.valid) -> packer_access.half != reader_access.half;

invariant "input ports never on one word"
  !(writer_access.valid & lane_access.valid
    & writer_access.half = lane_access.half & writer_access.word = lane_access.word);

invariant "result ports never on one word"
  !(packer_access.valid & reader_access.valid
    & packer_access.half = reader_access.half & packer_access.word = reader_access.word);

-- progress checks, which rely on the start budget so that a start is never the only way forward

liveness "input stream can move"
  Tready();

liveness "input blocks reach the lane"
  lane_busy;

liveness "result lane can move"
  PackerReady();

liveness "result blocks reach the stream"
  reader_busy;
