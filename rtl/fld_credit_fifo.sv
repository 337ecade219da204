// Credit receiver: an eight-entry asynchronous FIFO from fab_clk to core_clk.
// A credit taken at the port is held in the input register for one cycle and
// then written to the FIFO. The Gray-coded pointers cross through two-flop
// synchronizers, and the core reads an entry only once the synchronized write
// pointer shows it, so the entry has been stable for at least two core edges.
module fld_credit_fifo (
  input  logic        fab_clk,
  input  logic        fab_reset,
  input  logic        fab_accept,
  input  logic        fab_port_enable,
  input  logic        scan_en,
  input  logic        crd_valid,
  input  logic [15:0] crd_data,
  output logic        crd_ready,
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        credit_valid,
  output logic [15:0] credit_data,
  input  logic        credit_pop
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] count;
    count[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    return count;
  endfunction

  // Port register
  logic        crd_ready_q;
  logic        take;
  logic        input_valid_q;
  logic [15:0] input_data_q;

  assign crd_ready = crd_ready_q & fab_port_enable;
  assign take = crd_valid & crd_ready;

  always_ff @(posedge fab_clk) begin
    if (fab_reset)
      input_valid_q <= 1'b0;
    else
      input_valid_q <= take;
  end

  always_ff @(posedge fab_clk) begin
    input_data_q <= crd_data;
  end

  // Pointers, one wrap bit above the entry index
  logic [3:0] write_count_q;
  logic [3:0] write_gray_q;
  logic [3:0] write_gray_core;
  logic [3:0] read_count_q;
  logic [3:0] read_gray_q;
  logic [3:0] read_gray_fab;

  // Write side
  logic [DEPTH-1:0][15:0] entry_q;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      write_count_q <= 4'd0;
      write_gray_q <= 4'd0;
    end else if (input_valid_q) begin
      write_count_q <= write_count_q + 4'd1;
      write_gray_q <= to_gray(write_count_q + 4'd1);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    fld_clock_gate u_entry_gate (
      .clk         (fab_clk),
      .enable      (input_valid_q && (write_count_q[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[e] <= input_data_q;
    end
  end

  // Room for every credit that can still arrive
  // After this edge the FIFO holds its entries plus the input register's
  // credit, the input register may hold the credit taken at this edge, and
  // a ready output lets one more in at the next edge. The read pointer seen
  // here lags the core, so the count is never low.
  logic [3:0] occupancy;
  logic [4:0] committed;

  fld_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk      (fab_clk),
    .data_in  (read_gray_q),
    .data_out (read_gray_fab)
  );

  assign occupancy = write_count_q - from_gray(read_gray_fab);
  assign committed = 5'(occupancy) + 5'(input_valid_q) + 5'(crd_valid & crd_ready_q);

  always_ff @(posedge fab_clk) begin
    if (fab_reset)
      crd_ready_q <= 1'b0;
    else
      crd_ready_q <= fab_accept && (committed < 5'(DEPTH));
  end

  // Read side
  fld_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk      (core_clk),
    .data_in  (write_gray_q),
    .data_out (write_gray_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_count_q <= 4'd0;
      read_gray_q <= 4'd0;
    end else if (credit_pop) begin
      read_count_q <= read_count_q + 4'd1;
      read_gray_q <= to_gray(read_count_q + 4'd1);
    end
  end

  assign credit_valid = read_gray_q != write_gray_core;
  assign credit_data = entry_q[read_count_q[2:0]];

endmodule
