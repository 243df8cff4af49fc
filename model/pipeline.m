-- Biberach-SUT transmit pipeline

const
  DESTINATIONS: 2;
  CLASSES: 1;
  QUEUE_DEPTH: 2;
  MAX_PAYLOAD: 2;
  BUFFER_BEATS: 6;
  TABLE_ENTRIES: 4;
  FRAME_LIMIT: 3;
  SEQUENCE_MODULUS: 8;
  INITIAL_CREDIT: 2;
  NAK_BOUND: 6;

type
  Destination: 0..DESTINATIONS-1;
  Class: 0..CLASSES-1;
  Address: 0..BUFFER_BEATS-1;
  Sequence: 0..SEQUENCE_MODULUS-1;
  Index: 0..TABLE_ENTRIES-1;
  Credit: 0..INITIAL_CREDIT;
  Length: 1..MAX_PAYLOAD;
  Phase: enum { IDLE, LOOKUP, BUSY };

  Pick: record
    valid: boolean;
    destination: Destination;
    length: Length;
  end;

  Entry: record
    start: Address;
    beats: 2..MAX_PAYLOAD+1;
  end;

var
  -- scheduler
  count: array[Destination] of 0..QUEUE_DEPTH;
  round_robin: Destination;
  available: array[Class] of Credit;
  pick: Pick;

  -- admission counts, reserved at the pick
  free_beats: 0..BUFFER_BEATS;
  admitted: 0..FRAME_LIMIT;

  -- replay state
  table: array[Index] of Entry;
  buffer: array[Address] of Sequence;
  write_address: Address;
  oldest: Sequence;
  next: Sequence;
  completed: Sequence;
  replay_pending: boolean;
  replay_from: Sequence;
  replaying: boolean;
  replay_sequence: Sequence;

  -- framer
  phase: Phase;
  frame_sequence: Sequence;
  frame_start: Address;
  frame_beats: 2..MAX_PAYLOAD+1;
  frame_beat: 0..MAX_PAYLOAD+1;
  frame_replay: boolean;

  -- checker state
  held: array[Class] of 0..INITIAL_CREDIT;
  nak_waiting: boolean;
  nak_sequence: Sequence;
  nak_age: 0..NAK_BOUND;

function distance(head: Sequence; base: Sequence): Sequence;
begin
  return (head + SEQUENCE_MODULUS - base) % SEQUENCE_MODULUS;
end;

function class_of(d: Destination): Class;
begin
  return d % CLASSES;
end;

function length_of(d: Destination): Length;
begin
  if count[d] < MAX_PAYLOAD then return count[d]; else return MAX_PAYLOAD; endif;
end;

function eligible(d: Destination): boolean;
begin
  return count[d] > 0
    & available[class_of(d)] >= length_of(d)
    & free_beats >= length_of(d) + 1
    & admitted < FRAME_LIMIT;
end;

-- Acknowledgement: release frames before a

procedure release(a: Sequence);
var e: Entry;
begin
  while oldest != a do
    e := table[oldest % TABLE_ENTRIES];
    for i := 0 to MAX_PAYLOAD do
      if i < e.beats then
        assert buffer[(e.start + i) % BUFFER_BEATS] = oldest "released beat owned by another frame";
        undefine buffer[(e.start + i) % BUFFER_BEATS];
      endif;
    end;
    undefine table[oldest % TABLE_ENTRIES];
    free_beats := free_beats + e.beats;
    admitted := admitted - 1;
    oldest := (oldest + 1) % SEQUENCE_MODULUS;
  end;

  if nak_waiting & distance(nak_sequence, a) > distance(next, a) then
    nak_waiting := false;
    undefine nak_sequence;
    nak_age := 0;
  endif;
end;

-- Framer: choose what follows the current frame

procedure start_frame();
begin
  if replay_pending then
    -- the first replay cycle reads the frame table
    replay_pending := false;
    replaying := true;
    replay_sequence := replay_from;
    undefine replay_from;
    phase := LOOKUP;
    undefine frame_sequence;
    undefine frame_start;
    undefine frame_beats;
    undefine frame_beat;
    undefine frame_replay;
    return;
  endif;

  -- skip frames released while the replay ran
  if replaying & distance(replay_sequence, oldest) >= distance(next, oldest) then
    replay_sequence := oldest;
  endif;
  if replaying & replay_sequence = next then
    replaying := false;
    undefine replay_sequence;
  endif;

  if replaying then
    phase := BUSY;
    frame_sequence := replay_sequence;
    frame_start := table[replay_sequence % TABLE_ENTRIES].start;
    frame_beats := table[replay_sequence % TABLE_ENTRIES].beats;
    frame_beat := 0;
    frame_replay := true;
    replay_sequence := (replay_sequence + 1) % SEQUENCE_MODULUS;
  elsif pick.valid then
    assert isundefined(table[next % TABLE_ENTRIES].start) "frame table entry still in use";
    table[next % TABLE_ENTRIES].start := write_address;
    table[next % TABLE_ENTRIES].beats := pick.length + 1;
    phase := BUSY;
    frame_sequence := next;
    frame_start := write_address;
    frame_beats := pick.length + 1;
    write_address := (write_address + pick.length + 1) % BUFFER_BEATS;
    frame_beat := 0;
    frame_replay := false;
    next := (next + 1) % SEQUENCE_MODULUS;
    undefine pick;
    pick.valid := false;
  else
    phase := IDLE;
    undefine frame_sequence;
    undefine frame_start;
    undefine frame_beats;
    undefine frame_beat;
    undefine frame_replay;
  endif;
end;

startstate "after reset"
begin
  undefine count;
  for d: Destination do count[d] := 0; end;
  round_robin := 0;
  for c: Class do
    available[c] := INITIAL_CREDIT;
    held[c] := 0;
  end;
  undefine pick;
  pick.valid := false;
  free_beats := BUFFER_BEATS;
  admitted := 0;
  undefine table;
  undefine buffer;
  write_address := 0;
  oldest := 0;
  next := 0;
  completed := 0;
  replay_pending := false;
  undefine replay_from;
  replaying := false;
  undefine replay_sequence;
  phase := IDLE;
  undefine frame_sequence;
  undefine frame_start;
  undefine frame_beats;
  undefine frame_beat;
  undefine frame_replay;
  nak_waiting := false;
  undefine nak_sequence;
  nak_age := 0;
end;

-- One clk_tx cycle. The inputs are an entry arrival (DESTINATIONS for none),
-- a receive event (0 none, 1 acknowledgement, 2 NAK, 3 replay timer), its
-- sequence number, and a returned credit (CLASSES for none). The timer never
-- expires during a replay, because REPLAY_TIMEOUT exceeds the longest replay.
ruleset arrival: 0..DESTINATIONS; event: 0..3; value: Sequence; credit: 0..CLASSES do
  rule "clock"
    (arrival = DESTINATIONS | count[arrival] < QUEUE_DEPTH)
    & (event != 0 | value = 0)
    & (event != 1 | distance(value, oldest) <= distance(completed, oldest))
    & (event != 2 | distance(value, oldest) < distance(next, oldest))
    & (event != 3 | (value = 0 & oldest != next & !replay_pending & !replaying))
    & (credit = CLASSES | held[credit] > 0)
  ==>
  var frame_done: boolean;
  var address: Address;
  var d: Destination;
  var found: boolean;
  var picked_before: boolean;
  begin

    -- Age a NAK that waits for its replay
    if nak_waiting then
      assert nak_age < NAK_BOUND "NAK not served in time";
      nak_age := nak_age + 1;
    endif;

    -- Take the receive event
    switch event
    case 1:
      release(value);
    case 2:
      release(value);
      replay_pending := true;
      replay_from := value;
      nak_waiting := true;
      nak_sequence := value;
      nak_age := 0;
    case 3:
      replay_pending := true;
      replay_from := oldest;
    else
    endswitch;

    -- Send one beat, writing new beats and reading replayed ones
    frame_done := false;
    picked_before := pick.valid;
    switch phase
    case BUSY:
      if frame_beat < frame_beats then
        address := (frame_start + frame_beat) % BUFFER_BEATS;
        if frame_replay then
          -- A frame released during its own replay keeps its beats, because no
          -- new frame writes the buffer before the replay ends.
          assert isundefined(buffer[address]) | buffer[address] = frame_sequence
            "replayed beat was overwritten";
          if frame_beat = 0 & nak_waiting & nak_sequence = frame_sequence then
            nak_waiting := false;
            undefine nak_sequence;
            nak_age := 0;
          endif;
        else
          assert isundefined(buffer[address]) "unacknowledged beat overwritten";
          buffer[address] := frame_sequence;
        endif;
        frame_beat := frame_beat + 1;
      else
        -- FCS beat
        if !frame_replay then
          completed := (completed + 1) % SEQUENCE_MODULUS;
        endif;
        frame_done := true;
      endif;
    case LOOKUP:
      frame_done := true;
    case IDLE:
      frame_done := true;
    endswitch;

    -- Load the next frame so that its header follows at once
    if frame_done then
      start_frame();
      if phase != BUSY & !replay_pending & !replaying then
        assert !picked_before "idle beat while a frame was picked";
      endif;
    endif;

    -- Pick the next frame, test and take its credit in the same cycle
    if !pick.valid then
      found := false;
      d := round_robin;
      for i: Destination do
        if !found & eligible(d) then
          found := true;
          pick.valid := true;
          pick.destination := d;
          pick.length := length_of(d);
          available[class_of(d)] := available[class_of(d)] - length_of(d);
          assert held[class_of(d)] + length_of(d) <= INITIAL_CREDIT "credit overrun at the far end";
          held[class_of(d)] := held[class_of(d)] + length_of(d);
          free_beats := free_beats - (length_of(d) + 1);
          admitted := admitted + 1;
          count[d] := count[d] - length_of(d);
          round_robin := (d + 1) % DESTINATIONS;
        endif;
        d := (d + 1) % DESTINATIONS;
      end;
    endif;

    -- Take an arriving entry
    if arrival != DESTINATIONS then
      count[arrival] := count[arrival] + 1;
    endif;

    -- Take a returned credit
    if credit != CLASSES then
      held[credit] := held[credit] - 1;
      available[credit] := available[credit] + 1;
    endif;
  end;
end;

invariant "credit never negative"
  forall c: Class do
    available[c] + held[c] = INITIAL_CREDIT
  end;

invariant "outstanding frames within the frame limit"
  distance(next, oldest) <= FRAME_LIMIT;
