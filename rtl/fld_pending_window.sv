// Pending-key window: 16 entries that hold both keys of each insert until the bank
// sequencers have written them into the pin table, and for two cycles after each write.
// In P5 the original key of a lookup is compared with every matchable key and with the
// insert in P6, and a miss with opcode 0 becomes the next cycle's insert, which takes the
// lowest free entry at the end of P6.
module fld_pending_window (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 check_valid,
  input  logic                 check_insert,
  input  logic [57:0]          check_key,
  input  logic                 check_orientation,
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

  // P5 compare
  logic [ENTRIES-1:0] match1;
  logic [ENTRIES-1:0] match2;
  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] take_key2;
  logic [ENTRIES-1:0] lowest_match;
  logic               insert_match1;
  logic               insert_match2;
  logic               insert_take_key2;
  logic               insert_match;
  logic               any_entry_match;
  logic               insert_next;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    assign match1[i] = (life1_q[i] != 2'd0) & (key1_q[i] == check_key);
    assign match2[i] = (life2_q[i] != 2'd0) & (key2_q[i] == check_key);
    assign take_key2[i] = match2[i] & (!match1[i] | (direction1_q[i] != check_orientation & direction2_q[i] == check_orientation));
  end

  assign entry_match = match1 | match2;
  assign any_entry_match = entry_match != '0;
  assign lowest_match = entry_match & ~(entry_match - 1'b1);

  assign insert_match1 = insert_q & (insert_key1 == check_key);
  assign insert_match2 = insert_q & (insert_key2 == check_key);
  assign insert_take_key2 = insert_match2 & (!insert_match1 | (insert_direction1 != check_orientation & insert_direction2 == check_orientation));
  assign insert_match = insert_match1 | insert_match2;

  always_comb begin
    window_engine = 6'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      window_engine = window_engine | (lowest_match[i] ? engine_q[i] : 6'd0);
    end
  end

  assign window_reply = insert_match ? insert_take_key2 : ((lowest_match & take_key2) != '0);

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
  logic [ENTRIES-1:0] allocate;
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
  wire [ENTRIES-1:0] older_next [ENTRIES];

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

      // A new entry is younger than all others
      assign older_next[i][j] = !allocate[j] & (allocate[i] | older[i][j]);
    end
  end

  // Oldest unwritten key of each bank for its sequencer. The choice is made from the
  // next state and registered, so that in the cycle of the pick only the multiplexer lies
  // between the window and the SRAM address.
  for (genvar b = 0; b < 2; b++) begin : g_offer
    logic [ENTRIES-1:0] candidate1;
    logic [ENTRIES-1:0] candidate2;
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] oldest;
    logic [ENTRIES-1:0] pair;
    logic [ENTRIES-1:0] first_q;
    logic [ENTRIES-1:0] second_q;
    logic               pair_q;
    logic [57:0]        chosen_first_key;
    logic [57:0]        chosen_second_key;
    logic [57:0]        chosen_pair_key;
    logic               chosen_direction;
    logic               chosen_pair_direction;
    logic [5:0]         chosen_engine;
    logic [3:0]         chosen_entry;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_candidate
      logic key1_bank;
      logic key2_bank;
      logic same_set;

      assign key1_bank = allocate[i] ? insert_key1[57] : key1_q[i][57];
      assign key2_bank = allocate[i] ? insert_key2[57] : key2_q[i][57];
      assign same_set = allocate[i] ? insert_key1[57:49] == insert_key2[57:49] : same_set_q[i];
      assign candidate1[i] = life1_next[i] == LIFE_PENDING && key1_bank == b;
      assign candidate2[i] = life2_next[i] == LIFE_PENDING && key2_bank == b;
      assign oldest[i] = candidate[i] & ((candidate & older_next[i]) == '0);
      assign pair[i] = candidate1[i] & candidate2[i] & same_set;
    end

    assign candidate = candidate1 | candidate2;

    always_ff @(posedge clk) begin
      if (reset) begin
        first_q <= '0;
        second_q <= '0;
      end else begin
        first_q <= oldest & candidate1;
        second_q <= oldest & ~candidate1;
      end
      pair_q <= (oldest & pair) != '0;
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

    assign offer_valid[b] = (first_q | second_q) != '0;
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
