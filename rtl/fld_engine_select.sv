// Engine selection through the indirection table.
// A miss starts at entry (signature_sum * IT_ENTRIES) >> 16 and takes the
// first entry at or after it, circularly, whose engine is not over the load
// threshold. When no entry is eligible it keeps the start entry and flags
// overload. The start is formed in P3, the search runs in P5 on eligibility
// bits registered every cycle, and the chosen entry is read in P6.
module fld_engine_select #(
  parameter int IT_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [15:0] signature_sum,
  output logic [5:0]  engine,
  output logic        overload,
  input  logic [63:0] over_threshold,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [5:0]  table_write_data,
  output logic [5:0]  table_read_data
);

  localparam int INDEX_BITS = $clog2(IT_ENTRIES);
  localparam int SEARCH_SIZE = 1 << INDEX_BITS;

  // Indirection table
  logic [5:0] table_q [IT_ENTRIES];
  logic       table_clk;

  fld_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write | reset),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  for (genvar i = 0; i < IT_ENTRIES; i++) begin : g_entry
    always_ff @(posedge table_clk) begin
      if (reset)
        table_q[i] <= 6'(i % 64);
      else if (table_index == 8'(i))
        table_q[i] <= table_write_data;
    end
  end

  always_comb begin
    table_read_data = '0;
    if (32'(table_index) < IT_ENTRIES)
      table_read_data = table_q[table_index[INDEX_BITS-1:0]];
  end

  // P3 start index, carried to P5
  logic [24:0]           scaled_sum;
  logic [INDEX_BITS-1:0] start_p4_q;
  logic [INDEX_BITS-1:0] start_p5_q;

  assign scaled_sum = 25'(signature_sum) * 25'(IT_ENTRIES);

  always_ff @(posedge clk) begin
    start_p4_q <= scaled_sum[16 +: INDEX_BITS];
    start_p5_q <= start_p4_q;
  end

  // Eligibility of every entry
  logic [SEARCH_SIZE-1:0] eligible_q;

  for (genvar i = 0; i < SEARCH_SIZE; i++) begin : g_eligible
    if (i < IT_ENTRIES) begin : g_used
      always_ff @(posedge clk) begin
        eligible_q[i] <= !over_threshold[table_q[i]];
      end
    end else begin : g_pad
      assign eligible_q[i] = 1'b0;
    end
  end

  // P5 circular search
  // Entries at or after the start form the first half of the search and all
  // entries the second, so the first eligible one over both halves is the
  // circular result. Each half is cut into groups of 16 whose first set
  // entries are found side by side, and a tree over the groups picks the
  // first group with one. The start mask is decoded in P4 to keep it off
  // this path.
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = SEARCH_SIZE / GROUP_SIZE;
  localparam int GROUP_BITS = INDEX_BITS - 4;
  localparam int TREE_LEVELS = GROUP_BITS + 1;

  function automatic logic [1:0] first_of_four(input logic [3:0] bits);
    first_of_four[0] = !bits[0] && (bits[1] || !bits[2]);
    first_of_four[1] = !bits[0] && !bits[1];
  endfunction

  logic [GROUPS-1:0]        group_after_start_q;
  logic [GROUPS-1:0]        group_of_start_q;
  logic [GROUP_SIZE-1:0]    offset_from_start_q;
  logic [2*SEARCH_SIZE-1:0] leaves;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_after_start_q[g] <= GROUP_BITS'(g) > start_p4_q[INDEX_BITS-1:4];
      group_of_start_q[g] <= GROUP_BITS'(g) == start_p4_q[INDEX_BITS-1:4];
    end
    for (int j = 0; j < GROUP_SIZE; j++) begin
      offset_from_start_q[j] <= 4'(j) >= start_p4_q[3:0];
    end
  end

  for (genvar i = 0; i < SEARCH_SIZE; i++) begin : g_leaf
    localparam int GROUP = i / GROUP_SIZE;
    localparam int OFFSET = i % GROUP_SIZE;
    logic at_or_after_start;

    assign at_or_after_start = group_after_start_q[GROUP] || (group_of_start_q[GROUP] && offset_from_start_q[OFFSET]);
    assign leaves[i] = eligible_q[i] && at_or_after_start;
    assign leaves[SEARCH_SIZE + i] = eligible_q[i];
  end

  // First set leaf of each group, four at a time
  logic [2*GROUPS-1:0] group_any;
  logic [3:0]          group_offset [2*GROUPS];

  for (genvar h = 0; h < 2 * GROUPS; h++) begin : g_group
    logic [GROUP_SIZE-1:0] group_leaves;
    logic [3:0]            quad_any;
    logic [1:0]            quad_offset [4];
    logic [1:0]            first_quad;

    assign group_leaves = leaves[GROUP_SIZE*h +: GROUP_SIZE];

    for (genvar k = 0; k < 4; k++) begin : g_quad
      assign quad_any[k] = |group_leaves[4*k +: 4];
      assign quad_offset[k] = first_of_four(group_leaves[4*k +: 4]);
    end

    assign first_quad = first_of_four(quad_any);
    assign group_any[h] = |quad_any;
    assign group_offset[h] = {first_quad, quad_offset[first_quad]};
  end

  // Tree over the groups, keeping the lower group that has a set leaf
  for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_tree
    localparam int NODES = (2 * GROUPS) >> level;
    logic [NODES-1:0]      valid;
    logic [INDEX_BITS-1:0] index [NODES];

    if (level == 0) begin : g_base
      for (genvar k = 0; k < NODES; k++) begin : g_node
        assign valid[k] = group_any[k];
        assign index[k] = {GROUP_BITS'(k % GROUPS), group_offset[k]};
      end
    end else begin : g_merge
      for (genvar k = 0; k < NODES; k++) begin : g_node
        assign valid[k] = g_tree[level-1].valid[2*k] | g_tree[level-1].valid[2*k+1];
        assign index[k] = g_tree[level-1].valid[2*k] ? g_tree[level-1].index[2*k] : g_tree[level-1].index[2*k+1];
      end
    end
  end

  logic                  any_eligible;
  logic [INDEX_BITS-1:0] chosen;

  assign any_eligible = |group_any[2*GROUPS-1:GROUPS];
  assign chosen = any_eligible ? g_tree[TREE_LEVELS].index[0] : start_p5_q;

  // P6 selection register and table read
  logic [INDEX_BITS-1:0] chosen_q;
  logic                  overload_q;

  always_ff @(posedge clk) begin
    chosen_q <= chosen;
    overload_q <= !any_eligible;
  end

  assign engine = table_q[chosen_q];
  assign overload = overload_q;

endmodule
