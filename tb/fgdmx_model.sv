// Reference model of one Musi-FGDMX line port, used by the testbench as its scoreboard

package fgdmx_model;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 512;
  localparam int CLIENTS = 512;
  localparam int ROW_WORDS = 239;
  localparam int LOCK_MISSES = 5;
  localparam int QUIET_LIMIT = 510;
  localparam int CREDIT_CAP = 4096;
  localparam int PACER_ROUND = 4096;

  // how the model knows a client's granted total
  localparam int CREDIT_FIXED = 0;
  localparam int CREDIT_AMPLE = 1;
  localparam int CREDIT_PACED = 2;

  // a tentative word waits for the link to show whether it was sent
  localparam int TENTATIVE_NONE = 0;
  localparam int TENTATIVE_FLOAT = 1;
  localparam int TENTATIVE_GRANT = 2;

  int unsigned failures = 0;

  function automatic void bench_fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

  // CRC-8, polynomial 0x07, over byte 0 and bytes 2 to 15
  bit [7:0] crc_table [256];
  bit       crc_ready = 1'b0;

  function automatic bit [7:0] crc8(bit [127:0] word);
    bit [7:0] crc;
    if (!crc_ready) begin
      for (int i = 0; i < 256; i++) begin
        crc = 8'(i);
        for (int b = 0; b < 8; b++)
          crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
        crc_table[i] = crc;
      end
      crc_ready = 1'b1;
    end
    crc = crc_table[word[127:120]];
    for (int b = 2; b < 16; b++)
      crc = crc_table[crc ^ word[127 - 8 * b -: 8]];
    return crc;
  endfunction

  function automatic bit [7:0] word_byte(bit [127:0] word, int index);
    return word[127 - 8 * index -: 8];
  endfunction

  function automatic bit [15:0] make_entry(int client, bit enable, int nominal);
    bit [15:0] entry;
    entry = '0;
    entry[8:0] = client[8:0];
    entry[9] = enable;
    entry[13:10] = nominal[3:0];
    return entry;
  endfunction

  typedef struct {
    bit [8:0]   client;
    bit [127:0] data;
    realtime    line_time;
    longint     line_edge;
    longint     offset;
    int         tentative;
  } client_word_t;

  typedef struct {
    bit [8:0] client;
    longint   first;
    longint   last;
  } byte_span_t;

  class port_model;
    int port;

    // multiframe aligner
    bit        started;
    bit        locked;
    int        slot_next;
    int        misses;
    int        quiet;
    int        row_position;
    longint    line_edge;

    // calendar
    bit [15:0] page [2][SLOTS];
    int        active;
    bit        switch_pending;

    // client contexts
    bit [13:0] used [CLIENTS];
    bit [13:0] granted [CLIENTS];
    int        credit_mode [CLIENTS];
    int        residue_count [CLIENTS];
    bit [7:0]  residue [CLIENTS][16];
    bit [15:0] client_drops [CLIENTS];
    longint    stream_in [CLIENTS];
    longint    delivered_end [CLIENTS];
    longint    slots_seen [CLIENTS];

    // Grant k of a paced client lands at the first slot whose line edge is at
    // least phase + 4096 k, and the phase is known to lie in [phase_low,
    // phase_high]. A word formed without credit inside a grant's window is
    // tentative until the link shows whether it was sent.
    bit [27:0] pace_increment [CLIENTS];
    bit [15:0] pace_fraction [CLIENTS];
    bit [13:0] pace_next [CLIENTS];
    longint    pace_index [CLIENTS];
    longint    pace_limit [CLIENTS];
    longint    phase_low [CLIENTS];
    longint    phase_high [CLIENTS];
    longint    pace_dropped_edge [CLIENTS];
    int        pace_waiting [CLIENTS];
    longint    grants_placed [CLIENTS];

    // lane 0 write whose place among the slots is found from the link
    bit        float_on;
    int        float_client;
    bit [13:0] float_value;
    realtime   float_sent;
    realtime   float_answered;
    realtime   float_latest;
    int        float_placed;

    // counters
    longint discarded;
    longint crc_errors;
    longint count_errors;
    longint credit_drops;
    longint words_out;
    longint lock_losses;
    longint merge_drops;

    // clamps by whether the same slot sent a word
    longint clamps_sent;
    longint clamps_held;

    // link
    client_word_t expected [$];
    bit           lossy;

    // throughput window
    bit           window_on;
    byte_span_t   window_spans [$];
    byte_span_t   lost_spans [CLIENTS][$];

    function new(int port_number);
      port = port_number;
      lossy = 0;
      reset();
    endfunction

    function void reset();
      started = 0;
      locked = 0;
      slot_next = -1;
      misses = 0;
      quiet = 0;
      row_position = 0;
      line_edge = 0;
      for (int s = 0; s < SLOTS; s++) begin
        page[0][s] = '0;
        page[1][s] = '0;
      end
      active = 0;
      switch_pending = 0;
      for (int c = 0; c < CLIENTS; c++) begin
        used[c] = '0;
        granted[c] = '0;
        credit_mode[c] = CREDIT_FIXED;
        residue_count[c] = 0;
        client_drops[c] = '0;
        pace_increment[c] = '0;
        pace_fraction[c] = '0;
        pace_next[c] = '0;
        pace_index[c] = 0;
        pace_limit[c] = -1;
        phase_low[c] = 0;
        phase_high[c] = 0;
        pace_dropped_edge[c] = 0;
        pace_waiting[c] = 0;
        grants_placed[c] = 0;
        stream_in[c] = 0;
        delivered_end[c] = 0;
        slots_seen[c] = 0;
      end
      float_on = 0;
      float_client = 0;
      float_value = '0;
      float_sent = 0;
      float_answered = 0;
      float_latest = 0;
      float_placed = 0;
      discarded = 0;
      crc_errors = 0;
      count_errors = 0;
      credit_drops = 0;
      words_out = 0;
      lock_losses = 0;
      merge_drops = 0;
      clamps_sent = 0;
      clamps_held = 0;
      expected.delete();
      window_on = 0;
      window_spans.delete();
      for (int c = 0; c < CLIENTS; c++)
        lost_spans[c].delete();
    endfunction

    function int standby();
      return active ^ 1;
    endfunction

    function int enabled_entries();
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++)
        if (page[active][s][9])
          count++;
      return count;
    endfunction

    // entry that the next payload word with slot number s will use
    function bit [15:0] entry_ahead(int s);
      int use_page;
      use_page = active;
      if (s == 0 && switch_pending && locked)
        use_page = active ^ 1;
      return page[use_page][s];
    endfunction

    // one core cycle of the line, valid or not
    function void cycle(bit valid, bit sof, bit [127:0] data, realtime now);
      if (locked) begin
        quiet++;
        if (quiet >= QUIET_LIMIT) begin
          locked = 0;
          misses = 0;
          lock_losses++;
        end
      end
      if (!valid)
        return;
      if (sof) begin
        started = 1;
        row_position = 0;
      end
      if (!started)
        return;
      if (row_position == 0)
        overhead(data);
      else
        payload(data, now);
      row_position = (row_position == ROW_WORDS - 1) ? 0 : row_position + 1;
    endfunction

    function void overhead(bit [127:0] data);
      int carried;
      carried = {data[8], data[7:0]};
      quiet = 0;
      if (!locked) begin
        if (slot_next == carried) begin
          locked = 1;
          misses = 0;
        end else begin
          slot_next = carried;
        end
      end else if (slot_next == carried) begin
        misses = 0;
      end else begin
        misses++;
        if (misses >= LOCK_MISSES) begin
          locked = 0;
          misses = 0;
          lock_losses++;
          slot_next = carried;
        end
      end
    endfunction

    function void payload(bit [127:0] data, realtime now);
      int s;
      bit [15:0] entry;
      s = slot_next;
      slot_next = (slot_next + 1) % SLOTS;
      if (!locked) begin
        discarded++;
        return;
      end
      if (s == 0 && switch_pending) begin
        active = active ^ 1;
        switch_pending = 0;
      end
      entry = page[active][s];
      if (entry[9])
        slot(entry, data, now);
    endfunction

    // ------------------------------------------------------------------
    // Paced clients

    // The first grant after software enables the context lands no earlier
    // than the write reaches the core.
    function void pace_start(int c, bit [13:0] granted_now, bit [15:0] fraction_now, bit [27:0] increment,
                             longint earliest_edge);
      credit_mode[c] = CREDIT_PACED;
      granted[c] = granted_now;
      pace_fraction[c] = fraction_now;
      pace_increment[c] = increment;
      pace_index[c] = 0;
      pace_limit[c] = -1;
      phase_low[c] = earliest_edge;
      phase_high[c] = 64'h3fffffffffffffff;
      pace_dropped_edge[c] = earliest_edge - 1;
      pace_waiting[c] = 0;
      grants_placed[c] = 0;
      pace_step(c);
    endfunction

    // the answer to the enabling write bounds the first grant from above
    function void pace_bound(int c, longint latest_edge);
      if (latest_edge < phase_high[c])
        phase_high[c] = latest_edge;
      if (phase_low[c] > phase_high[c])
        bench_fail($sformatf("model: port %0d client %0d grant window is empty", port, c));
    endfunction

    function void pace_step(int c);
      bit [27:0] total;
      total = {12'h000, pace_fraction[c]} + pace_increment[c];
      pace_next[c] = granted[c] + total[27:16];
      pace_fraction[c] = total[15:0];
    endfunction

    function bit pace_pending(int c);
      return credit_mode[c] == CREDIT_PACED && (pace_limit[c] < 0 || pace_index[c] < pace_limit[c]);
    endfunction

    function longint window_low(int c);
      return phase_low[c] + longint'(PACER_ROUND) * pace_index[c];
    endfunction

    function longint window_high(int c);
      if (phase_high[c] == 64'h3fffffffffffffff)
        return phase_high[c];
      return phase_high[c] + longint'(PACER_ROUND) * pace_index[c];
    endfunction

    function void pace_apply(int c);
      granted[c] = pace_next[c];
      pace_index[c]++;
      grants_placed[c]++;
      pace_dropped_edge[c] = window_low(c) - 1;
      pace_step(c);
    endfunction

    // grants that have surely landed before a slot at this line edge
    function void pace_due(int c, longint line_at);
      while (pace_pending(c) && line_at >= window_high(c))
        pace_apply(c);
    endfunction

    // the first word sent after a run of tentative ones places the grant
    function void pace_place(int c, longint line_at);
      longint low;
      longint high;
      low = pace_dropped_edge[c] + 1 - longint'(PACER_ROUND) * pace_index[c];
      high = line_at - longint'(PACER_ROUND) * pace_index[c];
      if (low > phase_low[c])
        phase_low[c] = low;
      if (high < phase_high[c])
        phase_high[c] = high;
      if (phase_low[c] > phase_high[c])
        bench_fail($sformatf("port %0d client %0d: grant %0d landed at line edge %0d, outside its window",
                             port, c, pace_index[c], line_at));
      pace_apply(c);
    endfunction

    // decision for a word of a paced client with no tentative word before it
    function int pace_decide(int c, longint line_at);
      bit [13:0] credit;
      pace_due(c, line_at);
      credit = granted[c] - used[c];
      if (credit != 0)
        return TENTATIVE_NONE;
      if (pace_pending(c) && line_at >= window_low(c))
        return TENTATIVE_GRANT;
      return -1;
    endfunction

    // A clamp at a slot whose grant is still unplaced would move U by an
    // unknown amount, so the tests keep paced clients away from it.
    function void pace_clamp_check(int c, longint line_at);
      bit [13:0] credit;
      if (!pace_pending(c) || line_at < window_low(c))
        return;
      credit = pace_next[c] - used[c];
      if (credit > CREDIT_CAP)
        bench_fail($sformatf("model: port %0d client %0d may clamp at an unknown slot", port, c));
    endfunction

    function void drop_word(int c);
      credit_drops++;
      client_drops[c]++;
    endfunction

    // ------------------------------------------------------------------
    // One slot of an enabled entry

    function void slot(bit [15:0] entry, bit [127:0] data, realtime now);
      int c;
      int nominal;
      int n;
      int have;
      int decision;
      bit good_crc;
      bit legal;
      bit [7:0] hand [32];
      bit [13:0] credit;
      bit ample;
      bit paced;
      bit clamped;
      client_word_t word;

      c = entry[8:0];
      slots_seen[c]++;
      nominal = entry[13:10];
      n = word_byte(data, 0);
      good_crc = crc8(data) == word_byte(data, 1);
      legal = n <= 14 && n + 1 >= nominal && n <= nominal + 1;
      if (!good_crc)
        crc_errors++;
      else if (!legal)
        count_errors++;
      have = residue_count[c];

      // credit and clamp
      ample = credit_mode[c] == CREDIT_AMPLE;
      paced = credit_mode[c] == CREDIT_PACED;
      if (paced && pace_waiting[c] == 0)
        pace_due(c, line_edge);
      if (paced)
        pace_clamp_check(c, line_edge);
      credit = granted[c] - used[c];
      clamped = !ample && credit > CREDIT_CAP && !(paced && pace_waiting[c] != 0);
      if (clamped) begin
        used[c] = granted[c] - CREDIT_CAP;
        credit = CREDIT_CAP;
      end

      // bytes in hand
      for (int i = 0; i < have; i++)
        hand[i] = residue[c][i];
      if (good_crc && legal) begin
        for (int i = 0; i < n; i++)
          hand[have + i] = word_byte(data, 2 + i);
        if (window_on)
          window_spans.push_back('{client: c[8:0], first: stream_in[c], last: stream_in[c] + n});
        stream_in[c] += n;
        have += n;
      end

      if (clamped) begin
        if (have >= 16)
          clamps_sent++;
        else
          clamps_held++;
      end

      // client word
      if (have >= 16) begin
        word.client = c[8:0];
        for (int i = 0; i < 16; i++)
          word.data[127 - 8 * i -: 8] = hand[i];
        word.line_time = now;
        word.line_edge = line_edge;
        word.offset = stream_in[c] - have;
        word.tentative = TENTATIVE_NONE;
        if (paced) begin
          decision = pace_waiting[c] != 0 ? TENTATIVE_GRANT : pace_decide(c, line_edge);
          if (decision == TENTATIVE_NONE) begin
            used[c] = used[c] + 1;
            words_out++;
            expected.push_back(word);
          end else if (decision == TENTATIVE_GRANT) begin
            word.tentative = TENTATIVE_GRANT;
            pace_waiting[c]++;
            expected.push_back(word);
          end else begin
            drop_word(c);
          end
        end else if (float_on && c == float_client && now > float_sent) begin
          if (credit != 0 || ample)
            bench_fail($sformatf("model: port %0d client %0d has credit while its lane 0 write is placed", port, c));
          word.tentative = TENTATIVE_FLOAT;
          expected.push_back(word);
        end else if (ample || credit != 0) begin
          used[c] = used[c] + 1;
          words_out++;
          expected.push_back(word);
        end else begin
          drop_word(c);
        end
        for (int i = 16; i < have; i++)
          hand[i - 16] = hand[i];
        have -= 16;
      end

      residue_count[c] = have;
      for (int i = 0; i < have; i++)
        residue[c][i] = hand[i];
    endfunction

    // software writes, made while the client has no slot in flight
    function void write_lane(int c, int lane, bit [15:0] value);
      case (lane)
        0: used[c] = value[13:0];
        1: begin
          if (value[3:0] != 0 && value[3:0] != residue_count[c])
            bench_fail("model: a lane 1 write may only clear or keep the residue count");
          residue_count[c] = value[3:0];
        end
        2: client_drops[c] = value;
        default: bench_fail("model: lane 3 is read-only");
      endcase
    endfunction

    // bit 4 of lane 1 is the bank, which the partition chooses, and reads as 0 here
    function bit [15:0] lane_value(int c, int lane);
      case (lane)
        0: return {2'b00, used[c]};
        1: return {11'h000, 1'b0, residue_count[c][3:0]};
        2: return client_drops[c];
        default: return {2'b00, granted[c]};
      endcase
    endfunction

    // bytes of a client that went in and neither reached the link nor wait as its residue
    function longint bytes_missing(int c);
      longint missing;
      missing = stream_in[c] - residue_count[c] - delivered_end[c];
      foreach (expected[i])
        if (expected[i].client == c && expected[i].tentative == TENTATIVE_NONE)
          missing -= 16;
      return missing;
    endfunction

    function void begin_float(int c, bit [13:0] value, realtime sent);
      float_on = 1;
      float_client = c;
      float_value = value;
      float_sent = sent;
      float_answered = 0;
      float_latest = 0;
      float_placed = 0;
    endfunction

    // the first word of the floating client seen on the link places the write
    function void place_float(int index, realtime now);
      bit [13:0] credit;
      int keep [$];
      float_placed = 1;
      float_on = 0;
      used[float_client] = float_value;
      if (expected[index].line_time <= float_sent)
        bench_fail($sformatf("port %0d: lane 0 write of client %0d took effect before it was sent",
                             port, float_client));
      if (float_answered != 0 && expected[index].line_time > float_answered + 200.0)
        bench_fail($sformatf("port %0d: lane 0 write of client %0d took effect after its response",
                             port, float_client));
      // a write that a ring reset dropped shows only in slots before float_latest
      if (float_latest != 0 && expected[index].line_time > float_latest)
        bench_fail($sformatf("port %0d: dropped lane 0 write of client %0d took effect at line time %0.3f ns, later than %0.3f ns",
                             port, float_client, expected[index].line_time, float_latest));
      for (int i = index; i < expected.size(); i++) begin
        if (expected[i].tentative != TENTATIVE_FLOAT)
          continue;
        credit = granted[float_client] - used[float_client];
        if (credit != 0) begin
          expected[i].tentative = TENTATIVE_NONE;
          used[float_client] = used[float_client] + 1;
          words_out++;
        end else begin
          drop_word(float_client);
          keep.push_back(i);
        end
      end
      for (int i = keep.size() - 1; i >= 0; i--)
        expected.delete(keep[i]);
    endfunction

    // A tentative word of a paced client that reaches the link shows that its
    // grant landed at or before that slot. The later tentative words of the
    // client are then decided again in slot order.
    function void pace_sent(int index);
      int c;
      int decision;
      bit [13:0] credit;
      int gone [$];
      c = expected[index].client;
      pace_place(c, expected[index].line_edge);
      credit = granted[c] - used[c];
      if (credit > CREDIT_CAP) begin
        used[c] = granted[c] - CREDIT_CAP;
        credit = CREDIT_CAP;
      end
      if (credit == 0)
        bench_fail($sformatf("port %0d client %0d: word sent with no credit after grant %0d", port, c,
                             pace_index[c] - 1));
      used[c] = used[c] + 1;
      words_out++;
      pace_waiting[c]--;
      expected[index].tentative = TENTATIVE_NONE;
      for (int i = index + 1; i < expected.size(); i++) begin
        if (expected[i].client != c || expected[i].tentative != TENTATIVE_GRANT)
          continue;
        pace_waiting[c]--;
        decision = pace_decide(c, expected[i].line_edge);
        if (decision == TENTATIVE_NONE) begin
          used[c] = used[c] + 1;
          words_out++;
          expected[i].tentative = TENTATIVE_NONE;
        end else if (decision == TENTATIVE_GRANT) begin
          pace_waiting[c]++;
        end else begin
          drop_word(c);
          if (expected[i].line_edge > pace_dropped_edge[c])
            pace_dropped_edge[c] = expected[i].line_edge;
          gone.push_back(i);
        end
      end
      for (int i = gone.size() - 1; i >= 0; i--)
        expected.delete(gone[i]);
    endfunction

    // a tentative word of a paced client that never reached the link
    function void pace_dropped(int index);
      int c;
      c = expected[index].client;
      drop_word(c);
      pace_waiting[c]--;
      if (expected[index].line_edge > pace_dropped_edge[c])
        pace_dropped_edge[c] = expected[index].line_edge;
      if (pace_pending(c) && expected[index].line_edge >= window_high(c))
        bench_fail($sformatf("port %0d client %0d: grant %0d had not landed by line line_at %0d", port, c,
                             pace_index[c], expected[index].line_edge));
      expected.delete(index);
    endfunction

    function bit same_word(int index, bit [8:0] id, bit [127:0] data);
      return expected[index].client == id && expected[index].data == data;
    endfunction

    function void deliver(int index);
      int c;
      c = expected[index].client;
      delivered_end[c] = expected[index].offset + 16;
      expected.delete(index);
    endfunction

    function void lose(int index);
      int c;
      c = expected[index].client;
      merge_drops++;
      lost_spans[c].push_back('{client: c[8:0], first: expected[index].offset, last: expected[index].offset + 16});
      expected.delete(index);
    endfunction

    function string word_text(bit [8:0] id, bit [127:0] data);
      return $sformatf("client %0d data %032h", id, data);
    endfunction

    // a word taken on the link
    function void receive(bit [8:0] id, bit [127:0] data, realtime now);
      while (expected.size() != 0 && expected[0].tentative != TENTATIVE_NONE) begin
        if (same_word(0, id, data)) begin
          if (expected[0].tentative == TENTATIVE_GRANT)
            pace_sent(0);
          else
            place_float(0, now);
          deliver(0);
          return;
        end
        if (expected[0].tentative == TENTATIVE_GRANT) begin
          pace_dropped(0);
        end else begin
          drop_word(expected[0].client);
          expected.delete(0);
        end
      end
      if (expected.size() == 0) begin
        bench_fail($sformatf("link %0d: unexpected word, %s", port, word_text(id, data)));
        return;
      end
      if (same_word(0, id, data)) begin
        deliver(0);
        return;
      end
      if (lossy) begin
        for (int i = 1; i < expected.size() && i < 64; i++) begin
          if (same_word(i, id, data)) begin
            for (int j = 0; j < i; j++)
              lose(0);
            deliver(0);
            return;
          end
        end
      end
      bench_fail($sformatf("link %0d: expected %s, got %s", port,
                           word_text(expected[0].client, expected[0].data), word_text(id, data)));
    endfunction

    // words whose slots went in long ago must have come out
    function void check_overdue(realtime now, realtime limit);
      while (expected.size() != 0 && now - expected[0].line_time > limit) begin
        if (expected[0].tentative == TENTATIVE_GRANT) begin
          pace_dropped(0);
        end else if (expected[0].tentative == TENTATIVE_FLOAT) begin
          if (float_answered != 0 && expected[0].line_time > float_answered + 200.0)
            bench_fail($sformatf("port %0d: lane 0 write of client %0d was undone or lost",
                                 port, expected[0].client));
          drop_word(expected[0].client);
          expected.delete(0);
        end else if (lossy) begin
          lose(0);
        end else begin
          bench_fail($sformatf("link %0d: word not delivered within %0.0f ns, %s", port, limit,
                               word_text(expected[0].client, expected[0].data)));
          expected.delete(0);
        end
      end
    endfunction

    // words lost at a core reset
    function void flush();
      expected.delete();
    endfunction

    // payload slots of the window whose bytes all reached the link
    function longint window_delivered();
      longint count;
      bit ok;
      int c;
      count = 0;
      foreach (window_spans[i]) begin
        c = window_spans[i].client;
        ok = window_spans[i].last <= delivered_end[c];
        foreach (lost_spans[c][j])
          if (lost_spans[c][j].first < window_spans[i].last && window_spans[i].first < lost_spans[c][j].last)
            ok = 0;
        if (ok)
          count++;
      end
      return count;
    endfunction
  endclass

endpackage
