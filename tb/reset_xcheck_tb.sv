// Four-state reset check of a gate netlist, run by scripts/gate_sim.py
`timescale 1ns/1ps
module reset_xcheck_tb;
  localparam real CorePeriod = 0.833;
  localparam real FabricPeriod = 1.0;
  localparam int ResetCycles = 20;
  localparam int RunCycles = 400;

  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  wire req_ready, res_valid, crd_ready;
  wire [95:0] res_data;
  wire [16:0] scan_out;

  adamite_fld dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .fab_clk(fab_clk), .fab_rst_n(fab_rst_n),
    .req_valid(1'b0), .req_data(480'b0), .req_ready(req_ready),
    .res_valid(res_valid), .res_data(res_data),
    .crd_valid(1'b0), .crd_data(16'b0), .crd_ready(crd_ready),
    .scan_en(1'b0), .scan_in(17'b0), .scan_out(scan_out)
  );

  always #(CorePeriod / 2) core_clk = ~core_clk;
  always #(FabricPeriod / 2) fab_clk = ~fab_clk;

  int failures = 0;
  bit request_ready_seen = 0;
  bit credit_ready_seen = 0;

  // Every flop and memory word starts unknown. From the release of both resets on, the valid and ready
  // outputs must be known at every edge of their clock.
  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      if (failures < 20) $display("output %s unknown at %0t ps", name, $time);
      failures++;
    end
  endtask

  initial begin
    repeat (ResetCycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    fab_rst_n = 1;
    fork
      repeat (RunCycles) begin
        @(posedge core_clk);
        #0.05;
        check("req_ready", req_ready);
        check("res_valid", res_valid);
        if (req_ready === 1'b1) request_ready_seen = 1;
      end
      repeat (RunCycles) begin
        @(posedge fab_clk);
        #0.05;
        check("crd_ready", crd_ready);
        if (crd_ready === 1'b1) credit_ready_seen = 1;
      end
    join
    if (!request_ready_seen || !credit_ready_seen) begin
      $display("after reset: req_ready %s, crd_ready %s within %0d cycles",
               request_ready_seen ? "rose" : "never rose", credit_ready_seen ? "rose" : "never rose", RunCycles);
      failures++;
    end
    if (failures) $display("RESET FAIL");
    else $display("RESET PASS");
    $finish;
  end
endmodule
