// Hit unit of one pin-table way, placed in the way channel between its two macros.
// In P4 it takes the word of the bank that was read, checks its parity and compares
// valid and signature with the lookup key. The per-way results are registered for the
// hit select in P5 and hold while a lookup reuses the previous read.
module fld_way_match (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_bank,
  input  logic        lookup_read,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,
  input  logic [48:0] signature,
  input  logic        orientation,
  output logic [63:0] word,
  output logic        match,
  output logic        direction,
  output logic        lookup_orientation,
  output logic        reply,
  output logic [5:0]  engine,
  output logic        age_nonzero,
  output logic        parity_error
);

  // P3 controls for the read data of P4
  logic read_bank_q;
  logic load_q;

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
    load_q <= lookup_read;
  end

  // P4 bank select, compare and parity
  logic parity_bad;
  logic signature_equal;
  logic match_next;

  assign word = read_bank_q ? bank1_data : bank0_data;
  assign parity_bad = ^word;
  assign signature_equal = word[62:14] == signature;
  assign match_next = word[63] & !parity_bad & signature_equal;

  // Per-way results
  logic result_clk;

  fld_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    match <= match_next;
    direction <= word[7];
    lookup_orientation <= orientation;
    reply <= word[6];
    engine <= word[13:8];
    age_nonzero <= word[5:1] != 5'd0;
    parity_error <= parity_bad;
  end

endmodule
