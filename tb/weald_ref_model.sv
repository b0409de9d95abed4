// Transaction-level reference model of Weald-IOV, written from the interface specification.
package weald_ref_model;

  typedef bit [127:0] beat_t;

  localparam int SIDE_A = 0;
  localparam int SIDE_B = 1;

  // freeze cause codes
  localparam int CAUSE_NONE   = 0;
  localparam int CAUSE_PARITY = 1;
  localparam int CAUSE_FORMAT = 2;
  localparam int CAUSE_HEADER = 3;
  localparam int CAUSE_CRC    = 4;
  localparam int CAUSE_DATA   = 5;
  localparam int CAUSE_SKEW   = 6;

  // pair outcomes
  localparam int PAIR_PASS    = 0;
  localparam int PAIR_HEADER  = 1;
  localparam int PAIR_CRC     = 2;
  localparam int PAIR_DATA    = 3;
  localparam int PAIR_SKEW    = 4;
  localparam int PAIR_FENCED  = 5;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // parity and CRC
  function automatic bit [15:0] parity_of(beat_t data);
    bit [15:0] parity;
    for (int i = 0; i < 16; i++) parity[i] = ^data[8*i +: 8];
    return parity;
  endfunction

  // Raw CRC-32 register update over the 16 bytes of one beat, byte 0 first,
  // with no initial value or final XOR applied.
  function automatic bit [31:0] crc32_step(bit [31:0] state, beat_t data);
    for (int i = 0; i < 16; i++) begin
      state = state ^ {24'd0, data[8*i +: 8]};
      for (int k = 0; k < 8; k++) begin
        state = state[0] ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
      end
    end
    return state;
  endfunction

  function automatic bit [31:0] crc32_beats(beat_t beats[$]);
    bit [31:0] state = 32'hFFFF_FFFF;
    foreach (beats[i]) state = crc32_step(state, beats[i]);
    return ~state;
  endfunction

  // header fields
  function automatic int header_queue(beat_t header);
    return int'(header[51:48]);
  endfunction

  function automatic int header_length(beat_t header);
    return int'(header[54:52]);
  endfunction

  function automatic int header_type(beat_t header);
    return int'(header[57:56]);
  endfunction

  function automatic beat_t make_header(bit [47:0] address, int queue, int length, int kind, bit [69:0] reserved_high, bit reserved_55);
    beat_t header;
    header = '0;
    header[47:0]   = address;
    header[51:48]  = 4'(queue);
    header[54:52]  = 3'(length);
    header[55]     = reserved_55;
    header[57:56]  = 2'(kind);
    header[127:58] = reserved_high;
    return header;
  endfunction

  // One side's copy of a transaction
  class weald_txn;
    beat_t     beats[$];
    int        side;
    longint    last_cycle;
    bit        format_error;
    int        serial;

    function int queue();
      return header_queue(beats[0]);
    endfunction

    function int length();
      return header_length(beats[0]);
    endfunction

    function bit [31:0] crc();
      return crc32_beats(beats);
    endfunction

    function weald_txn copy();
      weald_txn other = new();
      other.beats        = beats;
      other.side         = side;
      other.last_cycle   = last_cycle;
      other.format_error = format_error;
      other.serial       = serial;
      return other;
    endfunction
  endclass

  // Both sides' copies, paired in push order
  class weald_pair;
    weald_txn a;
    weald_txn b;
    int       queue;
    int       index;
    int       outcome;
    int       first_bad_beat;
    longint   later_last;
    bit       released;
  endclass

  class weald_iov_model;
    int     num_queues;
    int     skew_limit;

    // side parsers
    bit       hunting[2];
    int       remaining[2];
    weald_txn building[2];
    int       serial_count;

    // unpaired descriptors and pairs per queue
    weald_txn  unpaired[2][16][$];
    weald_pair pairs[16][$];
    int        release_index[16];
    bit        skew_failed[16];

    // first cause seen, ranked by detection cycle, code and side
    int     cause;
    int     cause_side;
    int     cause_queue;
    longint cause_cycle;
    longint fence_cycle;
    weald_pair cause_pair;

    string  last_error;

    function new(int num_queues_in);
      num_queues = num_queues_in;
      skew_limit = 1024;
      reset();
    endfunction

    // rst_n empties every ring and makes both ingress units hunt for a header
    function void reset();
      for (int s = 0; s < 2; s++) begin
        hunting[s]   = 1;
        remaining[s] = 0;
        building[s]  = null;
        for (int q = 0; q < 16; q++) unpaired[s][q].delete();
      end
      for (int q = 0; q < 16; q++) begin
        pairs[q].delete();
        release_index[q] = 0;
        skew_failed[q]   = 0;
      end
      skew_limit  = 1024;
      cause       = CAUSE_NONE;
      cause_side  = 0;
      cause_queue = 0;
      cause_cycle = NEVER;
      fence_cycle = NEVER;
      cause_pair  = null;
    endfunction

    function void set_limit(int limit);
      skew_limit = limit;
    endfunction

    // Detection cycles follow the pipeline of the specification: an ingress
    // error one cycle after its beat, a skew age counted from the push two
    // cycles after the last beat, a compare six cycles after the later side.
    function void note_cause(int code, int side, int queue, longint detect_cycle, longint fence, weald_pair pair);
      bit earlier;
      earlier = detect_cycle < cause_cycle
             || (detect_cycle == cause_cycle && code < cause)
             || (detect_cycle == cause_cycle && code == cause && side < cause_side);
      if (!earlier) return;
      cause       = code;
      cause_side  = side;
      cause_queue = queue;
      cause_cycle = detect_cycle;
      fence_cycle = fence;
      cause_pair  = pair;
    endfunction

    function bit frozen();
      return cause != CAUSE_NONE;
    endfunction

    // Skew check at the start of port cycle now, before that cycle's beats.
    // A queue whose leading side has waited skew_limit cycles fails even if
    // the other side's copy arrives in this very cycle.
    function void tick(longint now);
      for (int q = 0; q < num_queues; q++) begin
        for (int s = 0; s < 2; s++) begin
          if (unpaired[s][q].size() != 0 && unpaired[1-s][q].size() == 0 && !skew_failed[q]) begin
            if (now - unpaired[s][q][0].last_cycle >= skew_limit) begin
              skew_failed[q] = 1;
              note_cause(CAUSE_SKEW, s, q, now + 2, now, null);
            end
          end
        end
      end
    endfunction

    // One beat accepted at a port in cycle now
    function void accept(int side, bit first, beat_t data, bit [15:0] parity, longint now);
      bit parity_bad;
      bit format_bad;
      weald_txn txn;

      if (hunting[side]) begin
        if (!first) return;
        hunting[side] = 0;
      end

      parity_bad = parity != parity_of(data);
      format_bad = 0;

      if (remaining[side] == 0) begin
        if (!first) format_bad = 1;
        txn = new();
        txn.side   = side;
        txn.serial = serial_count++;
        txn.beats.push_back(data);
        if (header_length(data) > 4) format_bad = 1;
        if (header_queue(data) >= num_queues) format_bad = 1;
        if (header_type(data) >= 2) format_bad = 1;
        if (header_type(data) == 1 && header_length(data) != 0) format_bad = 1;
        building[side]  = txn;
        remaining[side] = header_length(data);
      end else begin
        if (first) begin
          format_bad = 1;
        end
        building[side].beats.push_back(data);
        remaining[side]--;
      end

      if (parity_bad) note_cause(CAUSE_PARITY, side, 0, now + 1, now + 1, null);
      if (format_bad) note_cause(CAUSE_FORMAT, side, 0, now + 1, now + 1, null);
      if (parity_bad || format_bad) building[side].format_error = 1;

      if (remaining[side] == 0 && building[side] != null) begin
        txn = building[side];
        building[side] = null;
        txn.last_cycle = now;
        if (!txn.format_error && txn.queue() < num_queues) push(txn);
      end
    endfunction

    function void push(weald_txn txn);
      int q = txn.queue();
      int s = txn.side;
      weald_pair pair;
      weald_txn other;

      if (unpaired[1-s][q].size() == 0) begin
        unpaired[s][q].push_back(txn);
        return;
      end

      other = unpaired[1-s][q].pop_front();
      pair = new();
      pair.a          = (s == SIDE_A) ? txn : other;
      pair.b          = (s == SIDE_A) ? other : txn;
      pair.queue      = q;
      pair.index      = pairs[q].size();
      pair.later_last = txn.last_cycle;
      pair.first_bad_beat = -1;
      pair.outcome    = compare(pair);

      if (skew_failed[q]) pair.outcome = PAIR_SKEW;
      if (pair.later_last >= fence_cycle) pair.outcome = PAIR_FENCED;
      if (queue_blocked(q)) pair.outcome = PAIR_FENCED;

      case (pair.outcome)
        PAIR_HEADER: note_cause(CAUSE_HEADER, 0, q, pair.later_last + 6, NEVER, pair);
        PAIR_CRC:    note_cause(CAUSE_CRC, 0, q, pair.later_last + 6, NEVER, pair);
        PAIR_DATA:   note_cause(CAUSE_DATA, 0, q, pair.later_last + 6 + pair.a.length(), NEVER, pair);
        default: ;
      endcase

      pairs[q].push_back(pair);
    endfunction

    // a queue stops at its first failing pair
    function bit queue_blocked(int q);
      foreach (pairs[q][i]) begin
        if (pairs[q][i].outcome != PAIR_PASS) return 1;
      end
      return 0;
    endfunction

    function int compare(weald_pair pair);
      if (pair.a.beats[0] != pair.b.beats[0]) return PAIR_HEADER;
      if (pair.a.crc() != pair.b.crc()) return PAIR_CRC;
      for (int i = 1; i < pair.a.beats.size(); i++) begin
        if (pair.a.beats[i] != pair.b.beats[i]) begin
          pair.first_bad_beat = i;
          return PAIR_DATA;
        end
      end
      return PAIR_PASS;
    endfunction

    // Check one transaction seen on the release link. Returns 0 and sets
    // last_error when it is not the next one its queue may release.
    function bit check_release(beat_t beats[$], bit [15:0] parity[$], output weald_pair matched);
      int q;
      weald_pair pair;
      bit [15:0] expected_parity;

      matched = null;
      q = header_queue(beats[0]);
      if (q >= num_queues) begin
        last_error = $sformatf("released header names queue %0d", q);
        return 0;
      end
      if (release_index[q] >= pairs[q].size()) begin
        last_error = $sformatf("queue %0d released a transaction that no pair explains (%0d released, %0d paired)", q, release_index[q], pairs[q].size());
        return 0;
      end
      pair = pairs[q][release_index[q]];
      if (pair.outcome != PAIR_PASS && pair.outcome != PAIR_DATA) begin
        last_error = $sformatf("queue %0d released pair %0d whose outcome %0d forbids release", q, pair.index, pair.outcome);
        return 0;
      end
      if (beats.size() != pair.a.beats.size()) begin
        last_error = $sformatf("queue %0d pair %0d released %0d beats, expected %0d", q, pair.index, beats.size(), pair.a.beats.size());
        return 0;
      end
      foreach (beats[i]) begin
        if (beats[i] != pair.a.beats[i]) begin
          last_error = $sformatf("queue %0d pair %0d beat %0d data %h, expected side A's %h", q, pair.index, i, beats[i], pair.a.beats[i]);
          return 0;
        end
        expected_parity = parity_of(pair.a.beats[i]);
        if (pair.outcome == PAIR_DATA && i >= pair.first_bad_beat) expected_parity = ~expected_parity;
        if (parity[i] != expected_parity) begin
          last_error = $sformatf("queue %0d pair %0d beat %0d parity %h, expected %h", q, pair.index, i, parity[i], expected_parity);
          return 0;
        end
      end
      release_index[q]++;
      pair.released = 1;
      matched = pair;
      return 1;
    endfunction

    // pairs that a block left running must still release
    function int outstanding();
      int count = 0;
      for (int q = 0; q < num_queues; q++) begin
        for (int i = release_index[q]; i < pairs[q].size(); i++) begin
          if (pairs[q][i].outcome == PAIR_PASS || pairs[q][i].outcome == PAIR_DATA) count++;
        end
      end
      return count;
    endfunction

    function int unpaired_count();
      int count = 0;
      for (int q = 0; q < num_queues; q++) count += unpaired[0][q].size() + unpaired[1][q].size();
      return count;
    endfunction
  endclass

endpackage
