// Maintenance sequencer of one pin-table bank: one read-modify-write of a set at a time,
// in cycles when no lookup reads the bank. In an idle cycle it takes the oldest window key
// of its bank, else the head of its refresh queue, else a pending aging step, and reads the
// set. The next cycle it checks parity and sorts the ways into candidates, and in a later
// idle cycle it picks the ways and writes the set back, unless a configuration write to the
// set has made it read again.
module fld_bank_sequencer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             bank_idle,

  input  logic             offer_valid,
  input  logic [3:0]       offer_entry,
  input  logic [56:0]      offer_key,
  input  logic             offer_direction,
  input  logic             offer_reply,
  input  logic             offer_pair,
  input  logic [48:0]      offer_pair_signature,
  input  logic             offer_pair_direction,
  input  logic [5:0]       offer_engine,
  output logic             written_valid,
  output logic [3:0]       written_entry,
  output logic [1:0]       written_keys,

  input  logic             refresh_valid,
  input  logic [56:0]      refresh_key,
  output logic             refresh_pop,

  input  logic             aging_tick,

  input  logic             cancel_valid,
  input  logic [7:0]       cancel_address,

  output logic             maint_read,
  output logic [3:0]       maint_write,
  output logic [7:0]       maint_address,
  output logic [3:0][63:0] maint_write_data,
  input  logic [3:0][63:0] read_data,

  output logic [2:0]       parity_count
);

  typedef enum logic [1:0] {
    STATE_IDLE   = 2'd0,
    STATE_READ   = 2'd1,
    STATE_CHOOSE = 2'd2,
    STATE_WRITE  = 2'd3
  } state_t;

  typedef enum logic [1:0] {
    KIND_INSERT  = 2'd0,
    KIND_REFRESH = 2'd1,
    KIND_AGING   = 2'd2
  } kind_t;

  state_t      state_q;
  kind_t       kind_q;
  logic [7:0]  address_q;
  logic [48:0] signature_q;
  logic        direction_q;
  logic        reply_q;
  logic        pair_q;
  logic [48:0] pair_signature_q;
  logic        pair_direction_q;
  logic [5:0]  engine_q;
  logic [3:0]  entry_q;
  logic [1:0]  pointer_q;
  logic        aging_pending_q;
  logic [7:0]  aging_address_q;

  // Operation pick, insert keys first
  logic        start;
  kind_t       start_kind;
  logic [7:0]  start_address;
  logic [48:0] start_signature;

  assign start = state_q == STATE_IDLE && bank_idle && (offer_valid || refresh_valid || aging_pending_q);

  always_comb begin
    if (offer_valid) begin
      start_kind = KIND_INSERT;
      start_address = offer_key[56:49];
      start_signature = offer_key[48:0];
    end else if (refresh_valid) begin
      start_kind = KIND_REFRESH;
      start_address = refresh_key[56:49];
      start_signature = refresh_key[48:0];
    end else begin
      start_kind = KIND_AGING;
      start_address = aging_address_q;
      start_signature = 49'd0;
    end
  end

  assign refresh_pop = start && start_kind == KIND_REFRESH;

  logic operation_clk;

  fld_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    kind_q <= start_kind;
    address_q <= start_address;
    signature_q <= start_signature;
    direction_q <= offer_direction;
    reply_q <= offer_reply;
    pair_q <= offer_pair;
    pair_signature_q <= offer_pair_signature;
    pair_direction_q <= offer_pair_direction;
    engine_q <= offer_engine;
    entry_q <= offer_entry;
  end

  // Aging walker
  logic start_aging;

  assign start_aging = start && start_kind == KIND_AGING;

  always_ff @(posedge clk) begin
    if (reset) begin
      aging_pending_q <= 1'b0;
      aging_address_q <= 8'd0;
    end else begin
      aging_pending_q <= aging_tick | (aging_pending_q & !start_aging);
      aging_address_q <= aging_address_q + 8'(start_aging);
    end
  end

  // Sequence
  logic cancel;
  logic write_fire;

  assign cancel = cancel_valid && cancel_address == address_q && (state_q == STATE_CHOOSE || state_q == STATE_WRITE);
  assign write_fire = state_q == STATE_WRITE && bank_idle && !cancel;
  assign maint_read = start || (state_q == STATE_READ && bank_idle);
  // The offered key arrives last, so it enters at the final multiplexer
  (* keep *) logic [7:0] held_address;

  assign held_address = (state_q != STATE_IDLE) ? address_q : (refresh_valid ? refresh_key[56:49] : aging_address_q);
  assign maint_address = (state_q == STATE_IDLE && offer_valid) ? offer_key[56:49] : held_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (start)
            state_q <= STATE_CHOOSE;
        end
        STATE_READ: begin
          if (bank_idle)
            state_q <= STATE_CHOOSE;
        end
        STATE_CHOOSE: begin
          if (cancel)
            state_q <= STATE_READ;
          else
            state_q <= STATE_WRITE;
        end
        default: begin
          if (cancel)
            state_q <= STATE_READ;
          else if (bank_idle)
            state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Way classes of the words read
  logic [3:0]      parity_bad;
  logic [3:0]      live;
  logic [3:0]      signature_equal;
  logic [3:0]      same_key;
  logic [3:0]      same_pair_key;
  logic [3:0][3:0] age_at_least;

  // The SRAM data arrive late and the parity tree is the deepest part, so every class is
  // formed without parity first and the parity result joins at a last gate of its own.
  (* keep *) logic [3:0] key_raw;
  (* keep *) logic [3:0] pair_key_raw;

  for (genvar w = 0; w < 4; w++) begin : g_class
    assign parity_bad[w] = ^read_data[w];
    assign live[w] = read_data[w][63] & !parity_bad[w];
    assign signature_equal[w] = read_data[w][62:14] == signature_q;
    assign key_raw[w] = read_data[w][63] & signature_equal[w] & (read_data[w][7] == direction_q);
    assign pair_key_raw[w] = read_data[w][63] & (read_data[w][62:14] == pair_signature_q) & (read_data[w][7] == pair_direction_q);
    assign same_key[w] = key_raw[w] & !parity_bad[w];
    assign same_pair_key[w] = pair_key_raw[w] & !parity_bad[w];
    for (genvar v = 0; v < 4; v++) begin : g_age
      assign age_at_least[w][v] = read_data[w][5:1] >= read_data[v][5:1];
    end
  end

  // Oldest ways, overall and with each way taken by the first key of a pair
  logic [3:0]      oldest;
  logic [3:0][3:0] oldest_other;

  for (genvar w = 0; w < 4; w++) begin : g_oldest
    assign oldest[w] = age_at_least[w] == 4'hF;
  end

  for (genvar x = 0; x < 4; x++) begin : g_oldest_other
    for (genvar w = 0; w < 4; w++) begin : g_way
      assign oldest_other[x][w] = w != x && (age_at_least[w] | (4'd1 << x)) == 4'hF;
    end
  end

  // Write-back of the ways that the insert does not take. Only the age and the parity bit
  // change, and the word is finished in the write cycle to keep the 64-bit select off the
  // parity tree. A bad word is written as zero.
  logic [3:0]      kept_zero;
  logic [3:0]      kept_modify;
  logic [3:0][5:0] kept_low;
  logic [3:0]      kept_write;
  (* keep *) logic [3:0] modify_raw;
  (* keep *) logic [3:0] zero_raw;

  for (genvar w = 0; w < 4; w++) begin : g_kept
    logic [4:0] age;
    logic [4:0] age_next;
    logic       refresh_way;
    logic       aging_way;

    assign age = read_data[w][5:1];
    assign age_next = age + 5'd1;
    assign refresh_way = kind_q == KIND_REFRESH && read_data[w][63] && signature_equal[w] && age != 5'd0;
    assign aging_way = kind_q == KIND_AGING && read_data[w][63];
    assign modify_raw[w] = refresh_way | aging_way;
    assign zero_raw[w] = aging_way & age == 5'd31;
    assign kept_zero[w] = parity_bad[w] | zero_raw[w];
    assign kept_modify[w] = modify_raw[w] & !parity_bad[w];
    assign kept_write[w] = parity_bad[w] | modify_raw[w];

    always_comb begin
      if (kind_q == KIND_REFRESH)
        kept_low[w] = {5'd0, read_data[w][0] ^ (^age)};
      else
        kept_low[w] = {age_next, read_data[w][0] ^ (^age) ^ (^age_next)};
    end
  end

  // New entries, with their parity taken in the choose cycle
  logic [63:0] new_first;
  logic [63:0] new_second;
  logic        first_parity_q;
  logic        second_parity_q;

  assign new_first[63:1] = {1'b1, signature_q, engine_q, direction_q, reply_q, 5'd0};
  assign new_first[0] = first_parity_q;
  assign new_second[63:1] = {1'b1, pair_signature_q, engine_q, pair_direction_q, 1'b1, 5'd0};
  assign new_second[0] = second_parity_q;

  // Held from the read until the write
  logic [3:0][63:0] word_q;
  logic [3:0]       kept_zero_q;
  logic [3:0]       kept_modify_q;
  logic [3:0][5:0]  kept_low_q;
  logic [3:0]       kept_write_q;
  logic [3:0]       parity_bad_q;
  logic [3:0]       live_q;
  logic [3:0]       same_key_q;
  logic [3:0]       same_pair_key_q;
  logic [3:0]       oldest_q;
  logic [3:0][3:0]  oldest_other_q;
  logic [3:0]       choose_clk;

  // One gate per way keeps each gated branch beside the way channel that it clocks. Way 0's
  // gate also takes the two parity bits.
  for (genvar w = 0; w < 4; w++) begin : g_hold
    fld_clock_gate u_choose_gate (
      .clk         (clk),
      .enable      (state_q == STATE_CHOOSE),
      .test_enable (scan_en),
      .gated_clk   (choose_clk[w])
    );

    logic [63:0] held_word;
    logic        held_kept_zero;
    logic        held_kept_modify;
    logic [5:0]  held_kept_low;
    logic        held_kept_write;
    logic        held_parity_bad;
    logic        held_live;
    logic        held_same_key;
    logic        held_same_pair_key;
    logic        held_oldest;
    logic [3:0]  held_oldest_other;

    always_ff @(posedge choose_clk[w]) begin
      held_word <= read_data[w];
      held_kept_zero <= kept_zero[w];
      held_kept_modify <= kept_modify[w];
      held_kept_low <= kept_low[w];
      held_kept_write <= kept_write[w];
      held_parity_bad <= parity_bad[w];
      held_live <= live[w];
      held_same_key <= same_key[w];
      held_same_pair_key <= same_pair_key[w];
      held_oldest <= oldest[w];
      for (int x = 0; x < 4; x++)
        held_oldest_other[x] <= oldest_other[x][w];
    end

    assign word_q[w] = held_word;
    assign kept_zero_q[w] = held_kept_zero;
    assign kept_modify_q[w] = held_kept_modify;
    assign kept_low_q[w] = held_kept_low;
    assign kept_write_q[w] = held_kept_write;
    assign parity_bad_q[w] = held_parity_bad;
    assign live_q[w] = held_live;
    assign same_key_q[w] = held_same_key;
    assign same_pair_key_q[w] = held_same_pair_key;
    assign oldest_q[w] = held_oldest;

    for (genvar x = 0; x < 4; x++) begin : g_other
      assign oldest_other_q[x][w] = held_oldest_other[x];
    end
  end

  always_ff @(posedge choose_clk[0]) begin
    first_parity_q <= ^new_first[63:1];
    second_parity_q <= ^new_second[63:1];
  end

  // Insert ways, taken at or after the rotating pointer in the write cycle. The pointer
  // cannot move between the read and the write, so the choice is the same as at the read.
  function automatic logic [1:0] first_from(input logic [3:0] candidates, input logic [1:0] start_way);
    first_from = start_way;
    for (int k = 3; k >= 0; k--) begin
      if (candidates[2'(start_way + 2'(k))])
        first_from = 2'(start_way + 2'(k));
    end
  endfunction

  // Candidates: same key, else free, else oldest. The second key of a pair gets a
  // candidate set for every way that the first key may take.
  logic [3:0]      first_candidates;
  logic [1:0]      first_way;
  logic [3:0][1:0] second_way_after;
  logic [1:0]      second_way;
  logic [3:0]      insert_first;
  logic [3:0]      insert_second;

  always_comb begin
    if (same_key_q != 4'd0)
      first_candidates = same_key_q;
    else if (live_q != 4'hF)
      first_candidates = ~live_q;
    else
      first_candidates = oldest_q;
  end

  assign first_way = first_from(first_candidates, pointer_q);

  for (genvar x = 0; x < 4; x++) begin : g_second_way
    logic [3:0] others;
    logic [3:0] candidates;

    assign others = ~(4'd1 << x);

    always_comb begin
      if ((same_pair_key_q & others) != 4'd0)
        candidates = same_pair_key_q & others;
      else if ((~live_q & others) != 4'd0)
        candidates = ~live_q & others;
      else
        candidates = oldest_other_q[x];
    end

    assign second_way_after[x] = first_from(candidates, 2'(x + 1));
  end

  assign second_way = second_way_after[first_way];
  assign insert_first = (kind_q == KIND_INSERT) ? 4'd1 << first_way : 4'd0;
  assign insert_second = (kind_q == KIND_INSERT && pair_q) ? 4'd1 << second_way : 4'd0;

  for (genvar w = 0; w < 4; w++) begin : g_write
    logic [63:0] kept_word;

    always_comb begin
      if (kept_zero_q[w])
        kept_word = 64'd0;
      else if (kept_modify_q[w])
        kept_word = {word_q[w][63:6], kept_low_q[w]};
      else
        kept_word = word_q[w];
    end

    always_comb begin
      if (insert_second[w])
        maint_write_data[w] = new_second;
      else if (insert_first[w])
        maint_write_data[w] = new_first;
      else
        maint_write_data[w] = kept_word;
    end
  end

  assign maint_write = write_fire ? (kept_write_q | insert_first | insert_second) : 4'd0;

  // Completion
  always_ff @(posedge clk) begin
    if (reset)
      pointer_q <= 2'd0;
    else if (write_fire && kind_q == KIND_INSERT && pair_q)
      pointer_q <= second_way + 2'd1;
    else if (write_fire && kind_q == KIND_INSERT)
      pointer_q <= first_way + 2'd1;
  end

  assign written_valid = write_fire && kind_q == KIND_INSERT;
  assign written_entry = entry_q;
  assign written_keys = pair_q ? 2'b11 : (reply_q ? 2'b10 : 2'b01);
  assign parity_count = write_fire ? 3'(parity_bad_q[0]) + 3'(parity_bad_q[1]) + 3'(parity_bad_q[2]) + 3'(parity_bad_q[3]) : 3'd0;

endmodule
