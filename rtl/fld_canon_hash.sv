// Canonicalize-and-hash unit, two stages.
// P1 puts the lower {addr, port} endpoint first, so both directions of a
// session give the same tuple, and records the swap as the orientation.
// P2 hashes the 296-bit tuple with CRC-64 (polynomial 42F0E1EBA9EA3693, zero
// start, no reflection, bit 295 first) and keeps the low 58 bits as the key.
module fld_canon_hash (
  input  logic         clk,
  input  logic [127:0] first_addr,
  input  logic [15:0]  first_port,
  input  logic [127:0] second_addr,
  input  logic [15:0]  second_port,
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
  logic [143:0]           first_endpoint;
  logic [143:0]           second_endpoint;
  logic                   swap;
  logic [TUPLE_BITS-1:0]  tuple_q;
  logic                   tuple_orientation_q;

  assign first_endpoint = {first_addr, first_port};
  assign second_endpoint = {second_addr, second_port};
  assign swap = first_endpoint > second_endpoint;

  always_ff @(posedge clk) begin
    if (swap)
      tuple_q <= {second_endpoint, first_endpoint, protocol};
    else
      tuple_q <= {first_endpoint, second_endpoint, protocol};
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
