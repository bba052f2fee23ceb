// Core side of one port: header decode, routing, descriptor and holding queues, buffer reads.
module swdp_ingress #(
  parameter int PORT = 0,
  parameter int DESC_ENTRIES = 8
) (
  input  logic                           clock,
  input  logic                           reset,

  // RECEIVE SIDE
  input  logic [7:0]                     write_gray_sync,
  input  logic [DESC_ENTRIES-1:0][127:0] slot_header,
  input  logic [DESC_ENTRIES-1:0]        slot_abort,
  output logic [7:0]                     freed_gray_q,
  output logic [1:0]                     release_gray_q,

  // BUFFER READ PORT
  output logic                           sram_ren,
  output logic [6:0]                     sram_raddr,
  input  logic [127:0]                   sram_rdata,

  // ROUTING REGISTERS
  input  logic [3:1][7:0]                secondary_bus,
  input  logic [3:1][7:0]                subordinate_bus,
  input  logic [3:1][11:0]               memory_base,
  input  logic [3:1][11:0]               memory_limit,
  input  logic [3:1][43:0]               prefetch_base,
  input  logic [3:1][43:0]               prefetch_limit,
  input  logic                           bcast_hold,
  input  logic                           cfg_taken,

  // REQUEST
  output logic                           req_valid,
  output logic [2:0]                     req_dest,
  output logic [2:0]                     req_class_hot,   // one-hot: completion, non-posted, posted
  output logic [8:0]                     req_data_credits,
  output logic                           req_single,
  output logic                           req_cut_through,
  input  logic                           grant,
  output logic                           park_req_valid,
  output logic [2:0]                     park_req_dest,
  output logic [8:0]                     park_req_data_credits,
  output logic                           park_req_single,
  input  logic                           park_grant,
  input  logic                           read_permit,
  output logic                           last_read,
  output logic                           last_abort,

  // READ DATA REGISTER
  output logic                           beat_valid,
  output logic [127:0]                   beat_data,
  output logic                           beat_start,
  output logic                           beat_end,
  output logic                           beat_abort,
  output logic [2:0]                     beat_dest,
  output logic [1:0]                     beat_kind,

  // STATUS
  output logic                           busy,
  output logic                           xbar_wanted,
  output logic [3:0]                     egress_wanted,
  output logic                           unroutable
);

  localparam int NP_ENTRIES = 2;
  localparam int INDEX_WIDTH = $clog2(DESC_ENTRIES);
  localparam int COUNT_WIDTH = $clog2(DESC_ENTRIES + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DESC_ENTRIES - 1);

  localparam logic [2:0] DEST_CONFIG = 3'd4;
  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_BROADCAST = 2'd1;
  localparam logic [1:0] KIND_PME_ACK = 2'd2;
  localparam logic [1:0] KIND_UNSUPPORTED = 2'd3;
  localparam logic [1:0] CLASS_POSTED = 2'd0;
  localparam logic [1:0] CLASS_NON_POSTED = 2'd1;
  localparam logic [1:0] CLASS_COMPLETION = 2'd2;

  typedef struct packed {
    logic [7:0]             start;
    logic [7:0]             finish;       // pointer after the last beat
    logic [5:0]             extent;
    logic [INDEX_WIDTH-1:0] slot;
    logic [2:0]             dest;
    logic [1:0]             traffic_class;
    logic [8:0]             credits;
    logic [1:0]             kind;
    logic                   convert;      // Type 1 to Type 0
    logic                   non_posted;
    logic                   drop;
    logic                   count;        // counted as unroutable
  } descriptor_t;

  function automatic logic [7:0] binary_to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  // WRITE POINTER
  logic [7:0] write_pointer;
  logic [7:0] seen_gray_q;
  logic       unseen;

  assign write_pointer = gray_to_binary(write_gray_sync);
  assign unseen = write_gray_sync != seen_gray_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      seen_gray_q <= '0;
    end else begin
      seen_gray_q <= write_gray_sync;
    end
  end

  // SLOT CAPTURE
  // The slot is read only once the synchronized write pointer has passed the
  // TLP start, so the header in it is stable (qualified crossing).
  logic [7:0]             scan_pointer_q;
  logic                   scan_ready_q;
  logic [INDEX_WIDTH-1:0] scan_slot_q;
  logic [127:0]           slot_selected;
  logic                   capture;

  logic                   capture_valid_q;
  logic [7:0]             capture_start_q;
  logic [7:0]             capture_finish_q;
  logic [5:0]             capture_extent_q;
  logic [8:0]             capture_credits_q;
  logic                   capture_oversize_q;
  logic                   capture_long_q;     // more than 4 beats
  logic [INDEX_WIDTH-1:0] capture_slot_q;
  logic [2:0]             capture_format_q;
  logic [4:0]             capture_type_q;
  logic [7:0]             capture_code_q;
  logic [7:0]             capture_bus_q;
  logic [43:0]            capture_address_q;  // address bits 63:20

  // The scan pointer moves to the end of a TLP as soon as it is decoded, so it
  // can run up to 32 beats ahead of the write pointer.
  logic [7:0] scan_distance;

  assign slot_selected = slot_header[scan_slot_q];
  assign scan_distance = write_pointer - scan_pointer_q;
  assign capture = scan_ready_q & (scan_distance != 8'd0) & (scan_distance <= 8'd128);

  // EXTENT AND CREDITS
  logic        slot_with_data;
  logic        slot_four_dw;
  logic        slot_digest;
  logic [10:0] length_dw;
  logic [8:0]  payload_beats;
  logic [8:0]  payload_credits;
  logic        oversize;
  logic [5:0]  ring_extent;

  assign slot_with_data = slot_selected[30];
  assign slot_four_dw = slot_selected[29];
  assign slot_digest = slot_selected[15];
  assign length_dw = {slot_selected[9:0] == 10'd0, slot_selected[9:0]};
  assign payload_beats = 9'((length_dw + {10'd0, slot_digest} + 11'd3) >> 2);
  assign payload_credits = 9'((length_dw + 11'd3) >> 2);
  assign oversize = slot_with_data & (payload_beats > 9'd31);

  always_comb begin
    if (!slot_with_data) begin
      ring_extent = {5'd0, 1'b1} + {5'd0, slot_four_dw & slot_digest};
    end else if (oversize) begin
      ring_extent = 6'd32;
    end else begin
      ring_extent = {1'b0, payload_beats[4:0]} + 6'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (capture) begin
      capture_start_q <= scan_pointer_q;
      capture_finish_q <= scan_pointer_q + {2'd0, ring_extent};
      capture_extent_q <= ring_extent;
      capture_credits_q <= slot_with_data ? payload_credits : 9'd0;
      capture_oversize_q <= oversize;
      capture_long_q <= slot_with_data & (payload_beats > 9'd3);
      capture_slot_q <= scan_slot_q;
      capture_format_q <= slot_selected[31:29];
      capture_type_q <= slot_selected[28:24];
      capture_code_q <= slot_selected[39:32];
      capture_bus_q <= slot_selected[95:88];
      if (slot_four_dw) begin
        capture_address_q <= {slot_selected[95:64], slot_selected[127:116]};
      end else begin
        capture_address_q <= {32'd0, slot_selected[95:84]};
      end
    end
  end

  // TLP TYPE
  // Only the listed Fmt values count for each type; every other encoding,
  // a TLP prefix among them, has no class and is unroutable.
  logic [2:0] format;
  logic [4:0] kind_type;
  logic [2:0] routing;
  logic       with_data;
  logic       without_data;
  logic       data_only;
  logic       memory_read;
  logic       memory_write;
  logic       locked_read;
  logic       io_request;
  logic       config0;
  logic       config1;
  logic       message;
  logic       completion;
  logic       atomic;
  logic       non_posted;
  logic       by_address;
  logic       by_id;
  logic       to_root;
  logic       broadcast;
  logic       pme_ack;

  assign format = capture_format_q;
  assign kind_type = capture_type_q;
  assign routing = kind_type[2:0];
  assign with_data = format[1];
  assign without_data = (format == 3'b000) | (format == 3'b001);
  assign data_only = (format == 3'b010) | (format == 3'b011);

  assign memory_read = (kind_type == 5'b00000) & without_data;
  assign memory_write = (kind_type == 5'b00000) & data_only;
  assign locked_read = (kind_type == 5'b00001) & without_data;
  assign io_request = (kind_type == 5'b00010) & ((format == 3'b000) | (format == 3'b010));
  assign config0 = (kind_type == 5'b00100) & ((format == 3'b000) | (format == 3'b010));
  assign config1 = (kind_type == 5'b00101) & ((format == 3'b000) | (format == 3'b010));
  assign message = (kind_type[4:3] == 2'b10) & ((format == 3'b001) | (format == 3'b011));
  assign completion = (kind_type[4:1] == 4'b0101) & ((format == 3'b000) | (format == 3'b010));
  assign atomic = ((kind_type == 5'b01100) | (kind_type == 5'b01101) | (kind_type == 5'b01110)) & data_only;

  assign non_posted = memory_read | locked_read | io_request | config0 | config1 | atomic;
  assign by_address = memory_read | memory_write | atomic | (message & (routing == 3'b001));
  assign by_id = completion | (message & (routing == 3'b010));
  assign to_root = message & (routing == 3'b000);
  assign broadcast = message & (routing == 3'b011) & ~with_data;
  assign pme_ack = message & (routing == 3'b101) & ~with_data & (capture_code_q == 8'h1B);

  // WINDOW AND BUS RANGE LOOKUP
  logic [3:1] address_hit;
  logic [3:1] bus_hit;
  logic [1:0] address_port;
  logic [1:0] bus_port;
  logic       secondary_match;

  always_comb begin
    for (int d = 1; d <= 3; d++) begin
      address_hit[d] = ((capture_address_q[43:12] == 32'd0)
                        & (capture_address_q[11:0] >= memory_base[d])
                        & (capture_address_q[11:0] <= memory_limit[d]))
                     | ((capture_address_q >= prefetch_base[d])
                        & (capture_address_q <= prefetch_limit[d]));
      bus_hit[d] = (capture_bus_q >= secondary_bus[d]) & (capture_bus_q <= subordinate_bus[d]);
    end
  end

  // Overlapping windows go to the lowest-numbered port.
  assign address_port = address_hit[1] ? 2'd1 : address_hit[2] ? 2'd2 : address_hit[3] ? 2'd3 : 2'd0;
  assign bus_port = bus_hit[1] ? 2'd1 : bus_hit[2] ? 2'd2 : bus_hit[3] ? 2'd3 : 2'd0;
  assign secondary_match = (bus_hit[1] & (capture_bus_q == secondary_bus[1]))
                         | (~bus_hit[1] & bus_hit[2] & (capture_bus_q == secondary_bus[2]))
                         | (~bus_hit[1] & ~bus_hit[2] & bus_hit[3] & (capture_bus_q == secondary_bus[3]));

  // ROUTE
  logic       route_ok;
  logic [2:0] route_dest;
  logic [1:0] route_kind;
  logic       route_convert;

  always_comb begin
    route_ok = 1'b0;
    route_dest = 3'd0;
    route_kind = KIND_CONFIG;
    route_convert = 1'b0;
    if (PORT == 0) begin
      if (by_address) begin
        route_ok = address_port != 2'd0;
        route_dest = {1'b0, address_port};
      end else if (by_id) begin
        route_ok = bus_port != 2'd0;
        route_dest = {1'b0, bus_port};
      end else if (config1) begin
        route_ok = bus_port != 2'd0;
        route_dest = {1'b0, bus_port};
        route_convert = secondary_match;
      end else if (config0) begin
        route_ok = 1'b1;
        route_dest = DEST_CONFIG;
        route_kind = KIND_CONFIG;
      end else if (broadcast) begin
        route_ok = 1'b1;
        route_dest = DEST_CONFIG;
        route_kind = KIND_BROADCAST;
      end
    end else begin
      if (by_address) begin
        route_ok = address_port != 2'(PORT);
        route_dest = {1'b0, address_port};
      end else if (by_id) begin
        route_ok = bus_port != 2'(PORT);
        route_dest = {1'b0, bus_port};
      end else if (to_root) begin
        route_ok = 1'b1;
        route_dest = 3'd0;
      end else if (pme_ack) begin
        route_ok = 1'b1;
        route_dest = DEST_CONFIG;
        route_kind = KIND_PME_ACK;
      end
    end
  end

  // DESCRIPTOR
  descriptor_t decoded;
  logic        malformed;

  assign malformed = capture_oversize_q | (non_posted & capture_long_q);

  always_comb begin
    decoded.start = capture_start_q;
    decoded.finish = capture_finish_q;
    decoded.extent = capture_extent_q;
    decoded.slot = capture_slot_q;
    decoded.dest = route_dest;
    decoded.kind = route_kind;
    decoded.convert = route_convert;
    decoded.non_posted = non_posted;
    decoded.drop = malformed | (~route_ok & ~non_posted);
    decoded.count = ~route_ok & ~malformed;
    decoded.credits = capture_credits_q;
    if (non_posted) begin
      decoded.traffic_class = CLASS_NON_POSTED;
    end else if (completion) begin
      decoded.traffic_class = CLASS_COMPLETION;
    end else begin
      decoded.traffic_class = CLASS_POSTED;
    end
    if (~route_ok & non_posted) begin
      decoded.dest = DEST_CONFIG;
      decoded.kind = KIND_UNSUPPORTED;
    end
  end

  // SCAN POINTER
  always_ff @(posedge clock) begin
    if (reset) begin
      scan_pointer_q <= '0;
      scan_ready_q <= 1'b1;
      scan_slot_q <= '0;
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= capture;
      if (capture) begin
        scan_ready_q <= 1'b0;
        scan_slot_q <= next_index(scan_slot_q);
      end
      if (capture_valid_q) begin
        scan_pointer_q <= decoded.finish;
        scan_ready_q <= 1'b1;
      end
    end
  end

  // DESCRIPTOR QUEUE
  // Packed, so that synthesis maps it to flops named by bit position. As a memory it lost its constant
  // fields and had the other columns renumbered, and the netlist's names no longer matched the RTL's.
  descriptor_t [DESC_ENTRIES-1:0] queue_q;
  logic [INDEX_WIDTH-1:0] head_q;
  logic [INDEX_WIDTH-1:0] tail_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic                   head_chance_q;      // head has made its cut-through request
  descriptor_t            head;
  logic                   queue_empty;

  assign head = queue_q[head_q];
  assign queue_empty = count_q == '0;

  always_ff @(posedge clock) begin
    if (capture_valid_q) begin
      queue_q[tail_q] <= decoded;
    end
  end

  // RING HEAD CANDIDATE
  // An empty queue passes the decoded TLP straight to the request register,
  // so the first request is not a cycle late.
  descriptor_t candidate;
  logic        candidate_valid;
  logic [7:0]  candidate_distance;
  logic        candidate_complete;
  logic        candidate_abort;
  logic        candidate_discard;

  assign candidate = queue_empty ? decoded : head;
  assign candidate_valid = ~queue_empty | capture_valid_q;
  assign candidate_distance = write_pointer - candidate.finish;
  assign candidate_complete = ~candidate_distance[7];
  assign candidate_abort = slot_abort[candidate.slot];
  assign candidate_discard = candidate_complete & (candidate.drop | candidate_abort);

  // HOLDING ENTRIES
  logic [NP_ENTRIES-1:0]       hold_valid_q;
  logic                        hold_oldest_q;
  logic [NP_ENTRIES-1:0][2:0]  hold_dest_q;
  logic [NP_ENTRIES-1:0][8:0]  hold_credits_q;
  logic [NP_ENTRIES-1:0][1:0]  hold_kind_q;
  logic [NP_ENTRIES-1:0][2:0]  hold_extent_q;
  logic [NP_ENTRIES-1:0]       hold_convert_q;
  logic [NP_ENTRIES-1:0]       hold_count_q;
  logic [NP_ENTRIES-1:0][127:0] hold_beat0_q;
  logic [NP_ENTRIES-1:0][127:0] hold_beat1_q;
  logic [NP_ENTRIES-1:0][127:0] hold_beat2_q;
  logic [NP_ENTRIES-1:0][31:0]  hold_beat3_q;  // only a digest DW can sit here

  logic parked_index;
  logic parked_free_index;
  logic parked_any_free;

  assign parked_index = (hold_valid_q == 2'b11) ? hold_oldest_q : hold_valid_q[1];
  assign parked_free_index = hold_valid_q[0];
  assign parked_any_free = ~(hold_valid_q[0] & hold_valid_q[1]);

  // REQUEST REGISTER
  logic                   req_valid_q;
  logic [2:0]             req_dest_q;
  logic [2:0]             req_class_hot_q;
  logic [8:0]             req_credits_q;
  logic                   req_single_q;
  logic                   req_cut_q;
  logic [7:0]             req_start_q;
  logic [7:0]             req_finish_q;
  logic [5:0]             req_extent_q;
  logic [INDEX_WIDTH-1:0] req_slot_q;
  logic [1:0]             req_kind_q;
  logic                   req_convert_q;
  logic                   req_non_posted_q;
  logic                   req_count_q;

  logic                   park_req_valid_q;
  logic                   park_req_entry_q;
  logic [2:0]             park_req_dest_q;
  logic [8:0]             park_req_credits_q;
  logic                   park_req_single_q;
  logic [2:0]             park_req_extent_q;
  logic [1:0]             park_req_kind_q;
  logic                   park_req_convert_q;
  logic                   park_req_count_q;
  logic                   granted;

  // STREAM, PARKING AND DROP STATE
  logic                   stream_active_q;
  logic                   stream_hold_q;
  logic                   stream_entry_q;
  logic [7:0]             stream_pointer_q;
  logic [5:0]             stream_left_q;
  logic [INDEX_WIDTH-1:0] stream_slot_q;
  logic [2:0]             stream_dest_q;
  logic [1:0]             stream_kind_q;
  logic                   stream_non_posted_q;
  logic                   stream_count_q;

  logic                   park_active_q;
  logic                   park_entry_q;
  logic [7:0]             park_pointer_q;
  logic [1:0]             park_beat_q;
  logic [2:0]             park_left_q;
  logic [7:0]             park_finish_q;

  logic broadcast_block;
  logic bcast_wait_q;
  logic parked_ready;
  logic head_ready;
  logic park_possible;
  logic park_start;

  assign broadcast_block = (PORT == 0) & (bcast_wait_q | bcast_hold);
  assign parked_ready = (hold_valid_q != '0) & ~(stream_active_q & stream_hold_q & (stream_entry_q == parked_index));

  // An NP head that asked as store-and-forward and lost is parked.
  assign park_possible = req_valid_q & ~req_cut_q & req_non_posted_q & ~park_active_q
                       & parked_any_free & ~(stream_active_q & ~stream_hold_q);
  assign park_start = park_possible & ~grant;

  // An incomplete head asks once, as cut-through, and only with the read port free.
  assign head_ready = candidate_valid & ~candidate.drop & ~candidate_discard & ~park_active_q & ~park_possible
                    & ~broadcast_block
                    & (candidate_complete | (~head_chance_q & ~stream_active_q & (candidate.dest != DEST_CONFIG)));

  // The ring head and the oldest parked entry ask side by side, and the
  // allocator chooses between them. A request drops for one cycle after its
  // own grant, while the next ring head or parked entry is loaded; a grant to
  // the other leaves it standing.
  assign granted = grant | park_grant;

  always_ff @(posedge clock) begin
    if (reset) begin
      req_valid_q <= 1'b0;
      park_req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= ~grant & head_ready;
      park_req_valid_q <= ~park_grant & parked_ready;
    end
  end

  always_ff @(posedge clock) begin
    req_dest_q <= candidate.dest;
    req_class_hot_q <= {candidate.traffic_class == CLASS_COMPLETION, candidate.traffic_class == CLASS_NON_POSTED,
                        candidate.traffic_class == CLASS_POSTED};
    req_credits_q <= candidate.credits;
    req_single_q <= candidate.extent == 6'd1;
    req_cut_q <= ~candidate_complete;
    req_extent_q <= candidate.extent;
    req_kind_q <= candidate.kind;
    req_convert_q <= candidate.convert;
    req_non_posted_q <= candidate.non_posted;
    req_count_q <= candidate.count;
    req_start_q <= candidate.start;
    req_finish_q <= candidate.finish;
    req_slot_q <= candidate.slot;

    park_req_entry_q <= parked_index;
    park_req_dest_q <= hold_dest_q[parked_index];
    park_req_credits_q <= hold_credits_q[parked_index];
    park_req_single_q <= hold_extent_q[parked_index] == 3'd1;
    park_req_extent_q <= hold_extent_q[parked_index];
    park_req_kind_q <= hold_kind_q[parked_index];
    park_req_convert_q <= hold_convert_q[parked_index];
    park_req_count_q <= hold_count_q[parked_index];
  end

  // READS
  logic granted_ring;
  logic granted_hold;
  logic stream_read;
  logic stream_final;
  logic ring_read;
  logic drop_free;
  logic pop_idle;
  logic park_final;

  assign granted_ring = grant;
  assign granted_hold = park_grant;
  assign stream_read = stream_active_q & read_permit & (stream_hold_q | (stream_pointer_q != write_pointer));
  assign stream_final = stream_read & (stream_left_q == 6'd1);
  assign ring_read = (stream_read & ~stream_hold_q) | granted_ring;
  assign park_final = park_active_q & (park_left_q == 3'd1);

  // Drops wait for an idle read port, so freeing stays in order and at most
  // one release or count falls in a cycle.
  assign drop_free = ~queue_empty & candidate_discard & ~stream_active_q & ~park_active_q;
  assign pop_idle = drop_free | park_final;

  assign last_read = stream_final;
  assign last_abort = stream_final & ~stream_hold_q & slot_abort[stream_slot_q];

  // A presented ring request reads its first beat whether or not it is
  // granted, so the grant does not reach the buffer's read port. The beat is
  // used only when the grant comes.
  assign sram_ren = (stream_read & ~stream_hold_q) | park_active_q
                  | (req_valid_q & ~stream_active_q);
  assign sram_raddr = park_active_q   ? park_pointer_q[6:0]
                    : stream_active_q ? stream_pointer_q[6:0]
                    : req_start_q[6:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      stream_active_q <= 1'b0;
    end else if (stream_final) begin
      stream_active_q <= 1'b0;
    end else if ((grant & ~req_single_q) | (park_grant & ~park_req_single_q)) begin
      stream_active_q <= 1'b1;
    end
  end

  // Stream fields follow the request registers while no stream is active, and
  // the parked grant only selects between them.
  always_ff @(posedge clock) begin
    if (~stream_active_q) begin
      stream_hold_q <= park_grant;
      stream_entry_q <= park_req_entry_q;
      stream_pointer_q <= park_grant ? 8'd1 : req_start_q + 8'd1;
      stream_left_q <= park_grant ? {3'd0, park_req_extent_q} - 6'd1 : req_extent_q - 6'd1;
      stream_slot_q <= req_slot_q;
      stream_dest_q <= park_grant ? park_req_dest_q : req_dest_q;
      stream_kind_q <= park_grant ? park_req_kind_q : req_kind_q;
      stream_non_posted_q <= park_grant | req_non_posted_q;
      stream_count_q <= park_grant ? park_req_count_q : req_count_q;
    end else if (stream_read) begin
      stream_pointer_q <= stream_pointer_q + 8'd1;
      stream_left_q <= stream_left_q - 6'd1;
    end
  end

  // QUEUE POINTERS
  logic [COUNT_WIDTH-1:0] count_after_push;
  logic [COUNT_WIDTH-1:0] count_after_pop;

  assign count_after_push = count_q + COUNT_WIDTH'(capture_valid_q);
  assign count_after_pop = count_after_push - COUNT_WIDTH'(1);

  // The grants come late in the cycle, so each register's next value is
  // prepared for no grant, a parked grant and a ring grant, and the grants
  // select among them at the end.
  logic [INDEX_WIDTH-1:0] head_next;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   chance_next;
  logic                   chance_idle;

  assign chance_idle = pop_idle ? 1'b0 : (head_ready & ~candidate_complete) | head_chance_q;
  assign head_next = grant      ? next_index(head_q)
                   : park_grant ? (park_final ? next_index(head_q) : head_q)
                   : (pop_idle ? next_index(head_q) : head_q);
  assign count_next = grant      ? count_after_pop
                    : park_grant ? (park_final ? count_after_pop : count_after_push)
                    : (pop_idle ? count_after_pop : count_after_push);
  assign chance_next = grant      ? 1'b0
                     : park_grant ? ~park_final & head_chance_q
                     : chance_idle;

  always_ff @(posedge clock) begin
    if (reset) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      head_chance_q <= 1'b0;
    end else begin
      if (capture_valid_q) begin
        tail_q <= next_index(tail_q);
      end
      head_q <= head_next;
      count_q <= count_next;
      head_chance_q <= chance_next;
    end
  end

  // PARKING
  always_ff @(posedge clock) begin
    if (reset) begin
      park_active_q <= 1'b0;
    end else if (park_final) begin
      park_active_q <= 1'b0;
    end else if (park_start) begin
      park_active_q <= 1'b1;
    end
  end

  // Parking fields load whenever a park is possible; a grant in the same
  // cycle leaves park_active_q low and the free entry unused.
  always_ff @(posedge clock) begin
    if (park_possible) begin
      park_entry_q <= parked_free_index;
      park_pointer_q <= req_start_q;
      park_beat_q <= 2'd0;
      park_left_q <= req_extent_q[2:0];
      park_finish_q <= req_finish_q;
      hold_dest_q[parked_free_index] <= req_dest_q;
      hold_credits_q[parked_free_index] <= req_credits_q;
      hold_kind_q[parked_free_index] <= req_kind_q;
      hold_extent_q[parked_free_index] <= req_extent_q[2:0];
      hold_convert_q[parked_free_index] <= req_convert_q;
      hold_count_q[parked_free_index] <= req_count_q;
    end else if (park_active_q) begin
      park_pointer_q <= park_pointer_q + 8'd1;
      park_beat_q <= park_beat_q + 2'd1;
      park_left_q <= park_left_q - 3'd1;
    end
  end

  // READ TAGS
  // Each read is tagged for the cycle in which its data arrives, so a beat
  // from a holding entry keeps the same timing as one from the buffer.
  logic       tag_valid_q;
  logic       tag_hold_q;
  logic       tag_entry_q;
  logic [1:0] tag_beat_q;
  logic       tag_start_q;
  logic       tag_end_q;
  logic       tag_abort_q;
  logic [2:0] tag_dest_q;
  logic [1:0] tag_kind_q;
  logic       tag_convert_q;
  logic       park_tag_valid_q;
  logic       park_tag_last_q;
  logic       park_tag_entry_q;
  logic [1:0] park_tag_beat_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      tag_valid_q <= 1'b0;
      park_tag_valid_q <= 1'b0;
    end else begin
      tag_valid_q <= stream_read | granted;
      park_tag_valid_q <= park_active_q;
    end
  end

  always_ff @(posedge clock) begin
    if (stream_active_q) begin
      tag_hold_q <= stream_hold_q;
      tag_entry_q <= stream_entry_q;
      tag_beat_q <= stream_pointer_q[1:0];
      tag_start_q <= 1'b0;
      tag_end_q <= stream_left_q == 6'd1;
      tag_abort_q <= (stream_left_q == 6'd1) & ~stream_hold_q & slot_abort[stream_slot_q];
      tag_dest_q <= stream_dest_q;
      tag_kind_q <= stream_kind_q;
      tag_convert_q <= 1'b0;
    end else begin
      tag_hold_q <= park_grant;
      tag_entry_q <= park_req_entry_q;
      tag_beat_q <= 2'd0;
      tag_start_q <= 1'b1;
      tag_end_q <= park_grant ? park_req_single_q : req_single_q;
      tag_abort_q <= 1'b0;
      tag_dest_q <= park_grant ? park_req_dest_q : req_dest_q;
      tag_kind_q <= park_grant ? park_req_kind_q : req_kind_q;
      tag_convert_q <= park_grant ? park_req_convert_q : req_convert_q;
    end
    park_tag_last_q <= park_final;
    park_tag_entry_q <= park_entry_q;
    park_tag_beat_q <= park_beat_q;
  end

  // HOLDING DATA
  always_ff @(posedge clock) begin
    for (int k = 0; k < NP_ENTRIES; k++) begin
      if (park_tag_valid_q & (park_tag_entry_q == 1'(k))) begin
        case (park_tag_beat_q)
          2'd0: hold_beat0_q[k] <= sram_rdata;
          2'd1: hold_beat1_q[k] <= sram_rdata;
          2'd2: hold_beat2_q[k] <= sram_rdata;
          default: hold_beat3_q[k] <= sram_rdata[31:0];
        endcase
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      hold_valid_q <= '0;
      hold_oldest_q <= 1'b0;
    end else begin
      for (int k = 0; k < NP_ENTRIES; k++) begin
        if (park_tag_valid_q & park_tag_last_q & (park_tag_entry_q == 1'(k))) begin
          hold_valid_q[k] <= 1'b1;
        end else if (((stream_final & stream_hold_q & (stream_entry_q == 1'(k)))
                      | (granted_hold & park_req_single_q & (park_req_entry_q == 1'(k))))) begin
          hold_valid_q[k] <= 1'b0;
        end
      end
      if (park_tag_valid_q & park_tag_last_q) begin
        hold_oldest_q <= hold_valid_q[~park_tag_entry_q] ? ~park_tag_entry_q : park_tag_entry_q;
      end
    end
  end

  // READ DATA REGISTER
  logic [127:0] hold_beat;
  logic [127:0] read_data;

  always_comb begin
    case (tag_beat_q)
      2'd0: hold_beat = hold_beat0_q[tag_entry_q];
      2'd1: hold_beat = hold_beat1_q[tag_entry_q];
      2'd2: hold_beat = hold_beat2_q[tag_entry_q];
      default: hold_beat = {96'd0, hold_beat3_q[tag_entry_q]};
    endcase
  end

  always_comb begin
    read_data = tag_hold_q ? hold_beat : sram_rdata;
    // Type 1 to Type 0
    if (tag_start_q & tag_convert_q) begin
      read_data[24] = 1'b0;
    end
  end

  logic beat_valid_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= tag_valid_q;
    end
  end

  always_ff @(posedge clock) begin
    if (tag_valid_q) begin
      beat_data <= read_data;
      beat_start <= tag_start_q;
      beat_end <= tag_end_q;
      beat_abort <= tag_abort_q;
      beat_dest <= tag_dest_q;
      beat_kind <= tag_kind_q;
    end
  end

  assign beat_valid = beat_valid_q;

  // FREED POINTER
  // Each ring beat is freed as it is read. The freed pointer steps one beat a
  // cycle, so freeing a TLP only at its last read leaves the pointer a whole
  // TLP behind the reads for as long as they continue.
  // The Gray register is the only copy of the pointer. A separate binary
  // register has the same top bit, and synthesis merges the two, so the
  // crossing would start from a register that is not the Gray bus.
  logic [7:0] freed_pointer;
  logic [7:0] done_pointer_q;
  logic [7:0] freed_next;
  logic [7:0] read_pointer;

  assign freed_pointer = gray_to_binary(freed_gray_q);
  assign freed_next = freed_pointer + {7'd0, freed_pointer != done_pointer_q};
  assign read_pointer = stream_active_q ? stream_pointer_q : req_start_q;

  // next done pointer without a grant and with a parked grant
  logic [7:0] done_parked;
  logic [7:0] done_idle;

  assign done_parked = (stream_read & ~stream_hold_q) ? read_pointer + 8'd1
                     : park_final ? park_finish_q
                     : done_pointer_q;
  assign done_idle = (stream_read & ~stream_hold_q) ? read_pointer + 8'd1
                   : drop_free ? head.finish
                   : park_final ? park_finish_q
                   : done_pointer_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      done_pointer_q <= '0;
      freed_gray_q <= '0;
    end else begin
      done_pointer_q <= grant      ? read_pointer + 8'd1
                      : park_grant ? done_parked
                      : done_idle;
      freed_gray_q <= binary_to_gray(freed_next);
    end
  end

  // NON-POSTED RELEASE AND UNROUTABLE COUNT
  logic [1:0] release_count;
  logic [1:0] release_next;
  logic       release_event;
  logic       count_event;
  logic       unroutable_q;

  assign release_event = grant      ? (stream_final & stream_non_posted_q) | (req_single_q & req_non_posted_q)
                       : park_grant ? (stream_final & stream_non_posted_q) | park_req_single_q
                       : (stream_final & stream_non_posted_q) | (drop_free & head.non_posted);
  assign count_event = grant      ? (stream_final & stream_count_q) | (req_single_q & req_count_q)
                     : park_grant ? (stream_final & stream_count_q) | (park_req_single_q & park_req_count_q)
                     : (stream_final & stream_count_q) | (drop_free & head.count & ~candidate_abort);
  assign release_count = {release_gray_q[1], release_gray_q[1] ^ release_gray_q[0]};
  assign release_next = release_count + 2'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      release_gray_q <= '0;
      unroutable_q <= 1'b0;
    end else begin
      if (release_event) begin
        release_gray_q <= {release_next[1], release_next[1] ^ release_next[0]};
      end
      unroutable_q <= count_event;
    end
  end

  // BROADCAST ORDER
  // Nothing behind a broadcast may ask until the configuration unit has taken
  // it; after that its bcast_hold covers the copies.
  always_ff @(posedge clock) begin
    if (reset) begin
      bcast_wait_q <= 1'b0;
    end else if (PORT == 0) begin
      bcast_wait_q <= (bcast_wait_q & ~cfg_taken)
                    | (grant & (req_dest_q == DEST_CONFIG) & (req_kind_q == KIND_BROADCAST));
    end
  end

  // OUTPUTS
  assign req_valid = req_valid_q;
  assign req_dest = req_dest_q;
  assign req_class_hot = req_class_hot_q;
  assign req_data_credits = req_credits_q;
  assign req_single = req_single_q;
  assign req_cut_through = req_cut_q;
  assign park_req_valid = park_req_valid_q;
  assign park_req_dest = park_req_dest_q;
  assign park_req_data_credits = park_req_credits_q;
  assign park_req_single = park_req_single_q;
  assign unroutable = unroutable_q;

  assign busy = unseen | capture_valid_q | ~queue_empty | req_valid_q | park_req_valid_q | stream_active_q | park_active_q
              | tag_valid_q | park_tag_valid_q | beat_valid_q | (hold_valid_q != '0)
              | (freed_pointer != done_pointer_q) | unroutable_q | bcast_wait_q;
  assign xbar_wanted = unseen | capture_valid_q | ~queue_empty | req_valid_q | park_req_valid_q | (hold_valid_q != '0);

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      egress_wanted[d] = (~queue_empty & (head.dest == 3'(d)))
                       | (req_valid_q & (req_dest_q == 3'(d)))
                       | (hold_valid_q[0] & (hold_dest_q[0] == 3'(d)))
                       | (hold_valid_q[1] & (hold_dest_q[1] == 3'(d)));
    end
  end

endmodule
