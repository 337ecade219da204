// Scan shift of every chain of a gate netlist, run by scripts/gate_sim.py
`timescale 1ns/1ps
module scan_flush_tb;
  localparam int Chains = 17;
  localparam int MaxCycles = 8192;
  localparam real ShiftPeriod = 10.0;

  logic core_clk = 0;
  logic fab_clk = 0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;
  wire req_ready, res_valid, crd_ready;
  wire [95:0] res_data;

  adamite_fld dut (
    .core_clk(core_clk), .core_rst_n(1'b1), .fab_clk(fab_clk), .fab_rst_n(1'b1),
    .req_valid(1'b0), .req_data(480'b0), .req_ready(req_ready),
    .res_valid(res_valid), .res_data(res_data),
    .crd_valid(1'b0), .crd_data(16'b0), .crd_ready(crd_ready),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Both clocks shift together at 100 MHz
  always #(ShiftPeriod / 2) core_clk = ~core_clk;
  always #(ShiftPeriod / 2) fab_clk = ~fab_clk;

  logic [16:0] shifted_in [0:MaxCycles-1];
  logic [16:0] seen_out [0:MaxCycles-1];
  logic inverted [0:Chains-1];
  int cycles;
  int flops;

  // The bit taken at edge t leaves the chain at edge t + length - 1. SDFH has only QN, so a chain
  // inverts once for each flop, and the polarity is found along with the length.
  function automatic int chain_length(int chain);
    logic polarity;
    bit match;
    for (int lag = 0; lag + 64 < cycles; lag++) begin
      polarity = seen_out[lag][chain] ^ shifted_in[0][chain];
      match = !$isunknown(polarity);
      for (int t = lag; t < cycles && match; t++) begin
        if (seen_out[t][chain] !== (shifted_in[t - lag][chain] ^ polarity)) match = 0;
      end
      if (match) begin
        inverted[chain] = polarity;
        return lag + 1;
      end
    end
    inverted[chain] = 1'bx;
    return 0;
  endfunction

  initial begin
    int total;
    int failures;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("flops=%d", flops)) begin
      $display("FAIL: +cycles and +flops are required");
      $finish;
    end
    if (cycles > MaxCycles) begin
      $display("FAIL: %0d cycles exceed the bench's %0d", cycles, MaxCycles);
      $finish;
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      scan_in = $urandom;
      shifted_in[t] = scan_in;
      @(posedge core_clk);
      #1;
      seen_out[t] = scan_out;
    end

    total = 0;
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      length = chain_length(chain);
      if (length == 0) begin
        $display("chain %0d: FAIL, scan_out[%0d] never repeats scan_in[%0d]", chain, chain, chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s", chain, length, inverted[chain] ? "inverting" : "non-inverting");
      end
      total += length;
    end
    if (total != flops) begin
      $display("FAIL: the chains hold %0d flops, the netlist %0d scan flops", total, flops);
      failures++;
    end
    if (failures) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end
endmodule
