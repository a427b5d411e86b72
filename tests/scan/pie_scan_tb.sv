// Scan shift testbench of the placed pie netlist
`timescale 1ps / 1ps

module pie_scan_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 5000;

  int chain_length [CHAINS];
  string chain_clock [CHAINS];

  `include "scan_chains.svh"

  // The pattern fills the longest chain once and then shifts out through it, so that in
  // the second half every flop holds known data and the crossing flops see D unlike SI.
  localparam int SHIFT_CYCLES = 2 * MAX_CHAIN_LENGTH;

  // Ports
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic [3:0] tap_rst_n = '0;
  logic [3:0] desc_valid = '0;
  logic [127:0] desc [4];
  logic rec_tvalid;
  logic rec_tready = 1'b0;
  logic [255:0] rec_tdata;
  logic [31:0] rec_tkeep;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Every clock pin runs on the one test clock.
  pie dut (
    .core_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .tap0_clk        (scan_clk),
    .tap0_rst_n      (tap_rst_n[0]),
    .tap0_desc_valid (desc_valid[0]),
    .tap0_desc       (desc[0]),
    .tap1_clk        (scan_clk),
    .tap1_rst_n      (tap_rst_n[1]),
    .tap1_desc_valid (desc_valid[1]),
    .tap1_desc       (desc[1]),
    .tap2_clk        (scan_clk),
    .tap2_rst_n      (tap_rst_n[2]),
    .tap2_desc_valid (desc_valid[2]),
    .tap2_desc       (desc[2]),
    .tap3_clk        (scan_clk),
    .tap3_rst_n      (tap_rst_n[3]),
    .tap3_desc_valid (desc_valid[3]),
    .tap3_desc       (desc[3]),
    .rec_tvalid      (rec_tvalid),
    .rec_tready      (rec_tready),
    .rec_tdata       (rec_tdata),
    .rec_tkeep       (rec_tkeep),
    .mgmt_clk        (scan_clk),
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

  // Functional inputs, new random values in every cycle
  task automatic toggle_inputs();
    for (int tap = 0; tap < 4; tap++) begin
      desc[tap] = {$urandom, $urandom, $urandom, $urandom};
    end
    {desc_valid, tap_rst_n, core_rst_n, mgmt_rst_n, rec_tready, reg_req, reg_we} = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
  endtask

  // Chain outputs
  logic [15:0] scan_history [SHIFT_CYCLES + 1];
  int cycle = 0;
  event sample;
  int chain_checked [CHAINS];
  int chain_wrong [CHAINS];
  int chain_first_wrong [CHAINS];

  // A bit sampled at scan_in on edge k reaches the last flop on edge k + length - 1,
  // so it is strobed at scan_out before edge k + length.
  always @(sample) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int shifted_in;
      logic expected;
      shifted_in = cycle - chain_length[chain];
      if (shifted_in >= 1) begin
        expected = scan_history[shifted_in][chain] ^ chain_length[chain][0];
        chain_checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (chain_wrong[chain] == 0) begin
            chain_first_wrong[chain] = cycle;
          end
          chain_wrong[chain]++;
        end
      end
    end
  end

  // Crossing flops
  // From the second strobe on, the flop's output must be the inverse of the SI sampled
  // one strobe before. Cycles where D differed from that SI are counted, since only they
  // tell SI from D.
  string crossing_name [CROSSING_COUNT];
  logic crossing_si [CROSSING_COUNT];
  logic crossing_d [CROSSING_COUNT];
  int crossing_telling [CROSSING_COUNT];
  int crossing_checked = 0;
  int crossing_wrong = 0;

  task automatic check_crossing(input int index, input logic si, input logic d, input logic qn);
    if (cycle > 1 && !$isunknown(crossing_si[index])) begin
      crossing_checked++;
      if (qn !== ~crossing_si[index]) begin
        crossing_wrong++;
        if (crossing_wrong <= 10) begin
          $display("Cycle %0d: %s holds QN %b after SI %b and D %b", cycle, crossing_name[index], qn,
                   crossing_si[index], crossing_d[index]);
        end
      end else if (!$isunknown(crossing_d[index]) && crossing_d[index] !== crossing_si[index]) begin
        crossing_telling[index]++;
      end
    end
    crossing_si[index] = si;
    crossing_d[index] = d;
  endtask

  `include "scan_crossings.svh"

  // Shift
  int failures = 0;
  int fewest;
  int fewest_index;
  int untold;

  initial begin
    for (int tap = 0; tap < 4; tap++) begin
      desc[tap] = '0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_checked[chain] = 0;
      chain_wrong[chain] = 0;
    end
    for (int index = 0; index < CROSSING_COUNT; index++) begin
      crossing_telling[index] = 0;
    end

    for (int k = 1; k <= SHIFT_CYCLES; k++) begin
      cycle = k;
      scan_clk = 1'b0;
      scan_in = $urandom;
      scan_history[k] = scan_in;
      toggle_inputs();
      #(PERIOD / 4);
      -> sample;
      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD / 2);
    end

    // Chain report
    for (int chain = 0; chain < CHAINS; chain++) begin
      string inversion;
      string first;
      inversion = chain_length[chain] % 2 ? "inverting" : "non-inverting";
      first = chain_wrong[chain] ? $sformatf(", first in cycle %0d", chain_first_wrong[chain]) : "";
      $display("Chain %0d %s %0d flops, %s: %0d bits out, %0d wrong%s", chain, chain_clock[chain],
               chain_length[chain], inversion, chain_checked[chain], chain_wrong[chain], first);
      if (chain_wrong[chain] > 0 || chain_checked[chain] == 0) begin
        failures++;
      end
    end

    // Crossing report
    fewest = SHIFT_CYCLES;
    fewest_index = 0;
    untold = 0;
    for (int index = 0; index < CROSSING_COUNT; index++) begin
      if (crossing_telling[index] < fewest) begin
        fewest = crossing_telling[index];
        fewest_index = index;
      end
      if (crossing_telling[index] == 0) begin
        untold++;
        if (untold <= 10) begin
          $display("%s never had D unlike SI", crossing_name[index]);
        end
      end
    end
    $display("Crossing flops: %0d, %0d checks, %0d wrong, fewest cycles with D unlike SI %0d (%s)",
             CROSSING_COUNT, crossing_checked, crossing_wrong, fewest, crossing_name[fewest_index]);
    if (crossing_wrong > 0 || untold > 0 || crossing_checked == 0) begin
      failures++;
    end

    if (failures > 0) begin
      $display("FAIL: scan shift simulation, %0d of %0d checks failed over %0d cycles", failures, CHAINS + 1,
               SHIFT_CYCLES);
      $fatal(1, "scan shift simulation failed");
    end
    $display("PASS: scan shift simulation, %0d chains of %0d flops over %0d cycles, %0d crossing flops take SI",
             CHAINS, FLOP_COUNT, SHIFT_CYCLES, CROSSING_COUNT);
    $finish;
  end

endmodule
