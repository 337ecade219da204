// Refresh queue: two hits of one session in consecutive cycles queue each key once

`timescale 1ns/1ps

module refresh_queue_tb;

  import fld_ref_pkg::*;
  import fld_tb_pkg::*;

  localparam real WATCHDOG_NS = 20000.0;
  localparam int RESULT_WAIT = 40;

  real core_period;
  real fab_period;
  real reset_length;
  int errors;
  bit finished;
  bit taken;
  logic [23:0] next_handle;
  logic [95:0] result_of [int];
  logic [8:0] used [$];

  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic req_valid;
  logic [479:0] req_data;
  logic req_ready;
  logic res_valid;
  logic [95:0] res_data;
  logic crd_valid;
  logic [15:0] crd_data;
  logic crd_ready;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  adamite_fld dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .crd_valid  (crd_valid),
    .crd_data   (crd_data),
    .crd_ready  (crd_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  function automatic void error(string message);
    errors++;
    $display("ERROR: %.3f ns: %s", $realtime, message);
  endfunction

  // Clocks

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  endtask

  task automatic run_fab_clock();
    #0.29;
    forever begin
      #(fab_period / 2.0) fab_clk = 1'b1;
      #(fab_period / 2.0) fab_clk = 1'b0;
    end
  endtask

  // Handshake and results, sampled away from the active edge

  always @(posedge core_clk)
    taken <= req_valid === 1'b1 && req_ready === 1'b1;

  always @(negedge core_clk)
    if (res_valid === 1'b1)
      result_of[int'(res_data[95:72])] = res_data;

  // Requests, each task starting and ending at a falling edge of core_clk

  task automatic send(request_t r);
    req_data = r;
    req_valid = 1'b1;
    do @(negedge core_clk); while (!taken);
    req_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic send_packet(session_t s, bit direction, logic [1:0] opcode, output int handle);
    next_handle = next_handle + 24'd1;
    handle = int'(next_handle);
    send(packet(s, direction, opcode, 2'd0, next_handle));
  endtask

  task automatic wait_result(int handle, output logic [95:0] result);
    int cycles;
    cycles = 0;
    while (!result_of.exists(handle) && cycles < RESULT_WAIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (result_of.exists(handle))
      result = result_of[handle];
    else begin
      error($sformatf("no result for handle %0d", handle));
      result = 'x;
    end
  endtask

  task automatic config_write(logic [15:0] address, logic [63:0] data);
    next_handle = next_handle + 24'd1;
    send(config_request(OP_WRITE, address, data, next_handle));
  endtask

  task automatic config_read(logic [15:0] address, output logic [63:0] data);
    logic [95:0] result;
    next_handle = next_handle + 24'd1;
    send(config_request(OP_READ, address, 64'($urandom()), next_handle));
    wait_result(int'(next_handle), result);
    data = result[63:0];
  endtask

  // Pin-table word that holds the key of one direction of a session, and its address
  task automatic find_entry(session_t s, bit direction, output bit found, output logic [15:0] address,
                            output logic [63:0] word);
    logic orientation;
    logic [57:0] key;
    key = direction_key(s, direction, orientation);
    found = 1'b0;
    address = '0;
    word = '0;
    for (int w = 0; w < 4; w++) begin
      logic [63:0] data;
      config_read(table_address(key_set(key), w), data);
      if (!found && data[63] === 1'b1 && data[62:14] === key[48:0] && data[7] === orientation) begin
        found = 1'b1;
        address = table_address(key_set(key), w);
        word = data;
      end
    end
  endtask

  // A session with both keys in one bank and in sets that no earlier session of the test uses
  function automatic session_t new_session(int kind, int bank);
    for (int tries = 0; tries < 100000; tries++) begin
      session_t s;
      logic [8:0] sets [2];
      bit clash;
      s = random_session(kind);
      sets[0] = key_set(session_key(s, FORWARD));
      sets[1] = key_set(session_key(s, REVERSE));
      clash = sets[0][8] != bank[0] || sets[1][8] != bank[0] || (kind != PLAIN && sets[0] == sets[1]);
      foreach (used[i])
        clash |= used[i] == sets[0] || used[i] == sets[1];
      if (!clash) begin
        used.push_back(sets[0]);
        used.push_back(sets[1]);
        return s;
      end
    end
    error("no session found for the requested bank");
    return random_session(kind);
  endfunction

  // Two NAT sessions and a plain one that keeps the bank read in every cycle. Both keys of both NAT
  // sessions are planted at age 5. The first session then hits twice in consecutive cycles, forward and
  // then in the given direction, so its second hit offers the two keys that its first hit queued one cycle
  // before, and the second session hits right behind. Each key is queued once, so the four keys fill the
  // four-deep queue, and every one is refreshed once the bank falls idle.
  task automatic run_bank(int bank, bit second);
    session_t busy;
    session_t pair [2];
    int handle [3];
    logic [95:0] result;

    busy = new_session(PLAIN, bank);
    pair[0] = new_session(SOURCE_NAT, bank);
    pair[1] = new_session(DESTINATION_NAT, bank);

    send_packet(busy, FORWARD, OP_LOOKUP, handle[0]);
    for (int i = 0; i < 2; i++)
      send_packet(pair[i], FORWARD, OP_LOOKUP, handle[0]);
    idle(40);

    // Plant age 5
    for (int i = 0; i < 4; i++) begin
      bit found;
      logic [15:0] address;
      logic [63:0] word;
      logic [63:0] aged;
      find_entry(pair[i / 2], i[0], found, address, word);
      if (!found)
        error($sformatf("bank %0d, second hit %0d: session %0d direction %0d was not inserted", bank, second, i / 2,
                        i % 2));
      else begin
        void'(with_age(word, 5'd5, aged));
        config_write(address, aged);
      end
    end
    idle(4);

    // Hits back to back, then the bank read in every cycle
    send_packet(pair[0], FORWARD, OP_PROBE, handle[0]);
    send_packet(pair[0], second, OP_PROBE, handle[1]);
    send_packet(pair[1], FORWARD, OP_PROBE, handle[2]);
    for (int n = 0; n < 12; n++) begin
      int busy_handle;
      send_packet(busy, n % 2 == 0 ? FORWARD : REVERSE, OP_PROBE, busy_handle);
    end
    for (int i = 0; i < 3; i++) begin
      wait_result(handle[i], result);
      if (result[64 + V_TABLE_HIT] !== 1'b1)
        error($sformatf("bank %0d, second hit %0d: probe %0d missed the table, verdict %b", bank, second, i,
                        result[71:64]));
    end
    idle(60);

    // Every planted key refreshed
    for (int i = 0; i < 4; i++) begin
      bit found;
      logic [15:0] address;
      logic [63:0] word;
      find_entry(pair[i / 2], i[0], found, address, word);
      if (!found || word[5:1] !== 5'd0)
        error($sformatf("bank %0d, second hit %0d: session %0d direction %0d not refreshed, entry %h", bank, second,
                        i / 2, i % 2, word));
    end
  endtask

  initial begin
    errors = 0;
    finished = 1'b0;
    taken = 1'b0;
    next_handle = '0;
    core_clk = 1'b0;
    fab_clk = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    crd_valid = 1'b0;
    crd_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    fab_period = 1.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.833;
    reset_length = 16.0 * core_period > 14.0 * fab_period ? 16.0 * core_period : 14.0 * fab_period;
    $display("refresh queue test, core_clk %.3f ns", core_period);

    fork
      run_core_clock();
      run_fab_clock();
    join_none

    // Reset, then the initialization pass
    #(1.0 + reset_length);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    @(negedge core_clk);
    while (req_ready !== 1'b1)
      @(negedge core_clk);

    used.delete();
    for (int bank = 0; bank < 2; bank++) begin
      run_bank(bank, REVERSE);
      run_bank(bank, FORWARD);
    end

    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    if (!finished) begin
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
