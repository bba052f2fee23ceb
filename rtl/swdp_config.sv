// Configuration unit: registers, completions, broadcast copies and PME_TO_Ack gathering.
module swdp_config #(
  parameter logic [15:0] DEVICE_ID = 16'h0000,
  parameter logic [15:0] VENDOR_ID = 16'h0000
) (
  input  logic                 clock,
  input  logic                 reset,

  // NARROW CROSSBAR OUTPUT
  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  input  logic                 in_start,
  input  logic                 in_end,
  input  logic                 in_abort,
  input  logic [1:0]           in_source,
  input  logic [1:0]           in_kind,
  output logic                 cfg_taken,
  output logic [2:0]           cfg_accept,
  output logic                 bcast_hold,

  // CROSSBAR INPUT 0
  output logic                 cpl_req_valid,
  output logic [1:0]           cpl_req_dest,
  output logic [8:0]           cpl_req_data_credits,
  output logic                 cpl_req_single,
  input  logic                 cpl_grant,
  output logic                 posted_req_valid,
  output logic [1:0]           posted_req_dest,
  output logic                 posted_req_single,
  input  logic                 posted_grant,
  input  logic                 cfg_read_permit,
  output logic                 cfg_last_read,
  output logic                 beat_valid,
  output logic [127:0]         beat_data,
  output logic                 beat_start,
  output logic                 beat_end,
  output logic [1:0]           beat_dest,

  // COUNTERS AND ROUTING REGISTERS
  input  logic [3:0]           unroutable,
  output logic [3:1][7:0]      secondary_bus,
  output logic [3:1][7:0]      subordinate_bus,
  output logic [3:1][11:0]     memory_base,
  output logic [3:1][11:0]     memory_limit,
  output logic [3:1][43:0]     prefetch_base,
  output logic [3:1][43:0]     prefetch_limit
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_BROADCAST = 2'd1;
  localparam logic [1:0] KIND_PME_ACK = 2'd2;
  localparam logic [1:0] KIND_UNSUPPORTED = 2'd3;
  localparam logic [1:0] CLASS_POSTED = 2'd0;
  localparam logic [1:0] CLASS_COMPLETION = 2'd2;
  localparam logic [31:0] PME_ACK_DW0 = 32'h3500_0000;   // Msg, 4-DW, routing 101
  localparam logic [7:0] PME_ACK_CODE = 8'h1B;
  localparam logic [23:0] BRIDGE_CLASS = 24'h060400;

  // RECEIVE
  logic [1:0] capture_kind_q;
  logic [1:0] capture_source_q;
  logic       payload_next_q;    // next beat carries the first payload DW
  logic [1:0] kind;
  logic       tlp_done;
  logic       taken_q;

  assign kind = in_start ? in_kind : capture_kind_q;
  assign tlp_done = in_valid & in_end & ~in_abort;

  always_ff @(posedge clock) begin
    if (reset) begin
      payload_next_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      if (in_valid) begin
        payload_next_q <= in_start & ~in_end;
      end
      taken_q <= in_valid & in_end;
    end
  end

  always_ff @(posedge clock) begin
    if (in_valid & in_start) begin
      capture_kind_q <= in_kind;
      capture_source_q <= in_source;
    end
  end

  // NON-POSTED REQUEST
  logic       request_start;
  logic       request_payload;
  logic       operation_q;       // request in its decode cycle
  logic       op_config_q;
  logic       op_write_q;
  logic       op_length_one_q;
  logic       op_device_zero_q;
  logic [2:0] op_function_q;
  logic [9:0] op_register_q;     // extended and plain register number
  logic [7:0] op_bus_q;
  logic [3:0] op_byte_enable_q;
  logic       op_poisoned_q;
  logic [31:0] op_data_q;

  assign request_start = in_valid & in_start & (in_kind == KIND_CONFIG | in_kind == KIND_UNSUPPORTED);
  assign request_payload = in_valid & ~in_start & payload_next_q & (kind == KIND_CONFIG);

  always_ff @(posedge clock) begin
    if (reset) begin
      operation_q <= 1'b0;
    end else begin
      operation_q <= tlp_done & (kind == KIND_CONFIG | kind == KIND_UNSUPPORTED);
    end
  end

  always_ff @(posedge clock) begin
    if (request_start) begin
      op_config_q <= in_kind == KIND_CONFIG;
      op_write_q <= in_data[30];
      op_length_one_q <= in_data[9:0] == 10'd1;
      op_device_zero_q <= in_data[87:83] == 5'd0;
      op_function_q <= in_data[82:80];
      op_register_q <= in_data[75:66];
      op_bus_q <= in_data[95:88];
      op_byte_enable_q <= in_data[35:32];
      op_poisoned_q <= in_data[14];
    end
    if (request_payload) begin
      op_data_q <= in_data[31:0];
    end
  end

  // CONFIGURATION SPACE
  logic [7:0]       captured_bus_q;
  logic [3:0][15:0] unroutable_count_q;
  logic             served;
  logic             register_write;
  logic [31:0]      read_data;
  logic [1:0]       port;
  logic             port_selected;

  assign served = op_config_q & op_device_zero_q & ~op_function_q[2] & op_length_one_q
                & ~(op_write_q & op_poisoned_q);
  assign register_write = operation_q & served & op_write_q;
  assign port = op_function_q[1:0];
  assign port_selected = port != 2'd0;

  // Register read
  logic [7:0]  port_secondary;
  logic [7:0]  port_subordinate;
  logic [11:0] port_memory_base;
  logic [11:0] port_memory_limit;
  logic [43:0] port_prefetch_base;
  logic [43:0] port_prefetch_limit;
  logic [31:0] bus_word;
  logic [31:0] memory_word;
  logic [31:0] prefetch_word;
  logic [31:0] prefetch_base_word;
  logic [31:0] prefetch_limit_word;
  logic [31:0] count_low_word;
  logic [31:0] count_high_word;

  assign port_secondary = secondary_bus[port];
  assign port_subordinate = subordinate_bus[port];
  assign port_memory_base = memory_base[port];
  assign port_memory_limit = memory_limit[port];
  assign port_prefetch_base = prefetch_base[port];
  assign port_prefetch_limit = prefetch_limit[port];
  assign bus_word = {8'h00, port_subordinate, port_secondary, 8'h00};
  assign memory_word = {port_memory_limit, 4'h0, port_memory_base, 4'h0};
  assign prefetch_word = {port_prefetch_limit[11:0], 4'h1, port_prefetch_base[11:0], 4'h1};
  assign prefetch_base_word = port_prefetch_base[43:12];
  assign prefetch_limit_word = port_prefetch_limit[43:12];
  assign count_low_word = {unroutable_count_q[1], unroutable_count_q[0]};
  assign count_high_word = {unroutable_count_q[3], unroutable_count_q[2]};

  always_comb begin
    read_data = '0;
    if (op_register_q == 10'd0) begin
      read_data = {DEVICE_ID, VENDOR_ID};
    end else if (op_register_q == 10'd2) begin
      read_data = {BRIDGE_CLASS, 8'h00};
    end else if (port_selected) begin
      case (op_register_q)
        10'd6: read_data = bus_word;
        10'd8: read_data = memory_word;
        10'd9: read_data = prefetch_word;
        10'd10: read_data = prefetch_base_word;
        10'd11: read_data = prefetch_limit_word;
        default: read_data = '0;
      endcase
    end else begin
      case (op_register_q)
        10'd16: read_data = count_low_word;
        10'd17: read_data = count_high_word;
        default: read_data = '0;
      endcase
    end
  end

  // Register write. Windows and bus ranges reset empty, with base above limit.
  for (genvar d = 1; d <= 3; d++) begin : g_bridge
    logic write_port;

    assign write_port = register_write & (port == 2'(d));

    always_ff @(posedge clock) begin
      if (reset) begin
        secondary_bus[d] <= '1;
        subordinate_bus[d] <= '0;
        memory_base[d] <= '1;
        memory_limit[d] <= '0;
        prefetch_base[d] <= '1;
        prefetch_limit[d] <= '0;
      end else if (write_port) begin
        case (op_register_q)
          10'd6: begin
            if (op_byte_enable_q[1]) secondary_bus[d] <= op_data_q[15:8];
            if (op_byte_enable_q[2]) subordinate_bus[d] <= op_data_q[23:16];
          end
          10'd8: begin
            if (op_byte_enable_q[0]) memory_base[d][3:0] <= op_data_q[7:4];
            if (op_byte_enable_q[1]) memory_base[d][11:4] <= op_data_q[15:8];
            if (op_byte_enable_q[2]) memory_limit[d][3:0] <= op_data_q[23:20];
            if (op_byte_enable_q[3]) memory_limit[d][11:4] <= op_data_q[31:24];
          end
          10'd9: begin
            if (op_byte_enable_q[0]) prefetch_base[d][3:0] <= op_data_q[7:4];
            if (op_byte_enable_q[1]) prefetch_base[d][11:4] <= op_data_q[15:8];
            if (op_byte_enable_q[2]) prefetch_limit[d][3:0] <= op_data_q[23:20];
            if (op_byte_enable_q[3]) prefetch_limit[d][11:4] <= op_data_q[31:24];
          end
          10'd10: begin
            for (int j = 0; j < 4; j++) begin
              if (op_byte_enable_q[j]) prefetch_base[d][12 + 8 * j +: 8] <= op_data_q[8 * j +: 8];
            end
          end
          10'd11: begin
            for (int j = 0; j < 4; j++) begin
              if (op_byte_enable_q[j]) prefetch_limit[d][12 + 8 * j +: 8] <= op_data_q[8 * j +: 8];
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Captured bus
  always_ff @(posedge clock) begin
    if (reset) begin
      captured_bus_q <= '0;
    end else if (operation_q & op_config_q & op_write_q) begin
      captured_bus_q <= op_bus_q;
    end
  end

  // Unroutable counters
  for (genvar p = 0; p < 4; p++) begin : g_counter
    always_ff @(posedge clock) begin
      if (reset) begin
        unroutable_count_q[p] <= '0;
      end else if (unroutable[p]) begin
        unroutable_count_q[p] <= unroutable_count_q[p] + 16'd1;
      end
    end
  end

  // COMPLETION HOLDER
  logic        cpl_valid_q;
  logic [1:0]  cpl_dest_q;
  logic [5:0]  cpl_tag_fields_q;   // T9, TC, T8, Attr[2]
  logic [1:0]  cpl_attr_q;
  logic [15:0] cpl_requester_q;
  logic [7:0]  cpl_tag_q;
  logic        cpl_with_data_q;
  logic        cpl_unsupported_q;
  logic        cpl_locked_q;
  logic [11:0] cpl_byte_count_q;
  logic [6:0]  cpl_lower_address_q;
  logic [1:0]  cpl_function_q;
  logic [31:0] cpl_data_q;
  logic [95:0] cpl_header;
  logic        cpl_done;

  // Byte Count and Lower Address of a read or AtomicOp
  logic [9:0]  request_length;
  logic [3:0]  first_enable;
  logic [3:0]  last_enable;
  logic        memory_read;
  logic        atomic;
  logic [1:0]  first_skip;
  logic [1:0]  last_skip;
  logic [11:0] request_bytes;

  assign request_length = in_data[9:0];
  assign first_enable = in_data[35:32];
  assign last_enable = request_length == 10'd1 ? first_enable : in_data[39:36];
  assign memory_read = in_data[31:30] == 2'b00 & in_data[28:25] == 4'b0000;
  assign atomic = in_data[30] & in_data[28:26] == 3'b011 & in_data[25:24] != 2'b11;
  assign first_skip = {~first_enable[0] & ~first_enable[1], ~first_enable[0] & (first_enable[1] | ~first_enable[2])};
  assign last_skip = {~last_enable[3] & ~last_enable[2], ~last_enable[3] & (last_enable[2] | ~last_enable[1])}
                   & {2{last_enable != 4'd0}};

  // A length of 0 means 1024 DW, and the 4096 bytes wrap to the field's 0.
  always_comb begin
    if (memory_read) begin
      request_bytes = {request_length, 2'b00} - 12'(first_skip) - 12'(last_skip);
    end else if (atomic) begin
      request_bytes = in_data[25] ? {1'b0, request_length, 1'b0} : {request_length, 2'b00};
    end else begin
      request_bytes = 12'd4;
    end
  end

  always_ff @(posedge clock) begin
    if (request_start) begin
      cpl_locked_q <= memory_read & in_data[24];
      cpl_byte_count_q <= request_bytes;
      cpl_lower_address_q <= memory_read ? {in_data[29] ? in_data[102:98] : in_data[70:66],
                                            first_skip & {2{first_enable != 4'd0}}} : 7'd0;
      cpl_tag_fields_q <= in_data[23:18];
      cpl_attr_q <= in_data[13:12];
      cpl_requester_q <= in_data[63:48];
      cpl_tag_q <= in_data[47:40];
    end
    if (operation_q) begin
      cpl_unsupported_q <= ~served;
      cpl_function_q <= served ? port : cpl_dest_q;
      cpl_data_q <= read_data;
    end
  end

  // The request fields are loaded from this holder in every cycle, so its
  // destination and size are reset to keep them known before the first request.
  always_ff @(posedge clock) begin
    if (reset) begin
      cpl_valid_q <= 1'b0;
      cpl_dest_q <= '0;
      cpl_with_data_q <= 1'b0;
    end else begin
      cpl_valid_q <= operation_q | (cpl_valid_q & ~cpl_done);
      if (request_start) begin
        cpl_dest_q <= in_source;
      end
      if (operation_q) begin
        cpl_with_data_q <= served & ~op_write_q;
      end
    end
  end

  // The captured bus can only change with a configuration write, which needs
  // this holder free, so the live register is the right Completer bus.
  assign cpl_header[31:0] = {1'b0, cpl_with_data_q, 1'b0, 4'b0101, cpl_locked_q,
                             cpl_tag_fields_q, 2'b00,
                             2'b00, cpl_attr_q, 2'b00,
                             9'd0, cpl_with_data_q};
  assign cpl_header[63:32] = {captured_bus_q, 5'd0, 1'b0, cpl_function_q,
                              2'b00, cpl_unsupported_q, 1'b0, cpl_byte_count_q};
  assign cpl_header[95:64] = {cpl_requester_q, cpl_tag_q, 1'b0, cpl_lower_address_q};

  // POSTED HOLDER
  logic         broadcast_start;
  logic         broadcast_payload;
  logic         pme_done;
  logic         pme_complete;
  logic [3:1]   pme_seen_q;
  logic [3:1]   pme_source;
  logic [127:0] posted_header_q;
  logic [31:0]  posted_digest_q;
  logic         posted_two_beats_q;
  logic [3:0]   posted_copies_q;   // ports still to receive a copy
  logic [3:0]   posted_granted;
  logic         posted_busy;

  assign broadcast_start = in_valid & in_start & (in_kind == KIND_BROADCAST);
  assign broadcast_payload = in_valid & ~in_start & payload_next_q & (kind == KIND_BROADCAST);
  assign pme_done = tlp_done & (kind == KIND_PME_ACK);
  assign pme_source = 3'b001 << (in_start ? in_source - 2'd1 : capture_source_q - 2'd1);
  assign pme_complete = pme_done & ((pme_seen_q | pme_source) == 3'b111);

  always_ff @(posedge clock) begin
    if (broadcast_start) begin
      posted_header_q <= in_data;
      posted_two_beats_q <= ~in_end;
    end else if (pme_complete) begin
      posted_header_q <= {64'd0, captured_bus_q, 8'h00, 8'h00, PME_ACK_CODE, PME_ACK_DW0};
      posted_two_beats_q <= 1'b0;
    end
    if (broadcast_payload) begin
      posted_digest_q <= in_data[31:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      posted_copies_q <= '0;
      pme_seen_q <= '0;
    end else begin
      if (tlp_done & (kind == KIND_BROADCAST)) begin
        posted_copies_q <= 4'b1110;
      end else if (pme_complete) begin
        posted_copies_q <= 4'b0001;
      end else begin
        posted_copies_q <= posted_copies_q & ~posted_granted;
      end
      if (pme_complete) begin
        pme_seen_q <= '0;
      end else if (pme_done) begin
        pme_seen_q <= pme_seen_q | pme_source;
      end
    end
  end

  // REQUESTS
  // Both holders ask side by side, and the allocator chooses between them.
  logic       cfg_grant;
  logic       stream_q;            // second beat still to send
  logic       stream_posted_q;
  logic       posted_pending;
  logic       granted_single;
  logic [1:0] posted_dest;

  assign posted_pending = posted_copies_q != 4'd0;
  assign posted_dest = posted_copies_q[0] ? 2'd0
                     : posted_copies_q[1] ? 2'd1
                     : posted_copies_q[2] ? 2'd2
                     : 2'd3;

  assign cfg_grant = cpl_grant | posted_grant;
  assign granted_single = posted_grant ? posted_req_single : cpl_req_single;
  assign posted_granted = posted_grant ? (4'b0001 << posted_req_dest) : 4'b0000;
  assign cpl_done = (cpl_grant & cpl_req_single) | (stream_q & ~stream_posted_q & cfg_read_permit);
  assign posted_busy = posted_pending | (stream_q & stream_posted_q);
  assign cfg_last_read = stream_q & cfg_read_permit;

  always_ff @(posedge clock) begin
    if (reset) begin
      cpl_req_valid <= 1'b0;
      posted_req_valid <= 1'b0;
      stream_q <= 1'b0;
    end else begin
      cpl_req_valid <= ~cpl_grant & ~stream_q & cpl_valid_q;
      posted_req_valid <= ~posted_grant & ~stream_q & posted_pending;
      stream_q <= (cfg_grant & ~granted_single) | (stream_q & ~cfg_read_permit);
    end
  end

  always_ff @(posedge clock) begin
    cpl_req_dest <= cpl_dest_q;
    cpl_req_data_credits <= {8'd0, cpl_with_data_q};
    cpl_req_single <= ~cpl_with_data_q;
    posted_req_dest <= posted_dest;
    posted_req_single <= ~posted_two_beats_q;
    if (cfg_grant) begin
      stream_posted_q <= posted_grant;
    end
  end

  // BEAT REGISTER
  // Only the beat's source is registered at the grant, so the grant reaches a
  // few flops and not the data bits. The holder keeps its contents until the
  // beat has gone, because a new TLP needs several cycles to reach it.
  logic beat_valid_q;
  logic beat_posted_q;
  logic beat_second_q;
  logic beat_end_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= cfg_grant | cfg_last_read;
    end
  end

  always_ff @(posedge clock) begin
    beat_posted_q <= stream_q ? stream_posted_q : posted_grant;
    beat_second_q <= stream_q;
    beat_end_q <= stream_q | granted_single;
    if (~stream_q) begin
      beat_dest <= posted_grant ? posted_req_dest : cpl_req_dest;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_start = ~beat_second_q;
  assign beat_end = beat_end_q;
  assign beat_data = beat_second_q ? {96'd0, beat_posted_q ? posted_digest_q : cpl_data_q}
                   : beat_posted_q ? posted_header_q : {32'd0, cpl_header};

  // STATUS
  assign cfg_taken = taken_q;
  assign cfg_accept = {1'b0, ~cpl_valid_q, ~posted_busy};
  assign bcast_hold = posted_copies_q[3:1] != 3'd0;

endmodule
