// Transmit register and skid buffer of one egress port.
module swdp_egress (
  input  logic         clock,
  input  logic         reset,

  // CROSSBAR OUTPUT
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_start,
  input  logic         in_end,
  input  logic         in_abort,

  // TRANSMIT STREAM
  output logic         tx_valid,
  output logic [127:0] tx_data,
  output logic         tx_start,
  output logic         tx_end,
  output logic         tx_abort,
  input  logic         tx_ready,

  // STATUS
  output logic         accept,
  output logic         empty
);

  // A read issued while accept is high reaches this unit three edges later,
  // so up to three beats can be on their way when accept falls. With the
  // transmit register that takes five places in all.
  localparam int SKID_ENTRIES = 4;
  localparam logic [2:0] ACCEPT_LIMIT = 3'd4;

  typedef struct packed {
    logic         nullify;
    logic         last;
    logic         first;
    logic [127:0] data;
  } beat_t;

  beat_t      incoming;
  beat_t      skid_q [SKID_ENTRIES];
  beat_t      skid_head;
  logic [127:0] tx_data_q;
  logic [2:0] tx_flags_q;            // abort, end, start
  logic       tx_valid_q;
  logic [1:0] skid_read_q;
  logic [1:0] skid_write_q;
  logic [2:0] skid_count_q;
  logic       accept_q;
  logic       accept_d1_q;
  logic       accept_d2_q;

  assign incoming = {in_abort, in_end, in_start, in_data};
  assign skid_head = skid_q[skid_read_q];

  // TRANSMIT REGISTER
  logic       depart;
  logic       load_tx;
  logic       skid_empty;
  logic       from_skid;
  logic       to_skid;
  logic       tx_valid_next;
  logic [2:0] skid_count_next;

  assign depart = tx_valid_q & tx_ready;
  assign load_tx = ~tx_valid_q | depart;
  assign skid_empty = skid_count_q == 3'd0;
  assign from_skid = load_tx & ~skid_empty;
  assign to_skid = in_valid & ~(load_tx & skid_empty);
  assign tx_valid_next = ~load_tx | ~skid_empty | in_valid;
  assign skid_count_next = skid_count_q + {2'd0, to_skid} - {2'd0, from_skid};

  always_ff @(posedge clock) begin
    if (reset) begin
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= tx_valid_next;
    end
  end

  // The framing flags are reset, so that no transmit control output is unknown before the first
  // beat. The data bits need no reset.
  always_ff @(posedge clock) begin
    if (from_skid) begin
      tx_data_q <= skid_head.data;
    end else if (load_tx & in_valid) begin
      tx_data_q <= incoming.data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tx_flags_q <= '0;
    end else if (from_skid) begin
      tx_flags_q <= {skid_head.nullify, skid_head.last, skid_head.first};
    end else if (load_tx & in_valid) begin
      tx_flags_q <= {incoming.nullify, incoming.last, incoming.first};
    end
  end

  // SKID BUFFER
  always_ff @(posedge clock) begin
    if (reset) begin
      skid_read_q <= '0;
      skid_write_q <= '0;
      skid_count_q <= '0;
    end else begin
      if (from_skid) begin
        skid_read_q <= skid_read_q + 2'd1;
      end
      if (to_skid) begin
        skid_write_q <= skid_write_q + 2'd1;
      end
      skid_count_q <= skid_count_next;
    end
  end

  always_ff @(posedge clock) begin
    if (to_skid) begin
      skid_q[skid_write_q] <= incoming;
    end
  end

  // FLOW-CONTROL PERMIT
  // Every cycle with accept high counts as a read in flight, whether or not
  // a read was issued.
  logic [2:0] in_flight;
  logic [2:0] occupancy_next;

  assign in_flight = {2'd0, accept_q} + {2'd0, accept_d1_q} + {2'd0, accept_d2_q};
  assign occupancy_next = {2'd0, tx_valid_next} + skid_count_next;

  always_ff @(posedge clock) begin
    if (reset) begin
      accept_q <= 1'b1;
      accept_d1_q <= 1'b1;
      accept_d2_q <= 1'b1;
    end else begin
      accept_q <= (occupancy_next + in_flight) <= ACCEPT_LIMIT;
      accept_d1_q <= accept_q;
      accept_d2_q <= accept_d1_q;
    end
  end

  // OUTPUTS
  assign tx_valid = tx_valid_q;
  assign tx_data = tx_data_q;
  assign tx_start = tx_flags_q[0];
  assign tx_end = tx_flags_q[1];
  assign tx_abort = tx_flags_q[2];
  assign accept = accept_q;
  assign empty = ~tx_valid_q & skid_empty;

endmodule
