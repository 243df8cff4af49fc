// Biberach-SUT reference model
package sut_reference;

  import sut_pkg::*;

  // Entry states in the ledger
  localparam int ENTRY_REQUIRED = 0;
  localparam int ENTRY_LOSSABLE = 1;
  localparam int ENTRY_DISCARDABLE = 2;

  localparam logic [7:0] ENTRY_MARKER = 8'hC5;

  // Failure accounting
  int failures = 0;
  int failure_limit = 40;
  string first_failure = "";
  bit stop_requested = 0;

  function automatic void check_fail(string text);
    failures++;
    if (failures == 1) begin
      first_failure = text;
    end
    if (failures <= failure_limit) begin
      $display("[%0.3f ns] CHECK FAIL %s", $realtime, text);
    end
    if (failures == failure_limit) begin
      $display("[%0.3f ns] too many failures, stopping", $realtime);
      stop_requested = 1;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // CRC-32, reflected, one byte per table lookup
  logic [31:0] crc_table [256];

  function automatic void crc_setup();
    logic [31:0] value;
    for (int index = 0; index < 256; index++) begin
      value = 32'(index);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      end
      crc_table[index] = value;
    end
  endfunction

  function automatic logic [31:0] crc_fold(logic [31:0] crc, logic [255:0] beat, int bytes);
    logic [31:0] value;
    value = crc;
    for (int index = 0; index < bytes; index++) begin
      value = crc_table[value[7:0] ^ beat[8*index +: 8]] ^ (value >> 8);
    end
    return value;
  endfunction

  // Check the table against the standard check value of "123456789"
  function automatic bit crc_self_test();
    logic [255:0] text;
    text = '0;
    for (int index = 0; index < 9; index++) begin
      text[8*index +: 8] = 8'h31 + 8'(index);
    end
    return ~crc_fold(32'hFFFFFFFF, text, 9) == 32'hCBF43926;
  endfunction

  // Compare two sequence_number numbers of 16 bits
  function automatic int sequence_distance(int from, int to);
    return (to - from + 65536) % 65536;
  endfunction

  // Header fields
  typedef struct {
    int kind;
    int class_id;
    int destination;
    int source;
    int length;
    int session;
    int sequence_number;
    int ack;
    logic [63:0] limits;
    int echo_valid;
    int echo;
  } header_t;

  function automatic int byte_at(logic [255:0] beat, int index);
    return int'(beat[8*index +: 8]);
  endfunction

  function automatic header_t decode_header(logic [255:0] beat);
    header_t header;
    header.kind = byte_at(beat, 14);
    header.class_id = byte_at(beat, 15);
    header.destination = byte_at(beat, 16);
    header.source = byte_at(beat, 17);
    header.length = byte_at(beat, 18);
    header.session = byte_at(beat, 19);
    header.sequence_number = 256 * byte_at(beat, 20) + byte_at(beat, 21);
    header.ack = 256 * byte_at(beat, 22) + byte_at(beat, 23);
    header.limits = beat[255:192];
    header.echo_valid = byte_at(beat, 20);
    header.echo = byte_at(beat, 21);
    return header;
  endfunction

  function automatic int limit_of(logic [63:0] limits, int class_id);
    return int'(limits[8*class_id +: 8]);
  endfunction

  function automatic logic [255:0] encode_header(header_t header);
    logic [255:0] beat;
    beat = '0;
    beat[8*0 +: 8] = 8'h02;
    beat[8*5 +: 8] = 8'(header.destination);
    beat[8*6 +: 8] = 8'h02;
    beat[8*10 +: 8] = 8'h01;
    beat[8*11 +: 8] = 8'(header.source);
    beat[8*12 +: 8] = ETHERTYPE[15:8];
    beat[8*13 +: 8] = ETHERTYPE[7:0];
    beat[8*14 +: 8] = 8'(header.kind);
    beat[8*15 +: 8] = 8'(header.class_id);
    beat[8*16 +: 8] = 8'(header.destination);
    beat[8*17 +: 8] = 8'(header.source);
    beat[8*18 +: 8] = 8'(header.length);
    beat[8*19 +: 8] = 8'(header.session);
    if (header.kind == int'(TYPE_RESTART)) begin
      beat[8*20 +: 8] = 8'(header.echo_valid);
      beat[8*21 +: 8] = 8'(header.echo);
    end else begin
      beat[8*20 +: 8] = 8'(header.sequence_number >> 8);
      beat[8*21 +: 8] = 8'(header.sequence_number);
      beat[8*22 +: 8] = 8'(header.ack >> 8);
      beat[8*23 +: 8] = 8'(header.ack);
      beat[255:192] = header.limits;
    end
    return beat;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "data";
      1: return "control";
      2: return "NAK";
      3: return "restart";
      default: return $sformatf("type %0d", kind);
    endcase
  endfunction

  // Entry payload: marker, port, destination and index in the low word, a serial and its hash above
  function automatic logic [255:0] entry_data(int port, int destination, int index, int serial);
    logic [255:0] data;
    logic [31:0] mix;
    data = '0;
    data[15:0] = 16'(index);
    data[20:16] = 5'(destination);
    data[22:21] = 2'(port);
    data[31:24] = ENTRY_MARKER;
    data[63:32] = 32'(serial);
    mix = 32'(serial) * 32'h9E3779B9 + 32'h7F4A7C15;
    for (int word = 2; word < 8; word++) begin
      mix = mix ^ (mix << 13);
      mix = mix ^ (mix >> 17);
      mix = mix ^ (mix << 5);
      data[32*word +: 32] = mix;
    end
    return data;
  endfunction

  function automatic bit entry_marked(logic [255:0] data);
    return data[31:24] == ENTRY_MARKER && data[23] == 1'b0;
  endfunction

  function automatic int entry_port(logic [255:0] data);
    return int'(data[22:21]);
  endfunction

  function automatic int entry_destination(logic [255:0] data);
    return int'(data[20:16]);
  endfunction

  function automatic int entry_index(logic [255:0] data);
    return int'(data[15:0]);
  endfunction

  // One frame as it crosses a channel
  class link_frame;
    logic [255:0] beats[$];
    header_t header;
    int sender = -1;
    realtime start_time = 0;
    realtime end_time = 0;
    realtime release_time = 0;
    bit replay = 0;

    // Damage applied on the way, and whether the receiver must call it bad
    int error_beat = -1;
    int last_empty = 28;
    bit open_end = 0;
    bit bad = 0;
    bit injected = 0;
    bit measure_nak = 0;

    function link_frame copy();
      link_frame other;
      other = new();
      other.beats = beats;
      other.header = header;
      other.sender = sender;
      other.start_time = start_time;
      other.end_time = end_time;
      other.release_time = release_time;
      other.replay = replay;
      other.error_beat = error_beat;
      other.last_empty = last_empty;
      other.open_end = open_end;
      other.bad = bad;
      other.injected = injected;
      other.measure_nak = measure_nak;
      return other;
    endfunction

    // Recompute the FCS beat over every beat before it
    function void seal();
      logic [255:0] fcs_beat;
      fcs_beat = '0;
      fcs_beat[31:0] = ~crc_before_fcs();
      beats[beats.size() - 1] = fcs_beat;
    endfunction

    function logic [31:0] crc_before_fcs();
      logic [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int index = 0; index < beats.size() - 1; index++) begin
        crc = crc_fold(crc, beats[index], 32);
      end
      return crc;
    endfunction

    function bit fcs_good();
      return beats.size() >= 2 && beats[beats.size() - 1][31:0] == ~crc_before_fcs();
    endfunction

    // The FCS of a data frame that a flush cut short is the CRC without its final inversion
    function bit fcs_uninverted();
      return beats.size() >= 2 && beats[beats.size() - 1][31:0] == crc_before_fcs();
    endfunction
  endclass

  // Build a frame from a header and its payload, sealed with the FCS
  function automatic link_frame build_frame(header_t header, logic [255:0] payload[$]);
    link_frame frame;
    frame = new();
    frame.header = header;
    frame.beats.push_back(encode_header(header));
    if (payload.size() == 0) begin
      frame.beats.push_back('0);
    end else begin
      foreach (payload[index]) begin
        frame.beats.push_back(payload[index]);
      end
    end
    frame.beats.push_back('0);
    frame.seal();
    return frame;
  endfunction

  // A data frame as first sent, kept for replay comparison and acknowledgement
  class sent_frame;
    int sequence_number;
    int session;
    header_t header;
    logic [255:0] beats[$];
    bit acked = 0;
    realtime ack_time = 0;
    realtime sent_time = 0;
  endclass

  class entry_record;
    logic [255:0] data;
    int port;
    int destination;
    int index;
    int state = ENTRY_REQUIRED;
    realtime accept_time = 0;
    bit framed = 0;
    sent_frame frame;
  endclass

  // Expected entries per source port and destination, in acceptance order
  class entry_ledger;
    entry_record pending[PORTS * DESTINATIONS][$];
    int created_index[PORTS * 32];
    int waiting[PORTS * DESTINATIONS];
    int serial = 0;
    entry_record last_delivered;

    // Counters for the final report
    int accepted[PORTS];
    int delivered[PORTS];
    int lost_lossable[PORTS];
    int lost_discardable[PORTS];
    int expected_discards[PORTS];
    int framed[PORTS];

    function new();
      foreach (created_index[index]) begin
        created_index[index] = 0;
      end
      foreach (waiting[index]) begin
        waiting[index] = 0;
      end
      foreach (accepted[port]) begin
        accepted[port] = 0;
        delivered[port] = 0;
        lost_lossable[port] = 0;
        lost_discardable[port] = 0;
        expected_discards[port] = 0;
        framed[port] = 0;
      end
    endfunction

    // Give a new entry its index and payload
    function logic [255:0] create(int port, int destination);
      int index;
      index = created_index[port * 32 + destination];
      created_index[port * 32 + destination] = (index + 1) % 65536;
      serial++;
      return entry_data(port, destination, index, serial);
    endfunction

    // Record an entry that the block took at the fabric
    function void accept(logic [255:0] data, int state);
      entry_record record;
      int port;
      int destination;
      port = entry_port(data);
      destination = entry_destination(data);
      if (destination >= DESTINATIONS) begin
        expected_discards[port]++;
        return;
      end
      record = new();
      record.data = data;
      record.port = port;
      record.destination = destination;
      record.index = entry_index(data);
      record.state = state;
      record.accept_time = $realtime;
      pending[port * DESTINATIONS + destination].push_back(record);
      waiting[port * DESTINATIONS + destination]++;
      accepted[port]++;
    endfunction

    // Entries accepted for a port but not yet seen in a new data frame
    function int unframed(int port);
      int count;
      count = 0;
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        foreach (pending[port * DESTINATIONS + destination][index]) begin
          if (!pending[port * DESTINATIONS + destination][index].framed) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function int queued(int port);
      int count;
      count = 0;
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        count += waiting[port * DESTINATIONS + destination];
      end
      return count;
    endfunction

    function int required(int port);
      int count;
      count = 0;
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        foreach (pending[port * DESTINATIONS + destination][index]) begin
          if (pending[port * DESTINATIONS + destination][index].state == ENTRY_REQUIRED) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function entry_record find(int port, int destination, int index);
      int key;
      int offset;
      key = port * DESTINATIONS + destination;
      if (pending[key].size() == 0) begin
        return null;
      end
      offset = (index - pending[key][0].index + 65536) % 65536;
      if (offset >= pending[key].size()) begin
        return null;
      end
      return pending[key][offset];
    endfunction

    // Mark the entries of a port that a reset or restart may lose
    function void allow_loss(int port, bit framed_only, int state, realtime acked_before);
      entry_record record;
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        foreach (pending[port * DESTINATIONS + destination][index]) begin
          record = pending[port * DESTINATIONS + destination][index];
          if (framed_only && !record.framed) begin
            continue;
          end
          if (record.framed && record.frame != null && record.frame.acked && record.frame.ack_time < acked_before) begin
            continue;
          end
          if (record.state == ENTRY_REQUIRED) begin
            record.state = state;
          end
        end
      end
    endfunction

    // Take the payload of a new data frame from the ledger
    function void frame_entry(int port, int destination, logic [255:0] data, sent_frame frame);
      entry_record record;
      int key;
      string where;
      where = $sformatf("port %0d frame seq %0d", port, frame.sequence_number);
      if (!entry_marked(data)) begin
        check_fail($sformatf("%s: payload is no entry of the bench (%h)", where, data[63:0]));
        return;
      end
      if (entry_port(data) != port || entry_destination(data) != destination) begin
        check_fail($sformatf("%s: entry for port %0d destination %0d in a frame of port %0d destination %0d",
                             where, entry_port(data), entry_destination(data), port, destination));
        return;
      end
      record = find(port, destination, entry_index(data));
      if (record == null) begin
        check_fail($sformatf("%s: entry %0d of destination %0d is not pending (sent twice or never accepted)",
                             where, entry_index(data), destination));
        return;
      end
      if (record.data != data) begin
        check_fail($sformatf("%s: entry %0d of destination %0d corrupted", where, record.index, destination));
      end
      if (record.framed) begin
        check_fail($sformatf("%s: entry %0d of destination %0d sent in a second new frame", where, record.index, destination));
        return;
      end
      key = port * DESTINATIONS + destination;
      foreach (pending[key][index]) begin
        if (pending[key][index] == record) begin
          break;
        end
        if (!pending[key][index].framed && pending[key][index].state == ENTRY_REQUIRED) begin
          check_fail($sformatf("%s: entry %0d of destination %0d sent before entry %0d", where, record.index, destination,
                               pending[key][index].index));
          pending[key][index].state = ENTRY_LOSSABLE;
        end
      end
      record.framed = 1;
      record.frame = frame;
      waiting[key]--;
      framed[port]++;
    endfunction

    // Check one entry at the receive transport of the far port
    function void deliver(int receiver, logic [255:0] data, int class_id, int source);
      entry_record record;
      int key;
      int port;
      int destination;
      string where;
      where = $sformatf("rxt%0d", receiver);
      last_delivered = null;
      if (!entry_marked(data)) begin
        check_fail($sformatf("%s: delivered data is no entry of the bench (%h)", where, data[63:0]));
        return;
      end
      port = entry_port(data);
      destination = entry_destination(data);
      if (port != (receiver ^ 1)) begin
        check_fail($sformatf("%s: entry for port %0d arrived at port %0d", where, port, receiver));
        return;
      end
      if (destination >= DESTINATIONS) begin
        check_fail($sformatf("%s: entry for unused destination %0d delivered", where, destination));
        return;
      end
      key = port * DESTINATIONS + destination;
      record = find(port, destination, entry_index(data));
      if (record == null) begin
        check_fail($sformatf("%s: entry %0d of port %0d destination %0d delivered twice or out of order",
                             where, entry_index(data), port, destination));
        return;
      end
      if (record.data != data) begin
        check_fail($sformatf("%s: entry %0d of port %0d destination %0d corrupted", where, record.index, port, destination));
      end
      if (!record.framed) begin
        check_fail($sformatf("%s: entry %0d of port %0d destination %0d delivered but never sent", where, record.index,
                             port, destination));
      end else begin
        if (class_id != record.frame.header.class_id) begin
          check_fail($sformatf("%s: entry %0d of destination %0d has class %0d, its frame %0d", where, record.index,
                               destination, class_id, record.frame.header.class_id));
        end
        if (source != record.frame.header.source) begin
          check_fail($sformatf("%s: entry %0d of destination %0d has source %0d, its frame %0d", where, record.index,
                               destination, source, record.frame.header.source));
        end
      end

      // Retire the entries skipped before it
      while (pending[key][0] != record) begin
        if (!pending[key][0].framed) begin
          waiting[key]--;
        end
        case (pending[key][0].state)
          ENTRY_LOSSABLE: lost_lossable[port]++;
          ENTRY_DISCARDABLE: lost_discardable[port]++;
          default: check_fail($sformatf("%s: entry %0d of port %0d destination %0d lost, entry %0d delivered after it",
                                        where, pending[key][0].index, port, destination, record.index));
        endcase
        void'(pending[key].pop_front());
      end
      void'(pending[key].pop_front());
      last_delivered = record;
      delivered[port]++;
    endfunction

    // Retire every entry that is allowed to be gone, and fail the rest
    function void close(int port, string reason);
      entry_record record;
      int missing;
      missing = 0;
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        while (pending[port * DESTINATIONS + destination].size() > 0) begin
          record = pending[port * DESTINATIONS + destination].pop_front();
          if (!record.framed) begin
            waiting[port * DESTINATIONS + destination]--;
          end
          case (record.state)
            ENTRY_LOSSABLE: lost_lossable[port]++;
            ENTRY_DISCARDABLE: lost_discardable[port]++;
            default: begin
              missing++;
              if (missing <= 4) begin
                check_fail($sformatf("port %0d: entry %0d of destination %0d never delivered (%s, framed %0d)",
                                     port, record.index, destination, reason, record.framed));
              end
            end
          endcase
        end
      end
      if (missing > 4) begin
        check_fail($sformatf("port %0d: %0d entries never delivered in all", port, missing));
      end
    endfunction
  endclass

  // Credits held by one receive transport
  class credit_account;
    int port;
    int initial_credit[CLASSES];
    int held[CLASSES];
    int delivered[CLASSES];
    int returned[CLASSES];
    int peak[CLASSES];

    function new(int port);
      this.port = port;
      foreach (held[class_id]) begin
        initial_credit[class_id] = int'(DEFAULT_INITIAL_CREDIT);
        held[class_id] = 0;
        delivered[class_id] = 0;
        returned[class_id] = 0;
        peak[class_id] = 0;
      end
    endfunction

    // The block may never hand over more than it granted
    function void take(int class_id);
      held[class_id]++;
      delivered[class_id]++;
      if (held[class_id] > peak[class_id]) begin
        peak[class_id] = held[class_id];
      end
      if (held[class_id] > initial_credit[class_id]) begin
        check_fail($sformatf("rxt%0d: %0d entries of class %0d held, only %0d granted", port, held[class_id], class_id,
                             initial_credit[class_id]));
      end
    endfunction

    function void give(int class_id);
      held[class_id]--;
      returned[class_id]++;
    endfunction
  endclass


  // A channel between the transmit pins of one port and the receive pins of its partner
  class channel_model;
    int sender;
    link_frame frames[$];
    realtime last_release = 0;

    // Random damage per frame, in parts per thousand
    int drop_rate = 0;
    int corrupt_rate = 0;
    int error_rate = 0;
    int duplicate_rate = 0;
    int swap_rate = 0;
    int truncate_rate = 0;
    int malformed_rate = 0;
    int delay_rate = 0;

    // Directed actions
    int drop_data = 0;
    bit drop_kind[4];
    bit drop_replays = 0;
    bit hold = 0;
    bit nak_after_data = 0;
    bit drop_echo_restart = 0;
    int nak_ack = 0;
    bit corrupt_credit_control = 0;
    logic [63:0] credit_reference;
    link_frame swap_held;
    realtime swap_time = 0;

    // Counts
    int passed = 0;
    int dropped = 0;
    int damaged = 0;
    int duplicated = 0;
    int swapped = 0;
    int injected = 0;

    function new(int sender);
      this.sender = sender;
      foreach (drop_kind[kind]) begin
        drop_kind[kind] = 0;
      end
      credit_reference = '0;
    endfunction

    function void push(link_frame frame, realtime release_time);
      if (release_time < last_release) begin
        release_time = last_release;
      end
      frame.release_time = release_time;
      last_release = release_time;
      frames.push_back(frame);
    endfunction

    function void clear_faults();
      drop_rate = 0;
      corrupt_rate = 0;
      error_rate = 0;
      duplicate_rate = 0;
      swap_rate = 0;
      truncate_rate = 0;
      malformed_rate = 0;
      delay_rate = 0;
    endfunction
  endclass

  // What one port has put on its MAC transmit pins, checked against the link rules
  class transmit_tracker;
    int port;
    int session = -1;
    bit tx_reset_pending = 1;
    int next_sequence = 0;
    int oldest_known = 0;
    sent_frame frames[int];
    bit data_mode = 0;
    bit baseline = 0;
    int ack_last = 0;
    logic [63:0] limits_last;
    bit echo_received = 0;
    bit echo_sent = 0;
    bit far_session_seen[256];
    bit rebase_shown = 0;
    bit replay_active = 0;
    int replay_last = 0;
    bit restart_event = 0;
    realtime far_heard_time = -1.0;
    bit expect_restart_request = 0;

    // Restarts that leave no restart request of their own, as two restarts a cycle apart do
    int sessions_skipped = 0;

    // Counts
    int new_frames = 0;
    int replayed_frames = 0;
    int nak_frames = 0;
    int restarts = 0;

    function new(int port);
      this.port = port;
      foreach (far_session_seen[session_index]) begin
        far_session_seen[session_index] = 0;
      end
      limits_last = '0;
    endfunction

    // Start a new session and forget the old numbering
    function void new_session(int value);
      session = value;
      next_sequence = 0;
      oldest_known = 0;
      frames.delete();
      baseline = 0;
      echo_received = 0;
      echo_sent = 0;
      replay_active = 0;
      tx_reset_pending = 0;
      far_heard_time = -1.0;
      restarts++;
    endfunction

    // An acknowledgement from the far end reached this port
    function void acknowledge(int ack);
      int window;
      int step;
      window = sequence_distance(oldest_known, next_sequence);
      step = sequence_distance(oldest_known, ack);
      if (step == 0 || step > window) begin
        return;
      end
      for (int offset = 0; offset < step; offset++) begin
        int sequence_number;
        sequence_number = (oldest_known + offset) % 65536;
        if (frames.exists(sequence_number) && !frames[sequence_number].acked) begin
          frames[sequence_number].acked = 1;
          frames[sequence_number].ack_time = $realtime;
        end
      end
      oldest_known = ack;
    endfunction

    // Check a whole frame of this port and note what it means for the link
    function void observe(link_frame frame, entry_ledger ledger, int source_ids[2], int dest_class[DESTINATIONS],
                          int dest_class_previous[DESTINATIONS]);
      header_t header;
      string where;
      header = frame.header;
      where = $sformatf("mac_tx%0d %s frame", port, kind_name(header.kind));
      restart_event = 0;

      // Follow the session
      if (session < 0 || header.session != session || (tx_reset_pending && header.kind == int'(TYPE_RESTART))) begin
        if (session >= 0) begin
          if (tx_reset_pending) begin
            if (header.session != (session == 255 ? 1 : session + 1)) begin
              check_fail($sformatf("%s: session %0d after a reset of clk_tx, expected %0d, one more than the session last re-based",
                                   where, header.session, session == 255 ? 1 : session + 1));
            end
          end else if (session == 255 && !rebase_shown) begin
            if (header.session != 1 && header.session != 0) begin
              check_fail($sformatf("%s: session went from 255 to %0d, expected 1, or 0 once re-based", where,
                                   header.session));
            end
          end else if (header.session != (session + 1 + sessions_skipped) % 256) begin
            check_fail($sformatf("%s: session went from %0d to %0d, expected %s", where, session, header.session,
                                 sessions_skipped == 0 ? "one more" : $sformatf("%0d more", 1 + sessions_skipped)));
          end
          sessions_skipped = 0;
        end
        if (header.kind != int'(TYPE_RESTART)) begin
          check_fail($sformatf("%s: new session %0d opened without a restart request", where, header.session));
        end
        if (tx_reset_pending) begin
          rebase_shown = 0;
        end
        new_session(header.session);
        restart_event = 1;
      end else if (header.kind == int'(TYPE_RESTART) && far_heard_time >= 0.0
                   && frame.start_time - far_heard_time > 100.0) begin
        check_fail($sformatf("%s: restart request in session %0d, after the link was up and the far end was heard",
                             where, session));
      end
      if (expect_restart_request && header.kind != int'(TYPE_RESTART)) begin
        check_fail($sformatf("%s: first frame after a reset of clk_tx is not a restart request", where));
      end
      expect_restart_request = 0;
      data_mode = header.kind != int'(TYPE_RESTART);

      // An echo or a frame with limits shows that the session has been re-based
      if (data_mode || header.echo_valid == 1) begin
        rebase_shown = 1;
      end

      // Source of every frame, within a settings change
      if (header.source != source_ids[0] && header.source != source_ids[1]) begin
        check_fail($sformatf("%s: source %0d, SOURCE_ID is %0d", where, header.source, source_ids[0]));
      end

      // Acknowledgement and limits never step back within a session
      if (header.kind != int'(TYPE_RESTART)) begin
        if (baseline) begin
          if (sequence_distance(ack_last, header.ack) >= 32768) begin
            check_fail($sformatf("%s: acknowledgement went back from %0d to %0d", where, ack_last, header.ack));
          end
          for (int class_id = 0; class_id < CLASSES; class_id++) begin
            if (((limit_of(header.limits, class_id) - limit_of(limits_last, class_id) + 256) % 256) > 127) begin
              check_fail($sformatf("%s seq %0d: credit limit of class %0d went back from %0d to %0d", where,
                                   header.sequence_number, class_id, limit_of(limits_last, class_id),
                                   limit_of(header.limits, class_id)));
            end
          end
        end
        baseline = 1;
        ack_last = header.ack;
        limits_last = header.limits;
      end

      case (header.kind)
        int'(TYPE_DATA): observe_data(frame, ledger, dest_class, dest_class_previous);
        int'(TYPE_CONTROL), int'(TYPE_NAK): begin
          if (header.sequence_number != next_sequence) begin
            check_fail($sformatf("%s: sequence_number field %0d, next new data frame is %0d", where, header.sequence_number,
                                 next_sequence));
          end
          if (header.kind == int'(TYPE_NAK)) begin
            nak_frames++;
          end
        end
        int'(TYPE_RESTART): begin
          if (header.echo_valid > 1) begin
            check_fail($sformatf("%s: echo valid byte is %0d", where, header.echo_valid));
          end
          if (header.echo_valid == 1) begin
            if (!far_session_seen[header.echo]) begin
              check_fail($sformatf("%s: echo %0d is no session that the far end sent", where, header.echo));
            end
            echo_sent = 1;
          end
          if (frame.beats[0][255:176] != '0) begin
            check_fail($sformatf("%s: bytes 22 to 31 are not zero", where));
          end
        end
        default: check_fail($sformatf("%s: unknown type", where));
      endcase
    endfunction

    function void observe_data(link_frame frame, entry_ledger ledger, int dest_class[DESTINATIONS],
                              int dest_class_previous[DESTINATIONS]);
      header_t header;
      string where;
      sent_frame record;
      header = frame.header;
      where = $sformatf("mac_tx%0d data frame seq %0d", port, header.sequence_number);
      if (!echo_received || !echo_sent) begin
        check_fail($sformatf("%s: sent in session %0d before the restart exchange finished (echo in %0d, out %0d)",
                             where, session, echo_received, echo_sent));
      end

      // New frame
      if (header.sequence_number == next_sequence) begin
        if (replay_active && frames.exists((replay_last + 1) % 65536) && !acked_through((replay_last + 1) % 65536)) begin
          check_fail($sformatf("%s: new frame while the replay stopped at %0d", where, replay_last));
        end
        replay_active = 0;
        if (header.destination >= DESTINATIONS) begin
          check_fail($sformatf("%s: destination %0d", where, header.destination));
          return;
        end
        if (header.class_id != dest_class[header.destination]
            && header.class_id != dest_class_previous[header.destination]) begin
          check_fail($sformatf("%s: class %0d for destination %0d, DEST_CLASS is %0d", where, header.class_id,
                               header.destination, dest_class[header.destination]));
        end
        if (sequence_distance(oldest_known, next_sequence) >= 127) begin
          check_fail($sformatf("%s: more than 126 frames unacknowledged before it", where));
        end
        if (outstanding_beats() + header.length + 1 > 256) begin
          check_fail($sformatf("%s: %0d beats in the replay buffer with this frame", where,
                               outstanding_beats() + header.length + 1));
        end
        record = new();
        record.sequence_number = header.sequence_number;
        record.session = session;
        record.header = header;
        record.beats = frame.beats;
        record.sent_time = frame.start_time;
        frames[header.sequence_number] = record;
        for (int beat = 1; beat <= header.length; beat++) begin
          ledger.frame_entry(port, header.destination, frame.beats[beat], record);
        end
        next_sequence = (next_sequence + 1) % 65536;
        new_frames++;
        return;
      end

      // Replayed frame
      if (!frames.exists(header.sequence_number) || sequence_distance(header.sequence_number, next_sequence) > 127) begin
        check_fail($sformatf("%s: sequence_number outside the outstanding window (next %0d)", where, next_sequence));
        return;
      end
      record = frames[header.sequence_number];
      frame.replay = 1;
      if (header.class_id != record.header.class_id || header.destination != record.header.destination
          || header.source != record.header.source || header.length != record.header.length) begin
        check_fail($sformatf("%s: replay header differs from the first transmission", where));
      end
      if (frame.beats.size() != record.beats.size()) begin
        check_fail($sformatf("%s: replay has %0d beats, first transmission %0d", where, frame.beats.size(),
                             record.beats.size()));
      end else begin
        for (int beat = 1; beat < frame.beats.size() - 1; beat++) begin
          if (frame.beats[beat] != record.beats[beat]) begin
            check_fail($sformatf("%s: replayed payload beat %0d differs", where, beat));
          end
        end
      end
      if (frame.beats[0][151:0] != record.beats[0][151:0] || frame.beats[0][175:160] != record.beats[0][175:160]) begin
        check_fail($sformatf("%s: replay changed header bytes other than session, acknowledgement and limits", where));
      end
      if (replay_active && sequence_distance((replay_last + 1) % 65536, header.sequence_number) > 0
          && sequence_distance((replay_last + 1) % 65536, header.sequence_number) < 128) begin
        for (int skipped = (replay_last + 1) % 65536; skipped != header.sequence_number; skipped = (skipped + 1) % 65536) begin
          if (frames.exists(skipped) && !acked_through(skipped)) begin
            check_fail($sformatf("%s: replay skipped frame %0d", where, skipped));
            break;
          end
        end
      end
      replay_active = (header.sequence_number + 1) % 65536 != next_sequence;
      replay_last = header.sequence_number;
      replayed_frames++;
    endfunction

    // Header and payload beats of the frames that the far end has not acknowledged
    function int outstanding_beats();
      int beats;
      int sequence_number;
      beats = 0;
      sequence_number = oldest_known;
      while (sequence_number != next_sequence) begin
        if (frames.exists(sequence_number)) begin
          beats += frames[sequence_number].header.length + 1;
        end
        sequence_number = (sequence_number + 1) % 65536;
      end
      return beats;
    endfunction

    function bit acked_through(int sequence_number);
      return frames.exists(sequence_number) && frames[sequence_number].acked;
    endfunction
  endclass

endpackage
