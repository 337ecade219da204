// Refresh queue of one bank: four keys in arrival order, up to two pushes a cycle.
// A pop in the same cycle goes first, so it makes room and its key may be queued again.
// The keys that will be pushed next are compared with the slots one cycle ahead.
module fld_refresh_queue (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [1:0]      push_valid,
  input  logic [1:0][56:0] push_key,
  input  logic [1:0][56:0] next_key,
  input  logic [1:0][1:0] next_equal,
  input  logic            next_same,
  input  logic            pop,
  output logic            head_valid,
  output logic [56:0]     head_key
);

  logic [3:0][56:0] slot_key_q;
  logic [1:0]       head_q;
  logic [2:0]       count_q;

  // Key compares for the next cycle's pushes, against every slot as it will stand then.
  // A slot written in this cycle takes the compare with the key written into it.
  logic [1:0][3:0] equal_q;
  logic            same_q;
  logic [3:0]      write0;
  logic [3:0]      write1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 4; s++) begin
        if (write0[s])
          equal_q[k][s] <= next_equal[k][0];
        else if (write1[s])
          equal_q[k][s] <= next_equal[k][1];
        else
          equal_q[k][s] <= slot_key_q[s] == next_key[k];
      end
    end
    same_q <= next_same;
  end

  logic second_same;

  assign second_same = push_valid[0] & same_q;

  // Accepted pushes, worked out with and without a pop in this cycle. The pop comes from
  // the sequencer late in the cycle, so it only selects between the two.
  logic       do_pop;
  logic [1:0] accept0_case;
  logic [1:0] accept1_case;
  logic       accept0;
  logic       accept1;
  logic [1:0] tail0;
  logic [1:0] tail1;

  for (genvar p = 0; p < 2; p++) begin : g_case
    logic [3:0] slot_valid;
    logic [2:0] room_count;
    logic [2:0] count_after0;

    for (genvar s = 0; s < 4; s++) begin : g_slot_valid
      logic [1:0] offset;

      assign offset = 2'(s) - head_q;
      assign slot_valid[s] = 3'(offset) < count_q && !(p == 1 && offset == 2'd0);
    end

    assign room_count = count_q - 3'(p);
    assign accept0_case[p] = push_valid[0] & ((equal_q[0] & slot_valid) == 4'd0) & (room_count != 3'd4);
    assign count_after0 = room_count + 3'(accept0_case[p]);
    assign accept1_case[p] = push_valid[1] & ((equal_q[1] & slot_valid) == 4'd0) & !second_same & (count_after0 != 3'd4);
  end

  assign do_pop = pop & (count_q != 3'd0);
  assign accept0 = do_pop ? accept0_case[1] : accept0_case[0];
  assign accept1 = do_pop ? accept1_case[1] : accept1_case[0];
  assign tail0 = head_q + count_q[1:0];
  assign tail1 = tail0 + 2'(accept0);

  // Slots
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic        slot_clk;
    logic [56:0] key;

    assign write0[s] = accept0 & (tail0 == 2'(s));
    assign write1[s] = accept1 & (tail1 == 2'(s));

    // The gate opens for both slots behind the tail whenever a key is offered, and the
    // slot keeps its key unless a push is accepted. This keeps the compares and the pop
    // off the clock gate enable.
    fld_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push_valid != 2'd0 && (tail0 == 2'(s) || tail0 + 2'd1 == 2'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (write0[s])
        key <= push_key[0];
      else if (write1[s])
        key <= push_key[1];
    end

    assign slot_key_q[s] = key;
  end

  // Pointers. The sequencer's pick and the SRAM address follow from head_valid early in
  // the cycle, so it has a flop of its own.
  logic [2:0] count_next;
  logic       head_valid_q;

  assign count_next = count_q - 3'(do_pop) + 3'(accept0) + 3'(accept1);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= 2'd0;
      count_q <= 3'd0;
      head_valid_q <= 1'b0;
    end else begin
      head_q <= head_q + 2'(do_pop);
      count_q <= count_next;
      head_valid_q <= count_next != 3'd0;
    end
  end

  assign head_valid = head_valid_q;
  assign head_key = slot_key_q[head_q];

endmodule
