// Insert, aging and configuration unit. It holds the two bank sequencers with their
// refresh queues, the aging period counter, the configuration registers and their read
// multiplexer, and the initialization pass that clears the pin table and the counter
// memories for 256 cycles after the core reset.
module fld_maint #(
  parameter int IT_ENTRIES = 64
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  output logic                  init_active,
  output logic [7:0]            init_index,
  output logic                  init_done,

  input  logic [1:0]            bank_idle,
  output logic [1:0]            maint_read,
  output logic [1:0][3:0]       maint_write,
  output logic [1:0][7:0]       maint_address,
  output logic [1:0][3:0][63:0] maint_write_data,
  input  logic [1:0][3:0][63:0] read_data,

  input  logic [1:0]            offer_valid,
  input  logic [1:0][3:0]       offer_entry,
  input  logic [1:0][56:0]      offer_key,
  input  logic [1:0]            offer_direction,
  input  logic [1:0]            offer_reply,
  input  logic [1:0]            offer_pair,
  input  logic [1:0][48:0]      offer_pair_signature,
  input  logic [1:0]            offer_pair_direction,
  input  logic [1:0][5:0]       offer_engine,
  output logic [1:0]            written_valid,
  output logic [1:0][3:0]       written_entry,
  output logic [1:0][1:0]       written_keys,

  input  logic                  refresh_valid,
  input  logic [57:0]           refresh_key_orig,
  input  logic [57:0]           refresh_key_reply,
  input  logic [57:0]           next_key_orig,
  input  logic [57:0]           next_key_reply,

  input  logic                  table_write_valid,
  input  logic [8:0]            table_write_set,

  input  logic                  config_valid,
  input  logic                  config_write,
  input  logic [15:0]           config_address,
  input  logic [15:0]           config_write_data,
  output logic [63:0]           config_read_data,
  output logic                  table_write,
  output logic [7:0]            table_index,
  output logic [5:0]            table_write_data,
  input  logic [5:0]            table_read_data,

  input  logic                  insert_dropped,
  output logic [11:0]           threshold
);

  // Initialization pass
  logic       init_active_q;
  logic [7:0] init_index_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active_q <= 1'b1;
      init_index_q <= 8'd0;
    end else if (init_active_q) begin
      init_index_q <= init_index_q + 8'd1;
      if (init_index_q == 8'hFF)
        init_active_q <= 1'b0;
    end
  end

  assign init_active = init_active_q;
  assign init_index = init_index_q;
  assign init_done = !init_active_q;

  // Configuration decode in P6
  logic register_space;
  logic table_space;
  logic register_write;

  assign register_space = config_address[15:2] == 14'd0;
  assign table_space = config_address[15:8] == 8'h10 && {1'b0, config_address[7:0]} < 9'(IT_ENTRIES);
  assign register_write = config_valid & config_write & register_space;

  assign table_write = config_valid & config_write & table_space;
  assign table_index = config_address[7:0];
  assign table_write_data = config_write_data[5:0];

  // THRESHOLD and AGE_PERIOD
  logic [11:0] threshold_q;
  logic [15:0] age_period_q;
  logic        age_period_write;
  logic        threshold_clk;
  logic        age_period_clk;

  fld_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (reset | (register_write & config_address[1:0] == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (reset)
      threshold_q <= 12'hFFF;
    else
      threshold_q <= config_write_data[11:0];
  end

  assign age_period_write = register_write & config_address[1:0] == 2'd1;

  fld_clock_gate u_age_period_gate (
    .clk         (clk),
    .enable      (reset | age_period_write),
    .test_enable (scan_en),
    .gated_clk   (age_period_clk)
  );

  always_ff @(posedge age_period_clk) begin
    if (reset)
      age_period_q <= 16'd0;
    else
      age_period_q <= config_write_data;
  end

  assign threshold = threshold_q;

  // Aging period, one step request to each bank every AGE_PERIOD cycles
  logic [15:0] age_count_q;
  logic        aging_tick;

  assign aging_tick = age_period_q != 16'd0 && age_count_q >= age_period_q - 16'd1;

  always_ff @(posedge clk) begin
    if (reset || aging_tick || age_period_q == 16'd0 || age_period_write)
      age_count_q <= 16'd0;
    else
      age_count_q <= age_count_q + 16'd1;
  end

  // Keys of the next refresh against this cycle's, for the queues' compares
  logic [1:0][1:0] next_equal;
  logic            next_same;

  assign next_equal[0][0] = next_key_orig == refresh_key_orig;
  assign next_equal[0][1] = next_key_orig == refresh_key_reply;
  assign next_equal[1][0] = next_key_reply == refresh_key_orig;
  assign next_equal[1][1] = next_key_reply == refresh_key_reply;
  assign next_same = next_key_orig == next_key_reply;

  // Bank sequencers
  logic [1:0][2:0] parity_count;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [1:0]       push_valid;
    logic [1:0][56:0] push_key;
    logic             refresh_head_valid;
    logic [56:0]      refresh_head_key;
    logic             refresh_pop;
    logic             written_valid_bank;
    logic [3:0]       written_entry_bank;
    logic [1:0]       written_keys_bank;
    logic             read_bank;
    logic [3:0]       write_bank;
    logic [7:0]       address_bank;
    logic [3:0][63:0] write_data_bank;
    logic [2:0]       parity_count_bank;
    logic             cancel_valid;

    assign push_valid[0] = refresh_valid & (refresh_key_orig[57] == b);
    assign push_valid[1] = refresh_valid & (refresh_key_reply[57] == b);
    assign push_key[0] = refresh_key_orig[56:0];
    assign push_key[1] = refresh_key_reply[56:0];
    assign cancel_valid = table_write_valid & (table_write_set[8] == b);

    fld_refresh_queue u_refresh_queue (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .push_valid (push_valid),
      .push_key   (push_key),
      .next_key   ({next_key_reply[56:0], next_key_orig[56:0]}),
      .next_equal (next_equal),
      .next_same  (next_same),
      .pop        (refresh_pop),
      .head_valid (refresh_head_valid),
      .head_key   (refresh_head_key)
    );

    fld_bank_sequencer u_sequencer (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .bank_idle            (bank_idle[b]),
      .offer_valid          (offer_valid[b]),
      .offer_entry          (offer_entry[b]),
      .offer_key            (offer_key[b]),
      .offer_direction      (offer_direction[b]),
      .offer_reply          (offer_reply[b]),
      .offer_pair           (offer_pair[b]),
      .offer_pair_signature (offer_pair_signature[b]),
      .offer_pair_direction (offer_pair_direction[b]),
      .offer_engine         (offer_engine[b]),
      .written_valid        (written_valid_bank),
      .written_entry        (written_entry_bank),
      .written_keys         (written_keys_bank),
      .refresh_valid        (refresh_head_valid),
      .refresh_key          (refresh_head_key),
      .refresh_pop          (refresh_pop),
      .aging_tick           (aging_tick),
      .cancel_valid         (cancel_valid),
      .cancel_address       (table_write_set[7:0]),
      .maint_read           (read_bank),
      .maint_write          (write_bank),
      .maint_address        (address_bank),
      .maint_write_data     (write_data_bank),
      .read_data            (read_data[b]),
      .parity_count         (parity_count_bank)
    );

    assign written_valid[b] = written_valid_bank;
    assign written_entry[b] = written_entry_bank;
    assign written_keys[b] = written_keys_bank;
    assign maint_read[b] = read_bank;
    assign maint_write[b] = write_bank;
    assign maint_address[b] = address_bank;
    assign maint_write_data[b] = write_data_bank;
    assign parity_count[b] = parity_count_bank;
  end

  // STATUS counters, saturating
  logic [15:0] dropped_count_q;
  logic [15:0] parity_errors_q;
  logic [16:0] parity_sum;

  assign parity_sum = {1'b0, parity_errors_q} + 17'(parity_count[0]) + 17'(parity_count[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count_q <= 16'd0;
      parity_errors_q <= 16'd0;
    end else begin
      dropped_count_q <= dropped_count_q + 16'(insert_dropped && dropped_count_q != 16'hFFFF);
      parity_errors_q <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];
    end
  end

  // Read multiplexer for registers and the indirection table
  always_comb begin
    config_read_data = 64'd0;
    if (register_space) begin
      case (config_address[1:0])
        2'd0:    config_read_data[11:0] = threshold_q;
        2'd1:    config_read_data[15:0] = age_period_q;
        2'd2:    config_read_data[31:0] = {parity_errors_q, dropped_count_q};
        default: config_read_data = 64'd0;
      endcase
    end else if (table_space) begin
      config_read_data[5:0] = table_read_data;
    end
  end

endmodule
