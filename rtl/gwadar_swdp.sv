// Top level of the Gwadar-SWDP switch datapath.
module gwadar_swdp #(
  parameter int DESC_ENTRIES = 7
) (
  // PORT 0
  input  logic         rx_clk0,
  input  logic         rst_rx0_n,
  input  logic         rx0_valid,
  input  logic [127:0] rx0_data,
  input  logic         rx0_start,
  input  logic         rx0_end,
  input  logic         rx0_abort,
  output logic         rx0_ready,
  output logic         rx0_np_release,
  output logic         tx0_valid,
  output logic [127:0] tx0_data,
  output logic         tx0_start,
  output logic         tx0_end,
  output logic         tx0_abort,
  input  logic         tx0_ready,
  input  logic         fc0_valid,
  input  logic         fc0_init,
  input  logic [1:0]   fc0_type,
  input  logic [11:0]  fc0_hdr,
  input  logic [15:0]  fc0_data,

  // PORT 1
  input  logic         rx_clk1,
  input  logic         rst_rx1_n,
  input  logic         rx1_valid,
  input  logic [127:0] rx1_data,
  input  logic         rx1_start,
  input  logic         rx1_end,
  input  logic         rx1_abort,
  output logic         rx1_ready,
  output logic         rx1_np_release,
  output logic         tx1_valid,
  output logic [127:0] tx1_data,
  output logic         tx1_start,
  output logic         tx1_end,
  output logic         tx1_abort,
  input  logic         tx1_ready,
  input  logic         fc1_valid,
  input  logic         fc1_init,
  input  logic [1:0]   fc1_type,
  input  logic [11:0]  fc1_hdr,
  input  logic [15:0]  fc1_data,

  // PORT 2
  input  logic         rx_clk2,
  input  logic         rst_rx2_n,
  input  logic         rx2_valid,
  input  logic [127:0] rx2_data,
  input  logic         rx2_start,
  input  logic         rx2_end,
  input  logic         rx2_abort,
  output logic         rx2_ready,
  output logic         rx2_np_release,
  output logic         tx2_valid,
  output logic [127:0] tx2_data,
  output logic         tx2_start,
  output logic         tx2_end,
  output logic         tx2_abort,
  input  logic         tx2_ready,
  input  logic         fc2_valid,
  input  logic         fc2_init,
  input  logic [1:0]   fc2_type,
  input  logic [11:0]  fc2_hdr,
  input  logic [15:0]  fc2_data,

  // PORT 3
  input  logic         rx_clk3,
  input  logic         rst_rx3_n,
  input  logic         rx3_valid,
  input  logic [127:0] rx3_data,
  input  logic         rx3_start,
  input  logic         rx3_end,
  input  logic         rx3_abort,
  output logic         rx3_ready,
  output logic         rx3_np_release,
  output logic         tx3_valid,
  output logic [127:0] tx3_data,
  output logic         tx3_start,
  output logic         tx3_end,
  output logic         tx3_abort,
  input  logic         tx3_ready,
  input  logic         fc3_valid,
  input  logic         fc3_init,
  input  logic [1:0]   fc3_type,
  input  logic [11:0]  fc3_hdr,
  input  logic [15:0]  fc3_data,

  // CORE CLOCK, RESET AND TEST
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // PIN ARRAYS
  logic [3:0]        rx_clock_pin;
  logic [3:0]        rx_reset_n;
  logic [3:0]        rx_valid;
  logic [3:0][127:0] rx_data;
  logic [3:0]        rx_start;
  logic [3:0]        rx_end;
  logic [3:0]        rx_abort;
  logic [3:0]        rx_ready;
  logic [3:0]        rx_np_release;
  logic [3:0]        tx_valid;
  logic [3:0][127:0] tx_data;
  logic [3:0]        tx_start;
  logic [3:0]        tx_end;
  logic [3:0]        tx_abort;
  logic [3:0]        tx_ready;
  logic [3:0]        fc_valid;
  logic [3:0]        fc_init;
  logic [3:0][1:0]   fc_type;
  logic [3:0][11:0]  fc_hdr;
  logic [3:0][15:0]  fc_data;

  assign rx_clock_pin = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_reset_n = {rst_rx3_n, rst_rx2_n, rst_rx1_n, rst_rx0_n};
  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_start = {rx3_start, rx2_start, rx1_start, rx0_start};
  assign rx_end = {rx3_end, rx2_end, rx1_end, rx0_end};
  assign rx_abort = {rx3_abort, rx2_abort, rx1_abort, rx0_abort};
  assign {rx3_ready, rx2_ready, rx1_ready, rx0_ready} = rx_ready;
  assign {rx3_np_release, rx2_np_release, rx1_np_release, rx0_np_release} = rx_np_release;
  assign {tx3_valid, tx2_valid, tx1_valid, tx0_valid} = tx_valid;
  assign {tx3_data, tx2_data, tx1_data, tx0_data} = tx_data;
  assign {tx3_start, tx2_start, tx1_start, tx0_start} = tx_start;
  assign {tx3_end, tx2_end, tx1_end, tx0_end} = tx_end;
  assign {tx3_abort, tx2_abort, tx1_abort, tx0_abort} = tx_abort;
  assign tx_ready = {tx3_ready, tx2_ready, tx1_ready, tx0_ready};
  assign fc_valid = {fc3_valid, fc2_valid, fc1_valid, fc0_valid};
  assign fc_init = {fc3_init, fc2_init, fc1_init, fc0_init};
  assign fc_type = {fc3_type, fc2_type, fc1_type, fc0_type};
  assign fc_hdr = {fc3_hdr, fc2_hdr, fc1_hdr, fc0_hdr};
  assign fc_data = {fc3_data, fc2_data, fc1_data, fc0_data};

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // CORE CLOCK AND RESET
  logic core_clock;
  logic core_reset;

  swdp_clock_mux u_core_clock_mux (
    .functional_clock (clk_core),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (core_clock)
  );

  swdp_reset_sync u_core_reset_sync (
    .clock   (core_clock),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  // UNIT CONNECTIONS
  logic [3:0]        gclk_port;
  logic              gclk_xbar;
  logic [3:0]        en_port_dup;
  logic              en_xbar_dup;

  logic [3:0]        req_valid;
  logic [3:0][2:0]   req_dest;
  logic [3:0][2:0]   req_class_hot;
  logic [3:0][8:0]   req_data_credits;
  logic [3:0]        req_single;
  logic [3:0]        req_cut_through;
  logic [3:0]        grant;
  logic [3:0]        park_req_valid;
  logic [3:0][2:0]   park_req_dest;
  logic [3:0][8:0]   park_req_data_credits;
  logic [3:0]        park_req_single;
  logic [3:0]        park_grant;
  logic [3:0]        read_permit;
  logic [3:0]        last_read;
  logic [3:0]        last_abort;

  logic [3:0]        beat_valid;
  logic [3:0][127:0] beat_data;
  logic [3:0]        beat_start;
  logic [3:0]        beat_end;
  logic [3:0]        beat_abort;
  logic [3:0][2:0]   beat_dest;
  logic [3:0][1:0]   beat_kind;

  logic [3:0]        xbar_valid;
  logic [3:0][127:0] xbar_data;
  logic [3:0]        xbar_start;
  logic [3:0]        xbar_end;
  logic [3:0]        xbar_abort;

  logic [3:0]        egress_accept;
  logic [3:0]        egress_empty;
  logic [3:0]        egress_active;
  logic [3:0]        ingress_busy;
  logic [3:0]        ingress_xbar_wanted;
  logic [3:0][3:0]   ingress_egress_wanted;
  logic [3:0]        unroutable;

  logic [3:0]        credit_valid;
  logic [3:0]        credit_init;
  logic [3:0][1:0]   credit_type;
  logic [3:0][11:0]  credit_hdr;
  logic [3:0][15:0]  credit_data;
  logic              credit_busy;
  logic              alloc_busy;
  logic              xbar_busy;

  logic              sink_valid;
  logic [127:0]      sink_data;
  logic              sink_start;
  logic              sink_end;
  logic              sink_abort;
  logic [1:0]        sink_source;
  logic [1:0]        sink_kind;

  logic              cfg_taken;
  logic [2:0]        cfg_accept;
  logic              bcast_hold;
  logic              cfg_cpl_req_valid;
  logic [1:0]        cfg_cpl_req_dest;
  logic [8:0]        cfg_cpl_req_data_credits;
  logic              cfg_cpl_req_single;
  logic              cfg_cpl_grant;
  logic              cfg_posted_req_valid;
  logic [1:0]        cfg_posted_req_dest;
  logic              cfg_posted_req_single;
  logic              cfg_posted_grant;
  logic              cfg_read_permit;
  logic              cfg_last_read;
  logic              cfg_beat_valid;
  logic [127:0]      cfg_beat_data;
  logic              cfg_beat_start;
  logic              cfg_beat_end;
  logic [1:0]        cfg_beat_dest;

  logic [3:1][7:0]   secondary_bus;
  logic [3:1][7:0]   subordinate_bus;
  logic [3:1][11:0]  memory_base;
  logic [3:1][11:0]  memory_limit;
  logic [3:1][43:0]  prefetch_base;
  logic [3:1][43:0]  prefetch_limit;

  // PORTS
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic                           rx_clock;
    logic                           rx_core_reset;
    logic                           rx_flush;
    logic                           sram_wen;
    logic [6:0]                     sram_waddr;
    logic [127:0]                   sram_wdata;
    logic                           sram_ren;
    logic [6:0]                     sram_raddr;
    logic [127:0]                   sram_rdata;
    logic [7:0]                     write_gray;
    logic [7:0]                     write_gray_sync;
    logic [DESC_ENTRIES-1:0][127:0] slot_header;
    logic [DESC_ENTRIES-1:0]        slot_abort;
    logic [7:0]                     freed_gray;
    logic [7:0]                     freed_gray_sync;
    logic [1:0]                     release_gray;
    logic [1:0]                     release_gray_sync;

    // RECEIVE CLOCK AND RESETS
    swdp_clock_mux u_rx_clock_mux (
      .functional_clock (rx_clock_pin[p]),
      .scan_clock       (scan_clk),
      .test_mode        (test_mode),
      .clock            (rx_clock)
    );

    swdp_reset_sync u_rx_reset_sync (
      .clock   (rx_clock),
      .reset_n (rx_reset_n[p]),
      .reset   (rx_flush)
    );

    swdp_reset_sync u_rx_core_reset_sync (
      .clock   (rx_clock),
      .reset_n (rst_core_n),
      .reset   (rx_core_reset)
    );

    // RECEIVE FRONT END AND BUFFER
    swdp_rx_front #(
      .DESC_ENTRIES (DESC_ENTRIES)
    ) u_rx_front (
      .clock             (rx_clock),
      .core_reset        (rx_core_reset),
      .flush             (rx_flush),
      .rx_valid          (rx_valid[p]),
      .rx_data           (rx_data[p]),
      .rx_start          (rx_start[p]),
      .rx_end            (rx_end[p]),
      .rx_abort          (rx_abort[p]),
      .rx_ready          (rx_ready[p]),
      .rx_np_release     (rx_np_release[p]),
      .sram_wen          (sram_wen),
      .sram_waddr        (sram_waddr),
      .sram_wdata        (sram_wdata),
      .write_gray_q      (write_gray),
      .slot_header_q     (slot_header),
      .slot_abort_q      (slot_abort),
      .freed_gray_sync   (freed_gray_sync),
      .release_gray_sync (release_gray_sync)
    );

    swdp_sram_pair u_sram_pair (
      .wclk  (rx_clock),
      .wen   (sram_wen),
      .waddr (sram_waddr),
      .wdata (sram_wdata),
      .rclk  (gclk_port[p]),
      .ren   (sram_ren),
      .raddr (sram_raddr),
      .rdata (sram_rdata)
    );

    // POINTER CROSSINGS
    swdp_sync #(
      .WIDTH (8)
    ) u_write_sync (
      .clock    (core_clock),
      .data_in  (write_gray),
      .data_out (write_gray_sync)
    );

    swdp_sync #(
      .WIDTH (8)
    ) u_freed_sync (
      .clock    (rx_clock),
      .data_in  (freed_gray),
      .data_out (freed_gray_sync)
    );

    swdp_sync #(
      .WIDTH (2)
    ) u_release_sync (
      .clock    (rx_clock),
      .data_in  (release_gray),
      .data_out (release_gray_sync)
    );

    // INGRESS AND EGRESS
    swdp_ingress #(
      .PORT         (p),
      .DESC_ENTRIES (DESC_ENTRIES)
    ) u_ingress (
      .clock            (gclk_port[p]),
      .reset            (core_reset),
      .write_gray_sync  (write_gray_sync),
      .slot_header      (slot_header),
      .slot_abort       (slot_abort),
      .freed_gray_q     (freed_gray),
      .release_gray_q   (release_gray),
      .sram_ren         (sram_ren),
      .sram_raddr       (sram_raddr),
      .sram_rdata       (sram_rdata),
      .secondary_bus    (secondary_bus),
      .subordinate_bus  (subordinate_bus),
      .memory_base      (memory_base),
      .memory_limit     (memory_limit),
      .prefetch_base    (prefetch_base),
      .prefetch_limit   (prefetch_limit),
      .bcast_hold       ((p == 0) & bcast_hold),
      .cfg_taken        ((p == 0) & cfg_taken),
      .req_valid        (req_valid[p]),
      .req_dest         (req_dest[p]),
      .req_class_hot    (req_class_hot[p]),
      .req_data_credits (req_data_credits[p]),
      .req_single       (req_single[p]),
      .req_cut_through  (req_cut_through[p]),
      .grant            (grant[p]),
      .park_req_valid        (park_req_valid[p]),
      .park_req_dest         (park_req_dest[p]),
      .park_req_data_credits (park_req_data_credits[p]),
      .park_req_single       (park_req_single[p]),
      .park_grant            (park_grant[p]),
      .read_permit      (read_permit[p]),
      .last_read        (last_read[p]),
      .last_abort       (last_abort[p]),
      .beat_valid       (beat_valid[p]),
      .beat_data        (beat_data[p]),
      .beat_start       (beat_start[p]),
      .beat_end         (beat_end[p]),
      .beat_abort       (beat_abort[p]),
      .beat_dest        (beat_dest[p]),
      .beat_kind        (beat_kind[p]),
      .busy             (ingress_busy[p]),
      .xbar_wanted      (ingress_xbar_wanted[p]),
      .egress_wanted    (ingress_egress_wanted[p]),
      .unroutable       (unroutable[p])
    );

    swdp_egress u_egress (
      .clock    (gclk_port[p]),
      .reset    (core_reset),
      .in_valid (xbar_valid[p]),
      .in_data  (xbar_data[p]),
      .in_start (xbar_start[p]),
      .in_end   (xbar_end[p]),
      .in_abort (xbar_abort[p]),
      .tx_valid (tx_valid[p]),
      .tx_data  (tx_data[p]),
      .tx_start (tx_start[p]),
      .tx_end   (tx_end[p]),
      .tx_abort (tx_abort[p]),
      .tx_ready (tx_ready[p]),
      .accept   (egress_accept[p]),
      .empty    (egress_empty[p])
    );
  end

  // CREDIT RETURNS
  swdp_credit_input u_credit_input (
    .clock        (core_clock),
    .reset        (core_reset),
    .fc_valid     (fc_valid),
    .fc_init      (fc_init),
    .fc_type      (fc_type),
    .fc_hdr       (fc_hdr),
    .fc_data      (fc_data),
    .credit_valid (credit_valid),
    .credit_init  (credit_init),
    .credit_type  (credit_type),
    .credit_hdr   (credit_hdr),
    .credit_data  (credit_data),
    .busy         (credit_busy)
  );

  // ALLOCATOR AND CROSSBAR
  swdp_alloc u_alloc (
    .clock                (gclk_xbar),
    .reset                (core_reset),
    .en_xbar_dup          (en_xbar_dup),
    .en_port_dup          (en_port_dup),
    .req_valid            (req_valid),
    .req_dest             (req_dest),
    .req_class_hot        (req_class_hot),
    .req_data_credits     (req_data_credits),
    .req_single           (req_single),
    .req_cut_through      (req_cut_through),
    .grant                (grant),
    .park_req_valid       (park_req_valid),
    .park_req_dest        (park_req_dest),
    .park_req_data_credits (park_req_data_credits),
    .park_req_single      (park_req_single),
    .park_grant           (park_grant),
    .read_permit          (read_permit),
    .last_read            (last_read),
    .last_abort           (last_abort),
    .cfg_cpl_req_valid    (cfg_cpl_req_valid),
    .cfg_cpl_req_dest     (cfg_cpl_req_dest),
    .cfg_cpl_req_data_credits (cfg_cpl_req_data_credits),
    .cfg_cpl_req_single   (cfg_cpl_req_single),
    .cfg_cpl_grant        (cfg_cpl_grant),
    .cfg_posted_req_valid (cfg_posted_req_valid),
    .cfg_posted_req_dest  (cfg_posted_req_dest),
    .cfg_posted_req_single (cfg_posted_req_single),
    .cfg_posted_grant     (cfg_posted_grant),
    .cfg_last_read        (cfg_last_read),
    .cfg_read_permit      (cfg_read_permit),
    .cfg_accept           (cfg_accept),
    .cfg_taken            (cfg_taken),
    .egress_accept        (egress_accept),
    .egress_empty         (egress_empty),
    .credit_valid         (credit_valid),
    .credit_init          (credit_init),
    .credit_type          (credit_type),
    .credit_hdr           (credit_hdr),
    .credit_data          (credit_data),
    .busy                 (alloc_busy),
    .egress_active        (egress_active)
  );

  swdp_xbar u_xbar (
    .clock       (gclk_xbar),
    .reset       (core_reset),
    .in_valid    (beat_valid),
    .in_data     (beat_data),
    .in_start    (beat_start),
    .in_end      (beat_end),
    .in_abort    (beat_abort),
    .in_dest     (beat_dest),
    .in_kind     (beat_kind),
    .cfg_valid   (cfg_beat_valid),
    .cfg_data    (cfg_beat_data),
    .cfg_start   (cfg_beat_start),
    .cfg_end     (cfg_beat_end),
    .cfg_dest    (cfg_beat_dest),
    .out_valid   (xbar_valid),
    .out_data    (xbar_data),
    .out_start   (xbar_start),
    .out_end     (xbar_end),
    .out_abort   (xbar_abort),
    .sink_valid  (sink_valid),
    .sink_data   (sink_data),
    .sink_start  (sink_start),
    .sink_end    (sink_end),
    .sink_abort  (sink_abort),
    .sink_source (sink_source),
    .sink_kind   (sink_kind),
    .busy        (xbar_busy)
  );

  // CONFIGURATION UNIT
  swdp_config u_config (
    .clock                (core_clock),
    .reset                (core_reset),
    .in_valid             (sink_valid),
    .in_data              (sink_data),
    .in_start             (sink_start),
    .in_end               (sink_end),
    .in_abort             (sink_abort),
    .in_source            (sink_source),
    .in_kind              (sink_kind),
    .cfg_taken            (cfg_taken),
    .cfg_accept           (cfg_accept),
    .bcast_hold           (bcast_hold),
    .cpl_req_valid        (cfg_cpl_req_valid),
    .cpl_req_dest         (cfg_cpl_req_dest),
    .cpl_req_data_credits (cfg_cpl_req_data_credits),
    .cpl_req_single       (cfg_cpl_req_single),
    .cpl_grant            (cfg_cpl_grant),
    .posted_req_valid     (cfg_posted_req_valid),
    .posted_req_dest      (cfg_posted_req_dest),
    .posted_req_single    (cfg_posted_req_single),
    .posted_grant         (cfg_posted_grant),
    .cfg_read_permit      (cfg_read_permit),
    .cfg_last_read        (cfg_last_read),
    .beat_valid           (cfg_beat_valid),
    .beat_data            (cfg_beat_data),
    .beat_start           (cfg_beat_start),
    .beat_end             (cfg_beat_end),
    .beat_dest            (cfg_beat_dest),
    .unroutable           (unroutable),
    .secondary_bus        (secondary_bus),
    .subordinate_bus      (subordinate_bus),
    .memory_base          (memory_base),
    .memory_limit         (memory_limit),
    .prefetch_base        (prefetch_base),
    .prefetch_limit       (prefetch_limit)
  );

  // REGION ENABLES
  logic [3:0] port_busy;
  logic [3:0] port_wake;
  logic       xbar_region_busy;
  logic       xbar_region_wake;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      port_busy[d] = ingress_busy[d] | ~egress_empty[d] | egress_active[d];
      port_wake[d] = (cfg_cpl_req_valid & (cfg_cpl_req_dest == 2'(d)))
                   | (cfg_posted_req_valid & (cfg_posted_req_dest == 2'(d)));
      for (int i = 0; i < 4; i++) begin
        port_wake[d] = port_wake[d] | ingress_egress_wanted[i][d];
      end
    end
  end

  assign xbar_region_busy = alloc_busy | xbar_busy | credit_busy;
  assign xbar_region_wake = (ingress_xbar_wanted != '0) | cfg_cpl_req_valid | cfg_posted_req_valid;

  swdp_clock_ctrl u_clock_ctrl (
    .clock       (core_clock),
    .reset       (core_reset),
    .scan_enable (scan_en),
    .port_busy   (port_busy),
    .port_wake   (port_wake),
    .xbar_busy   (xbar_region_busy),
    .xbar_wake   (xbar_region_wake),
    .gclk_port   (gclk_port),
    .gclk_xbar   (gclk_xbar),
    .en_port_dup (en_port_dup),
    .en_xbar_dup (en_xbar_dup)
  );

endmodule
