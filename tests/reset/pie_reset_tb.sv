// Four-state reset testbench of the pie netlist
`timescale 1ps / 1ps

module pie_reset_tb;

  localparam int CORE_PERIOD = 888;
  localparam int MGMT_PERIOD = 10000;

  // Reset release, after the power-up with every pin low
  localparam int CORE_RELEASE = 17300;
  localparam int MGMT_RELEASE = 61300;
  localparam int TAP0_RELEASE = 12100;
  localparam int TAP1_RELEASE = 31700;
  localparam int TAP2_RELEASE = 9400;
  localparam int TAP3_RELEASE = 24900;

  // A pin change reaches the unit logic on the third edge of its own clock, so the
  // outputs are checked from four mgmt cycles after the last release.
  localparam int CHECK_START = MGMT_RELEASE + 4 * MGMT_PERIOD;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WINDOW = 12'h00C;
  localparam logic [11:0] ADDR_OFFSET = 12'h010;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h040;
  localparam logic [11:0] ADDR_MATCHES = 12'h080;
  localparam logic [11:0] ADDR_RECORDS = 12'h090;
  localparam logic [31:0] WINDOW_RESET = 32'h0010_0000;
  localparam logic [31:0] ID_VALUE = 32'h5049_4501;

  // Core ready, no flush, every tap buffer out of clear, epoch 0
  localparam logic [7:0] STATUS_SETTLED = 8'h3D;

  // Descriptors come from a small pool, so that flows repeat and the banks emit records.
  localparam int POOL_SIZE = 8;
  localparam int TRAFFIC_CYCLES = 1500;

  // Ports
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic [3:0] tap_clk = '0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic [3:0] tap_rst_n = '0;
  logic [3:0] desc_valid = '0;
  logic [127:0] desc [4];
  logic rec_tvalid;
  logic rec_tready = 1'b1;
  logic [255:0] rec_tdata;
  logic [31:0] rec_tkeep;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [127:0] pool [POOL_SIZE];

  initial begin
    for (int tap = 0; tap < 4; tap++) begin
      desc[tap] = '0;
    end
    for (int entry = 0; entry < POOL_SIZE; entry++) begin
      pool[entry] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  pie dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tap0_clk        (tap_clk[0]),
    .tap0_rst_n      (tap_rst_n[0]),
    .tap0_desc_valid (desc_valid[0]),
    .tap0_desc       (desc[0]),
    .tap1_clk        (tap_clk[1]),
    .tap1_rst_n      (tap_rst_n[1]),
    .tap1_desc_valid (desc_valid[1]),
    .tap1_desc       (desc[1]),
    .tap2_clk        (tap_clk[2]),
    .tap2_rst_n      (tap_rst_n[2]),
    .tap2_desc_valid (desc_valid[2]),
    .tap2_desc       (desc[2]),
    .tap3_clk        (tap_clk[3]),
    .tap3_rst_n      (tap_rst_n[3]),
    .tap3_desc_valid (desc_valid[3]),
    .tap3_desc       (desc[3]),
    .rec_tvalid      (rec_tvalid),
    .rec_tready      (rec_tready),
    .rec_tdata       (rec_tdata),
    .rec_tkeep       (rec_tkeep),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks
  // The taps run a few ps apart, so that no two tap edges stay aligned.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;

  for (genvar tap = 0; tap < 4; tap++) begin : tap_clock
    localparam int HIGH = 752;
    localparam int LOW = 752 + tap;

    initial begin
      #(100 * tap);
      forever begin
        tap_clk[tap] = 1'b1;
        #HIGH;
        tap_clk[tap] = 1'b0;
        #LOW;
      end
    end

    // Descriptors on every tap edge, with known values
    always @(negedge tap_clk[tap]) begin
      desc_valid[tap] <= $urandom_range(1);
      desc[tap] <= pool[$urandom_range(POOL_SIZE - 1)];
    end
  end

  always @(negedge core_clk) begin
    rec_tready <= $urandom_range(1);
  end

  // Reset pins
  initial #CORE_RELEASE core_rst_n = 1'b1;
  initial #MGMT_RELEASE mgmt_rst_n = 1'b1;
  initial #TAP0_RELEASE tap_rst_n[0] = 1'b1;
  initial #TAP1_RELEASE tap_rst_n[1] = 1'b1;
  initial #TAP2_RELEASE tap_rst_n[2] = 1'b1;
  initial #TAP3_RELEASE tap_rst_n[3] = 1'b1;

  // Control outputs
  bit checking = 1'b0;
  int unknown_count = 0;
  int sample_count = 0;

  task automatic check_controls(input string when);
    if (!checking) begin
      return;
    end
    sample_count++;
    if ($isunknown(rec_tvalid) || $isunknown(rec_tkeep) || $isunknown(reg_ack)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("%0t ps: unknown control output at %s: rec_tvalid %b rec_tkeep %b reg_ack %b",
                 $time, when, rec_tvalid, rec_tkeep, reg_ack);
      end
    end
  endtask

  always @(rec_tvalid, rec_tkeep, reg_ack) check_controls("a change");
  always @(posedge core_clk) check_controls("core_clk");
  always @(posedge mgmt_clk) check_controls("mgmt_clk");

  // Register access, four-phase
  int error_count = 0;

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data);
    int cycles;
    @(negedge mgmt_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write_data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 100) begin
      @(negedge mgmt_clk);
      cycles++;
    end
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("%0t ps: no reg_ack for the access to %h", $time, address);
      error_count++;
      read_data = 'x;
    end
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 100) begin
      @(negedge mgmt_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      $display("%0t ps: reg_ack stays high after the access to %h", $time, address);
      error_count++;
    end
  endtask

  int register_count = 0;

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    register_count++;
    register_access(1'b0, address, '0, data);
    if (data !== expected) begin
      $display("%0t ps: register %h reads %h, expected %h", $time, address, data, expected);
      error_count++;
    end
  endtask

  // Record beats
  int beat_count = 0;

  always @(posedge core_clk) begin
    if (checking && rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
      beat_count++;
    end
  end

  // Power-up state
  // The outputs must start unknown, since a simulator that initializes its flops would
  // hide the very fault that this test looks for.
  bit powered_unknown;

  initial begin
    #1;
    powered_unknown = $isunknown(rec_tvalid) && $isunknown(reg_ack);
    $display("Power-up: rec_tvalid %b, rec_tkeep %h, reg_ack %b", rec_tvalid, rec_tkeep, reg_ack);
  end

  // Sequence
  logic [31:0] value;
  logic [31:0] records;
  int polls;

  initial begin
    #CHECK_START;
    checking = 1'b1;
    check_controls("the start of the check");

    // Every reset has completed once the core is ready and every tap buffer is out of clear.
    value = '0;
    polls = 0;
    while (value[7:0] !== STATUS_SETTLED && polls < 40) begin
      register_access(1'b0, ADDR_STATUS, '0, value);
      polls++;
    end
    if (value[7:0] !== STATUS_SETTLED) begin
      $display("STATUS %h, expected %h once every reset has completed", value, STATUS_SETTLED);
      error_count++;
    end else begin
      $display("%0t ps: STATUS %h after %0d reads", $time, value, polls);
    end
    check_register(ADDR_ID, ID_VALUE);

    // Reset values
    // The counters sit behind a clock gate, so a gate enable without the reset would
    // leave them unknown here.
    check_register(ADDR_CONTROL, '0);
    check_register(ADDR_WINDOW, WINDOW_RESET);
    for (int tap = 0; tap < 4; tap++) begin
      check_register(ADDR_OFFSET + 12'(4 * tap), '0);
      for (int counter = 0; counter < 3; counter++) begin
        check_register(ADDR_ACCEPTED + 12'(16 * tap + 4 * counter), '0);
      end
    end
    for (int counter = 0; counter < 5; counter++) begin
      check_register(ADDR_MATCHES + 12'(4 * counter), '0);
    end

    // Traffic
    register_access(1'b1, ADDR_CONTROL, 32'h1, value);
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    register_access(1'b0, ADDR_RECORDS, '0, records);
    $display("%0t ps: %0d beats seen, RECORDS reads %0d", $time, beat_count, records);

    if (!powered_unknown) begin
      $display("rec_tvalid and reg_ack were known before the first clock edge");
      error_count++;
    end
    if (unknown_count > 0 || error_count > 0 || sample_count == 0) begin
      $display("FAIL: reset simulation, %0d of %0d samples with an unknown control output, %0d other errors",
               unknown_count, sample_count, error_count);
      $fatal(1, "reset simulation failed");
    end
    $display("PASS: reset simulation, rec_tvalid, rec_tkeep and reg_ack known in %0d samples over %0d ns after every reset, %0d registers at their reset values",
             sample_count, ($time - CHECK_START) / 1000, register_count);
    $finish;
  end

endmodule
