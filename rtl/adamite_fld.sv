// Adamite-FLD flow dispatcher. A request taken in cycle n passes ten register ranks,
// P0 to P9, and its result leaves in cycle n + 10 whatever its opcode or outcome. Lookups
// hash both keys, read the set of the original key in P3 and P4, check the table and the
// pending-key window in P5 and select an engine in P6. Configuration requests take the
// same slots and return their read data in the result.
module adamite_fld #(
  parameter int IT_ENTRIES = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         req_valid,
  input  logic [479:0] req_data,
  output logic         req_ready,
  output logic         res_valid,
  output logic [95:0]  res_data,
  input  logic         crd_valid,
  input  logic [15:0]  crd_data,
  output logic         crd_ready,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 17'd0;

  // Resets
  logic core_reset;
  logic core_port_enable;
  logic fab_reset;
  logic fab_accept;
  logic fab_port_enable;
  logic init_done;

  fld_reset_ctrl u_reset_ctrl (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .init_done        (init_done),
    .core_port_enable (core_port_enable),
    .core_reset       (core_reset),
    .fab_reset        (fab_reset),
    .fab_accept       (fab_accept),
    .fab_port_enable  (fab_port_enable)
  );

  logic ready_q;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      ready_q <= 1'b0;
    else
      ready_q <= init_done;
  end

  assign req_ready = ready_q & core_port_enable;

  // P0 port registers
  logic         p0_valid_q;
  logic [479:0] p0_request_q;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      p0_valid_q <= 1'b0;
    else
      p0_valid_q <= req_valid & req_ready;
    p0_request_q <= req_data;
  end

  logic [127:0] src_addr;
  logic [127:0] dst_addr;
  logic [15:0]  src_port;
  logic [15:0]  dst_port;
  logic [7:0]   protocol;
  logic [127:0] nat_addr;
  logic [15:0]  nat_port;
  logic [23:0]  handle;
  logic [15:0]  flags;

  assign src_addr = p0_request_q[479:352];
  assign dst_addr = p0_request_q[351:224];
  assign src_port = p0_request_q[223:208];
  assign dst_port = p0_request_q[207:192];
  assign protocol = p0_request_q[191:184];
  assign nat_addr = p0_request_q[183:56];
  assign nat_port = p0_request_q[55:40];
  assign handle = p0_request_q[39:16];
  assign flags = p0_request_q[15:0];

  // P1 and P2: canonicalize and hash. The reply tuple is (dst, nat) when the NAT
  // endpoint replaces the source and (nat, src) when it replaces the destination.
  logic [57:0] key_orig;
  logic        orient_orig;
  logic [57:0] key_reply;
  logic        orient_reply;

  fld_canon_hash u_hash_orig (
    .clk         (core_clk),
    .first_addr  (src_addr),
    .first_port  (src_port),
    .second_addr (dst_addr),
    .second_port (dst_port),
    .third_addr  (128'd0),
    .third_port  (16'd0),
    .pair_select (1'b0),
    .protocol    (protocol),
    .key         (key_orig),
    .orientation (orient_orig)
  );

  fld_canon_hash #(
    .PAIRS (2)
  ) u_hash_reply (
    .clk         (core_clk),
    .first_addr  (dst_addr),
    .first_port  (dst_port),
    .second_addr (nat_addr),
    .second_port (nat_port),
    .third_addr  (src_addr),
    .third_port  (src_port),
    .pair_select (flags[2]),
    .protocol    (protocol),
    .key         (key_reply),
    .orientation (orient_reply)
  );

  logic        p1_valid_q;
  logic [1:0]  p1_opcode_q;
  logic [1:0]  p1_class_q;
  logic [23:0] p1_handle_q;
  logic [15:0] p1_config_address_q;
  logic [63:0] p1_config_data_q;
  logic        p2_valid_q;
  logic        p2_lookup_q;
  logic        p2_config_q;
  logic [1:0]  p2_opcode_q;
  logic [1:0]  p2_class_q;
  logic [23:0] p2_handle_q;
  logic [15:0] p2_config_address_q;
  logic [63:0] p2_config_data_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
      p2_lookup_q <= 1'b0;
      p2_config_q <= 1'b0;
    end else begin
      p1_valid_q <= p0_valid_q;
      p2_valid_q <= p1_valid_q;
      p2_lookup_q <= p1_valid_q & !p1_opcode_q[1];
      p2_config_q <= p1_valid_q & p1_opcode_q[1];
    end
    p1_opcode_q <= flags[5:4];
    p1_class_q <= flags[1:0];
    p1_handle_q <= handle;
    p1_config_address_q <= src_port;
    p1_config_data_q <= src_addr[63:0];
    p2_opcode_q <= p1_opcode_q;
    p2_class_q <= p1_class_q;
    p2_handle_q <= p1_handle_q;
    p2_config_address_q <= p1_config_address_q;
    p2_config_data_q <= p1_config_data_q;
  end

  // P3: read reuse, bank use and the pin-table configuration access
  logic        p3_lookup;
  logic        p3_config;
  logic        p3_table_space;
  logic        p3_table_read;
  logic        p3_table_write;
  logic        reuse;
  logic        lookup_read;
  logic        reused_set_written;
  logic        fresh_q;
  logic        p3_valid_q;
  logic        p3_lookup_q;
  logic        p3_opcode0_q;
  logic [1:0]  p3_class_q;
  logic [23:0] p3_handle_q;
  logic [15:0] p3_config_address_q;
  logic [15:0] p3_config_data_q;
  logic [57:0] p3_key_orig_q;
  logic        p3_orient_orig_q;
  logic [57:0] p3_key_reply_q;
  logic        p3_orient_reply_q;
  logic        p3_table_read_q;

  logic [1:0]            bank_idle;
  logic [1:0]            maint_read;
  logic [1:0][3:0]       maint_write;
  logic [1:0][7:0]       maint_address;
  logic [1:0][3:0][63:0] maint_write_data;
  logic [1:0][3:0][63:0] bank_read_data;

  // The slot kinds have flops of their own, because the bank use follows from them early in P3
  assign p3_lookup = p2_lookup_q;
  assign p3_config = p2_config_q;
  assign p3_table_space = p2_config_address_q[15:11] == 5'b00100;
  assign p3_table_read = p3_config & !p2_opcode_q[0] & p3_table_space;
  assign p3_table_write = p3_config & p2_opcode_q[0] & p3_table_space;

  // The key of the last read is kept in flops of its own for the reuse compare, because
  // the P4 key drives every window and refresh compare and the bank use must be known
  // early. A lookup that reused the read had the same key and orientation, so comparing
  // with the last read is the same as comparing with the request directly ahead.
  logic [57:0] read_key_q;
  logic        read_orient_q;
  logic        read_key_clk;

  fld_clock_gate u_read_key_gate (
    .clk         (core_clk),
    .enable      (lookup_read),
    .test_enable (scan_en),
    .gated_clk   (read_key_clk)
  );

  always_ff @(posedge read_key_clk) begin
    read_key_q <= key_orig;
    read_orient_q <= orient_orig;
  end

  // The held way results stay valid for a reuse until a write reaches their set.
  assign reuse = p3_lookup & p3_valid_q & p3_lookup_q & fresh_q & (key_orig == read_key_q) & (orient_orig == read_orient_q);
  assign lookup_read = p3_lookup & !reuse;
  assign reused_set_written = maint_write[key_orig[57]] != 4'd0 && maint_address[key_orig[57]] == key_orig[56:49];

  always_ff @(posedge core_clk) begin
    if (core_reset)
      fresh_q <= 1'b0;
    else
      fresh_q <= lookup_read | (reuse & !reused_set_written);
  end

  // Lookup key for the window compares in P4, apart from the other loads of the P3 key
  logic [57:0] window_key_q;
  logic        window_key_clk;

  fld_clock_gate u_window_key_gate (
    .clk         (core_clk),
    .enable      (p3_lookup),
    .test_enable (scan_en),
    .gated_clk   (window_key_clk)
  );

  always_ff @(posedge window_key_clk) begin
    window_key_q <= key_orig;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      p3_valid_q <= 1'b0;
    else
      p3_valid_q <= p2_valid_q;
    p3_lookup_q <= p3_lookup;
    p3_opcode0_q <= p2_opcode_q[0];
    p3_class_q <= p2_class_q;
    p3_handle_q <= p2_handle_q;
    p3_config_address_q <= p2_config_address_q;
    p3_config_data_q <= p2_config_data_q[15:0];
    p3_key_orig_q <= key_orig;
    p3_orient_orig_q <= orient_orig;
    p3_key_reply_q <= key_reply;
    p3_orient_reply_q <= orient_reply;
    p3_table_read_q <= p3_table_read;
  end

  // Pin table
  logic        init_active;
  logic [7:0]  init_index;
  logic [63:0] table_word;
  logic        table_hit;
  logic [5:0]  table_engine;
  logic        table_reply;
  logic        table_age_nonzero;
  logic        table_parity_error;

  fld_pin_table u_pin_table (
    .clk                 (core_clk),
    .scan_en             (scan_en),
    .init_active         (init_active),
    .init_index          (init_index),
    .lookup_read         (lookup_read),
    .lookup_set          (key_orig[57:49]),
    .config_active       (p3_config),
    .config_read         (p3_table_read),
    .config_write        (p3_table_write),
    .config_set          (p2_config_address_q[10:2]),
    .config_way          (p2_config_address_q[1:0]),
    .config_write_data   (p2_config_data_q),
    .config_read_data    (table_word),
    .compare_signature   (p3_key_orig_q[48:0]),
    .compare_orientation (p3_orient_orig_q),
    .bank_idle           (bank_idle),
    .maint_read          (maint_read),
    .maint_write         (maint_write),
    .maint_address       (maint_address),
    .maint_write_data    (maint_write_data),
    .read_data           (bank_read_data),
    .table_hit           (table_hit),
    .hit_engine          (table_engine),
    .hit_reply           (table_reply),
    .hit_age_nonzero     (table_age_nonzero),
    .parity_error        (table_parity_error)
  );

  // Engine selection starts from both signatures so that both directions agree
  logic [15:0] signature_sum;
  logic [5:0]  selected_engine;
  logic        overload;
  logic [63:0] over_threshold;
  logic        it_write;
  logic [7:0]  it_index;
  logic [5:0]  it_write_data;
  logic [5:0]  it_read_data;

  assign signature_sum = key_orig[15:0] + key_reply[15:0];

  fld_engine_select #(
    .IT_ENTRIES (IT_ENTRIES)
  ) u_engine_select (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .signature_sum    (signature_sum),
    .engine           (selected_engine),
    .overload         (overload),
    .over_threshold   (over_threshold),
    .table_write      (it_write),
    .table_index      (it_index),
    .table_write_data (it_write_data),
    .table_read_data  (it_read_data)
  );

  // P4: a configuration read of a pin-table word replaces the key in the datum
  logic        p4_valid_q;
  logic        p4_lookup_q;
  logic        p4_opcode0_q;
  logic [1:0]  p4_class_q;
  logic [23:0] p4_handle_q;
  logic [15:0] p4_config_address_q;
  logic [15:0] p4_config_data_q;
  logic [57:0] p4_datum_q;
  logic [5:0]  p4_datum_high_q;
  logic        p4_orient_orig_q;
  logic [57:0] p4_key_reply_q;
  logic        p4_orient_reply_q;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      p4_valid_q <= 1'b0;
    else
      p4_valid_q <= p3_valid_q;
    p4_lookup_q <= p3_lookup_q;
    p4_opcode0_q <= p3_opcode0_q;
    p4_class_q <= p3_class_q;
    p4_handle_q <= p3_handle_q;
    p4_config_address_q <= p3_config_address_q;
    p4_config_data_q <= p3_config_data_q;
    p4_datum_q <= p3_table_read_q ? table_word[57:0] : p3_key_orig_q;
    p4_datum_high_q <= table_word[63:58];
    p4_orient_orig_q <= p3_orient_orig_q;
    p4_key_reply_q <= p3_key_reply_q;
    p4_orient_reply_q <= p3_orient_reply_q;
  end

  // P5: hit select and window check
  logic        p5_lookup;
  logic        p5_table_hit;
  logic        window_hit;
  logic        window_from_insert;
  logic        window_reply;
  logic [5:0]  window_engine;
  logic        inserted;
  logic        dropped;
  logic [5:0]  p5_hit_engine;
  logic        p5_reply;

  logic [1:0]       offer_valid;
  logic [1:0][3:0]  offer_entry;
  logic [1:0][56:0] offer_key;
  logic [1:0]       offer_direction;
  logic [1:0]       offer_reply;
  logic [1:0]       offer_pair;
  logic [1:0][48:0] offer_pair_signature;
  logic [1:0]       offer_pair_direction;
  logic [1:0][5:0]  offer_engine;
  logic [1:0]       written_valid;
  logic [1:0][3:0]  written_entry;
  logic [1:0][1:0]  written_keys;

  logic        p5_valid_q;
  logic        p5_lookup_q;
  logic        p5_opcode0_q;
  logic [1:0]  p5_class_q;
  logic [23:0] p5_handle_q;
  logic [15:0] p5_config_address_q;
  logic [15:0] p5_config_data_q;
  logic [57:0] p5_datum_q;
  logic [5:0]  p5_datum_high_q;
  logic        p5_orient_orig_q;
  logic [57:0] p5_key_reply_q;
  logic        p5_orient_reply_q;
  logic        p5_table_hit_q;
  logic        p5_window_hit_q;
  logic        p5_from_insert_q;
  logic [5:0]  p5_hit_engine_q;
  logic        p5_reply_q;
  logic        p5_parity_q;

  assign p5_lookup = p4_valid_q & p4_lookup_q;
  assign p5_table_hit = p5_lookup & table_hit;

  fld_pending_window u_pending_window (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .next_key                (window_key_q),
    .next_orientation        (p3_orient_orig_q),
    .check_valid             (p5_lookup),
    .check_insert            (!p4_opcode0_q),
    .check_key               (p4_datum_q),
    .check_reply_key         (p4_key_reply_q),
    .check_orientation       (p4_orient_orig_q),
    .check_reply_orientation (p4_orient_reply_q),
    .table_hit               (table_hit),
    .window_hit              (window_hit),
    .window_from_insert      (window_from_insert),
    .window_reply            (window_reply),
    .window_engine           (window_engine),
    .insert_key1             (p5_datum_q),
    .insert_direction1       (p5_orient_orig_q),
    .insert_key2             (p5_key_reply_q),
    .insert_direction2       (p5_orient_reply_q),
    .insert_engine           (selected_engine),
    .inserted                (inserted),
    .dropped                 (dropped),
    .offer_valid             (offer_valid),
    .offer_entry             (offer_entry),
    .offer_key               (offer_key),
    .offer_direction         (offer_direction),
    .offer_reply             (offer_reply),
    .offer_pair              (offer_pair),
    .offer_pair_signature    (offer_pair_signature),
    .offer_pair_direction    (offer_pair_direction),
    .offer_engine            (offer_engine),
    .written_valid           (written_valid),
    .written_entry           (written_entry),
    .written_keys            (written_keys)
  );

  // A window hit wins over a table hit for the engine and the reply bit
  assign p5_hit_engine = (window_hit & !window_from_insert) ? window_engine : table_engine;
  assign p5_reply = window_hit ? window_reply : (p5_table_hit & table_reply);

  always_ff @(posedge core_clk) begin
    if (core_reset)
      p5_valid_q <= 1'b0;
    else
      p5_valid_q <= p4_valid_q;
    p5_lookup_q <= p4_lookup_q;
    p5_opcode0_q <= p4_opcode0_q;
    p5_class_q <= p4_class_q;
    p5_handle_q <= p4_handle_q;
    p5_config_address_q <= p4_config_address_q;
    p5_config_data_q <= p4_config_data_q;
    p5_datum_q <= p4_datum_q;
    p5_datum_high_q <= p4_datum_high_q;
    p5_orient_orig_q <= p4_orient_orig_q;
    p5_key_reply_q <= p4_key_reply_q;
    p5_orient_reply_q <= p4_orient_reply_q;
    p5_table_hit_q <= p5_table_hit;
    p5_window_hit_q <= window_hit;
    p5_from_insert_q <= window_from_insert;
    p5_hit_engine_q <= p5_hit_engine;
    p5_reply_q <= p5_reply;
    p5_parity_q <= table_parity_error;
  end

  // P6: engine, insert, configuration registers
  logic        p6_lookup;
  logic        p6_config;
  logic        p6_miss;
  logic        p6_table_space;
  logic        p6_counter_space;
  logic        p6_load_space;
  logic [63:0] register_read_data;
  logic [11:0] threshold;
  logic [5:0]  p6_engine;
  logic [57:0] p6_datum;
  logic [7:0]  p6_verdict;

  logic        p6_valid_q;
  logic        p6_lookup_q;
  logic [1:0]  p6_class_q;
  logic [23:0] p6_handle_q;
  logic        p6_counter_read_q;
  logic        p6_load_read_q;
  logic [7:0]  p6_read_index_q;
  logic [5:0]  p6_engine_q;
  logic [57:0] p6_datum_q;
  logic [7:0]  p6_verdict_q;

  assign p6_lookup = p5_valid_q & p5_lookup_q;
  assign p6_config = p5_valid_q & !p5_lookup_q;
  assign p6_miss = !p5_table_hit_q & !p5_window_hit_q;
  assign p6_table_space = p5_config_address_q[15:11] == 5'b00100;
  assign p6_counter_space = p5_config_address_q[15:8] == 8'h30;
  assign p6_load_space = p5_config_address_q[15:6] == 10'b0011_0001_00;

  fld_maint #(
    .IT_ENTRIES (IT_ENTRIES)
  ) u_maint (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .init_active          (init_active),
    .init_index           (init_index),
    .init_done            (init_done),
    .bank_idle            (bank_idle),
    .maint_read           (maint_read),
    .maint_write          (maint_write),
    .maint_address        (maint_address),
    .maint_write_data     (maint_write_data),
    .read_data            (bank_read_data),
    .offer_valid          (offer_valid),
    .offer_entry          (offer_entry),
    .offer_key            (offer_key),
    .offer_direction      (offer_direction),
    .offer_reply          (offer_reply),
    .offer_pair           (offer_pair),
    .offer_pair_signature (offer_pair_signature),
    .offer_pair_direction (offer_pair_direction),
    .offer_engine         (offer_engine),
    .written_valid        (written_valid),
    .written_entry        (written_entry),
    .written_keys         (written_keys),
    .refresh_valid        (p5_table_hit & table_age_nonzero),
    .refresh_key_orig     (p4_datum_q),
    .refresh_key_reply    (p4_key_reply_q),
    .next_key_orig        (p3_key_orig_q),
    .next_key_reply       (p3_key_reply_q),
    .table_write_valid    (p3_table_write),
    .table_write_set      (p2_config_address_q[10:2]),
    .config_valid         (p6_config),
    .config_write         (p5_opcode0_q),
    .config_address       (p5_config_address_q),
    .config_write_data    (p5_config_data_q),
    .config_read_data     (register_read_data),
    .table_write          (it_write),
    .table_index          (it_index),
    .table_write_data     (it_write_data),
    .table_read_data      (it_read_data),
    .insert_dropped       (dropped),
    .threshold            (threshold)
  );

  // A follower of the insert one stage ahead takes that insert's engine and drop bit
  always_comb begin
    if (p6_config && p5_opcode0_q)
      p6_engine = 6'd0;
    else if (p6_config && p6_table_space)
      p6_engine = p5_datum_high_q;
    else if (p6_config)
      p6_engine = register_read_data[63:58];
    else if (p5_from_insert_q)
      p6_engine = p6_engine_q;
    else if (!p6_miss)
      p6_engine = p5_hit_engine_q;
    else
      p6_engine = selected_engine;
  end

  always_comb begin
    if (p6_config && p5_opcode0_q)
      p6_datum = 58'd0;
    else if (p6_config && !p6_table_space)
      p6_datum = register_read_data[57:0];
    else
      p6_datum = p5_datum_q;
  end

  always_comb begin
    p6_verdict = 8'h80;
    if (p6_lookup) begin
      p6_verdict[0] = p5_table_hit_q;
      p6_verdict[1] = p5_window_hit_q;
      p6_verdict[2] = inserted;
      p6_verdict[3] = dropped | (p5_from_insert_q & p6_verdict_q[3]);
      p6_verdict[4] = p6_miss & overload;
      p6_verdict[5] = p5_reply_q;
      p6_verdict[6] = p5_parity_q;
      p6_verdict[7] = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      p6_valid_q <= 1'b0;
    else
      p6_valid_q <= p5_valid_q;
    p6_lookup_q <= p5_lookup_q;
    p6_class_q <= p5_class_q;
    p6_handle_q <= p5_handle_q;
    p6_counter_read_q <= p6_config & !p5_opcode0_q & p6_counter_space;
    p6_load_read_q <= p6_config & !p5_opcode0_q & p6_load_space;
    p6_read_index_q <= p5_config_address_q[7:0];
    p6_engine_q <= p6_engine;
    p6_datum_q <= p6_datum;
    p6_verdict_q <= p6_verdict;
  end

  // P7: dispatch and counter read
  logic        dispatch;
  logic [63:0] counter_read_data;
  logic        credit_valid;
  logic [15:0] credit_data;
  logic        credit_pop;

  assign dispatch = p6_valid_q & p6_lookup_q;

  fld_work_counters u_work_counters (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .init_active     (init_active),
    .init_index      (init_index),
    .dispatch        (dispatch),
    .dispatch_engine (p6_engine_q),
    .dispatch_class  (p6_class_q),
    .counter_read    (p6_counter_read_q),
    .load_read       (p6_load_read_q),
    .read_index      (p6_read_index_q),
    .read_data       (counter_read_data),
    .credit_valid    (credit_valid),
    .credit_data     (credit_data),
    .credit_pop      (credit_pop),
    .threshold       (threshold),
    .over_threshold  (over_threshold)
  );

  fld_credit_fifo u_credit_fifo (
    .fab_clk         (fab_clk),
    .fab_reset       (fab_reset),
    .fab_accept      (fab_accept),
    .fab_port_enable (fab_port_enable),
    .scan_en         (scan_en),
    .crd_valid       (crd_valid),
    .crd_data        (crd_data),
    .crd_ready       (crd_ready),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .credit_valid    (credit_valid),
    .credit_data     (credit_data),
    .credit_pop      (credit_pop)
  );

  logic        p7_valid_q;
  logic [23:0] p7_handle_q;
  logic [7:0]  p7_verdict_q;
  logic [5:0]  p7_engine_q;
  logic [57:0] p7_datum_q;
  logic        p7_counter_q;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      p7_valid_q <= 1'b0;
    else
      p7_valid_q <= p6_valid_q;
    p7_handle_q <= p6_handle_q;
    p7_verdict_q <= p6_verdict_q;
    p7_engine_q <= p6_engine_q;
    p7_datum_q <= p6_datum_q;
    p7_counter_q <= p6_counter_read_q | p6_load_read_q;
  end

  // P8: counter read data. The read value is sign-extended only in P9, to keep the
  // fanout of its top bit off the memory read path.
  logic [63:0] p8_read_value;
  logic        p8_valid_q;
  logic        p8_extend_q;
  logic [95:0] p8_result_q;

  assign p8_read_value = p7_counter_q ? counter_read_data : {p7_engine_q, p7_datum_q};

  always_ff @(posedge core_clk) begin
    if (core_reset)
      p8_valid_q <= 1'b0;
    else
      p8_valid_q <= p7_valid_q;
    p8_extend_q <= p7_counter_q;
    p8_result_q <= {p7_handle_q, p7_verdict_q, p8_read_value};
  end

  // P9 result registers
  logic        p9_valid_q;
  logic [95:0] p9_result_q;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      p9_valid_q <= 1'b0;
    else
      p9_valid_q <= p8_valid_q;
    p9_result_q[95:64] <= p8_result_q[95:64];
    p9_result_q[63:16] <= p8_extend_q ? {48{p8_result_q[15]}} : p8_result_q[63:16];
    p9_result_q[15:0] <= p8_result_q[15:0];
  end

  assign res_valid = p9_valid_q & core_port_enable;
  assign res_data = p9_result_q;

endmodule
