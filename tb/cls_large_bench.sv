// Large-table testbench driver, monitor and tests, adapted from the release testbench's

package cls_large_bench_pkg;
  import cls_tb_pkg::*;
  import cls_large_tb_pkg::*;

  class cls_large_bench extends cls_large_tables;

    // Run options
    string    test_name;
    int       seed;
    real      period_ns;
    longint unsigned random_state;
    int       edge_limit;
    bit       trace;
    bit       verbose;

    // Port values, copied from and to the top's ports every edge
    logic        rst_n;
    logic        key_valid  [INSTANCES];
    logic [39:0] key_data   [INSTANCES];
    logic [11:0] key_tag    [INSTANCES];
    logic        res_valid  [INSTANCES];
    logic [11:0] res_tag    [INSTANCES];
    logic [23:0] res_action [INSTANCES];
    logic [1:0]  res_kind   [INSTANCES];
    logic        cfg_in_valid;
    logic        cfg_in_ready;
    logic [63:0] cfg_in_data;
    logic        cfg_out_valid;
    logic        cfg_out_ready;
    logic [63:0] cfg_out_data;

    // Random numbers

    // Take every draw in a statement of its own, because simulators may order the calls
    // within one expression as they like. Callers that draw their later arguments first keep
    // the stimulus that each seed gave before the draws were split.
    function longint unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(next_random() % longint'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [63:0] random_word();
      return next_random();
    endfunction

    function logic [127:0] random_wide();
      logic [63:0] low;
      logic [63:0] high;
      low = random_word();
      high = random_word();
      return {high, low};
    endfunction

    // Errors and progress

    int errors;
    int edge_number;

    function void fail(string text);
      errors++;
      if (errors <= 40 || verbose) $display("MISMATCH edge %0d: %s", edge_number, text);
      if (errors == 40 && !verbose) $display("MISMATCH further mismatches not printed (+verbose prints them)");
    endfunction

    function void note(string text);
      $display("[edge %0d] %s", edge_number, text);
    endfunction

    // Stimulus controls, read by the driver

    int  key_mode    [INSTANCES];
    int  key_density [INSTANCES];
    int  key_run     [INSTANCES];
    logic [11:0] next_tag [INSTANCES];
    logic [39:0] pool [INSTANCES][POOL];
    int  pool_size   [INSTANCES];
    bit  keys_after_reset;
    int  post_reset_keys;
    bit  key_file_valid [INSTANCES];
    logic [23:0] key_file_action [INSTANCES];
    logic [1:0]  key_file_kind   [INSTANCES];
    logic [191:0] vector_key [INSTANCES][$];

    // Beats to send, each with the cycles that the sender waits before offering it
    logic [63:0] tx_beat [$];
    bit          tx_first [$];
    int          tx_delay [$];
    logic [63:0] packet_beats [$];
    logic [63:0] deferred_beat [$];
    bit          deferred_first [$];
    bit          tx_offering;
    bit          tx_fired;
    bit          tx_pause;
    bit          drop_cut_packet;
    int          tx_gap_percent;
    logic [11:0] next_identifier;

    int  ready_mode;
    int  ready_percent;
    int  ready_origin;

    int  reset_length;
    bit  reset_busy;
    bit  reset_low;
    int  reset_count;

    event driven;

    // Bench copy of the reset synchronizer

    bit sync1;
    bit sync2;
    bit reset_now;
    bit reset_before;
    int reset_age;
    int release_age;
    bit settling;
    bit lenient;
    bit judging;
    logic [2:0] low_history;

    // Keys in flight, per instance

    logic [39:0] fifo_key    [INSTANCES][FIFO];
    logic [11:0] fifo_tag    [INSTANCES][FIFO];
    int          fifo_edge   [INSTANCES][FIFO];
    int          fifo_low    [INSTANCES][FIFO];
    int          fifo_high   [INSTANCES][FIFO];
    bit          fifo_file   [INSTANCES][FIFO];
    logic [23:0] fifo_file_action [INSTANCES][FIFO];
    logic [1:0]  fifo_file_kind   [INSTANCES][FIFO];
    int          fifo_head   [INSTANCES];
    int          fifo_count  [INSTANCES];
    int          prefix      [INSTANCES];
    int          confirmed   [INSTANCES];
    int          last_key_edge [INSTANCES];

    // Latency figures

    int latency_low;
    int latency_high;
    longint results_seen;
    bit window_open;
    longint window_results;
    int window_edges;

    // Results that named an entry of priority 0
    longint withdrawn_results;

    // Lookups of one watched entry per instance, by the entry's state when they merged:
    // 0 live, 1 withdrawn, 2 written again with another action
    bit          watch_on [INSTANCES];
    logic [39:0] watch_keys [INSTANCES][$];
    logic [1:0]  watch_kind [INSTANCES];
    logic [23:0] watch_first [INSTANCES];
    logic [23:0] watch_second [INSTANCES];
    int          watch_count [INSTANCES][3];
    int          watch_state [INSTANCES];
    int          watch_last_live [INSTANCES];
    int          watch_first_withdrawn [INSTANCES];

    // Bench copy of the decoder

    bit          first_beat;
    bit          want_data;
    int          data_left;
    logic [63:0] held_header;
    logic [63:0] held_low;
    int          discards;

    // Expected responses

    logic [63:0]  expect_header [EXPECTED];
    logic [127:0] expect_data   [EXPECTED];
    logic [127:0] expect_mask   [EXPECTED];
    int           expect_beats  [EXPECTED];
    int           expect_fence  [EXPECTED];
    bit           expect_extend [EXPECTED];
    int          expect_behind [EXPECTED];
    int          expect_instance [EXPECTED];
    int          expect_sequence [EXPECTED];
    bit          expect_status [EXPECTED];
    int          expect_head;
    int          expect_count;
    int          receive_state;
    logic [63:0] received_low;
    int          responses_seen;
    int          out_valid_edge;

    // Offers on cfg_out at the last edge and the one before, and whether more beats of the
    // packet follow the beat offered
    bit          offer_last;
    bit          offer_last_taken;
    bit          offer_last_more;
    logic [63:0] offer_last_beat;
    bit          offer_before;
    bit          offer_before_taken;
    bit          offer_before_more;
    logic [63:0] offer_before_beat;

    // First offers refused on cfg_out, by kind of beat
    int          refused_headers;
    int          refused_data;
    int          refused_high;
    int          refused_own_headers;
    int          refused_own_data;

    // Edge at which the last beat was taken on cfg_in
    int          last_in_edge;

    // Status word expected by a status read
    logic [7:0]  status_flags;
    bit          credit_care [INSTANCES];
    logic [3:0]  credit_value [INSTANCES];

    // Status packets of the top's own
    int          own_allowed;
    int          own_earliest;
    int          own_latest;
    logic [7:0]  own_flags;
    bit          own_credit_care [INSTANCES];
    logic [3:0]  own_credit_value [INSTANCES];
    int          own_seen;
    logic [63:0] own_word;
    int          own_offers;
    int          own_offer_edge;
    logic [63:0] own_expect_word [$];
    logic [63:0] own_expect_mask [$];

    // Writes cut by a reset, resolved by read-back
    logic [141:0] uncertain [INSTANCES][$];
    int           resolve_instance [RESOLVE];
    int           resolve_target [RESOLVE];
    logic [8:0]   resolve_address [RESOLVE];
    logic [127:0] resolve_value [RESOLVE];
    bit          resolve_done [RESOLVE];
    int          resolve_count;

    // Software image of each instance's tables

    logic [15:0] node_slot [INSTANCES][LEVELS][256][16];
    bit          node_used [INSTANCES][LEVELS][256];
    logic [7:0]  trie_root [INSTANCES];
    bit          action_used [INSTANCES][2][256];
    logic [63:0] action_image [INSTANCES][2][256];
    logic [7:0]  action_list [INSTANCES][2][$];
    logic [23:0]  default_image [INSTANCES][PORTS];
    logic [141:0] plan [INSTANCES][$];

    // Driver, on the falling edge

    function logic [39:0] draw_key(int instance_number);
      int choice;
      int shift;
      logic [39:0] key;
      choice = random_below(100);
      if (pool_size[instance_number] == 0 || choice >= 85) return 40'(random_word());
      key = pool[instance_number][random_below(pool_size[instance_number])];
      if (choice >= 60) begin
        shift = random_below(41);
        key ^= 40'(random_word()) >> shift;
      end
      return key;
    endfunction

    function void add_pool(int instance_number, logic [39:0] key);
      if (pool_size[instance_number] < POOL) begin
        pool[instance_number][pool_size[instance_number]] = key;
        pool_size[instance_number]++;
      end else begin
        pool[instance_number][random_below(POOL)] = key;
      end
    endfunction

    function void drive_keys();
      logic [191:0] record;
      for (int n = 0; n < INSTANCES; n++) begin
        bit valid;
        valid = 0;
        key_file_valid[n] = 0;
        case (key_mode[n])
          KEYS_RANDOM: valid = chance(key_density[n]) && key_run[n] < 127;
          KEYS_FULL: valid = 1;
          KEYS_VECTORS: valid = vector_key[n].size() > 0 && key_run[n] < 100;
          default: valid = 0;
        endcase
        if (post_reset_keys > 0 && keys_after_reset) valid = 1;
        key_valid[n] = valid;
        if (valid && post_reset_keys > 0 && keys_after_reset) begin
          key_data[n] = {3'(n + post_reset_keys), 37'(random_word())};
        end else if (valid && key_mode[n] == KEYS_VECTORS && vector_key[n].size() > 0 && post_reset_keys == 0) begin
          record = vector_key[n].pop_front();
          key_data[n] = record[167:128];
          key_file_valid[n] = 1;
          key_file_action[n] = record[23:0];
          key_file_kind[n] = record[25:24];
        end else if (valid) begin
          key_data[n] = draw_key(n);
        end else begin
          key_data[n] = 40'(random_word());
        end
        if (valid) begin
          key_tag[n] = next_tag[n];
          next_tag[n]++;
          key_run[n]++;
        end else begin
          key_tag[n] = 12'(random_word());
          key_run[n] = 0;
        end
      end
      if (post_reset_keys > 0) post_reset_keys--;
    endfunction

    // Finish the beat on offer, send the all-zero beat, and hold back later packets until the
    // writes cut by the reset have been read back. A packet cut by the reset is sent again whole,
    // from the beats of it already taken, unless the test drops it to see that none of it was
    // applied.
    function void restart_sender();
      logic [63:0] offered;
      bit          offered_first;
      logic [63:0] beat;
      logic [63:0] resend [$];
      bit          resend_first [$];
      bit          cut;
      bit          keep;
      if (tx_offering) begin
        offered = tx_beat.pop_front();
        offered_first = tx_first.pop_front();
        void'(tx_delay.pop_front());
      end
      cut = tx_offering ? !offered_first : tx_beat.size() > 0 && !tx_first[0];
      keep = !(cut && drop_cut_packet);
      if (cut && keep)
        foreach (packet_beats[index]) begin
          resend.push_back(packet_beats[index]);
          resend_first.push_back(index == 0);
        end
      if (tx_offering && keep) begin
        resend.push_back(offered);
        resend_first.push_back(offered_first);
      end
      while (tx_beat.size() > 0 && !tx_first[0]) begin
        beat = tx_beat.pop_front();
        void'(tx_first.pop_front());
        void'(tx_delay.pop_front());
        if (keep) begin
          resend.push_back(beat);
          resend_first.push_back(1'b0);
        end
      end
      while (tx_beat.size() > 0) begin
        resend.push_back(tx_beat.pop_front());
        resend_first.push_back(tx_first.pop_front());
        void'(tx_delay.pop_front());
      end
      while (resend.size() > 0) begin
        deferred_beat.push_back(resend.pop_front());
        deferred_first.push_back(resend_first.pop_front());
      end
      tx_beat.push_front(64'd0);
      tx_first.push_front(1'b1);
      tx_delay.push_front(0);
      if (tx_offering) begin
        tx_beat.push_front(offered);
        tx_first.push_front(offered_first);
        tx_delay.push_front(0);
      end
    endfunction

    function void drive_reset();
      if (trace && reset_busy && !reset_low) note($sformatf("rst_n falls for %0d edges", reset_length));
      if (reset_busy && !reset_low) begin
        rst_n = 1'b0;
        reset_low = 1;
        reset_count = 1;
      end else if (reset_low && reset_count < reset_length) begin
        reset_count++;
      end else if (reset_low) begin
        rst_n = 1'b1;
        reset_low = 0;
        reset_busy = 0;
        restart_sender();
        post_reset_keys = 3;
      end
    endfunction

    function void drive_config();
      if (tx_fired) begin
        if (tx_first[0]) packet_beats.delete();
        packet_beats.push_back(tx_beat[0]);
        void'(tx_beat.pop_front());
        void'(tx_first.pop_front());
        void'(tx_delay.pop_front());
        tx_offering = 0;
        tx_fired = 0;
      end
      if (!tx_offering && tx_beat.size() > 0 && !tx_pause) begin
        if (tx_delay[0] > 0) tx_delay[0]--;
        else if (!chance(tx_gap_percent)) tx_offering = 1;
      end
      cfg_in_valid = tx_offering;
      cfg_in_data = tx_offering ? tx_beat[0] : random_word();
      case (ready_mode)
        READY_RANDOM: cfg_out_ready = chance(ready_percent);
        READY_NEVER: cfg_out_ready = 1'b0;
        READY_ALTERNATE: cfg_out_ready = (edge_number - ready_origin) % 2 == 1;
        // The copy of cfg_out_valid was sampled at the last rising edge, so ready follows the
        // cycle before
        READY_FOLLOW: cfg_out_ready = cfg_out_valid === 1'b1;
        default: cfg_out_ready = 1'b1;
      endcase
    endfunction

    function void drive();
      drive_reset();
      drive_keys();
      drive_config();
    endfunction

    // Result checks

    // Sort a result of a watched key by the state of the entry that it shows. The entry's
    // states follow one another, so a result never shows an earlier one than the last.
    function void watch_result(int n, logic [39:0] key);
      int state;
      bit watched;
      watched = 0;
      for (int index = 0; index < watch_keys[n].size(); index++)
        if (watch_keys[n][index] == key) watched = 1;
      if (!watched) return;
      if (res_kind[n] === watch_kind[n] && res_action[n] === watch_first[n]) begin
        state = 0;
        watch_last_live[n] = edge_number;
      end else if (res_kind[n] === KIND_DEFAULT) begin
        state = 1;
        if (watch_count[n][1] == 0) watch_first_withdrawn[n] = edge_number;
      end else if (res_kind[n] === watch_kind[n] && res_action[n] === watch_second[n]) begin
        state = 2;
      end else begin
        fail($sformatf("res%0d key %h of the watched entry: action %h kind %0d is none of its states",
                       n, key, res_action[n], res_kind[n]));
        return;
      end
      if (state < watch_state[n])
        fail($sformatf("res%0d key %h: entry state %0d after state %0d", n, key, state, watch_state[n]));
      watch_state[n] = state;
      watch_count[n][state]++;
    endfunction

    function void check_result(int n);
      int head;
      int latency;
      int low;
      int high;
      bit found;
      bit unknown;
      logic [23:0] action;
      logic [1:0]  kind;
      bit known;

      if (reset_before && !settling) begin
        if (res_valid[n] !== 1'b0 || res_tag[n] !== '0 || res_action[n] !== '0 || res_kind[n] !== '0)
          fail($sformatf("res%0d not 0 during reset: valid %b tag %h action %h kind %h", n,
                         res_valid[n], res_tag[n], res_action[n], res_kind[n]));
        return;
      end

      if (res_valid[n] !== 1'b1) begin
        if (res_valid[n] !== 1'b0 || res_tag[n] !== '0 || res_action[n] !== '0 || res_kind[n] !== '0)
          fail($sformatf("res%0d fields not 0 while valid is low: valid %b tag %h action %h kind %h",
                         n, res_valid[n], res_tag[n], res_action[n], res_kind[n]));
        if (!lenient && !settling && fifo_count[n] > 0 &&
            fifo_edge[n][fifo_head[n]] + LATENCY == edge_number - 1)
          fail($sformatf("res%0d missing: key tag %h taken at edge %0d has no result after %0d edges",
                         n, fifo_tag[n][fifo_head[n]], fifo_edge[n][fifo_head[n]], LATENCY));
        return;
      end

      if (fifo_count[n] == 0) begin
        fail($sformatf("res%0d valid with no key in flight: tag %h action %h kind %h", n,
                       res_tag[n], res_action[n], res_kind[n]));
        return;
      end

      head = fifo_head[n];
      fifo_head[n] = (head + 1) % FIFO;
      fifo_count[n]--;
      latency = edge_number - 1 - fifo_edge[n][head];
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
      results_seen++;
      if (window_open) window_results++;
      if (latency != LATENCY)
        fail($sformatf("res%0d latency %0d edges, expected %0d (tag %h)", n, latency, LATENCY,
                       fifo_tag[n][head]));
      if (res_tag[n] !== fifo_tag[n][head])
        fail($sformatf("res%0d tag %h, expected %h (key %h)", n, res_tag[n], fifo_tag[n][head],
                       fifo_key[n][head]));

      low = fifo_low[n][head] > prefix[n] ? fifo_low[n][head] : prefix[n];
      high = fifo_high[n][head];
      found = 0;
      unknown = 0;
      for (int upto = low; upto <= high; upto++) begin
        lookup(n, fifo_key[n][head], upto, action, kind, known);
        if (!known) begin
          unknown = 1;
        end else if (action === res_action[n] && kind === res_kind[n]) begin
          found = 1;
          prefix[n] = upto;
          if (named_withdrawn) withdrawn_results++;
          break;
        end
      end
      if (!found) begin
        lookup(n, fifo_key[n][head], low, action, kind, known);
        fail($sformatf("res%0d key %h tag %h: action %h kind %0d, expected action %h kind %0d%s%s",
                       n, fifo_key[n][head], res_tag[n], res_action[n], res_kind[n], action, kind,
                       high > low ? $sformatf(" (or a later table state, %0d requests)", high - low) : "",
                       unknown ? " (bench: walk reads a word never written)" : ""));
      end
      if (fifo_file[n][head]) begin
        if (res_action[n] !== fifo_file_action[n][head] || res_kind[n] !== fifo_file_kind[n][head])
          fail($sformatf("res%0d key %h: action %h kind %0d, model file gives action %h kind %0d",
                         n, fifo_key[n][head], res_action[n], res_kind[n],
                         fifo_file_action[n][head], fifo_file_kind[n][head]));
      end
      if (watch_on[n]) watch_result(n, fifo_key[n][head]);
      fold(n, prefix[n]);
    endfunction

    function void push_key(int n);
      int tail;
      if (fifo_count[n] == FIFO) begin
        fail($sformatf("bench: key queue of instance %0d full", n));
        return;
      end
      tail = (fifo_head[n] + fifo_count[n]) % FIFO;
      fifo_key[n][tail] = key_data[n];
      fifo_tag[n][tail] = key_tag[n];
      fifo_edge[n][tail] = edge_number;
      fifo_low[n][tail] = confirmed[n];
      fifo_high[n][tail] = issued[n];
      fifo_file[n][tail] = key_file_valid[n];
      fifo_file_action[n][tail] = key_file_action[n];
      fifo_file_kind[n][tail] = key_file_kind[n];
      fifo_count[n]++;
      last_key_edge[n] = edge_number;
    endfunction

    // Configuration checks

    function logic [63:0] status_expected(output logic [63:0] mask);
      logic [63:0] word;
      word = {32'd0, 8'd0, status_flags, discards[15:0]};
      mask = {32'd0, 32'hFFFF_FFFF};
      for (int n = 0; n < INSTANCES; n++) begin
        word[32 + 4 * n +: 4] = credit_value[n];
        if (credit_care[n]) mask[32 + 4 * n +: 4] = 4'hF;
      end
      return word;
    endfunction

    function void push_expected(logic [63:0] header, logic [127:0] data, logic [127:0] mask,
                                int beats, int fence, int instance_number, int sequence_number,
                                bit status);
      int tail;
      if (expect_count == EXPECTED) begin
        fail("bench: expected response queue full");
        return;
      end
      tail = (expect_head + expect_count) % EXPECTED;
      expect_header[tail] = header;
      expect_data[tail] = data;
      expect_mask[tail] = mask;
      expect_beats[tail] = beats;
      expect_fence[tail] = fence;
      expect_extend[tail] = 0;
      expect_instance[tail] = instance_number;
      expect_sequence[tail] = sequence_number;
      expect_status[tail] = status;
      expect_behind[tail] = 0;
      expect_count++;
    endfunction

    // A level 9 read taken behind a key in every one of the last FENCE_RUN edges of its
    // instance can take no idle slot before the run of keys ends, so the fence moves with each
    // key of that run
    localparam int FENCE_RUN = 32;
    int key_streak [INSTANCES];

    function void dispatch(logic [63:0] header, logic [127:0] data);
      int instance_number;
      int target;
      int sequence_number;
      bit known;
      logic [127:0] value;
      logic [63:0]  status_mask;
      instance_number = int'(header[54:52]);
      target = int'(header[51:48]);
      if (target == TARGET_STATUS) begin
        if (header[55]) begin
          value = {64'd0, status_expected(status_mask)};
          push_expected(make_header(1, instance_number, target, header[40:32], header[27:16]),
                        value, {64'd0, status_mask}, 1, 0, instance_number, -1, 1);
        end else begin
          discards = 0;
        end
        return;
      end
      sequence_number = push_request(instance_number, header[55], target, header[40:32], data);
      if (header[55]) begin
        value = item_value(instance_number, target, header[40:32], sequence_number, known);
        if (uncertain[instance_number].size() > 0) known = 0;
        push_expected(make_header(1, instance_number, target, header[40:32], header[27:16]),
                      value, known ? '1 : '0, trie_target(target) ? TRIE_BEATS : 1,
                      target == LEVELS - 1 ? last_key_edge[instance_number] + LEVEL9_EDGE + 1 : 0,
                      instance_number, sequence_number, 0);
        if (target == LEVELS - 1 && key_streak[instance_number] >= FENCE_RUN)
          expect_extend[(expect_head + expect_count - 1) % EXPECTED] = 1;
      end
    endfunction

    // Move the fence of a level 9 read with every key of the run that holds it back
    function void extend_fences(int instance_number, bit key_taken);
      int slot;
      for (int index = 0; index < expect_count; index++) begin
        slot = (expect_head + index) % EXPECTED;
        if (expect_extend[slot] && expect_instance[slot] == instance_number) begin
          if (key_taken) expect_fence[slot] = edge_number + LEVEL9_EDGE + 1;
          else expect_extend[slot] = 0;
        end
      end
    endfunction

    function bit response_pending();
      return expect_count > 0 || receive_state != 0;
    endfunction

    // The port takes a beat a cycle before the decoder sees it, and one beat can wait in the
    // skid register, so one beat may follow a read header before its response has left. A
    // beat that fails the header check waits there like a good header, so it counts as well.
    // Where data is due every beat is data, and a trie write takes two.
    function void take_beat(logic [63:0] beat);
      int slot;
      for (int index = 0; index < expect_count; index++) begin
        slot = (expect_head + index) % EXPECTED;
        expect_behind[slot]++;
        if (expect_behind[slot] == 2)
          fail($sformatf("beat %h taken on cfg_in as the second beat behind read header %h, whose response has not left",
                         beat, expect_header[slot]));
      end
      if (first_beat) begin
        first_beat = 0;
      end else if (want_data && data_left == 2) begin
        held_low = beat;
        data_left = 1;
      end else if (want_data && data_left == 1) begin
        want_data = 0;
        data_left = 0;
        dispatch(held_header, {beat, held_low});
      end else if (want_data) begin
        want_data = 0;
        dispatch(held_header, {64'd0, beat});
      end else if (!header_ok(beat)) begin
        if (discards < 16'hFFFF) discards++;
      end else if (beat[55]) begin
        dispatch(beat, '0);
      end else begin
        want_data = 1;
        data_left = trie_target(int'(beat[51:48])) ? TRIE_BEATS : 0;
        held_header = beat;
      end
    endfunction

    function void store_resolved(int instance_number, int target, logic [8:0] address,
                                 logic [127:0] value);
      for (int index = 0; index < resolve_count; index++)
        if (!resolve_done[index] && resolve_instance[index] == instance_number &&
            resolve_target[index] == target && resolve_address[index] == address) begin
          resolve_value[index] = value;
          resolve_done[index] = 1;
          return;
        end
    endfunction

    // Compare a whole response word once its last beat has come
    function void finish_response(logic [127:0] word);
      int head;
      head = expect_head;
      if ((word & expect_mask[head]) !== (expect_data[head] & expect_mask[head]))
        fail($sformatf("response data %h for header %h, expected %h (mask %h)",
                       expect_beats[head] == 2 ? word : {64'd0, word[63:0]}, expect_header[head],
                       expect_data[head], expect_mask[head]));
      if (!expect_status[head])
        store_resolved(expect_instance[head], int'(expect_header[head][51:48]),
                       expect_header[head][40:32], word);
      expect_head = (head + 1) % EXPECTED;
      expect_count--;
      responses_seen++;
      receive_state = 0;
    endfunction

    // States: 0 header due, 1 data due (low half of a trie word), 4 high half due,
    // 2 data of the top's own status packet, 3 data of an unexpected response
    function void receive_beat(logic [63:0] beat);
      int head;
      logic [63:0] word;
      logic [63:0] mask;
      if (receive_state == 0) begin
        if (!header_ok(beat) || beat[55] !== 1'b1) begin
          fail($sformatf("cfg_out beat %h is not a response header", beat));
          return;
        end
        if (beat[27:16] == STATUS_IDENTIFIER) begin
          if (beat !== make_header(1, 0, TARGET_STATUS, 9'd0, STATUS_IDENTIFIER))
            fail($sformatf("status packet header %h, expected %h", beat,
                           make_header(1, 0, TARGET_STATUS, 9'd0, STATUS_IDENTIFIER)));
          receive_state = 2;
          return;
        end
        if (expect_count == 0) begin
          fail($sformatf("response header %h with no read outstanding", beat));
          receive_state = trie_target(int'(beat[51:48])) ? 5 : 3;
          return;
        end
        head = expect_head;
        if (beat !== expect_header[head])
          fail($sformatf("response header %h, expected %h", beat, expect_header[head]));
        if (out_valid_edge < expect_fence[head])
          fail($sformatf("level 9 read answered after edge %0d, before the lookups ahead of it passed level 9 (edge %0d)",
                         out_valid_edge, expect_fence[head]));
        if (!expect_status[head] && expect_sequence[head] + 1 > confirmed[expect_instance[head]])
          confirmed[expect_instance[head]] = expect_sequence[head] + 1;
        receive_state = 1;
      end else if (receive_state == 1) begin
        if (expect_beats[expect_head] == 2) begin
          received_low = beat;
          receive_state = 4;
        end else begin
          finish_response({64'd0, beat});
        end
      end else if (receive_state == 4) begin
        finish_response({beat, received_low});
      end else if (receive_state == 2) begin
        if (own_expect_word.size() > 0) begin
          word = own_expect_word.pop_front();
          mask = own_expect_mask.pop_front();
          if ((beat & mask) !== (word & mask))
            fail($sformatf("status packet word %h, expected %h (mask %h)", beat, word, mask));
        end
        own_word = beat;
        own_seen++;
        receive_state = 0;
      end else if (receive_state == 5) begin
        receive_state = 3;
      end else begin
        receive_state = 0;
      end
    endfunction

    // The top's own packet takes its status word when its header is first offered, so the
    // word is fixed here from the flags, credits and discard count expected at that edge
    function void own_offered();
      logic [63:0] word;
      logic [63:0] mask;
      own_offers++;
      own_offer_edge = out_valid_edge;
      if (own_allowed == 0) begin
        fail("status packet of the top's own that no stall called for");
        return;
      end
      if (out_valid_edge < own_earliest || out_valid_edge > own_latest)
        fail($sformatf("status packet offered after edge %0d, expected from %0d to %0d",
                       out_valid_edge, own_earliest, own_latest));
      own_allowed--;
      word = {32'd0, 8'd0, own_flags, discards[15:0]};
      mask = {32'd0, 32'hFFFF_FFFF};
      for (int n = 0; n < INSTANCES; n++) begin
        word[32 + 4 * n +: 4] = own_credit_value[n];
        if (own_credit_care[n]) mask[32 + 4 * n +: 4] = 4'hF;
      end
      own_expect_word.push_back(word);
      own_expect_mask.push_back(mask);
    endfunction

    function void check_config();
      bit refused;
      bit taken;
      bit data_due;
      refused = offer_last && !offer_last_taken;
      taken = offer_last && offer_last_taken;
      data_due = offer_before && offer_before_taken && offer_before_more;

      if (cfg_in_ready !== 1'b0 && cfg_in_ready !== 1'b1)
        fail("cfg_in_ready unknown");
      if (cfg_out_valid !== 1'b0 && cfg_out_valid !== 1'b1)
        fail("cfg_out_valid unknown");

      // cfg_in_ready is low from the fourth edge after rst_n falls to the third edge after it
      // rises, and the first beat is taken at the fourth
      if (reset_before && cfg_in_ready !== 1'b0)
        fail(reset_now ? "cfg_in_ready high while the reset is in force"
                       : "cfg_in_ready high at the third edge after reset");
      if (!reset_now && !reset_before && release_age == 1 && cfg_in_ready !== 1'b1)
        fail("cfg_in_ready low at the fourth edge after reset");

      // Only the beat offered at the edge before may still stand on cfg_out_data while
      // cfg_out_valid is low, in reset as well
      if (reset_before && !settling) begin
        if (cfg_out_valid !== 1'b0 || (cfg_out_data !== '0 && !(offer_last && cfg_out_data === offer_last_beat)))
          fail($sformatf("cfg_out not 0 during reset: valid %b data %h", cfg_out_valid, cfg_out_data));
        return;
      end
      // A beat not taken stays on offer, unchanged, in the next cycle. At the third and fourth
      // edge after rst_n falls the reset may already have withdrawn it.
      if (refused && !reset_now && (cfg_out_valid !== 1'b1 || cfg_out_data !== offer_last_beat))
        fail($sformatf("beat %h not taken was not offered again unchanged in the next cycle: valid %b data %h",
                       offer_last_beat, cfg_out_valid, cfg_out_data));
      if (taken && cfg_out_valid !== 1'b0)
        fail($sformatf("cfg_out_valid high in the cycle after beat %h was taken (data %h)",
                       offer_last_beat, cfg_out_data));
      if (taken && cfg_out_data !== offer_last_beat)
        fail($sformatf("cfg_out_data %h in the cycle after beat %h was taken", cfg_out_data,
                       offer_last_beat));
      if (cfg_out_valid !== 1'b1 && !offer_last && cfg_out_data !== '0)
        fail($sformatf("cfg_out_data %h not 0 while valid is low (valid %b)", cfg_out_data,
                       cfg_out_valid));
      if (data_due && cfg_out_valid !== 1'b1)
        fail($sformatf("no beat two cycles after beat %h of a response was taken", offer_before_beat));
    endfunction

    // Reset edges

    // The instance state is cleared at the fourth edge after rst_n falls, because results of
    // keys taken before the reset may still leave the top up to that edge
    function void reset_edge();
      for (int n = 0; n < INSTANCES; n++) begin
        if (reset_age < 1) continue;
        fifo_count[n] = 0;
        if (reset_age == 1) begin
          fold(n, prefix[n] > confirmed[n] ? prefix[n] : confirmed[n]);
          for (int sequence_number = folded[n]; sequence_number < issued[n]; sequence_number++) begin
            int slot;
            slot = sequence_number % RING;
            if (!request_read[n][slot] && sram_target(request_target[n][slot]))
              uncertain[n].push_back({request_read[n][slot], request_target[n][slot],
                                      request_address[n][slot], request_data[n][slot]});
          end
          skip_to(n, issued[n]);
        end
        reset_registers(n);
        prefix[n] = issued[n];
        confirmed[n] = issued[n];
      end
      first_beat = 1;
      want_data = 0;
      data_left = 0;
      discards = 0;
      expect_count = 0;
      receive_state = 0;
      own_expect_word.delete();
      own_expect_mask.delete();
      for (int n = 0; n < INSTANCES; n++) key_streak[n] = 0;
    endfunction

    // Monitor, on the rising edge

    function void monitor();
      bit in_fire;
      bit out_fire;
      bit out_more;
      bit first_offer;
      edge_number++;
      reset_now = !sync2;
      // start judging at the fifth edge after rst_n first falls, from which every output is
      // cleared, even from a random start state
      if (reset_before && reset_age >= 2) judging = 1;
      lenient = !reset_before && (low_history != 0 || rst_n !== 1'b1);
      settling = reset_before && reset_age <= 1;

      in_fire = cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1;
      out_fire = cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1;
      out_more = 0;
      if (in_fire) tx_fired = 1;
      if (in_fire) last_in_edge = edge_number;

      if (judging) begin
        for (int n = 0; n < INSTANCES; n++) check_result(n);
        check_config();

        // Note each first offer, and count those refused
        first_offer = cfg_out_valid === 1'b1 && !(offer_last && !offer_last_taken);
        if (first_offer) out_valid_edge = edge_number - 1;
        if (first_offer && receive_state == 0 && cfg_out_data[27:16] == STATUS_IDENTIFIER)
          own_offered();
        if (first_offer && !out_fire) begin
          if (receive_state == 0 && cfg_out_data[27:16] == STATUS_IDENTIFIER) refused_own_headers++;
          else if (receive_state == 0) refused_headers++;
          else if (receive_state == 2) refused_own_data++;
          else if (receive_state == 4) refused_high++;
          else refused_data++;
        end
        if (trace && out_fire) note($sformatf("cfg_out %h", cfg_out_data));
        if (trace && in_fire) note($sformatf("cfg_in  %h", cfg_in_data));
        if (out_fire && !reset_before) begin
          receive_beat(cfg_out_data);
          out_more = receive_state == 1 || receive_state == 2 || receive_state == 4;
        end
        if (in_fire && !reset_now) take_beat(cfg_in_data);
      end

      offer_before = offer_last;
      offer_before_taken = offer_last_taken;
      offer_before_more = offer_last_more;
      offer_before_beat = offer_last_beat;
      offer_last = judging && cfg_out_valid === 1'b1;
      offer_last_taken = out_fire;
      offer_last_more = out_more;
      offer_last_beat = cfg_out_data;

      if (reset_now) begin
        reset_edge();
      end else if (judging) begin
        for (int n = 0; n < INSTANCES; n++) begin
          extend_fences(n, key_valid[n]);
          if (key_valid[n]) push_key(n);
          key_streak[n] = key_valid[n] ? key_streak[n] + 1 : 0;
          if (fifo_count[n] == 0) begin
            fold(n, confirmed[n]);
            if (confirmed[n] > prefix[n]) prefix[n] = confirmed[n];
          end
        end
      end

      low_history = {low_history[1:0], rst_n !== 1'b1};
      sync2 = sync1;
      sync1 = rst_n === 1'b1;
      reset_age = reset_now ? reset_age + 1 : 0;
      release_age = reset_now ? 0 : release_age + 1;
      reset_before = reset_now;

      if (model_overflow) begin
        fail("bench: request ring overflow");
        model_overflow = 0;
      end
      if (edge_number > edge_limit) begin
        fail($sformatf("watchdog: run passed %0d edges", edge_limit));
        finish_run();
      end
    endfunction

    // Test steps

    task cycles(int count);
      repeat (count) @(driven);
    endtask

    task apply_reset(int length);
      reset_length = length;
      reset_busy = 1;
      while (reset_busy) @(driven);
    endtask

    function logic [11:0] identifier();
      logic [11:0] value;
      value = next_identifier;
      next_identifier = next_identifier == 12'hFFE ? 12'h001 : next_identifier + 1;
      return value;
    endfunction

    function void send_beat(logic [63:0] beat, bit first, int delay = 0);
      tx_beat.push_back(beat);
      tx_first.push_back(first);
      tx_delay.push_back(delay);
    endfunction

    // A trie write is a header and two data beats, low half first; the sender may wait
    // before each data beat
    function void send_write(int instance_number, int target, logic [8:0] address,
                             logic [127:0] data, int low_delay = 0, int high_delay = 0);
      send_beat(make_header(0, instance_number, target, address, identifier()), 1);
      send_beat(data[63:0], 0, low_delay);
      if (trie_target(target)) send_beat(data[127:64], 0, high_delay);
    endfunction

    function void send_read(int instance_number, int target, logic [8:0] address);
      send_beat(make_header(1, instance_number, target, address, identifier()), 1);
    endfunction

    // End the run at a wait's limit, because the bench's queues no longer match the design's.
    // The last wait keeps the test from running on after $finish to its next step.
    task time_out(string text);
      fail({"timeout: ", text});
      finish_run();
      forever @(driven);
    endtask

    task wait_until_sent(int limit = 200000);
      int start;
      start = edge_number;
      while ((tx_beat.size() > 0) && edge_number - start < limit) @(driven);
      if (tx_beat.size() > 0)
        time_out($sformatf("%0d beats still queued on cfg_in after %0d edges", tx_beat.size(), limit));
    endtask

    function bit config_busy();
      return tx_beat.size() > 0 || response_pending() || want_data;
    endfunction

    task wait_responses(int limit = 20000);
      int start;
      string detail;
      start = edge_number;
      while (config_busy() && edge_number - start < limit) @(driven);
      if (config_busy()) begin
        detail = tx_beat.size() == 0 && want_data ? ", and a write header waits for its data beat" : "";
        time_out($sformatf("%0d beats still queued on cfg_in and %0d responses pending after %0d edges%s",
                           tx_beat.size(), expect_count, limit, detail));
      end
    endtask

    task wait_keys(int limit = 2000);
      int start;
      int missing;
      start = edge_number;
      do begin
        @(driven);
        missing = 0;
        for (int n = 0; n < INSTANCES; n++) missing += fifo_count[n];
      end while (missing > 0 && edge_number - start < limit);
      if (missing > 0) time_out($sformatf("%0d results missing after %0d edges", missing, limit));
    endtask

    task wait_offered(int limit = 2000);
      int start;
      start = edge_number;
      while (cfg_out_valid !== 1'b1 && edge_number - start < limit) @(driven);
      if (cfg_out_valid !== 1'b1) time_out($sformatf("no response offered on cfg_out after %0d edges", limit));
    endtask

    function void keys_all(int mode, int density = 90);
      for (int n = 0; n < INSTANCES; n++) begin
        key_mode[n] = mode;
        key_density[n] = density;
      end
    endfunction

    // Each instance executes its requests one at a time, and the slowest, a port default write,
    // retires at the merge 23 edges after the partition's input register. A read also holds
    // cfg_in until its response has left. Allow 32 edges for each request queued to the busiest
    // instance and for each read, on top of the usual limit, so a whole table build fits.
    function int drain_limit();
      int requests [INSTANCES];
      int busiest;
      int reads;
      busiest = 0;
      reads = 0;
      for (int n = 0; n < INSTANCES; n++) requests[n] = 0;
      for (int index = 0; index < tx_beat.size(); index++)
        if (tx_first[index]) begin
          requests[int'(tx_beat[index][54:52])]++;
          if (tx_beat[index][55]) reads++;
        end
      for (int n = 0; n < INSTANCES; n++) if (requests[n] > busiest) busiest = requests[n];
      return 20000 + 32 * (busiest + reads);
    endfunction

    // Read the root of each instance and wait, so every queued request has retired
    task drain();
      for (int n = 0; n < INSTANCES; n++) send_read(n, TARGET_ROOT, 9'd0);
      wait_responses(drain_limit());
      cycles(16);
    endtask

    task status_read(logic [7:0] flags, bit credits_known);
      wait_until_sent();
      if (credits_known) drain();
      status_flags = flags;
      for (int n = 0; n < INSTANCES; n++) begin
        credit_care[n] = credits_known;
        credit_value[n] = 4'd4;
      end
      send_read(random_below(INSTANCES), TARGET_STATUS, 9'd0);
      wait_responses();
    endtask

    // Trie building

    function logic [3:0] nibble(logic [39:0] key, int level);
      return key[39 - 4 * level -: 4];
    endfunction

    function void plan_write(int instance_number, int target, logic [8:0] address,
                             logic [127:0] data);
      plan[instance_number].push_back({1'b0, target[3:0], address, data});
    endfunction

    function void plan_read(int instance_number, int target, logic [8:0] address);
      plan[instance_number].push_back({1'b1, target[3:0], address, 128'd0});
    endfunction

    // Send every instance's plan, taking one request from each in turn
    function void send_plans();
      bit left;
      do begin
        left = 0;
        for (int n = 0; n < INSTANCES; n++) begin
          if (plan[n].size() > 0) begin
            logic [141:0] request;
            request = plan[n].pop_front();
            if (request[141]) send_read(n, int'(request[140:137]), request[136:128]);
            else send_write(n, int'(request[140:137]), request[136:128], request[127:0]);
            left = 1;
          end
        end
      end while (left);
    endfunction

    function logic [8:0] slot_address(logic [7:0] base, logic [3:0] value);
      return node_address(base, value);
    endfunction

    // A row that no node of the level holds, so junk written there is never walked
    function logic [7:0] spare_row(int instance_number, int level, int skip = 0);
      for (int row = 1; row < 256; row++) begin
        if (!node_used[instance_number][level][row]) begin
          if (skip == 0) return 8'(row);
          skip--;
        end
      end
      return 8'd0;
    endfunction

    // Write the eight slots of the node that share the SRAM of slot value
    function void write_group(int instance_number, int level, logic [7:0] base,
                              logic [3:0] value);
      logic [127:0] word;
      for (int lane = 0; lane < LANES; lane++)
        word[16 * lane +: 16] = node_slot[instance_number][level][base][{value[3], 3'(lane)}];
      plan_write(instance_number, level, slot_address(base, value), word);
    endfunction

    function void init_node(int instance_number, int level, logic [7:0] base);
      node_used[instance_number][level][base] = 1;
      for (int value = 0; value < 16; value++) node_slot[instance_number][level][base][value] = '0;
      write_group(instance_number, level, base, 4'd0);
      write_group(instance_number, level, base, 4'd8);
    endfunction

    // A free row of levels 1 to 9, where row 0 can't be a node; rows 1 and 255 come up often
    function logic [7:0] alloc_node(int instance_number, int level);
      logic [7:0] base;
      if (chance(15) && !node_used[instance_number][level][255]) return 8'd255;
      if (chance(10) && !node_used[instance_number][level][1]) return 8'd1;
      for (int attempt = 0; attempt < 32; attempt++) begin
        base = 8'(1 + random_below(255));
        if (!node_used[instance_number][level][base]) return base;
      end
      for (int row = 1; row < 256; row++)
        if (!node_used[instance_number][level][row]) return 8'(row);
      return 8'd0;
    endfunction

    function void set_child(int instance_number, int level, logic [7:0] base,
                                      logic [3:0] value, logic [7:0] child);
      node_slot[instance_number][level][base][value][15:8] = child;
      write_group(instance_number, level, base, value);
    endfunction

    function void set_leaf(int instance_number, int level, logic [7:0] base,
                                     logic [3:0] value, logic [7:0] leaf);
      node_slot[instance_number][level][base][value][7:0] = leaf;
      if (level == LEVELS - 1 && chance(30))
        node_slot[instance_number][level][base][value][15:8] = 8'(random_word());
      write_group(instance_number, level, base, value);
    endfunction

    // A quarter of the entries take priority 0, so that withdrawn entries meet every run
    function logic [7:0] pick_priority();
      case (random_below(8))
        0, 1: return 8'h00;
        2: return 8'h01;
        3: return 8'h80;
        4: return 8'hFF;
        default: return 8'(random_word());
      endcase
    endfunction

    function void put_action(int instance_number, int table_number, logic [7:0] entry,
                                       logic [63:0] word);
      if (!action_used[instance_number][table_number][entry])
        action_list[instance_number][table_number].push_back(entry);
      action_used[instance_number][table_number][entry] = 1;
      action_image[instance_number][table_number][entry] = word;
      plan_write(instance_number, TARGET_RANGE + table_number, {1'(random_word()), entry}, word);
    endfunction

    function void write_action(int instance_number, int table_number, logic [7:0] entry,
                                         logic [7:0] priority_value);
      logic [63:0] word;
      word = random_word();
      word[31:24] = priority_value;
      put_action(instance_number, table_number, entry, word);
    endfunction

    // Withdraw an entry with priority 0, keeping its action and unused bits
    function void withdraw_action(int instance_number, int table_number, logic [7:0] entry);
      logic [63:0] word;
      word = action_image[instance_number][table_number][entry];
      word[31:24] = 8'h00;
      put_action(instance_number, table_number, entry, word);
    endfunction

    // Free an entry as software does, all zero, while leaves may still name it
    function void free_action(int instance_number, int table_number, logic [7:0] entry);
      put_action(instance_number, table_number, entry, 64'd0);
    endfunction

    function logic [7:0] pick_action(int instance_number, int table_number);
      int size;
      size = action_list[instance_number][table_number].size();
      if (size == 0) return 8'd0;
      return action_list[instance_number][table_number][random_below(size)];
    endfunction

    // Put a leaf at level depth - 1 on the path of key, adding nodes as needed
    function bit insert(int instance_number, logic [39:0] key, int depth, logic [7:0] leaf);
      logic [7:0] base;
      logic [7:0] child;
      base = trie_root[instance_number];
      for (int level = 0; level < depth - 1; level++) begin
        child = node_slot[instance_number][level][base][nibble(key, level)][15:8];
        if (child == 0) begin
          child = alloc_node(instance_number, level + 1);
          if (child == 0) return 0;
          init_node(instance_number, level + 1, child);
          set_child(instance_number, level, base, nibble(key, level), child);
        end
        base = child;
      end
      set_leaf(instance_number, depth - 1, base, nibble(key, depth - 1), leaf);
      return 1;
    endfunction

    function void write_defaults(int instance_number);
      logic [39:0] unused_data;
      logic [5:0]  unused_address;
      for (int port = 0; port < PORTS; port++) begin
        unused_data = 40'(random_word());
        unused_address = 6'(random_word());
        plan_write(instance_number, TARGET_DEFAULT, {unused_address, 3'(port)},
                   {unused_data, default_image[instance_number][port]});
      end
    endfunction

    function void write_root(int instance_number, bit enable);
      logic [54:0] unused_data;
      logic [8:0]  unused_address;
      unused_data = 55'(random_word());
      unused_address = 9'(random_word());
      plan_write(instance_number, TARGET_ROOT, unused_address,
                 {unused_data, enable, trie_root[instance_number]});
    endfunction

    // A new trie with range and exact entries; structured keys give a workload-like table
    function void build_trie(int instance_number, int ranges, int exacts, bit structured);
      logic [39:0] key;
      int shift;
      logic [39:0] flows [$];
      for (int level = 0; level < LEVELS; level++)
        for (int base = 0; base < 256; base++) node_used[instance_number][level][base] = 0;
      for (int table_number = 0; table_number < 2; table_number++) begin
        action_list[instance_number][table_number].delete();
        for (int entry = 0; entry < 256; entry++) action_used[instance_number][table_number][entry] = 0;
      end
      pool_size[instance_number] = 0;

      case (random_below(4))
        0: trie_root[instance_number] = 8'd255;
        1: trie_root[instance_number] = 8'd0;
        default: trie_root[instance_number] = 8'(random_word());
      endcase
      init_node(instance_number, 0, trie_root[instance_number]);

      // action entries before the leaves that name them
      write_action(instance_number, 0, 8'd255, pick_priority());
      write_action(instance_number, 1, 8'd255, pick_priority());
      for (int count = 0; count < 24; count++) begin
        logic [7:0] priority_value;
        logic [7:0] entry;
        priority_value = pick_priority();
        entry = 8'(random_word());
        if (entry == 0) entry = 1;
        write_action(instance_number, 0, entry, priority_value);
        write_action(instance_number, 1, chance(50) ? entry : 8'(random_word()) | 8'd1, priority_value);
        if (chance(10)) free_action(instance_number, random_below(2), entry);
      end

      for (int count = 0; count < ranges; count++) begin
        int depth;
        key = 40'(random_word());
        depth = 1 + random_below(LEVELS - 1);
        if (structured) begin
          key[39:37] = 3'(count % PORTS);
          depth = 2 + random_below(4);
        end
        if (insert(instance_number, key, depth, chance(90) ? pick_action(instance_number, 0) : 8'd0))
          add_pool(instance_number, key);
      end
      for (int count = 0; count < exacts; count++) begin
        if (pool_size[instance_number] > 0 && chance(70)) begin
          key = pool[instance_number][random_below(pool_size[instance_number])];
          shift = structured ? 16 : random_below(41);
          key ^= 40'(random_word()) >> shift;
        end else begin
          key = 40'(random_word());
        end
        if (insert(instance_number, key, LEVELS, chance(95) ? pick_action(instance_number, 1) : 8'd0))
          add_pool(instance_number, key);
      end

      for (int port = 0; port < PORTS; port++) default_image[instance_number][port] = 24'(random_word());
      write_defaults(instance_number);
      write_root(instance_number, 1);
    endfunction

    // Copy the subtree under one slot into free nodes, change it and publish it
    logic [7:0] garbage_base [INSTANCES][$];
    int         garbage_level [INSTANCES][$];

    function bit republish(int instance_number);
      logic [39:0] key;
      logic [7:0]  parent;
      logic [7:0]  child;
      int          level;
      int          limit;
      int          copy_level [$];
      logic [7:0]  copy_from [$];
      logic [7:0]  copy_to [$];
      logic [7:0]  made_base [$];
      int          made_level [$];
      logic [7:0]  fresh;
      logic [3:0]  value;
      int          garbage_mark;

      if (pool_size[instance_number] == 0) return 0;
      key = pool[instance_number][random_below(pool_size[instance_number])];
      limit = 3 + random_below(6);
      parent = trie_root[instance_number];
      level = 0;
      while (level < limit) begin
        child = node_slot[instance_number][level][parent][nibble(key, level)][15:8];
        if (child == 0) break;
        parent = child;
        level++;
      end
      value = nibble(key, level);
      child = node_slot[instance_number][level][parent][value][15:8];

      fresh = alloc_node(instance_number, level + 1);
      if (fresh == 0) return 0;
      garbage_mark = garbage_base[instance_number].size();
      node_used[instance_number][level + 1][fresh] = 1;
      made_base.push_back(fresh);
      made_level.push_back(level + 1);
      for (int slot = 0; slot < 16; slot++) node_slot[instance_number][level + 1][fresh][slot] = '0;
      if (child != 0) begin
        copy_level.push_back(level + 1);
        copy_from.push_back(child);
        copy_to.push_back(fresh);
      end

      // copy node by node; every new node is unreachable until the last write
      while (copy_level.size() > 0) begin
        int          from_level;
        logic [7:0]  from_base;
        logic [7:0]  to_base;
        logic [15:0] slot_value;
        from_level = copy_level.pop_front();
        from_base = copy_from.pop_front();
        to_base = copy_to.pop_front();
        garbage_base[instance_number].push_back(from_base);
        garbage_level[instance_number].push_back(from_level);
        for (int slot = 0; slot < 16; slot++) begin
          slot_value = node_slot[instance_number][from_level][from_base][slot];
          if (from_level < LEVELS - 1 && slot_value[15:8] != 0) begin
            logic [7:0] copy;
            copy = alloc_node(instance_number, from_level + 1);
            if (copy == 0) begin
              foreach (made_base[index]) node_used[instance_number][made_level[index]][made_base[index]] = 0;
              while (garbage_base[instance_number].size() > garbage_mark) begin
                void'(garbage_base[instance_number].pop_back());
                void'(garbage_level[instance_number].pop_back());
              end
              return 0;
            end
            node_used[instance_number][from_level + 1][copy] = 1;
            made_base.push_back(copy);
            made_level.push_back(from_level + 1);
            copy_level.push_back(from_level + 1);
            copy_from.push_back(slot_value[15:8]);
            copy_to.push_back(copy);
            slot_value[15:8] = copy;
          end
          if (slot_value[7:0] != 0 && chance(30))
            slot_value[7:0] = pick_action(instance_number, from_level == LEVELS - 1 ? 1 : 0);
          node_slot[instance_number][from_level][to_base][slot] = slot_value;
        end
      end

      foreach (made_base[index])
        for (int sram = 0; sram < 2; sram++)
          write_group(instance_number, made_level[index], made_base[index], 4'(sram * 8));

      // a new leaf in the copy, still unpublished
      key ^= 40'(random_word()) >> (4 * (level + 2));
      set_leaf(instance_number, level + 1, fresh, nibble(key, level + 1),
               pick_action(instance_number, level + 1 == LEVELS - 1 ? 1 : 0));
      add_pool(instance_number, key);

      set_child(instance_number, level, parent, value, fresh);
      return 1;
    endfunction

    function void free_garbage(int instance_number);
      while (garbage_base[instance_number].size() > 0)
        node_used[instance_number][garbage_level[instance_number].pop_front()][garbage_base[instance_number].pop_front()] = 0;
    endfunction

    // Read back the uncertain writes after a reset and reissue those that were lost
    task recover();
      int first_index [INSTANCES];
      resolve_count = 0;
      for (int n = 0; n < INSTANCES; n++) begin
        first_index[n] = resolve_count;
        for (int index = 0; index < uncertain[n].size(); index++) begin
          bit seen;
          seen = 0;
          for (int other = first_index[n]; other < resolve_count; other++)
            if (resolve_target[other] == int'(uncertain[n][index][140:137]) &&
                resolve_address[other] == uncertain[n][index][136:128]) seen = 1;
          if (!seen && resolve_count < RESOLVE) begin
            resolve_instance[resolve_count] = n;
            resolve_target[resolve_count] = int'(uncertain[n][index][140:137]);
            resolve_address[resolve_count] = uncertain[n][index][136:128];
            resolve_done[resolve_count] = 0;
            resolve_count++;
            plan_read(n, int'(uncertain[n][index][140:137]), uncertain[n][index][136:128]);
          end
        end
      end
      send_plans();
      wait_responses();

      for (int n = 0; n < INSTANCES; n++) begin
        int applied;
        applied = -1;
        for (int count = 0; count <= uncertain[n].size() && applied < 0; count++) begin
          bit match;
          match = 1;
          for (int index = first_index[n]; index < resolve_count && resolve_instance[index] == n; index++) begin
            logic [127:0] value;
            bit known;
            bit written;
            written = 0;
            for (int write = count - 1; write >= 0 && !written; write--)
              if (int'(uncertain[n][write][140:137]) == resolve_target[index] &&
                  uncertain[n][write][136:128] == resolve_address[index]) begin
                value = uncertain[n][write][127:0];
                written = 1;
              end
            if (!written) begin
              value = base_value(n, resolve_target[index], resolve_address[index], known);
              if (!known) continue;
            end
            if (!resolve_done[index] || value !== resolve_value[index]) match = 0;
          end
          if (match) applied = count;
        end
        if (uncertain[n].size() > 0) begin
          if (applied < 0) begin
            fail($sformatf("instance %0d: writes kept across the reset are not a prefix of the %0d sent",
                           n, uncertain[n].size()));
            applied = 0;
          end
          note($sformatf("instance %0d: %0d of %0d writes cut by the reset were applied", n, applied,
                         uncertain[n].size()));
        end
        for (int index = first_index[n]; index < resolve_count && resolve_instance[index] == n; index++)
          if (resolve_done[index])
            base_write(n, resolve_target[index], resolve_address[index], resolve_value[index]);
        for (int write = applied; write < uncertain[n].size(); write++)
          plan_write(n, int'(uncertain[n][write][140:137]), uncertain[n][write][136:128],
                     uncertain[n][write][127:0]);
        uncertain[n].delete();
      end
      send_plans();
      while (deferred_beat.size() > 0) begin
        tx_beat.push_back(deferred_beat.pop_front());
        tx_first.push_back(deferred_first.pop_front());
        tx_delay.push_back(0);
      end
    endtask

    task restore_registers();
      for (int n = 0; n < INSTANCES; n++) begin
        write_defaults(n);
        write_root(n, 1);
      end
      send_plans();
    endtask

    // Tests

    task start_up(int length);
      apply_reset(length);
      cycles(40);
    endtask

    task build_all(int ranges, int exacts, bit structured);
      for (int n = 0; n < INSTANCES; n++) build_trie(n, ranges, exacts, structured);
      send_plans();
      drain();
    endtask

    task test_workload();
      int window;
      window = 2048;
      note("workload: port defaults after reset, every port of every instance");
      keys_all(KEYS_FULL);
      cycles(64);
      keys_all(KEYS_OFF);
      wait_keys();

      note("workload: building tries");
      build_all(16, 24, 1);
      keys_all(KEYS_FULL);
      cycles(64);
      note("workload: measuring window");
      window_results = 0;
      window_open = 1;
      cycles(window);
      window_open = 0;
      cycles(8);
      keys_all(KEYS_OFF);
      wait_keys();
      status_read(8'h00, 1);
      $display("FIGURE lookups_per_cycle %0.3f", real'(window_results) / real'(window));

      // keys at random keep the idle slots irregular, so the requests wait for different times
      keys_all(KEYS_RANDOM, 70);
      for (int n = 0; n < INSTANCES; n++) read_back_all(n);
      keys_all(KEYS_OFF);
      wait_keys();
    endtask

    // Write and read back spare words of every level and SRAM, then read every table entry
    // and register that the trie uses, so the read-back path of each stage is seen
    task read_back_all(int instance_number);
      note($sformatf("workload: read-back of every target on instance %0d", instance_number));
      for (int level = 0; level < LEVELS; level++)
        for (int sram = 0; sram < 2; sram++)
          for (int copy = 0; copy < 2; copy++) begin
            logic [8:0] address;
            address = {sram[0], spare_row(instance_number, level, copy)};
            plan_write(instance_number, level, address, copy == 0 ? random_wide() : ~random_wide());
            plan_read(instance_number, level, address);
          end
      for (int table_number = 0; table_number < 2; table_number++)
        for (int index = 0; index < action_list[instance_number][table_number].size() && index < 6; index++)
          plan_read(instance_number, TARGET_RANGE + table_number,
                    {1'b0, action_list[instance_number][table_number][index]});
      for (int port = 0; port < PORTS; port++) plan_read(instance_number, TARGET_DEFAULT, 9'(port));
      plan_read(instance_number, TARGET_ROOT, 9'd0);
      send_plans();
      wait_responses();
    endtask

    task update_mix(int operations, int spacing);
      for (int step = 0; step < operations; step++) begin
        int n;
        n = random_below(INSTANCES);
        case (random_below(10))
          0: begin
            logic [39:0] key;
            int depth;
            key = 40'(random_word());
            depth = 1 + random_below(LEVELS);
            if (insert(n, key, depth, pick_action(n, depth == LEVELS ? 1 : 0))) add_pool(n, key);
          end
          1: begin
            logic [7:0] priority_value;
            logic [7:0] entry;
            int source_table;
            int table_number;
            priority_value = pick_priority();
            source_table = random_below(2);
            entry = pick_action(n, source_table);
            table_number = random_below(2);
            case (random_below(4))
              0: withdraw_action(n, table_number, entry);
              1: free_action(n, table_number, entry);
              default: write_action(n, table_number, entry, priority_value);
            endcase
          end
          2: begin
            logic [23:0] action;
            int port;
            action = 24'(random_word());
            port = random_below(PORTS);
            default_image[n][port] = action;
            write_defaults(n);
          end
          3: begin
            write_root(n, 0);
            plan_read(n, TARGET_ROOT, 9'd0);
            write_root(n, 1);
          end
          4: void'(republish(n));
          5: begin
            logic [3:0] value;
            int level;
            value = 4'(random_word());
            level = random_below(LEVELS);
            plan_read(n, level, slot_address(trie_root[n], value));
          end
          6: begin
            logic [7:0] entry;
            int source_table;
            int table_number;
            source_table = random_below(2);
            entry = pick_action(n, source_table);
            table_number = random_below(2);
            plan_read(n, TARGET_RANGE + table_number, {1'b0, entry});
          end
          7: plan_read(n, TARGET_DEFAULT, 9'(random_below(PORTS)));
          default: begin
            logic [39:0] key;
            int depth;
            key = pool_size[n] > 0 ? pool[n][random_below(pool_size[n])] : 40'(random_word());
            depth = 1 + random_below(LEVELS);
            void'(insert(n, key, depth, pick_action(n, depth == LEVELS ? 1 : 0)));
          end
        endcase
        send_plans();
        cycles(spacing);
      end
    endtask

    task test_lookup();
      note("lookup: random tries with range and exact entries");
      build_all(24, 24, 0);
      keys_all(KEYS_RANDOM, 85);
      cycles(400);
      note("lookup: updates while lookups run");
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      update_mix(60, 12);
      wait_responses();
      note("lookup: root disabled on every instance");
      for (int n = 0; n < INSTANCES; n++) write_root(n, 0);
      send_plans();
      cycles(300);
      for (int n = 0; n < INSTANCES; n++) write_root(n, 1);
      send_plans();
      cycles(300);
      keys_all(KEYS_OFF);
      wait_keys();
      drain();
      status_read(8'h00, 1);
    endtask

    task fence(int instance_number);
      note($sformatf("update: level 9 read as a fence on instance %0d", instance_number));
      wait_responses();
      drain();
      key_mode[instance_number] = KEYS_FULL;
      cycles(30);
      send_read(instance_number, LEVELS - 1, slot_address(8'd1, 4'd0));
      wait_until_sent();
      key_mode[instance_number] = KEYS_OFF;
      wait_responses();
      key_mode[instance_number] = KEYS_RANDOM;
      free_garbage(instance_number);
    endtask

    task test_update();
      note("update: building tries");
      build_all(20, 20, 0);
      keys_all(KEYS_RANDOM, 95);
      cycles(100);
      note("update: subtrees published while lookups run");
      for (int round = 0; round < 6; round++) begin
        for (int n = 0; n < INSTANCES; n++) void'(republish(n));
        send_plans();
        cycles(150);
        fence(round % INSTANCES);
        for (int n = 0; n < INSTANCES; n++) free_garbage(n);
      end
      note("update: mixed updates");
      update_mix(40, 10);
      keys_all(KEYS_OFF);
      wait_keys();
      note("update: read-back of every target");
      for (int n = 0; n < INSTANCES; n++) begin
        for (int level = 0; level < LEVELS; level++)
          for (int base = 0; base < 256; base++)
            if (node_used[n][level][base]) begin
              plan_read(n, level, slot_address(8'(base), 4'(random_word())));
              break;
            end
        plan_read(n, TARGET_RANGE, {1'b0, pick_action(n, 0)});
        plan_read(n, TARGET_EXACT, {1'b0, pick_action(n, 1)});
        plan_read(n, TARGET_DEFAULT, 9'(random_below(PORTS)));
        plan_read(n, TARGET_ROOT, 9'd0);
      end
      send_plans();
      wait_responses();
      status_read(8'h00, 1);
    endtask

    task test_config();
      logic [63:0] beat;
      int expected;
      note("config: header check failures");
      build_all(4, 4, 0);
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      tx_gap_percent = 20;

      // bad signature, parity, every reserved bit and target 15
      beat = make_header(0, 1, 3, 9'h011, identifier());
      send_beat(with_parity({8'h5A, beat[55:0]}), 1);
      send_beat(beat ^ 64'd1, 1);
      for (int bit_number = 41; bit_number <= 47; bit_number++) send_beat(with_parity(beat | (64'd1 << bit_number)), 1);
      for (int bit_number = 28; bit_number <= 31; bit_number++) send_beat(with_parity(beat | (64'd1 << bit_number)), 1);
      for (int bit_number = 1; bit_number <= 15; bit_number++) send_beat(with_parity(beat | (64'd1 << bit_number)), 1);
      send_beat(make_header(0, 1, 15, 9'h011, identifier()), 1);
      send_beat(make_header(1, 2, 15, 9'h000, identifier()), 1);
      status_read(8'h00, 1);
      note($sformatf("config: discard count now %0d", discards));

      // a write header that fails, followed by a data beat that is itself a read header
      beat = make_header(0, 4, TARGET_RANGE, 9'h005, identifier());
      send_beat(beat ^ 64'h0100_0000_0000_0000, 1);
      send_beat(make_header(1, 4, TARGET_RANGE, {1'b0, pick_action(4, 0)}, identifier()), 0);
      wait_responses();
      status_read(8'h00, 1);

      note("config: status write clears the discard count");
      send_write(5, TARGET_STATUS, 9'd0, random_word());
      status_read(8'h00, 1);

      note("config: unused address and data bits");
      for (int n = 0; n < INSTANCES; n++) begin
        logic [23:0] action;
        logic [7:0]  priority_value;
        logic [7:0]  entry;
        int          port;
        action = 24'(random_word());
        port = random_below(PORTS);
        default_image[n][port] = action;
        write_defaults(n);
        write_root(n, 1);
        priority_value = pick_priority();
        entry = pick_action(n, 0);
        write_action(n, 0, entry, priority_value);
        plan_read(n, TARGET_DEFAULT, 9'(random_below(PORTS)));
        plan_read(n, TARGET_ROOT, 9'd0);
        plan_read(n, TARGET_RANGE, {1'b0, pick_action(n, 0)});
      end
      send_plans();
      wait_responses();

      note("config: every target read on one instance, with back-pressure");
      for (int level = 0; level < LEVELS; level++) begin
        plan_write(6, level, {level[0], spare_row(6, level)}, random_wide());
        plan_read(6, level, {level[0], spare_row(6, level)});
      end
      for (int port = 0; port < PORTS; port++) plan_read(6, TARGET_DEFAULT, 9'(port));
      send_plans();
      ready_mode = READY_RANDOM;
      ready_percent = 20;
      wait_responses();
      ready_mode = READY_NEVER;
      send_read(6, TARGET_ROOT, 9'd0);
      send_read(7, TARGET_ROOT, 9'd0);
      cycles(80);
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      wait_responses();

      note("config: a read behind writes and busy keys, then reads of idle instances");
      for (int round = 0; round < 4; round++) begin
        key_mode[2] = KEYS_FULL;
        key_mode[3] = KEYS_FULL;
        cycles(2);
        for (int count = 0; count < round; count++) send_write(3, TARGET_RANGE, 9'h000, random_word());
        send_write(2, TARGET_RANGE, 9'h000, random_word());
        send_read(3, TARGET_ROOT, 9'd0);
        send_read(4, TARGET_ROOT, 9'd0);
        send_read(5, TARGET_DEFAULT, 9'd1);
        cycles(30);
        key_mode[2] = KEYS_OFF;
        cycles(40 + 20 * round);
        key_mode[3] = KEYS_OFF;
        wait_responses();
      end

      note("config: lookups against the tables written");
      keys_all(KEYS_RANDOM, 70);
      cycles(300);
      keys_all(KEYS_OFF);
      wait_keys();

      note("config: discard count saturates");
      tx_gap_percent = 0;
      for (int count = 0; count < 65540; count++) send_beat(64'h0000_0000_0000_0001 << (count % 64), 1);
      wait_until_sent();
      status_read(8'h00, 1);
      send_write(0, TARGET_STATUS, 9'd0, 64'd0);
      status_read(8'h00, 1);
      expected = discards;
      if (expected != 0) fail("bench: discard count not cleared");
    endtask

    task test_framing();
      logic [63:0] disguised;
      logic [8:0]  first_row;
      logic [8:0]  second_row;
      note("framing: tables for read-back");
      build_all(4, 4, 0);
      keys_all(KEYS_RANDOM, 60);
      keys_after_reset = 1;

      note("framing: a data beat shaped as a header held across a reset");
      first_row = {1'b0, spare_row(2, 3)};
      second_row = {1'b0, spare_row(2, 3, 1)};
      plan_write(2, 3, first_row, 128'h9999_AAAA_BBBB_CCCC_1111_2222_3333_4444);
      plan_write(2, 3, second_row, 128'hDDDD_EEEE_FFFF_0000_5555_6666_7777_8888);
      send_plans();
      drain();
      disguised = make_header(0, 2, 3, first_row, 12'h123);
      send_beat(make_header(0, 2, 3, second_row, identifier()), 1);
      send_beat(64'h0123_4567_89AB_CDEF, 0);
      wait_until_sent();
      tx_pause = 1;
      send_beat(disguised, 0);
      reset_length = 5;
      reset_busy = 1;
      cycles(3);
      tx_pause = 0;
      while (reset_busy) @(driven);
      cycles(4);
      recover();
      restore_registers();
      plan_read(2, 3, first_row);
      plan_read(2, 3, second_row);
      send_plans();
      wait_responses();
      status_read(8'h00, 1);
      if (discards != 1) fail($sformatf("bench: discard count %0d after the held beat, expected 1", discards));

      note("framing: resets at each cycle of a write and a read");
      for (int offset = 0; offset < 8; offset++) begin
        int instance_number;
        logic [63:0] word;
        logic [7:0]  entry;
        instance_number = offset % INSTANCES;
        tx_gap_percent = offset % 3 == 0 ? 30 : 0;
        plan_write(instance_number, 5, {1'b0, spare_row(instance_number, 5)}, random_wide());
        plan_read(instance_number, 5, {1'b0, spare_row(instance_number, 5)});
        word = random_word();
        entry = pick_action(instance_number, 1);
        plan_write(instance_number, TARGET_EXACT, 9'(entry), word);
        send_plans();
        cycles(offset);
        apply_reset(4 + offset % 3);
        cycles(2);
        recover();
        restore_registers();
        wait_responses();
      end
      tx_gap_percent = 0;

      note("framing: a reset between the two beats of a response");
      ready_mode = READY_NEVER;
      send_read(3, 5, {1'b0, spare_row(3, 5)});
      wait_until_sent();
      wait_offered();
      ready_mode = READY_ALWAYS;
      @(driven);
      ready_mode = READY_NEVER;
      cycles(5);
      apply_reset(4);
      cycles(10);
      ready_mode = READY_ALWAYS;
      recover();
      restore_registers();

      note("framing: a reset while a response header waits");
      ready_mode = READY_NEVER;
      send_read(4, TARGET_ROOT, 9'd0);
      wait_until_sent();
      wait_offered();
      cycles(7);
      apply_reset(4);
      ready_mode = READY_ALWAYS;
      cycles(10);
      recover();
      restore_registers();

      note("framing: the first beat 20 cycles after a reset");
      status_read(8'h00, 1);
      tx_pause = 1;
      apply_reset(4);
      cycles(20);
      tx_pause = 0;
      recover();
      restore_registers();
      status_read(8'h00, 1);

      note("framing: a read header as the first beat after a reset");
      tx_pause = 1;
      send_read(1, TARGET_ROOT, 9'd0);
      reset_length = 4;
      reset_busy = 1;
      cycles(2);
      tx_pause = 0;
      while (reset_busy) @(driven);
      cycles(40);
      recover();
      restore_registers();
      drain();
      status_read(8'h00, 1);
      keys_all(KEYS_OFF);
      wait_keys();
    endtask

    task test_stall();
      int start;
      int first_request;
      // Range entry 0 is never read by a lookup, so these writes leave every walk as it was
      note("stall: tables");
      build_all(4, 4, 0);
      for (int n = 0; n < INSTANCES; n++) plan_write(n, TARGET_RANGE, 9'h100, 64'h0123_4567_89AB_CDEF + 64'(n));
      send_plans();
      drain();
      keys_all(KEYS_RANDOM, 50);

      note("stall: four requests queued to instance 6 while its keys run every cycle");
      key_mode[6] = KEYS_FULL;
      cycles(8);
      first_request = edge_number;
      for (int count = 0; count < QUEUE_DEPTH; count++) send_write(6, TARGET_RANGE, 9'h100, 64'(count + 16'hAA00));
      wait_until_sent();
      send_write(2, TARGET_RANGE, 9'h100, 64'hFEED_0002);
      wait_until_sent();
      status_flags = 8'h00;
      for (int n = 0; n < INSTANCES; n++) begin
        credit_care[n] = 1;
        credit_value[n] = n == 6 ? 4'd0 : 4'd4;
      end
      credit_care[2] = 0;
      send_read(0, TARGET_STATUS, 9'd0);
      wait_responses();

      cycles(64);
      note("stall: a fifth request waits, then the top reports the stall by itself");
      own_allowed = 1;
      own_flags = 8'h40;
      own_earliest = first_request + STALL_CYCLES;
      own_latest = first_request + STALL_CYCLES + 64;
      for (int n = 0; n < INSTANCES; n++) begin
        own_credit_care[n] = 1;
        own_credit_value[n] = n == 6 ? 4'd0 : 4'd4;
        credit_care[n] = n != 6 && n != 2;
        credit_value[n] = 4'd4;
      end

      // The write header to instance 2 may wait in the skid register, but its data beat and
      // the status read must stay with the sender. The status read takes its word when its
      // response header is taken, so the credits of instances 6 and 2 are not compared there.
      send_write(6, TARGET_RANGE, 9'h100, 64'hAA04);
      send_write(2, TARGET_RANGE, 9'h100, 64'hFEED_0012);
      send_read(0, TARGET_STATUS, 9'd0);
      start = responses_seen;
      while (own_seen == 0 && edge_number < own_latest + 10) @(driven);
      if (own_seen != 1) fail("no status packet from the top while instance 6 starved");
      if (responses_seen != start) fail("the status read was answered while instance 6 held the decoder");
      if (tx_beat.size() < 2)
        fail($sformatf("%0d beats left with the sender while instance 6 held the decoder, expected 2 or more",
                       tx_beat.size()));
      note($sformatf("stall: status packet word %h", own_word));

      note("stall: keys released, the stall clears");
      key_mode[6] = KEYS_RANDOM;
      status_flags = 8'h00;
      credit_care[6] = 0;
      wait_responses();
      drain();
      status_read(8'h00, 1);
      plan_read(6, TARGET_RANGE, 9'h000);
      send_plans();
      wait_responses();

      note("stall: two instances stall behind a held response");
      plan_write(1, TARGET_RANGE, 9'h100, 64'h1111);
      send_plans();
      drain();
      key_mode[3] = KEYS_FULL;
      key_mode[5] = KEYS_FULL;
      cycles(4);
      first_request = edge_number;
      for (int count = 0; count < QUEUE_DEPTH; count++) send_write(3, TARGET_RANGE, 9'h100, 64'(count + 16'h3300));
      for (int count = 0; count < QUEUE_DEPTH; count++) send_write(5, TARGET_RANGE, 9'h100, 64'(count + 16'h5500));
      wait_until_sent();

      // hold the response to a read of instance 1 while both flags rise
      ready_mode = READY_NEVER;
      send_read(1, TARGET_RANGE, 9'h000);
      wait_until_sent();
      own_allowed = 1;
      own_flags = 8'h28;
      own_earliest = first_request + STALL_CYCLES;
      own_latest = 1 << 30;
      for (int n = 0; n < INSTANCES; n++) begin
        own_credit_care[n] = 1;
        own_credit_value[n] = (n == 3 || n == 5) ? 4'd0 : 4'd4;
        credit_care[n] = 1;
        credit_value[n] = (n == 3 || n == 5) ? 4'd0 : 4'd4;
      end
      cycles(STALL_CYCLES + 80);
      if (own_seen != 1) fail("status packet sent while a response was held");
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      own_latest = edge_number + 200;
      while (own_seen < 2 && edge_number < own_latest) @(driven);
      if (own_seen != 2) fail("no status packet after the held response for two stalled instances");
      key_mode[5] = KEYS_RANDOM;
      cycles(300);
      key_mode[3] = KEYS_RANDOM;
      ready_mode = READY_ALWAYS;
      wait_responses();
      drain();
      status_read(8'h00, 1);

      // A packet right behind the data beat of a write to an instance without a credit waits
      // with the sender until that write has gone (interface specification, Configuration
      // ports): a status read there must not be answered while the write waits
      note("stall: a status read right behind a fifth write to a starved instance");
      key_mode[6] = KEYS_FULL;
      cycles(8);
      for (int count = 0; count < QUEUE_DEPTH; count++) send_write(6, TARGET_RANGE, 9'h100, 64'(count + 16'hBB00));
      wait_until_sent();
      for (int n = 0; n < INSTANCES; n++) credit_care[n] = 0;
      status_flags = 8'h00;
      // the write's header first, then, a few cycles later, its data beat and the read at once
      send_beat(make_header(0, 6, TARGET_RANGE, 9'h100, identifier()), 1);
      wait_until_sent();
      cycles(4);
      send_beat(64'hBB04, 0);
      send_read(0, TARGET_STATUS, 9'd0);
      start = responses_seen;
      cycles(200);
      if (responses_seen != start)
        fail("the status read behind a write to a starved instance was answered while the write waited");
      key_mode[6] = KEYS_RANDOM;
      wait_responses();
      drain();
      status_read(8'h00, 1);

      // The first low half leaves the empty queue for the assembly register at once and earns
      // its credit, so the two trie writes and the range write take the four credits
      note("stall: two trie writes and a range write fill the queue of four words of instance 6");
      key_mode[6] = KEYS_FULL;
      cycles(8);
      send_write(6, 4, {1'b0, spare_row(6, 4)}, random_wide());
      send_write(6, 4, {1'b1, spare_row(6, 4)}, random_wide());
      send_write(6, TARGET_RANGE, 9'h100, 64'hCC00);
      wait_until_sent();
      cycles(8);
      status_flags = 8'h00;
      for (int n = 0; n < INSTANCES; n++) begin
        credit_care[n] = 1;
        credit_value[n] = n == 6 ? 4'd0 : 4'd4;
      end
      send_read(0, TARGET_STATUS, 9'd0);
      wait_responses();

      note("stall: a trie write waits for credits, and a status read behind it is not answered");
      for (int n = 0; n < INSTANCES; n++) credit_care[n] = 0;
      send_write(6, 4, {1'b0, spare_row(6, 4, 1)}, random_wide());
      send_read(0, TARGET_STATUS, 9'd0);
      start = responses_seen;
      cycles(200);
      if (responses_seen != start)
        fail("the status read behind a trie write to a starved instance was answered while the write waited");
      key_mode[6] = KEYS_RANDOM;
      wait_responses();
      plan_read(6, 4, {1'b0, spare_row(6, 4)});
      plan_read(6, 4, {1'b1, spare_row(6, 4)});
      plan_read(6, 4, {1'b0, spare_row(6, 4, 1)});
      send_plans();
      wait_responses();
      drain();
      status_read(8'h00, 1);
      keys_all(KEYS_OFF);
      wait_keys();
    endtask

    task test_smoke();
      note("smoke: small tries, keys, a read and a status read");
      build_all(2, 2, 0);
      keys_all(KEYS_RANDOM, 80);
      cycles(150);
      plan_read(3, TARGET_ROOT, 9'd0);
      send_plans();
      keys_all(KEYS_OFF);
      wait_keys();
      status_read(8'h00, 1);
    endtask

    // Response channel and the top's own packet

    task wait_own_offers(int count, int limit);
      int start;
      start = edge_number;
      while (own_offers < count && edge_number - start < limit) @(driven);
      if (own_offers < count)
        time_out($sformatf("no status packet of the top's own offered after %0d edges", limit));
    endtask

    task wait_own_packets(int count, int limit);
      int start;
      start = edge_number;
      while (own_seen < count && edge_number - start < limit) @(driven);
      if (own_seen < count)
        time_out($sformatf("status packet of the top's own not taken after %0d edges", limit));
    endtask

    // Keys on every cycle of the instance and one port default or trie write to it, whose credit
    // then stays out until a cycle without a key. Gives the edge that took the write's last beat.
    task starve(int instance_number, output int taken_edge, input bit trie = 0);
      logic [23:0] action;
      key_mode[instance_number] = KEYS_FULL;
      cycles(8);
      if (trie) begin
        send_write(instance_number, 5, {1'b0, spare_row(instance_number, 5)}, random_wide());
      end else begin
        action = 24'(random_word());
        default_image[instance_number][2] = action;
        send_write(instance_number, TARGET_DEFAULT, 9'd2, {40'(random_word()), action});
      end
      wait_until_sent();
      taken_edge = last_in_edge;
    endtask

    // Expect the top's own packets with these flags, each starved instance holding three free
    // credits and every other one four
    function void expect_own(logic [7:0] flags, logic [7:0] starved);
      own_flags = flags;
      for (int n = 0; n < INSTANCES; n++) begin
        own_credit_care[n] = 1;
        own_credit_value[n] = starved[n] ? 4'd3 : 4'd4;
      end
    endfunction

    function void report_refusals();
      note($sformatf("%0d response headers, %0d first and %0d second data beats, %0d status packet headers and %0d status words refused at their first offer",
                     refused_headers, refused_data, refused_high, refused_own_headers, refused_own_data));
    endfunction

    task test_alternate();
      int refused;
      logic [23:0] action;
      logic [63:0] header;
      refused = refused_headers;
      for (int phase = 0; phase < 2; phase++) begin
        note($sformatf("alternate: cfg_out_ready high in every other cycle, phase %0d", phase));
        ready_origin = edge_number - phase;
        ready_mode = READY_ALTERNATE;
        send_read(2 + phase, TARGET_ROOT, 9'd0);
        wait_responses(400);

        // Send a write and a read behind it
        action = 24'(random_word());
        default_image[4 + phase][3] = action;
        send_write(4 + phase, TARGET_DEFAULT, 9'd3, {40'(random_word()), action});
        send_read(4 + phase, TARGET_DEFAULT, 9'd3);
        wait_responses(400);
        status_read(8'h00, 1);
        ready_mode = READY_ALWAYS;
        cycles(8);
      end

      // Beats that fail the header check wait behind the read like good headers
      note("alternate: five beats that fail the header check behind a read whose response waits");
      ready_mode = READY_NEVER;
      send_read(6, TARGET_ROOT, 9'd0);
      header = make_header(0, 6, TARGET_ROOT, 9'd0, identifier());
      for (int count = 0; count < 5; count++) send_beat(header ^ (64'd1 << count), 1);
      cycles(100);
      if (tx_beat.size() != 4)
        fail($sformatf("%0d of five failing beats taken on cfg_in while the response waited, expected 1",
                       5 - tx_beat.size()));
      ready_origin = edge_number;
      ready_mode = READY_ALTERNATE;
      wait_responses(400);
      status_read(8'h00, 1);
      ready_mode = READY_ALWAYS;

      report_refusals();
      if (refused_headers == refused)
        fail("bench: no response header was refused at its first offer");
    endtask

    task test_follow();
      int taken_edge;
      logic [23:0] action;
      logic [7:0]  row;
      note("follow: cfg_out_ready high in each cycle after one with cfg_out_valid high");
      ready_mode = READY_FOLLOW;
      send_read(1, TARGET_ROOT, 9'd0);
      wait_responses(400);

      note("follow: a port default written and read back, and a status read");
      action = 24'(random_word());
      default_image[6][5] = action;
      send_write(6, TARGET_DEFAULT, 9'd5, {40'(random_word()), action});
      send_read(6, TARGET_DEFAULT, 9'd5);
      wait_responses(400);
      status_read(8'h00, 1);

      note("follow: a trie word written and read back");
      row = spare_row(3, 5);
      send_write(3, 5, {1'b1, row}, random_wide());
      send_read(3, 5, {1'b1, row});
      wait_responses(400);

      // The header of a one-word request's packet is first offered after edge E + 1027 on an
      // idle cfg_out
      note("follow: the top's own status packet");
      starve(5, taken_edge);
      own_allowed = 1;
      expect_own(8'h20, 8'h20);
      own_earliest = taken_edge + STALL_CYCLES + 3;
      own_latest = own_earliest;
      wait_own_packets(own_seen + 1, STALL_CYCLES + 100);
      key_mode[5] = KEYS_OFF;
      wait_keys();
      drain();
      status_read(8'h00, 1);

      report_refusals();
      if (refused_headers == 0 || refused_data == 0 || refused_high == 0 || refused_own_headers == 0 ||
          refused_own_data == 0)
        fail("bench: a kind of beat was never refused at its first offer");
    endtask

    // Refuse the top's own packet from 22 edges before its first offer, leave one cycle without
    // a key five cycles after that offer so that the write behind the flag retires, and take the
    // packet 100 cycles later
    task refuse_packet(int instance_number, int offer_edge);
      own_allowed = 1;
      own_earliest = offer_edge;
      own_latest = offer_edge;
      while (edge_number < offer_edge - 23) @(driven);
      ready_mode = READY_NEVER;
      wait_own_offers(own_offers + 1, 100);
      cycles(3);
      key_mode[instance_number] = KEYS_OFF;
      @(driven);
      key_mode[instance_number] = KEYS_FULL;
      cycles(100);
      ready_mode = READY_ALWAYS;
      wait_own_packets(own_seen + 1, 100);
      note($sformatf("packet: status word %h", own_word));
      key_mode[instance_number] = KEYS_OFF;
    endtask

    task test_packet();
      int taken_edge;
      int second_edge;
      int seen;
      note("packet: a status packet refused on cfg_out while the write behind its flag retires");
      starve(0, taken_edge);
      expect_own(8'h01, 8'h01);
      refuse_packet(0, taken_edge + STALL_CYCLES + 3);
      if (own_word !== 64'h4444_4443_0001_0000)
        fail($sformatf("status packet word %h, expected 4444444300010000 as at its first offer", own_word));

      // The first word's credit returns from the partition's assembly register and restarts
      // the count, so the packet of a trie write comes six cycles later
      note("packet: the same behind a trie write");
      starve(3, taken_edge, 1);
      expect_own(8'h08, 8'h08);
      refuse_packet(3, taken_edge + STALL_CYCLES + 9);

      note("packet: a flag that rises after the first offer gets a packet of its own");
      ready_mode = READY_NEVER;
      starve(1, taken_edge);
      cycles(20);
      starve(2, second_edge);
      seen = own_seen;
      own_allowed = 2;
      expect_own(8'h02, 8'h06);
      own_earliest = taken_edge + STALL_CYCLES + 3;
      own_latest = own_earliest;
      wait_own_offers(own_offers + 1, STALL_CYCLES + 100);
      expect_own(8'h06, 8'h06);
      own_earliest = second_edge + STALL_CYCLES + 3;
      own_latest = 1 << 30;
      while (edge_number < own_earliest + 20) @(driven);
      ready_mode = READY_ALWAYS;
      wait_own_packets(seen + 2, 200);
      key_mode[1] = KEYS_OFF;
      key_mode[2] = KEYS_OFF;
      wait_keys();
      drain();

      // The flag clears before the packet is first offered, and the word must still report it
      note("packet: a flag that rises and clears while the packet waits behind a refused response");
      ready_mode = READY_NEVER;
      starve(4, taken_edge);
      send_read(7, TARGET_ROOT, 9'd0);
      while (edge_number < taken_edge + STALL_CYCLES + 13) @(driven);
      key_mode[4] = KEYS_OFF;
      @(driven);
      key_mode[4] = KEYS_FULL;
      cycles(100);
      seen = own_seen;
      own_allowed = 1;
      expect_own(8'h10, 8'h00);
      own_earliest = taken_edge + STALL_CYCLES + 3;
      own_latest = 1 << 30;
      ready_mode = READY_ALWAYS;
      wait_own_packets(seen + 1, 200);
      note($sformatf("packet: status word %h", own_word));
      key_mode[4] = KEYS_OFF;
      wait_keys();
      drain();
      status_read(8'h00, 1);
    endtask

    task test_reset();
      note("reset: tables after the first reset");
      keys_after_reset = 1;
      build_all(8, 8, 0);
      keys_all(KEYS_RANDOM, 85);
      cycles(200);
      for (int round = 0; round < 6; round++) begin
        int length;
        length = round % 2 == 0 ? 4 : 4 + random_below(6);
        note($sformatf("reset: %0d cycles in mid-traffic", length));
        update_mix(4, 3);
        cycles(random_below(20));
        apply_reset(length);
        cycles(2 + random_below(30));
        recover();
        restore_registers();
        cycles(100);
      end
      note("reset: back to back");
      apply_reset(4);
      apply_reset(4);
      cycles(3);
      recover();
      restore_registers();
      cycles(200);
      keys_all(KEYS_OFF);
      wait_keys();
      drain();
      status_read(8'h00, 1);
    endtask

    logic [191:0] vectors [LARGE_VECTORS];

    function int vector_keys_left();
      int left;
      left = 0;
      for (int n = 0; n < INSTANCES; n++) left += vector_key[n].size();
      return left;
    endfunction

    task wait_vector_keys(int limit = 5000);
      int start;
      start = edge_number;
      while (vector_keys_left() > 0 && edge_number - start < limit) @(driven);
      if (vector_keys_left() > 0)
        time_out($sformatf("%0d vector keys still queued after %0d edges", vector_keys_left(), limit));
    endtask

    task test_vectors();
      int index;
      note("vectors: writes from the reference model");
      for (int entry = 0; entry < LARGE_VECTORS; entry++) vectors[entry] = {4'hF, 188'd0};
      $readmemh(LARGE_VECTOR_FILE, vectors);
      index = 0;
      while (index < LARGE_VECTORS && vectors[index][191:188] != 4'hF) begin
        int n;
        n = int'(vectors[index][186:184]);
        if (vectors[index][191:188] == 4'd1)
          plan_write(n, int'(vectors[index][183:180]), vectors[index][176:168], vectors[index][127:0]);
        else if (vectors[index][191:188] == 4'd2)
          vector_key[n].push_back(vectors[index]);
        else
          fail($sformatf("vectors: record %0d of kind %0d", index, vectors[index][191:188]));
        index++;
      end
      if (index == 0 || index == LARGE_VECTORS)
        fail({"vectors: file ", LARGE_VECTOR_FILE, " missing or unterminated"});
      note($sformatf("vectors: %0d records read", index));
      send_plans();
      drain();
      note("vectors: lookups checked against both models");
      keys_all(KEYS_VECTORS);
      wait_vector_keys();
      keys_all(KEYS_OFF);
      wait_keys();
    endtask

    // Entries of priority 0

    // Entry word of one side of a merge case: 0 names no entry, 1 withdrawn, 2 freed, and 3 to
    // 5 priorities 1, 0x80 and 0xFF
    function logic [63:0] side_word(int side);
      logic [63:0] word;
      word = random_word();
      case (side)
        1: word[31:24] = 8'h00;
        3: word[31:24] = 8'h01;
        4: word[31:24] = 8'h80;
        5: word[31:24] = 8'hFF;
        default: word = 64'd0;
      endcase
      return word;
    endfunction

    // Merge of release 1.2, written out from the specification's table apart from the bench's
    // own lookup, so that the two must agree
    function logic [25:0] merge_expected(int instance_number, logic [39:0] key, bit range_named,
                                         logic [63:0] range_word, bit exact_named,
                                         logic [63:0] exact_word);
      bit range_hit;
      bit exact_hit;
      range_hit = range_named && range_word[31:24] != 8'h00;
      exact_hit = exact_named && exact_word[31:24] != 8'h00;
      if (exact_hit && (!range_hit || exact_word[31:24] >= range_word[31:24]))
        return {KIND_EXACT, exact_word[23:0]};
      if (range_hit) return {KIND_RANGE, range_word[23:0]};
      return {KIND_DEFAULT, default_image[instance_number][key[39:37]]};
    endfunction

    function void expect_key(int instance_number, logic [39:0] key, logic [25:0] result);
      logic [191:0] record;
      record = '0;
      record[191:188] = 4'd2;
      record[186:184] = 3'(instance_number);
      record[167:128] = key;
      record[25:0] = result;
      vector_key[instance_number].push_back(record);
    endfunction

    function logic [7:0] new_entry(int instance_number, int table_number, logic [63:0] word);
      logic [7:0] entry;
      entry = 8'(action_list[instance_number][table_number].size() + 1);
      put_action(instance_number, table_number, entry, word);
      return entry;
    endfunction

    // A trie of merge cases, each under a first nibble of its own, with the expected result
    // of each key queued as a vector record
    function void build_withdraw_trie(int instance_number, output int watch_table,
                                                output logic [7:0] watch_entry);
      logic [39:0] key;
      logic [39:0] sibling;
      logic [63:0] range_word;
      logic [63:0] exact_word;
      logic [63:0] hidden_word;
      logic [7:0]  entry;
      int          range_side;
      int          exact_side;
      int          shallow;
      int          deep;

      for (int level = 0; level < LEVELS; level++)
        for (int base = 0; base < 256; base++) node_used[instance_number][level][base] = 0;
      for (int table_number = 0; table_number < 2; table_number++) begin
        action_list[instance_number][table_number].delete();
        for (int entry = 0; entry < 256; entry++) action_used[instance_number][table_number][entry] = 0;
      end
      pool_size[instance_number] = 0;
      watch_keys[instance_number].delete();
      trie_root[instance_number] = 8'(random_word());
      init_node(instance_number, 0, trie_root[instance_number]);
      for (int port = 0; port < PORTS; port++) default_image[instance_number][port] = 24'(random_word());

      // every pairing of the two sides, ties at priority 0 and above among them
      for (int case_number = instance_number; case_number < 36; case_number += INSTANCES) begin
        range_side = case_number / 6;
        exact_side = case_number % 6;
        key = 40'(random_word());
        key[39:36] = 4'(case_number / INSTANCES);
        range_word = side_word(range_side);
        exact_word = side_word(exact_side);
        if (range_side != 0) begin
          entry = new_entry(instance_number, 0, range_word);
          void'(insert(instance_number, key, 1 + case_number % (LEVELS - 1), entry));
        end
        if (exact_side != 0) begin
          entry = new_entry(instance_number, 1, exact_word);
          void'(insert(instance_number, key, LEVELS, entry));
        end else if (case_number % 2 == 0) begin
          void'(insert(instance_number, key, LEVELS, 8'd0));
        end
        expect_key(instance_number, key, merge_expected(instance_number, key, range_side != 0,
                                                        range_word, exact_side != 0, exact_word));
      end

      // a deeper leaf naming a withdrawn or freed entry over a shallower live one, and a key
      // that leaves the path between the two leaves
      for (int variant = 0; variant < 3; variant++) begin
        key = 40'(random_word());
        key[39:36] = 4'(5 + variant);
        shallow = 1 + random_below(3);
        deep = shallow + 1 + random_below(LEVELS - 1 - shallow);
        range_word = side_word(3 + random_below(3));
        entry = new_entry(instance_number, 0, range_word);
        void'(insert(instance_number, key, shallow, entry));
        hidden_word = side_word(variant == 2 ? 2 : 1);
        entry = new_entry(instance_number, 0, hidden_word);
        void'(insert(instance_number, key, deep, entry));
        exact_word = side_word(3);
        if (variant == 1) begin
          entry = new_entry(instance_number, 1, exact_word);
          void'(insert(instance_number, key, LEVELS, entry));
        end
        expect_key(instance_number, key, merge_expected(instance_number, key, 1, hidden_word,
                                                        variant == 1, exact_word));
        sibling = key ^ (40'h8 << (36 - 4 * shallow));
        expect_key(instance_number, sibling, merge_expected(instance_number, sibling, 1, range_word,
                                                            0, 64'd0));
      end

      // one range rule as four leaves at different depths, and one exact entry named by four
      // keys; the even instances watch the range entry and the odd ones the exact entry
      watch_table = instance_number % 2;
      range_word = side_word(4);
      entry = new_entry(instance_number, 0, range_word);
      if (watch_table == 0) watch_entry = entry;
      for (int leaf = 0; leaf < 4; leaf++) begin
        key = 40'(random_word());
        key[39:32] = {4'd8, 4'(leaf)};
        void'(insert(instance_number, key, 2 + leaf, entry));
        expect_key(instance_number, key, merge_expected(instance_number, key, 1, range_word, 0, 64'd0));
        if (watch_table == 0) watch_keys[instance_number].push_back(key);
      end
      exact_word = side_word(4);
      entry = new_entry(instance_number, 1, exact_word);
      if (watch_table == 1) watch_entry = entry;
      for (int leaf = 0; leaf < 4; leaf++) begin
        key = 40'(random_word());
        key[39:32] = {4'd9, 4'(leaf)};
        void'(insert(instance_number, key, LEVELS, entry));
        expect_key(instance_number, key, merge_expected(instance_number, key, 0, 64'd0, 1, exact_word));
        if (watch_table == 1) watch_keys[instance_number].push_back(key);
      end

      write_defaults(instance_number);
      write_root(instance_number, 1);
    endfunction

    task test_withdraw();
      int          watch_table [INSTANCES];
      logic [7:0]  watch_entry [INSTANCES];
      logic [63:0] word;
      int          reads;

      note("withdraw: merge cases of priority 0, freed and live entries on every instance");
      for (int n = 0; n < INSTANCES; n++) build_withdraw_trie(n, watch_table[n], watch_entry[n]);
      send_plans();
      drain();
      keys_all(KEYS_VECTORS);
      wait_vector_keys();
      keys_all(KEYS_OFF);
      wait_keys();

      note("withdraw: read-back of every entry of priority 0");
      reads = 0;
      for (int n = 0; n < INSTANCES; n++)
        for (int table_number = 0; table_number < 2; table_number++)
          for (int index = 0; index < action_list[n][table_number].size(); index++) begin
            logic [7:0] entry;
            entry = action_list[n][table_number][index];
            if (action_image[n][table_number][entry][31:24] == 8'h00) begin
              plan_read(n, TARGET_RANGE + table_number, {1'b0, entry});
              reads++;
            end
          end
      send_plans();
      wait_responses(20000 + 64 * reads);

      note("withdraw: priority 0 written while the keys of the entry run");
      for (int n = 0; n < INSTANCES; n++) begin
        pool_size[n] = 0;
        for (int index = 0; index < watch_keys[n].size(); index++) add_pool(n, watch_keys[n][index]);
        watch_kind[n] = watch_table[n] == 0 ? KIND_RANGE : KIND_EXACT;
        watch_first[n] = action_image[n][watch_table[n]][watch_entry[n]][23:0];
        watch_second[n] = ~watch_first[n];
        watch_on[n] = 1;
      end
      keys_all(KEYS_RANDOM, 90);
      cycles(100);
      for (int n = 0; n < INSTANCES; n++) withdraw_action(n, watch_table[n], watch_entry[n]);
      send_plans();
      cycles(150);

      // The read returns priority 0 as written, and every key offered after its response
      // must miss
      for (int n = 0; n < INSTANCES; n++) plan_read(n, TARGET_RANGE + watch_table[n], {1'b0, watch_entry[n]});
      send_plans();
      wait_responses();
      cycles(150);

      note("withdraw: the entry written again with a live priority and another action");
      for (int n = 0; n < INSTANCES; n++) begin
        word = action_image[n][watch_table[n]][watch_entry[n]];
        word[23:0] = watch_second[n];
        word[31:24] = 8'(1 + random_below(255));
        put_action(n, watch_table[n], watch_entry[n], word);
        plan_read(n, TARGET_RANGE + watch_table[n], {1'b0, watch_entry[n]});
      end
      send_plans();
      wait_responses();
      cycles(150);
      keys_all(KEYS_OFF);
      wait_keys();

      for (int n = 0; n < INSTANCES; n++) begin
        note($sformatf("withdraw: instance %0d, %0d results live, %0d withdrawn, %0d written again",
                       n, watch_count[n][0], watch_count[n][1], watch_count[n][2]));
        if (watch_count[n][0] == 0 || watch_count[n][1] == 0 || watch_count[n][2] == 0)
          fail($sformatf("withdraw: instance %0d has no result in one state of its watched entry", n));
        else
          note($sformatf("withdraw: instance %0d, %0d edges from the last live result to the first withdrawn",
                         n, watch_first_withdrawn[n] - watch_last_live[n]));
        watch_on[n] = 0;
      end
      drain();
      status_read(8'h00, 1);
    endtask

    // SRAM rows, node bases and entry indices of one bit

    // Every SRAM of every level written at row 0 and at each row of one bit, with a word of its
    // own in each, then read back, so that an address bit held at 0 or 1, or a write that
    // reaches the other SRAM of the level, is seen. No node is in use yet, so every row is free.
    task check_row_addresses();
      int requests;
      requests = 0;
      for (int n = 0; n < INSTANCES; n++) begin
        for (int level = 0; level < LEVELS; level++)
          for (int sram = 0; sram < 2; sram++)
            for (int row = 0; row < 9; row++)
              plan_write(n, level, {sram[0], row == 0 ? 8'd0 : 8'd1 << (row - 1)}, random_wide());
        for (int level = 0; level < LEVELS; level++)
          for (int sram = 0; sram < 2; sram++)
            for (int row = 0; row < 9; row++) begin
              plan_read(n, level, {sram[0], row == 0 ? 8'd0 : 8'd1 << (row - 1)});
              requests += 2;
            end
      end
      send_plans();
      wait_responses(20000 + 32 * requests);
    endtask

    // A trie in which key j has its node of each level below the root at base
    // 1 << (2 * ((j + level) % 4) + odd), where odd is 0 or 1 by phase and instance, so that
    // over the two phases each bit of a child pointer is, at every level of every instance, the
    // only bit set. Both tables hold live entries at the eight indices of one bit. Key j ends in
    // exact entry 1 << (2 * j + odd), so a walk that stops early gives another result. At each
    // level from 0 to 8 a sibling of key j leaves the path into a slot whose leaf names range
    // entry 1 << ((2 * j + odd + level) % 8), so that every bit of a leaf is, at every level,
    // the only bit set; a sibling that leaves at the last level, and keys whose first nibble
    // names no child, get their port's default. The port defaults are written first, so that
    // every later write must leave them as they are.
    function void build_bases_trie(int instance_number, int phase);
      logic [39:0] key;
      logic [39:0] sibling;
      logic [63:0] range_word [8];
      logic [63:0] exact_word [8];
      logic [7:0]  parent;
      logic [7:0]  base;
      logic [7:0]  chain_base [LEVELS];
      int          bit_number;
      int          odd;

      odd = (instance_number + phase) % 2;
      for (int level = 0; level < LEVELS; level++)
        for (int row = 0; row < 256; row++) node_used[instance_number][level][row] = 0;
      for (int table_number = 0; table_number < 2; table_number++) begin
        action_list[instance_number][table_number].delete();
        for (int entry = 0; entry < 256; entry++) action_used[instance_number][table_number][entry] = 0;
      end
      pool_size[instance_number] = 0;
      trie_root[instance_number] = 8'(random_word());
      for (int port = 0; port < PORTS; port++) default_image[instance_number][port] = 24'(random_word());
      write_defaults(instance_number);
      init_node(instance_number, 0, trie_root[instance_number]);

      for (int k = 0; k < 8; k++) begin
        range_word[k] = random_word();
        range_word[k][31:24] = 8'(1 + random_below(127));
        exact_word[k] = random_word();
        exact_word[k][31:24] = 8'(128 + random_below(128));
        put_action(instance_number, 0, 8'd1 << k, range_word[k]);
        put_action(instance_number, 1, 8'd1 << k, exact_word[k]);
      end

      for (int j = 0; j < 4; j++) begin
        key = 40'(random_word());
        key[39:36] = 4'(j);
        parent = trie_root[instance_number];
        chain_base[0] = parent;
        for (int level = 1; level < LEVELS; level++) begin
          base = 8'd1 << (2 * ((j + level) % 4) + odd);
          if (node_used[instance_number][level][base]) fail($sformatf("rows: base %0d used twice", base));
          init_node(instance_number, level, base);
          set_child(instance_number, level - 1, parent, nibble(key, level - 1), base);
          chain_base[level] = base;
          parent = base;
        end
        bit_number = 2 * j + odd;
        set_leaf(instance_number, LEVELS - 1, parent, nibble(key, LEVELS - 1), 8'd1 << bit_number);
        expect_key(instance_number, key, merge_expected(instance_number, key, 0, 64'd0, 1,
                                                        exact_word[bit_number]));
        sibling = key ^ 40'h1;
        expect_key(instance_number, sibling, merge_expected(instance_number, sibling, 0, 64'd0, 0, 64'd0));
        for (int level = 0; level < LEVELS - 1; level++) begin
          bit_number = (2 * j + odd + level) % 8;
          sibling = key ^ ((level == 0 ? 40'h8 : 40'h4) << (36 - 4 * level));
          set_leaf(instance_number, level, chain_base[level], nibble(sibling, level), 8'd1 << bit_number);
          expect_key(instance_number, sibling, merge_expected(instance_number, sibling, 1,
                                                              range_word[bit_number], 0, 64'd0));
        end
      end
      for (int first = 4; first < 16; first++) begin
        if (first >= 8 && first < 12) continue;
        key = 40'(random_word());
        key[39:36] = 4'(first);
        expect_key(instance_number, key, merge_expected(instance_number, key, 0, 64'd0, 0, 64'd0));
      end

      write_root(instance_number, 1);
    endfunction

    // One row of both SRAMs of every level written with different words, SRAM A first in one
    // row and SRAM B first in the next, then read back, while the trie is in use
    task check_rows_both_sides();
      int requests;
      requests = 0;
      for (int n = 0; n < INSTANCES; n++)
        for (int level = 0; level < LEVELS; level++) begin
          logic [7:0]   row [2];
          logic [127:0] word;
          for (int copy = 0; copy < 2; copy++) begin
            row[copy] = spare_row(n, level, copy);
            if (row[copy] == 0) fail($sformatf("rows: no spare row on level %0d of instance %0d", level, n));
          end
          word = random_wide();
          plan_write(n, level, {1'b0, row[0]}, word);
          plan_write(n, level, {1'b1, row[0]}, ~word);
          word = random_wide();
          plan_write(n, level, {1'b1, row[1]}, word);
          plan_write(n, level, {1'b0, row[1]}, ~word);
          for (int copy = 0; copy < 2; copy++)
            for (int sram = 0; sram < 2; sram++) plan_read(n, level, {sram[0], row[copy]});
          requests += 8;
        end
      send_plans();
      wait_responses(20000 + 32 * requests);
    endtask

    task test_rows();
      note("rows: row 0 and the rows of one bit of every SRAM of every instance");
      check_row_addresses();

      for (int phase = 0; phase < 2; phase++) begin
        note($sformatf("rows: nodes, leaves and entries at values of one bit on every level, phase %0d", phase));
        for (int n = 0; n < INSTANCES; n++) build_bases_trie(n, phase);
        send_plans();
        drain();
        keys_all(KEYS_VECTORS);
        wait_vector_keys();
        keys_all(KEYS_OFF);
        wait_keys();
      end

      note("rows: different words in one row of both SRAMs of every level, in both orders");
      check_rows_both_sides();

      note("rows: read-back of every port default and of the entries of one bit");
      for (int n = 0; n < INSTANCES; n++) begin
        for (int port = 0; port < PORTS; port++) plan_read(n, TARGET_DEFAULT, 9'(port));
        for (int k = 0; k < 8; k++)
          for (int table_number = 0; table_number < 2; table_number++)
            plan_read(n, TARGET_RANGE + table_number, {1'b0, 8'd1 << k});
      end
      send_plans();
      wait_responses(20000 + 32 * INSTANCES * (PORTS + 16));
      drain();
      status_read(8'h00, 1);
    endtask

    // Word credits (finding D1)

    // Eight trie writes in a row to one instance whose keys leave one idle slot in every 128
    // cycles. Each word earns one credit, so the channel never stops for good, and once the
    // writes have had their slots a status read shows four free credits on every instance.
    task trie_burst(int instance_number, int writes);
      int start;
      int level;
      logic [7:0] row [LEVELS][2];
      for (int count = 0; count < writes; count++) begin
        level = 1 + count % (LEVELS - 1);
        row[level][count / (LEVELS - 1) % 2] = spare_row(instance_number, level, count / (LEVELS - 1) % 2);
        plan_write(instance_number, level, {1'(count), row[level][count / (LEVELS - 1) % 2]}, random_wide());
      end
      start = edge_number;
      send_plans();
      wait_until_sent(writes * 3 * 128 + 4000);
      note($sformatf("credits: %0d trie writes to instance %0d taken in %0d edges", writes,
                     instance_number, edge_number - start));
      cycles(5 * 128 + 64);
      status_flags = 8'h00;
      for (int n = 0; n < INSTANCES; n++) begin
        credit_care[n] = 1;
        credit_value[n] = 4'd4;
      end
      send_read(random_below(INSTANCES), TARGET_STATUS, 9'd0);
      wait_responses();
      for (int count = 0; count < writes; count++) begin
        level = 1 + count % (LEVELS - 1);
        plan_read(instance_number, level, {1'(count), row[level][count / (LEVELS - 1) % 2]});
      end
      send_plans();
      wait_responses(20000 + 256 * writes);
    endtask

    task test_credits();
      int instance_number;
      note("credits: tables");
      build_all(6, 6, 0);
      keys_all(KEYS_RANDOM, 70);
      for (int round = 0; round < 3; round++) begin
        instance_number = round == 0 ? 5 : random_below(INSTANCES);
        note($sformatf("credits: instance %0d with one idle slot in every 128 cycles", instance_number));
        key_density[instance_number] = 100;
        cycles(300);
        trie_burst(instance_number, round == 2 ? 16 : 8);
        key_density[instance_number] = 70;
      end

      // Two single-word writes and a trie write wait in the queue of four words while the
      // instance's keys run every cycle, so every word arrives behind others that wait
      note("credits: four words queued on each instance in turn while its keys run every cycle");
      for (int n = 0; n < INSTANCES; n++) begin
        logic [7:0]   row;
        logic [63:0]  range_word;
        logic [63:0]  exact_word;
        row = spare_row(n, 3);
        range_word = random_word();
        exact_word = random_word();
        key_mode[n] = KEYS_FULL;
        cycles(8);
        send_write(n, TARGET_RANGE, 9'h100, range_word);
        send_write(n, TARGET_EXACT, 9'h100, exact_word);
        send_write(n, 3, {1'(n), row}, random_wide());
        wait_until_sent();
        cycles(16);
        status_flags = 8'h00;
        for (int other = 0; other < INSTANCES; other++) begin
          credit_care[other] = 1;
          credit_value[other] = other == n ? 4'd0 : 4'd4;
        end
        send_read(random_below(INSTANCES), TARGET_STATUS, 9'd0);
        wait_responses();
        key_mode[n] = KEYS_RANDOM;
        plan_read(n, TARGET_RANGE, 9'h000);
        plan_read(n, TARGET_EXACT, 9'h000);
        plan_read(n, 3, {1'(n), row});
        send_plans();
        wait_responses();
      end

      note("credits: new leaves on every instance while one idle slot in 128 passes");
      keys_all(KEYS_RANDOM, 100);
      for (int count = 0; count < 3; count++)
        for (int n = 0; n < INSTANCES; n++) begin
          logic [39:0] key;
          int depth;
          key = 40'(random_word());
          if (pool_size[n] > 0 && chance(60)) key = pool[n][random_below(pool_size[n])];
          depth = 2 + random_below(3);
          if (insert(n, key, depth, pick_action(n, depth == LEVELS ? 1 : 0))) add_pool(n, key);
        end
      send_plans();
      wait_until_sent(60000);
      cycles(5 * 128 + 64);
      status_flags = 8'h00;
      for (int n = 0; n < INSTANCES; n++) begin
        credit_care[n] = 1;
        credit_value[n] = 4'd4;
      end
      send_read(0, TARGET_STATUS, 9'd0);
      wait_responses();
      keys_all(KEYS_RANDOM, 70);
      cycles(200);
      keys_all(KEYS_OFF);
      wait_keys();
      status_read(8'h00, 1);
    endtask

    // Pauses between the beats of a trie write (finding D1)

    // The word of the root node that slot value sits in, with every leaf changed
    function logic [127:0] changed_root_word(int instance_number, logic [3:0] value);
      logic [3:0] slot;
      for (int lane = 0; lane < LANES; lane++) begin
        slot = {value[3], 3'(lane)};
        node_slot[instance_number][0][trie_root[instance_number]][slot][7:0] = pick_action(instance_number, 0);
      end
      for (int lane = 0; lane < LANES; lane++)
        changed_root_word[16 * lane +: 16] =
          node_slot[instance_number][0][trie_root[instance_number]][{value[3], 3'(lane)}];
    endfunction

    task test_pause();
      int          pauses [8];
      string       half;
      logic [7:0]  entry;
      logic [7:0]  priority_value;
      int          instance_number;
      int          limit;
      logic [3:0]  value;
      logic [127:0] word;
      pauses = '{1, 2, 3, 8, 40, 300, 1100, 2000};
      note("pause: tables");
      build_all(8, 8, 0);
      keys_all(KEYS_RANDOM, 85);
      cycles(100);

      for (int step = 0; step < 16; step++) begin
        instance_number = step % INSTANCES;
        value = 4'(random_word());
        word = changed_root_word(instance_number, value);
        half = step < 8 ? "high" : "low";
        note($sformatf("pause: %0d cycles before the %s half of a root word of instance %0d",
                       pauses[step % 8], half, instance_number));

        // the write, then a read of the word and packets of other instances behind it
        send_write(instance_number, 0, slot_address(trie_root[instance_number], value), word,
                   step < 8 ? 0 : pauses[step % 8], step < 8 ? pauses[step % 8] : 0);
        send_read(instance_number, 0, slot_address(trie_root[instance_number], value));
        entry = pick_action((instance_number + 1) % INSTANCES, 0);
        priority_value = pick_priority();
        write_action((instance_number + 1) % INSTANCES, 0, entry, priority_value);
        plan_read((instance_number + 2) % INSTANCES, TARGET_ROOT, 9'd0);
        send_plans();
        wait_responses(20000 + pauses[step % 8]);
      end

      // The queue of instance 3 holds three words while its keys run every cycle, so after the
      // pause the low half takes the last credit and the high half waits for one
      note("pause: a pause in a trie write to an instance whose queue is nearly full");
      key_mode[3] = KEYS_FULL;
      cycles(8);
      for (int count = 0; count < 3; count++) send_write(3, TARGET_RANGE, 9'h100, 64'(count + 16'hDD00));
      value = 4'(random_word());
      word = changed_root_word(3, value);
      send_write(3, 0, slot_address(trie_root[3], value), word, 0, 150);
      send_read(3, 0, slot_address(trie_root[3], value));
      send_write(4, TARGET_DEFAULT, 9'd2, 64'h00AB_CDEF);
      default_image[4][2] = 24'hAB_CDEF;
      cycles(400);
      key_mode[3] = KEYS_RANDOM;
      limit = 20000;
      wait_responses(limit);
      keys_all(KEYS_OFF);
      wait_keys();
      status_read(8'h00, 1);
    endtask

    // Resets and header failures between beats (finding D4)

    // Take exactly the next count beats offered on cfg_out and refuse the rest
    task take_offered(int count);
      for (int beat = 0; beat < count; beat++) begin
        wait_offered();
        ready_mode = READY_ALWAYS;
        @(driven);
        ready_mode = READY_NEVER;
        cycles(2);
      end
    endtask

    task test_beats();
      logic [7:0]   row;
      logic [3:0]   value;
      logic [63:0]  header;
      logic [127:0] word;
      int           instance_number;
      string        place;
      note("beats: tables");
      build_all(6, 6, 0);
      keys_all(KEYS_RANDOM, 70);
      keys_after_reset = 1;

      // The packet is dropped by the sender after the reset, so the read-back shows whether any
      // of it reached the SRAM
      for (int cut = 0; cut < 4; cut++) begin
        instance_number = 2 + cut;
        place = cut % 2 == 0 ? "header" : "low half";
        note($sformatf("beats: a reset after the %s of a trie write to instance %0d", place,
                       instance_number));
        if (cut < 2) begin
          row = spare_row(instance_number, 6);
          plan_write(instance_number, 6, {1'(cut), row}, random_wide());
          send_plans();
          drain();
          word = random_wide();
          send_write(instance_number, 6, {1'(cut), row}, word, cut == 0 ? 100000 : 0,
                     cut == 0 ? 0 : 100000);
        end else begin
          value = 4'(random_word());
          row = trie_root[instance_number];
          word = changed_root_word(instance_number, value);
          send_write(instance_number, 0, slot_address(row, value), word, cut == 2 ? 100000 : 0,
                     cut == 2 ? 0 : 100000);
        end
        while (tx_beat.size() > (cut % 2 == 0 ? 2 : 1)) @(driven);
        cycles(20);
        drop_cut_packet = 1;
        apply_reset(4 + cut % 2);
        drop_cut_packet = 0;
        cycles(4);
        recover();
        restore_registers();
        if (cut < 2) plan_read(instance_number, 6, {1'(cut), row});
        else plan_read(instance_number, 0, slot_address(row, value));
        send_plans();
        wait_responses();
        // put the software image of the root back as the tables hold it
        if (cut >= 2) begin
          plan_write(instance_number, 0, slot_address(row, value), changed_root_word(instance_number, value));
          send_plans();
          wait_responses();
        end
      end

      // The low half waits in the partition's assembly register, so the reset must clear it.
      // The first request after the reset is another trie write, which a low half left in the
      // register would spoil.
      note("beats: a reset while the high half of a trie write waits for an idle slot");
      key_mode[7] = KEYS_FULL;
      cycles(8);
      row = spare_row(7, 5);
      send_write(7, 5, {1'b1, row}, random_wide());
      wait_until_sent();
      cycles(40);
      apply_reset(4);
      key_mode[7] = KEYS_RANDOM;
      send_write(7, 5, {1'b0, row}, random_wide());
      cycles(4);
      recover();
      restore_registers();
      plan_read(7, 5, {1'b0, row});
      plan_read(7, 5, {1'b1, row});
      send_plans();
      wait_responses();

      note("beats: a beat that fails the header check where the high half is due");
      row = spare_row(4, 2);
      header = make_header(1, 4, TARGET_ROOT, 9'd0, identifier()) ^ 64'h0100_0000_0000_0000;
      send_write(4, 2, {1'b1, row}, {header, random_word()});
      send_read(4, 2, {1'b1, row});
      wait_responses();
      note("beats: a read header where the high half is due, then a beat that fails where a header is due");
      header = make_header(1, 5, TARGET_ROOT, 9'd0, identifier());
      send_write(4, 2, {1'b0, row}, {header, random_word()});
      send_beat(with_parity({8'h5B, header[55:0]}), 1);
      send_read(4, 2, {1'b0, row});
      wait_responses();
      status_read(8'h00, 1);

      for (int cut = 0; cut < 3; cut++) begin
        place = cut == 0 ? "after the header" : cut == 1 ? "after the low half" : "while the high half is offered";
        note($sformatf("beats: a reset %s of a trie response", place));
        instance_number = cut + 1;
        ready_mode = READY_NEVER;
        send_read(instance_number, 7, {1'(cut), spare_row(instance_number, 7)});
        wait_until_sent();
        take_offered(cut == 0 ? 1 : 2);
        if (cut == 2) wait_offered();
        cycles(cut);
        apply_reset(4);
        cycles(10);
        ready_mode = READY_ALWAYS;
        recover();
        restore_registers();
        send_read(instance_number, 7, {1'(cut), spare_row(instance_number, 7)});
        wait_responses();
      end

      note("beats: failing header beats while a trie response waits");
      for (int step = 0; step < 2; step++) begin
        ready_mode = READY_NEVER;
        send_read(6, 3, {1'(step), trie_root[6]});
        wait_until_sent();
        take_offered(step + 1);
        header = make_header(0, 6, 3, 9'd0, identifier());
        send_beat(header ^ 64'd1, 1);
        send_beat(with_parity({8'h00, header[55:0]}), 1);
        send_beat(with_parity(header | 64'd1 << 44), 1);
        cycles(20);
        ready_mode = READY_RANDOM;
        ready_percent = 40;
        wait_responses();
        ready_mode = READY_ALWAYS;
      end
      status_read(8'h00, 1);
      keys_all(KEYS_OFF);
      wait_keys();
    endtask

    // A full level (fill)

    // Instance n fills level 2 + n with 255 nodes at rows 1 to 255. A chain from the root leads
    // to a node whose sixteen children, one level up, name every row of the full level, and
    // every full node leads on to level 9 through one shared chain. Each slot of a full node
    // names a leaf of its own, so a lane, SRAM or row taken wrongly gives another result. The
    // shared chain's level 9 node gives an exact hit that outranks every range entry for half
    // the nibbles. Row 0 of the full level holds live-looking junk that no walk may reach.
    function void build_full_level(int instance_number, int full_level);
      logic [39:0]  key;
      logic [7:0]   base;
      logic [7:0]   hub;
      logic [7:0]   chain [LEVELS];
      logic [7:0]   leaf;
      logic [63:0]  word;
      logic [127:0] junk;
      logic [3:0]   tail;
      bit           exact;

      for (int level = 0; level < LEVELS; level++)
        for (int row = 0; row < 256; row++) node_used[instance_number][level][row] = 0;
      for (int table_number = 0; table_number < 2; table_number++) begin
        action_list[instance_number][table_number].delete();
        for (int entry = 0; entry < 256; entry++) action_used[instance_number][table_number][entry] = 0;
      end
      pool_size[instance_number] = 0;
      for (int port = 0; port < PORTS; port++) default_image[instance_number][port] = 24'(random_word());
      write_defaults(instance_number);

      // entries: every range entry, or every exact entry for a full level 9
      for (int entry = 1; entry < 256; entry++) begin
        word = random_word();
        word[31:24] = full_level == LEVELS - 1 ? 8'(1 + random_below(255)) : 8'(1 + random_below(254));
        put_action(instance_number, full_level == LEVELS - 1 ? 1 : 0, 8'(entry), word);
      end
      for (int entry = 1; entry <= 8 && full_level < LEVELS - 1; entry++) begin
        word = random_word();
        word[31:24] = 8'hFF;
        put_action(instance_number, 1, 8'(entry), word);
      end

      // the chain from the root to the hub, one level above the sixteen parents
      key = 40'(random_word());
      trie_root[instance_number] = 8'(random_word());
      init_node(instance_number, 0, trie_root[instance_number]);
      base = trie_root[instance_number];
      for (int level = 1; level <= full_level - 2; level++) begin
        chain[level] = 8'(1 + random_below(255));
        init_node(instance_number, level, chain[level]);
        set_child(instance_number, level - 1, base, nibble(key, level - 1), chain[level]);
        base = chain[level];
      end
      hub = base;

      // the shared chain below the full level
      for (int level = LEVELS - 1; level > full_level; level--) begin
        chain[level] = 8'(1 + random_below(255));
        node_used[instance_number][level][chain[level]] = 1;
        for (int value = 0; value < 16; value++)
          node_slot[instance_number][level][chain[level]][value] =
            level == LEVELS - 1 ? {8'(random_word()), value < 8 ? 8'(value + 1) : 8'd0}
                                : {chain[level + 1], 8'd0};
        write_group(instance_number, level, chain[level], 4'd0);
        write_group(instance_number, level, chain[level], 4'd8);
      end

      // the full level, its sixteen parents and its junk row 0
      for (int row = 1; row < 256; row++) begin
        node_used[instance_number][full_level][row] = 1;
        for (int value = 0; value < 16; value++) begin
          leaf = 8'(1 + (row + 37 * value) % 255);
          node_slot[instance_number][full_level][row][value] =
            {full_level < LEVELS - 1 && value % 2 == 1 ? chain[full_level + 1] : 8'd0, leaf};
        end
        write_group(instance_number, full_level, 8'(row), 4'd0);
        write_group(instance_number, full_level, 8'(row), 4'd8);
      end
      for (int sram = 0; sram < 2; sram++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          junk[16 * lane +: 8] = 8'(1 + random_below(255));
          junk[16 * lane + 8 +: 8] = full_level < LEVELS - 1 ? chain[full_level + 1] : 8'(random_word());
        end
        plan_write(instance_number, full_level, {sram[0], 8'd0}, junk);
      end
      for (int parent = 0; parent < 16; parent++) begin
        node_used[instance_number][full_level - 1][parent + 1] = 1;
        for (int value = 0; value < 16; value++)
          node_slot[instance_number][full_level - 1][parent + 1][value] = {8'(16 * parent + value), 8'd0};
        write_group(instance_number, full_level - 1, 8'(parent + 1), 4'd0);
        write_group(instance_number, full_level - 1, 8'(parent + 1), 4'd8);
        set_child(instance_number, full_level - 2, hub, 4'(parent), 8'(parent + 1));
      end

      // a key through every slot of every full node, and one through the empty slot 0 of parent 0
      for (int row = 0; row < 256; row++)
        for (int value = 0; value < (row == 0 ? 1 : 16); value++) begin
          for (int level = full_level + 1; level < LEVELS; level++) key[39 - 4 * level -: 4] = 4'(random_word());
          key[39 - 4 * (full_level - 2) -: 4] = 4'(row >> 4);
          key[39 - 4 * (full_level - 1) -: 4] = 4'(row);
          key[39 - 4 * full_level -: 4] = 4'(value);
          leaf = node_slot[instance_number][full_level][row][value][7:0];
          tail = nibble(key, LEVELS - 1);
          exact = full_level < LEVELS - 1 && value % 2 == 1 && tail < 8;
          if (row == 0)
            expect_key(instance_number, key, merge_expected(instance_number, key, 0, 64'd0, 0, 64'd0));
          else if (full_level == LEVELS - 1)
            expect_key(instance_number, key, merge_expected(instance_number, key, 0, 64'd0, 1,
                                                            action_image[instance_number][1][leaf]));
          else
            expect_key(instance_number, key, merge_expected(instance_number, key, 1,
                                                            action_image[instance_number][0][leaf], exact,
                                                            action_image[instance_number][1][tail + 1]));
        end
      write_root(instance_number, 1);
    endfunction

    task test_fill();
      note("fill: level 2 + n full on instance n");
      for (int n = 0; n < INSTANCES; n++) build_full_level(n, 2 + n);
      send_plans();
      drain();
      note("fill: a key through every slot of every node of the full levels");
      keys_all(KEYS_VECTORS);
      wait_vector_keys(20000);
      keys_all(KEYS_OFF);
      wait_keys();
      note("fill: read-back of rows 0, 1, 128 and 255 of both SRAMs of every full level");
      for (int n = 0; n < INSTANCES; n++)
        for (int sram = 0; sram < 2; sram++) begin
          plan_read(n, 2 + n, {sram[0], 8'd0});
          plan_read(n, 2 + n, {sram[0], 8'd1});
          plan_read(n, 2 + n, {sram[0], 8'd128});
          plan_read(n, 2 + n, {sram[0], 8'd255});
        end
      send_plans();
      wait_responses();
      status_read(8'h00, 1);
    endtask

    // Node rows 1 and 255 at every level, and the root at row 0, 1 or 255 (edges)

    // Walk the software image, apart from the bench's model of the SRAMs
    function logic [25:0] image_result(int instance_number, logic [39:0] key);
      logic [7:0]  base;
      logic [15:0] slot;
      logic [7:0]  range_index;
      logic [7:0]  exact_index;
      range_index = 0;
      exact_index = 0;
      base = trie_root[instance_number];
      for (int level = 0; level < LEVELS; level++) begin
        slot = node_slot[instance_number][level][base][nibble(key, level)];
        if (level == LEVELS - 1) begin
          exact_index = slot[7:0];
          break;
        end
        if (slot[7:0] != 0) range_index = slot[7:0];
        if (slot[15:8] == 0) break;
        base = slot[15:8];
      end
      return merge_expected(instance_number, key, range_index != 0,
                            action_image[instance_number][0][range_index], exact_index != 0,
                            action_image[instance_number][1][exact_index]);
    endfunction

    // Slot value of node base at level leads to rows 1 (even values) and 255 (odd values), and
    // values 3, 7, 11 and 15 end the walk
    function void build_edge_trie(int instance_number, int phase);
      logic [7:0]   nodes [2];
      logic [7:0]   base;
      logic [39:0]  key;
      logic [127:0] junk;
      logic [3:0]   value;
      int           choice [3];
      choice = '{0, 1, 255};
      nodes = '{8'd1, 8'd255};
      for (int level = 0; level < LEVELS; level++)
        for (int row = 0; row < 256; row++) node_used[instance_number][level][row] = 0;
      pool_size[instance_number] = 0;
      trie_root[instance_number] = 8'(choice[(instance_number + phase) % 3]);

      if (phase == 0) begin
        for (int table_number = 0; table_number < 2; table_number++) begin
          action_list[instance_number][table_number].delete();
          for (int entry = 0; entry < 256; entry++) action_used[instance_number][table_number][entry] = 0;
        end
        for (int entry = 1; entry < 256; entry++) write_action(instance_number, 0, 8'(entry), 8'(1 + random_below(254)));
        for (int entry = 1; entry < 17; entry++) write_action(instance_number, 1, 8'(entry), 8'(1 + random_below(255)));
      end

      for (int level = 0; level < LEVELS; level++)
        for (int node = 0; node < (level == 0 ? 1 : 2); node++) begin
          base = level == 0 ? trie_root[instance_number] : nodes[node];
          node_used[instance_number][level][base] = 1;
          for (int slot = 0; slot < 16; slot++)
            if (level == LEVELS - 1)
              node_slot[instance_number][level][base][slot] =
                {8'(random_word()), slot % 4 == 0 ? 8'd0 : 8'(1 + (slot + 8 * node) % 16)};
            else
              node_slot[instance_number][level][base][slot] =
                {slot % 4 == 3 ? 8'd0 : nodes[slot % 2], 8'(1 + (32 * level + 16 * node + slot + 64 * phase) % 255)};
          write_group(instance_number, level, base, 4'd0);
          write_group(instance_number, level, base, 4'd8);
        end

      // junk in row 0 of levels 1 to 9, which no walk may read
      for (int level = 1; level < LEVELS; level++)
        for (int sram = 0; sram < 2; sram++) begin
          for (int lane = 0; lane < LANES; lane++)
            junk[16 * lane +: 16] = {nodes[lane % 2], 8'(1 + random_below(255))};
          plan_write(instance_number, level, {sram[0], 8'd0}, junk);
        end

      // a key to every slot of every node, then keys at random
      for (int level = 0; level < LEVELS; level++)
        for (int node = 0; node < (level == 0 ? 1 : 2); node++)
          for (int slot = 0; slot < 16; slot++) begin
            key = 40'(random_word());
            for (int above = 0; above < level; above++) begin
              value = 4'(random_word());
              if (above == level - 1) value[0] = node[0];
              if (value[1:0] == 2'd3) value[1] = 1'b0;
              key[39 - 4 * above -: 4] = value;
            end
            key[39 - 4 * level -: 4] = 4'(slot);
            expect_key(instance_number, key, image_result(instance_number, key));
          end
      for (int count = 0; count < 200; count++) begin
        key = 40'(random_word());
        expect_key(instance_number, key, image_result(instance_number, key));
      end
      write_root(instance_number, 1);
    endfunction

    task test_edges();
      for (int phase = 0; phase < 3; phase++) begin
        note($sformatf("edges: nodes at rows 1 and 255 of every level, phase %0d", phase));
        for (int n = 0; n < INSTANCES; n++) build_edge_trie(n, phase);
        send_plans();
        drain();
        keys_all(KEYS_VECTORS);
        wait_vector_keys(10000);
        keys_all(KEYS_OFF);
        wait_keys();
      end
      note("edges: read-back of rows 0, 1 and 255 of both SRAMs of every level");
      for (int n = 0; n < INSTANCES; n++)
        for (int level = 0; level < LEVELS; level++)
          for (int sram = 0; sram < 2; sram++) begin
            plan_read(n, level, {sram[0], 8'd0});
            plan_read(n, level, {sram[0], 8'd1});
            plan_read(n, level, {sram[0], 8'd255});
          end
      send_plans();
      wait_responses(20000 + 64 * INSTANCES * LEVELS * 6);
      status_read(8'h00, 1);
    endtask

    // The fence read of level 9

    // The instance's keys run every cycle until a chosen number of cycles after the read's
    // header is taken, so the read can take no idle slot before then, and its response must
    // come after every one of those keys has left level 9
    task test_fence();
      int         tails [6];
      int         instance_number;
      logic [7:0] base;
      logic [3:0] value;
      tails = '{0, 1, 3, 12, 40, 100};
      note("fence: tables");
      build_all(10, 10, 0);
      keys_all(KEYS_RANDOM, 60);
      cycles(100);
      for (int round = 0; round < 12; round++) begin
        instance_number = round % INSTANCES;
        note($sformatf("fence: instance %0d, keys every cycle until %0d cycles after the read",
                       instance_number, tails[round % 6]));
        key_mode[instance_number] = KEYS_FULL;
        cycles(FENCE_RUN + 8);
        base = 8'(random_word());
        value = 4'(random_word());
        send_read(instance_number, LEVELS - 1, slot_address(base, value));
        wait_until_sent();
        cycles(tails[round % 6]);
        key_mode[instance_number] = KEYS_RANDOM;
        wait_responses();
      end

      note("fence: subtrees published, fenced, and their old nodes reused");
      for (int round = 0; round < 4; round++) begin
        for (int n = 0; n < INSTANCES; n++) void'(republish(n));
        send_plans();
        cycles(100);
        for (int n = 0; n < INSTANCES; n++) begin
          key_mode[n] = KEYS_FULL;
          key_density[n] = 60;
        end
        cycles(FENCE_RUN + 8);
        for (int n = 0; n < INSTANCES; n++) send_read(n, LEVELS - 1, slot_address(8'(random_word()), 4'd0));
        cycles(10);
        keys_all(KEYS_RANDOM, 60);
        wait_responses();
        for (int n = 0; n < INSTANCES; n++) free_garbage(n);
        update_mix(24, 6);
      end
      wait_responses();
      keys_all(KEYS_OFF);
      wait_keys();
      status_read(8'h00, 1);
    endtask

    // End of a run

    function void finish_run();
      for (int n = 0; n < INSTANCES; n++)
        if (fifo_count[n] > 0) fail($sformatf("res%0d: %0d results never came", n, fifo_count[n]));
      if (response_pending()) fail("responses never came");
      if (tx_beat.size() + deferred_beat.size() > 0)
        fail($sformatf("%0d beats never sent on cfg_in", tx_beat.size() + deferred_beat.size()));
      if (own_allowed > 0) fail("an expected status packet never came");
      if (own_expect_word.size() > 0) fail("a status packet offered on cfg_out was never taken");
      if (results_seen > 0) begin
        $display("FIGURE latency_cycles %0d", latency_high);
        $display("FIGURE latency_spread_cycles %0d", latency_high - latency_low);
      end
      $display("run %s: %0d edges, %0d results, %0d responses, %0d mismatches", test_name,
               edge_number, results_seen, responses_seen, errors);
      $display("run %s: %0d results named an entry of priority 0", test_name, withdrawn_results);
      if (errors == 0 && results_seen > 0) begin
        $display("BENCH PASS");
      end else begin
        if (results_seen == 0) $display("run %s: no results were checked", test_name);
        $display("BENCH FAIL");
        $error("testbench found %0d mismatches", errors);
      end
      $finish;
    endfunction

    function void setup();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      trace = $test$plusargs("trace");
      verbose = $test$plusargs("verbose");
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(seed);
      edge_limit = 400000;

      rst_n = 1'b1;
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
      cfg_in_valid = 1'b0;
      cfg_in_data = '0;
      cfg_out_ready = 1'b1;
      for (int n = 0; n < INSTANCES; n++) begin
        key_valid[n] = 1'b0;
        key_data[n] = '0;
        key_tag[n] = '0;
        key_mode[n] = KEYS_OFF;
        key_density[n] = 0;
        key_run[n] = 0;
        next_tag[n] = 12'(n * 419);
        pool_size[n] = 0;
        key_file_valid[n] = 0;
        fifo_head[n] = 0;
        fifo_count[n] = 0;
        prefix[n] = 0;
        confirmed[n] = 0;
        last_key_edge[n] = 0;
        credit_care[n] = 0;
        credit_value[n] = 4'd4;
        own_credit_care[n] = 0;
        own_credit_value[n] = 4'd4;
        clear_instance(n);
        for (int level = 0; level < LEVELS; level++)
          for (int base = 0; base < 256; base++) node_used[n][level][base] = 0;
        for (int table_number = 0; table_number < 2; table_number++)
          for (int entry = 0; entry < 256; entry++) action_image[n][table_number][entry] = '0;
        watch_on[n] = 0;
        watch_state[n] = 0;
        for (int state = 0; state < 3; state++) watch_count[n][state] = 0;
      end
      withdrawn_results = 0;
      model_overflow = 0;
      keys_after_reset = 0;
      post_reset_keys = 0;
      tx_offering = 0;
      tx_fired = 0;
      tx_pause = 0;
      packet_beats.delete();
      drop_cut_packet = 0;
      tx_gap_percent = 0;
      next_identifier = 12'h001;
      ready_mode = READY_ALWAYS;
      ready_percent = 100;
      reset_length = 0;
      reset_busy = 0;
      reset_low = 0;
      reset_count = 0;
      sync1 = 1;
      sync2 = 1;
      reset_now = 0;
      reset_before = 0;
      reset_age = 0;
      release_age = 1 << 20;
      settling = 0;
      lenient = 0;
      judging = 0;
      low_history = '0;
      latency_low = 1 << 30;
      latency_high = 0;
      results_seen = 0;
      window_open = 0;
      window_results = 0;
      first_beat = 1;
      want_data = 0;
      held_header = '0;
      discards = 0;
      expect_head = 0;
      expect_count = 0;
      receive_state = 0;
      responses_seen = 0;
      out_valid_edge = 0;
      offer_last = 0;
      offer_last_taken = 0;
      offer_last_more = 0;
      offer_last_beat = '0;
      offer_before = 0;
      offer_before_taken = 0;
      offer_before_more = 0;
      offer_before_beat = '0;
      refused_headers = 0;
      refused_data = 0;
      refused_high = 0;
      refused_own_headers = 0;
      refused_own_data = 0;
      last_in_edge = 0;
      ready_origin = 0;
      status_flags = '0;
      own_allowed = 0;
      own_earliest = 0;
      own_latest = 0;
      own_flags = '0;
      own_seen = 0;
      own_word = '0;
      own_offers = 0;
      own_offer_edge = 0;
      own_expect_word.delete();
      own_expect_mask.delete();
      resolve_count = 0;
      errors = 0;
      edge_number = 0;

      $display("run %s: seed %0d, clock period %0.4f ns", test_name, seed, period_ns);
      if (period_ns < 0.1 || period_ns > 100.0) fail("implausible +period_ns");

    endfunction

    task run();
      // every run starts with a reset of the minimum length, with keys in the first cycles after it
      keys_after_reset = 1;
      start_up(4);
      keys_after_reset = test_name == "reset" || test_name == "framing" || test_name == "beats";

      case (test_name)
        "workload": test_workload();
        "lookup":   test_lookup();
        "update":   test_update();
        "config":   test_config();
        "framing":  test_framing();
        "stall":    test_stall();
        "reset":    test_reset();
        "vectors":  test_vectors();
        "withdraw": test_withdraw();
        "rows":     test_rows();
        "smoke":    test_smoke();
        "credits":  test_credits();
        "pause":    test_pause();
        "beats":    test_beats();
        "fill":     test_fill();
        "edges":    test_edges();
        "fence":    test_fence();
        "alternate": test_alternate();
        "follow":   test_follow();
        "packet":   test_packet();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
      cycles(40);
      finish_run();
    endtask

  endclass

endpackage
