-- Biberach-SUT link protocol

const
  SEQUENCE_MODULUS: 8;
  WINDOW: 2;
  CREDIT_MODULUS: 8;
  INITIAL_CREDIT: 1;
  SESSION_MODULUS: 4;
  CHANNEL_SLOTS: 2;
  FRAMES_0: 2;
  FRAMES_1: 0;
  MAX_FRAMES: 2;
  FAULTS: 2;
  RESETS: 2;
  DUPLICATE: true;
  REORDER: true;

type
  Side: 0..1;
  Sequence: 0..SEQUENCE_MODULUS-1;
  Credit: 0..CREDIT_MODULUS-1;
  Session: 0..SESSION_MODULUS-1;
  Payload: 0..MAX_FRAMES-1;
  PayloadCount: 0..MAX_FRAMES;
  Kind: enum { DATA, CONTROL, NAK, RESTART };

  Message: record
    kind: Kind;
    session: Session;
    sequence: Sequence;
    ack: Sequence;
    limit: Credit;
    payload: Payload;
    echo_valid: boolean;
    echo: Session;
  end;

  Channel: record
    count: 0..CHANNEL_SLOTS;
    slot: array[0..CHANNEL_SLOTS-1] of Message;
  end;

  Port: record
    -- transmitter
    up: boolean;
    session: Session;
    next: Sequence;
    oldest: Sequence;
    table: array[Sequence] of Payload;
    replaying: boolean;
    replay_from: Sequence;
    sent: Credit;
    limit: Credit;
    queued: PayloadCount;
    nak_request: boolean;
    ready: boolean;

    -- receiver
    far_known: boolean;
    far_session: Session;
    expected: Sequence;
    gap: boolean;
    got_echo: boolean;
    far_up: boolean;

    -- receive transport
    granted: Credit;
    held: 0..INITIAL_CREDIT;

    -- session record on clk_fab
    grant_session: Session;
    pending: boolean;
    tx_reset_seen: boolean;

    -- checker state
    delivered: array[Payload] of boolean;
    last_delivered: -1..MAX_FRAMES-1;
    lost: array[Payload] of boolean;
    session_before_reset: Session;
  end;

var
  port: array[Side] of Port;
  channel: array[Side] of Channel;
  faults_left: 0..FAULTS;
  resets_left: 0..RESETS;

-- Modular helpers

function sequence_distance(head: Sequence; base: Sequence): Sequence;
begin
  return (head + SEQUENCE_MODULUS - base) % SEQUENCE_MODULUS;
end;

function credit_distance(head: Credit; base: Credit): Credit;
begin
  return (head + CREDIT_MODULUS - base) % CREDIT_MODULUS;
end;

function frames_of(e: Side): PayloadCount;
begin
  if e = 0 then return FRAMES_0; else return FRAMES_1; endif;
end;

function far(e: Side): Side;
begin
  return 1 - e;
end;

-- Session steps

-- Step from the last session to 1 while clk_fab still holds off a re-base
-- for 0 after a reset of clk_tx, because a 0 would never be granted.
function next_session(e: Side): Session;
begin
  if port[e].session = SESSION_MODULUS-1 & port[e].tx_reset_seen then
    return 1;
  endif;
  return (port[e].session + 1) % SESSION_MODULUS;
end;

function session_after_reset(e: Side): Session;
begin
  if port[e].grant_session = SESSION_MODULUS-1 then
    return 1;
  endif;
  return port[e].grant_session + 1;
end;

function rebase_due(e: Side): boolean;
begin
  return port[e].pending & !(port[e].tx_reset_seen & port[e].session = 0);
end;

-- Let no frame event come between a restart and its re-base, which takes a
-- few clk_fab cycles. Only the resets can.
function settled(): boolean;
begin
  return forall e: Side do !rebase_due(e) end;
end;

-- Take the first reset anywhere, and a later one only while that end waits
-- for its re-base, where it can change the session taken.
function reset_allowed(e: Side): boolean;
begin
  return port[e].ready
    & (resets_left = RESETS | resets_left > 0 & rebase_due(e));
end;

-- Channel operations

procedure channel_push(e: Side; m: Message);
begin
  assert channel[e].count < CHANNEL_SLOTS "push into a full channel";
  channel[e].slot[channel[e].count] := m;
  channel[e].count := channel[e].count + 1;
end;

procedure channel_remove(e: Side; i: 0..CHANNEL_SLOTS-1);
var j: 0..CHANNEL_SLOTS-1;
begin
  j := i;
  while j < CHANNEL_SLOTS-1 do
    channel[e].slot[j] := channel[e].slot[j+1];
    j := j + 1;
  end;
  undefine channel[e].slot[CHANNEL_SLOTS-1];
  channel[e].count := channel[e].count - 1;
end;

-- Header fields of every frame but a restart request

procedure fill_header(e: Side; var m: Message);
begin
  m.session := port[e].session;
  m.ack := port[e].expected;
  m.limit := port[e].granted;
end;

procedure send_data(e: Side; s: Sequence);
var m: Message;
begin
  undefine m;
  m.kind := DATA;
  fill_header(e, m);
  m.sequence := s;
  m.payload := port[e].table[s];
  channel_push(e, m);
end;

procedure send_short(e: Side; k: Kind);
var m: Message;
begin
  undefine m;
  m.kind := k;
  fill_header(e, m);
  m.sequence := port[e].next;
  channel_push(e, m);
end;

-- Link restart of one end

procedure restart(e: Side; new_session: Session);
begin
  alias p: port[e] do

    -- drop outstanding frames
    while p.oldest != p.next do
      p.lost[p.table[p.oldest]] := true;
      undefine p.table[p.oldest];
      p.oldest := (p.oldest + 1) % SEQUENCE_MODULUS;
    end;
    p.next := 0;
    p.oldest := 0;
    p.replaying := false;
    undefine p.replay_from;

    -- clear credit and requests
    p.sent := 0;
    p.limit := 0;
    p.nak_request := false;

    -- take a new session and forget the far one
    p.up := false;
    p.session := new_session;
    p.pending := true;
    undefine p.session_before_reset;
    p.far_known := false;
    undefine p.far_session;
    p.expected := 0;
    p.gap := false;
    p.got_echo := false;
    p.far_up := false;
  end;
end;

-- Acknowledgement and credit limit of a received header

procedure take_ack(e: Side; a: Sequence);
begin
  alias p: port[e] do
    if sequence_distance(a, p.oldest) <= sequence_distance(p.next, p.oldest) then

      -- release frames before the acknowledgement
      while p.oldest != a do
        assert port[far(e)].delivered[p.table[p.oldest]]
          "frame released before the far end received it";
        undefine p.table[p.oldest];
        p.oldest := (p.oldest + 1) % SEQUENCE_MODULUS;
      end;

      -- skip released frames in a running replay
      if p.replaying then
        if sequence_distance(p.replay_from, a) > sequence_distance(p.next, a) then
          p.replay_from := a;
        endif;
        if p.replay_from = p.next then
          p.replaying := false;
          undefine p.replay_from;
        endif;
      endif;
    endif;
  end;
end;

procedure take_limit(e: Side; l: Credit);
begin
  alias p: port[e] do
    if credit_distance(l, p.limit) >= 1 & credit_distance(l, p.limit) < CREDIT_MODULUS / 2 then
      p.limit := l;
    endif;
  end;
end;

-- Data check at delivery

procedure deliver(e: Side; x: Payload);
begin
  alias p: port[e] do
    assert !p.delivered[x] "payload delivered twice";
    assert x > p.last_delivered "payload delivered out of order";
    for y: Payload do
      if y > p.last_delivered & y < x then
        assert port[far(e)].lost[y] "payload skipped without a restart";
      endif;
    end;
    p.delivered[x] := true;
    p.last_delivered := x;
  end;
end;

-- Receive one good frame

procedure receive(e: Side; m: Message);
var d: Sequence;
begin
  alias p: port[e] do
    switch m.kind

    case DATA:
      if !p.up then
        -- drop in restart
      elsif !p.far_known | m.session != p.far_session then
        -- drop stale session
      else
        p.far_up := true;
        d := sequence_distance(m.sequence, p.expected);
        if d = 0 then
          assert p.held < INITIAL_CREDIT "credit overrun at the receiver";
          deliver(e, m.payload);
          p.held := p.held + 1;
          p.expected := (p.expected + 1) % SEQUENCE_MODULUS;
          p.gap := false;
          take_ack(e, m.ack);
          take_limit(e, m.limit);
        elsif d < SEQUENCE_MODULUS / 2 then
          assert d <= WINDOW "data frame ahead of the window";
          p.nak_request := true;
          p.gap := true;
        else
          -- duplicate, answered by the next control frame
        endif;
      endif;

    case CONTROL, NAK:
      -- Ignore headers in restart, because a far end that has not yet restarted
      -- still sends limits counted from its old base under the recorded session.
      if p.up & p.far_known & m.session = p.far_session then
        p.far_up := true;
        take_ack(e, m.ack);
        take_limit(e, m.limit);
        if m.kind = NAK then
          if sequence_distance(m.ack, p.oldest) < sequence_distance(p.next, p.oldest) then
            p.replaying := true;
            p.replay_from := m.ack;
          endif;
        endif;
        if m.kind = CONTROL then
          d := sequence_distance(m.sequence, p.expected);
          if d >= 1 & d < SEQUENCE_MODULUS / 2 then
            p.nak_request := true;
            p.gap := true;
          endif;
        endif;
      endif;

    case RESTART:
      if !p.ready then
        -- drop while the transmitter is in reset, the far end repeats
      else
        if p.up then
          if !(p.far_known & m.session = p.far_session & m.echo_valid & m.echo = p.session) then
            restart(e, next_session(e));
          endif;
        endif;
        if !p.up then
          if !p.far_known | m.session != p.far_session then
            p.far_known := true;
            p.far_session := m.session;
            p.expected := 0;
            p.gap := false;
          endif;
          if m.echo_valid & m.echo = p.session then
            p.got_echo := true;
          endif;
        endif;
      endif;

    else
      error "unexpected frame kind";
    endswitch;
  end;
end;

-- Initial state

startstate "both ends out of reset"
begin
  undefine port;
  undefine channel;
  for e: Side do
    alias p: port[e] do
      p.up := false;
      p.session := 0;
      p.next := 0;
      p.oldest := 0;
      p.replaying := false;
      p.sent := 0;
      p.limit := 0;
      p.queued := 0;
      p.nak_request := false;
      p.ready := true;
      p.far_known := false;
      p.expected := 0;
      p.gap := false;
      p.got_echo := false;
      p.far_up := false;
      p.granted := INITIAL_CREDIT;
      p.held := 0;
      p.grant_session := 0;
      p.pending := false;
      p.tx_reset_seen := false;
      for x: Payload do
        p.delivered[x] := false;
        p.lost[x] := false;
      end;
      p.last_delivered := -1;
    end;
    channel[e].count := 0;
  end;
  faults_left := FAULTS;
  resets_left := RESETS;
end;

ruleset e: Side do

  -- Transmitter

  rule "send new data frame"
    settled() & port[e].up & !port[e].replaying & !port[e].nak_request
    & port[e].queued < frames_of(e)
    & sequence_distance(port[e].next, port[e].oldest) < WINDOW
    & credit_distance(port[e].limit, port[e].sent) >= 1
    & channel[e].count < CHANNEL_SLOTS
  ==>
  begin
    alias p: port[e] do
      p.table[p.next] := p.queued;
      p.queued := p.queued + 1;
      p.sent := (p.sent + 1) % CREDIT_MODULUS;
      send_data(e, p.next);
      p.next := (p.next + 1) % SEQUENCE_MODULUS;
    end;
  end;

  rule "replay one frame"
    settled() & port[e].up & port[e].replaying & !port[e].nak_request
    & channel[e].count < CHANNEL_SLOTS
  ==>
  begin
    alias p: port[e] do
      send_data(e, p.replay_from);
      p.replay_from := (p.replay_from + 1) % SEQUENCE_MODULUS;
      if p.replay_from = p.next then
        p.replaying := false;
        undefine p.replay_from;
      endif;
    end;
  end;

  rule "replay timer expires"
    settled() & port[e].up & port[e].oldest != port[e].next
  ==>
  begin
    port[e].replaying := true;
    port[e].replay_from := port[e].oldest;
  end;

  rule "send NAK frame"
    settled() & port[e].up & port[e].nak_request & channel[e].count < CHANNEL_SLOTS
  ==>
  begin
    send_short(e, NAK);
    port[e].nak_request := false;
  end;

  rule "send control frame"
    settled() & port[e].up & channel[e].count < CHANNEL_SLOTS
  ==>
  begin
    send_short(e, CONTROL);
  end;

  -- Keep sending restart requests after link up until the far end shows that
  -- it is up too, or a lost last request leaves the far end in restart for good.
  rule "send restart request"
    settled() & port[e].ready & (!port[e].up | !port[e].far_up) & channel[e].count < CHANNEL_SLOTS
  ==>
  var m: Message;
  begin
    alias p: port[e] do
      undefine m;
      m.kind := RESTART;
      m.session := p.session;
      -- echo once this session is granted
      m.echo_valid := p.far_known & !p.pending;
      if m.echo_valid then
        m.echo := p.far_session;
      endif;
      channel_push(e, m);
      if !p.up & m.echo_valid then
        if p.got_echo then
          p.up := true;
          p.got_echo := false;
        endif;
      endif;
    end;
  end;

  -- Receiver

  rule "NAK retry while a gap persists"
    settled() & port[e].gap & !port[e].nak_request
  ==>
  begin
    port[e].nak_request := true;
  end;

  rule "receive transport returns a credit"
    settled() & port[e].held > 0
  ==>
  begin
    port[e].held := port[e].held - 1;
    port[e].granted := (port[e].granted + 1) % CREDIT_MODULUS;
  end;

  -- Session record on clk_fab

  -- Re-base the granted limit for the current session. After a reset of
  -- clk_tx the reset value 0 is not re-based, so the record survives until
  -- the transmitter has read it.
  rule "re-base the granted limit"
    rebase_due(e)
  ==>
  begin
    alias p: port[e] do
      p.granted := (INITIAL_CREDIT - p.held + CREDIT_MODULUS) % CREDIT_MODULUS;
      p.grant_session := p.session;
      p.pending := false;
      p.tx_reset_seen := false;
      undefine p.session_before_reset;
    end;
  end;

  -- Channel from end e

  rule "deliver head frame"
    settled() & channel[e].count > 0
  ==>
  var m: Message;
  begin
    m := channel[e].slot[0];
    channel_remove(e, 0);
    receive(far(e), m);
  end;

  rule "deliver head frame as bad"
    settled() & channel[e].count > 0 & faults_left > 0
  ==>
  begin
    channel_remove(e, 0);
    faults_left := faults_left - 1;
    port[far(e)].nak_request := true;
  end;

  ruleset i: 0..CHANNEL_SLOTS-1 do
    rule "lose frame"
      settled() & i < channel[e].count & faults_left > 0
    ==>
    begin
      channel_remove(e, i);
      faults_left := faults_left - 1;
    end;

    rule "duplicate frame"
      settled() & DUPLICATE & i < channel[e].count & channel[e].count < CHANNEL_SLOTS
      & faults_left > 0
    ==>
    begin
      channel_push(e, channel[e].slot[i]);
      faults_left := faults_left - 1;
    end;
  end;

  rule "reorder two frames"
    settled() & REORDER & channel[e].count >= 2 & faults_left > 0
  ==>
  var m: Message;
  begin
    m := channel[e].slot[0];
    channel[e].slot[0] := channel[e].slot[1];
    channel[e].slot[1] := m;
    faults_left := faults_left - 1;
  end;

  -- Resets of one end

  rule "reset of clk_rx"
    reset_allowed(e)
  ==>
  begin
    restart(e, next_session(e));
    resets_left := resets_left - 1;
  end;

  -- Clear the session to its reset value, but keep the record on clk_fab.
  -- The queue flush is taken as empty, so the entries after it go out.
  rule "reset of clk_tx"
    reset_allowed(e)
  ==>
  var old: Session;
  begin
    alias p: port[e] do
      old := p.session;
      restart(e, 0);
      p.ready := false;
      p.tx_reset_seen := true;
      p.session_before_reset := old;
    end;
    resets_left := resets_left - 1;
  end;

  -- Take one more than the recorded session once it has crossed to clk_tx
  rule "transmitter reads the record"
    !port[e].ready
  ==>
  begin
    alias p: port[e] do
      p.session := session_after_reset(e);
      p.pending := true;
      p.ready := true;
    end;
  end;

end;

-- Properties

invariant "credits never overrun"
  forall e: Side do
    credit_distance(port[e].limit, port[e].sent) < CREDIT_MODULUS / 2
  end;

invariant "outstanding frames within the window"
  forall e: Side do
    sequence_distance(port[e].next, port[e].oldest) <= WINDOW
  end;

-- The session before the reset is kept from the reset of clk_tx until the
-- session taken after it is re-based or replaced by a restart.
invariant "no session repeated across a reset of clk_tx"
  forall e: Side do
    !port[e].ready | isundefined(port[e].session_before_reset)
    | port[e].session != port[e].session_before_reset
  end;

liveness "every frame delivered or dropped by a restart"
  forall e: Side do
    port[e].up & port[e].queued = frames_of(e) & port[e].oldest = port[e].next
    & forall x: Payload do
        x >= frames_of(e) | port[far(e)].delivered[x] | port[e].lost[x]
      end
  end;
