// Outstanding-work counters and engine loads.
// Two 64x64 register files hold issued and returned counts, one word per
// engine with a 16-bit counter per class, and each is updated by a
// read-modify-write with a one-word bypass for the write made on the edge
// of its read. The load of each engine is kept in flops, counts dispatches
// up and credits down, and is compared with the threshold every cycle.
//
// Credit timing: a credit popped in cycle t has its returned word read at
// the end of t. In t+1 the count is added, and the returned word and the
// load are both written at the end of t+1. A counter or load read whose P7
// is t+1 or later counts the credit, over_threshold reflects it from t+3
// on, and engine selection from t+4 on.
module fld_work_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        init_active,
  input  logic [7:0]  init_index,
  input  logic        dispatch,
  input  logic [5:0]  dispatch_engine,
  input  logic [1:0]  dispatch_class,
  input  logic        counter_read,
  input  logic        load_read,
  input  logic [7:0]  read_index,
  output logic [63:0] read_data,
  input  logic        credit_valid,
  input  logic [15:0] credit_data,
  output logic        credit_pop,
  input  logic [11:0] threshold,
  output logic [63:0] over_threshold
);

  localparam int ENGINES = 64;
  localparam logic [11:0] LOAD_MAX = 12'hFFF;

  // Initialization writes
  logic       init_write;
  logic [5:0] init_address;

  assign init_write = init_active && (init_index[7:6] == 2'b00);
  assign init_address = init_index[5:0];

  // P7 read ports
  logic       issued_read_enable;
  logic [5:0] issued_read_address;
  logic       returned_read_enable;
  logic [5:0] returned_read_address;
  logic [5:0] load_index;

  // The returned port is shared with counter reads, so a credit waits for a
  // free cycle.
  assign credit_pop = credit_valid && !counter_read && !init_active && !reset;

  assign issued_read_enable = dispatch || counter_read;
  assign issued_read_address = counter_read ? read_index[7:2] : dispatch_engine;
  assign returned_read_enable = counter_read || credit_pop;
  assign returned_read_address = counter_read ? read_index[7:2] : credit_data[15:10];
  assign load_index = load_read ? read_index[5:0] : dispatch_engine;

  // P8 request state
  logic       dispatch_q;
  logic       counter_read_q;
  logic       load_read_q;
  logic       credit_q;
  logic [5:0] issued_address_q;
  logic [5:0] returned_address_q;
  logic [5:0] load_index_q;
  logic [1:0] class_q;
  logic [1:0] credit_class_q;
  logic [7:0] credit_count_q;
  logic [8:0] load_decrement_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_q <= 1'b0;
      counter_read_q <= 1'b0;
      load_read_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      dispatch_q <= dispatch;
      counter_read_q <= counter_read;
      load_read_q <= load_read;
      credit_q <= credit_pop;
    end
  end

  always_ff @(posedge clk) begin
    issued_address_q <= issued_read_address;
    returned_address_q <= returned_read_address;
    load_index_q <= load_index;
    class_q <= counter_read ? read_index[1:0] : dispatch_class;
    credit_class_q <= credit_data[9:8];
    credit_count_q <= credit_data[7:0];
    load_decrement_q <= 9'(credit_data[7:0]) - 9'(dispatch && credit_pop && (dispatch_engine == credit_data[15:10]));
  end

  // Counter memories
  logic        issued_write_enable;
  logic [5:0]  issued_write_address;
  logic [63:0] issued_write_data;
  logic [63:0] issued_read_data;
  logic        returned_write_enable;
  logic [5:0]  returned_write_address;
  logic [63:0] returned_write_data;
  logic [63:0] returned_read_data;

  fld_rf_64x64 u_issued (
    .clk           (clk),
    .read_enable   (issued_read_enable),
    .read_address  (issued_read_address),
    .read_data     (issued_read_data),
    .write_enable  (issued_write_enable),
    .write_address (issued_write_address),
    .write_data    (issued_write_data)
  );

  fld_rf_64x64 u_returned (
    .clk           (clk),
    .read_enable   (returned_read_enable),
    .read_address  (returned_read_address),
    .read_data     (returned_read_data),
    .write_enable  (returned_write_enable),
    .write_address (returned_write_address),
    .write_data    (returned_write_data)
  );

  // Bypass of the write on the read edge
  // The memory returns the old word when it is written on the edge of the
  // read, so the write data is kept for one cycle and replaces the read data
  // when the addresses matched.
  logic        issued_bypass_q;
  logic [63:0] issued_bypass_data_q;
  logic        returned_bypass_q;
  logic [63:0] returned_bypass_data_q;

  always_ff @(posedge clk) begin
    issued_bypass_q <= issued_write_enable && (issued_write_address == issued_read_address);
    issued_bypass_data_q <= issued_write_data;
    returned_bypass_q <= returned_write_enable && (returned_write_address == returned_read_address);
    returned_bypass_data_q <= returned_write_data;
  end

  // P8 adders
  // The counter adders sit right behind the memory outputs, and the load
  // adders close a one-cycle loop. Synthesis sees the memory data as
  // arriving at the clock edge and folds a plain adder into a ripple chain,
  // so every level of the prefix tree is kept as its own wire.
  localparam int ADDERS = 11;

  logic [15:0] addend_a [ADDERS];
  logic [15:0] addend_b [ADDERS];
  logic        carry_in [ADDERS];
  logic [15:0] total [ADDERS];

  for (genvar k = 0; k < ADDERS; k++) begin : g_adder
    (* keep *) logic [15:0] generate_level [5];
    (* keep *) logic [15:0] propagate_level [5];

    assign propagate_level[0] = addend_a[k] ^ addend_b[k];
    assign generate_level[0][0] = (addend_a[k][0] & addend_b[k][0]) | (propagate_level[0][0] & carry_in[k]);
    assign generate_level[0][15:1] = addend_a[k][15:1] & addend_b[k][15:1];

    for (genvar level = 0; level < 4; level++) begin : g_level
      for (genvar i = 0; i < 16; i++) begin : g_bit
        if ((i >> level) % 2 == 1) begin : g_merge
          localparam int LOWER = ((i >> level) << level) - 1;
          assign generate_level[level+1][i] = generate_level[level][i] | (propagate_level[level][i] & generate_level[level][LOWER]);
          assign propagate_level[level+1][i] = propagate_level[level][i] & propagate_level[level][LOWER];
        end else begin : g_pass
          assign generate_level[level+1][i] = generate_level[level][i];
          assign propagate_level[level+1][i] = propagate_level[level][i];
        end
      end
    end

    assign total[k] = propagate_level[0] ^ {generate_level[4][14:0], carry_in[k]};
  end

  // P8 counter updates
  // Initialization writes a zero word through the same adders, which keeps
  // the path from the memory output to its write port to one mux and the
  // adder.
  logic [63:0] issued_word;
  logic [63:0] returned_word;

  always_comb begin
    if (init_write)
      issued_word = 64'd0;
    else if (issued_bypass_q)
      issued_word = issued_bypass_data_q;
    else
      issued_word = issued_read_data;
    if (init_write)
      returned_word = 64'd0;
    else if (returned_bypass_q)
      returned_word = returned_bypass_data_q;
    else
      returned_word = returned_read_data;
  end

  for (genvar c = 0; c < 4; c++) begin : g_class
    assign addend_a[c] = issued_word[16*c +: 16];
    assign addend_b[c] = 16'd0;
    assign carry_in[c] = dispatch_q && (class_q == 2'(c));
    assign issued_write_data[16*c +: 16] = total[c];

    assign addend_a[4+c] = returned_word[16*c +: 16];
    assign addend_b[4+c] = (credit_q && (credit_class_q == 2'(c))) ? 16'(credit_count_q) : 16'd0;
    assign carry_in[4+c] = 1'b0;
    assign returned_write_data[16*c +: 16] = total[4+c];
  end

  assign issued_write_enable = dispatch_q || init_write;
  assign issued_write_address = init_write ? init_address : issued_address_q;
  assign returned_write_enable = credit_q || init_write;
  assign returned_write_address = init_write ? init_address : returned_address_q;

  // Engine loads
  // Both loads that P8 updates are read in P7, so only the adder sits in the
  // P8 loop. A load updated on the edge that ends P7 is taken from that
  // update instead.
  logic [ENGINES-1:0][11:0] load_q;

  logic [11:0] dispatch_load_q;
  logic [11:0] credit_load_q;
  logic        dispatch_after_credit_q;
  logic        dispatch_after_dispatch_q;
  logic        credit_after_credit_q;
  logic        credit_after_dispatch_q;
  logic [11:0] dispatch_value_q;
  logic [11:0] credit_value_q;
  logic [11:0] dispatch_load;
  logic [11:0] dispatch_value;
  logic [11:0] credit_load;
  logic [15:0] credit_sum;
  logic [11:0] credit_value;

  always_ff @(posedge clk) begin
    dispatch_load_q <= load_q[load_index];
    credit_load_q <= load_q[credit_data[15:10]];
    dispatch_after_credit_q <= credit_q && (returned_address_q == load_index);
    dispatch_after_dispatch_q <= dispatch_q && (load_index_q == load_index);
    credit_after_credit_q <= credit_q && (returned_address_q == credit_data[15:10]);
    credit_after_dispatch_q <= dispatch_q && (load_index_q == credit_data[15:10]);
    dispatch_value_q <= dispatch_value;
    credit_value_q <= credit_value;
  end

  // A credit and a dispatch on one engine leave the credit's value in it
  always_comb begin
    if (dispatch_after_credit_q)
      dispatch_load = credit_value_q;
    else if (dispatch_after_dispatch_q)
      dispatch_load = dispatch_value_q;
    else
      dispatch_load = dispatch_load_q;
    if (credit_after_credit_q)
      credit_load = credit_value_q;
    else if (credit_after_dispatch_q)
      credit_load = dispatch_value_q;
    else
      credit_load = credit_load_q;
  end

  assign addend_a[9] = 16'(dispatch_load);
  assign addend_b[9] = 16'd0;
  assign carry_in[9] = 1'b1;
  assign dispatch_value = (dispatch_load == LOAD_MAX) ? LOAD_MAX : total[9][11:0];

  // A dispatch to the credited engine in the same cycle is folded into the
  // credit's decrement in P7, and the credit's update then takes priority.
  assign addend_a[10] = 16'(credit_load);
  assign addend_b[10] = ~16'(signed'(load_decrement_q));
  assign carry_in[10] = 1'b1;
  assign credit_sum = total[10];

  always_comb begin
    if (credit_sum[15])
      credit_value = 12'd0;
    else if (credit_sum[12])
      credit_value = LOAD_MAX;
    else
      credit_value = credit_sum[11:0];
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_load
    logic credit_hit;
    logic dispatch_hit;
    logic load_clk;

    assign credit_hit = credit_q && (returned_address_q == 6'(e));
    assign dispatch_hit = dispatch_q && (load_index_q == 6'(e));

    fld_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (reset | credit_hit | dispatch_hit),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      if (reset)
        load_q[e] <= 12'd0;
      else if (credit_hit)
        load_q[e] <= credit_value;
      else
        load_q[e] <= dispatch_value;
    end

    always_ff @(posedge clk) begin
      over_threshold[e] <= load_q[e] >= threshold;
    end
  end

  // P8 read data
  logic [15:0] issued_field;
  logic [15:0] returned_field;
  logic [15:0] outstanding;

  assign issued_field = issued_word[16*class_q +: 16];
  assign returned_field = returned_word[16*class_q +: 16];
  assign addend_a[8] = issued_field;
  assign addend_b[8] = ~returned_field;
  assign carry_in[8] = 1'b1;
  assign outstanding = total[8];

  always_comb begin
    if (counter_read_q)
      read_data = {48'd0, outstanding};
    else if (load_read_q)
      read_data = {52'd0, dispatch_load};
    else
      read_data = 64'd0;
  end

endmodule
