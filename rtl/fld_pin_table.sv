// Pin table: 512 sets of four ways in two banks, one 256x64 SRAM per bank and way.
// In P3 each bank takes the initialization write, a configuration access, the lookup read
// or its maintenance sequencer, in that order, and a bank is idle for maintenance only when
// none of the others needs it. Each way channel compares its word in P4, and the hit select
// picks the way in P5.
module fld_pin_table (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic                  init_active,
  input  logic [7:0]            init_index,

  input  logic                  lookup_read,
  input  logic [8:0]            lookup_set,

  input  logic                  config_active,
  input  logic                  config_read,
  input  logic                  config_write,
  input  logic [8:0]            config_set,
  input  logic [1:0]            config_way,
  input  logic [63:0]           config_write_data,
  output logic [63:0]           config_read_data,

  input  logic [48:0]           compare_signature,
  input  logic                  compare_orientation,

  output logic [1:0]            bank_idle,
  input  logic [1:0]            maint_read,
  input  logic [1:0][3:0]       maint_write,
  input  logic [1:0][7:0]       maint_address,
  input  logic [1:0][3:0][63:0] maint_write_data,
  output logic [1:0][3:0][63:0] read_data,

  output logic                  table_hit,
  output logic [5:0]            hit_engine,
  output logic                  hit_reply,
  output logic                  hit_age_nonzero,
  output logic                  parity_error
);

  // Bank use in P3
  logic [1:0] lookup_bank;

  assign lookup_bank[0] = lookup_read & !lookup_set[8];
  assign lookup_bank[1] = lookup_read & lookup_set[8];
  assign bank_idle[0] = !init_active & !config_active & !lookup_bank[0];
  assign bank_idle[1] = !init_active & !config_active & !lookup_bank[1];

  // Way channels
  logic [3:0][63:0] way_word;
  logic [3:0]       way_match;
  logic [3:0]       way_direction;
  logic [3:0]       way_orientation;
  logic [3:0]       way_reply;
  logic [3:0][5:0]  way_engine;
  logic [3:0]       way_age_nonzero;
  logic [3:0]       way_parity_error;

  for (genvar w = 0; w < 4; w++) begin : g_way
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic        config_here;
      logic        chip_enable;
      logic        write_enable;
      logic [7:0]  address;
      logic [63:0] write_data;

      assign config_here = config_set[8] == b && config_way == w;

      always_comb begin
        chip_enable = 1'b0;
        write_enable = 1'b0;
        write_data = maint_write_data[b][w];
        if (init_active) begin
          chip_enable = 1'b1;
          write_enable = 1'b1;
          write_data = 64'd0;
        end else if (config_active) begin
          chip_enable = config_here & (config_read | config_write);
          write_enable = config_here & config_write;
          write_data = config_write_data;
        end else if (lookup_bank[b]) begin
          chip_enable = 1'b1;
        end else begin
          chip_enable = maint_read[b] | maint_write[b][w];
          write_enable = maint_write[b][w];
        end
      end

      // The maintenance address arrives last, so it enters at the final multiplexer
      (* keep *) logic [7:0] fixed_address;

      assign fixed_address = init_active ? init_index : (config_active ? config_set[7:0] : lookup_set[7:0]);
      assign address = (init_active || config_active || lookup_bank[b]) ? fixed_address : maint_address[b];

      fld_sram_256x64 u_sram (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data[b][w])
      );
    end

    // A configuration access needs only its own way's word, so the other channels keep
    // the lookup's bank. Each channel then registers a select of its own, which keeps
    // synthesis from merging the four select flops into one that drives 256 multiplexers.
    logic read_bank;

    assign read_bank = (config_active && config_way == w) ? config_set[8] : lookup_set[8];

    fld_way_match u_match (
      .clk                (clk),
      .scan_en            (scan_en),
      .read_bank          (read_bank),
      .lookup_read        (lookup_read),
      .bank0_data         (read_data[0][w]),
      .bank1_data         (read_data[1][w]),
      .signature          (compare_signature),
      .orientation        (compare_orientation),
      .word               (way_word[w]),
      .match              (way_match[w]),
      .direction          (way_direction[w]),
      .lookup_orientation (way_orientation[w]),
      .reply              (way_reply[w]),
      .engine             (way_engine[w]),
      .age_nonzero        (way_age_nonzero[w]),
      .parity_error       (way_parity_error[w])
    );
  end

  // Maintenance uses only idle banks
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (maint_read[b] || maint_write[b] != 4'd0)
        assert (bank_idle[b]);
    end
  end

  // Configuration read word in P4
  logic [1:0] config_way_q;

  always_ff @(posedge clk) begin
    config_way_q <= config_way;
  end

  assign config_read_data = way_word[config_way_q];

  // P5 hit select: lowest matching way of the request's orientation, else lowest matching way
  logic [3:0] same_direction;
  logic [3:0] candidates;
  logic [1:0] hit_way;

  assign same_direction = way_match & ~(way_direction ^ way_orientation);
  assign candidates = (same_direction != 4'd0) ? same_direction : way_match;

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (candidates[w])
        hit_way = 2'(w);
    end
  end

  assign table_hit = way_match != 4'd0;
  assign hit_engine = way_engine[hit_way];
  assign hit_reply = way_reply[hit_way];
  assign hit_age_nonzero = way_age_nonzero[hit_way];
  assign parity_error = way_parity_error != 4'd0;

endmodule
