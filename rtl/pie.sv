// Path inference engine: four taps into NUM_BANKS join banks, records on one stream.
// The top holds the reset synchronizers and the wiring between units; every unit
// keeps its own registers.

module pie #(
  parameter int NUM_BANKS = 10
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         tap0_clk,
  input  logic         tap0_rst_n,
  input  logic         tap0_desc_valid,
  input  logic [127:0] tap0_desc,
  input  logic         tap1_clk,
  input  logic         tap1_rst_n,
  input  logic         tap1_desc_valid,
  input  logic [127:0] tap1_desc,
  input  logic         tap2_clk,
  input  logic         tap2_rst_n,
  input  logic         tap2_desc_valid,
  input  logic [127:0] tap2_desc,
  input  logic         tap3_clk,
  input  logic         tap3_rst_n,
  input  logic         tap3_desc_valid,
  input  logic [127:0] tap3_desc,

  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [255:0] rec_tdata,
  output logic [31:0]  rec_tkeep,

  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int QUEUE_DEPTH = 12;
  localparam int RECORD_DEPTH = 2;

  // Tap pins as arrays
  logic [3:0]         tap_clk;
  logic [3:0]         tap_rst_n;
  logic [3:0]         tap_desc_valid;
  logic [3:0][127:0]  tap_desc;

  assign tap_clk = {tap3_clk, tap2_clk, tap1_clk, tap0_clk};
  assign tap_rst_n = {tap3_rst_n, tap2_rst_n, tap1_rst_n, tap0_rst_n};
  assign tap_desc_valid = {tap3_desc_valid, tap2_desc_valid, tap1_desc_valid, tap0_desc_valid};
  assign tap_desc = {tap3_desc, tap2_desc, tap1_desc, tap0_desc};

  // Reset synchronizers
  logic       core_reset;
  logic       mgmt_reset;
  logic [3:0] tap_reset;

  pie_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  pie_reset_sync u_mgmt_reset (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .reset (mgmt_reset)
  );

  // Time of day
  logic [39:0] tod;
  logic [39:0] tod_gray;
  logic [39:0] tod_adjustment;

  pie_time_of_day u_time_of_day (
    .clk      (core_clk),
    .reset    (core_reset),
    .tod      (tod),
    .tod_gray (tod_gray)
  );

  // Configuration from the register block
  logic        enable;
  logic [22:0] window;
  logic [31:0] offsets;
  logic        flush_start;
  logic [1:0]  epoch;
  logic        core_ready;

  // Tap slices
  logic [3:0]   request;
  logic [15:0]  request_bank;
  logic [3:0]   grant;
  logic [3:0]   release_valid;
  logic [15:0]  release_bank;
  logic [455:0] release_desc;
  logic [3:0]   accepted_event;
  logic [3:0]   late_event;
  logic [31:0]  drop_gray;
  logic [3:0]   tap_clear_core;
  logic [3:0]   backlog;
  logic [3:0]   clear_ahead;
  logic         credits_spare;

  // Release time
  logic [1:0][39:0] base_pair;
  logic [1:0][39:0] next_pair;
  logic [1:0][39:0] second_pair;
  logic [1:0][23:0] clear_pair;
  logic        clear_deep;
  logic [8:0]  clear_slack;
  logic [23:0] release_before;
  logic        catch_up;
  logic        advance;
  logic        lagging;

  pie_release_time u_release_time (
    .clk              (core_clk),
    .reset            (core_reset),
    .tod              (tod),
    .request          (request),
    .grant            (grant),
    .backlog          (backlog),
    .clear_ahead      (clear_ahead),
    .credits_spare    (credits_spare),
    .base_pair        (base_pair),
    .next_pair        (next_pair),
    .second_pair      (second_pair),
    .clear_pair       (clear_pair),
    .clear_deep       (clear_deep),
    .clear_slack      (clear_slack),
    .release_before   (release_before),
    .catch_up         (catch_up),
    .advance          (advance),
    .lagging          (lagging)
  );

  for (genvar tap = 0; tap < 4; tap++) begin : tap_slice
    logic         write_valid;
    logic [127:0] write_entry;
    logic         side_clear_tap;
    logic         available;
    logic         read_enable;
    logic [127:0] read_data;

    pie_reset_sync u_reset (
      .clk   (tap_clk[tap]),
      .rst_n (tap_rst_n[tap]),
      .reset (tap_reset[tap])
    );

    pie_tap_ingress #(
      .TAP (tap)
    ) u_ingress (
      .clk         (tap_clk[tap]),
      .reset       (tap_reset[tap]),
      .desc_valid  (tap_desc_valid[tap]),
      .desc        (tap_desc[tap]),
      .tod_gray    (tod_gray),
      .enable      (enable),
      .side_clear  (side_clear_tap),
      .write_valid (write_valid),
      .write_entry (write_entry)
    );

    pie_elastic_buffer u_buffer (
      .tap_clk     (tap_clk[tap]),
      .tap_reset   (tap_reset[tap]),
      .write_valid (write_valid),
      .write_entry (write_entry),
      .tap_clear   (side_clear_tap),
      .core_clk    (core_clk),
      .core_reset  (core_reset),
      .core_hold   (~core_ready),
      .core_clear  (tap_clear_core[tap]),
      .available   (available),
      .read_enable (read_enable),
      .read_data   (read_data),
      .drop_gray   (drop_gray[tap*8 +: 8])
    );

    pie_release #(
      .TAP       (tap),
      .NUM_BANKS (NUM_BANKS)
    ) u_release (
      .clk            (core_clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .side_clear     (tap_clear_core[tap]),
      .available      (available),
      .read_enable    (read_enable),
      .read_data      (read_data),
      .base_pair      (base_pair),
      .next_pair      (next_pair),
      .second_pair    (second_pair),
      .clear_pair     (clear_pair),
      .clear_deep     (clear_deep),
      .clear_slack    (clear_slack),
      .catch_up       (catch_up),
      .advance        (advance),
      .lagging        (lagging),
      .offset         (offsets[tap*8 +: 8]),
      .request        (request[tap]),
      .request_bank   (request_bank[tap*4 +: 4]),
      .grant          (grant[tap]),
      .backlog        (backlog[tap]),
      .clear_ahead    (clear_ahead[tap]),
      .out_valid      (release_valid[tap]),
      .out_bank       (release_bank[tap*4 +: 4]),
      .out_desc       (release_desc[tap*114 +: 114]),
      .accepted_event (accepted_event[tap]),
      .late_event     (late_event[tap])
    );
  end

  // Crossbar
  logic [NUM_BANKS*4-1:0] bcast_hit;
  logic [455:0]         bcast_desc;
  logic [NUM_BANKS-1:0] credit_return;

  pie_crossbar #(
    .NUM_BANKS   (NUM_BANKS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_crossbar (
    .clk           (core_clk),
    .reset         (core_reset),
    .request       (request),
    .request_bank  (request_bank),
    .grant         (grant),
    .credits_spare (credits_spare),
    .in_valid      (release_valid),
    .in_bank       (release_bank),
    .in_desc       (release_desc),
    .bcast_hit     (bcast_hit),
    .bcast_desc    (bcast_desc),
    .credit_return (credit_return)
  );

  // Join banks
  logic [NUM_BANKS-1:0]     bank_ready;
  logic [NUM_BANKS-1:0]     record_valid;
  logic [NUM_BANKS*128-1:0] record;
  logic [NUM_BANKS-1:0]     record_pop;
  logic [NUM_BANKS-1:0]     match_event;
  logic [NUM_BANKS-1:0]     insert_event;
  logic [NUM_BANKS-1:0]     eviction_event;
  logic [NUM_BANKS-1:0]     expired_event;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : bank_slice
    pie_join_bank #(
      .BANK         (bank),
      .NUM_BANKS    (NUM_BANKS),
      .QUEUE_DEPTH  (QUEUE_DEPTH),
      .RECORD_DEPTH (RECORD_DEPTH)
    ) u_bank (
      .clk            (core_clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .bcast_hit      (bcast_hit[bank*4 +: 4]),
      .bcast_desc     (bcast_desc),
      .credit_return  (credit_return[bank]),
      .window         (window),
      .epoch          (epoch),
      .flush_start    (flush_start),
      .ready          (bank_ready[bank]),
      .release_time   (release_before),
      .record_valid   (record_valid[bank]),
      .record         (record[bank*128 +: 128]),
      .record_pop     (record_pop[bank]),
      .match_event    (match_event[bank]),
      .insert_event   (insert_event[bank]),
      .eviction_event (eviction_event[bank]),
      .expired_event  (expired_event[bank])
    );
  end

  assign core_ready = &bank_ready;

  // Record stream
  logic [1:0] records_sent;

  pie_record_builder #(
    .NUM_BANKS (NUM_BANKS)
  ) u_record_builder (
    .clk            (core_clk),
    .reset          (core_reset),
    .record_valid   (record_valid),
    .record         (record),
    .record_pop     (record_pop),
    .tod_adjustment (tod_adjustment[23:0]),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .rec_tdata      (rec_tdata),
    .rec_tkeep      (rec_tkeep),
    .records_sent   (records_sent)
  );

  // Registers
  pie_regs #(
    .NUM_BANKS   (NUM_BANKS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_regs (
    .mgmt_clk       (mgmt_clk),
    .mgmt_reset     (mgmt_reset),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .enable         (enable),
    .window         (window),
    .offsets        (offsets),
    .tod            (tod),
    .tod_adjustment (tod_adjustment),
    .flush_start    (flush_start),
    .epoch          (epoch),
    .accepted_event (accepted_event),
    .late_event     (late_event),
    .drop_gray      (drop_gray),
    .tap_clear      (tap_clear_core),
    .match_event    (match_event),
    .insert_event   (insert_event),
    .eviction_event (eviction_event),
    .expired_event  (expired_event),
    .records_sent   (records_sent)
  );

  // Scan chains are stitched in the layout; scan_in is read only there.
  assign scan_out = '0;

endmodule
