// Pending-key window: 16 entries that hold both keys of each insert until the bank
// sequencers have written them into the pin table, and for two cycles after each write.
// The original key of a lookup is compared in P4 with every entry as it will stand in P5
// and with the keys of the request ahead, and P5 only masks and prioritizes the match
// bits. A miss with opcode 0 becomes the next cycle's insert, which takes the lowest free
// entry at the end of P6.
module fld_pending_window (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [57:0]          next_key,
  input  logic                 next_orientation,

  input  logic                 check_valid,
  input  logic                 check_insert,
  input  logic [57:0]          check_key,
  input  logic [57:0]          check_reply_key,
  input  logic                 check_orientation,
  input  logic                 check_reply_orientation,
  input  logic                 table_hit,
  output logic                 window_hit,
  output logic                 window_from_insert,
  output logic                 window_reply,
  output logic [5:0]           window_engine,

  input  logic [57:0]          insert_key1,
  input  logic                 insert_direction1,
  input  logic [57:0]          insert_key2,
  input  logic                 insert_direction2,
  input  logic [5:0]           insert_engine,
  output logic                 inserted,
  output logic                 dropped,

  output logic [1:0]           offer_valid,
  output logic [1:0][3:0]      offer_entry,
  output logic [1:0][56:0]     offer_key,
  output logic [1:0]           offer_direction,
  output logic [1:0]           offer_reply,
  output logic [1:0]           offer_pair,
  output logic [1:0][48:0]     offer_pair_signature,
  output logic [1:0]           offer_pair_direction,
  output logic [1:0][5:0]      offer_engine,
  input  logic [1:0]           written_valid,
  input  logic [1:0][3:0]      written_entry,
  input  logic [1:0][1:0]      written_keys
);

  localparam int ENTRIES = 16;

  // Key life: 3 waits for its write, 2 and 1 are the cycles after it, 0 is done
  localparam logic [1:0] LIFE_PENDING = 2'd3;
  localparam logic [1:0] LIFE_WRITTEN = 2'd2;

  logic [ENTRIES-1:0][1:0]  life1_q;
  logic [ENTRIES-1:0][1:0]  life2_q;
  logic [ENTRIES-1:0][57:0] key1_q;
  logic [ENTRIES-1:0][57:0] key2_q;
  logic [ENTRIES-1:0]       direction1_q;
  logic [ENTRIES-1:0]       direction2_q;
  logic [ENTRIES-1:0][5:0]  engine_q;
  logic [ENTRIES-1:0]       same_set_q;
  logic                     insert_q;

  // P4 compare of the next lookup's key and orientation. An entry allocated at the end of
  // this cycle is compared with the insert that fills it, and the request now in P5 is the
  // next insert. Key 2 is preferred when only its direction equals the orientation.
  logic [ENTRIES-1:0] equal1_q;
  logic [ENTRIES-1:0] equal2_q;
  logic [ENTRIES-1:0] prefer2_q;
  logic               insert_equal1_q;
  logic               insert_equal2_q;
  logic               insert_prefer2_q;
  logic               fill_equal1;
  logic               fill_equal2;
  logic               fill_prefer2;
  logic [ENTRIES-1:0] allocate;

  assign fill_equal1 = next_key == insert_key1;
  assign fill_equal2 = next_key == insert_key2;
  assign fill_prefer2 = insert_direction1 != next_orientation && insert_direction2 == next_orientation;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      equal1_q[i] <= allocate[i] ? fill_equal1 : next_key == key1_q[i];
      equal2_q[i] <= allocate[i] ? fill_equal2 : next_key == key2_q[i];
      prefer2_q[i] <= allocate[i] ? fill_prefer2 : direction1_q[i] != next_orientation && direction2_q[i] == next_orientation;
    end
    insert_equal1_q <= next_key == check_key;
    insert_equal2_q <= next_key == check_reply_key;
    insert_prefer2_q <= check_orientation != next_orientation && check_reply_orientation == next_orientation;
  end

  // P5 match
  logic [ENTRIES-1:0] match1;
  logic [ENTRIES-1:0] match2;
  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] take_key2;
  logic               insert_match1;
  logic               insert_match2;
  logic               insert_take_key2;
  logic               insert_match;
  logic               any_entry_match;
  logic               insert_next;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    assign match1[i] = (life1_q[i] != 2'd0) & equal1_q[i];
    assign match2[i] = (life2_q[i] != 2'd0) & equal2_q[i];
    assign take_key2[i] = match2[i] & (!match1[i] | prefer2_q[i]);
  end

  assign entry_match = match1 | match2;

  // Lowest matching entry, as a tree that keeps the lower half when it has a match.
  // The match flags of each level are kept as wires, because synthesis would otherwise
  // fold the OR of all entries into a chain.
  for (genvar level = 0; level <= 4; level++) begin : g_pick
    localparam int NODES = ENTRIES >> level;
    (* keep *) logic [NODES-1:0] found;
    logic [NODES-1:0]            reply;
    logic [5:0]                  engine [NODES];

    if (level == 0) begin : g_leaf
      for (genvar k = 0; k < NODES; k++) begin : g_node
        assign found[k] = entry_match[k];
        assign reply[k] = take_key2[k];
        assign engine[k] = engine_q[k];
      end
    end else begin : g_merge
      for (genvar k = 0; k < NODES; k++) begin : g_node
        assign found[k] = g_pick[level-1].found[2*k] | g_pick[level-1].found[2*k+1];
        assign reply[k] = g_pick[level-1].found[2*k] ? g_pick[level-1].reply[2*k] : g_pick[level-1].reply[2*k+1];
        assign engine[k] = g_pick[level-1].found[2*k] ? g_pick[level-1].engine[2*k] : g_pick[level-1].engine[2*k+1];
      end
    end
  end

  assign any_entry_match = g_pick[4].found[0];

  assign insert_match1 = insert_q & insert_equal1_q;
  assign insert_match2 = insert_q & insert_equal2_q;
  assign insert_take_key2 = insert_match2 & (!insert_match1 | insert_prefer2_q);
  assign insert_match = insert_match1 | insert_match2;

  assign window_engine = g_pick[4].engine[0];
  assign window_reply = insert_match ? insert_take_key2 : g_pick[4].reply[0];

  assign window_from_insert = check_valid & insert_match;
  assign window_hit = check_valid & (insert_match | any_entry_match);

  // The next request's check depends on this bit, so it is the one loop of P5.
  assign insert_next = check_valid & check_insert & !table_hit & !insert_match & !any_entry_match;

  always_ff @(posedge clk) begin
    if (reset)
      insert_q <= 1'b0;
    else
      insert_q <= insert_next;
  end

  // P6 allocation of the lowest free entry
  logic [ENTRIES-1:0] in_use;
  logic               full;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_in_use
    assign in_use[i] = (life1_q[i] != 2'd0) | (life2_q[i] != 2'd0);
  end

  assign full = in_use == '1;
  assign allocate = insert_q ? (~in_use & (in_use + 1'b1)) : '0;
  assign inserted = insert_q & !full;
  assign dropped = insert_q & full;

  // Entry contents, written once per allocation
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    fld_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [57:0] key1;
    logic [57:0] key2;
    logic        direction1;
    logic        direction2;
    logic [5:0]  engine;
    logic        same_set;

    always_ff @(posedge entry_clk) begin
      key1 <= insert_key1;
      key2 <= insert_key2;
      direction1 <= insert_direction1;
      direction2 <= insert_direction2;
      engine <= insert_engine;
      same_set <= insert_key1[57:49] == insert_key2[57:49];
    end

    assign key1_q[i] = key1;
    assign key2_q[i] = key2;
    assign direction1_q[i] = direction1;
    assign direction2_q[i] = direction2;
    assign engine_q[i] = engine;
    assign same_set_q[i] = same_set;
  end

  // Key lives
  logic [ENTRIES-1:0]      written1;
  logic [ENTRIES-1:0]      written2;
  logic [ENTRIES-1:0][1:0] life1_next;
  logic [ENTRIES-1:0][1:0] life2_next;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_life
    logic [1:0] bank_hit;

    assign bank_hit[0] = written_valid[0] && written_entry[0] == 4'(i);
    assign bank_hit[1] = written_valid[1] && written_entry[1] == 4'(i);
    assign written1[i] = (bank_hit[0] & written_keys[0][0]) | (bank_hit[1] & written_keys[1][0]);
    assign written2[i] = (bank_hit[0] & written_keys[0][1]) | (bank_hit[1] & written_keys[1][1]);

    always_comb begin
      if (allocate[i])
        life1_next[i] = LIFE_PENDING;
      else if (written1[i])
        life1_next[i] = LIFE_WRITTEN;
      else if (life1_q[i] != LIFE_PENDING && life1_q[i] != 2'd0)
        life1_next[i] = life1_q[i] - 2'd1;
      else
        life1_next[i] = life1_q[i];
      if (allocate[i])
        life2_next[i] = LIFE_PENDING;
      else if (written2[i])
        life2_next[i] = LIFE_WRITTEN;
      else if (life2_q[i] != LIFE_PENDING && life2_q[i] != 2'd0)
        life2_next[i] = life2_q[i] - 2'd1;
      else
        life2_next[i] = life2_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      life1_q <= '0;
      life2_q <= '0;
    end else begin
      life1_q <= life1_next;
      life2_q <= life2_next;
    end
  end

  // Only a pending key is written
  always @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!reset && written1[i])
        assert (life1_q[i] == LIFE_PENDING);
      if (!reset && written2[i])
        assert (life2_q[i] == LIFE_PENDING);
    end
  end

  // Allocation order, one flop per pair of entries: older[i][j] says that entry j was
  // allocated before entry i. Only live entries are ever compared, and each live pair was
  // ordered when the later one was allocated, so these flops need no reset.
  wire [ENTRIES-1:0] older [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i < j) begin : g_order
        logic order_q;

        always_ff @(posedge clk) begin
          if (allocate[j])
            order_q <= 1'b1;
          else if (allocate[i])
            order_q <= 1'b0;
        end

        assign older[i][j] = !order_q;
        assign older[j][i] = order_q;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Oldest unwritten key of each bank for its sequencer. The choice is made from the
  // next state and registered, so that in the cycle of the pick only the multiplexer lies
  // between the window and the SRAM address. Only the bank's own sequencer writes its
  // keys, and whether it writes is known late, so the choice is made both ways and the
  // write selects one. The entry being allocated is younger than every held key, so it is
  // the choice only when no held key is left, and the insert's bank bits, which come late,
  // enter at the last multiplexer.
  logic new_same_set;

  assign new_same_set = insert_key1[57:49] == insert_key2[57:49];

  for (genvar b = 0; b < 2; b++) begin : g_offer
    logic [1:0][ENTRIES-1:0] first_next;
    logic [1:0][ENTRIES-1:0] second_next;
    logic [1:0]              pair_next;
    logic [1:0]              any_next;
    logic                    any_q;
    logic [ENTRIES-1:0]      first_q;
    logic [ENTRIES-1:0]      second_q;
    logic                    pair_q;
    logic [57:0]             chosen_first_key;
    logic [57:0]             chosen_second_key;
    logic [57:0]             chosen_pair_key;
    logic                    chosen_direction;
    logic                    chosen_pair_direction;
    logic [5:0]              chosen_engine;
    logic [3:0]              chosen_entry;
    logic                    new1;
    logic                    new2;

    assign new1 = inserted && insert_key1[57] == b;
    assign new2 = inserted && insert_key2[57] == b;

    for (genvar c = 0; c < 2; c++) begin : g_case
      logic [ENTRIES-1:0] held1;
      logic [ENTRIES-1:0] held2;
      logic [ENTRIES-1:0] held;
      logic [ENTRIES-1:0] held_oldest;
      logic [ENTRIES-1:0] held_pair;
      logic               any_held;

      for (genvar i = 0; i < ENTRIES; i++) begin : g_candidate
        logic taken1;
        logic taken2;

        assign taken1 = c == 1 && written_entry[b] == 4'(i) && written_keys[b][0];
        assign taken2 = c == 1 && written_entry[b] == 4'(i) && written_keys[b][1];
        assign held1[i] = life1_q[i] == LIFE_PENDING && !taken1 && key1_q[i][57] == b;
        assign held2[i] = life2_q[i] == LIFE_PENDING && !taken2 && key2_q[i][57] == b;
        assign held_oldest[i] = held[i] & ((held & older[i]) == '0);
        assign held_pair[i] = held1[i] & held2[i] & same_set_q[i];
      end

      assign held = held1 | held2;
      // The OR of all held keys is built from groups of four, which keeps it a tree
      (* keep *) logic [3:0] held_group;

      for (genvar g = 0; g < 4; g++) begin : g_group
        assign held_group[g] = held[4*g +: 4] != 4'd0;
      end

      assign any_held = held_group != 4'd0;
      assign first_next[c] = any_held ? (held_oldest & held1) : (new1 ? allocate : '0);
      assign second_next[c] = any_held ? (held_oldest & ~held1) : ((new2 && !new1) ? allocate : '0);
      assign pair_next[c] = any_held ? (held_oldest & held_pair) != '0 : new1 & new2 & new_same_set;
      assign any_next[c] = any_held | new1 | new2;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        first_q <= '0;
        second_q <= '0;
        any_q <= 1'b0;
      end else begin
        first_q <= first_next[written_valid[b]];
        second_q <= second_next[written_valid[b]];
        any_q <= any_next[written_valid[b]];
      end
      pair_q <= pair_next[written_valid[b]];
    end

    always_comb begin
      chosen_first_key = '0;
      chosen_second_key = '0;
      chosen_pair_key = '0;
      chosen_direction = 1'b0;
      chosen_pair_direction = 1'b0;
      chosen_engine = '0;
      chosen_entry = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        chosen_first_key = chosen_first_key | (first_q[i] ? key1_q[i] : 58'd0);
        chosen_second_key = chosen_second_key | (second_q[i] ? key2_q[i] : 58'd0);
        chosen_pair_key = chosen_pair_key | (first_q[i] ? key2_q[i] : 58'd0);
        chosen_direction = chosen_direction | (first_q[i] & direction1_q[i]) | (second_q[i] & direction2_q[i]);
        chosen_pair_direction = chosen_pair_direction | (first_q[i] & direction2_q[i]);
        chosen_engine = chosen_engine | ((first_q[i] | second_q[i]) ? engine_q[i] : 6'd0);
        chosen_entry = chosen_entry | ((first_q[i] | second_q[i]) ? 4'(i) : 4'd0);
      end
    end

    // The offer is valid exactly when some key is a candidate, which is known before
    // the oldest one is found.
    assign offer_valid[b] = any_q;
    assign offer_entry[b] = chosen_entry;
    assign offer_key[b] = chosen_first_key[56:0] | chosen_second_key[56:0];
    assign offer_direction[b] = chosen_direction;
    assign offer_reply[b] = second_q != '0;
    assign offer_pair[b] = pair_q & (first_q != '0);
    assign offer_pair_signature[b] = chosen_pair_key[48:0];
    assign offer_pair_direction[b] = chosen_pair_direction;
    assign offer_engine[b] = chosen_engine;
  end

endmodule
