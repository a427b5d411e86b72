// Join bank. Descriptors for this bank wait in a queue that takes up to four a cycle, and
// each one is joined against a 256-entry table in a single-port SRAM by a two-cycle
// operation: the op register loads, the SRAM reads, and the updated entry is written back
// as the next operation loads. We build the new entry and the record ahead in the op
// register, so only the match decision and the hop count wait for the read word.

module pie_join_bank #(
  parameter int BANK = 0,
  parameter int NUM_BANKS = 8,
  parameter int QUEUE_DEPTH = 12,
  parameter int RECORD_DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [3:0]   bcast_hit,
  input  logic [455:0] bcast_desc,
  output logic         credit_return,

  input  logic [22:0]  window,
  input  logic [1:0]   epoch,
  input  logic         flush_start,
  output logic         ready,
  input  logic [23:0]  release_time,

  output logic         record_valid,
  output logic [127:0] record,
  input  logic         record_pop,

  output logic         match_event,
  output logic         insert_event,
  output logic         eviction_event,
  output logic         expired_event
);

  localparam int SUB_DEPTH = QUEUE_DEPTH / 4;
  localparam int SUB_POINTER_WIDTH = SUB_DEPTH > 1 ? $clog2(SUB_DEPTH) : 1;
  localparam int SUB_COUNT_WIDTH = $clog2(SUB_DEPTH + 1);
  localparam int RECORD_POINTER_WIDTH = RECORD_DEPTH > 1 ? $clog2(RECORD_DEPTH) : 1;
  localparam int RECORD_COUNT_WIDTH = $clog2(RECORD_DEPTH + 3);
  // Each entry's hold state steps down once per AGE_TICKS crossings of a multiple of
  // 2^AGE_TICK_BIT by the sweep's time, which is 5,242,880 of release time.
  localparam int AGE_TICK_BIT = 20;
  localparam int AGE_TICKS = 5;
  // A head that waits for record room this long holds the age steps back (see below).
  localparam int WAIT_LIMIT = 1024;
  localparam int LOAD_COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // op register state
  logic       clearing;
  logic       read_phase;
  logic       op_descriptor;
  logic       write_descriptor;
  logic       write_sweep;
  logic [7:0] op_address;
  logic [23:0] op_reference;
  logic [1:0] op_epoch;
  logic       slot_free;
  logic       descriptor_load;
  logic       sweep_load;
  logic       steps_draining;

  // broadcast slots for this bank
  logic [3:0] slot_hit;
  logic [2:0] hit_count;

  always_comb begin
    hit_count = '0;
    for (int i = 0; i < 4; i++) begin
      slot_hit[i] = bcast_hit[i];
      hit_count   = hit_count + 3'(slot_hit[i]);
    end
  end

  // queue write rotation
  logic [1:0]          write_select;
  logic [1:0]          read_select;
  logic [3:0][1:0]     slot_target;
  logic [3:0]          sub_write;
  logic [3:0][113:0]   sub_data;

  always_comb begin
    logic [1:0] rank;
    rank = '0;
    for (int i = 0; i < 4; i++) begin
      slot_target[i] = write_select + rank;
      rank           = rank + 2'(slot_hit[i]);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sub_write[j] = 1'b0;
      sub_data[j]  = '0;
      for (int i = 0; i < 4; i++) begin
        if (slot_hit[i] && slot_target[i] == 2'(j)) begin
          sub_write[j] = 1'b1;
          sub_data[j]  = sub_data[j] | bcast_desc[i*114 +: 114];
        end
      end
    end
  end

  // queue storage
  logic [113:0] queue_entry [4][SUB_DEPTH];
  logic [3:0][SUB_POINTER_WIDTH-1:0] sub_write_pointer;
  logic [3:0][SUB_POINTER_WIDTH-1:0] sub_read_pointer;
  logic [3:0][SUB_COUNT_WIDTH-1:0]   sub_count;

  // Every entry has its own clock gate and is written whenever that gate opens. The flops
  // then need no hold multiplexer.
  for (genvar j = 0; j < 4; j++) begin : sub_queue
    for (genvar k = 0; k < SUB_DEPTH; k++) begin : slot
      logic         entry_clock;
      logic [113:0] entry;

      pie_clock_gate entry_gate (
        .clk         (clk),
        .enable      (reset_q | (sub_write[j] & (sub_write_pointer[j] == SUB_POINTER_WIDTH'(k)))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= sub_data[j];
      end

      assign queue_entry[j][k] = entry;
    end
  end

  // queue head
  logic [3:0][113:0] sub_head;
  logic [113:0]      head;
  logic              head_valid;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sub_head[j] = queue_entry[j][0];
      for (int k = 1; k < SUB_DEPTH; k++) begin
        if (sub_read_pointer[j] == SUB_POINTER_WIDTH'(k)) begin
          sub_head[j] = queue_entry[j][k];
        end
      end
    end
  end

  assign head       = sub_head[read_select];
  assign head_valid = sub_count[read_select] != '0;

  // queue pointers
  function automatic logic [SUB_POINTER_WIDTH-1:0] sub_next(
    input logic [SUB_POINTER_WIDTH-1:0] pointer
  );
    if (pointer == SUB_POINTER_WIDTH'(SUB_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  logic [3:0] sub_pop;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sub_pop[j] = descriptor_load && read_select == 2'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_select      <= '0;
      read_select       <= '0;
      sub_write_pointer <= '0;
      sub_read_pointer  <= '0;
      sub_count         <= '0;
    end else begin
      write_select <= write_select + hit_count[1:0];
      if (descriptor_load) begin
        read_select <= read_select + 2'd1;
      end
      for (int j = 0; j < 4; j++) begin
        if (sub_write[j]) begin
          sub_write_pointer[j] <= sub_next(sub_write_pointer[j]);
        end
        if (sub_pop[j]) begin
          sub_read_pointer[j] <= sub_next(sub_read_pointer[j]);
        end
        sub_count[j] <= sub_count[j] + SUB_COUNT_WIDTH'(sub_write[j]) - SUB_COUNT_WIDTH'(sub_pop[j]);
      end
    end
  end

  // record space
  logic                          record_held;
  logic                          record_move;
  logic [RECORD_COUNT_WIDTH-1:0] fifo_count;
  logic [RECORD_COUNT_WIDTH-1:0] records_in_flight;
  logic                          record_room;

  // The record register holds a record while the FIFO is full, so it counts as one more
  // place. The op in its write cycle is counted as a record before its compare is known.
  assign records_in_flight = fifo_count
                           + RECORD_COUNT_WIDTH'(record_held)
                           + RECORD_COUNT_WIDTH'(write_descriptor);
  assign record_room       = records_in_flight <= RECORD_COUNT_WIDTH'(RECORD_DEPTH);

  // op choice
  // A sweep op takes only an idle slot: the queue is empty and the crossbar register holds
  // no descriptor for this bank. A head that waits for record room gets the next slot.
  assign slot_free       = ~read_phase & ~clearing & ~reset_q;
  assign descriptor_load = slot_free & head_valid & record_room & ~steps_draining;
  assign sweep_load      = slot_free & ~head_valid & ~(|slot_hit);

  // sweep reference and reach
  // The sweep measures age from the R of the queue head, or with the queue empty from the
  // release time of two cycles ago, so a descriptor still to come is never more than its own
  // lateness against the release time below it. The margin keeps an entry for lateness up
  // to 256, above the 207 cycles of the largest offset (255). Ages from 3 * 2^22 up are
  // last stamps ahead of the reference and count as young.
  localparam int SWEEP_MARGIN = 256;

  logic [23:0] sweep_time;
  logic [23:0] sweep_reach;

  always_ff @(posedge clk) begin
    sweep_time  <= release_time;
    sweep_reach <= {1'b0, window} + 24'(SWEEP_MARGIN);
  end

  // sweep pointer
  logic [7:0] sweep_pointer;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sweep_pointer <= '0;
    end else if (sweep_load) begin
      sweep_pointer <= sweep_pointer + 8'd1;
    end
  end

  // entry hold states
  // Every entry has a two-bit hold state: 10 after a descriptor op writes it, then 11, 01
  // and 00 at the next three age steps. A flush and a reset set every entry to 00, and an
  // op finds an entry live only if its state is not 00. So no entry stays live for more
  // than three age periods after its last write, beyond the steps that a long wait holds
  // back, and no old epoch outlives a flush, with no sweep op. The sweep's time rises by at most 64 a cycle, so it crosses every
  // multiple of 2^AGE_TICK_BIT and each crossing flips that bit once.
  logic       tick_bit_last;
  logic       age_tick;
  logic [2:0] tick_count;
  logic       step_event;
  logic       age_step;
  logic       hold_clear;
  logic [255:0] hold_high;
  logic [255:0] hold_low;
  logic       entry_held;

  assign age_tick   = sweep_time[AGE_TICK_BIT] ^ tick_bit_last;
  assign step_event = age_tick && tick_count == 3'(AGE_TICKS - 1);
  assign hold_clear = reset_q | flush_start;

  always_ff @(posedge clk) begin
    tick_bit_last <= sweep_time[AGE_TICK_BIT];
    if (reset_q) begin
      tick_count <= '0;
    end else if (age_tick) begin
      tick_count <= tick_count == 3'(AGE_TICKS - 1) ? '0 : tick_count + 3'd1;
    end
  end

  // steps held back
  // A long stream stall with idle taps lets T run on while descriptors wait in the queue
  // for record room, and their entries must stay held. Once a head has waited WAIT_LIMIT
  // cycles in a row, the steps that fall due are counted instead of taken, up to three,
  // which runs out every hold. They are taken one a cycle once the descriptors queued at
  // the end of the wait have loaded, or once the queue has run empty, and no descriptor op
  // loads until they are taken, so that no later descriptor finds a hold that has run out.
  logic                        head_waiting;
  logic [10:0]                 wait_count;
  logic                        steps_held;
  logic [LOAD_COUNT_WIDTH-1:0] queue_count;
  logic [LOAD_COUNT_WIDTH-1:0] loads_left;
  logic [1:0]                  steps_owed;

  assign head_waiting   = head_valid & ~record_room;
  assign steps_draining = ~steps_held & (steps_owed != '0);

  always_comb begin
    queue_count = '0;
    for (int j = 0; j < 4; j++) begin
      queue_count = queue_count + LOAD_COUNT_WIDTH'(sub_count[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      wait_count  <= '0;
      steps_held  <= 1'b0;
      loads_left  <= '0;
      steps_owed  <= '0;
      age_step    <= 1'b0;
    end else begin
      if (!head_waiting) begin
        wait_count <= '0;
      end else if (wait_count != 11'(WAIT_LIMIT)) begin
        wait_count <= wait_count + 11'd1;
      end

      if (wait_count == 11'(WAIT_LIMIT)) begin
        steps_held <= 1'b1;
        loads_left <= queue_count;
      end else if (steps_held && (loads_left == '0 || !head_valid)) begin
        steps_held <= 1'b0;
      end else if (steps_held && descriptor_load) begin
        loads_left <= loads_left - 1'b1;
      end

      if (steps_held) begin
        age_step <= 1'b0;
        if (step_event && steps_owed != 2'd3) begin
          steps_owed <= steps_owed + 2'd1;
        end
      end else begin
        age_step <= step_event | (steps_owed != '0);
        if (!step_event && steps_owed != '0) begin
          steps_owed <= steps_owed - 2'd1;
        end
      end
    end
  end

  // One clock gate for each 64 entries, open for a write to one of them, an age step, a
  // flush and a reset. A write takes precedence over a step and a flush in its cycle.
  for (genvar g = 0; g < 4; g++) begin : hold_group
    logic group_clock;
    logic group_write;

    assign group_write = write_descriptor & (op_address[7:6] == 2'(g));

    pie_clock_gate hold_gate (
      .clk         (clk),
      .enable      (hold_clear | age_step | group_write),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    logic [63:0] group_high;
    logic [63:0] group_low;

    for (genvar k = 0; k < 64; k++) begin : entry
      logic entry_write;

      assign entry_write = group_write & (op_address[5:0] == 6'(k));

      always_ff @(posedge group_clock) begin
        group_high[k] <= entry_write | (~hold_clear & group_high[k] & ~(age_step & group_low[k]));
        group_low[k]  <= ~entry_write & ~hold_clear & (age_step ? group_high[k] : group_low[k]);
      end
    end

    assign hold_high[g*64 +: 64] = group_high;
    assign hold_low[g*64 +: 64]  = group_low;
  end

  // The state of the op's entry is taken in the read cycle, after the write of the op
  // before, and used in the write cycle.
  always_ff @(posedge clk) begin
    entry_held <= hold_high[op_address] | hold_low[op_address];
  end

  // op phases and clear
  always_ff @(posedge clk) begin
    if (reset_q) begin
      clearing         <= 1'b1;
      ready            <= 1'b0;
      read_phase       <= 1'b0;
      op_descriptor    <= 1'b0;
      write_descriptor <= 1'b0;
      write_sweep      <= 1'b0;
    end else begin
      if (clearing && op_address == 8'hff) begin
        clearing <= 1'b0;
        ready    <= 1'b1;
      end
      read_phase       <= descriptor_load | sweep_load;
      op_descriptor    <= descriptor_load;
      write_descriptor <= read_phase & op_descriptor;
      write_sweep      <= read_phase & ~op_descriptor;
    end
  end

  // op address and reference
  always_ff @(posedge clk) begin
    if (reset_q) begin
      op_address <= '0;
    end else if (clearing) begin
      op_address <= op_address + 8'd1;
    end else if (slot_free) begin
      op_address <= descriptor_load ? head[23:16] : sweep_pointer;
    end
  end

  logic reference_clock;

  pie_clock_gate reference_gate (
    .clk         (clk),
    .enable      (reset_q | slot_free),
    .test_enable (scan_en),
    .gated_clk   (reference_clock)
  );

  always_ff @(posedge reference_clock) begin
    op_reference <= head_valid ? head[111:88] : sweep_time;
    op_epoch     <= epoch;
  end

  // descriptor fields
  logic        descriptor_clock;
  logic [31:0] op_signature;
  logic [15:0] op_slid;
  logic [15:0] op_dlid;
  logic [23:0] op_qp;
  logic [1:0]  op_tap;

  pie_clock_gate descriptor_gate (
    .clk         (clk),
    .enable      (reset_q | descriptor_load),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    op_signature <= head[31:0];
    op_slid      <= head[47:32];
    op_dlid      <= head[63:48];
    op_qp        <= head[87:64];
    op_tap       <= head[113:112];
  end

  // age window, computed in the read cycle
  // A sweep keeps the interval from reference - window - margin up to reference + 2^22,
  // which wraps past zero either below or above.
  logic [23:0] window_reach;
  logic [24:0] window_sum;
  logic [23:0] window_low;
  logic [23:0] window_high;
  logic        window_wraps;

  assign window_reach = op_descriptor ? {1'b0, window} : sweep_reach;
  assign window_sum   = {1'b0, op_reference} - {1'b0, window_reach};

  always_ff @(posedge clk) begin
    window_low   <= window_sum[23:0];
    window_wraps <= window_sum[24] | (~op_descriptor & (&op_reference[23:22]));
  end

  assign window_high = {op_reference[23:22] + {1'b0, write_sweep}, op_reference[21:0]};

  // table SRAM
  logic [127:0] read_word;
  logic [127:0] write_word;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   write_hop;
  logic         match;
  logic         live;
  logic         tag_equal;
  logic         retire;

  assign sram_enable = clearing | read_phase | write_descriptor | write_sweep;

  // Only the hop count and the write enable wait for the read word.
  assign write_word = {{3'b000, op_epoch} & {5{write_descriptor}}, write_hop,
                       {op_reference, op_tap, op_qp, op_dlid, op_slid, op_signature, 1'b1}
                       & {115{write_descriptor}}};

  pie_sram_1p_256x128 table_memory (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (op_address),
    .write_data (write_word),
    .read_data  (read_word)
  );

  // The compare is kept in its own module. Merged with the surrounding logic, synthesis
  // turned its trees into a chain on the SRAM loop.
  pie_join_compare compare (
    .entry            (read_word),
    .held             (entry_held),
    .signature        (op_signature),
    .epoch            (op_epoch),
    .window_low       (window_low),
    .window_high      (window_high),
    .window_wraps     (window_wraps),
    .clearing         (clearing),
    .write_descriptor (write_descriptor),
    .write_sweep      (write_sweep),
    .write            (sram_write),
    .hop              (write_hop),
    .match            (match),
    .live             (live),
    .tag_equal        (tag_equal),
    .retire           (retire)
  );

  // events
  always_ff @(posedge clk) begin
    if (reset_q) begin
      match_event    <= 1'b0;
      insert_event   <= 1'b0;
      eviction_event <= 1'b0;
      expired_event  <= 1'b0;
      credit_return  <= 1'b0;
    end else begin
      match_event    <= match;
      insert_event   <= write_descriptor & ~match;
      eviction_event <= write_descriptor & live & ~tag_equal;
      expired_event  <= (write_descriptor | write_sweep) & retire;
      credit_return  <= descriptor_load;
    end
  end

  // record register
  logic [127:0] record_data;
  logic [127:0] record_out;

  // The delay field holds the stored stamp until the FIFO write. Subtracting it in the
  // compare cycle lets synthesis merge the subtractor with the window compare, which puts
  // a ripple carry on the SRAM loop.
  logic record_clock;

  pie_clock_gate record_gate (
    .clk         (clk),
    .enable      (reset_q | write_descriptor),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  // The hop count is taken as written to the table. It is zero unless the op matched, and
  // only a match moves the record on.
  always_ff @(posedge record_clock) begin
    record_data <= {op_reference, read_word[114:91], 8'h00, 4'(BANK), op_tap, read_word[90:89],
                    write_hop, op_qp, op_dlid, op_slid};
  end

  assign record_out = {record_data[127:104], record_data[127:104] - record_data[103:80],
                       record_data[79:0]};

  assign record_move = record_held & (fifo_count < RECORD_COUNT_WIDTH'(RECORD_DEPTH));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      record_held <= 1'b0;
    end else begin
      record_held <= match | (record_held & ~record_move);
    end
  end

  // record FIFO
  logic [127:0]                    fifo_entry [RECORD_DEPTH];
  logic [RECORD_POINTER_WIDTH-1:0] fifo_write_pointer;
  logic [RECORD_POINTER_WIDTH-1:0] fifo_read_pointer;
  logic                            fifo_pop;

  function automatic logic [RECORD_POINTER_WIDTH-1:0] record_next(
    input logic [RECORD_POINTER_WIDTH-1:0] pointer
  );
    if (pointer == RECORD_POINTER_WIDTH'(RECORD_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  for (genvar k = 0; k < RECORD_DEPTH; k++) begin : fifo_slot
    logic         slot_clock;
    logic [127:0] slot_entry;

    pie_clock_gate slot_gate (
      .clk         (clk),
      .enable      (reset_q | (record_move & (fifo_write_pointer == RECORD_POINTER_WIDTH'(k)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_entry <= record_out;
    end

    assign fifo_entry[k] = slot_entry;
  end

  assign fifo_pop = record_pop & record_valid;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
      record_valid       <= 1'b0;
    end else begin
      if (record_move) begin
        fifo_write_pointer <= record_next(fifo_write_pointer);
      end
      if (fifo_pop) begin
        fifo_read_pointer <= record_next(fifo_read_pointer);
      end
      fifo_count   <= fifo_count + RECORD_COUNT_WIDTH'(record_move) - RECORD_COUNT_WIDTH'(fifo_pop);
      record_valid <= (fifo_count + RECORD_COUNT_WIDTH'(record_move) - RECORD_COUNT_WIDTH'(fifo_pop)) != '0;
    end
  end

  assign record = fifo_entry[fifo_read_pointer];

  // checks
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      for (int j = 0; j < 4; j++) begin
        assert (!(sub_write[j] && sub_count[j] == SUB_COUNT_WIDTH'(SUB_DEPTH)));
      end
      assert (!(record_pop && !record_valid));
      assert (!(write_descriptor && record_held && !record_move));
    end
  end

endmodule
