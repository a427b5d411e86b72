// Register block. The management port on mgmt_clk is a four-phase handshake, and we pass
// every access into the core domain over a second four-phase request and acknowledge pair.
// Address, data and read data are held in registers while the request or acknowledge bit
// crosses, so only those two bits go through synchronizers. Configuration, epoch, time-of-day
// adjustment and the counters live in the core domain, and the counters sit behind one clock
// gate.

module pie_regs #(
  parameter int NUM_BANKS = 8,
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                 mgmt_clk,
  input  logic                 mgmt_reset,
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic                 core_ready,

  output logic                 enable,
  output logic [22:0]          window,
  output logic [31:0]          offsets,
  input  logic [39:0]          tod,
  output logic [39:0]          tod_adjustment,
  output logic                 flush_start,
  output logic [1:0]           epoch,

  input  logic [3:0]           accepted_event,
  input  logic [3:0]           late_event,
  input  logic [31:0]          drop_gray,
  input  logic [3:0]           tap_clear,
  input  logic [NUM_BANKS-1:0] match_event,
  input  logic [NUM_BANKS-1:0] insert_event,
  input  logic [NUM_BANKS-1:0] eviction_event,
  input  logic [NUM_BANKS-1:0] expired_event,
  input  logic [1:0]           records_sent
);

  // register map
  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS     = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h008;
  localparam logic [11:0] WINDOW_ADDRESS      = 12'h00C;
  localparam logic [11:0] OFFSET_ADDRESS      = 12'h010;
  localparam logic [11:0] TOD_LOAD_LO_ADDRESS = 12'h020;
  localparam logic [11:0] TOD_LOAD_HI_ADDRESS = 12'h024;
  localparam logic [11:0] TOD_LO_ADDRESS      = 12'h028;
  localparam logic [11:0] TOD_HI_ADDRESS      = 12'h02C;
  localparam logic [11:0] PARAMS_ADDRESS      = 12'h030;
  localparam logic [11:0] TAP_COUNTER_ADDRESS = 12'h040;
  localparam logic [11:0] MATCHES_ADDRESS     = 12'h080;
  localparam logic [11:0] INSERTS_ADDRESS     = 12'h084;
  localparam logic [11:0] EVICTIONS_ADDRESS   = 12'h088;
  localparam logic [11:0] EXPIRED_ADDRESS     = 12'h08C;
  localparam logic [11:0] RECORDS_ADDRESS     = 12'h090;

  localparam logic [31:0] ID_VALUE     = 32'h5049_4501;
  localparam logic [22:0] WINDOW_RESET = 23'h10_0000;
  localparam logic [31:0] PARAMS_VALUE = {16'h0, 8'(QUEUE_DEPTH), 4'h0, 4'(NUM_BANKS)};

  // management domain

  logic        mgmt_reset_q;
  logic        mgmt_request;
  logic        acknowledge_seen;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic [31:0] core_read_data;
  logic        core_acknowledge;

  logic request_start;
  logic request_done;

  assign request_start = reg_req & ~reg_ack & ~mgmt_request & ~acknowledge_seen & ~mgmt_reset_q;
  assign request_done  = mgmt_request & acknowledge_seen;

  always_ff @(posedge mgmt_clk) begin
    mgmt_reset_q <= mgmt_reset;
  end

  // request and port acknowledge
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset_q) begin
      mgmt_request <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      if (request_start) mgmt_request <= 1'b1;
      if (request_done)  mgmt_request <= 1'b0;

      if (request_done)  reg_ack <= 1'b1;
      else if (!reg_req) reg_ack <= 1'b0;
    end
  end

  // held access and returned data
  always_ff @(posedge mgmt_clk) begin
    if (request_start) begin
      held_write   <= reg_we;
      held_address <= reg_addr;
      held_data    <= reg_wdata;
    end
    if (request_done) reg_rdata <= core_read_data;
  end

  pie_sync #(.WIDTH(1)) acknowledge_sync (
    .clk (mgmt_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_seen)
  );

  // core domain

  logic core_reset_q;
  logic ready_q;
  logic request_seen;

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset;
    ready_q      <= core_ready & ~core_reset_q;
  end

  pie_sync #(.WIDTH(1)) request_sync (
    .clk (core_clk),
    .d   (mgmt_request),
    .q   (request_seen)
  );

  // access handshake
  logic        access_pending;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic        access_start;

  assign access_start = request_seen & ~core_acknowledge & ~access_pending & ready_q & ~core_reset_q;

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      access_pending   <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      access_pending <= access_start;
      if (access_pending)     core_acknowledge <= 1'b1;
      else if (!request_seen) core_acknowledge <= 1'b0;
    end
  end

  // The held registers have been stable for two core edges when the synchronized request
  // starts the access, so they are sampled here without a synchronizer.
  always_ff @(posedge core_clk) begin
    if (access_start) begin
      access_write   <= held_write;
      access_address <= held_address;
      access_data    <= held_data;
    end
  end

  logic access_read;
  logic access_store;

  assign access_read  = access_pending & ~access_write;
  assign access_store = access_pending & access_write & ~core_reset_q;

  // configuration
  logic [3:0][7:0] offset_q;
  logic [31:0]     tod_load_low;
  logic [7:0]      tod_load_high;
  logic            tod_load;
  logic [7:0]      snapshot_high;
  logic            counters_clear;
  logic [39:0]     reported_time;

  always_ff @(posedge core_clk) begin
    flush_start    <= 1'b0;
    tod_load       <= 1'b0;
    counters_clear <= 1'b0;

    if (access_store) begin
      case (access_address)
        CONTROL_ADDRESS: begin
          enable         <= access_data[0];
          tod_load       <= access_data[2];
          counters_clear <= access_data[3];
          if (access_data[1]) begin
            epoch       <= epoch + 2'd1;
            flush_start <= 1'b1;
          end
        end
        WINDOW_ADDRESS:          window        <= access_data[22:0];
        OFFSET_ADDRESS + 12'h0:  offset_q[0]   <= access_data[7:0];
        OFFSET_ADDRESS + 12'h4:  offset_q[1]   <= access_data[7:0];
        OFFSET_ADDRESS + 12'h8:  offset_q[2]   <= access_data[7:0];
        OFFSET_ADDRESS + 12'hC:  offset_q[3]   <= access_data[7:0];
        TOD_LOAD_LO_ADDRESS:     tod_load_low  <= access_data;
        TOD_LOAD_HI_ADDRESS:     tod_load_high <= access_data[7:0];
        default: ;
      endcase
    end

    if (access_read && access_address == TOD_LO_ADDRESS) snapshot_high <= reported_time[39:32];

    if (core_reset_q) begin
      enable         <= 1'b0;
      window         <= WINDOW_RESET;
      offset_q       <= '0;
      tod_load_low   <= '0;
      tod_load_high  <= '0;
      snapshot_high  <= '0;
      epoch          <= '0;
      flush_start    <= 1'b0;
      tod_load       <= 1'b0;
      counters_clear <= 1'b0;
    end
  end

  assign offsets = offset_q;

  // time-of-day adjustment
  // The count itself never loads. Adding ~tod (-tod - 1) makes tod + adjustment equal the
  // loaded value in the cycle after the load pulse, where a loaded counter would have shown it.
  always_ff @(posedge core_clk) begin
    if (core_reset_q)
      tod_adjustment <= '0;
    else if (tod_load)
      tod_adjustment <= {tod_load_high, tod_load_low} + ~tod;
  end

  assign reported_time = tod + tod_adjustment;

  // event registers
  logic                 reset_mask;
  logic [3:0]           accepted_q;
  logic [3:0]           late_q;
  logic [1:0]           records_q;
  logic [NUM_BANKS-1:0] match_q;
  logic [NUM_BANKS-1:0] insert_q;
  logic [NUM_BANKS-1:0] eviction_q;
  logic [NUM_BANKS-1:0] expired_q;

  assign reset_mask = ~core_reset_q;

  always_ff @(posedge core_clk) begin
    accepted_q <= accepted_event & {4{reset_mask}};
    late_q     <= late_event & {4{reset_mask}};
    records_q  <= records_sent & {2{reset_mask}};
    match_q    <= match_event & {NUM_BANKS{reset_mask}};
    insert_q   <= insert_event & {NUM_BANKS{reset_mask}};
    eviction_q <= eviction_event & {NUM_BANKS{reset_mask}};
    expired_q  <= expired_event & {NUM_BANKS{reset_mask}};
  end

  // bank event population count
  function automatic logic [4:0] population(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) pairs[i]  = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 4; i++) quads[i]  = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    for (int i = 0; i < 2; i++) octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  logic [3:0] accepted_step;
  logic [3:0] late_step;
  logic [1:0] records_step;
  logic [4:0] match_step;
  logic [4:0] insert_step;
  logic [4:0] eviction_step;
  logic [4:0] expired_step;

  // The bank population count takes a register stage of its own, and we delay the other
  // events to match, so every counter moves two cycles after the event arrives.
  always_ff @(posedge core_clk) begin
    accepted_step <= accepted_q;
    late_step     <= late_q;
    records_step  <= records_q;
    match_step    <= population(16'(match_q));
    insert_step   <= population(16'(insert_q));
    eviction_step <= population(16'(eviction_q));
    expired_step  <= population(16'(expired_q));
  end

  // drop counts
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [3:0][7:0] drop_sample;
  logic [3:0][7:0] drop_last;
  logic [3:0][7:0] drop_step;
  logic [3:0]      drop_clear;
  logic [3:0]      drop_was_clear;
  logic [3:0]      drop_counting;
  logic [3:0]      drop_change;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) drop_sample[i] <= gray_to_binary(drop_gray[i*8 +: 8]);
    drop_clear <= tap_clear | {4{core_reset_q}};
  end

  // The first sample after a clear only reloads the copy, so a count cleared by a reset
  // never shows up as drops.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      drop_counting[i] = ~drop_clear[i] & ~drop_was_clear[i];
      drop_change[i]   = drop_counting[i] & (drop_sample[i] != drop_last[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    drop_last      <= drop_sample;
    drop_was_clear <= drop_clear;
    for (int i = 0; i < 4; i++)
      drop_step[i] <= drop_counting[i] ? drop_sample[i] - drop_last[i] : 8'd0;
  end

  // counter clock gate
  logic counter_activity;
  logic counter_clock;

  always_ff @(posedge core_clk) begin
    counter_activity <= |{accepted_q, late_q, records_q, match_q, insert_q, eviction_q,
                          expired_q, drop_change};
  end

  pie_clock_gate counter_gate (
    .clk         (core_clk),
    .enable      (core_reset_q | counters_clear | counter_activity),
    .test_enable (scan_en),
    .gated_clk   (counter_clock)
  );

  // counters
  logic [3:0][31:0] accepted_count;
  logic [3:0][31:0] dropped_count;
  logic [3:0][31:0] late_count;
  logic [31:0]      match_count;
  logic [31:0]      insert_count;
  logic [31:0]      eviction_count;
  logic [31:0]      expired_count;
  logic [31:0]      record_count;

  always_ff @(posedge counter_clock) begin
    if (core_reset_q || counters_clear) begin
      accepted_count <= '0;
      dropped_count  <= '0;
      late_count     <= '0;
      match_count    <= '0;
      insert_count   <= '0;
      eviction_count <= '0;
      expired_count  <= '0;
      record_count   <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        accepted_count[i] <= accepted_count[i] + 32'(accepted_step[i]);
        dropped_count[i]  <= dropped_count[i] + 32'(drop_step[i]);
        late_count[i]     <= late_count[i] + 32'(late_step[i]);
      end
      match_count    <= match_count + 32'(match_step);
      insert_count   <= insert_count + 32'(insert_step);
      eviction_count <= eviction_count + 32'(eviction_step);
      expired_count  <= expired_count + 32'(expired_step);
      record_count   <= record_count + 32'(records_step);
    end
  end

  // read data
  logic [31:0] read_value;

  // STATUS bit 1 (flush busy) reads 0: a flush clears every entry's hold state in the
  // core cycle after the write, before the port acknowledges it.
  always_comb begin
    case (access_address)
      ID_ADDRESS:                    read_value = ID_VALUE;
      CONTROL_ADDRESS:               read_value = {31'h0, enable};
      STATUS_ADDRESS:                read_value = {24'h0, epoch, ~drop_clear, 1'b0, ready_q};
      WINDOW_ADDRESS:                read_value = {9'h0, window};
      OFFSET_ADDRESS + 12'h0:        read_value = {24'h0, offset_q[0]};
      OFFSET_ADDRESS + 12'h4:        read_value = {24'h0, offset_q[1]};
      OFFSET_ADDRESS + 12'h8:        read_value = {24'h0, offset_q[2]};
      OFFSET_ADDRESS + 12'hC:        read_value = {24'h0, offset_q[3]};
      TOD_LOAD_LO_ADDRESS:           read_value = tod_load_low;
      TOD_LOAD_HI_ADDRESS:           read_value = {24'h0, tod_load_high};
      TOD_LO_ADDRESS:                read_value = reported_time[31:0];
      TOD_HI_ADDRESS:                read_value = {24'h0, snapshot_high};
      PARAMS_ADDRESS:                read_value = PARAMS_VALUE;
      TAP_COUNTER_ADDRESS + 12'h000: read_value = accepted_count[0];
      TAP_COUNTER_ADDRESS + 12'h004: read_value = dropped_count[0];
      TAP_COUNTER_ADDRESS + 12'h008: read_value = late_count[0];
      TAP_COUNTER_ADDRESS + 12'h010: read_value = accepted_count[1];
      TAP_COUNTER_ADDRESS + 12'h014: read_value = dropped_count[1];
      TAP_COUNTER_ADDRESS + 12'h018: read_value = late_count[1];
      TAP_COUNTER_ADDRESS + 12'h020: read_value = accepted_count[2];
      TAP_COUNTER_ADDRESS + 12'h024: read_value = dropped_count[2];
      TAP_COUNTER_ADDRESS + 12'h028: read_value = late_count[2];
      TAP_COUNTER_ADDRESS + 12'h030: read_value = accepted_count[3];
      TAP_COUNTER_ADDRESS + 12'h034: read_value = dropped_count[3];
      TAP_COUNTER_ADDRESS + 12'h038: read_value = late_count[3];
      MATCHES_ADDRESS:               read_value = match_count;
      INSERTS_ADDRESS:               read_value = insert_count;
      EVICTIONS_ADDRESS:             read_value = eviction_count;
      EXPIRED_ADDRESS:               read_value = expired_count;
      RECORDS_ADDRESS:               read_value = record_count;
      default:                       read_value = 32'h0;
    endcase
  end

  // Loaded with the acknowledge and held until the request is gone, so the management
  // side samples it without a synchronizer.
  always_ff @(posedge core_clk) begin
    if (access_pending) core_read_data <= access_write ? 32'h0 : read_value;
  end

endmodule
