// Reset sequencing between core_clk and fab_clk.
// A core reset request first closes the credit port on the fabric side, which
// then acknowledges. The acknowledge resets the FIFO write side and, once seen
// in the core, asserts the core's internal reset. The port opens again when
// the fabric side sees the core out of reset and its initialization done.
module fld_reset_ctrl (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  input  logic init_done,
  output logic core_port_enable,
  output logic core_reset,
  output logic fab_reset,
  output logic fab_accept,
  output logic fab_port_enable
);

  // Port enables, asserted with the reset pins
  fld_reset_sync u_core_port_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_port_enable)
  );

  fld_reset_sync u_fab_port_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (fab_port_enable)
  );

  // Fabric side
  logic core_running_fab;
  logic init_done_fab;
  logic fab_accept_q;
  logic acknowledge_q;

  fld_sync u_core_request_sync (
    .clk      (fab_clk),
    .data_in  (core_rst_n),
    .data_out (core_running_fab)
  );

  fld_sync u_init_done_sync (
    .clk      (fab_clk),
    .data_in  (init_done),
    .data_out (init_done_fab)
  );

  // init_done_fab still shows the previous initialization until the core
  // reset has crossed back. The minimum core_rst_n length (six fab_clk plus
  // five core_clk periods) makes sure it has fallen before the acknowledge
  // is released.
  always_ff @(posedge fab_clk) begin
    fab_accept_q <= core_running_fab && !acknowledge_q && init_done_fab;
    acknowledge_q <= !core_running_fab && (acknowledge_q || !fab_accept_q);
  end

  assign fab_accept = fab_accept_q;
  assign fab_reset = acknowledge_q;

  // Core side
  // core_port_enable falls asynchronously, but the flop input only changes
  // with it once the acknowledge has arrived, so the flop never sees it move.
  logic acknowledge_core;
  logic core_reset_q;

  fld_sync u_acknowledge_sync (
    .clk      (core_clk),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_core)
  );

  always_ff @(posedge core_clk) begin
    core_reset_q <= !core_port_enable && (core_reset_q || acknowledge_core);
  end

  assign core_reset = core_reset_q;

endmodule
