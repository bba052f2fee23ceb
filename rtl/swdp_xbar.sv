// Registered 4x4 crossbar with a narrow fifth output to the configuration unit.
module swdp_xbar (
  input  logic              clock,
  input  logic              reset,

  // INGRESS READ DATA REGISTERS
  input  logic [3:0]        in_valid,
  input  logic [3:0][127:0] in_data,
  input  logic [3:0]        in_start,
  input  logic [3:0]        in_end,
  input  logic [3:0]        in_abort,
  input  logic [3:0][2:0]   in_dest,
  input  logic [3:0][1:0]   in_kind,

  // CONFIGURATION UNIT BEAT REGISTER
  input  logic              cfg_valid,
  input  logic [127:0]      cfg_data,
  input  logic              cfg_start,
  input  logic              cfg_end,
  input  logic [1:0]        cfg_dest,

  // EGRESS OUTPUTS
  output logic [3:0]        out_valid,
  output logic [3:0][127:0] out_data,
  output logic [3:0]        out_start,
  output logic [3:0]        out_end,
  output logic [3:0]        out_abort,

  // CONFIGURATION UNIT OUTPUT
  output logic              sink_valid,
  output logic [127:0]      sink_data,
  output logic              sink_start,
  output logic              sink_end,
  output logic              sink_abort,
  output logic [1:0]        sink_source,
  output logic [1:0]        sink_kind,

  output logic              busy
);

  // CONFIGURATION BEAT ALIGNMENT
  // The configuration unit registers its beat's source at the grant edge, one
  // cycle ahead of a buffer read, so one register here puts both on the same
  // timing.
  logic         cfg_valid_q;
  logic [127:0] cfg_data_q;
  logic         cfg_start_q;
  logic         cfg_end_q;
  logic [1:0]   cfg_dest_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (cfg_valid) begin
      cfg_data_q <= cfg_data;
      cfg_start_q <= cfg_start;
      cfg_end_q <= cfg_end;
      cfg_dest_q <= cfg_dest;
    end
  end

  // EGRESS SELECT
  // The allocator grants each output to one source at a time, so the select
  // is one-hot and an AND-OR mux is enough.
  logic [3:0][4:0] hit;
  logic [3:0]      hit_any;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < 4; i++) begin
        hit[d][i] = in_valid[i] & (in_dest[i] == 3'(d));
      end
      hit[d][4] = cfg_valid_q & (cfg_dest_q == 2'(d));
      hit_any[d] = hit[d] != 5'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= '0;
    end else begin
      out_valid <= hit_any;
    end
  end

  logic [3:0][127:0] select_data;
  logic [3:0]        select_start;
  logic [3:0]        select_end;
  logic [3:0]        select_abort;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      select_data[d] = {128{hit[d][4]}} & cfg_data_q;
      select_start[d] = hit[d][4] & cfg_start_q;
      select_end[d] = hit[d][4] & cfg_end_q;
      select_abort[d] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        select_data[d] = select_data[d] | ({128{hit[d][i]}} & in_data[i]);
        select_start[d] = select_start[d] | (hit[d][i] & in_start[i]);
        select_end[d] = select_end[d] | (hit[d][i] & in_end[i]);
        select_abort[d] = select_abort[d] | (hit[d][i] & in_abort[i]);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int d = 0; d < 4; d++) begin
      if (hit_any[d]) begin
        out_data[d] <= select_data[d];
        out_start[d] <= select_start[d];
        out_end[d] <= select_end[d];
        out_abort[d] <= select_abort[d];
      end
    end
  end

  // CONFIGURATION UNIT SELECT
  logic [3:0] sink_hit;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sink_hit[i] = in_valid[i] & (in_dest[i] == 3'd4);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sink_valid <= 1'b0;
    end else begin
      sink_valid <= sink_hit != 4'd0;
    end
  end

  logic [127:0] sink_select_data;
  logic         sink_select_start;
  logic         sink_select_end;
  logic         sink_select_abort;
  logic [1:0]   sink_select_source;
  logic [1:0]   sink_select_kind;

  always_comb begin
    sink_select_data = '0;
    sink_select_start = 1'b0;
    sink_select_end = 1'b0;
    sink_select_abort = 1'b0;
    sink_select_source = 2'd0;
    sink_select_kind = 2'd0;
    for (int i = 0; i < 4; i++) begin
      sink_select_data = sink_select_data | ({128{sink_hit[i]}} & in_data[i]);
      sink_select_start = sink_select_start | (sink_hit[i] & in_start[i]);
      sink_select_end = sink_select_end | (sink_hit[i] & in_end[i]);
      sink_select_abort = sink_select_abort | (sink_hit[i] & in_abort[i]);
      sink_select_source = sink_select_source | ({2{sink_hit[i]}} & 2'(i));
      sink_select_kind = sink_select_kind | ({2{sink_hit[i]}} & in_kind[i]);
    end
  end

  always_ff @(posedge clock) begin
    if (sink_hit != 4'd0) begin
      sink_data <= sink_select_data;
      sink_start <= sink_select_start;
      sink_end <= sink_select_end;
      sink_abort <= sink_select_abort;
      sink_source <= sink_select_source;
      sink_kind <= sink_select_kind;
    end
  end

  assign busy = cfg_valid_q | (out_valid != '0) | sink_valid;

endmodule
