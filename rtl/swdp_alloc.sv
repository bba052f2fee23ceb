// Crossbar allocation with round robin per egress, credit accounting and busy flags.
module swdp_alloc (
  input  logic             clock,
  input  logic             reset,
  input  logic             en_xbar_dup,
  input  logic [3:0]       en_port_dup,

  // INGRESS REQUESTS
  input  logic [3:0]       req_valid,
  input  logic [3:0][2:0]  req_dest,
  input  logic [3:0][2:0]  req_class_hot,     // one-hot: completion, non-posted, posted
  input  logic [3:0][8:0]  req_data_credits,
  input  logic [3:0]       req_single,
  input  logic [3:0]       req_cut_through,
  output logic [3:0]       grant,
  input  logic [3:0]       park_req_valid,
  input  logic [3:0][2:0]  park_req_dest,
  input  logic [3:0][8:0]  park_req_data_credits,
  input  logic [3:0]       park_req_single,
  output logic [3:0]       park_grant,
  output logic [3:0]       read_permit,
  input  logic [3:0]       last_read,
  input  logic [3:0]       last_abort,

  // CONFIGURATION UNIT
  input  logic             cfg_cpl_req_valid,
  input  logic [1:0]       cfg_cpl_req_dest,
  input  logic [8:0]       cfg_cpl_req_data_credits,
  input  logic             cfg_cpl_req_single,
  output logic             cfg_cpl_grant,
  input  logic             cfg_posted_req_valid,
  input  logic [1:0]       cfg_posted_req_dest,
  input  logic             cfg_posted_req_single,
  output logic             cfg_posted_grant,
  input  logic             cfg_last_read,
  output logic             cfg_read_permit,
  input  logic [2:0]       cfg_accept,
  input  logic             cfg_taken,

  // EGRESS
  input  logic [3:0]       egress_accept,
  input  logic [3:0]       egress_empty,

  // CREDIT RETURNS
  input  logic [3:0]       credit_valid,
  input  logic [3:0]       credit_init,
  input  logic [3:0][1:0]  credit_type,
  input  logic [3:0][11:0] credit_hdr,
  input  logic [3:0][15:0] credit_data,

  // STATUS
  output logic             busy,
  output logic [3:0]       egress_active
);

  localparam int CLASSES = 3;

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] first);
    logic [3:0] result;
    logic       found;
    logic [1:0] index;
    result = '0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      index = first + 2'(k);
      if (request[index] & ~found) begin
        result[index] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] after_winner(input logic [3:0] winner);
    logic [1:0] result;
    result = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (winner[k]) begin
        result = 2'(k + 1);
      end
    end
    return result;
  endfunction

  function automatic logic header_in_range(input logic [11:0] value);
    return (value != 12'd0) & (value <= 12'd2049);
  endfunction

  function automatic logic [2:0] data_zone(input logic [15:0] value);
    logic low;
    logic mid;
    logic high;
    low = value[15:9] == 7'd0;
    mid = (~value[15] & (value[14:9] != 6'd0)) | (value == 16'h8000);
    high = value[15] & (value[14:9] == 6'd0) & (value[8:0] != 9'd0);
    return {high, mid, low};
  endfunction

  // REQUESTERS AND INPUT CHOICE
  // Each input has several requesters: an ingress's ring head and its oldest
  // parked entry, and on input 0 also the configuration unit's completion and
  // posted holders. Only a requester that can be granted in this cycle is
  // chosen, and each turn passes on grants alone, so a request that cannot be
  // granted never hides another that can.
  localparam int ASKERS = 10;
  localparam int PARKED = 4;                          // first parked entry
  localparam int CPL = 8;
  localparam int POSTED = 9;

  logic [3:0]              parked_first_q;
  logic                    posted_first_q;
  logic                    cfg_first_q;
  logic [3:0]              pick_parked;
  logic                    pick_posted;
  logic                    pick_cfg;
  logic                    port0_can;
  logic                    cfg_can;
  logic [ASKERS-1:0]       ask_can;
  logic [ASKERS-1:0]       chosen;
  logic [ASKERS-1:0]       ask_valid;
  logic [ASKERS-1:0][2:0]  ask_dest;
  logic [ASKERS-1:0][1:0]  ask_class;
  logic [ASKERS-1:0][2:0]  ask_class_hot;
  logic [ASKERS-1:0][8:0]  ask_credits;
  logic [ASKERS-1:0]       ask_single;
  logic [ASKERS-1:0]       ask_cut;
  logic [ASKERS-1:0]       ask_source_on;
  logic [3:0][2:0]         rq_dest;
  logic [3:0][1:0]         rq_class;
  logic [3:0][8:0]         rq_credits;
  logic [3:0]              rq_single;

  function automatic int input_of(input int asker);
    return (asker >= CPL) ? 0 : asker % 4;
  endfunction

  assign ask_valid = {cfg_posted_req_valid, cfg_cpl_req_valid, park_req_valid, req_valid};
  assign ask_dest = {{1'b0, cfg_posted_req_dest}, {1'b0, cfg_cpl_req_dest}, park_req_dest, req_dest};
  assign ask_class_hot = {3'b001, 3'b100, {4{3'b010}}, req_class_hot};
  always_comb begin
    for (int a = 0; a < ASKERS; a++) begin
      ask_class[a] = {ask_class_hot[a][2], ask_class_hot[a][1]};
    end
  end
  assign ask_credits = {9'd0, cfg_cpl_req_data_credits, park_req_data_credits, req_data_credits};
  assign ask_single = {cfg_posted_req_single, cfg_cpl_req_single, park_req_single, req_single};
  assign ask_cut = {6'd0, req_cut_through};
  assign ask_source_on = {2'b11, en_port_dup, en_port_dup};

  // fields of the request that holds each input
  always_comb begin
    rq_dest = '0;
    rq_class = '0;
    rq_credits = '0;
    rq_single = '0;
    for (int a = 0; a < ASKERS; a++) begin
      if (chosen[a]) begin
        rq_dest[input_of(a)] = ask_dest[a];
        rq_class[input_of(a)] = ask_class[a];
        rq_credits[input_of(a)] = ask_credits[a];
        rq_single[input_of(a)] = ask_single[a];
      end
    end
  end

  // STATE
  logic [3:0]                       input_busy_q;
  logic                             input0_cfg_q;      // configuration unit streams on input 0
  logic [3:0][2:0]                  stream_dest_q;
  logic [3:0][1:0]                  stream_class_q;
  logic [3:0][8:0]                  stream_credits_q;
  logic [3:0]                       egress_busy_q;
  logic [3:0][2:0]                  inflight_q;        // last beats on their way to the egress
  logic                             sink_busy_q;
  logic [3:0][1:0]                  round_robin_q;
  logic [1:0]                       sink_round_robin_q;
  logic [3:0][CLASSES-1:0][11:0]    limit_hdr_q;
  logic [3:0][CLASSES-1:0][15:0]    limit_data_q;
  logic [3:0][CLASSES-1:0][11:0]    avail_hdr_q;       // limit minus consumed
  logic [3:0][CLASSES-1:0][15:0]    avail_data_q;
  logic [3:0][CLASSES-1:0]          infinite_hdr_q;
  logic [3:0][CLASSES-1:0]          infinite_data_q;
  logic [3:0][CLASSES-1:0]          hdr_ok_q;          // 1 <= avail <= 2049
  logic [3:0][CLASSES-1:0]          data_low_q;        // avail < 512
  logic [3:0][CLASSES-1:0]          data_mid_q;        // 512 <= avail <= 2^15
  logic [3:0][CLASSES-1:0]          data_high_q;       // 2^15 < avail < 2^15 + 512
  logic [3:0]                       give_valid_q;      // credits to take back
  logic [3:0][1:0]                  give_class_q;
  logic [3:0][8:0]                  give_credits_q;

  logic [3:0] input_last;
  logic [3:0] egress_idle;

  always_comb begin
    input_last = last_read;
    input_last[0] = input0_cfg_q ? cfg_last_read : last_read[0];
    for (int d = 0; d < 4; d++) begin
      egress_idle[d] = ~egress_busy_q[d] & (inflight_q[d] == 3'd0) & egress_empty[d];
    end
  end

  // CREDIT CHECK
  // The grant test (limit - (consumed + need)) mod 2^n <= 2^(n-1) becomes a
  // range test on the available credits: need <= avail <= 2^15 + need for
  // data, and 1 <= avail <= 2049 for headers. The ranges are kept as flags,
  // so only a 9-bit compare is left in the grant cycle.
  logic [3:0][ASKERS-1:0] credit_ok;

  // The class arrives one-hot from a register, so it selects the flags
  // without a decode in the grant cycle.
  always_comb begin
    logic [8:0] data_bits;
    logic       hdr_pass;
    logic       data_infinite;
    logic       low;
    logic       mid;
    logic       high;
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < ASKERS; i++) begin
        data_bits = '0;
        for (int c = 0; c < CLASSES; c++) begin
          data_bits = data_bits | ({9{ask_class_hot[i][c]}} & avail_data_q[d][c][8:0]);
        end
        hdr_pass = (ask_class_hot[i] & (infinite_hdr_q[d] | hdr_ok_q[d])) != '0;
        data_infinite = (ask_class_hot[i] & infinite_data_q[d]) != '0;
        low = (ask_class_hot[i] & data_low_q[d]) != '0;
        mid = (ask_class_hot[i] & data_mid_q[d]) != '0;
        high = (ask_class_hot[i] & data_high_q[d]) != '0;
        credit_ok[d][i] = hdr_pass
                        & (data_infinite | mid
                           | (low & (data_bits >= ask_credits[i]))
                           | (high & (data_bits <= ask_credits[i])));
      end
    end
  end

  // EGRESS ALLOCATORS
  // A grant needs the input and the egress free. Their busy flags clear at the
  // edge that ends the last read, so the next TLP's first read follows in the
  // next cycle without a gap.
  logic [3:0][ASKERS-1:0] can_win;
  logic [ASKERS-1:0]      sink_can_win;
  logic [3:0][3:0]        eligible;
  logic [3:0][3:0]        winner;
  logic [3:0]             sink_eligible;
  logic [3:0]             sink_winner;
  logic [3:0]             grant_any;
  logic [ASKERS-1:0]      granted;
  logic [ASKERS-1:0]      sink_class_ok;
  logic [ASKERS-1:0]      ask_input_free;

  always_comb begin
    for (int i = 0; i < ASKERS; i++) begin
      case (ask_class[i])
        2'd0: sink_class_ok[i] = cfg_accept[0];
        2'd1: sink_class_ok[i] = cfg_accept[1];
        2'd2: sink_class_ok[i] = cfg_accept[2];
        default: sink_class_ok[i] = 1'b0;
      endcase
    end
    for (int a = 0; a < ASKERS; a++) begin
      ask_input_free[a] = ~input_busy_q[input_of(a)];
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < ASKERS; i++) begin
        can_win[d][i] = ask_valid[i] & (ask_dest[i] == 3'(d)) & ask_input_free[i] & ask_source_on[i] & en_xbar_dup
                      & egress_accept[d] & credit_ok[d][i]
                      & (ask_cut[i] ? egress_idle[d] : ~egress_busy_q[d]);
      end
    end
    for (int i = 0; i < ASKERS; i++) begin
      sink_can_win[i] = ask_valid[i] & (ask_dest[i] == 3'd4) & ask_input_free[i] & ask_source_on[i] & en_xbar_dup
                      & ~sink_busy_q & sink_class_ok[i];
    end
  end

  always_comb begin
    for (int a = 0; a < ASKERS; a++) begin
      ask_can[a] = sink_can_win[a];
      for (int d = 0; d < 4; d++) begin
        ask_can[a] = ask_can[a] | can_win[d][a];
      end
    end
    for (int i = 0; i < 4; i++) begin
      pick_parked[i] = ask_can[PARKED + i] & (parked_first_q[i] | ~ask_can[i]);
    end
    pick_posted = ask_can[POSTED] & (posted_first_q | ~ask_can[CPL]);
    port0_can = ask_can[0] | ask_can[PARKED];
    cfg_can = ask_can[CPL] | ask_can[POSTED];
    pick_cfg = cfg_can & (cfg_first_q | ~port0_can);
    for (int i = 0; i < 4; i++) begin
      chosen[i] = ~pick_parked[i] & ~((i == 0) & pick_cfg);
      chosen[PARKED + i] = pick_parked[i] & ~((i == 0) & pick_cfg);
    end
    chosen[CPL] = pick_cfg & ~pick_posted;
    chosen[POSTED] = pick_cfg & pick_posted;
  end

  always_comb begin
    eligible = '0;
    sink_eligible = '0;
    for (int a = 0; a < ASKERS; a++) begin
      for (int d = 0; d < 4; d++) begin
        eligible[d][input_of(a)] = eligible[d][input_of(a)] | (chosen[a] & can_win[d][a]);
      end
      sink_eligible[input_of(a)] = sink_eligible[input_of(a)] | (chosen[a] & sink_can_win[a]);
    end
    for (int d = 0; d < 4; d++) begin
      winner[d] = round_robin(eligible[d], round_robin_q[d]);
    end
    sink_winner = round_robin(sink_eligible, sink_round_robin_q);
    grant_any = sink_winner;
    for (int d = 0; d < 4; d++) begin
      grant_any = grant_any | winner[d];
    end
    for (int a = 0; a < ASKERS; a++) begin
      granted[a] = chosen[a] & grant_any[input_of(a)];
    end
  end

  assign grant = granted[3:0];
  assign park_grant = granted[PARKED +: 4];
  assign cfg_cpl_grant = granted[CPL];
  assign cfg_posted_grant = granted[POSTED];

  // ARBITER STATE
  always_ff @(posedge clock) begin
    if (reset) begin
      round_robin_q <= '0;
      sink_round_robin_q <= '0;
      cfg_first_q <= 1'b0;
      parked_first_q <= '0;
      posted_first_q <= 1'b0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (winner[d] != 4'd0) begin
          round_robin_q[d] <= after_winner(winner[d]);
        end
      end
      if (sink_winner != 4'd0) begin
        sink_round_robin_q <= after_winner(sink_winner);
      end
      if (grant_any[0]) begin
        cfg_first_q <= ~pick_cfg;
      end
      for (int i = 0; i < 4; i++) begin
        if (granted[i] | granted[PARKED + i]) begin
          parked_first_q[i] <= ~granted[PARKED + i];
        end
      end
      if (granted[CPL] | granted[POSTED]) begin
        posted_first_q <= ~granted[POSTED];
      end
    end
  end

  // INPUT AND EGRESS BUSY
  logic [3:0] egress_clear;
  logic [3:0] egress_set;
  logic [3:0] single_done;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      egress_clear[d] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        egress_clear[d] = egress_clear[d] | (input_busy_q[i] & input_last[i] & (stream_dest_q[i] == 3'(d)));
      end
      egress_set[d] = (winner[d] & ~rq_single) != 4'd0;
      single_done[d] = (winner[d] & rq_single) != 4'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      input_busy_q <= '0;
      input0_cfg_q <= 1'b0;
      egress_busy_q <= '0;
      inflight_q <= '0;
      sink_busy_q <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (grant_any[i] & ~rq_single[i]) begin
          input_busy_q[i] <= 1'b1;
        end else if (input_last[i]) begin
          input_busy_q[i] <= 1'b0;
        end
      end
      if (~input_busy_q[0]) begin
        input0_cfg_q <= pick_cfg;
      end
      for (int d = 0; d < 4; d++) begin
        egress_busy_q[d] <= egress_set[d] | (egress_busy_q[d] & ~egress_clear[d]);
        inflight_q[d] <= {inflight_q[d][1:0], egress_clear[d] | single_done[d]};
      end
      sink_busy_q <= (sink_winner != 4'd0) | (sink_busy_q & ~cfg_taken);
    end
  end

  // Stream fields follow the request while the input is idle, so the grant
  // only sets the busy flag.
  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++) begin
      if (~input_busy_q[i]) begin
        stream_dest_q[i] <= rq_dest[i];
        stream_class_q[i] <= rq_class[i];
        stream_credits_q[i] <= rq_credits[i];
      end
    end
  end

  // READ PERMITS
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_permit[i] = stream_dest_q[i][2] | egress_accept[stream_dest_q[i][1:0]];
    end
  end

  assign cfg_read_permit = read_permit[0];

  // CREDIT GIVE-BACK
  // Credits of an aborted cut-through TLP return one cycle after its last
  // read, which only delays them.
  always_ff @(posedge clock) begin
    if (reset) begin
      give_valid_q <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        give_valid_q[d] <= 1'b0;
        for (int i = 0; i < 4; i++) begin
          if (input_busy_q[i] & last_read[i] & last_abort[i] & ~((i == 0) & input0_cfg_q)
              & (stream_dest_q[i] == 3'(d))) begin
            give_valid_q[d] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < 4; i++) begin
        if (input_busy_q[i] & last_read[i] & (stream_dest_q[i] == 3'(d))) begin
          give_class_q[d] <= stream_class_q[i];
          give_credits_q[d] <= stream_credits_q[i];
        end
      end
    end
  end

  // CREDIT COUNTERS
  // An update sets avail to new - consumed = avail + new - limit, and a
  // give-back adds to it. All terms meet in one carry-save sum, so a single
  // carry chain follows.
  logic [3:0][CLASSES-1:0][11:0] hdr_sum;
  logic [3:0][CLASSES-1:0][15:0] data_sum;
  logic [3:0][CLASSES-1:0]       taken;
  logic [3:0][CLASSES-1:0][15:0] data_taken;
  logic [3:0][CLASSES-1:0]       update;

  function automatic logic [15:0] sum_of_four(input logic [15:0] first, input logic [15:0] second,
                                              input logic [15:0] third, input logic [15:0] fourth,
                                              input logic carry_in);
    logic [15:0] partial_sum;
    logic [14:0] partial_carry;
    logic [15:0] shifted_carry;
    logic [15:0] final_sum;
    logic [14:0] final_carry;
    partial_sum = first ^ second ^ third;
    partial_carry = (first[14:0] & second[14:0]) | (first[14:0] & third[14:0]) | (second[14:0] & third[14:0]);
    shifted_carry = {partial_carry, carry_in};
    final_sum = partial_sum ^ shifted_carry ^ fourth;
    final_carry = (partial_sum[14:0] & shifted_carry[14:0]) | (partial_sum[14:0] & fourth[14:0])
                | (shifted_carry[14:0] & fourth[14:0]);
    return final_sum + {final_carry, 1'b0};
  endfunction

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int c = 0; c < CLASSES; c++) begin
        logic give;
        update[d][c] = credit_valid[d] & (credit_type[d] == 2'(c));
        give = give_valid_q[d] & (give_class_q[d] == 2'(c));
        hdr_sum[d][c] = 12'(sum_of_four({4'd0, avail_hdr_q[d][c]},
                                update[d][c] ? {4'd0, credit_hdr[d]} : 16'd0,
                                update[d][c] ? {4'hF, ~limit_hdr_q[d][c]} : 16'd0,
                                {15'd0, give},
                                update[d][c]));
        data_sum[d][c] = sum_of_four(avail_data_q[d][c],
                                     update[d][c] ? credit_data[d] : 16'd0,
                                     update[d][c] ? ~limit_data_q[d][c] : 16'd0,
                                     give ? {7'd0, give_credits_q[d]} : 16'd0,
                                     update[d][c]);
      end
    end
  end

  // The subtraction and range flags for each requester are done before its
  // grant is known, so the grant only selects the result.
  logic [3:0][CLASSES-1:0][15:0] data_next;
  logic [3:0][CLASSES-1:0][2:0]  zone_next;
  logic [3:0][CLASSES-1:0]       hdr_ok_next;
  logic [3:0][CLASSES-1:0][11:0] hdr_next;
  logic [3:0][ASKERS-1:0]        won;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int a = 0; a < ASKERS; a++) begin
        won[d][a] = chosen[a] & winner[d][input_of(a)];
      end
    end
  end

  always_comb begin
    logic [15:0] base;
    logic [15:0] candidate;
    for (int d = 0; d < 4; d++) begin
      for (int c = 0; c < CLASSES; c++) begin
        taken[d][c] = 1'b0;
        data_taken[d][c] = '0;
        zone_next[d][c] = '0;
      end
      for (int i = 0; i < ASKERS; i++) begin
        base = '0;
        for (int c = 0; c < CLASSES; c++) begin
          base = base | ({16{ask_class_hot[i][c]}} & data_sum[d][c]);
        end
        candidate = base - {7'd0, ask_credits[i]};
        for (int c = 0; c < CLASSES; c++) begin
          if (won[d][i] & ask_class_hot[i][c]) begin
            taken[d][c] = 1'b1;
            data_taken[d][c] = data_taken[d][c] | candidate;
            zone_next[d][c] = zone_next[d][c] | data_zone(candidate);
          end
        end
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (taken[d][c]) begin
          data_next[d][c] = data_taken[d][c];
          hdr_next[d][c] = hdr_sum[d][c] - 12'd1;
          hdr_ok_next[d][c] = header_in_range(hdr_sum[d][c] - 12'd1);
        end else begin
          data_next[d][c] = data_sum[d][c];
          zone_next[d][c] = data_zone(data_sum[d][c]);
          hdr_next[d][c] = hdr_sum[d][c];
          hdr_ok_next[d][c] = header_in_range(hdr_sum[d][c]);
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      limit_hdr_q <= '0;
      limit_data_q <= '0;
      avail_hdr_q <= '0;
      avail_data_q <= '0;
      infinite_hdr_q <= '0;
      infinite_data_q <= '0;
      hdr_ok_q <= '0;
      data_low_q <= '1;
      data_mid_q <= '0;
      data_high_q <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (update[d][c]) begin
            limit_hdr_q[d][c] <= credit_hdr[d];
            limit_data_q[d][c] <= credit_data[d];
            if (credit_init[d] & (credit_hdr[d] == 12'd0)) begin
              infinite_hdr_q[d][c] <= 1'b1;
            end
            if (credit_init[d] & (credit_data[d] == 16'd0)) begin
              infinite_data_q[d][c] <= 1'b1;
            end
          end
          avail_hdr_q[d][c] <= hdr_next[d][c];
          avail_data_q[d][c] <= data_next[d][c];
          hdr_ok_q[d][c] <= hdr_ok_next[d][c];
          {data_high_q[d][c], data_mid_q[d][c], data_low_q[d][c]} <= zone_next[d][c];
        end
      end
    end
  end

  // STATUS
  always_comb begin
    busy = (input_busy_q != '0) | (egress_busy_q != '0) | sink_busy_q | (give_valid_q != '0);
    for (int d = 0; d < 4; d++) begin
      egress_active[d] = egress_busy_q[d] | (inflight_q[d] != 3'd0);
      busy = busy | egress_active[d];
    end
  end

endmodule
