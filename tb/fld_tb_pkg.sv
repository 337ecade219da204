// Sessions, packets and configuration requests for the Adamite-FLD testbench

package fld_tb_pkg;

  import fld_ref_pkg::*;

  localparam int PLAIN = 0;
  localparam int SOURCE_NAT = 1;
  localparam int DESTINATION_NAT = 2;

  localparam bit FORWARD = 1'b0;
  localparam bit REVERSE = 1'b1;

  // The forward packet goes from a to b. With source NAT the translator rewrites a to n, and with destination
  // NAT it rewrites b (the address the client used) to the server n.
  typedef struct packed {
    logic [127:0] a_addr;
    logic [15:0]  a_port;
    logic [127:0] b_addr;
    logic [15:0]  b_port;
    logic [127:0] n_addr;
    logic [15:0]  n_port;
    logic [7:0]   protocol;
    logic [1:0]   kind;
  } session_t;

  function automatic logic [127:0] random_address();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic session_t random_session(int kind);
    session_t s;
    s.a_addr = random_address();
    s.b_addr = random_address();
    s.n_addr = random_address();
    s.a_port = 16'($urandom());
    s.b_port = 16'($urandom());
    s.n_port = 16'($urandom());
    s.protocol = $urandom_range(0, 1) ? 8'd6 : 8'd17;
    s.kind = 2'(kind);
    return s;
  endfunction

  function automatic request_t packet(session_t s, bit direction, logic [1:0] opcode, logic [1:0] class_number,
                                      logic [23:0] handle);
    request_t r;
    r = '0;
    r.protocol = s.protocol;
    r.handle = handle;
    r.flags = {10'($urandom()), opcode, 1'($urandom()), 1'b0, class_number};
    if (direction == FORWARD) begin
      {r.src_addr, r.src_port} = {s.a_addr, s.a_port};
      {r.dst_addr, r.dst_port} = {s.b_addr, s.b_port};
      case (s.kind)
        SOURCE_NAT: {r.nat_addr, r.nat_port} = {s.n_addr, s.n_port};
        DESTINATION_NAT: begin
          {r.nat_addr, r.nat_port} = {s.n_addr, s.n_port};
          r.flags[2] = 1'b1;
        end
        default: {r.nat_addr, r.nat_port} = {s.a_addr, s.a_port};
      endcase
    end else begin
      case (s.kind)
        SOURCE_NAT: begin
          {r.src_addr, r.src_port} = {s.b_addr, s.b_port};
          {r.dst_addr, r.dst_port} = {s.n_addr, s.n_port};
          {r.nat_addr, r.nat_port} = {s.a_addr, s.a_port};
          r.flags[2] = 1'b1;
        end
        DESTINATION_NAT: begin
          {r.src_addr, r.src_port} = {s.n_addr, s.n_port};
          {r.dst_addr, r.dst_port} = {s.a_addr, s.a_port};
          {r.nat_addr, r.nat_port} = {s.b_addr, s.b_port};
        end
        default: begin
          {r.src_addr, r.src_port} = {s.b_addr, s.b_port};
          {r.dst_addr, r.dst_port} = {s.a_addr, s.a_port};
          {r.nat_addr, r.nat_port} = {s.b_addr, s.b_port};
        end
      endcase
    end
    return r;
  endfunction

  // Original key of the packet in one direction, and its orientation
  function automatic logic [57:0] direction_key(session_t s, bit direction, output logic orientation);
    return original_key(packet(s, direction, OP_LOOKUP, 2'd0, 24'd0), orientation);
  endfunction

  function automatic logic [57:0] session_key(session_t s, bit direction);
    logic orientation;
    return direction_key(s, direction, orientation);
  endfunction

  function automatic bit key_bank(logic [57:0] key);
    return key[57];
  endfunction

  function automatic int key_address(logic [57:0] key);
    return int'(key[56:49]);
  endfunction

  function automatic int start_entry(session_t s, int it_entries);
    logic [15:0] sum;
    sum = session_key(s, FORWARD)[15:0] + session_key(s, REVERSE)[15:0];
    return int'((longint'(sum) * longint'(it_entries)) >> 16);
  endfunction

  // Configuration requests carry random values in the fields that they do not use.
  function automatic request_t config_request(logic [1:0] opcode, logic [15:0] address, logic [63:0] data,
                                              logic [23:0] handle);
    request_t r;
    r = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
         $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    r.src_addr[63:0] = data;
    r.src_port = address;
    r.handle = handle;
    r.flags[5:4] = opcode;
    return r;
  endfunction

  function automatic logic [15:0] table_address(logic [8:0] set_number, int way);
    return A_TABLE + {5'd0, set_number, 2'(way)};
  endfunction

endpackage
