// Adamite-FLD reference model, cycle by cycle from the interface specification

package fld_ref_pkg;

  localparam logic [63:0] CRC_POLY = 64'h42F0E1EBA9EA3693;
  localparam int WINDOW_ENTRIES = 16;
  localparam int REFRESH_DEPTH = 4;
  localparam int MAX_ALTERNATIVES = 16;

  // Bounds of the credit crossing in core cycles, from the handshake on fab_clk to the core-side update.
  // The specification leaves the latency free; these bracket two fabric edges, two synchronizer flops and the
  // counter read-modify-write with a wide margin.
  localparam int CREDIT_LATENCY_MIN = 1;
  localparam int CREDIT_LATENCY_MAX = 24;

  typedef struct packed {
    logic [127:0] src_addr;
    logic [127:0] dst_addr;
    logic [15:0]  src_port;
    logic [15:0]  dst_port;
    logic [7:0]   protocol;
    logic [127:0] nat_addr;
    logic [15:0]  nat_port;
    logic [23:0]  handle;
    logic [15:0]  flags;
  } request_t;

  typedef struct packed {
    logic [23:0] handle;
    logic [7:0]  verdict;
    logic [5:0]  engine;
    logic [57:0] datum;
  } result_t;

  localparam int V_TABLE_HIT = 0;
  localparam int V_WINDOW_HIT = 1;
  localparam int V_INSERTED = 2;
  localparam int V_DROPPED = 3;
  localparam int V_OVERLOAD = 4;
  localparam int V_REPLY = 5;
  localparam int V_PARITY = 6;
  localparam int V_CONFIG = 7;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_PROBE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  localparam logic [15:0] A_THRESHOLD = 16'h0000;
  localparam logic [15:0] A_AGE_PERIOD = 16'h0001;
  localparam logic [15:0] A_STATUS = 16'h0002;
  localparam logic [15:0] A_CONTROL = 16'h0003;
  localparam logic [15:0] A_IT = 16'h1000;
  localparam logic [15:0] A_TABLE = 16'h2000;
  localparam logic [15:0] A_COUNTER = 16'h3000;
  localparam logic [15:0] A_LOAD = 16'h3100;

  typedef bit engine_flags_t [64];

  // Keys

  function automatic logic [57:0] crc_key(logic [295:0] tuple);
    logic [63:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 295; i >= 0; i--) begin
      feedback = crc[63] ^ tuple[i];
      crc = {crc[62:0], 1'b0} ^ (feedback ? CRC_POLY : 64'd0);
    end
    return crc[57:0];
  endfunction

  function automatic logic [57:0] tuple_key(logic [143:0] first, logic [143:0] second, logic [7:0] protocol,
                                            output logic orientation);
    orientation = first > second;
    if (orientation)
      return crc_key({second, first, protocol});
    return crc_key({first, second, protocol});
  endfunction

  function automatic logic [57:0] original_key(request_t req, output logic orientation);
    return tuple_key({req.src_addr, req.src_port}, {req.dst_addr, req.dst_port}, req.protocol, orientation);
  endfunction

  function automatic logic [57:0] reply_key(request_t req, output logic orientation);
    if (req.flags[2])
      return tuple_key({req.nat_addr, req.nat_port}, {req.src_addr, req.src_port}, req.protocol, orientation);
    return tuple_key({req.dst_addr, req.dst_port}, {req.nat_addr, req.nat_port}, req.protocol, orientation);
  endfunction

  function automatic logic [8:0] key_set(logic [57:0] key);
    return key[57:49];
  endfunction

  function automatic logic [48:0] key_signature(logic [57:0] key);
    return key[48:0];
  endfunction

  // Pin-table words

  function automatic logic [63:0] make_word(logic valid, logic [48:0] signature, logic [5:0] engine, logic direction,
                                            logic reply, logic [4:0] age);
    logic [63:0] word;
    word = {valid, signature, engine, direction, reply, age, 1'b0};
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic logic with_age(input logic [63:0] word, input logic [4:0] age, output logic [63:0] aged);
    aged = word;
    aged[5:1] = age;
    aged[0] = ^aged[63:1];
    return 1'b1;
  endfunction

  function automatic logic word_bad(logic [63:0] word);
    return ^word;
  endfunction

  class fld_ref_model;

    int it_entries;
    longint cycle;

    // Pin table and registers
    logic [63:0] table_words [512][4];
    logic [11:0] threshold;
    logic [15:0] age_period;
    logic [15:0] status_drops;
    logic [15:0] status_parity;
    logic [5:0]  it [256];

    // Loads, counters, eligibility
    int          load [64];
    logic [15:0] issued [64][4];
    logic [15:0] returned [64][4];
    bit          over [64];
    bit          elig [256];
    bit          over_unsure [64];
    bit          elig_unsure [256];

    // Credits taken but not yet sure to be applied, in handshake order
    int          credit_engine [$];
    int          credit_class [$];
    int          credit_count [$];
    longint      credit_cycle [$];

    // Pending-key window
    bit          win_valid [WINDOW_ENTRIES];
    longint      win_order [WINDOW_ENTRIES];
    logic [57:0] win_key [WINDOW_ENTRIES][2];
    bit          win_dir [WINDOW_ENTRIES][2];
    logic [5:0]  win_engine [WINDOW_ENTRIES];
    int          win_state [WINDOW_ENTRIES][2];   // 0 waiting, 1 in flight, 2 written
    longint      win_written [WINDOW_ENTRIES][2];
    longint      alloc_count;

    // Maintenance sequencers, one per bank
    int          seq_state [2];                    // 0 free, 1 to read, 2 read done
    int          seq_kind [2];                     // 0 insert, 1 refresh, 2 aging
    longint      seq_read [2];
    logic [8:0]  seq_set [2];
    int          seq_entry [2];
    bit          seq_keys [2][2];
    logic [57:0] seq_refresh_key [2];
    logic [57:0] refresh_queue [2][$];
    int          way_pointer [2];
    int          age_count;
    bit          age_pending [2];
    int          age_walker [2];

    // Read reuse
    bit          prev_p3_lookup;
    logic [57:0] prev_p3_key;
    bit          prev_p3_orientation;
    logic [8:0]  last_read_set;
    bit          last_read_dirty;

    // Pipeline, indexed by the cycle in which the request was taken, modulo 16
    bit          pipe_valid [16];
    request_t    pipe_req [16];
    logic [57:0] pipe_key [16];
    logic [57:0] pipe_rkey [16];
    bit          pipe_orient [16];
    bit          pipe_rorient [16];
    logic [255:0] pipe_words [16];
    bit          pipe_reused [16];
    bit          pipe_miss [16];
    logic [7:0]  pipe_verdict [16];
    logic [5:0]  pipe_engine [16];
    int          pipe_chosen [16];
    logic [63:0] pipe_data [16];
    logic [63:0] pipe_alts [16][MAX_ALTERNATIVES];
    int          pipe_alt_count [16];

    // What the bench may ask about afterwards
    longint      key_written_at [logic [57:0]];
    longint      handle_p3 [int];
    bit          handle_reused [int];
    int          handle_start [int];
    int          starts_per_entry [256];
    int          inserts_done;
    int          cancels;
    int          drops_done;
    int          errors;
    string       last_error;

    function new(int it_entries_value);
      it_entries = it_entries_value;
      reset();
      foreach (starts_per_entry[i]) starts_per_entry[i] = 0;
      inserts_done = 0;
      drops_done = 0;
      cancels = 0;
      errors = 0;
    endfunction

    // State after a core reset and the initialization pass
    function void reset();
      cycle = 0;
      foreach (table_words[s, w]) table_words[s][w] = '0;
      threshold = 12'hFFF;
      age_period = '0;
      status_drops = '0;
      status_parity = '0;
      foreach (it[i]) it[i] = 6'(i % 64);
      foreach (load[e]) load[e] = 0;
      foreach (issued[e, k]) begin
        issued[e][k] = '0;
        returned[e][k] = '0;
      end
      foreach (over[e]) over[e] = 1'b0;
      foreach (elig[i]) elig[i] = 1'b1;
      foreach (over_unsure[e]) over_unsure[e] = 1'b0;
      foreach (elig_unsure[i]) elig_unsure[i] = 1'b0;
      credit_engine.delete();
      credit_class.delete();
      credit_count.delete();
      credit_cycle.delete();
      foreach (win_valid[i]) begin
        win_valid[i] = 1'b0;
        win_order[i] = 0;
        win_engine[i] = '0;
        for (int k = 0; k < 2; k++) begin
          win_key[i][k] = '0;
          win_dir[i][k] = 1'b0;
          win_state[i][k] = 0;
          win_written[i][k] = 0;
        end
      end
      alloc_count = 0;
      for (int b = 0; b < 2; b++) begin
        seq_state[b] = 0;
        seq_kind[b] = 0;
        seq_read[b] = 0;
        seq_set[b] = '0;
        seq_entry[b] = 0;
        seq_keys[b][0] = 1'b0;
        seq_keys[b][1] = 1'b0;
        seq_refresh_key[b] = '0;
        refresh_queue[b].delete();
        way_pointer[b] = 0;
        age_pending[b] = 1'b0;
        age_walker[b] = 0;
      end
      age_count = 0;
      prev_p3_lookup = 1'b0;
      prev_p3_key = '0;
      prev_p3_orientation = 1'b0;
      last_read_set = '0;
      last_read_dirty = 1'b1;
      foreach (pipe_valid[i]) begin
        pipe_valid[i] = 1'b0;
        pipe_alt_count[i] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      last_error = message;
      $display("ERROR: reference model: %s", message);
    endfunction

    function int slot(longint taken);
      return int'(((taken % 16) + 16) % 16);
    endfunction

    function bit is_lookup(int i);
      return pipe_valid[i] && !pipe_req[i].flags[5];
    endfunction

    function logic [1:0] opcode_of(int i);
      return pipe_req[i].flags[5:4];
    endfunction

    // Credits

    function void credit(int engine, int class_number, int count, longint at_cycle);
      credit_engine.push_back(engine);
      credit_class.push_back(class_number);
      credit_count.push_back(count);
      credit_cycle.push_back(at_cycle);
    endfunction

    function int credits_uncertain_before(longint limit);
      int n;
      n = 0;
      foreach (credit_cycle[i])
        if (credit_cycle[i] + CREDIT_LATENCY_MIN <= limit)
          n++;
      return n;
    endfunction

    // Window

    function bit key_matchable(int entry, int k, longint at);
      if (!win_valid[entry])
        return 1'b0;
      if (win_state[entry][k] != 2)
        return 1'b1;
      return at <= win_written[entry][k] + 2;
    endfunction

    function int free_entry();
      for (int i = 0; i < WINDOW_ENTRIES; i++)
        if (!win_valid[i])
          return i;
      return -1;
    endfunction

    function int window_used();
      int n;
      n = 0;
      foreach (win_valid[i])
        if (win_valid[i])
          n++;
      return n;
    endfunction

    function void release_entries();
      foreach (win_valid[i])
        if (win_valid[i] && win_state[i][0] == 2 && win_state[i][1] == 2) begin
          longint last;
          last = win_written[i][0] > win_written[i][1] ? win_written[i][0] : win_written[i][1];
          if (cycle >= last + 3)
            win_valid[i] = 1'b0;
        end
    endfunction

    // Maintenance

    function bit pick_insert(int bank);
      int best;
      longint best_order;
      best = -1;
      best_order = 0;
      foreach (win_valid[i])
        if (win_valid[i] && (best < 0 || win_order[i] < best_order))
          for (int k = 0; k < 2; k++)
            if (win_state[i][k] == 0 && win_key[i][k][57] == bank[0]) begin
              best = i;
              best_order = win_order[i];
            end
      if (best < 0)
        return 1'b0;
      seq_kind[bank] = 0;
      seq_entry[bank] = best;
      seq_keys[bank][0] = 1'b0;
      seq_keys[bank][1] = 1'b0;
      if (win_state[best][0] == 0 && win_key[best][0][57] == bank[0]) begin
        seq_keys[bank][0] = 1'b1;
        seq_set[bank] = key_set(win_key[best][0]);
        if (win_state[best][1] == 0 && key_set(win_key[best][1]) == seq_set[bank])
          seq_keys[bank][1] = 1'b1;
      end else begin
        seq_keys[bank][1] = 1'b1;
        seq_set[bank] = key_set(win_key[best][1]);
      end
      for (int k = 0; k < 2; k++)
        if (seq_keys[bank][k])
          win_state[best][k] = 1;
      return 1'b1;
    endfunction

    function bit pick_operation(int bank);
      if (pick_insert(bank))
        return 1'b1;
      if (refresh_queue[bank].size() > 0) begin
        seq_kind[bank] = 1;
        seq_refresh_key[bank] = refresh_queue[bank].pop_front();
        seq_set[bank] = key_set(seq_refresh_key[bank]);
        return 1'b1;
      end
      if (age_pending[bank]) begin
        age_pending[bank] = 1'b0;
        seq_kind[bank] = 2;
        seq_set[bank] = {bank[0], 8'(age_walker[bank])};
        age_walker[bank] = (age_walker[bank] + 1) % 256;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function int choose_way(int bank, logic [63:0] words [4], bit bad [4], logic [57:0] key, bit direction, int taken);
      bit candidate [4];
      bit any;
      int oldest;
      // same signature and direction
      any = 1'b0;
      for (int w = 0; w < 4; w++) begin
        candidate[w] = w != taken && !bad[w] && words[w][63] && words[w][62:14] == key[48:0]
                       && words[w][7] == direction;
        any |= candidate[w];
      end
      // invalid or bad parity
      if (!any)
        for (int w = 0; w < 4; w++) begin
          candidate[w] = w != taken && (bad[w] || !words[w][63]);
          any |= candidate[w];
        end
      // largest age
      if (!any) begin
        oldest = -1;
        for (int w = 0; w < 4; w++)
          if (w != taken && int'(words[w][5:1]) > oldest)
            oldest = int'(words[w][5:1]);
        for (int w = 0; w < 4; w++)
          candidate[w] = w != taken && int'(words[w][5:1]) == oldest;
      end
      for (int n = 0; n < 4; n++) begin
        int w;
        w = (way_pointer[bank] + n) % 4;
        if (candidate[w])
          return w;
      end
      fail("no way to choose");
      return 0;
    endfunction

    function void count_parity(int n);
      int total;
      total = int'(status_parity) + n;
      status_parity = total > 16'hFFFF ? 16'hFFFF : 16'(total);
    endfunction

    function void maintenance_write(int bank);
      logic [63:0] words [4];
      bit bad [4];
      int nbad;
      logic [8:0] s;
      s = seq_set[bank];
      nbad = 0;
      for (int w = 0; w < 4; w++) begin
        words[w] = table_words[s][w];
        bad[w] = word_bad(words[w]);
        if (bad[w])
          nbad++;
      end
      count_parity(nbad);
      case (seq_kind[bank])
        0: begin
          int taken;
          int entry;
          entry = seq_entry[bank];
          taken = -1;
          for (int k = 0; k < 2; k++)
            if (seq_keys[bank][k]) begin
              int w;
              w = choose_way(bank, words, bad, win_key[entry][k], win_dir[entry][k], taken);
              words[w] = make_word(1'b1, win_key[entry][k][48:0], win_engine[entry], win_dir[entry][k], k == 1, 5'd0);
              bad[w] = 1'b0;
              taken = w;
              way_pointer[bank] = (w + 1) % 4;
              win_state[entry][k] = 2;
              win_written[entry][k] = cycle;
              key_written_at[win_key[entry][k]] = cycle;
            end
        end
        1: begin
          for (int w = 0; w < 4; w++)
            if (!bad[w] && words[w][63] && words[w][62:14] == seq_refresh_key[bank][48:0])
              void'(with_age(words[w], 5'd0, words[w]));
        end
        default: begin
          for (int w = 0; w < 4; w++)
            if (!bad[w] && words[w][63]) begin
              if (words[w][5:1] == 5'd31)
                words[w] = '0;
              else
                void'(with_age(words[w], words[w][5:1] + 5'd1, words[w]));
            end
        end
      endcase
      for (int w = 0; w < 4; w++) begin
        if (bad[w])
          words[w] = '0;
        table_words[s][w] = words[w];
      end
      if (s == last_read_set)
        last_read_dirty = 1'b1;
    endfunction

    function void maintenance(bit idle [2]);
      for (int b = 0; b < 2; b++) begin
        if (!idle[b])
          continue;
        if (seq_state[b] == 2) begin
          if (cycle >= seq_read[b] + 2) begin
            maintenance_write(b);
            seq_state[b] = 0;
          end
        end else if (seq_state[b] == 1) begin
          seq_state[b] = 2;
          seq_read[b] = cycle;
        end else if (pick_operation(b)) begin
          seq_state[b] = 2;
          seq_read[b] = cycle;
        end
      end
    endfunction

    // Refresh queue push, at the end of the hit's P5
    function void push_refresh(logic [57:0] key);
      int b;
      b = key[57];
      foreach (refresh_queue[b][i])
        if (refresh_queue[b][i] == key)
          return;
      if (refresh_queue[b].size() < REFRESH_DEPTH)
        refresh_queue[b].push_back(key);
    endfunction

    // Configuration read data that does not depend on the crossing
    function logic [63:0] register_read(logic [15:0] address);
      if (address == A_THRESHOLD)
        return 64'(threshold);
      if (address == A_AGE_PERIOD)
        return 64'(age_period);
      if (address == A_STATUS)
        return {32'd0, status_parity, status_drops};
      if (address == A_CONTROL)
        return '0;
      if (address >= A_IT && address < A_IT + 16'(it_entries))
        return 64'(it[address - A_IT]);
      return '0;
    endfunction

    function bit is_table_address(logic [15:0] address);
      return address >= A_TABLE && address < A_TABLE + 16'd2048;
    endfunction

    function bit is_counter_address(logic [15:0] address);
      return address >= A_COUNTER && address < A_LOAD + 16'd64;
    endfunction

    // Values a counter or load read may return at P7 in cycle at, one for each prefix of the credits in flight
    function void counter_alternatives(int i, logic [15:0] address);
      int definite;
      int possible;
      int n;
      definite = 0;
      possible = 0;
      foreach (credit_cycle[k]) begin
        if (credit_cycle[k] + CREDIT_LATENCY_MAX <= cycle - 1)
          definite = k + 1;
        if (credit_cycle[k] + CREDIT_LATENCY_MIN <= cycle - 1)
          possible = k + 1;
      end
      if (definite != 0)
        fail("credit past its latency bound still queued");
      if (possible + 1 > MAX_ALTERNATIVES) begin
        fail("bench: too many credits in flight against a counter read");
        possible = MAX_ALTERNATIVES - 1;
      end
      n = 0;
      for (int prefix = 0; prefix <= possible; prefix++) begin
        logic [63:0] value;
        if (address < A_LOAD) begin
          int e;
          int c;
          logic [15:0] back;
          e = int'(address[7:2]);
          c = int'(address[1:0]);
          back = returned[e][c];
          for (int k = 0; k < prefix; k++)
            if (credit_engine[k] == e && credit_class[k] == c)
              back += 16'(credit_count[k]);
          value = {{48{1'b0}}, 16'(issued[e][c] - back)};
          value[63:16] = {48{value[15]}};
        end else begin
          int e;
          int level;
          e = int'(address[5:0]);
          level = load[e];
          for (int k = 0; k < prefix; k++)
            if (credit_engine[k] == e)
              level -= credit_count[k];
          value = 64'(level < 0 ? 0 : level);
        end
        if (n == 0 || pipe_alts[i][n - 1] != value) begin
          bit seen;
          seen = 1'b0;
          for (int m = 0; m < n; m++)
            if (pipe_alts[i][m] == value)
              seen = 1'b1;
          if (!seen) begin
            pipe_alts[i][n] = value;
            n++;
          end
        end
      end
      pipe_alt_count[i] = n;
      pipe_data[i] = pipe_alts[i][0];
    endfunction

    // One core cycle: the stages of this cycle, then the request taken at the edge that ends it.
    // The result given is the one on res_* in this cycle.
    function void step(bit accepted, request_t req, output bit res_valid, output result_t res,
                       output logic [63:0] alts [MAX_ALTERNATIVES], output int alt_count);
      advance(res_valid, res, alts, alt_count);
      take(accepted, req);
    endfunction

    function void advance(output bit res_valid, output result_t res, output logic [63:0] alts [MAX_ALTERNATIVES],
                          output int alt_count);
      int p3, p5, p6, p7, p8, p9;
      bit idle [2];
      bit p6_insert;
      bit p6_dropped;
      logic [57:0] p6_key [2];
      bit p6_dir [2];
      logic [5:0] p6_engine;
      int allocate;
      bit refresh_now;
      logic [57:0] refresh_keys [2];
      bit config_write_p6;
      logic [15:0] p6_address;
      logic [63:0] p6_wdata;
      int dispatch_engine;
      int dispatch_class;
      bit dispatch;
      bit over_next [64];
      bit elig_next [256];
      engine_flags_t over_unsure_next;
      bit elig_unsure_next [256];

      p3 = slot(cycle - 4);
      p5 = slot(cycle - 6);
      p6 = slot(cycle - 7);
      p7 = slot(cycle - 8);
      p8 = slot(cycle - 9);
      p9 = slot(cycle - 10);

      release_entries();

      // P3: bank use, table reads, table configuration
      idle[0] = 1'b1;
      idle[1] = 1'b1;
      if (cycle >= 4 && pipe_valid[p3]) begin
        if (is_lookup(p3)) begin
          logic [8:0] s;
          s = key_set(pipe_key[p3]);
          pipe_reused[p3] = prev_p3_lookup && prev_p3_key == pipe_key[p3] && prev_p3_orientation == pipe_orient[p3]
                            && !last_read_dirty && last_read_set == s;
          if (!pipe_reused[p3]) begin
            idle[s[8]] = 1'b0;
            last_read_set = s;
            last_read_dirty = 1'b0;
          end
          pipe_words[p3] = {table_words[s][3], table_words[s][2], table_words[s][1], table_words[s][0]};
          handle_p3[int'(pipe_req[p3].handle)] = cycle;
          handle_reused[int'(pipe_req[p3].handle)] = pipe_reused[p3];
          prev_p3_lookup = 1'b1;
          prev_p3_key = pipe_key[p3];
          prev_p3_orientation = pipe_orient[p3];
        end else begin
          logic [15:0] address;
          address = pipe_req[p3].src_port;
          idle[0] = 1'b0;
          idle[1] = 1'b0;
          prev_p3_lookup = 1'b0;
          pipe_data[p3] = '0;
          pipe_alt_count[p3] = 0;
          if (is_table_address(address)) begin
            logic [8:0] s;
            int w;
            s = address[10:2];
            w = int'(address[1:0]);
            if (opcode_of(p3) == OP_READ)
              pipe_data[p3] = table_words[s][w];
            else begin
              table_words[s][w] = pipe_req[p3].src_addr[63:0];
              if (s == last_read_set)
                last_read_dirty = 1'b1;
              for (int b = 0; b < 2; b++)
                if (seq_state[b] == 2 && seq_set[b] == s) begin
                  seq_state[b] = 1;
                  cancels++;
                end
            end
          end
        end
      end else
        prev_p3_lookup = 1'b0;

      // P6: engine, insert, registers
      p6_insert = 1'b0;
      p6_dropped = 1'b0;
      allocate = -1;
      config_write_p6 = 1'b0;
      p6_engine = '0;
      p6_key[0] = '0;
      p6_key[1] = '0;
      p6_dir[0] = 1'b0;
      p6_dir[1] = 1'b0;
      p6_address = '0;
      p6_wdata = '0;
      if (cycle >= 7 && pipe_valid[p6]) begin
        if (is_lookup(p6)) begin
          if (pipe_miss[p6]) begin
            pipe_engine[p6] = it[pipe_chosen[p6]];
            if (opcode_of(p6) == OP_LOOKUP) begin
              p6_insert = 1'b1;
              p6_engine = pipe_engine[p6];
              p6_key[0] = pipe_key[p6];
              p6_key[1] = pipe_rkey[p6];
              p6_dir[0] = pipe_orient[p6];
              p6_dir[1] = pipe_rorient[p6];
              allocate = free_entry();
              if (allocate >= 0) begin
                pipe_verdict[p6][V_INSERTED] = 1'b1;
                inserts_done++;
              end else begin
                pipe_verdict[p6][V_DROPPED] = 1'b1;
                p6_dropped = 1'b1;
                drops_done++;
              end
            end
          end
        end else begin
          logic [15:0] address;
          address = pipe_req[p6].src_port;
          if (opcode_of(p6) == OP_READ) begin
            if (!is_table_address(address) && !is_counter_address(address))
              pipe_data[p6] = register_read(address);
          end else begin
            config_write_p6 = 1'b1;
            p6_address = address;
            p6_wdata = pipe_req[p6].src_addr[63:0];
          end
        end
      end

      // P5: table and window compare, engine search
      refresh_now = 1'b0;
      refresh_keys[0] = '0;
      refresh_keys[1] = '0;
      if (cycle >= 6 && is_lookup(p5)) begin
        logic [63:0] words [4];
        bit way_match [4];
        int way;
        bit table_hit;
        bit window_hit;
        logic [5:0] engine;
        bit reply;
        bit parity;
        logic [7:0] verdict;
        logic [57:0] key;
        bit o;
        key = pipe_key[p5];
        o = pipe_orient[p5];
        verdict = '0;
        parity = 1'b0;
        way = -1;
        for (int w = 0; w < 4; w++) begin
          words[w] = pipe_words[p5][w * 64 +: 64];
          parity |= word_bad(words[w]);
          way_match[w] = !word_bad(words[w]) && words[w][63] && words[w][62:14] == key[48:0];
        end
        for (int w = 3; w >= 0; w--)
          if (way_match[w])
            way = w;
        for (int w = 3; w >= 0; w--)
          if (way_match[w] && words[w][7] == o)
            way = w;
        table_hit = way >= 0;
        engine = '0;
        reply = 1'b0;
        if (table_hit) begin
          engine = words[way][13:8];
          reply = words[way][6];
          if (words[way][5:1] != 5'd0) begin
            refresh_now = 1'b1;
            refresh_keys[0] = key;
            refresh_keys[1] = pipe_rkey[p5];
          end
        end

        // window, the insert one stage ahead first
        window_hit = 1'b0;
        if (p6_insert && (p6_key[0] == key || p6_key[1] == key)) begin
          int k;
          window_hit = 1'b1;
          if (p6_key[0] == key && p6_dir[0] == o) k = 0;
          else if (p6_key[1] == key && p6_dir[1] == o) k = 1;
          else if (p6_key[0] == key) k = 0;
          else k = 1;
          engine = p6_engine;
          reply = k == 1;
          verdict[V_DROPPED] = p6_dropped;
        end else
          for (int i = 0; i < WINDOW_ENTRIES; i++) begin
            bit m0;
            bit m1;
            m0 = key_matchable(i, 0, cycle) && win_key[i][0] == key;
            m1 = key_matchable(i, 1, cycle) && win_key[i][1] == key;
            if (m0 || m1) begin
              int k;
              if (m0 && win_dir[i][0] == o) k = 0;
              else if (m1 && win_dir[i][1] == o) k = 1;
              else if (m0) k = 0;
              else k = 1;
              window_hit = 1'b1;
              engine = win_engine[i];
              reply = k == 1;
              break;
            end
          end

        verdict[V_TABLE_HIT] = table_hit;
        verdict[V_WINDOW_HIT] = window_hit;
        verdict[V_PARITY] = parity;
        pipe_miss[p5] = !table_hit && !window_hit;
        if (pipe_miss[p5]) begin
          int start;
          int chosen;
          logic [15:0] sum;
          sum = pipe_key[p5][15:0] + pipe_rkey[p5][15:0];
          start = int'((longint'(sum) * longint'(it_entries)) >> 16);
          chosen = -1;
          for (int n = 0; n < it_entries; n++)
            if (chosen < 0) begin
              if (elig_unsure[(start + n) % it_entries])
                fail($sformatf("bench: credit timing decides the engine of handle %0d (entry %0d)",
                               pipe_req[p5].handle, (start + n) % it_entries));
              if (elig[(start + n) % it_entries])
                chosen = (start + n) % it_entries;
            end
          if (chosen < 0) begin
            chosen = start;
            verdict[V_OVERLOAD] = 1'b1;
          end
          pipe_chosen[p5] = chosen;
          starts_per_entry[start]++;
          handle_start[int'(pipe_req[p5].handle)] = start;
          reply = 1'b0;
        end
        verdict[V_REPLY] = reply;
        pipe_verdict[p5] = verdict;
        pipe_engine[p5] = engine;
      end

      // P8: dispatch
      dispatch = 1'b0;
      dispatch_engine = 0;
      dispatch_class = 0;
      if (cycle >= 9 && is_lookup(p8)) begin
        dispatch = 1'b1;
        dispatch_engine = int'(pipe_engine[p8]);
        dispatch_class = int'(pipe_req[p8].flags[1:0]);
        issued[dispatch_engine][dispatch_class] += 16'd1;
      end

      // P7: counter and load reads, which count the dispatch above
      if (cycle >= 8 && pipe_valid[p7] && opcode_of(p7) == OP_READ && is_counter_address(pipe_req[p7].src_port)) begin
        logic [15:0] address;
        int saved;
        address = pipe_req[p7].src_port;
        saved = load[dispatch_engine];
        if (dispatch)
          load[dispatch_engine] = load[dispatch_engine] + 1 > 4095 ? 4095 : load[dispatch_engine] + 1;
        counter_alternatives(p7, address);
        load[dispatch_engine] = saved;
      end

      // Maintenance, on the state at the start of this cycle
      maintenance(idle);

      // P9: result
      res_valid = 1'b0;
      res = '0;
      alt_count = 0;
      foreach (alts[k]) alts[k] = '0;
      if (cycle >= 10 && pipe_valid[p9]) begin
        res_valid = 1'b1;
        res.handle = pipe_req[p9].handle;
        if (is_lookup(p9)) begin
          res.verdict = pipe_verdict[p9];
          res.engine = pipe_engine[p9];
          res.datum = pipe_key[p9];
        end else begin
          res.verdict = 8'h80;
          if (opcode_of(p9) == OP_READ) begin
            {res.engine, res.datum} = pipe_data[p9];
            alt_count = pipe_alt_count[p9];
            for (int k = 0; k < pipe_alt_count[p9]; k++)
              alts[k] = pipe_alts[p9][k];
          end
        end
        pipe_valid[p9] = 1'b0;
      end

      // End of cycle: eligibility from the values of this cycle
      foreach (over_next[e]) over_next[e] = load[e] >= int'(threshold);
      for (int i = 0; i < 256; i++) elig_next[i] = !over[it[i]];
      for (int i = 0; i < 256; i++) elig_unsure_next[i] = over_unsure[it[i]];
      over_unsure_next = credit_ambiguity();

      // End of cycle: loads and credits
      if (dispatch)
        load[dispatch_engine] += 1;
      while (credit_cycle.size() > 0 && credit_cycle[0] + CREDIT_LATENCY_MAX <= cycle) begin
        int e;
        int c;
        int n;
        e = credit_engine.pop_front();
        c = credit_class.pop_front();
        n = credit_count.pop_front();
        void'(credit_cycle.pop_front());
        returned[e][c] += 16'(n);
        load[e] -= n;
      end
      foreach (load[e]) load[e] = load[e] < 0 ? 0 : load[e] > 4095 ? 4095 : load[e];
      over = over_next;
      elig = elig_next;
      over_unsure = over_unsure_next;
      elig_unsure = elig_unsure_next;

      // End of cycle: window allocation, refresh queue, registers
      if (allocate >= 0) begin
        win_valid[allocate] = 1'b1;
        win_order[allocate] = alloc_count++;
        win_engine[allocate] = p6_engine;
        for (int k = 0; k < 2; k++) begin
          win_key[allocate][k] = p6_key[k];
          win_dir[allocate][k] = p6_dir[k];
          win_state[allocate][k] = 0;
          win_written[allocate][k] = 0;
        end
      end
      if (p6_dropped)
        status_drops = status_drops == 16'hFFFF ? status_drops : status_drops + 16'd1;
      if (refresh_now) begin
        push_refresh(refresh_keys[0]);
        push_refresh(refresh_keys[1]);
      end
      if (age_period != 0) begin
        age_count++;
        if (age_count >= int'(age_period)) begin
          age_count = 0;
          age_pending[0] = 1'b1;
          age_pending[1] = 1'b1;
        end
      end
      if (config_write_p6) begin
        if (p6_address == A_THRESHOLD)
          threshold = p6_wdata[11:0];
        else if (p6_address == A_AGE_PERIOD) begin
          age_period = p6_wdata[15:0];
          age_count = 0;
        end else if (p6_address >= A_IT && p6_address < A_IT + 16'(it_entries))
          it[p6_address - A_IT] = p6_wdata[5:0];
      end

    endfunction

    function void take(bit accepted, request_t req);
      begin
        int i;
        i = slot(cycle);
        pipe_valid[i] = accepted;
        pipe_alt_count[i] = 0;
        pipe_verdict[i] = '0;
        pipe_engine[i] = '0;
        pipe_data[i] = '0;
        pipe_miss[i] = 1'b0;
        pipe_reused[i] = 1'b0;
        if (accepted) begin
          logic o;
          logic ro;
          pipe_req[i] = req;
          pipe_key[i] = original_key(req, o);
          pipe_rkey[i] = reply_key(req, ro);
          pipe_orient[i] = o;
          pipe_rorient[i] = ro;
        end
      end
      cycle++;
    endfunction

    // Engines whose eligibility depends on when credits in flight are applied. A miss that meets one of them is a
    // fault of the test, which must settle credits first, so the search reports it.
    function engine_flags_t credit_ambiguity();
      engine_flags_t unsure;
      int early [64];
      foreach (unsure[e]) unsure[e] = 1'b0;
      if (credit_cycle.size() == 0)
        return unsure;
      foreach (early[e]) early[e] = load[e];
      foreach (credit_cycle[k])
        if (credit_cycle[k] + CREDIT_LATENCY_MIN <= cycle)
          early[credit_engine[k]] -= credit_count[k];
      foreach (early[e])
        unsure[e] = ((early[e] < 0 ? 0 : early[e]) >= int'(threshold)) != (load[e] >= int'(threshold));
      return unsure;
    endfunction

    // Queries for directed checks

    function int window_entries_in_use();
      return window_used();
    endfunction

    function bit key_in_table(logic [57:0] key, bit direction, output logic [63:0] word, output int way);
      logic [8:0] s;
      s = key_set(key);
      for (int w = 0; w < 4; w++)
        if (!word_bad(table_words[s][w]) && table_words[s][w][63] && table_words[s][w][62:14] == key[48:0]
            && table_words[s][w][7] == direction) begin
          word = table_words[s][w];
          way = w;
          return 1'b1;
        end
      word = '0;
      way = -1;
      return 1'b0;
    endfunction

    function bit maintenance_idle();
      return seq_state[0] == 0 && seq_state[1] == 0 && window_used() == 0 && refresh_queue[0].size() == 0
             && refresh_queue[1].size() == 0 && !age_pending[0] && !age_pending[1];
    endfunction

    function bit credits_settled();
      return credit_cycle.size() == 0;
    endfunction

  endclass

endpackage
