// Canonicalize-and-hash unit, two stages.
// P1 puts the lower {addr, port} endpoint first, so both directions of a
// session give the same tuple, and records the swap as the orientation.
// P2 hashes the 296-bit tuple with CRC-64 (polynomial 42F0E1EBA9EA3693, zero
// start, no reflection, bit 295 first) and keeps the low 58 bits as the key.
// With PAIRS = 2 the tuple is (second, third) when pair_select is set, else
// (first, second), and both orders are compared before the choice.
module fld_canon_hash #(
  parameter int PAIRS = 1
) (
  input  logic         clk,
  input  logic [127:0] first_addr,
  input  logic [15:0]  first_port,
  input  logic [127:0] second_addr,
  input  logic [15:0]  second_port,
  input  logic [127:0] third_addr,
  input  logic [15:0]  third_port,
  input  logic         pair_select,
  input  logic [7:0]   protocol,
  output logic [57:0]  key,
  output logic         orientation
);

  localparam int TUPLE_BITS = 296;
  localparam int KEY_BITS = 58;
  localparam logic [63:0] POLYNOMIAL = 64'h42F0E1EBA9EA3693;

  // Tuple bit i enters the register as a one and then sees i zero bits, so
  // its share of the CRC is the polynomial advanced i steps. Key bit j is the
  // XOR of every tuple bit whose share has bit j set.
  function automatic logic [TUPLE_BITS-1:0] key_mask(input int key_bit);
    logic [63:0] share;
    share = POLYNOMIAL;
    for (int i = 0; i < TUPLE_BITS; i++) begin
      key_mask[i] = share[key_bit];
      share = {share[62:0], 1'b0} ^ (share[63] ? POLYNOMIAL : 64'd0);
    end
  endfunction

  // P1 endpoint order
  logic [2:0][143:0]     endpoint;
  logic [PAIRS-1:0]      greater;
  logic                  swap;
  logic [TUPLE_BITS-1:0] tuple_q;
  logic                  tuple_orientation_q;

  assign endpoint[0] = {first_addr, first_port};
  assign endpoint[1] = {second_addr, second_port};
  assign endpoint[2] = {third_addr, third_port};

  // Each compare is a tree over 4-bit slices, padded with equal slices below
  // bit 0. Synthesis sees all inputs arrive at the clock edge and would fold a
  // plain compare into a chain, so every level is kept as its own wire.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [255:0] upper;
    logic [255:0] lower;

    assign upper = {endpoint[p], 112'd0};
    assign lower = {endpoint[p+1], 112'd0};

    for (genvar level = 0; level <= 6; level++) begin : g_level
      localparam int NODES = 64 >> level;
      (* keep *) logic [NODES-1:0] above;
      (* keep *) logic [NODES-1:0] same;

      if (level == 0) begin : g_slice
        for (genvar k = 0; k < NODES; k++) begin : g_node
          assign above[k] = upper[4*k +: 4] > lower[4*k +: 4];
          assign same[k] = upper[4*k +: 4] == lower[4*k +: 4];
        end
      end else begin : g_merge
        for (genvar k = 0; k < NODES; k++) begin : g_node
          assign above[k] = g_level[level-1].above[2*k+1] | (g_level[level-1].same[2*k+1] & g_level[level-1].above[2*k]);
          assign same[k] = g_level[level-1].same[2*k+1] & g_level[level-1].same[2*k];
        end
      end
    end

    assign greater[p] = g_level[6].above[0];
  end

  logic [143:0] low_endpoint;
  logic [143:0] high_endpoint;

  if (PAIRS == 2) begin : g_select
    always_comb begin
      if (pair_select) begin
        swap = greater[1];
        low_endpoint = greater[1] ? endpoint[2] : endpoint[1];
        high_endpoint = greater[1] ? endpoint[1] : endpoint[2];
      end else begin
        swap = greater[0];
        low_endpoint = greater[0] ? endpoint[1] : endpoint[0];
        high_endpoint = greater[0] ? endpoint[0] : endpoint[1];
      end
    end
  end else begin : g_single
    assign swap = greater[0];
    assign low_endpoint = greater[0] ? endpoint[1] : endpoint[0];
    assign high_endpoint = greater[0] ? endpoint[0] : endpoint[1];
  end

  always_ff @(posedge clk) begin
    tuple_q <= {low_endpoint, high_endpoint, protocol};
    tuple_orientation_q <= swap;
  end

  // P2 hash
  logic [KEY_BITS-1:0] key_next;
  logic [KEY_BITS-1:0] key_q;
  logic                orientation_q;

  for (genvar j = 0; j < KEY_BITS; j++) begin : g_key
    localparam logic [TUPLE_BITS-1:0] MASK = key_mask(j);
    assign key_next[j] = ^(tuple_q & MASK);
  end

  always_ff @(posedge clk) begin
    key_q <= key_next;
    orientation_q <= tuple_orientation_q;
  end

  assign key = key_q;
  assign orientation = orientation_q;

endmodule
