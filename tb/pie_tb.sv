// Self-checking top-level testbench of the path inference engine
module pie_tb;
  import pie_model_pkg::*;

  // Design constants at the default parameters (the bank count comes from PARAMS)
  localparam int MAX_BANKS = 12;
  localparam int QUEUE_DEPTH = 12;
  localparam logic [31:0] ID_VALUE = 32'h5049_4501;
  localparam logic [22:0] WINDOW_RESET = 23'h10_0000;
  localparam int MAX_ON_TIME_OFFSET = 48;
  localparam int SIMULATION_ON_TIME_OFFSET = 52;
  localparam int SIMULATION_LATE_OFFSET = 54;
  localparam int LATENCY_LIMIT = 10;
  localparam int UNCONTENDED_LATENCY = 9;
  localparam int TABLE_CLEAR_CYCLES = 256;

  // Bank rate phase, with its fill, saturated stretch, window and flush point
  localparam int RATE_FILL_CYCLES = 3000;
  localparam int RATE_CYCLES = 200000;
  localparam int RATE_WINDOW_CYCLES = 16384;
  localparam int RATE_FLUSH_CYCLES = 100000;
  localparam real BANK_RATE_MIN = 0.5;

  // A record's beat is first presented five cycles after its op loads, so the bench bins
  // each op by its beat's cycle less five.
  localparam int OP_TO_BEAT_CYCLES = 5;

  // Clock edges in femtoseconds
  localparam longint CORE_HALF_FS = 444000;
  localparam longint CORE_PERIOD_FS = 888000;
  localparam longint MGMT_HALF_FS = 5000000;
  localparam longint MGMT_PERIOD_FS = 10000000;
  localparam longint TAP_HALF_NUMERATOR = 64'd128000000000;
  localparam longint TAP_HALF_DENOMINATOR = 64'd170017;
  localparam longint TAP_PERIOD_FS = 1505735;
  localparam real TAP_PERIOD_NS = 256000.0 / 170017.0;
  localparam longint TOD_MASK = 64'h00FF_FFFF_FFFF;

  // Minimum reset pulses (four cycles of the own clock)
  localparam longint CORE_RESET_MIN_FS = 4 * CORE_PERIOD_FS;
  localparam longint TAP_RESET_MIN_FS = 4 * TAP_PERIOD_FS;
  localparam longint MGMT_RESET_MIN_FS = 4 * MGMT_PERIOD_FS;

  // A tap accepts every descriptor presented 20 tap cycles or more after its reset pin rises
  localparam longint TAP_ACCEPT_FS = 20 * TAP_PERIOD_FS;

  // After a core reset STATUS shows ready 260 core cycles after the rise
  localparam longint CORE_READY_FS = 260 * CORE_PERIOD_FS;

  // Descriptors captured this long before a reset may be lost to it
  localparam longint RECENT_FS = 64'd250000000;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WINDOW = 12'h00C;
  localparam logic [11:0] ADDR_OFFSET = 12'h010;
  localparam logic [11:0] ADDR_TOD_LOAD_LO = 12'h020;
  localparam logic [11:0] ADDR_TOD_LOAD_HI = 12'h024;
  localparam logic [11:0] ADDR_TOD_LO = 12'h028;
  localparam logic [11:0] ADDR_TOD_HI = 12'h02C;
  localparam logic [11:0] ADDR_PARAMS = 12'h030;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h040;
  localparam logic [11:0] ADDR_DROPPED = 12'h044;
  localparam logic [11:0] ADDR_LATE = 12'h048;
  localparam logic [11:0] ADDR_MATCHES = 12'h080;
  localparam logic [11:0] ADDR_INSERTS = 12'h084;
  localparam logic [11:0] ADDR_EVICTIONS = 12'h088;
  localparam logic [11:0] ADDR_EXPIRED = 12'h08C;
  localparam logic [11:0] ADDR_RECORDS = 12'h090;

  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_FLUSH = 32'h2;
  localparam logic [31:0] CONTROL_TOD_LOAD = 32'h4;
  localparam logic [31:0] CONTROL_COUNTERS_CLEAR = 32'h8;

  // What a tap drives and how the scoreboard counts it
  localparam int NODRIVE = 0;
  localparam int SURE = 1;
  localparam int IGNORE = 2;
  localparam int MAYBE = 3;

  // Stream sink
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  // Signature choice for new flows
  localparam int SIGNATURE_RANDOM = 0;
  localparam int SIGNATURE_BANK = 1;
  localparam int SIGNATURE_UNIQUE_INDEX = 2;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] tap_clk = '0;
  logic [3:0] tap_rst_n = '0;
  logic [3:0] desc_valid = '0;
  logic [127:0] desc_data [4];
  logic rec_tvalid;
  logic rec_tready = 1'b1;
  logic [255:0] rec_tdata;
  logic [31:0] rec_tkeep;
  logic mgmt_clk = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pie dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .tap0_clk (tap_clk[0]),
    .tap0_rst_n (tap_rst_n[0]),
    .tap0_desc_valid (desc_valid[0]),
    .tap0_desc (desc_data[0]),
    .tap1_clk (tap_clk[1]),
    .tap1_rst_n (tap_rst_n[1]),
    .tap1_desc_valid (desc_valid[1]),
    .tap1_desc (desc_data[1]),
    .tap2_clk (tap_clk[2]),
    .tap2_rst_n (tap_rst_n[2]),
    .tap2_desc_valid (desc_valid[2]),
    .tap2_desc (desc_data[2]),
    .tap3_clk (tap_clk[3]),
    .tap3_rst_n (tap_rst_n[3]),
    .tap3_desc_valid (desc_valid[3]),
    .tap3_desc (desc_data[3]),
    .rec_tvalid (rec_tvalid),
    .rec_tready (rec_tready),
    .rec_tdata (rec_tdata),
    .rec_tkeep (rec_tkeep),
    .mgmt_clk (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .reg_req (reg_req),
    .reg_we (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Scoreboard types

  typedef struct {
    int tap;
    longint release_stamp;
    bit used;
    int era;
    longint seen_release;
    longint free_release;
  } sighting_t;

  typedef struct {
    longint due_fs;
    int flow_id;
  } followup_t;

  typedef struct {
    int flow_id;
    longint release_stamp;
    int tap;
  } pending_t;

  typedef struct {
    logic [3:0][31:0] accepted;
    logic [3:0][31:0] dropped;
    logic [3:0][31:0] late;
    logic [31:0] matched;
    logic [31:0] inserts;
    logic [31:0] evictions;
    logic [31:0] expired;
    logic [31:0] records;
  } counters_t;

  class flow_info;
    int id;
    logic [127:0] desc;
    logic [31:0] sig;
    logic [55:0] flow;
    sighting_t seen [$];
    logic [127:0] expected [$];
  endclass

  // Run state
  string test_name = "none";
  int error_count = 0;
  pie_join_model model;
  int bank_count = 0;
  bit strict = 1'b0;
  bit verbose = 1'b0;
  bit bank_order_check = 1'b0;
  bit truth_check = 1'b0;

  // Core time keeping
  longint core_phase_fs;
  longint core_cycle = 0;
  longint core_high_edges = 0;
  longint core_low_edges = 0;
  longint tod_adjust = 0;
  bit tod_valid = 1'b0;
  longint bench_tod = 0;
  int core_era = 0;
  int core_reset_count = 0;

  // Tap time keeping
  longint tap_phase_fs [4];
  longint tap_rise_index [4];
  longint tod_at_rise [4];
  bit tod_ok_at_rise [4];
  bit tod_unsettled = 1'b0;
  bit [3:0] taps_parked = '0;

  // Management time keeping
  longint mgmt_phase_fs;
  longint mgmt_high_edges = 0;
  longint mgmt_low_edges = 0;
  bit mgmt_abort = 1'b0;

  // Traffic generation
  int tap_mode [4];
  int fill_percent [4];
  int hops_min = 2;
  int hops_max = 2;
  int gap_min = 64;
  int gap_max = 400;
  int long_gap_percent = 0;
  int long_gap_min = 3000;
  int long_gap_max = 6000;
  int signature_mode = SIGNATURE_RANDOM;
  int target_bank = 0;
  int resting_tap = -1;
  bit index_used [int];
  followup_t followup_queue [4][$];
  pending_t pending_queue [4][$];
  int flow_count = 0;
  flow_info flow_table [int];
  int flow_by_key [logic [31:0]];
  bit signature_used [logic [31:0]];
  logic [7:0] offset_shadow [4];
  logic [22:0] window_shadow = WINDOW_RESET;

  // Counting since the last counter clear
  longint driven_sure [4];
  longint driven_maybe [4];
  longint ghost_count [4];
  longint capture_fs_log [4][$];
  longint records_seen = 0;
  longint model_base_matches = 0;
  longint model_base_inserts = 0;
  longint model_base_evictions = 0;
  longint last_release = 0;
  longint last_record_cycle = 0;

  // Throughput window
  longint window_first_index [4];
  longint window_edges = 0;
  longint window_count = 0;

  // Stream sink and record checks
  int ready_mode = READY_ALWAYS;
  int ready_stall_percent = 0;
  bit stream_armed = 1'b0;
  bit beat_waiting = 1'b0;
  logic [255:0] waiting_data;
  logic [31:0] waiting_keep;
  longint beat_first_tod = 0;
  longint beat_first_edges = 0;
  longint latency_max = -1;
  longint latency_min = -1;
  bit latency_tracking = 1'b0;
  bit release_calibrate = 1'b0;
  longint release_calibration = 0;
  longint release_calibration_limit = 0;
  longint load_count = -1;
  longint records_across_load = 0;
  bit bank_order_valid [MAX_BANKS];
  logic [23:0] bank_order_release [MAX_BANKS];
  int bank_order_tap [MAX_BANKS];

  // Bank rate phase
  int rate_bank = -1;
  bit [3:0] rate_repeat = '0;
  int rate_flow [4];
  longint rate_last_release [4];
  int rate_last_hop [4];
  bit rate_restart_due [4];
  int rate_restarts = 0;
  int rate_stale_flow = -1;
  longint rate_origin = 0;
  int rate_ops [];

  // Physical truth. The bench counts core cycles from the core reset on its own, and keeps
  // the bounds of the offset between that count and the reported time of day.
  longint tod_free_at_rise [4];
  bit edge_taken [longint];
  longint base_low = 0;
  longint base_high = 0;
  longint previous_base_low = 0;
  longint previous_base_high = 0;
  longint load_raise_edges = 0;
  longint load_ack_edges = 0;
  bit base_pending = 1'b0;
  bit base_pinned = 1'b1;
  logic [23:0] deferred_release [$];
  longint deferred_free [$];
  longint deferred_edges [$];
  longint deferred_taken [$];
  string deferred_text [$];
  longint load_free [$];
  int held_across_loads = 0;

  // Flush bookkeeping (bench time of day bounds of each flush)
  longint flush_low [$];
  longint flush_high [$];

  // Register port monitor
  bit monitor_previous_ack = 1'b0;
  logic [31:0] monitor_previous_rdata = '0;
  int request_core_resets = 0;
  longint request_raise_fs = 0;
  longint request_ack_fs = 0;
  longint request_ack_tod = 0;
  longint request_raise_tod = 0;
  longint request_raise_edges = 0;
  longint request_ack_edges = 0;
  bit bench_started = 1'b0;
  event access_requested;
  event access_finished;
  int access_issued = 0;
  int access_completed = 0;
  bit access_write_queue [$];
  logic [11:0] access_address_queue [$];
  logic [31:0] access_data_queue [$];
  int access_hold_queue [$];
  logic [31:0] access_read_data [int];
  bit access_done [int];
  bit enable_write_busy = 1'b0;
  int ack_seen_count = 0;
  bit core_ready_known = 1'b0;
  longint mgmt_rise_fs = 0;
  int background_running = 0;

  // Messages

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("INFO %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // Time helpers

  // $realtime is read into a real first, because the simulator truncates it to whole
  // nanoseconds inside the expression. The cast rounds to the nearest femtosecond.
  function automatic longint now_fs();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1.0e6);
  endfunction

  task automatic wait_fs(input longint delay_fs);
    if (delay_fs > 0) begin
      #(real'(delay_fs) / 1.0e6);
    end
  endtask

  task automatic wait_until_fs(input longint time_fs);
    wait_fs(time_fs - now_fs());
  endtask

  task automatic wait_ns(input real delay_ns);
    #(delay_ns);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_mgmt(input int cycles);
    repeat (cycles) @(negedge mgmt_clk);
  endtask

  // Each tap edge is computed from its index, so the offered rate is exact over the run.
  // An edge that would fall exactly on a core edge is moved by 1 fs to keep the stamp
  // sample independent of process order.
  function automatic longint tap_edge_fs(input int tap, input longint index);
    longint edge_time;
    edge_time = tap_phase_fs[tap] + index * TAP_HALF_NUMERATOR / TAP_HALF_DENOMINATOR;
    if ((edge_time - core_phase_fs) % CORE_HALF_FS == 0) begin
      edge_time++;
    end
    return edge_time;
  endfunction

  // Rising core edge n lies at core_phase_fs + n periods, and the last one was edge core_cycle - 1
  function automatic longint core_edge_fs(input longint index);
    return core_phase_fs + index * CORE_PERIOD_FS;
  endfunction

  // Time of day in the core cycle around a coming time, with no load in between
  function automatic longint tod_at_fs(input longint time_fs);
    return (bench_tod + (time_fs - core_phase_fs) / CORE_PERIOD_FS - (core_cycle - 1)) & TOD_MASK;
  endfunction

  function automatic longint modular_difference(input longint a, input longint b, input int width);
    longint mask;
    longint difference;
    mask = (64'd1 << width) - 1;
    difference = (a - b) & mask;
    if (difference >= (64'd1 << (width - 1))) begin
      difference = difference - (64'd1 << width);
    end
    return difference;
  endfunction

  function automatic bit in_range(input longint value, input longint low, input longint high);
    return value >= low && value <= high;
  endfunction

  // Flows

  function automatic int new_flow();
    flow_info info;
    logic [127:0] word;
    logic [31:0] sig;
    logic [31:0] key;
    logic [15:0] low_half;
    int attempts;
    int index_key;
    bit rejected;
    info = new();
    do begin
      key = $urandom();
    end while (flow_by_key.exists(key));
    attempts = 0;
    do begin
      attempts++;
      sig = $urandom();
      if (signature_mode == SIGNATURE_BANK) begin
        do begin
          low_half = 16'($urandom());
          sig[15:0] = low_half;
        end while (pie_bank(sig, bank_count) != target_bank);
      end
      index_key = pie_bank(sig, bank_count) * 256 + int'(pie_index(sig));
      rejected = signature_used.exists(sig) || (signature_mode != SIGNATURE_RANDOM && index_used.exists(index_key));
    end while (rejected && attempts < 5000);
    if (rejected) begin
      fail($sformatf("bench: no free table index left for a new flow in bank %0d (%0d indices in use)",
                     target_bank, index_used.num()));
    end
    signature_used[sig] = 1'b1;
    if (bank_count != 0) index_used[index_key] = 1'b1;
    word = '0;
    word[15:0] = key[15:0];
    word[31:16] = key[31:16];
    word[55:32] = 24'($urandom());
    word[79:56] = 24'($urandom());
    word[87:80] = 8'($urandom());
    word[127:96] = sig ^ pie_signature(word);
    if (pie_signature(word) != sig) begin
      fail("bench: signature construction");
    end
    info.id = flow_count;
    info.desc = word;
    info.sig = sig;
    info.flow = word[55:0];
    flow_table[flow_count] = info;
    flow_by_key[key] = flow_count;
    flow_count++;
    return info.id;
  endfunction

  function automatic void schedule(input int tap, input longint due_fs, input int flow_id);
    followup_t item;
    int position;
    item.due_fs = due_fs;
    item.flow_id = flow_id;
    position = followup_queue[tap].size();
    while (position > 0 && followup_queue[tap][position - 1].due_fs > due_fs) begin
      position--;
    end
    followup_queue[tap].insert(position, item);
  endfunction

  // A new flow starts at this tap and is seen later at other taps
  function automatic int plan_flow(input int tap, input longint capture_fs);
    int flow_id;
    int hops;
    int others [$];
    int swap_index;
    int swap_value;
    longint due;
    int gap;
    flow_id = new_flow();
    hops = $urandom_range(hops_max, hops_min);
    for (int other = 0; other < 4; other++) begin
      if (other != tap && other != resting_tap) others.push_back(other);
    end
    if (hops > others.size() + 1) hops = others.size() + 1;
    for (int position = others.size() - 1; position > 0; position--) begin
      swap_index = $urandom_range(position, 0);
      swap_value = others[position];
      others[position] = others[swap_index];
      others[swap_index] = swap_value;
    end
    due = capture_fs;
    for (int hop = 1; hop < hops; hop++) begin
      if (long_gap_percent > 0 && $urandom_range(99) < long_gap_percent) begin
        gap = $urandom_range(long_gap_max, long_gap_min);
      end else begin
        gap = $urandom_range(gap_max, gap_min);
      end
      due += longint'(gap) * CORE_PERIOD_FS;
      schedule(others[hop - 1], due, flow_id);
    end
    return flow_id;
  endfunction

  function automatic void register_sighting(input int tap, input int flow_id, input longint capture_fs,
                                            input longint capture_index, input bit sure);
    flow_info info;
    sighting_t sighting;
    pending_t pending;
    longint stamp;
    longint release_stamp;
    info = flow_table[flow_id];
    if (!tod_ok_at_rise[tap]) begin
      fail($sformatf("bench: tap %0d drove a counted descriptor while its time of day was unknown", tap));
    end
    stamp = (tod_at_rise[tap] - 1) & TOD_MASK;
    release_stamp = (stamp - longint'(offset_shadow[tap]) + 64) & TOD_MASK;
    sighting.tap = tap;
    sighting.release_stamp = release_stamp;
    sighting.used = 1'b0;
    sighting.era = core_era;
    sighting.seen_release = -1;
    sighting.free_release = tod_free_at_rise[tap] - 1 - longint'(offset_shadow[tap]) + 64;
    info.seen.push_back(sighting);
    if (sure) begin
      driven_sure[tap]++;
      capture_fs_log[tap].push_back(capture_fs);
      while (capture_fs_log[tap].size() > 0 && capture_fs_log[tap][0] < capture_fs - 2 * RECENT_FS) begin
        void'(capture_fs_log[tap].pop_front());
      end
      if (window_edges > 0 && capture_index >= window_first_index[tap]
          && capture_index < window_first_index[tap] + window_edges) begin
        window_count++;
      end
    end else begin
      driven_maybe[tap]++;
    end
    if (strict) begin
      pending.flow_id = flow_id;
      pending.release_stamp = sighting.free_release;
      pending.tap = tap;
      pending_queue[tap].push_back(pending);
    end
    last_release = release_stamp;
  endfunction

  // Descriptors captured since from_fs may be lost to a reset, so they move to the uncertain count
  function automatic void reclassify_recent(input int tap, input longint from_fs);
    int count;
    count = 0;
    foreach (capture_fs_log[tap][position]) begin
      if (capture_fs_log[tap][position] >= from_fs) count++;
    end
    driven_sure[tap] -= count;
    driven_maybe[tap] += count;
    capture_fs_log[tap].delete();
  endfunction

  // Tap edges

  function automatic void tap_rise(input int tap, input longint index);
    tap_rise_index[tap] = index;
    tod_at_rise[tap] = bench_tod;
    tod_ok_at_rise[tap] = tod_valid && !tod_unsettled;
    tod_free_at_rise[tap] = core_high_edges - 3;
  endfunction

  // Decides the descriptor that the next rising edge captures
  function automatic void tap_fall(input int tap, input longint index);
    longint capture_fs;
    int flow_id;
    logic [127:0] word;
    capture_fs = tap_edge_fs(tap, 2 * (index + 1));
    flow_id = -1;
    desc_valid[tap] = 1'b0;
    desc_data[tap] = {4{$urandom()}};
    if (tap_mode[tap] == NODRIVE) return;
    if (rate_repeat[tap]) begin
      flow_id = rate_flow[tap];
    end else if (followup_queue[tap].size() != 0 && followup_queue[tap][0].due_fs <= capture_fs) begin
      flow_id = followup_queue[tap][0].flow_id;
      void'(followup_queue[tap].pop_front());
    end else if (fill_percent[tap] > 0 && $urandom_range(99) < fill_percent[tap]) begin
      flow_id = plan_flow(tap, capture_fs);
    end
    if (flow_id < 0) return;
    word = flow_table[flow_id].desc;
    word[95:88] = 8'($urandom());
    desc_valid[tap] = 1'b1;
    desc_data[tap] = word;
    case (tap_mode[tap])
      SURE: register_sighting(tap, flow_id, capture_fs, index + 1, 1'b1);
      MAYBE: register_sighting(tap, flow_id, capture_fs, index + 1, 1'b0);
      default: ghost_count[tap]++;
    endcase
  endfunction

  // Strict model: joins each bank's descriptors in release order, then tap order. It runs
  // on the engine's count, which a time-of-day load never moves, and the record checks add
  // the adjustment.

  function automatic void apply_join(input pending_t pending);
    flow_info info;
    logic [127:0] record;
    info = flow_table[pending.flow_id];
    if (model.\join (info.sig, info.flow, pending.release_stamp[23:0], 2'(pending.tap), record)) begin
      info.expected.push_back(record);
    end
    if (verbose) begin
      note($sformatf("join flow %h tap %0d release %h bank %0d index %h: %s", info.flow[31:0], pending.tap,
                     pending.release_stamp, pie_bank(info.sig, bank_count), info.sig[23:16], record[63:56] != 0 ? "match" : "insert"));
    end
  endfunction

  function automatic void model_step();
    int best;
    longint best_age;
    longint age;
    forever begin
      best = -1;
      best_age = -1;
      for (int tap = 0; tap < 4; tap++) begin
        if (pending_queue[tap].size() != 0) begin
          age = core_high_edges - 3 - pending_queue[tap][0].release_stamp;
          if (age >= 2 && age > best_age) begin
            best = tap;
            best_age = age;
          end
        end
      end
      if (best < 0) break;
      apply_join(pending_queue[best].pop_front());
    end
  endfunction

  // Record checks

  function automatic string record_text(input logic [127:0] record);
    return $sformatf("slid %h dlid %h qp %h hop %0d from %0d to %0d bank %0d zero %h delay %0d release %h",
                     record[15:0], record[31:16], record[55:32], record[63:56], record[65:64],
                     record[67:66], record[71:68], record[79:72], record[103:80], record[127:104]);
  endfunction

  // The stamp of each descriptor may be the expected one or one lower. A record shows which
  // stamp its to descriptor took, and the delay must then agree exactly with the stamp that
  // the from descriptor took, where an earlier record has shown it. Seen stamps are kept on
  // the count, so a hop across a load is checked like any other.
  function automatic void check_delay(input flow_info info, input logic [127:0] record, input logic [127:0] expected);
    longint seen_to;
    longint seen_from;
    longint expected_from;
    int to_position;
    int from_position;
    seen_to = (longint'(record[127:104]) - release_calibration) & 64'hFF_FFFF;
    seen_from = (seen_to - longint'(record[103:80])) & 64'hFF_FFFF;
    expected_from = (longint'(expected[127:104]) - longint'(expected[103:80])) & 64'hFF_FFFF;
    to_position = -1;
    from_position = -1;
    foreach (info.seen[position]) begin
      if (info.seen[position].era == core_era
          && (info.seen[position].free_release & 64'hFF_FFFF) == longint'(expected[127:104])
          && info.seen[position].tap == int'(expected[67:66])) to_position = position;
      if (info.seen[position].era == core_era
          && (info.seen[position].free_release & 64'hFF_FFFF) == expected_from
          && info.seen[position].tap == int'(expected[65:64])) from_position = position;
    end
    if (to_position >= 0) info.seen[to_position].seen_release = seen_to;
    if (from_position >= 0 && info.seen[from_position].seen_release >= 0) begin
      if (seen_from != info.seen[from_position].seen_release) begin
        fail($sformatf("delay %0d does not match the from descriptor's release stamp %h seen earlier: %s",
                       record[103:80], info.seen[from_position].seen_release, record_text(record)));
      end
    end else if (!in_range(modular_difference(seen_from, expected_from, 24), -1, 0)) begin
      fail($sformatf("delay %0d, expected %0d (from release %h or one lower): %s", record[103:80],
                     expected[103:80], expected_from, record_text(record)));
    end else if (from_position >= 0) begin
      info.seen[from_position].seen_release = seen_from;
    end
  endfunction

  function automatic void strict_check(input flow_info info, input logic [127:0] record);
    int found;
    longint difference;
    logic [127:0] expected;
    longint adjustment;
    longint low;

    // Until a record measures it, the adjustment of a load is known from the register
    // snapshot only, to within the read's length
    adjustment = release_calibrate ? tod_adjust : release_calibration;
    low = release_calibrate ? -release_calibration_limit - 1 : -1;
    found = -1;
    foreach (info.expected[position]) begin
      if (info.expected[position][67:66] == record[67:66]) begin
        difference = modular_difference(longint'(record[127:104]) - adjustment,
                                        longint'(info.expected[position][127:104]), 24);
        if (difference >= low && difference <= 1) begin
          found = position;
          break;
        end
      end
    end
    if (found < 0) begin
      if (release_calibrate) begin
        fail($sformatf("record after the time-of-day load is no expected one with the adjustment %h of the register snapshot or up to %0d cycles below: %s",
                       24'(tod_adjust), release_calibration_limit + 1, record_text(record)));
      end else begin
        fail($sformatf("unexpected record: %s", record_text(record)));
      end
      return;
    end
    expected = info.expected[found];
    info.expected.delete(found);
    if (release_calibrate) begin
      release_calibration = modular_difference(longint'(record[127:104]), longint'(expected[127:104]), 24);
      release_calibrate = 1'b0;
      note($sformatf("release stamps after the time-of-day load carry adjustment %h, %0d cycles from the register snapshot",
                     24'(release_calibration), modular_difference(release_calibration, tod_adjust, 24)));
    end
    if (load_count >= 0
        && modular_difference(longint'(expected[127:104]) - longint'(expected[103:80]), load_count, 24) < 0
        && modular_difference(longint'(expected[127:104]), load_count, 24) > 0) begin
      records_across_load++;
    end
    difference = modular_difference(longint'(record[127:104]) - release_calibration,
                                    longint'(expected[127:104]), 24);
    if (record[79:0] !== expected[79:0]) begin
      fail($sformatf("record fields differ: seen %s, expected %s", record_text(record), record_text(expected)));
    end else if (difference < -1 || difference > 0) begin
      fail($sformatf("release stamp %h, expected %h or one lower: %s", record[127:104], expected[127:104],
                     record_text(record)));
    end else begin
      check_delay(info, record, expected);
    end
  endfunction

  function automatic void loose_check(input flow_info info, input logic [127:0] record);
    int to_position;
    int from_position;
    int eligible;
    longint from_release;
    to_position = -1;
    from_position = -1;
    eligible = 0;
    if (record[55:0] !== info.flow || record[79:72] !== 8'h00 || int'(record[71:68]) != int'(pie_bank(info.sig, bank_count))
        || record[63:56] == 8'd0) begin
      fail($sformatf("record fields are not those of the flow (bank %0d): %s", pie_bank(info.sig, bank_count),
                     record_text(record)));
      return;
    end
    foreach (info.seen[position]) begin
      if (info.seen[position].era == core_era) eligible++;
      if (to_position < 0 && info.seen[position].era == core_era && !info.seen[position].used
          && info.seen[position].tap == int'(record[67:66])) begin
        if (in_range(modular_difference(longint'(record[127:104]), info.seen[position].release_stamp, 24), -1, 1)) begin
          to_position = position;
        end
      end
    end
    if (to_position < 0) begin
      fail($sformatf("record matches no descriptor of its flow at its to tap: %s", record_text(record)));
      return;
    end
    from_release = longint'(record[127:104]) - longint'(record[103:80]);
    foreach (info.seen[position]) begin
      if (position != to_position && info.seen[position].era == core_era
          && info.seen[position].tap == int'(record[65:64])
          && in_range(modular_difference(from_release, info.seen[position].release_stamp, 24), -2, 2)) begin
        from_position = position;
      end
    end
    if (from_position < 0) begin
      fail($sformatf("record delay points at no earlier descriptor of its flow: %s", record_text(record)));
      return;
    end
    if (int'(record[63:56]) > eligible - 1) begin
      fail($sformatf("hop index %0d above the %0d descriptors of the flow: %s", record[63:56], eligible,
                     record_text(record)));
    end
    info.seen[to_position].used = 1'b1;
  endfunction

  // Physical truth
  //
  // The bench knows each sighting it sent: its tap and its release stamp counted in core
  // cycles from the core reset, which no time-of-day load moves. Sorted by that stamp, and by
  // tap for equal stamps, the sightings of a flow give the hops the block must report. Each
  // sighting within the window of the one before it is a hop from that one's tap, with the
  // difference as its delay.

  function automatic void truth_order(input flow_info info, output int order [$], output int hop [$]);
    int position;
    longint gap;
    order.delete();
    hop.delete();
    foreach (info.seen[index]) begin
      if (info.seen[index].era == core_era) begin
        position = order.size();
        while (position > 0
               && (info.seen[order[position - 1]].free_release > info.seen[index].free_release
                   || (info.seen[order[position - 1]].free_release == info.seen[index].free_release
                       && info.seen[order[position - 1]].tap > info.seen[index].tap))) begin
          position--;
        end
        order.insert(position, index);
      end
    end
    foreach (order[k]) begin
      if (k == 0) begin
        hop.push_back(0);
      end else begin
        gap = info.seen[order[k]].free_release - info.seen[order[k - 1]].free_release;
        if (gap <= longint'(window_shadow)) hop.push_back(hop[k - 1] == 255 ? 255 : hop[k - 1] + 1);
        else hop.push_back(0);
      end
    end
  endfunction

  function automatic string truth_text(input flow_info info);
    int order [$];
    int hop [$];
    string text;
    truth_order(info, order, hop);
    text = "";
    foreach (order[k]) begin
      text = {text, $sformatf(" tap %0d at %0d", info.seen[order[k]].tap, info.seen[order[k]].free_release)};
      if (hop[k] != 0) text = {text, $sformatf(" (hop %0d)", hop[k])};
    end
    return text;
  endfunction

  // A record carries its to sighting's release stamp in the reported time base, or one lower
  function automatic bit release_in_base(input logic [23:0] release_field, input longint free_release,
                                         input longint low, input longint high);
    longint difference;
    difference = modular_difference(longint'(release_field), free_release + low, 24);
    return difference >= -1 && difference <= high - low;
  endfunction

  // Until the bench knows the offset of a load, the checks wait, and a beat presented
  // between the load's request and acknowledge may carry either base.
  function automatic void release_base_check(input logic [23:0] release_field, input longint free_release,
                                             input string text);
    longint difference;
    if (base_pending) begin
      deferred_release.push_back(release_field);
      deferred_free.push_back(free_release);
      deferred_edges.push_back(beat_first_edges);
      deferred_taken.push_back(core_high_edges);
      deferred_text.push_back(text);
      return;
    end
    if (release_in_base(release_field, free_release, base_low, base_high)) begin
      if (!base_pinned) begin
        difference = modular_difference(longint'(release_field), free_release + base_low, 24);
        base_low = base_low + difference;
        base_high = base_low + 1;
        base_pinned = 1'b1;
      end
    end else begin
      fail($sformatf("release stamp %h is not the sighting's release %0d in the reported time base (offset %0d to %0d): %s",
                     release_field, free_release, base_low, base_high, text));
    end
  endfunction

  function automatic void deferred_base_check();
    bit old_base;
    bit new_base;
    int held;
    held = 0;
    foreach (deferred_edges[position]) begin
      if (deferred_edges[position] < load_raise_edges && deferred_taken[position] > load_ack_edges) held++;
    end
    if (held != 0) note($sformatf("%0d records presented before the load's request and taken after its acknowledge", held));
    held_across_loads += held;
    while (deferred_release.size() != 0) begin
      old_base = release_in_base(deferred_release[0], deferred_free[0], previous_base_low, previous_base_high);
      new_base = release_in_base(deferred_release[0], deferred_free[0], base_low, base_high);
      if (deferred_edges[0] < load_raise_edges ? !old_base : deferred_edges[0] > load_ack_edges ? !new_base
          : !old_base && !new_base) begin
        fail($sformatf("release stamp %h, presented %0d cycles after the load's request, is release %0d in the wrong base: %s",
                       deferred_release[0], deferred_edges[0] - load_raise_edges, deferred_free[0], deferred_text[0]));
      end
      void'(deferred_release.pop_front());
      void'(deferred_free.pop_front());
      void'(deferred_edges.pop_front());
      void'(deferred_taken.pop_front());
      void'(deferred_text.pop_front());
    end
  endfunction

  function automatic void truth_record(input flow_info info, input logic [127:0] record);
    int order [$];
    int hop [$];
    int found;
    longint gap;
    truth_order(info, order, hop);
    found = -1;
    for (int k = 1; k < order.size() && found < 0; k++) begin
      gap = info.seen[order[k]].free_release - info.seen[order[k - 1]].free_release;
      if (hop[k] != 0 && !info.seen[order[k]].used && info.seen[order[k]].tap == int'(record[67:66])
          && info.seen[order[k - 1]].tap == int'(record[65:64])
          && in_range(modular_difference(longint'(record[103:80]), gap, 24), -1, 1)) begin
        found = k;
      end
    end
    if (found < 0) begin
      fail($sformatf("record joins no hop that the bench sent: %s; sightings in time order:%s", record_text(record),
                     truth_text(info)));
      return;
    end
    info.seen[order[found]].used = 1'b1;
    if (record[55:0] !== info.flow || record[79:72] !== 8'h00
        || int'(record[71:68]) != int'(pie_bank(info.sig, bank_count))) begin
      fail($sformatf("record fields differ from the flow (bank %0d): %s", pie_bank(info.sig, bank_count),
                     record_text(record)));
    end else if (int'(record[63:56]) != hop[found]) begin
      fail($sformatf("hop index %0d, expected %0d, so an earlier hop of the flow was lost: %s; sightings in time order:%s",
                     record[63:56], hop[found], record_text(record), truth_text(info)));
    end
    release_base_check(record[127:104], info.seen[order[found]].free_release, record_text(record));
  endfunction

  task automatic truth_missing();
    int order [$];
    int hop [$];
    int missing;
    flow_info info;
    missing = 0;
    foreach (flow_table[id]) begin
      info = flow_table[id];
      truth_order(info, order, hop);
      foreach (order[k]) begin
        if (hop[k] != 0 && !info.seen[order[k]].used) begin
          missing++;
          if (missing <= 5) begin
            fail($sformatf("hop never reported: flow %h from tap %0d to tap %0d, delay %0d, window %0d; sightings in time order:%s",
                           info.flow[31:0], info.seen[order[k - 1]].tap, info.seen[order[k]].tap,
                           info.seen[order[k]].free_release - info.seen[order[k - 1]].free_release, window_shadow,
                           truth_text(info)));
          end
        end
      end
    end
    if (missing > 5) fail($sformatf("%0d hops never reported in all", missing));
  endtask

  // Hops whose two sightings lie on either side of a bench time
  function automatic int hops_across(input longint free_time);
    int order [$];
    int hop [$];
    int count;
    flow_info info;
    count = 0;
    foreach (flow_table[id]) begin
      info = flow_table[id];
      truth_order(info, order, hop);
      foreach (order[k]) begin
        if (k > 0 && hop[k] != 0 && info.seen[order[k - 1]].free_release < free_time
            && info.seen[order[k]].free_release > free_time) count++;
      end
    end
    return count;
  endfunction

  function automatic longint sightings_before(input longint free_time);
    longint count;
    count = 0;
    foreach (flow_table[id]) begin
      foreach (flow_table[id].seen[position]) begin
        if (flow_table[id].seen[position].era == core_era && flow_table[id].seen[position].free_release < free_time) count++;
      end
    end
    return count;
  endfunction

  // No record may join two descriptors released on either side of a whole flush. The flush
  // acts in the core between the write's reg_req and its reg_ack, and a descriptor may wait
  // in its bank queue after release, so the interval starts 64 cycles before reg_req and
  // ends at the STATUS read that shows the pass done.
  function automatic void flush_span_check(input logic [127:0] record);
    longint to_release;
    longint from_release;
    to_release = longint'(record[127:104]);
    from_release = to_release - longint'(record[103:80]);
    foreach (flush_low[position]) begin
      if (flush_high[position] >= 0 && modular_difference(from_release, flush_low[position], 24) < 0
          && modular_difference(to_release, flush_high[position], 24) > 0) begin
        fail($sformatf("record spans the flush at time of day %0d..%0d: %s", flush_low[position],
                       flush_high[position], record_text(record)));
      end
    end
  endfunction

  // In the bank rate phase each tap repeats its own flow and its full buffer drops an
  // unknown share, so every record must continue its flow's chain, with a delay back to the
  // last record's release stamp and the next hop index. A flush runs out the hold of every
  // entry, so after it each chain starts again once: its next descriptor is an insert and
  // the record after that has hop index 1. Each record counts as one op of the bank in the
  // cycle that op loaded.
  function automatic void rate_check(input flow_info info, input logic [127:0] record);
    int tap;
    int hop_expected;
    longint from_release;
    longint op_cycle;
    bit restart;
    tap = int'(record[67:66]);
    if (info.id == rate_stale_flow) begin
      fail($sformatf("record of a signature inserted before four flushes, whose entry must have run out: %s",
                     record_text(record)));
      return;
    end
    if (info.id != rate_flow[tap] || record[55:0] !== info.flow || record[79:72] !== 8'h00
        || int'(record[71:68]) != rate_bank || record[65:64] !== record[67:66]) begin
      fail($sformatf("record is not tap %0d's own flow in bank %0d: %s", tap, rate_bank, record_text(record)));
      return;
    end
    from_release = (longint'(record[127:104]) - longint'(record[103:80])) & 64'hFF_FFFF;
    hop_expected = rate_last_hop[tap] == 255 ? 255 : rate_last_hop[tap] + 1;
    restart = rate_restart_due[tap] && rate_last_release[tap] >= 0 && record[63:56] == 8'd1
              && modular_difference(from_release, rate_last_release[tap], 24) > 0;
    if (record[103:80] == 24'd0 || record[103:80] > 24'(window_shadow)) begin
      fail($sformatf("delay %0d outside 1 to the window: %s", record[103:80], record_text(record)));
    end else if (restart) begin
      rate_restart_due[tap] = 1'b0;
      rate_restarts++;
    end else if (rate_last_release[tap] >= 0
                 && (from_release != rate_last_release[tap] || int'(record[63:56]) != hop_expected)) begin
      fail($sformatf("record does not follow tap %0d's last one (release %h, hop %0d): %s", tap,
                     rate_last_release[tap], rate_last_hop[tap], record_text(record)));
    end else if (rate_last_release[tap] < 0 && record[63:56] != 8'd1) begin
      fail($sformatf("first record of tap %0d's flow with hop index %0d: %s", tap, record[63:56],
                     record_text(record)));
    end
    rate_last_release[tap] = longint'(record[127:104]);
    rate_last_hop[tap] = int'(record[63:56]);
    op_cycle = beat_first_edges - OP_TO_BEAT_CYCLES - rate_origin;
    if (op_cycle >= 0 && op_cycle < rate_ops.size()) rate_ops[op_cycle]++;
  endfunction

  function automatic void record_check(input logic [127:0] record, input longint first_tod);
    logic [31:0] key;
    flow_info info;
    longint latency;
    int bank;
    key = record[31:0];
    records_seen++;
    if (verbose) note($sformatf("record %s", record_text(record)));
    last_record_cycle = core_cycle;
    if (!flow_by_key.exists(key)) begin
      fail($sformatf("record of an unknown flow: %s", record_text(record)));
      return;
    end
    info = flow_table[flow_by_key[key]];
    latency = (first_tod - longint'(record[127:104])) & 64'hFF_FFFF;
    if (latency_tracking) begin
      if (latency > LATENCY_LIMIT) note($sformatf("latency %0d for record %s", latency, record_text(record)));
      if (latency > latency_max) latency_max = latency;
      if (latency_min < 0 || latency < latency_min) latency_min = latency;
    end
    if (bank_order_check) begin
      bank = int'(record[71:68]);
      if (bank < bank_count && bank_order_valid[bank]) begin
        if (modular_difference(longint'(record[127:104]), longint'(bank_order_release[bank]), 24) < 0
            || (record[127:104] == bank_order_release[bank] && int'(record[67:66]) < bank_order_tap[bank])) begin
          fail($sformatf("bank %0d records out of release order: release %h tap %0d after release %h tap %0d",
                         bank, record[127:104], record[67:66], bank_order_release[bank], bank_order_tap[bank]));
        end
      end
      if (bank < bank_count) begin
        bank_order_valid[bank] = 1'b1;
        bank_order_release[bank] = record[127:104];
        bank_order_tap[bank] = int'(record[67:66]);
      end
    end
    if (flush_low.size() != 0) flush_span_check(record);
    if (rate_bank >= 0) rate_check(info, record);
    else if (truth_check) truth_record(info, record);
    else if (strict) strict_check(info, record);
    else loose_check(info, record);
  endfunction

  // Core edges

  function automatic void core_rise();
    core_cycle++;
    if (core_rst_n) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_high_edges = 0;
      core_low_edges++;
    end
    tod_valid = core_high_edges >= 3;
    bench_tod = tod_valid ? ((core_high_edges - 3 + tod_adjust) & TOD_MASK) : 0;
    if (strict && tod_valid) model_step();
  endfunction

  // Stream sink: samples the beat in mid-cycle and sets rec_tready for the coming edge
  function automatic void core_fall();
    bit ready;
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = $urandom_range(99) >= ready_stall_percent;
      default: ready = 1'b0;
    endcase
    rec_tready = ready;
    if (!stream_armed) begin
      if (core_low_edges >= 3) stream_armed = 1'b1;
      return;
    end
    if (core_low_edges >= 4) begin
      if (rec_tvalid) fail("rec_tvalid is high during core reset");
      beat_waiting = 1'b0;
      return;
    end
    if (core_low_edges > 0 || core_high_edges < 4) begin
      beat_waiting = 1'b0;
    end
    if (beat_waiting) begin
      if (!rec_tvalid) begin
        fail("rec_tvalid fell before the beat was accepted");
      end else if (rec_tdata !== waiting_data || rec_tkeep !== waiting_keep) begin
        fail("rec_tdata or rec_tkeep changed while rec_tvalid was high and rec_tready low");
      end
    end
    if (!rec_tvalid) return;
    if (!beat_waiting) begin
      beat_first_tod = bench_tod;
      beat_first_edges = core_high_edges;
    end
    if (ready) begin
      beat_waiting = 1'b0;
      if (rec_tkeep == 32'h0000_ffff) begin
        record_check(rec_tdata[127:0], beat_first_tod);
      end else if (rec_tkeep == 32'hffff_ffff) begin
        record_check(rec_tdata[127:0], beat_first_tod);
        record_check(rec_tdata[255:128], beat_first_tod);
      end else begin
        fail($sformatf("rec_tkeep %h is neither one nor two records", rec_tkeep));
      end
    end else begin
      beat_waiting = 1'b1;
      waiting_data = rec_tdata;
      waiting_keep = rec_tkeep;
    end
  endfunction

  // Register port monitor, sampled just before each mgmt_clk falling edge, where the master acts
  function automatic void mgmt_monitor();
    bit exempt;
    exempt = !mgmt_rst_n || mgmt_high_edges < 6 || request_core_resets != core_reset_count;
    if (mgmt_low_edges >= 4 && reg_ack) begin
      fail("reg_ack is high during management reset");
    end
    if (!exempt) begin
      if (reg_ack && !monitor_previous_ack && !reg_req) begin
        fail("reg_ack rose without reg_req");
      end
      if (!reg_ack && monitor_previous_ack && reg_req) begin
        fail("reg_ack fell while reg_req was still high");
      end
      if (reg_ack && monitor_previous_ack && reg_req && !reg_we && reg_rdata !== monitor_previous_rdata) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    monitor_previous_ack = reg_ack;
    monitor_previous_rdata = reg_rdata;
  endfunction

  // Clocks

  task automatic core_clock_process();
    wait_fs(core_phase_fs);
    forever begin
      core_clk = 1'b1;
      core_rise();
      wait_fs(CORE_HALF_FS);
      core_clk = 1'b0;
      core_fall();
      wait_fs(CORE_HALF_FS);
    end
  endtask

  // A parked tap clock stops low and comes back on its own edge grid
  task automatic tap_clock_process(input int tap);
    longint index;
    longint edge_time;
    longint last_time;
    index = 0;
    last_time = 0;
    forever begin
      if (taps_parked[tap]) begin
        wait (!taps_parked[tap]);
        last_time = now_fs();
        while (tap_edge_fs(tap, 2 * index) <= last_time) index++;
      end
      edge_time = tap_edge_fs(tap, 2 * index);
      wait_fs(edge_time - last_time);
      last_time = edge_time;
      tap_clk[tap] = 1'b1;
      tap_rise(tap, index);
      edge_time = tap_edge_fs(tap, 2 * index + 1);
      wait_fs(edge_time - last_time);
      last_time = edge_time;
      tap_clk[tap] = 1'b0;
      tap_fall(tap, index);
      index++;
    end
  endtask

  task automatic mgmt_clock_process();
    wait_fs(mgmt_phase_fs);
    forever begin
      mgmt_clk = 1'b1;
      if (mgmt_rst_n) begin
        mgmt_high_edges++;
        mgmt_low_edges = 0;
      end else begin
        mgmt_high_edges = 0;
        mgmt_low_edges++;
      end
      wait_fs(MGMT_HALF_FS);
      mgmt_monitor();
      mgmt_clk = 1'b0;
      wait_fs(MGMT_HALF_FS);
    end
  endtask

  // Register access: the master drives on the falling edge and samples reg_ack there

  // One process runs every access in turn, so the handshake code exists once in the build
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, input int hold = 0);
    int ticket;
    ticket = access_issued;
    access_issued++;
    access_write_queue.push_back(write);
    access_address_queue.push_back(address);
    access_data_queue.push_back(data);
    access_hold_queue.push_back(hold);
    -> access_requested;
    while (access_completed <= ticket) @(access_finished);
    read_data = access_read_data[ticket];
    done = access_done[ticket];
    access_read_data.delete(ticket);
    access_done.delete(ticket);
  endtask

  initial begin
    logic [31:0] read_data;
    bit done;
    forever begin
      while (access_write_queue.size() == 0) @(access_requested);
      reg_handshake(access_write_queue[0], access_address_queue[0], access_data_queue[0], read_data, done,
                    access_hold_queue[0]);
      void'(access_write_queue.pop_front());
      void'(access_address_queue.pop_front());
      void'(access_data_queue.pop_front());
      void'(access_hold_queue.pop_front());
      access_read_data[access_completed] = read_data;
      access_done[access_completed] = done;
      access_completed++;
      -> access_finished;
    end
  end

  task automatic reg_handshake(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit done, input int hold);
    int wait_count;
    done = 1'b0;
    read_data = '0;
    @(negedge mgmt_clk);
    while (!mgmt_rst_n || mgmt_abort) @(negedge mgmt_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_core_resets = core_reset_count;
    request_raise_fs = now_fs();
    request_raise_tod = bench_tod;
    request_raise_edges = core_high_edges;
    wait_count = 0;
    while (!reg_ack) begin
      @(negedge mgmt_clk);
      if (mgmt_abort) begin
        reg_req = 1'b0;
        return;
      end
      wait_count++;
      if (wait_count > 4000) begin
        fail($sformatf("no reg_ack for the %s of address %h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    request_ack_fs = now_fs();
    request_ack_tod = bench_tod;
    request_ack_edges = core_high_edges;
    ack_seen_count++;
    read_data = reg_rdata;
    if (core_ready_known && request_core_resets == core_reset_count && mgmt_high_edges > 20
        && (wait_count < 4 || wait_count > 6)) begin
      fail($sformatf("reg_ack rose %0d mgmt cycles after reg_req was sampled, expected 3 to 5", wait_count - 1));
    end
    repeat (hold) begin
      @(negedge mgmt_clk);
      if (mgmt_abort) begin
        reg_req = 1'b0;
        return;
      end
    end
    reg_req = 1'b0;
    wait_count = 0;
    while (reg_ack) begin
      @(negedge mgmt_clk);
      if (mgmt_abort) return;
      wait_count++;
      if (wait_count > 4000) begin
        fail($sformatf("reg_ack stays high after the access of address %h", address));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
    if (!done) fail($sformatf("write of address %h did not complete", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (!done) fail($sformatf("read of address %h did not complete", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (address %h) reads %h, expected %h", name, address, data, expected));
    end
  endtask

  task automatic read_counters(output counters_t counters);
    logic [31:0] data;
    for (int tap = 0; tap < 4; tap++) begin
      reg_read(ADDR_ACCEPTED + 12'(16 * tap), data);
      counters.accepted[tap] = data;
      reg_read(ADDR_DROPPED + 12'(16 * tap), data);
      counters.dropped[tap] = data;
      reg_read(ADDR_LATE + 12'(16 * tap), data);
      counters.late[tap] = data;
    end
    reg_read(ADDR_MATCHES, counters.matched);
    reg_read(ADDR_INSERTS, counters.inserts);
    reg_read(ADDR_EVICTIONS, counters.evictions);
    reg_read(ADDR_EXPIRED, counters.expired);
    reg_read(ADDR_RECORDS, counters.records);
  endtask

  task automatic expect_counters_zero(input string when);
    counters_t counters;
    read_counters(counters);
    for (int tap = 0; tap < 4; tap++) begin
      if (counters.accepted[tap] != 0 || counters.dropped[tap] != 0 || counters.late[tap] != 0) begin
        fail($sformatf("%s: tap %0d counters accepted %0d dropped %0d late %0d, expected 0", when, tap,
                       counters.accepted[tap], counters.dropped[tap], counters.late[tap]));
      end
    end
    if (counters.matched != 0 || counters.inserts != 0 || counters.evictions != 0 || counters.expired != 0
        || counters.records != 0) begin
      fail($sformatf("%s: bank counters %0d %0d %0d %0d %0d, expected 0", when, counters.matched,
                     counters.inserts, counters.evictions, counters.expired, counters.records));
    end
  endtask

  // Bench counts start again when the block's counters are cleared
  function automatic void clear_bench_counts();
    for (int tap = 0; tap < 4; tap++) begin
      driven_sure[tap] = 0;
      driven_maybe[tap] = 0;
      capture_fs_log[tap].delete();
    end
    records_seen = 0;
    if (model != null) begin
      model_base_matches = model.\matches ;
      model_base_inserts = model.inserts;
      model_base_evictions = model.evictions;
    end
  endfunction

  // Configuration and start

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while ((status[0] !== 1'b1 || status[5:2] !== 4'hF) && polls < 100);
    if (status[0] !== 1'b1 || status[5:2] !== 4'hF) begin
      fail($sformatf("core not ready: STATUS %h", status));
    end
    core_ready_known = 1'b1;
  endtask

  // The bench takes the bank count from PARAMS, since it may not look inside the design
  task automatic read_params();
    logic [31:0] params;
    reg_read(ADDR_PARAMS, params);
    if (params[31:16] !== 16'd0 || params[7:4] !== 4'd0 || params[15:8] !== 8'(QUEUE_DEPTH)
        || params[3:0] < 4'd6 || params[3:0] > 4'd12) begin
      fail($sformatf("PARAMS reads %h, expected QUEUE_DEPTH %0d and NUM_BANKS 6..12", params, QUEUE_DEPTH));
    end
    if (bank_count == 0) begin
      bank_count = (params[3:0] >= 4'd6 && params[3:0] <= 4'd12) ? int'(params[3:0]) : 10;
      model = new(bank_count);
      note($sformatf("NUM_BANKS %0d from PARAMS", bank_count));
    end else if (int'(params[3:0]) != bank_count) begin
      fail($sformatf("PARAMS bank count changed to %0d", params[3:0]));
    end
  endtask

  task automatic set_window(input logic [22:0] window);
    reg_write(ADDR_WINDOW, 32'(window));
    window_shadow = window;
    model.set_window(32'(window));
  endtask

  task automatic set_offset(input int tap, input logic [7:0] offset);
    reg_write(ADDR_OFFSET + 12'(4 * tap), 32'(offset));
    offset_shadow[tap] = offset;
  endtask

  // Every descriptor from the first tap edge after the enable write's reg_ack is accepted
  task automatic enable_taps(input int mode);
    int acks;
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    acks = ack_seen_count;
    enable_write_busy = 1'b1;
    fork
      begin
        reg_write(ADDR_CONTROL, CONTROL_ENABLE);
        enable_write_busy = 1'b0;
      end
    join_none
    wait (ack_seen_count != acks);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = mode;
    wait (!enable_write_busy);
  endtask

  function automatic void set_fill(input int percent);
    for (int tap = 0; tap < 4; tap++) fill_percent[tap] = percent;
  endfunction

  function automatic void discard_followups();
    for (int tap = 0; tap < 4; tap++) followup_queue[tap].delete();
  endfunction

  // Bench state after a core reset, which returns every register to its reset value
  function automatic void core_reset_bookkeeping();
    core_era++;
    for (int tap = 0; tap < 4; tap++) begin
      pending_queue[tap].delete();
      offset_shadow[tap] = 8'd0;
    end
    foreach (flow_table[id]) flow_table[id].expected.delete();
    if (model != null) model.reset();
    window_shadow = WINDOW_RESET;
    tod_adjust = 0;
    release_calibrate = 1'b0;
    release_calibration = 0;
    load_count = -1;
    base_low = 0;
    base_high = 0;
    base_pending = 1'b0;
    base_pinned = 1'b1;
    flush_low.delete();
    flush_high.delete();
    for (int bank = 0; bank < bank_count; bank++) bank_order_valid[bank] = 1'b0;
    clear_bench_counts();
  endfunction

  task automatic start_up(input logic [22:0] window, input int offset_max);
    logic [31:0] params;
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = IGNORE;
    set_fill(10);
    wait_ns(60.0 + $urandom_range(30));
    fork
      begin
        wait_ns(real'($urandom_range(20000)) / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        wait_ns(real'($urandom_range(20000)) / 1000.0);
        mgmt_rst_n = 1'b1;
      end
      begin
        wait_ns(real'($urandom_range(20000)) / 1000.0);
        tap_rst_n[0] = 1'b1;
      end
      begin
        wait_ns(real'($urandom_range(20000)) / 1000.0);
        tap_rst_n[1] = 1'b1;
      end
      begin
        wait_ns(real'($urandom_range(20000)) / 1000.0);
        tap_rst_n[2] = 1'b1;
      end
      begin
        wait_ns(real'($urandom_range(20000)) / 1000.0);
        tap_rst_n[3] = 1'b1;
      end
    join
    wait_ready();
    read_params();
    set_window(window);
    for (int tap = 0; tap < 4; tap++) begin
      set_offset(tap, 8'($urandom_range(offset_max)));
    end
    set_fill(0);
    enable_taps(SURE);
    if (ghost_count[0] + ghost_count[1] + ghost_count[2] + ghost_count[3] == 0) begin
      fail("bench: no descriptor was driven before the taps were enabled");
    end
  endtask

  // Draining

  task automatic wait_followups_sent(input int limit_cycles);
    int cycles;
    cycles = 0;
    while ((followup_queue[0].size() + followup_queue[1].size() + followup_queue[2].size()
            + followup_queue[3].size()) != 0 && cycles < limit_cycles) begin
      wait_core(16);
      cycles += 16;
    end
    if (cycles >= limit_cycles) fail("bench: follow-up descriptors still waiting at the end of traffic");
  endtask

  task automatic wait_quiet(input int quiet_cycles, input int limit_cycles);
    int cycles;
    cycles = 0;
    wait_core(quiet_cycles);
    while ((core_cycle - last_record_cycle < quiet_cycles || beat_waiting
            || pending_queue[0].size() + pending_queue[1].size() + pending_queue[2].size()
               + pending_queue[3].size() != 0)
           && cycles < limit_cycles) begin
      wait_core(16);
      cycles += 16;
    end
    if (cycles >= limit_cycles) fail("the record stream did not go quiet after traffic stopped");
  endtask

  task automatic stop_and_drain(input int quiet_cycles);
    set_fill(0);
    wait_followups_sent(20000);
    wait_quiet(quiet_cycles, 40000);
  endtask

  // End checks

  task automatic check_missing_records();
    int missing;
    missing = 0;
    foreach (flow_table[id]) begin
      foreach (flow_table[id].expected[position]) begin
        missing++;
        if (missing <= 5) begin
          fail($sformatf("record never seen: %s", record_text(flow_table[id].expected[position])));
        end
      end
    end
    if (missing > 5) fail($sformatf("%0d records never seen in all", missing));
  endtask

  task automatic check_counters(input bit allow_late, input bit allow_drop, output counters_t counters);
    longint total;
    longint accepted_sum;
    longint late_sum;
    read_counters(counters);
    accepted_sum = 0;
    late_sum = 0;
    for (int tap = 0; tap < 4; tap++) begin
      total = longint'(counters.accepted[tap]) + longint'(counters.dropped[tap]);
      if (total < driven_sure[tap] || total > driven_sure[tap] + driven_maybe[tap]) begin
        fail($sformatf("tap %0d: ACCEPTED %0d + DROPPED %0d, expected %0d (plus up to %0d lost to resets)",
                       tap, counters.accepted[tap], counters.dropped[tap], driven_sure[tap], driven_maybe[tap]));
      end
      if (!allow_drop && counters.dropped[tap] != 0) begin
        fail($sformatf("tap %0d dropped %0d descriptors", tap, counters.dropped[tap]));
      end
      if (!allow_late && counters.late[tap] != 0) begin
        fail($sformatf("tap %0d released %0d descriptors late", tap, counters.late[tap]));
      end
      if (counters.late[tap] > counters.accepted[tap]) begin
        fail($sformatf("tap %0d: LATE %0d above ACCEPTED %0d", tap, counters.late[tap], counters.accepted[tap]));
      end
      accepted_sum += longint'(counters.accepted[tap]);
      late_sum += longint'(counters.late[tap]);
    end
    if (longint'(counters.matched) + longint'(counters.inserts) != accepted_sum) begin
      fail($sformatf("MATCHES %0d + INSERTS %0d differ from the %0d descriptors released", counters.matched,
                     counters.inserts, accepted_sum));
    end
    if (longint'(counters.records) != records_seen) begin
      fail($sformatf("RECORDS %0d, but %0d records crossed the stream", counters.records, records_seen));
    end
    if (longint'(counters.matched) != records_seen) begin
      fail($sformatf("MATCHES %0d, but %0d records crossed the stream", counters.matched, records_seen));
    end
    if (strict) begin
      if (longint'(counters.matched) != longint'(model.\matches ) - model_base_matches
          || longint'(counters.inserts) != longint'(model.inserts) - model_base_inserts
          || longint'(counters.evictions) != longint'(model.evictions) - model_base_evictions) begin
        fail($sformatf("MATCHES/INSERTS/EVICTIONS %0d/%0d/%0d, model %0d/%0d/%0d", counters.matched,
                       counters.inserts, counters.evictions, longint'(model.\matches ) - model_base_matches,
                       longint'(model.inserts) - model_base_inserts,
                       longint'(model.evictions) - model_base_evictions));
      end
      check_missing_records();
    end
    if (counters.evictions > counters.inserts) begin
      fail($sformatf("EVICTIONS %0d above INSERTS %0d", counters.evictions, counters.inserts));
    end
    note($sformatf("accepted %0d %0d %0d %0d, dropped %0d %0d %0d %0d, late %0d, matches %0d, inserts %0d, evictions %0d, expired %0d, records %0d",
                   counters.accepted[0], counters.accepted[1], counters.accepted[2], counters.accepted[3],
                   counters.dropped[0], counters.dropped[1], counters.dropped[2], counters.dropped[3], late_sum,
                   counters.matched, counters.inserts, counters.evictions, counters.expired, counters.records));
  endtask

  // Bank counters against the model once the traffic of a phase has drained
  task automatic checkpoint(input string phase);
    logic [31:0] matched;
    logic [31:0] inserts;
    logic [31:0] evictions;
    wait_quiet(100, 20000);
    reg_read(ADDR_MATCHES, matched);
    reg_read(ADDR_INSERTS, inserts);
    reg_read(ADDR_EVICTIONS, evictions);
    if (longint'(matched) != longint'(model.\matches ) - model_base_matches
        || longint'(inserts) != longint'(model.inserts) - model_base_inserts
        || longint'(evictions) != longint'(model.evictions) - model_base_evictions) begin
      fail($sformatf("after %s MATCHES/INSERTS/EVICTIONS %0d/%0d/%0d, model %0d/%0d/%0d", phase, matched, inserts,
                     evictions, longint'(model.\matches ) - model_base_matches,
                     longint'(model.inserts) - model_base_inserts, longint'(model.evictions) - model_base_evictions));
    end
  endtask

  // With a short window and idle banks one sweep pass retires every entry, so each
  // inserted entry has ended either as an eviction or as an expiry.
  task automatic check_expired_after_sweep();
    logic [31:0] inserts;
    logic [31:0] evictions;
    logic [31:0] expired;
    set_window(23'd16);
    wait_core(1200);
    reg_read(ADDR_INSERTS, inserts);
    reg_read(ADDR_EVICTIONS, evictions);
    reg_read(ADDR_EXPIRED, expired);
    if (expired != inserts - evictions) begin
      fail($sformatf("after a full sweep EXPIRED %0d, expected INSERTS %0d - EVICTIONS %0d", expired, inserts,
                     evictions));
    end
  endtask

  // Resets

  task automatic core_reset(input longint length_fs);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = IGNORE;
    core_rst_n = 1'b0;
    core_reset_count++;
    core_ready_known = 1'b0;
    wait_fs(length_fs);
    core_rst_n = 1'b1;
    core_reset_bookkeeping();
  endtask

  task automatic tap_reset(input int tap, input longint length_fs);
    int previous_mode;
    longint rise_fs;
    previous_mode = tap_mode[tap];
    reclassify_recent(tap, now_fs() - RECENT_FS);
    tap_mode[tap] = NODRIVE;
    tap_rst_n[tap] = 1'b0;
    if (length_fs > 6 * TAP_PERIOD_FS) begin
      wait_fs(5 * TAP_PERIOD_FS);
      tap_mode[tap] = IGNORE;
      wait_fs(length_fs - 5 * TAP_PERIOD_FS);
    end else begin
      wait_fs(length_fs - TAP_PERIOD_FS / 2);
      tap_mode[tap] = IGNORE;
      wait_fs(TAP_PERIOD_FS / 2);
    end
    tap_rst_n[tap] = 1'b1;
    rise_fs = now_fs();
    @(posedge tap_clk[tap]);
    tap_mode[tap] = NODRIVE;
    wait_until_fs(rise_fs + TAP_ACCEPT_FS);
    tap_mode[tap] = previous_mode;
  endtask

  task automatic mgmt_reset(input longint length_fs);
    mgmt_abort = 1'b1;
    reg_req = 1'b0;
    mgmt_rst_n = 1'b0;
    wait_fs(length_fs);
    mgmt_rst_n = 1'b1;
    mgmt_rise_fs = now_fs();
    mgmt_abort = 1'b0;
  endtask

  // A singleton descriptor captured exactly at a chosen tap edge
  function automatic longint single_at(input int tap, input longint index);
    longint capture_fs;
    capture_fs = tap_edge_fs(tap, 2 * index);
    schedule(tap, capture_fs, new_flow());
    return capture_fs;
  endfunction

  // Tests

  // Loads the time of day with the taps idle and the stream quiet. The bench takes the
  // adjustment from the TOD_LO snapshot, which lies somewhere between its request and
  // acknowledge, and the first record then measures it exactly. Stamps change base at the
  // load, so the bank order check starts again.
  task automatic load_time_of_day(input longint value, input logic [31:0] control);
    logic [31:0] low;
    logic [31:0] high;
    longint snapshot;
    longint write_request_cycle;
    longint read_request_cycle;
    longint read_ack_cycle;
    longint records_before;
    tod_unsettled = 1'b1;
    records_before = records_seen;
    reg_write(ADDR_TOD_LOAD_LO, value[31:0]);
    reg_write(ADDR_TOD_LOAD_HI, 32'(value[39:32]));
    write_request_cycle = core_cycle;
    reg_write(ADDR_CONTROL, control | CONTROL_TOD_LOAD);
    load_count = request_raise_edges - 3;
    read_request_cycle = core_cycle;
    reg_read(ADDR_TOD_LO, low);
    read_ack_cycle = core_cycle;
    reg_read(ADDR_TOD_HI, high);
    snapshot = {high[7:0], low};
    if (snapshot < value || snapshot > value + (read_ack_cycle - write_request_cycle)) begin
      fail($sformatf("time of day after a load of %h reads %h, more than %0d cycles later", value, snapshot,
                     read_ack_cycle - write_request_cycle));
    end
    tod_adjust = (snapshot - (core_high_edges - 3 - (core_cycle - read_request_cycle))) & TOD_MASK;
    release_calibrate = 1'b1;
    release_calibration = 0;
    release_calibration_limit = read_ack_cycle - read_request_cycle + 2;
    records_across_load = 0;
    for (int bank = 0; bank < bank_count; bank++) bank_order_valid[bank] = 1'b0;
    if (records_seen != records_before) fail("bench: records crossed the stream during the time-of-day load");
    tod_unsettled = 1'b0;
  endtask

  task automatic test_workload();
    counters_t counters;
    longint window_start_fs;
    longint lost;
    real window_ns;
    real throughput;
    strict = 1'b1;
    bank_order_check = 1'b1;
    start_up(23'd4096, 31);
    hops_min = 1;
    hops_max = 4;
    gap_min = 64;
    gap_max = 400;
    set_fill(100);
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    window_start_fs = now_fs() + 64'd1000000000;
    window_edges = 2656;
    for (int tap = 0; tap < 4; tap++) begin
      window_first_index[tap] = 0;
      while (tap_edge_fs(tap, 2 * window_first_index[tap]) < window_start_fs) window_first_index[tap]++;
    end
    wait_until_fs(window_start_fs + window_edges * TAP_PERIOD_FS + 64'd300000000);
    stop_and_drain(200);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    check_counters(1'b0, 1'b0, counters);
    lost = driven_sure[0] + driven_sure[1] + driven_sure[2] + driven_sure[3]
           - (longint'(counters.matched) + longint'(counters.inserts));
    if (lost < 0) lost = 0;
    window_ns = real'(window_edges) * TAP_PERIOD_NS;
    throughput = real'(window_count - lost) / window_ns;
    note($sformatf("%0d descriptors offered in a window of %0.1f ns, %0d not joined", window_count, window_ns, lost));
    if (window_count != 4 * window_edges) fail("bench: the taps were not at full rate through the window");
    $display("FIGURE throughput_gdps %0.4f", throughput);
    check_expired_after_sweep();
  endtask

  // Edge of a tap, from the next free one, whose descriptor is released exactly at the
  // target, or -1 where the tap steps over it
  function automatic longint edge_for_release(input int tap, input longint target);
    longint index;
    longint release_stamp;
    index = tap_rise_index[tap] + 4;
    forever begin
      release_stamp = (tod_at_fs(tap_edge_fs(tap, 2 * (index - 1))) - 1 - longint'(offset_shadow[tap]) + 64)
                      & TOD_MASK;
      if (release_stamp == target) return index;
      if (release_stamp > target) return -1;
      index++;
    end
  endfunction

  // One signature released every third cycle, twelve times, from whichever tap has an edge
  // for that cycle. Its bank then finds a descriptor at every free slot or in the crossbar
  // register, so no idle sweep op runs between the descriptor ops. In a flush pass the
  // train is released between the flush write's acknowledge and the STATUS read that ends
  // the pass, which no sweep op may slow either.
  task automatic latency_train(input bit in_flush, output longint worst);
    logic [31:0] status_before;
    logic [31:0] status;
    int flow_id;
    int train_tap [12];
    longint train_edge [12];
    longint start;
    longint flush_cycle;
    string where;
    bit found;
    where = in_flush ? " in a flush pass" : "";
    if (in_flush) begin
      reg_read(ADDR_STATUS, status_before);
      flush_cycle = core_cycle;
      reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
      model.flush();
    end
    signature_mode = SIGNATURE_BANK;
    target_bank = 3;
    flow_id = new_flow();
    signature_mode = SIGNATURE_RANDOM;

    // Edges for the train
    start = bench_tod + 80;
    do begin
      found = 1'b1;
      for (int sighting = 0; sighting < 12 && found; sighting++) begin
        train_tap[sighting] = -1;
        for (int tap = 0; tap < 4 && train_tap[sighting] < 0; tap++) begin
          train_edge[sighting] = edge_for_release(tap, start + 3 * sighting);
          if (train_edge[sighting] >= 0) train_tap[sighting] = tap;
        end
        found = train_tap[sighting] >= 0;
      end
      if (!found) start++;
    end while (!found && start < bench_tod + 400);
    if (!found) begin
      fail("bench: the taps have no edges for a train every third cycle");
      worst = -1;
      return;
    end
    for (int sighting = 0; sighting < 12; sighting++) begin
      schedule(train_tap[sighting], tap_edge_fs(train_tap[sighting], 2 * train_edge[sighting]), flow_id);
    end

    latency_max = -1;
    latency_min = -1;
    wait_tod(start + 3 * 11 + 2 * LATENCY_LIMIT);
    if (in_flush) begin
      reg_read(ADDR_STATUS, status);
      if (status[1]) fail("STATUS shows flush busy after the train, so a flush did not act at once");
      if (status[7:6] !== status_before[7:6] + 2'd1) begin
        fail($sformatf("epoch %0d after a flush from epoch %0d", status[7:6], status_before[7:6]));
      end
      note($sformatf("flush pass ended by a STATUS read %0d cycles after the flush, past the train's last release",
                     core_cycle - flush_cycle));
    end
    wait_quiet(100, 20000);
    worst = latency_max;
    note($sformatf("train every third cycle to bank 3%s: record latency %0d to %0d cycles", where, latency_min,
                   latency_max));
    if (latency_max < 0) begin
      fail("the train gave no record");
    end else if (latency_max > UNCONTENDED_LATENCY) begin
      fail($sformatf("record latency %0d cycles above the %0d without contention for a train every third cycle%s",
                     latency_max, UNCONTENDED_LATENCY, where));
    end
  endtask

  // One descriptor in the whole block every 16 core cycles, so no bank, queue or stream
  // slot is shared and the records show the uncontended latency.
  task automatic test_latency();
    counters_t counters;
    longint worst;
    longint train_worst;
    int active_flow [$];
    int active_taps [$];
    int active_left [$];
    int active_last [$];
    int choice;
    int tap;
    int flow_id;
    longint slot_start_fs;
    strict = 1'b1;
    bank_order_check = 1'b1;
    start_up(WINDOW_RESET, 0);
    latency_tracking = 1'b1;
    slot_start_fs = now_fs() + 64'd50000000;
    for (int slot = 0; slot < 160; slot++) begin
      choice = -1;
      foreach (active_flow[position]) begin
        if (slot - active_last[position] >= 3 && choice < 0 && $urandom_range(99) < 70) choice = position;
      end
      if (choice < 0) begin
        flow_id = new_flow();
        tap = $urandom_range(3);
        active_flow.push_back(flow_id);
        active_taps.push_back(1 << tap);
        active_left.push_back($urandom_range(3, 1));
        active_last.push_back(slot);
      end else begin
        flow_id = active_flow[choice];
        do tap = $urandom_range(3); while (active_taps[choice][tap]);
        active_taps[choice] |= 1 << tap;
        active_last[choice] = slot;
        active_left[choice]--;
        if (active_left[choice] == 0) begin
          active_flow.delete(choice);
          active_taps.delete(choice);
          active_left.delete(choice);
          active_last.delete(choice);
        end
      end
      schedule(tap, slot_start_fs + longint'(slot) * 16 * CORE_PERIOD_FS, flow_id);
    end
    stop_and_drain(100);
    check_counters(1'b0, 1'b0, counters);
    if (latency_max < 0) begin
      fail("no record was seen, so no latency was measured");
    end else begin
      note($sformatf("record latency %0d to %0d cycles over %0d records", latency_min, latency_max, records_seen));
      if (latency_max > LATENCY_LIMIT) begin
        fail($sformatf("record latency %0d cycles above %0d without contention", latency_max, LATENCY_LIMIT));
      end
    end

    // Trains that leave their bank no idle slot, outside and inside a flush pass
    worst = latency_max;
    latency_train(1'b0, train_worst);
    if (train_worst > worst) worst = train_worst;
    latency_train(1'b1, train_worst);
    if (train_worst > worst) worst = train_worst;
    latency_tracking = 1'b0;
    check_counters(1'b0, 1'b0, counters);
    $display("FIGURE record_latency_cycles %0d", worst);
  endtask

  // Saturates one bank. Each chosen tap repeats a flow of its own at every edge, each flow
  // on its own table index of the bank.
  task automatic rate_start(input int bank, input bit [3:0] taps);
    rate_bank = bank;
    target_bank = bank;
    signature_mode = SIGNATURE_BANK;
    rate_restarts = 0;
    for (int tap = 0; tap < 4; tap++) begin
      rate_flow[tap] = taps[tap] ? new_flow() : -1;
      rate_last_release[tap] = -1;
      rate_last_hop[tap] = 0;
      rate_restart_due[tap] = 1'b0;
    end
    rate_repeat = taps;
  endtask

  task automatic rate_stop();
    rate_repeat = '0;
    wait_quiet(200, 20000);
    rate_bank = -1;
    rate_stale_flow = -1;
    signature_mode = SIGNATURE_RANDOM;
  endtask

  // A flush in the saturation, and STATUS read until bit 1 is clear. The pass lasts from
  // the write's request to that read's acknowledge, in the bench's core cycles. Every chain
  // must have started again after the flush before, and must start again after this one.
  task automatic rate_flush(output longint pass_start, output longint pass_end);
    logic [31:0] status_before;
    logic [31:0] status;
    int polls;
    int busy_reads;
    reg_read(ADDR_STATUS, status_before);
    for (int tap = 0; tap < 4; tap++) begin
      if (rate_restart_due[tap]) fail($sformatf("tap %0d's chain did not start again after the flush before", tap));
      rate_restart_due[tap] = rate_repeat[tap];
    end
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
    pass_start = request_raise_edges;
    model.flush();
    polls = 0;
    busy_reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (status[1]) busy_reads++;
    end while (status[1] && polls < 200);
    pass_end = request_ack_edges;
    if (busy_reads != 0) begin
      fail($sformatf("STATUS showed flush busy in %0d reads after a flush with bank %0d saturated", busy_reads,
                     rate_bank));
    end
    if (status[1]) fail("the flush pass never ended");
    if (status[7:6] !== status_before[7:6] + 2'd1) begin
      fail($sformatf("epoch %0d after a flush from epoch %0d", status[7:6], status_before[7:6]));
    end
  endtask

  // The inserts that start the chains again give no record. Each takes the first free op
  // slot of the bank after the flush write, a slot two cycles after an op where the next
  // op comes four or more cycles later.
  task automatic rate_place_restarts(input longint from_cycle, input int count);
    longint previous;
    int left;
    left = count;
    previous = from_cycle - 1;
    while (previous >= 0 && rate_ops[previous] == 0) previous--;
    for (longint cycle = from_cycle; cycle < rate_ops.size() && left > 0; cycle++) begin
      if (rate_ops[cycle] != 0) begin
        while (previous >= 0 && left > 0 && cycle - previous >= 4) begin
          previous += 2;
          rate_ops[previous]++;
          left--;
        end
        previous = cycle;
      end
    end
    if (left != 0) fail($sformatf("bench: %0d of %0d restart inserts found no free op slot", left, count));
  endtask

  task automatic test_contention();
    counters_t counters;
    counters_t opening;
    longint late_sum;
    int banks [4];
    longint pass_start;
    longint pass_end;
    longint pass_length;
    longint pass_ops;
    longint window_ops;
    longint lowest_ops;
    longint lowest_start;
    longint breaks;
    longint previous;
    longint stretch_records;
    int bank;
    real window_rate;
    real pass_rate;
    real rate;
    strict = 1'b1;
    bank_order_check = 1'b0;
    start_up(23'h7F_FFFF, 0);
    banks = '{0, bank_count / 2 - 1, bank_count / 2 + 1, bank_count - 1};
    hops_min = 2;
    hops_max = 2;
    gap_min = 700;
    gap_max = 720;
    signature_mode = SIGNATURE_BANK;
    foreach (banks[position]) begin
      target_bank = banks[position];
      set_fill(100);
      wait_fs(45 * TAP_PERIOD_FS);
      set_fill(0);
      wait_core(1500);
    end
    stop_and_drain(200);
    check_counters(1'b1, 1'b0, counters);
    late_sum = 0;
    for (int tap = 0; tap < 4; tap++) late_sum += longint'(counters.late[tap]);
    if (late_sum == 0) fail("bursts to one bank caused no late release, so the credit path was not exercised");

    // Bank rate. All four taps repeat their flows on one bank, which offers that bank more
    // than four times its rate and keeps its queue full. After the fill the bank's ops are
    // counted for RATE_CYCLES, with a flush written halfway.
    strict = 1'b0;
    read_counters(opening);
    bank = bank_count / 2;
    rate_start(bank, 4'hF);
    wait_core(RATE_FILL_CYCLES);
    rate_origin = core_high_edges;
    rate_ops = new[RATE_CYCLES];
    wait_core(RATE_FLUSH_CYCLES);
    rate_flush(pass_start, pass_end);
    pass_start -= rate_origin;
    pass_end -= rate_origin;
    while (core_high_edges < rate_origin + RATE_CYCLES + OP_TO_BEAT_CYCLES + 4) @(posedge core_clk);
    read_counters(counters);
    for (int tap = 0; tap < 4; tap++) begin
      if (counters.dropped[tap] == opening.dropped[tap]) begin
        fail($sformatf("tap %0d dropped nothing in the bank rate phase, so bank %0d was not saturated", tap,
                       bank));
      end
    end
    rate_stop();

    // Ops over every window and over the flush pass, whose length is made even
    if (rate_restarts != 4) fail($sformatf("%0d of the 4 chains started again after the flush", rate_restarts));
    stretch_records = rate_ops.sum() with (longint'(item));
    rate_place_restarts(pass_start, rate_restarts);
    breaks = 0;
    previous = -1;
    foreach (rate_ops[cycle]) begin
      if (rate_ops[cycle] != 0) begin
        if (rate_ops[cycle] > 1 || (previous >= 0 && cycle - previous != 2)) breaks++;
        previous = cycle;
      end
    end
    window_ops = 0;
    for (int cycle = 0; cycle < RATE_WINDOW_CYCLES; cycle++) window_ops += rate_ops[cycle];
    lowest_ops = window_ops;
    lowest_start = 0;
    for (int start = 1; start + RATE_WINDOW_CYCLES <= RATE_CYCLES; start++) begin
      window_ops += rate_ops[start + RATE_WINDOW_CYCLES - 1] - rate_ops[start - 1];
      if (window_ops < lowest_ops) begin
        lowest_ops = window_ops;
        lowest_start = start;
      end
    end
    pass_length = pass_end - pass_start + 1;
    if (pass_length % 2 != 0) pass_length++;
    pass_ops = 0;
    for (longint cycle = pass_start; cycle < pass_start + pass_length; cycle++) pass_ops += rate_ops[cycle];
    window_rate = real'(lowest_ops) / real'(RATE_WINDOW_CYCLES);
    pass_rate = real'(pass_ops) / real'(pass_length);
    note($sformatf("bank %0d took %0d descriptors in %0d saturated cycles (%0d records, %0d restart inserts), op cadence broken %0d times",
                   bank, stretch_records + rate_restarts, RATE_CYCLES, stretch_records, rate_restarts, breaks));
    note($sformatf("lowest window of %0d cycles from cycle %0d: %0d descriptors, %0.4f per cycle", RATE_WINDOW_CYCLES,
                   lowest_start, lowest_ops, window_rate));
    note($sformatf("flush pass from cycle %0d, %0d cycles: %0d descriptors, %0.4f per cycle", pass_start,
                   pass_length, pass_ops, pass_rate));
    rate = window_rate < pass_rate ? window_rate : pass_rate;
    $display("FIGURE bank_rate %0.4f", rate);
    if (2 * lowest_ops < RATE_WINDOW_CYCLES) begin
      fail($sformatf("bank %0d took %0d descriptors in the %0d cycles from cycle %0d of saturation, %0.4f per cycle, below %0.1f",
                     bank, lowest_ops, RATE_WINDOW_CYCLES, lowest_start, window_rate, BANK_RATE_MIN));
    end
    if (2 * pass_ops < pass_length) begin
      fail($sformatf("bank %0d took %0d descriptors in the %0d cycles of a flush pass, %0.4f per cycle, below %0.1f",
                     bank, pass_ops, pass_length, pass_rate, BANK_RATE_MIN));
    end

    // Counters. The first descriptor of each chain and each restart are the phase's only
    // inserts, and each restart found its entry run out. The flush ran out every entry of
    // the other banks too, which their sweeps have retired since, so only the four chains'
    // entries are still live.
    check_counters(1'b1, 1'b1, counters);
    if (counters.inserts - opening.inserts != 32'(4 + rate_restarts) || counters.evictions != opening.evictions) begin
      fail($sformatf("the four repeated flows gave %0d inserts and %0d evictions, expected %0d and 0",
                     counters.inserts - opening.inserts, counters.evictions - opening.evictions, 4 + rate_restarts));
    end
    if (counters.expired != counters.inserts - counters.evictions - 32'd4) begin
      fail($sformatf("EXPIRED %0d after the bank rate phase, expected INSERTS %0d - EVICTIONS %0d - 4 live entries",
                     counters.expired, counters.inserts, counters.evictions));
    end
    rate_ops.delete();
  endtask

  // A stall of bank 1 leaves the release time far behind, and tap 2 then releases a chain of
  // singles while it catches up. Each release stamp is 2 mod 4 and lies 132 (or 196) above
  // the one before. T passes a head on a step of two, at R or R + 1, so whichever parity T
  // has, it later jumps with the next head 127 or 128 above it, just inside the clear mark
  // T + 128. A second jump there would carry T to or past that head, and the equality tests
  // of a queued entry would then never find it due.
  localparam int JUMP_LINKS = 8;

  task automatic stall_jump_chain();
    logic [31:0] accepted_before;
    logic [31:0] late_before;
    logic [31:0] accepted_after;
    logic [31:0] late_after;
    longint start;
    longint target;
    longint last_release;

    // The short-window sweep has emptied the tables, so table indices can be handed out again
    set_window(23'd4096);
    index_used.delete();
    reg_read(ADDR_ACCEPTED + 12'(16 * 2), accepted_before);
    reg_read(ADDR_LATE + 12'(16 * 2), late_before);
    start = bench_tod + 1500;
    signature_mode = SIGNATURE_BANK;
    bank_one_stall_traffic(start);

    // Chain on tap 2, in the banks after bank 1
    target = start + 300;
    target = target - target % 4 + 2;
    for (int link = 0; link < JUMP_LINKS; link++) begin
      target_bank = 2 + link % (bank_count - 2);
      last_release = sight_exact(2, new_flow(), target);
      target = last_release + 132;
    end
    signature_mode = SIGNATURE_RANDOM;

    wait_tod(start - 250);
    ready_mode = READY_STALL;
    wait_tod(last_release + 300);
    ready_mode = READY_ALWAYS;
    wait_followups_sent(20000);
    wait_quiet(200, 20000);
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(ADDR_ACCEPTED + 12'(16 * 2), accepted_after);
      if (accepted_after - accepted_before == 32'(JUMP_LINKS)) break;
    end

    // Checks
    reg_read(ADDR_LATE + 12'(16 * 2), late_after);
    if (accepted_after - accepted_before != 32'(JUMP_LINKS) || late_after - late_before != 32'(JUMP_LINKS)) begin
      fail($sformatf("tap 2 released %0d of its %0d chained descriptors after the stall, %0d of them late, expected all late",
                     accepted_after - accepted_before, JUMP_LINKS, late_after - late_before));
    end
  endtask

  task automatic test_stall();
    counters_t counters;
    longint late_sum;
    longint dropped_sum;
    strict = 1'b0;
    start_up(23'd4096, 31);
    hops_min = 2;
    hops_max = 4;
    gap_min = 64;
    gap_max = 300;
    set_fill(100);
    wait_ns(800.0);
    ready_mode = READY_STALL;
    wait_ns(2500.0);
    ready_mode = READY_RANDOM;
    ready_stall_percent = 40;
    wait_ns(800.0);
    ready_mode = READY_ALWAYS;
    stop_and_drain(300);
    check_counters(1'b1, 1'b1, counters);
    late_sum = 0;
    dropped_sum = 0;
    for (int tap = 0; tap < 4; tap++) begin
      late_sum += longint'(counters.late[tap]);
      dropped_sum += longint'(counters.dropped[tap]);
      if (counters.dropped[tap] == 0) fail($sformatf("tap %0d buffer never overflowed during the stall", tap));
    end
    if (late_sum == 0) fail("the stall caused no late release");
    check_expired_after_sweep();

    stall_jump_chain();
    stop_and_drain(200);
    check_counters(1'b1, 1'b1, counters);
  endtask

  // The engine's count starts at 0 on a core reset and is never loaded, so the run ends
  // long before it wraps, at 2^24 in the table's stamps or at 2^40 in full, and neither wrap
  // is checked here. A load puts the reported time 3000 cycles short of 2^40 instead, so the
  // TOD_LO and TOD_HI reads and the release stamp field of the records wrap through the
  // adjustment while traffic runs. The taps are held during the load, and the follow-ups
  // of the flows in flight give hops across it, which must keep their delays.
  task automatic test_wrap();
    counters_t counters;
    logic [31:0] low;
    logic [31:0] high;
    longint load_value;
    longint adjustment;
    longint snapshot;
    longint lowest;
    longint raise_count;
    longint ack_count;
    longint records_at_load;
    longint records_at_wrap;
    longint hold_fs;
    int cycles;
    strict = 1'b1;
    bank_order_check = 1'b1;
    start_up(WINDOW_RESET, 31);
    hops_min = 2;
    hops_max = 4;
    gap_min = 64;
    gap_max = 300;
    load_value = (64'd1 << 40) - 3000;

    // Traffic with no adjustment
    set_fill(60);
    wait_core(1500);

    // Load with the taps held. The follow-ups are put back by the length of the hold, because
    // sent at once they would all be matches, more than the stream's two records per cycle,
    // and heads would turn late.
    hold_fs = now_fs();
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    wait_quiet(100, 20000);
    load_time_of_day(load_value, CONTROL_ENABLE);
    wait_fs(2 * TAP_PERIOD_FS);
    for (int tap = 0; tap < 4; tap++) begin
      foreach (followup_queue[tap][position]) followup_queue[tap][position].due_fs += now_fs() - hold_fs;
      tap_mode[tap] = SURE;
    end
    records_at_load = records_seen;

    // Traffic across the wrap of the reported time
    for (cycles = 0; bench_tod >= load_value && cycles < 20000; cycles++) @(posedge core_clk);
    if (bench_tod >= load_value) fail("bench: the reported time never wrapped");
    records_at_wrap = records_seen;
    wait_core(2000);
    stop_and_drain(200);
    check_counters(1'b0, 1'b0, counters);
    if (release_calibrate) fail("no record came after the time-of-day load");
    if (records_at_wrap == records_at_load || records_seen == records_at_wrap) begin
      fail($sformatf("bench: %0d records before the wrap of the reported time and %0d after it",
                     records_at_wrap - records_at_load, records_seen - records_at_wrap));
    end
    note($sformatf("%0d records join a sighting before the load to one after it", records_across_load));
    if (records_across_load < 20) fail($sformatf("bench: only %0d records across the load", records_across_load));

    // Reported time against the count and the adjustment that the records carry
    adjustment = (tod_adjust + modular_difference(release_calibration, tod_adjust, 24)) & TOD_MASK;
    reg_read(ADDR_TOD_LO, low);
    raise_count = request_raise_edges - 3;
    ack_count = request_ack_edges - 3;
    reg_read(ADDR_TOD_HI, high);
    snapshot = {high[7:0], low};
    lowest = (raise_count + adjustment) & TOD_MASK;
    if (((snapshot - lowest) & TOD_MASK) > ack_count - raise_count) begin
      fail($sformatf("time of day %h after the wrap, expected %h to %h", snapshot, lowest,
                     (ack_count + adjustment) & TOD_MASK));
    end
  endtask

  // A flush acts in the core before its write is acknowledged, so the first STATUS read
  // after it ends the pass and must show flush busy clear.
  task automatic wait_flush_done(output logic [31:0] status);
    int polls;
    int busy_reads;
    polls = 0;
    busy_reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (status[1]) busy_reads++;
    end while (status[1] && polls < 200);
    if (busy_reads != 0) fail($sformatf("STATUS showed flush busy in %0d reads", busy_reads));
    if (status[1]) fail("flush pass never ended");
    if (flush_high.size() != 0 && flush_high[flush_high.size() - 1] < 0) begin
      flush_high[flush_high.size() - 1] = request_ack_tod;
    end
  endtask

  // Every flush write is taken, even one right after another
  task automatic flush_once();
    logic [31:0] status_before;
    logic [31:0] status;
    reg_read(ADDR_STATUS, status_before);
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
    flush_low.push_back(request_raise_tod - 64);
    flush_high.push_back(-1);
    model.flush();
    wait_flush_done(status);
    if (status[7:6] !== status_before[7:6] + 2'd1) begin
      fail($sformatf("epoch %0d after a flush from epoch %0d", status[7:6], status_before[7:6]));
    end
  endtask

  // One tap keeps a single bank busy beyond its op rate through a flush. The flush acts at
  // once, and the bank gives no slot to the sweep while its queue holds a descriptor. Of the
  // old entries, only those of the load's own flows are retired while the load lasts, each
  // when its flow's next descriptor finds it run out. The sweep retires the other old
  // entries once the bank is idle. Entries of the earlier rounds in the other banks are
  // retired by their sweeps within the first 512 cycles.
  task automatic flush_loaded_bank(input int bank, input int entries_elsewhere);
    int load_tap;
    int load_flows [$];
    logic [31:0] status_before;
    logic [31:0] status;
    logic [31:0] expired_before;
    logic [31:0] expired_early;
    logic [31:0] expired_loaded;
    logic [31:0] expired_idle;
    longint start_cycle;
    load_tap = bank % 4;
    signature_mode = SIGNATURE_BANK;
    target_bank = bank;

    // Entries of the old epoch
    for (int entry = 0; entry < 48; entry++) schedule(entry % 4, now_fs(), new_flow());
    wait_followups_sent(2000);
    wait_core(200);

    // Load from one tap only, so that every entry sees its descriptors in stamp order
    for (int flow = 0; flow < 32; flow++) load_flows.push_back(new_flow());
    for (int position = 0; position < 3200; position++) schedule(load_tap, now_fs(), load_flows[position % 32]);
    wait_core(200);

    // Descriptors released late cross this flush with release stamps from before it, so it
    // is left out of the span check.
    reg_read(ADDR_EXPIRED, expired_before);
    reg_read(ADDR_STATUS, status_before);
    start_cycle = core_cycle;
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
    model.flush();
    wait_flush_done(status);
    if (status[7:6] !== status_before[7:6] + 2'd1) begin
      fail($sformatf("epoch %0d after a flush from epoch %0d with bank %0d loaded", status[7:6], status_before[7:6],
                     bank));
    end

    // Retired under load
    wait_core(600);
    reg_read(ADDR_EXPIRED, expired_early);
    wait_core(1000);
    reg_read(ADDR_EXPIRED, expired_loaded);
    if (followup_queue[load_tap].size() == 0) fail($sformatf("bench: the load of bank %0d ended too early", bank));
    note($sformatf("flush with bank %0d loaded: %0d entries retired in %0d cycles, %0d in the next %0d", bank,
                   expired_early - expired_before, core_cycle - start_cycle - 1000, expired_loaded - expired_early,
                   1000));
    if (expired_early - expired_before != 32'(32 + entries_elsewhere)) begin
      fail($sformatf("%0d entries retired in the first cycles after a flush with bank %0d loaded, expected its 32 load flows and %0d entries of the other banks",
                     expired_early - expired_before, bank, entries_elsewhere));
    end
    if (expired_loaded != expired_early) begin
      fail($sformatf("bank %0d retired %0d more entries while its queue stayed full, so a sweep op took a descriptor's slot",
                     bank, expired_loaded - expired_early));
    end

    // Retired once idle
    discard_followups();
    wait_quiet(100, 20000);
    wait_core(600);
    reg_read(ADDR_EXPIRED, expired_idle);
    if (expired_idle - expired_loaded != 32'd48) begin
      fail($sformatf("bank %0d retired %0d entries of the old epoch once idle, expected its 48 old entries", bank,
                     expired_idle - expired_loaded));
    end
  endtask

  // One bank saturated from taps 0 to 2, so that no sweep op can run there, takes four
  // flushes in a row, which bring the epoch back to its value. An entry written before
  // them must not match, since every flush ran out its hold. Tap 3 sends its signature
  // again, which must be an insert that finds the entry run out. The short window first
  // empties every table, so the entry and the three chains are the only valid entries.
  task automatic flush_four_saturated(input int bank);
    logic [31:0] status_start;
    logic [31:0] status;
    logic [31:0] inserts_start;
    logic [31:0] evictions_start;
    logic [31:0] expired_start;
    logic [31:0] inserts;
    logic [31:0] evictions;
    logic [31:0] expired;
    logic [31:0] expired_flushed;
    longint pass_start;
    longint pass_end;
    int stale;
    int polls;
    set_window(23'd16);
    wait_core(1200);
    set_window(23'h7F_FFFF);
    index_used.delete();
    signature_mode = SIGNATURE_BANK;
    target_bank = bank;
    stale = new_flow();
    schedule(3, now_fs(), stale);
    wait_followups_sent(2000);
    wait_core(200);
    reg_read(ADDR_INSERTS, inserts_start);
    reg_read(ADDR_EVICTIONS, evictions_start);
    reg_read(ADDR_EXPIRED, expired_start);
    reg_read(ADDR_STATUS, status_start);

    // Saturation and four flushes
    rate_start(bank, 4'b0111);
    rate_stale_flow = stale;
    wait_core(1000);
    for (int flush = 0; flush < 4; flush++) rate_flush(pass_start, pass_end);
    wait_core(200);
    reg_read(ADDR_STATUS, status);
    if (status[7:6] !== status_start[7:6]) begin
      fail($sformatf("epoch %0d after four flushes from epoch %0d", status[7:6], status_start[7:6]));
    end
    for (int tap = 0; tap < 3; tap++) begin
      if (rate_restart_due[tap]) fail($sformatf("tap %0d's chain did not start again after the fourth flush", tap));
    end
    reg_read(ADDR_EXPIRED, expired_flushed);
    if (expired_flushed - expired_start != 32'(rate_restarts)) begin
      fail($sformatf("%0d entries retired in bank %0d through four flushes, expected the %0d chain restarts alone",
                     expired_flushed - expired_start, bank, rate_restarts));
    end

    // The old signature while the bank is still saturated
    schedule(3, now_fs(), stale);
    polls = 0;
    do begin
      wait_core(100);
      reg_read(ADDR_INSERTS, inserts);
      polls++;
    end while (inserts - inserts_start < 32'(3 + rate_restarts + 1) && polls < 40);
    reg_read(ADDR_EXPIRED, expired);
    rate_stop();
    reg_read(ADDR_EVICTIONS, evictions);
    note($sformatf("bank %0d saturated through four flushes: %0d chain restarts, %0d inserts, %0d retired", bank,
                   rate_restarts, inserts - inserts_start, expired - expired_start));
    if (rate_restarts != 12) fail($sformatf("%0d chain restarts in four flushes of three chains, expected 12", rate_restarts));
    if (inserts - inserts_start != 32'(3 + rate_restarts + 1)) begin
      fail($sformatf("%0d inserts in bank %0d, expected 3 chains, %0d restarts and the signature from before the flushes",
                     inserts - inserts_start, bank, rate_restarts));
    end
    if (expired - expired_flushed != 32'd1) begin
      fail($sformatf("EXPIRED rose by %0d with the signature from before four flushes, expected 1", expired - expired_flushed));
    end
    if (evictions != evictions_start) fail($sformatf("%0d evictions in bank %0d", evictions - evictions_start, bank));
  endtask

  task automatic test_flush();
    counters_t counters;
    strict = 1'b0;
    start_up(23'h7F_FFFF, 31);
    hops_min = 2;
    hops_max = 4;
    gap_min = 64;
    gap_max = 600;
    long_gap_percent = 5;
    long_gap_min = 3000;
    long_gap_max = 6000;
    set_fill(100);
    wait_ns(1000.0);

    // Flushes at full load, some right after another
    for (int flush = 0; flush < 5; flush++) begin
      wait_core($urandom_range(800, 200));
      flush_once();
      if (flush % 2 == 0) flush_once();
    end
    long_gap_percent = 0;
    stop_and_drain(200);
    check_counters(1'b0, 1'b0, counters);
    if (records_seen == 0) fail("no record at all between the flushes");
    check_expired_after_sweep();

    // Flushes with one bank loaded, every bank in turn. The short-window sweep has emptied
    // the tables, so table indices can be handed out again. Each round leaves the 32 live
    // entries of its load flows, which the next round's flush retires.
    set_window(23'h7F_FFFF);
    index_used.delete();
    for (int bank = 0; bank < bank_count; bank++) flush_loaded_bank(bank, bank == 0 ? 0 : 32);
    signature_mode = SIGNATURE_RANDOM;
    stop_and_drain(200);

    flush_four_saturated(2);
    check_counters(1'b1, 1'b1, counters);
  endtask

  task automatic offsets_phase(input logic [7:0] offsets [4], input int percent, input int edges,
                               output logic [3:0][31:0] late, output longint sent [4]);
    counters_t start_counts;
    counters_t end_counts;
    longint driven_before [4];
    for (int tap = 0; tap < 4; tap++) begin
      tap_mode[tap] = NODRIVE;
      set_offset(tap, offsets[tap]);
    end
    for (int tap = 0; tap < 4; tap++) begin
      reg_read(ADDR_LATE + 12'(16 * tap), start_counts.late[tap]);
      driven_before[tap] = driven_sure[tap];
    end
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = SURE;
    set_fill(percent);
    wait_fs(edges * TAP_PERIOD_FS);
    set_fill(0);
    wait_followups_sent(20000);
    wait_core(400);
    for (int tap = 0; tap < 4; tap++) begin
      reg_read(ADDR_LATE + 12'(16 * tap), end_counts.late[tap]);
      late[tap] = end_counts.late[tap] - start_counts.late[tap];
      sent[tap] = driven_sure[tap] - driven_before[tap];
    end
  endtask

  // Tap 0 alone sends a descriptor at about every second edge, new packets and packets seen
  // again, and its offset is raised from 0 while the traffic runs. A descriptor captured
  // from 150 cycles before the write to 300 cycles after it may enter the prefetch queue on
  // either side of the write, so those are packets never seen again, and no record rests on
  // their release stamps.
  task automatic offset_raise(input logic [7:0] raise, output longint late, output longint unsure);
    logic [31:0] late_before;
    logic [31:0] late_after;
    longint first_index;
    longint write_fs;
    longint unsure_low_fs;
    longint unsure_high_fs;
    longint capture_fs;
    int seen_flow [$];
    longint seen_fs [$];
    int flow_id;
    reg_read(ADDR_LATE, late_before);
    first_index = tap_rise_index[0] + 8;
    write_fs = tap_edge_fs(0, 2 * (first_index + 300));
    unsure_low_fs = write_fs - 150 * CORE_PERIOD_FS;
    unsure_high_fs = write_fs + 300 * CORE_PERIOD_FS;
    unsure = 0;
    for (longint index = first_index; index < first_index + 600; index++) begin
      if ($urandom_range(1) == 0) continue;
      capture_fs = tap_edge_fs(0, 2 * index);
      if (capture_fs >= unsure_low_fs && capture_fs <= unsure_high_fs) begin
        flow_id = new_flow();
        unsure++;
      end else if (seen_flow.size() != 0 && seen_fs[0] < capture_fs - 80 * CORE_PERIOD_FS
                   && $urandom_range(99) < 60) begin
        flow_id = seen_flow.pop_front();
        void'(seen_fs.pop_front());
        seen_flow.push_back(flow_id);
        seen_fs.push_back(capture_fs);
      end else begin
        flow_id = new_flow();
        seen_flow.push_back(flow_id);
        seen_fs.push_back(capture_fs);
      end
      schedule(0, capture_fs, flow_id);
    end

    wait_until_fs(write_fs);
    set_offset(0, raise);
    if (now_fs() > unsure_high_fs - 100 * CORE_PERIOD_FS) fail("bench: the offset write ended too late");
    wait_followups_sent(20000);
    checkpoint($sformatf("the offset raise to %0d", raise));
    reg_read(ADDR_LATE, late_after);
    late = longint'(late_after - late_before);
    note($sformatf("offset of tap 0 raised to %0d with traffic: %0d descriptors late, %0d captured near the write",
                   raise, late, unsure));
    if (late > unsure) begin
      fail($sformatf("%0d descriptors late after the offset raise to %0d, but only %0d were captured near the write",
                     late, raise, unsure));
    end
    set_offset(0, 8'd0);
  endtask

  task automatic test_offsets();
    counters_t counters;
    logic [7:0] raises [4];
    longint raise_late;
    longint raise_unsure;
    longint late_total;
    logic [7:0] offsets [4];
    logic [3:0][31:0] late;
    longint sent [4];
    int largest_on_time;
    int smallest_late;
    int flow_a;
    int flow_b;
    longint due;
    logic [7:0] plan [4][4];
    strict = 1'b1;
    bank_order_check = 1'b0;
    start_up(WINDOW_RESET, 0);
    signature_mode = SIGNATURE_UNIQUE_INDEX;
    hops_min = 2;
    hops_max = 2;
    gap_min = 300;
    gap_max = 340;
    largest_on_time = -1;
    smallest_late = 256;
    plan[0] = '{8'd36, 8'd40, 8'd44, 8'd48};
    plan[1] = '{8'd50, 8'd51, 8'd52, 8'd53};
    plan[2] = '{8'd54, 8'd56, 8'd0, 8'd20};
    plan[3] = '{8'd64, 8'd100, 8'd255, 8'd30};

    // Offset sweep
    for (int phase = 0; phase < 4; phase++) begin
      offsets = plan[phase];
      offsets_phase(offsets, 25, 240, late, sent);
      for (int tap = 0; tap < 4; tap++) begin
        note($sformatf("offset %0d: %0d of %0d descriptors late", offsets[tap], late[tap], sent[tap]));
        if (sent[tap] < 20) fail("bench: too few descriptors in an offset phase");
        if (late[tap] == 0 && int'(offsets[tap]) > largest_on_time) largest_on_time = int'(offsets[tap]);
        if (late[tap] != 0 && int'(offsets[tap]) < smallest_late) smallest_late = int'(offsets[tap]);
        if (int'(offsets[tap]) <= SIMULATION_ON_TIME_OFFSET && late[tap] != 0) begin
          fail($sformatf("offset %0d is within the simulation on-time limit %0d (%0d on silicon), but %0d descriptors were late",
                         offsets[tap], SIMULATION_ON_TIME_OFFSET, MAX_ON_TIME_OFFSET, late[tap]));
        end
        if (int'(offsets[tap]) >= SIMULATION_LATE_OFFSET && longint'(late[tap]) != sent[tap]) begin
          fail($sformatf("offset %0d makes every descriptor late, but only %0d of %0d were counted",
                         offsets[tap], late[tap], sent[tap]));
        end
      end
    end
    note($sformatf("largest offset with no late descriptor %0d, smallest with one %0d", largest_on_time,
                   smallest_late));
    checkpoint("the offset sweep");
    for (int tap = 0; tap < 4; tap++) set_offset(tap, 8'd0);

    // Evictions: a second flow on the same table entry between two sightings of the first
    signature_mode = SIGNATURE_RANDOM;
    for (int pair = 0; pair < 24; pair++) begin
      flow_a = new_flow();
      flow_b = new_flow();
      flow_table[flow_b].sig[23:0] = flow_table[flow_a].sig[23:0];
      flow_table[flow_b].desc[127:96] = flow_table[flow_b].sig ^ pie_signature({32'd0, flow_table[flow_b].desc[95:0]});
      signature_used[flow_table[flow_b].sig] = 1'b1;
      due = now_fs() + 64'd200000000 + longint'(pair) * 64'd60000000;
      schedule(pair % 4, due, flow_a);
      schedule((pair + 1) % 4, due + 40 * CORE_PERIOD_FS, flow_b);
      schedule((pair + 2) % 4, due + 80 * CORE_PERIOD_FS, flow_a);
      schedule((pair + 3) % 4, due + 120 * CORE_PERIOD_FS, flow_b);
    end
    wait_followups_sent(20000);
    checkpoint("the eviction pairs");

    // One signature on two taps at the same time, joined in tap order
    for (int pair = 0; pair < 16; pair++) begin
      flow_a = new_flow();
      due = now_fs() + 64'd100000000 + longint'(pair) * 64'd30000000;
      schedule(pair % 4, due, flow_a);
      schedule((pair % 4 + 1 + (pair / 4) % 3) % 4, due, flow_a);
    end
    wait_followups_sent(20000);
    checkpoint("the simultaneous sightings");

    // Window edge: hops spaced around the window
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    wait_core(100);
    set_window(23'd200);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = SURE;
    for (int flow = 0; flow < 40; flow++) begin
      flow_a = new_flow();
      due = now_fs() + 64'd100000000 + longint'(flow) * 64'd25000000;
      schedule(flow % 4, due, flow_a);
      schedule((flow + 1) % 4, due + longint'(196 + flow % 9) * CORE_PERIOD_FS, flow_a);
    end
    wait_followups_sent(20000);
    checkpoint("the window edge");
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    wait_core(50);
    set_window(WINDOW_RESET);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = SURE;

    // Hop index saturates at 255. The flow gets a fresh table entry, because entries that the
    // sweep retired under the short window would look live to the model again. Flows made
    // before the bank count was known left no mark, so their indices are taken first.
    foreach (flow_table[id]) begin
      index_used[pie_bank(flow_table[id].sig, bank_count) * 256 + int'(pie_index(flow_table[id].sig))] = 1'b1;
    end
    signature_mode = SIGNATURE_UNIQUE_INDEX;
    flow_a = new_flow();
    signature_mode = SIGNATURE_RANDOM;
    due = now_fs() + 64'd50000000;
    for (int hop = 0; hop < 270; hop++) begin
      schedule(hop % 4, due + longint'(hop) * 6 * CORE_PERIOD_FS, flow_a);
    end
    wait_followups_sent(20000);
    checkpoint("the hop index saturation");

    // Offset raises with traffic, checked for record order too
    signature_mode = SIGNATURE_UNIQUE_INDEX;
    bank_order_check = 1'b1;
    for (int bank = 0; bank < bank_count; bank++) bank_order_valid[bank] = 1'b0;
    raises = '{8'd3, 8'd5, 8'd8, 8'd10};
    late_total = 0;
    foreach (raises[position]) begin
      offset_raise(raises[position], raise_late, raise_unsure);
      late_total += raise_late;
    end
    if (late_total == 0) fail("bench: no offset raise made a descriptor late, so the case was not reached");
    bank_order_check = 1'b0;
    signature_mode = SIGNATURE_RANDOM;
    stop_and_drain(200);
    check_counters(1'b1, 1'b0, counters);
    if (counters.evictions < 24) fail($sformatf("only %0d evictions from the eviction pairs", counters.evictions));
    check_expired_after_sweep();
  endtask

  task automatic test_registers();
    counters_t counters;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [11:0] reserved [$];
    bit done;
    strict = 1'b1;
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    wait_ns(60.0);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    tap_rst_n = 4'hF;
    wait_ready();
    read_params();

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    reg_expect(ADDR_STATUS, 32'h0000_003D, "STATUS");
    reg_expect(ADDR_WINDOW, 32'(WINDOW_RESET), "WINDOW");
    for (int tap = 0; tap < 4; tap++) reg_expect(ADDR_OFFSET + 12'(4 * tap), 32'h0, "OFFSET");
    reg_expect(ADDR_TOD_LOAD_LO, 32'h0, "TOD_LOAD_LO");
    reg_expect(ADDR_TOD_LOAD_HI, 32'h0, "TOD_LOAD_HI");
    reg_expect(ADDR_PARAMS, {16'd0, 8'(QUEUE_DEPTH), 4'd0, 4'(bank_count)}, "PARAMS");
    expect_counters_zero("after reset");

    // Field widths
    set_window(23'h7F_FFFF);
    reg_write(ADDR_WINDOW, 32'hFFFF_FFFF);
    reg_expect(ADDR_WINDOW, 32'h007F_FFFF, "WINDOW");
    reg_write(ADDR_WINDOW, 32'h0012_3456);
    reg_expect(ADDR_WINDOW, 32'h0012_3456, "WINDOW");
    for (int tap = 0; tap < 4; tap++) reg_write(ADDR_OFFSET + 12'(4 * tap), 32'hFFFF_FF00 | 32'(8'h5A + tap));
    for (int tap = 0; tap < 4; tap++) reg_expect(ADDR_OFFSET + 12'(4 * tap), 32'(8'h5A + tap), "OFFSET");
    reg_write(ADDR_TOD_LOAD_LO, 32'hDEAD_BEEF);
    reg_expect(ADDR_TOD_LOAD_LO, 32'hDEAD_BEEF, "TOD_LOAD_LO");
    reg_write(ADDR_TOD_LOAD_HI, 32'hFFFF_FFAB);
    reg_expect(ADDR_TOD_LOAD_HI, 32'h0000_00AB, "TOD_LOAD_HI");
    reg_write(ADDR_CONTROL, 32'h0000_0001);
    reg_expect(ADDR_CONTROL, 32'h0000_0001, "CONTROL");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h0000_0000, "CONTROL");

    // Read-only registers ignore writes
    reg_read(ADDR_STATUS, status);
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_PARAMS, 32'h0);
    reg_expect(ADDR_PARAMS, {16'd0, 8'(QUEUE_DEPTH), 4'd0, 4'(bank_count)}, "PARAMS after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_read(ADDR_STATUS, data);
    if ((data & 32'hFFFF_FFFD) !== (status & 32'hFFFF_FFFD)) begin
      fail($sformatf("STATUS reads %h after a write, %h before", data, status));
    end

    // Reserved addresses read 0 and ignore writes
    reserved = '{12'h001, 12'h00E, 12'h034, 12'h038, 12'h03C, 12'h04C, 12'h05C, 12'h06C, 12'h07C, 12'h094,
                 12'h098, 12'h0FC, 12'h100, 12'h140, 12'h400, 12'h800, 12'hFFC};
    foreach (reserved[position]) reg_write(reserved[position], 32'hFFFF_FFFF);
    foreach (reserved[position]) reg_expect(reserved[position], 32'h0, "reserved address");
    reg_expect(ADDR_WINDOW, 32'h0012_3456, "WINDOW after reserved writes");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after reserved writes");
    reg_expect(ADDR_TOD_LOAD_LO, 32'hDEAD_BEEF, "TOD_LOAD_LO after reserved writes");
    for (int tap = 0; tap < 4; tap++) reg_expect(ADDR_OFFSET + 12'(4 * tap), 32'(8'h5A + tap), "OFFSET after reserved writes");

    // The write of all ones above flushed and loaded the time of day once
    reg_read(ADDR_STATUS, status);
    if (status[7:6] !== 2'd1) fail($sformatf("epoch %0d after one flush command", status[7:6]));
    reg_read(ADDR_TOD_LO, low);
    reg_read(ADDR_TOD_HI, high);
    if ({high[7:0], low} < 40'hAB_DEAD_BEEF || {high[7:0], low} > 40'hAB_DEAD_BEEF + 40'd4000) begin
      fail($sformatf("time of day %h after a load of AB_DEADBEEF", {high[7:0], low}));
    end

    // TOD_HI returns the snapshot taken by the TOD_LO read
    reg_write(ADDR_TOD_LOAD_LO, 32'hFFFF_FD00);
    reg_write(ADDR_TOD_LOAD_HI, 32'h0000_0012);
    reg_write(ADDR_CONTROL, CONTROL_TOD_LOAD);
    reg_read(ADDR_TOD_LO, low);
    if (low < 32'hFFFF_FD00) fail($sformatf("TOD_LO %h right after a load of FFFFFD00", low));
    wait_core(900);
    reg_expect(ADDR_TOD_HI, 32'h0000_0012, "TOD_HI from the snapshot before the low word wrapped");
    reg_read(ADDR_TOD_LO, low);
    reg_expect(ADDR_TOD_HI, 32'h0000_0013, "TOD_HI after the low word wrapped");
    if (low > 32'd2000) fail($sformatf("TOD_LO %h after the low word wrapped", low));

    // Traffic, counters and their clear
    for (int tap = 0; tap < 4; tap++) begin
      set_offset(tap, 8'($urandom_range(31)));
    end
    set_window(WINDOW_RESET);
    model.flush();
    load_time_of_day(0, 32'h0);
    hops_min = 2;
    hops_max = 3;
    gap_min = 64;
    gap_max = 200;
    enable_taps(SURE);
    set_fill(50);
    wait_ns(800.0);
    stop_and_drain(100);
    check_counters(1'b0, 1'b0, counters);
    if (counters.matched == 0 || counters.inserts == 0) fail("traffic gave no matches or no inserts");
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_COUNTERS_CLEAR);
    reg_expect(ADDR_CONTROL, CONTROL_ENABLE, "CONTROL after counters clear");
    expect_counters_zero("after counters clear");
    clear_bench_counts();

    // A request held long after its acknowledge runs once
    wait_flush_done(status);
    reg_read(ADDR_STATUS, status);
    reg_access(1'b1, ADDR_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH, data, done, 40);
    if (!done) fail("held flush write did not complete");
    model.flush();
    reg_read(ADDR_STATUS, data);
    if (data[7:6] !== status[7:6] + 2'd1) fail($sformatf("epoch went from %0d to %0d for one held flush write",
                                                          status[7:6], data[7:6]));
    reg_access(1'b0, ADDR_ID, '0, data, done, 25);
    if (data !== ID_VALUE) fail($sformatf("held read of ID returned %h", data));

    // Short traffic after the clear, checked exactly
    set_fill(50);
    wait_ns(500.0);
    stop_and_drain(100);
    check_counters(1'b0, 1'b0, counters);
  endtask

  // Core reset at a chosen time while a descriptor and a register write are in flight
  task automatic core_reset_point(input int tap, input longint descriptor_lead_fs, input longint request_lead_fs,
                                  input logic [7:0] value);
    longint reset_fs;
    longint capture_fs;
    longint rise_fs;
    logic [31:0] data;
    logic [31:0] readback;
    bit done;
    bit acked_before;
    longint request_fs;
    longint ack_fs;
    tap_mode[tap] = MAYBE;
    reset_fs = tap_edge_fs(tap, 2 * (tap_rise_index[tap] + 100)) + descriptor_lead_fs;
    capture_fs = single_at(tap, tap_rise_index[tap] + 100);
    background_running++;
    fork
      begin
        wait_until_fs(reset_fs - request_lead_fs - MGMT_PERIOD_FS);
        reg_access(1'b1, ADDR_OFFSET + 12'd12, 32'(value), data, done);
        request_fs = request_raise_fs;
        ack_fs = request_ack_fs;
        if (!done) fail("register write across a core reset did not complete");
        background_running--;
      end
    join_none
    wait_until_fs(reset_fs);
    core_reset(CORE_RESET_MIN_FS);
    rise_fs = now_fs();
    wait (background_running == 0);
    if (request_fs < reset_fs && ack_fs > reset_fs + 3 * MGMT_PERIOD_FS
        && ack_fs < rise_fs + TABLE_CLEAR_CYCLES * CORE_PERIOD_FS) begin
      fail($sformatf("register acknowledge %0.1f ns after the core reset rose, before the tables were cleared (request %0.1f ns before the reset)",
                     real'(ack_fs - rise_fs) / 1.0e6, real'(reset_fs - request_fs) / 1.0e6));
    end
    wait_ready();
    reg_read(ADDR_OFFSET + 12'd12, readback);
    acked_before = ack_fs < reset_fs;
    if (request_fs > reset_fs && readback !== 32'(value)) begin
      fail($sformatf("write requested during core reset reads back %h, expected %h", readback, value));
    end else if (acked_before && ack_fs < reset_fs - 3 * MGMT_PERIOD_FS && readback !== 32'h0) begin
      fail($sformatf("write completed before the core reset reads back %h, expected the reset value 0", readback));
    end else if (readback !== 32'h0 && readback !== 32'(value)) begin
      fail($sformatf("write across a core reset reads back %h", readback));
    end
    reg_write(ADDR_OFFSET + 12'd12, 32'h0);
    enable_taps(NODRIVE);
    wait_core(150);
    reg_expect(ADDR_ACCEPTED + 12'(16 * tap), 32'h0, "ACCEPTED of a descriptor cut by a core reset");
    reg_expect(ADDR_DROPPED + 12'(16 * tap), 32'h0, "DROPPED after a core reset");
  endtask

  task automatic fill_buffers();
    ready_mode = READY_STALL;
    hops_min = 2;
    hops_max = 2;
    gap_min = 20;
    gap_max = 40;
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = MAYBE;
    set_fill(100);
    wait_ns(500.0);
    set_fill(0);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    discard_followups();
    wait_core(20);
  endtask

  task automatic test_reset_core();
    counters_t counters;
    logic [31:0] data;
    logic [31:0] status;
    bit done;
    longint reset_fs;
    strict = 1'b0;
    start_up(23'h7F_FFFF, 31);
    hops_min = 1;
    hops_max = 4;
    gap_min = 64;
    gap_max = 300;

    // Mid-traffic, after drops, with accesses in the first cycle after the reset
    set_fill(100);
    ready_mode = READY_STALL;
    wait_ns(500.0);
    ready_mode = READY_ALWAYS;
    wait_ns(300.0);
    reset_fs = now_fs();
    background_running += 2;
    fork
      begin
        core_reset(longint'($urandom_range(40, 4)) * CORE_PERIOD_FS + longint'($urandom_range(800000)));
        background_running--;
      end
    join_none
    @(posedge core_rst_n);
    reset_fs = now_fs();
    fork
      begin
        reg_access(1'b1, ADDR_WINDOW, 32'h007F_FFFF, data, done);
        if (!done) fail("write right after a core reset did not complete");
        if (request_ack_fs < reset_fs + TABLE_CLEAR_CYCLES * CORE_PERIOD_FS) begin
          fail("register acknowledge before the tables were cleared");
        end
        if (request_ack_fs > reset_fs + CORE_READY_FS + 5 * MGMT_PERIOD_FS + MGMT_HALF_FS) begin
          fail($sformatf("reg_ack %0.1f ns after the core reset rose, later than ready plus 5 mgmt cycles",
                         real'(request_ack_fs - reset_fs) / 1.0e6));
        end
        background_running--;
      end
    join_none
    wait (background_running == 0);
    window_shadow = 23'h7F_FFFF;
    model.set_window(32'h7F_FFFF);
    wait_ready();
    set_fill(0);
    discard_followups();
    reg_expect(ADDR_WINDOW, 32'h007F_FFFF, "WINDOW written right after a core reset");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
    reg_read(ADDR_STATUS, status);
    if (status[7:6] !== 2'd0 || status[1] !== 1'b0) fail($sformatf("STATUS %h after a core reset", status));
    expect_counters_zero("after a core reset in mid-traffic");

    // Minimum-length core resets across a pointer change and a register handshake
    for (int point = 0; point < 10; point++) begin
      core_reset_point(point % 4, -64'd2000000 + longint'(point) * 64'd2100000,
                       longint'(point) * 64'd7000000 + longint'($urandom_range(3000000)), 8'(8'h21 + point));
    end

    // Minimum-length core resets across drop counts
    for (int point = 0; point < 3; point++) begin
      enable_taps(NODRIVE);
      fill_buffers();
      reg_read(ADDR_DROPPED + 12'(16 * point), data);
      if (data == 0) fail($sformatf("tap %0d buffer did not overflow", point));
      tap_mode[point] = MAYBE;
      reset_fs = single_at(point, tap_rise_index[point] + 4) + longint'(point) * 2 * TAP_PERIOD_FS + 64'd100000;
      wait_until_fs(reset_fs);
      core_reset(CORE_RESET_MIN_FS);
      ready_mode = READY_ALWAYS;
      wait_ready();
      expect_counters_zero("after a minimum core reset with full buffers");
    end

    // Traffic after the resets
    enable_taps(SURE);
    set_fill(100);
    ready_mode = READY_STALL;
    wait_ns(600.0);
    ready_mode = READY_ALWAYS;
    wait_ns(400.0);
    stop_and_drain(300);
    check_counters(1'b1, 1'b1, counters);
  endtask

  // A tap reset timed so that the core side of the buffer enters clear in the very cycle a
  // lone descriptor is due (lost), or in the cycle after (released). With no metastability
  // the clear starts at the second core edge after the fourth tap edge from the pin's fall.
  // The tap's offset must leave the descriptor on time.
  task automatic tap_reset_at_release(input int tap, input bit lost);
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint capture_index;
    longint request_index;
    longint release_stamp;
    longint due_fs;
    longint window_low_fs;
    longint window_high_fs;
    int flow_id;

    tap_mode[tap] = MAYBE;
    reg_read(ADDR_ACCEPTED + 12'(16 * tap), count_before);

    // Capture edge whose due cycle has a tap edge in the chosen core cycle before it
    capture_index = tap_rise_index[tap] + 30;
    request_index = -1;
    while (request_index < 0) begin
      release_stamp = (tod_at_fs(tap_edge_fs(tap, 2 * (capture_index - 1))) - 1 - longint'(offset_shadow[tap]) + 64)
                      & TOD_MASK;
      due_fs = core_edge_fs(core_cycle - 1 + ((release_stamp - bench_tod) & TOD_MASK));
      window_low_fs = due_fs - (lost ? 2 : 1) * CORE_PERIOD_FS;
      window_high_fs = window_low_fs + CORE_PERIOD_FS;
      for (longint index = capture_index + 10; index < capture_index + 60; index++) begin
        if (tap_edge_fs(tap, 2 * index) > window_low_fs && tap_edge_fs(tap, 2 * index) < window_high_fs) begin
          request_index = index;
        end
      end
      if (request_index < 0) capture_index++;
    end

    flow_id = new_flow();
    schedule(tap, tap_edge_fs(tap, 2 * capture_index), flow_id);
    wait_until_fs(tap_edge_fs(tap, 2 * capture_index) + 1);
    if (flow_table[flow_id].seen.size() != 1 || flow_table[flow_id].seen[0].release_stamp != release_stamp) begin
      fail($sformatf("bench: tap %0d descriptor not captured with the predicted release stamp %h", tap, release_stamp));
    end

    // The pin falls between the fourth and the third tap edge before the request edge
    wait_until_fs(tap_edge_fs(tap, 2 * (request_index - 4) + 1));
    tap_reset(tap, TAP_RESET_MIN_FS);
    wait_core(120);
    reg_read(ADDR_ACCEPTED + 12'(16 * tap), count_after);
    if (lost && count_after != count_before) begin
      fail($sformatf("tap %0d reset with the buffer clear starting in the due cycle: ACCEPTED rose by %0d, expected 0",
                     tap, count_after - count_before));
    end else if (!lost && count_after - count_before != 32'd1) begin
      fail($sformatf("tap %0d reset with the buffer clear starting after the due cycle: ACCEPTED rose by %0d, expected 1",
                     tap, count_after - count_before));
    end
  endtask

  task automatic test_reset_tap();
    counters_t counters;
    logic [31:0] data;
    logic [31:0] count_before;
    logic [3:0][31:0] dropped;
    longint capture_fs;
    longint reset_fs;
    longint rise_fs;
    longint offsets_in_cycles [$];
    longint allowed_low;
    longint allowed_high;
    int tap;
    strict = 1'b0;
    start_up(23'h7F_FFFF, 31);
    hops_min = 1;
    hops_max = 4;
    gap_min = 64;
    gap_max = 300;

    // Each tap alone in mid-traffic, after drops
    set_fill(100);
    ready_mode = READY_STALL;
    wait_ns(500.0);
    ready_mode = READY_ALWAYS;
    wait_ns(700.0);
    for (int index = 0; index < 4; index++) reg_read(ADDR_DROPPED + 12'(16 * index), dropped[index]);
    for (int index = 0; index < 4; index++) begin
      tap_reset(index, longint'($urandom_range(30, 4)) * TAP_PERIOD_FS + longint'($urandom_range(1000000)));
      wait_ns(200.0);
    end
    for (int index = 0; index < 4; index++) begin
      reg_expect(ADDR_DROPPED + 12'(16 * index), dropped[index], "DROPPED after a tap reset without overflow");
    end

    // Minimum-length tap resets across a pointer change and the release
    set_fill(0);
    wait_followups_sent(20000);
    wait_core(200);
    for (int index = 0; index < 4; index++) set_offset(index, 8'd0);
    offsets_in_cycles = '{-30, -9, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 10, 14, 20, 30, 60};
    foreach (offsets_in_cycles[point]) begin
      tap = point % 4;
      tap_mode[tap] = MAYBE;
      reg_read(ADDR_ACCEPTED + 12'(16 * tap), count_before);
      capture_fs = single_at(tap, tap_rise_index[tap] + 30);
      reset_fs = capture_fs + offsets_in_cycles[point] * TAP_PERIOD_FS + longint'($urandom_range(1000000));
      wait_until_fs(reset_fs);
      tap_reset(tap, TAP_RESET_MIN_FS);
      rise_fs = reset_fs + TAP_RESET_MIN_FS;
      wait_core(120);
      reg_read(ADDR_ACCEPTED + 12'(16 * tap), data);
      if (capture_fs > rise_fs + TAP_ACCEPT_FS || offsets_in_cycles[point] >= 45) begin
        allowed_low = 1;
        allowed_high = 1;
      end else if (offsets_in_cycles[point] >= -5 && offsets_in_cycles[point] <= 20) begin
        allowed_low = 0;
        allowed_high = 0;
      end else begin
        allowed_low = 0;
        allowed_high = 1;
      end
      if (longint'(data - count_before) < allowed_low || longint'(data - count_before) > allowed_high) begin
        fail($sformatf("tap %0d reset %0d cycles after a descriptor: ACCEPTED rose by %0d, expected %0d..%0d",
                       tap, offsets_in_cycles[point], data - count_before, allowed_low, allowed_high));
      end
    end

    // Tap resets whose buffer clear meets the release of a descriptor
    for (int point = 0; point < 8; point++) tap_reset_at_release(point % 4, point < 4);

    // Minimum-length tap resets across a drop-count change
    enable_taps(NODRIVE);
    fill_buffers();
    offsets_in_cycles = '{-8, -6, -4, -3, -2, -1, 0, 1, 2, 3, 4, 6, 8};
    foreach (offsets_in_cycles[point]) begin
      tap = 1 + point % 3;
      tap_mode[tap] = MAYBE;
      reg_read(ADDR_DROPPED + 12'(16 * tap), count_before);
      capture_fs = single_at(tap, tap_rise_index[tap] + 30);
      reset_fs = capture_fs + offsets_in_cycles[point] * TAP_PERIOD_FS + longint'($urandom_range(1000000));
      wait_until_fs(reset_fs);
      tap_reset(tap, TAP_RESET_MIN_FS);
      wait_core(40);
      reg_read(ADDR_DROPPED + 12'(16 * tap), data);
      if (offsets_in_cycles[point] <= -6) begin
        allowed_low = 0;
        allowed_high = 0;
      end else if (offsets_in_cycles[point] >= 6) begin
        allowed_low = 1;
        allowed_high = 1;
      end else begin
        allowed_low = 0;
        allowed_high = 1;
      end
      if (longint'(data - count_before) < allowed_low || longint'(data - count_before) > allowed_high) begin
        fail($sformatf("tap %0d reset %0d cycles after a dropped descriptor: DROPPED rose by %0d, expected %0d..%0d",
                       tap, offsets_in_cycles[point], data - count_before, allowed_low, allowed_high));
      end

      // Fill the emptied buffer again
      set_fill(0);
      tap_mode[tap] = MAYBE;
      hops_min = 1;
      hops_max = 1;
      fill_percent[tap] = 100;
      wait_fs(90 * TAP_PERIOD_FS);
      fill_percent[tap] = 0;
      tap_mode[tap] = NODRIVE;
    end
    ready_mode = READY_ALWAYS;

    // Traffic after the resets
    hops_min = 1;
    hops_max = 4;
    gap_min = 64;
    gap_max = 300;
    wait_core(400);
    for (int index = 0; index < 4; index++) tap_mode[index] = SURE;
    set_fill(100);
    wait_ns(600.0);
    stop_and_drain(300);
    check_counters(1'b1, 1'b1, counters);
  endtask

  task automatic test_reset_mgmt();
    counters_t counters;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    bit done;
    longint reset_fs;
    strict = 1'b1;
    bank_order_check = 1'b1;
    start_up(23'd4096, 31);
    hops_min = 1;
    hops_max = 4;
    gap_min = 64;
    gap_max = 300;
    set_fill(100);
    wait_ns(500.0);

    // Mid-traffic with a read in flight, and a read in the first cycle after the reset
    background_running++;
    fork
      begin
        reg_access(1'b0, ADDR_MATCHES, '0, data, done);
        background_running--;
      end
    join_none
    wait (reg_req);
    wait_mgmt($urandom_range(3, 1));
    mgmt_reset(longint'($urandom_range(12, 4)) * MGMT_PERIOD_FS + longint'($urandom_range(3000000)));
    wait (background_running == 0);
    reg_expect(ADDR_ID, ID_VALUE, "ID read in the first cycle after a management reset");
    if (request_raise_fs > mgmt_rise_fs + MGMT_PERIOD_FS) begin
      fail("bench: the request after the management reset was not raised in the first cycle");
    end
    if (request_ack_fs > mgmt_rise_fs + 12 * MGMT_PERIOD_FS + MGMT_HALF_FS) begin
      fail($sformatf("reg_ack %0.1f ns after the management reset rose, more than 12 mgmt cycles",
                     real'(request_ack_fs - mgmt_rise_fs) / 1.0e6));
    end

    // Minimum-length management resets across a register handshake
    previous = 32'h0;
    reg_write(ADDR_TOD_LOAD_LO, previous);
    for (int point = 0; point < 16; point++) begin
      value = $urandom();
      background_running++;
      fork
        begin
          reg_access(1'b1, ADDR_TOD_LOAD_LO, value, data, done);
          background_running--;
        end
      join_none
      @(posedge reg_req);
      reset_fs = now_fs() + longint'(point) * 64'd5000000 + longint'($urandom_range(2000000));
      wait_until_fs(reset_fs);
      mgmt_reset(MGMT_RESET_MIN_FS);
      wait (background_running == 0);
      reg_read(ADDR_TOD_LOAD_LO, data);
      if (done && data !== value) begin
        fail($sformatf("write acknowledged before a management reset reads back %h, expected %h", data, value));
      end else if (data !== value && data !== previous) begin
        fail($sformatf("write cut by a management reset reads back %h, expected %h or %h", data, previous, value));
      end
      previous = $urandom();
      reg_write(ADDR_TOD_LOAD_LO, previous);
      reg_expect(ADDR_TOD_LOAD_LO, previous, "TOD_LOAD_LO after a management reset");
    end

    // A request raised while the management side is held in reset waits for the rise. The
    // access process is held off, and the pins are driven here.
    mgmt_abort = 1'b1;
    mgmt_rst_n = 1'b0;
    wait_mgmt(4);
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    repeat (12) begin
      @(negedge mgmt_clk);
      if (reg_ack) fail("reg_ack rose for a request raised during management reset");
    end
    mgmt_rst_n = 1'b1;
    mgmt_rise_fs = now_fs();
    while (!reg_ack && now_fs() < mgmt_rise_fs + 12 * MGMT_PERIOD_FS) @(negedge mgmt_clk);
    if (!reg_ack) begin
      fail("request held through a management reset not acknowledged within 12 mgmt cycles of the rise");
    end else if (reg_rdata !== ID_VALUE) begin
      fail($sformatf("ID read held through a management reset returned %h", reg_rdata));
    end
    reg_req = 1'b0;
    repeat (4) @(negedge mgmt_clk);
    if (reg_ack) fail("reg_ack stays high after the request held through a management reset");
    mgmt_abort = 1'b0;
    reg_expect(ADDR_ID, ID_VALUE, "ID after a request held through a management reset");
    stop_and_drain(200);
    check_counters(1'b0, 1'b0, counters);
  endtask

  task automatic test_reset_all();
    counters_t counters;
    logic [31:0] status;
    strict = 1'b0;
    start_up(23'd4096, 31);
    for (int round = 0; round < 4; round++) begin

      // Random start state
      hops_min = 1;
      hops_max = 4;
      gap_min = 20;
      gap_max = 200;
      for (int tap = 0; tap < 4; tap++) fill_percent[tap] = $urandom_range(100);
      ready_mode = $urandom_range(2);
      ready_stall_percent = 50;
      background_running++;
      fork
        begin
          reg_write(ADDR_TOD_LOAD_LO, $urandom());
          reg_write(ADDR_TOD_LOAD_HI, $urandom());
          background_running--;
        end
      join_none
      wait_ns(real'($urandom_range(700, 300)));
      case (round)
        0: begin
          fork
            core_reset(CORE_RESET_MIN_FS);
            tap_reset(0, TAP_RESET_MIN_FS);
            tap_reset(1, TAP_RESET_MIN_FS);
            tap_reset(2, TAP_RESET_MIN_FS);
            tap_reset(3, TAP_RESET_MIN_FS);
            mgmt_reset(MGMT_RESET_MIN_FS);
          join
        end
        1: begin
          core_reset(CORE_RESET_MIN_FS);
        end
        2: begin
          fork
            begin
              wait_ns(1.0);
              core_reset(CORE_RESET_MIN_FS);
            end
            mgmt_reset(MGMT_RESET_MIN_FS);
          join
        end
        default: begin
          fork
            core_reset(CORE_RESET_MIN_FS);
            begin
              wait_ns(2.0);
              tap_reset(2, TAP_RESET_MIN_FS);
            end
          join
        end
      endcase
      wait (background_running == 0);
      set_fill(0);
      discard_followups();
      for (int tap = 0; tap < 4; tap++) tap_mode[tap] = IGNORE;
      ready_mode = READY_ALWAYS;
      wait_ready();

      // Registers at their reset values and counters clear
      reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
      reg_expect(ADDR_WINDOW, 32'(WINDOW_RESET), "WINDOW after reset");
      for (int tap = 0; tap < 4; tap++) reg_expect(ADDR_OFFSET + 12'(4 * tap), 32'h0, "OFFSET after reset");
      reg_read(ADDR_STATUS, status);
      if (status !== 32'h0000_003D) fail($sformatf("STATUS %h after reset", status));
      expect_counters_zero($sformatf("after reset round %0d", round));

      // Short traffic checked exactly
      strict = 1'b1;
      for (int tap = 0; tap < 4; tap++) set_offset(tap, 8'($urandom_range(31)));
      set_window(23'd4096);
      gap_min = 64;
      gap_max = 200;
      hops_min = 1;
      hops_max = 3;
      enable_taps(SURE);
      set_fill(100);
      wait_ns(400.0);
      stop_and_drain(200);
      check_counters(1'b0, 1'b0, counters);
      strict = 1'b0;
    end
  endtask

  // Ordering, ageing, tap reset and time-of-day load, judged against the hops the bench sent

  // Schedules a sighting at the first free tap edge whose release stamp reaches the target,
  // with no time-of-day load in between, and returns that release stamp
  function automatic longint sight_at_release(input int tap, input int flow_id, input longint target);
    longint index;
    longint release_stamp;
    index = tap_rise_index[tap] + 4;
    forever begin
      release_stamp = (tod_at_fs(tap_edge_fs(tap, 2 * (index - 1))) - 1 - longint'(offset_shadow[tap]) + 64)
                      & TOD_MASK;
      if (release_stamp >= target && !edge_taken.exists(index * 4 + tap)) break;
      index++;
    end
    edge_taken[index * 4 + tap] = 1'b1;
    schedule(tap, tap_edge_fs(tap, 2 * index), flow_id);
    return release_stamp;
  endfunction

  task automatic wait_tod(input longint target);
    while (bench_tod < target) @(posedge core_clk);
  endtask

  task automatic truth_start(input logic [22:0] window, input int offset_max);
    truth_check = 1'b1;
    strict = 1'b0;
    start_up(window, offset_max);
    discard_followups();

    // Flows of the start-up may still be sighted, so their table indices are taken
    foreach (flow_table[id]) begin
      index_used[pie_bank(flow_table[id].sig, bank_count) * 256 + int'(pie_index(flow_table[id].sig))] = 1'b1;
    end
  endtask

  // The second sightings of hops just inside and outside the window are released while the
  // stream is stalled and wait while the sweep runs through the table. In mode 0 they wait in
  // their bank's queue behind its full record path, in mode 1 as late heads without a credit
  // for their bank, and in mode 2 behind the blocked head of another bank on the same tap,
  // with their own bank idle.
  task automatic sweep_stall_phase(input int mode);
    longint delays [5];
    int first_taps [5];
    int second_taps [5];
    int hop_bank;
    longint second;
    longint joined_limit;
    logic [31:0] matched;
    logic [31:0] inserts;
    int flow_id;
    delays = '{990, 999, 700, 300, 1012};
    first_taps = '{0, 3, 0, 2, 0};
    second_taps = '{1, 1, 3, 1, 2};
    hop_bank = bank_count / 2;
    second = bench_tod + 1500;

    // Records that fill the stream path once it stalls, then inserts that spend the credits
    target_bank = mode == 2 ? 1 : hop_bank;
    for (int pair = 0; pair < 10; pair++) begin
      flow_id = new_flow();
      void'(sight_at_release(2, flow_id, second - 600 + 4 * pair));
      void'(sight_at_release(3, flow_id, second - 130 + 4 * pair));
    end
    if (mode != 0) begin
      for (int single = 0; single < 12; single++) begin
        void'(sight_at_release(2 + single % 2, new_flow(), second - 70 + 3 * single));
      end
    end
    if (mode == 2) begin
      for (int hop = 0; hop < 5; hop++) void'(sight_at_release(second_taps[hop], new_flow(), second + 4 * hop - 2));
    end

    // Hops across the stall
    target_bank = hop_bank;
    for (int hop = 0; hop < 5; hop++) begin
      flow_id = new_flow();
      void'(sight_at_release(second_taps[hop], flow_id, second + 4 * hop));
      void'(sight_at_release(first_taps[hop], flow_id, second + 4 * hop - delays[hop]));
    end

    wait_tod(second - 200);
    ready_mode = READY_STALL;
    wait_tod(second + 500);
    joined_limit = sightings_before(second);
    reg_read(ADDR_MATCHES, matched);
    reg_read(ADDR_INSERTS, inserts);
    if (longint'(matched) + longint'(inserts) > joined_limit) begin
      fail($sformatf("bench: %0d descriptors joined by mid-stall, more than the %0d released before the hops' second sightings",
                     longint'(matched) + longint'(inserts), joined_limit));
    end
    wait_tod(second + 1100);
    ready_mode = READY_ALWAYS;
    wait_followups_sent(20000);
    wait_quiet(200, 20000);
  endtask

  task automatic test_sweep_stall();
    counters_t counters;
    truth_start(23'd1000, 31);
    signature_mode = SIGNATURE_BANK;
    for (int mode = 0; mode < 3; mode++) sweep_stall_phase(mode);
    signature_mode = SIGNATURE_RANDOM;
    stop_and_drain(200);
    truth_missing();
    check_counters(1'b1, 1'b0, counters);
    if (counters.late[1] == 0) fail("bench: no second sighting waited as a late head");
  endtask

  // Packet P passes tap 3 and then tap 0 twenty cycles later (corrected). Ahead of it on
  // tap 3 is X for a bank whose credits a short stall has spent, while P's bank has room.
  // Tap 3's offset puts its capture of P after tap 0's, so only the corrected stamps give
  // the order.
  task automatic test_release_order();
    counters_t counters;
    int bank_x;
    int bank_p;
    int flow_id;
    int flow_p;
    int flow_q;
    int flow_r;
    longint start;
    truth_start(23'd4096, 0);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    set_offset(0, 8'd0);
    set_offset(1, 8'd8);
    set_offset(2, 8'd16);
    set_offset(3, 8'd40);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = SURE;
    bank_x = 1;
    bank_p = bank_count - 2;
    signature_mode = SIGNATURE_BANK;
    start = bench_tod + 1000;

    // Bank X: records to fill the stream path, then inserts that spend its credits
    target_bank = bank_x;
    for (int pair = 0; pair < 10; pair++) begin
      flow_id = new_flow();
      void'(sight_at_release(1, flow_id, start - 700 + 4 * pair));
      void'(sight_at_release(2, flow_id, start - 200 + 4 * pair));
    end
    for (int single = 0; single < 16; single++) begin
      void'(sight_at_release(1 + single % 2, new_flow(), start - 150 + 3 * single));
    end
    void'(sight_at_release(3, new_flow(), start - 10));

    // Bank P: two reversed hops behind X on tap 3, a third sighting after the stall, and a
    // hop the other way
    target_bank = bank_p;
    flow_p = new_flow();
    void'(sight_at_release(3, flow_p, start));
    void'(sight_at_release(0, flow_p, start + 20));
    void'(sight_at_release(2, flow_p, start + 300));
    flow_q = new_flow();
    void'(sight_at_release(3, flow_q, start + 4));
    void'(sight_at_release(0, flow_q, start + 9));
    flow_r = new_flow();
    void'(sight_at_release(0, flow_r, start + 30));
    void'(sight_at_release(3, flow_r, start + 50));
    signature_mode = SIGNATURE_RANDOM;

    wait_tod(start - 250);
    ready_mode = READY_STALL;
    wait_tod(start + 40);
    ready_mode = READY_ALWAYS;
    stop_and_drain(200);
    truth_missing();
    check_counters(1'b1, 1'b0, counters);
    if (counters.late[3] < 2) begin
      fail($sformatf("bench: only %0d late releases on tap 3, so X never held its head", counters.late[3]));
    end
  endtask

  // Tap 0 alone fills its buffer to a given pointer and drains, then is reset with the
  // buffer empty. Most of its flows are single sightings, so a replayed entry would find
  // itself live in the table.
  task automatic tap_replay_round(input int count, input longint length_fs);
    logic [31:0] counts_before [5];
    logic [31:0] counts_after [5];
    logic [11:0] addresses [5];
    logic [31:0] status;
    longint index;
    longint due;
    int flow_id;
    addresses = '{ADDR_ACCEPTED, ADDR_DROPPED, ADDR_LATE, ADDR_MATCHES, ADDR_INSERTS};
    index = tap_rise_index[0] + 6;
    for (int entry = 0; entry < count; entry++) begin
      flow_id = new_flow();
      due = tap_edge_fs(0, 2 * index);
      schedule(0, due, flow_id);
      if (entry % 4 == 3) schedule(1 + entry % 3, due + longint'(100 + 2 * entry) * CORE_PERIOD_FS, flow_id);
      index += 2;
    end
    wait_followups_sent(20000);
    wait_ns(300.0);
    wait_quiet(100, 20000);

    foreach (addresses[position]) reg_read(addresses[position], counts_before[position]);
    if (longint'(counts_before[0]) != driven_sure[0]) begin
      fail($sformatf("ACCEPTED_0 %0d before the tap reset, but %0d descriptors were sent", counts_before[0], driven_sure[0]));
    end
    tap_reset(0, length_fs);
    wait_core(150);
    reg_read(ADDR_STATUS, status);
    if (status[2] !== 1'b1) fail($sformatf("STATUS %h: tap 0 buffer not ready after its reset", status));
    foreach (addresses[position]) reg_read(addresses[position], counts_after[position]);
    foreach (addresses[position]) begin
      if (counts_after[position] != counts_before[position]) begin
        fail($sformatf("tap 0 reset with its buffer empty at pointer %0d: counter at %h went from %0d to %0d",
                       count, addresses[position], counts_before[position], counts_after[position]));
      end
    end
  endtask

  task automatic test_tap_reset_replay();
    counters_t counters;
    truth_start(23'h7F_FFFF, 31);
    signature_mode = SIGNATURE_UNIQUE_INDEX;
    tap_replay_round(85, TAP_RESET_MIN_FS);
    tap_replay_round(107, 25 * TAP_PERIOD_FS + longint'($urandom_range(1000000)));
    tap_replay_round(84, TAP_RESET_MIN_FS + longint'($urandom_range(1000000)));

    // Traffic through every tap after the resets
    hops_min = 2;
    hops_max = 4;
    gap_min = 64;
    gap_max = 300;
    set_fill(30);
    wait_ns(1200.0);
    stop_and_drain(200);
    truth_missing();
    check_counters(1'b0, 1'b0, counters);
  endtask

  // TOD_LO and TOD_HI against the bench's count in the reported time base
  task automatic check_time_of_day(input string when);
    logic [31:0] low;
    logic [31:0] high;
    longint raise_free;
    longint ack_free;
    longint snapshot;
    longint lowest;
    reg_read(ADDR_TOD_LO, low);
    raise_free = request_raise_edges - 3;
    ack_free = request_ack_edges - 3;
    reg_read(ADDR_TOD_HI, high);
    snapshot = {high[7:0], low};
    lowest = (raise_free + base_low) & TOD_MASK;
    if (((snapshot - lowest) & TOD_MASK) > (ack_free - raise_free) + (base_high - base_low)) begin
      fail($sformatf("%s: time of day reads %h, expected %h to %h", when, snapshot, lowest,
                     (ack_free + base_high) & TOD_MASK));
    end
  endtask

  // A load under traffic. The load acts between the write's request and acknowledge and the
  // TOD_LO read samples between its own, which bounds both the snapshot and the new offset
  // of the reported time from the bench's count. With hold_stream the beat on the port waits
  // through the load and must keep the old base.
  task automatic load_under_traffic(input longint value, input bit hold_stream);
    logic [31:0] low;
    logic [31:0] high;
    longint write_raise;
    longint write_ack;
    longint read_raise;
    longint read_ack;
    longint elapsed;
    longint snapshot;
    longint low_bound;
    longint high_bound;
    value = value & TOD_MASK;
    reg_write(ADDR_TOD_LOAD_LO, value[31:0]);
    reg_write(ADDR_TOD_LOAD_HI, 32'(value[39:32]));
    previous_base_low = base_low;
    previous_base_high = base_high;
    base_pending = 1'b1;
    if (hold_stream) begin
      ready_mode = READY_STALL;
      repeat (2) @(posedge core_clk);
      for (int cycle = 0; cycle < 2000 && !rec_tvalid; cycle++) @(posedge core_clk);
    end
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_TOD_LOAD);
    ready_mode = READY_ALWAYS;
    load_raise_edges = request_raise_edges;
    load_ack_edges = request_ack_edges;
    write_raise = request_raise_edges - 3;
    write_ack = request_ack_edges - 3;
    load_free.push_back(write_raise);
    reg_read(ADDR_TOD_LO, low);
    read_raise = request_raise_edges - 3;
    read_ack = request_ack_edges - 3;
    reg_read(ADDR_TOD_HI, high);
    snapshot = {high[7:0], low};
    elapsed = (snapshot - value) & TOD_MASK;
    if (elapsed < read_raise - write_ack || elapsed > read_ack - write_raise) begin
      fail($sformatf("TOD_LO and TOD_HI read %h after a load of %h, %0d cycles on, expected %0d to %0d", snapshot,
                     value, elapsed, read_raise - write_ack, read_ack - write_raise));
    end
    low_bound = value - write_ack;
    high_bound = value - write_raise;
    if (value + elapsed - read_ack > low_bound) low_bound = value + elapsed - read_ack;
    if (value + elapsed - read_raise < high_bound) high_bound = value + elapsed - read_raise;
    if (low_bound > high_bound) begin
      low_bound = value - write_ack;
      high_bound = value - write_raise;
    end
    base_low = low_bound;
    base_high = high_bound;
    base_pinned = 1'b0;
    base_pending = 1'b0;
    note($sformatf("time of day loaded with %h, read back %h", value, snapshot));
    deferred_base_check();
  endtask

  task automatic test_tod_load_traffic();
    counters_t counters;
    int across;
    truth_start(23'd2000, 31);
    signature_mode = SIGNATURE_UNIQUE_INDEX;
    hops_min = 2;
    hops_max = 4;
    gap_min = 64;
    gap_max = 1200;
    long_gap_percent = 10;
    long_gap_min = 2100;
    long_gap_max = 2600;
    set_fill(4);
    wait_core(1500);
    check_time_of_day("before the loads");

    // Forward, back, a short step back, and across the 2^40 wrap
    load_under_traffic(40'd2_000_000, 1'b0);
    wait_core(2000);
    load_under_traffic(40'd1_000_000, 1'b1);
    wait_core(2000);
    load_under_traffic(core_high_edges - 3 + base_low - 300, 1'b0);
    wait_core(2000);
    load_under_traffic((64'd1 << 40) - 1500, 1'b1);
    wait_core(2500);
    check_time_of_day("after the loads");

    set_fill(0);
    long_gap_percent = 0;
    stop_and_drain(200);
    check_time_of_day("after the traffic");
    truth_missing();
    check_counters(1'b0, 1'b0, counters);
    foreach (load_free[position]) begin
      across = hops_across(load_free[position]);
      note($sformatf("%0d hops across load %0d", across, position));
      if (across < 5) fail($sformatf("bench: only %0d hops across load %0d", across, position));
    end
    if (held_across_loads == 0) fail("bench: no beat waited on the port through a load");
  endtask

  // Every tap at the largest offset that RTL simulation keeps on time. In most tap phases an
  // entry then reaches its release unit in the last cycle before its release time, so only
  // the compare of the arriving entry can find it on time.
  task automatic test_offset_limit();
    counters_t counters;
    logic [7:0] offsets [4];
    logic [3:0][31:0] late;
    longint sent [4];
    strict = 1'b1;
    bank_order_check = 1'b1;
    start_up(WINDOW_RESET, 0);
    signature_mode = SIGNATURE_UNIQUE_INDEX;
    hops_min = 2;
    hops_max = 2;
    gap_min = 300;
    gap_max = 340;

    // A descriptor still in flight when its offset rises may turn late, so the taps go
    // quiet before the offsets change
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    wait_quiet(100, 20000);
    for (int tap = 0; tap < 4; tap++) offsets[tap] = 8'(SIMULATION_ON_TIME_OFFSET);
    offsets_phase(offsets, 25, 240, late, sent);
    for (int tap = 0; tap < 4; tap++) begin
      note($sformatf("tap %0d offset %0d: %0d of %0d descriptors late", tap, offsets[tap], late[tap], sent[tap]));
      if (sent[tap] < 20) fail("bench: too few descriptors at the offset limit");
      if (late[tap] != 0) begin
        fail($sformatf("tap %0d at offset %0d, the simulation on-time limit, released %0d of %0d descriptors late",
                       tap, offsets[tap], late[tap], sent[tap]));
      end
    end
    stop_and_drain(200);
    check_counters(1'b0, 1'b0, counters);
  endtask

  // Schedules a sighting at a free tap edge whose release stamp is exactly the target, or
  // the target plus a multiple of 64 where no edge gives it, and returns that stamp
  function automatic longint sight_exact(input int tap, input int flow_id, input longint target);
    longint index;
    longint release_stamp;
    index = tap_rise_index[tap] + 4;
    forever begin
      release_stamp = (tod_at_fs(tap_edge_fs(tap, 2 * (index - 1))) - 1 - longint'(offset_shadow[tap]) + 64)
                      & TOD_MASK;
      while (release_stamp > target) target += 64;
      if (release_stamp == target && !edge_taken.exists(index * 4 + tap)) break;
      index++;
    end
    edge_taken[index * 4 + tap] = 1'b1;
    schedule(tap, tap_edge_fs(tap, 2 * index), flow_id);
    return release_stamp;
  endfunction

  // Bank 1 traffic for a stall from start - 250: records to fill the stream path, inserts
  // that spend its credits, and the head that the stall refuses
  task automatic bank_one_stall_traffic(input longint start);
    int flow_id;
    target_bank = 1;
    for (int pair = 0; pair < 10; pair++) begin
      flow_id = new_flow();
      void'(sight_at_release(1, flow_id, start - 700 + 4 * pair));
      void'(sight_at_release(3, flow_id, start - 200 + 4 * pair));
    end
    for (int single = 0; single < 16; single++) begin
      void'(sight_at_release(1 + 2 * (single % 2), new_flow(), start - 150 + 3 * single));
    end
    void'(sight_at_release(3, new_flow(), start - 10));
  endtask

  // A stall holds the release time at a refused head of bank 1 while tap 2 takes 64
  // descriptors that each close a hop from tap 0. Their release stamps are 131 to 194 apart,
  // one for each residue mod 64, from a start on the given residue mod 4, so the jumps after
  // the stall reach a waiting head from every distance. Each one must be released, and late.
  task automatic stall_recovery_round(input int residue);
    int flows [$];
    int flow_id;
    longint start;
    longint target;
    longint last_release;
    start = bench_tod + 1500;
    signature_mode = SIGNATURE_BANK;

    // First sightings on tap 0, in the banks after bank 1
    for (int hop = 0; hop < 64; hop++) begin
      target_bank = 2 + hop % (bank_count - 2);
      flow_id = new_flow();
      flows.push_back(flow_id);
      void'(sight_at_release(0, flow_id, start - 1300 + 4 * hop));
    end

    bank_one_stall_traffic(start);

    // Second sightings on tap 2
    target = start + 500;
    target = target - target % 4 + longint'(residue);
    foreach (flows[hop]) begin
      last_release = sight_exact(2, flows[hop], target);
      target = last_release + 131 + longint'(hop);
    end

    wait_tod(start - 250);
    ready_mode = READY_STALL;
    wait_tod(last_release + 20);
    ready_mode = READY_ALWAYS;
    wait_followups_sent(20000);
    wait_quiet(200, 20000);
    signature_mode = SIGNATURE_RANDOM;
  endtask

  task automatic test_stall_recovery();
    counters_t counters;
    logic [31:0] accepted_before;
    logic [31:0] late_before;
    truth_start(WINDOW_RESET, 0);
    wait_quiet(100, 20000);
    reg_read(ADDR_ACCEPTED + 12'(16 * 2), accepted_before);
    reg_read(ADDR_LATE + 12'(16 * 2), late_before);
    stall_recovery_round(0);
    stall_recovery_round(2);
    stop_and_drain(200);
    truth_missing();
    check_counters(1'b1, 1'b0, counters);
    if (counters.accepted[2] - accepted_before != 32'd128 || counters.late[2] - late_before != 32'd128) begin
      fail($sformatf("tap 2 released %0d descriptors in the stalls, %0d of them late, expected all 128 late",
                     counters.accepted[2] - accepted_before, counters.late[2] - late_before));
    end
    if (counters.late[1] + counters.late[3] == 0) fail("bench: the stall refused no head of bank 1");
  endtask

  // After a stall of STALL_CYCLES the release time must be back on the time of day well
  // before CATCH_UP_CYCLES: the jumps of 64 take about 50 cycles for the lag, the steps of
  // two at most 192 more, and bank 1 drains in a few tens. Meanwhile tap 0 holds one head,
  // due just after the stall, at a chosen prefetch place, and every descriptor of tap 2 due
  // from CATCH_UP_CYCLES on must be on time. The head's place is the count of tap 0's
  // releases since its last clear, modulo 4, so singles on tap 0 first set that count.
  localparam longint STALL_CYCLES = 3000;
  localparam longint CATCH_UP_CYCLES = 700;
  localparam int CHECKED_SIGHTINGS = 8;

  task automatic catch_up_round(input int place);
    logic [31:0] accepted [4];
    logic [31:0] late [4];
    logic [31:0] count;
    logic [31:0] other;
    longint start;
    longint stall_end;
    int extra;

    // Head place of tap 0
    reg_read(ADDR_ACCEPTED, count);
    extra = (place - int'(count % 4) + 4) % 4;
    signature_mode = SIGNATURE_BANK;
    target_bank = 2;
    for (int single = 0; single < extra; single++) begin
      void'(sight_at_release(0, new_flow(), bench_tod + 100 + 8 * single));
    end
    wait_tod(bench_tod + 300);
    for (int tap = 0; tap < 4; tap++) begin
      reg_read(ADDR_ACCEPTED + 12'(16 * tap), accepted[tap]);
      reg_read(ADDR_LATE + 12'(16 * tap), late[tap]);
    end
    if (accepted[0] % 4 != 32'(place)) begin
      fail($sformatf("bench: tap 0 released %0d descriptors, so its head is not at place %0d", accepted[0], place));
    end
    start = bench_tod + 1500;
    stall_end = start + STALL_CYCLES;

    bank_one_stall_traffic(start);

    // Waiting head on tap 0, and the sightings on tap 2 that must be on time
    target_bank = 2;
    void'(sight_at_release(0, new_flow(), stall_end + 40));
    for (int single = 0; single < CHECKED_SIGHTINGS; single++) begin
      target_bank = 3 + single % (bank_count - 3);
      void'(sight_at_release(2, new_flow(), stall_end + CATCH_UP_CYCLES + 40 * single));
    end
    signature_mode = SIGNATURE_RANDOM;

    wait_tod(start - 250);
    ready_mode = READY_STALL;
    wait_tod(stall_end);
    ready_mode = READY_ALWAYS;
    wait_followups_sent(20000);
    wait_quiet(200, 20000);
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(ADDR_ACCEPTED + 12'(16 * 2), count);
      if (count - accepted[2] == 32'(CHECKED_SIGHTINGS)) break;
    end

    // Checks
    if (count - accepted[2] != 32'(CHECKED_SIGHTINGS)) begin
      fail($sformatf("tap 2 released %0d descriptors after the stall, expected %0d", count - accepted[2],
                     CHECKED_SIGHTINGS));
    end
    reg_read(ADDR_LATE + 12'(16 * 2), count);
    if (count != late[2]) begin
      fail($sformatf("head of tap 0 at place %0d: %0d of %0d descriptors due %0d cycles or more after a stall of %0d cycles were late",
                     place, count - late[2], CHECKED_SIGHTINGS, CATCH_UP_CYCLES, STALL_CYCLES));
    end
    reg_read(ADDR_LATE + 12'(16 * 1), count);
    reg_read(ADDR_LATE + 12'(16 * 3), other);
    if (count == late[1] && other == late[3]) fail("bench: the stall refused no head of bank 1");
  endtask

  // Late arrivals while the release time crosses 8192 - 64, the first cycle in which bit 13
  // of its count rises. Tap 2 runs at offset 255, so each of its descriptors reaches its
  // release unit about 200 cycles late; those stamped from about 8240 to 8450 arrive with
  // R - 64 below 8192 and the release time at or above it. The compare of an arriving
  // entry then meets a borrow across bit 13, which the shorter runs never reach, since the
  // count starts at 0 after a core reset and is never loaded. Every tap 2 descriptor must
  // be released, and late; the other taps stay on time.
  task automatic test_late_boundary();
    counters_t counters;
    logic [7:0] offsets [4];
    logic [31:0] late_before [4];
    logic [31:0] late_after [4];
    longint driven_before [4];
    longint sent;
    strict = 1'b1;
    bank_order_check = 1'b0;
    start_up(WINDOW_RESET, 0);
    signature_mode = SIGNATURE_UNIQUE_INDEX;
    hops_min = 2;
    hops_max = 2;
    gap_min = 300;
    gap_max = 340;
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    wait_quiet(100, 20000);
    offsets = '{8'd0, 8'd0, 8'd255, 8'd0};
    for (int tap = 0; tap < 4; tap++) set_offset(tap, offsets[tap]);
    for (int tap = 0; tap < 4; tap++) begin
      reg_read(ADDR_LATE + 12'(16 * tap), late_before[tap]);
      driven_before[tap] = driven_sure[tap];
    end
    if (bench_tod > 8050) begin
      fail($sformatf("bench: the set-up ran to time %0d, past the start of the late phase at 8100", bench_tod));
    end
    wait_tod(8100);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = SURE;
    set_fill(25);
    wait_fs(500 * TAP_PERIOD_FS);
    set_fill(0);
    note($sformatf("late phase ended at time %0d", bench_tod));
    wait_followups_sent(20000);
    wait_core(400);
    for (int tap = 0; tap < 4; tap++) begin
      reg_read(ADDR_LATE + 12'(16 * tap), late_after[tap]);
      sent = driven_sure[tap] - driven_before[tap];
      note($sformatf("tap %0d offset %0d: %0d of %0d descriptors late", tap, offsets[tap],
                     late_after[tap] - late_before[tap], sent));
      if (sent < 20) fail("bench: too few descriptors in the late phase");
      if (offsets[tap] == 8'd255 && longint'(late_after[tap] - late_before[tap]) != sent) begin
        fail($sformatf("tap %0d at offset 255 released %0d of %0d descriptors late, expected all", tap,
                       late_after[tap] - late_before[tap], sent));
      end
      if (offsets[tap] == 8'd0 && late_after[tap] != late_before[tap]) begin
        fail($sformatf("tap %0d at offset 0 released %0d descriptors late", tap, late_after[tap] - late_before[tap]));
      end
    end
    stop_and_drain(200);
    check_counters(1'b1, 1'b0, counters);
  endtask

  // Schedules a sighting at the free tap edge whose release stamp lies nearest the target
  // within low to high, with no time-of-day load in between, and returns that stamp, or -1
  // where no free edge gives one
  function automatic longint sight_near(input int tap, input int flow_id, input longint target,
                                        input longint low, input longint high);
    longint index;
    longint release_stamp;
    longint best_index;
    longint best_stamp;
    longint distance;
    longint best_distance;
    best_index = -1;
    best_stamp = -1;
    best_distance = -1;
    index = tap_rise_index[tap] + 4;
    forever begin
      release_stamp = (tod_at_fs(tap_edge_fs(tap, 2 * (index - 1))) - 1 - longint'(offset_shadow[tap]) + 64)
                      & TOD_MASK;
      if (release_stamp > high) break;
      distance = release_stamp > target ? release_stamp - target : target - release_stamp;
      if (release_stamp >= low && !edge_taken.exists(index * 4 + tap)
          && (best_index < 0 || distance < best_distance)) begin
        best_index = index;
        best_stamp = release_stamp;
        best_distance = distance;
      end
      index++;
    end
    if (best_index >= 0) begin
      edge_taken[best_index * 4 + tap] = 1'b1;
      schedule(tap, tap_edge_fs(tap, 2 * best_index), flow_id);
    end
    return best_stamp;
  endfunction

  // Tap 1 runs at offset 224, so each of its descriptors reaches its release unit about 170
  // cycles after its release time, while tap 0 at offset 0 stays on time. Every packet passes
  // tap 0 and then tap 1 288 to 408 cycles later, inside the window of 408, with nothing
  // else sent, so the idle banks sweep while the second sighting is still on its way. We
  // expect one record for every hop and every tap 1 descriptor counted late.
  localparam int LATE_WINDOW = 408;
  localparam int LATE_OFFSET = 224;
  localparam int LATE_PACKETS = 120;
  localparam int LATE_SPACING = 22;
  localparam int LATE_DELAY_MIN = 288;

  task automatic test_late_window();
    counters_t counters;
    logic [31:0] late_before [4];
    logic [31:0] late_after [4];
    int flows [$];
    longint delays [$];
    int flow_id;
    longint start;
    longint first;
    longint second;
    flow_info info;
    bit joined;
    int reported;
    string lost;
    truth_start(23'(LATE_WINDOW), 0);

    // Offsets with the taps quiet
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    wait_quiet(100, 20000);
    set_offset(1, 8'(LATE_OFFSET));
    for (int tap = 0; tap < 4; tap++) reg_read(ADDR_LATE + 12'(16 * tap), late_before[tap]);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = SURE;

    // Packets, each on a table entry of its own
    signature_mode = SIGNATURE_UNIQUE_INDEX;
    start = bench_tod + 300;
    for (int packet = 0; packet < LATE_PACKETS; packet++) begin
      flow_id = new_flow();
      first = sight_at_release(0, flow_id, start + LATE_SPACING * packet);
      second = sight_near(1, flow_id, first + $urandom_range(LATE_WINDOW, LATE_DELAY_MIN),
                          first + LATE_DELAY_MIN, first + LATE_WINDOW);
      if (second < 0) fail($sformatf("bench: no free tap 1 edge for packet %0d", packet));
      flows.push_back(flow_id);
      delays.push_back(second - first);
    end
    signature_mode = SIGNATURE_RANDOM;

    stop_and_drain(200);
    for (int tap = 0; tap < 4; tap++) reg_read(ADDR_LATE + 12'(16 * tap), late_after[tap]);

    // Checks
    reported = 0;
    lost = "";
    foreach (flows[packet]) begin
      info = flow_table[flows[packet]];
      joined = 1'b0;
      foreach (info.seen[position]) begin
        if (info.seen[position].tap == 1 && info.seen[position].used) joined = 1'b1;
      end
      if (joined) reported++;
      else lost = {lost, $sformatf(" %0d", delays[packet])};
    end
    note($sformatf("%0d records for the %0d hops from tap 0 to tap 1", reported, LATE_PACKETS));
    if (reported != LATE_PACKETS) begin
      fail($sformatf("%0d of %0d hops from tap 0 to tap 1 gave no record, window %0d, tap 1 offset %0d, delays%s",
                     LATE_PACKETS - reported, LATE_PACKETS, LATE_WINDOW, LATE_OFFSET, lost));
    end
    for (int tap = 0; tap < 4; tap++) begin
      note($sformatf("tap %0d offset %0d: %0d descriptors late", tap, offset_shadow[tap],
                     late_after[tap] - late_before[tap]));
    end
    if (late_after[1] - late_before[1] != 32'(LATE_PACKETS)) begin
      fail($sformatf("tap 1 at offset %0d released %0d of %0d descriptors late, expected all", LATE_OFFSET,
                     late_after[1] - late_before[1], LATE_PACKETS));
    end
    truth_missing();
    check_counters(1'b1, 1'b0, counters);
  endtask

  // A stopped tap clock holds the descriptors of its last edges in the ingress pipeline with
  // the stamps they were captured with. Once the clock runs again they reach their release
  // units long after their release times, and each must be released at once, and late.
  // The stops start just below 8192 and 16384 and last until the release time is well
  // past them, so the compare of an arriving entry borrows across bit 13 or bit 14.
  localparam longint STOP_CYCLES = 400;

  task automatic tap_stop_round(input longint stop_tod);
    logic [31:0] late_before [4];
    logic [31:0] late_after [4];
    longint stop_fs;
    longint last_rise;
    longint capture_fs;
    int flow_id;
    for (int tap = 0; tap < 4; tap++) reg_read(ADDR_LATE + 12'(16 * tap), late_before[tap]);
    if (bench_tod > stop_tod - 80) begin
      fail($sformatf("bench: the run reached time %0d, past the set-up of the stop at %0d", bench_tod, stop_tod));
    end
    wait_tod(stop_tod - 60);

    // A parked clock stops after its next falling edge. The stop is set in mid-cycle, away
    // from every core edge.
    stop_fs = now_fs() + (stop_tod - bench_tod) * CORE_PERIOD_FS + CORE_HALF_FS / 2;

    // Held: the descriptors of the last three edges and the one waiting at the pins, each
    // the first sighting of a hop that the next tap closes after the stop
    for (int tap = 0; tap < 4; tap++) begin
      last_rise = tap_rise_index[tap];
      while (tap_edge_fs(tap, 2 * last_rise + 1) <= stop_fs) last_rise++;
      for (longint index = last_rise - 2; index <= last_rise + 1; index++) begin
        flow_id = new_flow();
        capture_fs = tap_edge_fs(tap, 2 * index);
        schedule(tap, capture_fs, flow_id);
        schedule((tap + 1) % 4, capture_fs + (STOP_CYCLES + 200) * CORE_PERIOD_FS, flow_id);
      end
    end

    // Stop and restart
    wait_until_fs(stop_fs);
    taps_parked = '1;
    wait_tod(stop_tod + STOP_CYCLES);
    taps_parked = '0;
    wait_followups_sent(20000);
    wait_quiet(200, 20000);

    // Checks
    for (int tap = 0; tap < 4; tap++) begin
      reg_read(ADDR_LATE + 12'(16 * tap), late_after[tap]);
      note($sformatf("tap %0d stopped at time %0d for %0d cycles: %0d of 4 held descriptors released late", tap,
                     stop_tod, STOP_CYCLES, late_after[tap] - late_before[tap]));
      if (late_after[tap] - late_before[tap] != 32'd4) begin
        fail($sformatf("tap %0d stopped at time %0d with 4 descriptors in its pipeline, but %0d were released late",
                       tap, stop_tod, late_after[tap] - late_before[tap]));
      end
    end
  endtask

  // One tap clock stops while all four taps carry traffic. Before the stop the tap sends
  // eight new packets at consecutive edges, which fill its prefetch queue and leave four
  // entries in its buffer for the core to read while the clock is stopped, and then the
  // held singles as above. Its planned sightings wait until after the restart and no new
  // flow is planned on it, so the held descriptors are its only late ones and no later
  // sighting of their flows comes first.
  localparam int STOP_FILL_PERCENT = 7;

  task automatic tap_stop_alone(input int tap, input longint stop_cycles);
    logic [31:0] late_before;
    logic [31:0] late_after;
    longint stop_fs;
    longint restart_fs;
    longint last_rise;
    longint capture_fs;
    int flow_id;
    reg_read(ADDR_LATE + 12'(16 * tap), late_before);
    wait_core(1);
    stop_fs = now_fs() + 100 * CORE_PERIOD_FS + CORE_HALF_FS / 2;
    restart_fs = stop_fs + stop_cycles * CORE_PERIOD_FS;

    // Quiet set-up
    resting_tap = tap;
    fill_percent[tap] = 0;
    foreach (followup_queue[tap][position]) begin
      followup_queue[tap][position].due_fs += restart_fs + 20 * TAP_PERIOD_FS - now_fs();
    end

    // Buffer fill and held singles
    last_rise = tap_rise_index[tap];
    while (tap_edge_fs(tap, 2 * last_rise + 1) <= stop_fs) last_rise++;
    for (int position = 0; position < 8; position++) begin
      flow_id = new_flow();
      capture_fs = tap_edge_fs(tap, 2 * (last_rise - 12 + position));
      schedule(tap, capture_fs, flow_id);
      schedule((tap + 1 + position % 3) % 4, capture_fs + longint'(150 + 10 * position) * CORE_PERIOD_FS, flow_id);
    end
    for (longint index = last_rise - 2; index <= last_rise + 1; index++) begin
      flow_id = new_flow();
      capture_fs = tap_edge_fs(tap, 2 * index);
      schedule(tap, capture_fs, flow_id);
      schedule((tap + 1) % 4, capture_fs + (stop_cycles + 200) * CORE_PERIOD_FS, flow_id);
    end

    // Stop and restart
    wait_until_fs(stop_fs);
    taps_parked[tap] = 1'b1;
    wait_until_fs(restart_fs);
    taps_parked[tap] = 1'b0;
    resting_tap = -1;
    fill_percent[tap] = STOP_FILL_PERCENT;
    wait_core(600);

    // Checks
    reg_read(ADDR_LATE + 12'(16 * tap), late_after);
    note($sformatf("tap %0d stopped alone for %0d cycles: %0d of 4 held descriptors released late", tap, stop_cycles,
                   late_after - late_before));
    if (late_after - late_before != 32'd4) begin
      fail($sformatf("tap %0d stopped alone for %0d cycles with 4 descriptors in its pipeline, but %0d were released late",
                     tap, stop_cycles, late_after - late_before));
    end
  endtask

  task automatic test_tap_clock_stop();
    counters_t counters;
    logic [7:0] offsets [4];
    truth_start(WINDOW_RESET, 0);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    offsets = '{8'd0, 8'd20, 8'd36, 8'd48};
    for (int tap = 0; tap < 4; tap++) set_offset(tap, offsets[tap]);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = SURE;
    tap_stop_round(8192 - 12);
    tap_stop_round(16384 - 12);

    // Tap 3 alone, at offset 0 so that its entries wait longest in the buffer
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    set_offset(3, 8'd0);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = SURE;
    signature_mode = SIGNATURE_UNIQUE_INDEX;
    hops_min = 2;
    hops_max = 4;
    gap_min = 64;
    gap_max = 400;
    set_fill(STOP_FILL_PERCENT);
    wait_core(1000);
    tap_stop_alone(3, 300);
    tap_stop_alone(3, 1800);
    tap_stop_alone(3, 3300);
    stop_and_drain(200);
    truth_missing();
    check_counters(1'b1, 1'b0, counters);
  endtask

  task automatic test_catch_up();
    counters_t counters;
    truth_start(WINDOW_RESET, 0);
    wait_quiet(100, 20000);

    // The time of day starts at 0 on the core reset and is never loaded, so release times
    // carry bit 20 only after 2^20 cycles. The tap clocks stop for that stretch, which saves
    // about a third of its simulation time.
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = NODRIVE;
    taps_parked = '1;
    wait_tod((64'd1 << 20) + 200);
    taps_parked = '0;
    wait_fs(40 * TAP_PERIOD_FS);
    for (int tap = 0; tap < 4; tap++) tap_mode[tap] = SURE;

    for (int place = 0; place < 4; place++) catch_up_round(place);
    stop_and_drain(200);
    truth_missing();
    check_counters(1'b1, 1'b0, counters);
  endtask

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endfunction

  // Watchdog
  initial begin
    real limit_ns;
    wait (bench_started);
    limit_ns = test_name == "catch_up" ? 1000000.0 : test_name == "contention" ? 400000.0 : 120000.0;
    wait_ns(limit_ns - $realtime);
    $display("ERROR [%s] watchdog: the run did not finish in %0.0f us of simulated time", test_name, limit_ns / 1000.0);
    $display("BENCH FAIL");
    $finish;
  end

  // Sequence
  initial begin
    int seed;
    bit known;
    string test_names [$];
    test_names = '{"workload", "latency", "contention", "stall", "wrap", "flush", "offsets", "registers",
                   "reset_core", "reset_tap", "reset_mgmt", "reset_all", "sweep_stall", "release_order",
                   "tap_reset_replay", "tod_load_traffic", "offset_limit", "stall_recovery", "catch_up", "late_boundary",
                   "tap_clock_stop", "late_window"};
    for (int tap = 0; tap < 4; tap++) begin
      tap_mode[tap] = NODRIVE;
      fill_percent[tap] = 0;
      offset_shadow[tap] = 8'd0;
      driven_sure[tap] = 0;
      driven_maybe[tap] = 0;
      ghost_count[tap] = 0;
      desc_data[tap] = '0;
      tod_ok_at_rise[tap] = 1'b0;
      tap_rise_index[tap] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    core_phase_fs = 64'd100000 + longint'($urandom_range(700000));
    mgmt_phase_fs = 64'd200000 + longint'($urandom_range(9000000));
    for (int tap = 0; tap < 4; tap++) begin
      tap_phase_fs[tap] = 64'd50000 + longint'(tap) * 64'd370000 + longint'($urandom_range(300000));
    end
    fork
      core_clock_process();
      tap_clock_process(0);
      tap_clock_process(1);
      tap_clock_process(2);
      tap_clock_process(3);
      mgmt_clock_process();
    join_none
    note($sformatf("seed %0d", seed));
    bench_started = 1'b1;
    known = 1'b0;
    foreach (test_names[position]) begin
      if (test_name == test_names[position]) known = 1'b1;
    end
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each test runs in its own process
  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "contention") begin
      test_contention();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "stall") begin
      test_stall();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "wrap") begin
      test_wrap();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "flush") begin
      test_flush();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "offsets") begin
      test_offsets();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_tap") begin
      test_reset_tap();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_mgmt") begin
      test_reset_mgmt();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_all") begin
      test_reset_all();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "sweep_stall") begin
      test_sweep_stall();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "release_order") begin
      test_release_order();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "tap_reset_replay") begin
      test_tap_reset_replay();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "tod_load_traffic") begin
      test_tod_load_traffic();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "offset_limit") begin
      test_offset_limit();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "stall_recovery") begin
      test_stall_recovery();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "catch_up") begin
      test_catch_up();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "late_boundary") begin
      test_late_boundary();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "tap_clock_stop") begin
      test_tap_clock_stop();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "late_window") begin
      test_late_window();
      finish_run();
    end
  end

endmodule
